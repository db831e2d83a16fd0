set failures 0
proc row {ok name figure} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure]
}

proc finish {} {
  global failures
  puts "[expr {$failures ? "FAILED" : "PASSED"}]: $failures figure(s) missed"
  exit [expr {$failures ? 1 : 0}]
}

# INPUTS
# The database comes from CHECK_ODB, the libraries from the flow's own
# variables (its vars.sh), so both corners match the flow.
set share_min 85.0
if {[info exists ::env(GATED_SHARE_MIN)]} {
  set share_min $::env(GATED_SHARE_MIN)
}
if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
  row 0 "database" "[expr {[info exists ::env(CHECK_ODB)] ? "$::env(CHECK_ODB) not readable" : "CHECK_ODB unset"}]"
  finish
}
foreach key {SLOW_LIB_FILES FAST_LIB_FILES} {
  if {![info exists ::env($key)]} {
    row 0 "libraries" "$key unset (source the flow's vars.sh)"
    finish
  }
}
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
puts "database $::env(CHECK_ODB)"

# REGIONAL GATES
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] &&
      [regexp {^(g_lane[0-2]|g_stage|g_fill|g_select|g_config)\.} [$inst getName] -> gate]} {
    dict lappend gates $gate [$inst getName]
  }
}
set gate_names {g_lane0 g_lane1 g_lane2 g_stage g_fill g_select g_config}
proc enable_source {inst} {
  set net [[$inst findITerm ENA] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# A gate may have clones beside its far parts (flow/clock_trunk.tcl), each
# on the gate's own enable, through repair's buffers.
set regions {}
foreach gate $gate_names {
  set instances [expr {[dict exists $gates $gate] ? [dict get $gates $gate] : {}}]
  if {[lsearch -exact $instances $gate.u_icg] < 0} {
    row 0 "gate $gate" "no $gate.u_icg among [llength $instances] ICG instances"
    continue
  }
  set enable [enable_source [$block findInst $gate.u_icg]]
  foreach instance $instances {
    if {[enable_source [$block findInst $instance]] ne $enable} {
      row 0 "gate $gate" "$instance is no clone of $gate.u_icg: its enable differs"
      continue
    }
    dict set regions $instance $gate
  }
}

# CLOCK NETWORK
# The network is walked from the clk_core port through buffers, inverters
# and clock gates. Any other load must be a register clock pin, and one that
# is not cannot be counted, so it fails the check.
set registers {}
foreach pin [all_registers -clock_pins] {
  dict set registers [sta::sta_to_db_pin $pin] 1
}
set port [$block findBTerm clk_core]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  row 0 "clock network" "no clk_core port or net"
  finish
}
set flops {}
set macros 0
set unknown {}
set queue [list [list [$port getNet] ungated]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net region
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match ICG* [$master getName]] && $pin eq "CLK"} {
      set next [[$inst findITerm GCLK] getNet]
      if {$next ne "NULL"} {
        lappend queue [list $next [expr {[dict exists $regions [$inst getName]] ? [dict get $regions [$inst getName]] : $region}]]
      }
    } elseif {[dict exists $registers $iterm]} {
      if {[$master isBlock]} {
        incr macros
      } else {
        dict set flops [$inst getName] $region
      }
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend queue [list $next $region]
      }
    } else {
      lappend unknown "[$inst getName]/$pin"
    }
  }
}
row [expr {[llength $unknown] == 0}] "clock loads" \
  "[llength $unknown] loads that are neither buffer, gate nor register clock pin[expr {[llength $unknown] ? ": [lrange $unknown 0 4]" : ""}]"

# SHARE
set total [dict size $flops]
set gated 0
set per_gate {}
dict for {name region} $flops {
  if {$region ne "ungated"} {
    incr gated
    dict incr per_gate $region
  }
}
foreach gate $gate_names {
  if {$gate ni [dict values $regions]} continue
  set count [expr {[dict exists $per_gate $gate] ? [dict get $per_gate $gate] : 0}]
  row [expr {$count > 0}] "gate $gate" "$count flops behind it"
}
if {$total == 0} {
  row 0 "gated share" "no clk_core flops found"
  finish
}
set share [expr {100.0 * $gated / $total}]
row [expr {$share >= $share_min}] "gated share" \
  [format "%d of %d clk_core flops (%.2f%%) behind a regional gate (rule at least %.1f%%), %d macro clock pins not counted" \
    $gated $total $share $share_min $macros]

# UNGATED FLOPS
# Each ungated flop takes the first kind that its name matches. Bus bits are
# folded into one line per register.
set kinds {
  "enable registers"    {^g_[a-z0-9]+_en_q}
  "reset synchronisers" {^u_reset\.}
  "synchronisers"       {sync|meta}
  "hq_upd inputs"       {^u_host\..*upd}
  "other"               {}
}
set listing {}
dict for {name region} $flops {
  if {$region ne "ungated"} continue
  set display [regsub {\$.*$} [string map {\\ {}} $name] {}]
  foreach {kind pattern} $kinds {
    if {[regexp $pattern $display]} {
      dict lappend listing $kind [regsub -all {\[[0-9]+\]} $display {[*]}]
      break
    }
  }
}
foreach {kind pattern} $kinds {
  if {![dict exists $listing $kind]} {
    puts [format "     %-22s 0" $kind]
    continue
  }
  set names [dict get $listing $kind]
  puts [format "     %-22s %d" $kind [llength $names]]
  set folded {}
  foreach name $names {
    dict incr folded $name
  }
  foreach name [lsort -dictionary [dict keys $folded]] {
    puts [format "         %4d  %s" [dict get $folded $name] $name]
  }
}

finish
