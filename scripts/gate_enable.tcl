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

# INPUTS
# The database comes from CHECK_ODB, the libraries and wire model from the
# flow's own variables (its vars.sh), so both corners match the flow.
set repo [file dirname [file dirname [file normalize [info script]]]]
set slack_min 0.0
if {[info exists ::env(GATE_SLACK_MIN)]} {
  set slack_min $::env(GATE_SLACK_MIN)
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
# on the gate's own enable, through repair's buffers and checked against its own clock.
set found {}
foreach gate $gate_names {
  set instances [expr {[dict exists $gates $gate] ? [dict get $gates $gate] : {}}]
  if {[lsearch -exact $instances $gate.u_icg] < 0} {
    row 0 "gate $gate" "no $gate.u_icg among [llength $instances] ICG instances"
    continue
  }
  set enable [enable_source [$block findInst $gate.u_icg]]
  dict set found $gate $gate.u_icg
  foreach instance $instances {
    if {$instance eq "$gate.u_icg"} {
      continue
    }
    if {[enable_source [$block findInst $instance]] ne $enable} {
      row 0 "gate $gate" "$instance is no clone of $gate.u_icg: its enable differs"
      continue
    }
    dict set found $instance $instance
  }
}

# CLOCK TREE
# A built tree has buffers between the clk_core port and the registers, and
# without one the gate clock arrivals mean nothing.
set port [$block findBTerm clk_core]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  row 0 "clock network" "no clk_core port or net"
  finish
}
set buffers 0
set queue [list [$port getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set output NULL
    if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [$inst findITerm GCLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
      incr buffers
      set output [$inst findITerm Y]
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend queue [$output getNet]
    }
  }
}
if {$buffers == 0} {
  row 0 "clock tree" "no clock tree: no buffer between clk_core and its sinks"
  finish
}
row 1 "clock tree" "$buffers buffers and inverters on clk_core"

# CONSTRAINTS
# The exceptions of the SDC are held back while it is read and applied only
# after a first measurement. An enable path whose check changes or vanishes
# when they are applied is under an exception.
set exceptions {}
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups set_disable_timing}
foreach command $exception_commands {
  rename $command held_$command
  proc $command {args} [string map [list COMMAND $command] {
    lappend ::exceptions [list COMMAND {*}$args]
  }]
}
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
} else {
  # Clock nets route on M4 to M7, so their wires are estimated at M5's
  # resistance rather than the platform's default for clocks.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "parasitics estimated from placement"
}
if {![[get_clocks clk_core] is_propagated]} {
  row 0 "propagated" "clk_core is ideal after the SDC"
  finish
}

# Each check is the library setup or hold of the gate's ENA against its own
# CLK pin, at each corner.
proc measure {instance scene delay} {
  set ends [find_timing_paths -to [get_pins $instance/ENA] -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  return [list [get_property $end slack] [expr {[$end is_check] || [$end is_gated_clock]}] \
    [get_full_name [get_property $end endpoint_clock_pin]] [get_full_name [get_property $end startpoint]] \
    [sta::time_sta_ui [$end target_clk_delay]]]
}
set checks {setup slow max setup fast max hold slow min hold fast min}
set before {}
dict for {gate instance} $found {
  foreach {check scene delay} $checks {
    dict set before "$gate $check $scene" [measure $instance $scene $delay]
  }
}
foreach command $exception_commands {
  rename $command {}
  rename held_$command $command
}
foreach exception $exceptions {
  {*}$exception
}

# SLACKS
set corner_names {slow SS fast FF}
dict for {gate instance} $found {
  foreach {check scene delay} $checks {
    set name "$gate $check [dict get $corner_names $scene]"
    set result [measure $instance $scene $delay]
    if {$result eq ""} {
      row 0 $name "no timed path to $instance/ENA"
      continue
    }
    lassign $result slack library clock_pin start latency
    set problems {}
    set plain [dict get $before "$gate $check $scene"]
    if {$plain eq ""} {
      lappend problems "timed only under an exception"
    } elseif {abs([lindex $plain 0] - $slack) > 0.01 || [lrange $plain 1 3] ne [lrange $result 1 3]} {
      lappend problems [format "changed by an exception (%.1f ps without)" [lindex $plain 0]]
    }
    if {!$library} {
      lappend problems "not a library check"
    }
    if {$clock_pin ne "$instance/CLK"} {
      lappend problems "checked at $clock_pin"
    }
    row [expr {$slack >= $slack_min && [llength $problems] == 0}] $name \
      [format "slack %7.1f ps (rule at least %.0f ps) from %s, gate clock at %.1f ps%s" \
        $slack $slack_min [string map {\\ {}} $start] $latency [expr {[llength $problems] ? ", [join $problems {, }]" : ""}]]
  }
}

finish
