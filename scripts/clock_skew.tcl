set failures 0
proc row {ok name figure} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-4s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure]
}

proc finish {} {
  global failures
  puts "[expr {$failures ? "FAILED" : "PASSED"}]: $failures figure(s) missed"
  exit [expr {$failures ? 1 : 0}]
}

proc display {name} {
  return [string map {\\ {}} $name]
}

# INPUTS
# The database comes from CHECK_ODB, the libraries and wire model from the
# flow's own variables (its vars.sh), so both corners match the flow.
set repo [file dirname [file dirname [file normalize [info script]]]]
set earliest_allowed 270.0
set latest_allowed 350.0
if {[info exists ::env(CLOCK_ARRIVAL_MIN)]} {
  set earliest_allowed $::env(CLOCK_ARRIVAL_MIN)
}
if {[info exists ::env(CLOCK_ARRIVAL_MAX)]} {
  set latest_allowed $::env(CLOCK_ARRIVAL_MAX)
}
if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
  row 0 "database" "[expr {[info exists ::env(CHECK_ODB)] ? "$::env(CHECK_ODB) not readable" : "CHECK_ODB unset"}]"
  finish
}
foreach key {SLOW_LIB_FILES FAST_LIB_FILES SET_RC_TCL} {
  if {![info exists ::env($key)]} {
    row 0 "flow variables" "$key unset (source the flow's vars.sh)"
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
set gate_names {g_lane0 g_lane1 g_lane2 g_stage g_fill g_select g_config}
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] &&
      [regexp {^(g_lane[0-2]|g_stage|g_fill|g_select|g_config)\.} [$inst getName] -> gate]} {
    dict lappend gates $gate [$inst getName]
  }
}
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
# and clock gates, keeping the region and the inversion of each branch. Any
# other load must be a register clock pin (flop, bank clk, cache rclk), and
# one that is not has no arrival to check, so it fails.
set registers {}
foreach pin [all_registers -clock_pins] {
  dict set registers [sta::sta_to_db_pin $pin] $pin
}
set port [$block findBTerm clk_core]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  row 0 "clock network" "no clk_core port or net"
  finish
}
set sinks {}
set buffers 0
set macros 0
set unknown {}
set queue [list [list [$port getNet] ungated 0]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net region inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match ICG* [$master getName]] && $pin eq "CLK"} {
      set next [[$inst findITerm GCLK] getNet]
      if {$next ne "NULL"} {
        lappend queue [list $next [expr {[dict exists $regions [$inst getName]] ? [dict get $regions [$inst getName]] : $region}] $inverted]
      }
    } elseif {[dict exists $registers $iterm]} {
      lappend sinks [list [dict get $registers $iterm] $region $inverted]
      if {[$master isBlock]} {
        incr macros
      }
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
      incr buffers
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend queue [list $next $region [expr {$inverted ^ [regexp {^(INV|CKINV)} [$master getName]]}]]
      }
    } else {
      lappend unknown "[display [$inst getName]]/$pin"
    }
  }
}
row [expr {[llength $unknown] == 0}] "clock loads" \
  "[llength $unknown] loads that are neither buffer, gate nor register clock pin[expr {[llength $unknown] ? ": [lrange $unknown 0 4]" : ""}]"
set banks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {fakeram_256x128 fakeregfile_128x64}} {
    incr banks
  }
}
row [expr {$banks > 0 && $macros == $banks}] "macro clock pins" "$macros of $banks macros reached on clk_core"
if {[llength $sinks] == 0} {
  row 0 "clock sinks" "clk_core reaches no register clock pin"
  finish
}
if {$buffers == 0} {
  row 0 "clock tree" "no clock tree: clk_core reaches its [llength $sinks] sinks through gates alone"
  finish
}
row 1 "clock tree" "$buffers buffers and inverters, [llength $sinks] sinks"

# ARRIVALS
# Each sink's arrival is its late rising arrival with propagated clocks and
# the SDC's derates. A sink below an odd number of inverters rises with the
# falling source edge, which is taken off.
source $::env(SET_RC_TCL)
set ::clock_tree_built 1
read_sdc $repo/constraints/func.sdc

# PARASITICS
# A routed database comes with its extracted SPEF in CHECK_SPEF, read for
# each corner. Without one, wires are estimated from placement.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file readable $::env(CHECK_SPEF)]} {
    row 0 "parasitics" "$::env(CHECK_SPEF) not readable"
    finish
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(CHECK_SPEF)
  }
  puts "parasitics $::env(CHECK_SPEF)"
} elseif {[info exists ::env(CHECK_GLOBAL_ROUTE)] && $::env(CHECK_GLOBAL_ROUTE) eq "1"} {
  # A globally routed database is timed on its routes, each wire at its
  # layer's resistance and single width.
  if {![grt::have_routes]} {
    row 0 "parasitics" "CHECK_GLOBAL_ROUTE=1 but $::env(CHECK_ODB) holds no global route"
    finish
  }
  estimate_parasitics -global_routing
  puts "parasitics estimated from the global route"
} else {
  # Clock nets route on M4 to M7, so their wires are estimated at M5's
  # resistance rather than the platform's default for clocks.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "parasitics estimated from placement"
}
set clock [get_clocks clk_core]
if {![$clock is_propagated]} {
  row 0 "propagated" "clk_core is ideal after the SDC"
  finish
}
set falling_edge [sta::time_sta_ui [lindex [$clock waveform] 1]]

set region_arrivals {}
set unmeasured {}
foreach sink $sinks {
  lassign $sink pin region inverted
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unmeasured [get_full_name $pin]
    continue
  }
  if {$inverted} {
    set arrival [expr {$arrival - $falling_edge}]
  }
  dict lappend region_arrivals $region [list $arrival [get_full_name $pin]]
}
row [expr {[llength $unmeasured] == 0}] "arrivals" \
  "[llength $unmeasured] sinks without a clk_core arrival[expr {[llength $unmeasured] ? ": [lrange $unmeasured 0 4]" : ""}]"

# The late arrival of a pin is its worst over both corners, which is SS for
# every cell. The slowest sink is checked against SS alone to confirm it.
sta::redirect_string_begin
report_clock_latency -clocks clk_core -scenes slow -digits 3
set latency_report [sta::redirect_string_end]

# REGIONS
set window [format "rule %.0f to %.0f ps" $earliest_allowed $latest_allowed]
set overall {}
set outside 0
foreach region [concat $gate_names ungated] {
  if {![dict exists $region_arrivals $region]} {
    row 0 "region $region" "no sinks measured"
    continue
  }
  set sorted [lsort -real -index 0 [dict get $region_arrivals $region]]
  lassign [lindex $sorted 0] earliest first
  lassign [lindex $sorted end] latest last
  foreach entry $sorted {
    set arrival [lindex $entry 0]
    if {$arrival < $earliest_allowed || $arrival > $latest_allowed} {
      incr outside
    }
  }
  lappend overall [lindex $sorted 0] [lindex $sorted end]
  row [expr {$earliest >= $earliest_allowed && $latest <= $latest_allowed}] "region $region" \
    [format "%5d sinks, earliest %6.1f ps (%s), latest %6.1f ps (%s) (%s)" \
      [llength $sorted] $earliest [display $first] $latest [display $last] $window]
}
if {[llength $overall] == 0} {
  finish
}

# OVERALL
set overall [lsort -real -index 0 $overall]
lassign [lindex $overall 0] earliest first
lassign [lindex $overall end] latest last
set measured [expr {[llength $sinks] - [llength $unmeasured]}]
row [expr {$outside == 0}] "window" "$outside of $measured sinks outside the window ($window)"
row [expr {$latest <= $latest_allowed}] "insertion" \
  [format "%.1f ps at %s (rule at most %.0f ps)" $latest [display $last] $latest_allowed]
row [expr {$latest - $earliest <= $latest_allowed - $earliest_allowed}] "skew" \
  [format "%.1f ps, from %.1f ps at %s (rule at most %.0f ps)" [expr {$latest - $earliest}] $earliest [display $first] [expr {$latest_allowed - $earliest_allowed}]]
set slow_latest ""
regexp {rise -> rise.*?\n\s*[-0-9.]+\s+([-0-9.]+) latency} $latency_report -> slow_latest
row [expr {[string is double -strict $slow_latest] && abs($slow_latest - $latest) < 0.01}] "SS latest" \
  "[expr {$slow_latest eq "" ? "no SS latency in the report" : "$slow_latest ps from the SS latency report"}], [format %.3f $latest] ps measured"

finish
