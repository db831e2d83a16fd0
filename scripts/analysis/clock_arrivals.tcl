# Late rising arrival at SS of every input pin on a clk_core tree net, for
# comparing the tree's estimates (placement, global route) with its
# extraction. Inputs: DUMP_ODB, DUMP_PARASITICS (placement, global_route or
# the path of a SPEF), DUMP_OUT; libraries and wire model from the flow's
# own variables (its vars.sh). Writes one line a pin: pin, arrival in ps,
# the net's name. Any missing input stops the script with an error.
set repo [file dirname [file dirname [file dirname [file normalize [info script]]]]]
foreach key {DUMP_ODB DUMP_PARASITICS DUMP_OUT SLOW_LIB_FILES SET_RC_TCL} {
  if {![info exists ::env($key)]} {
    error "clock_arrivals: $key unset"
  }
}
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(DUMP_ODB)
source $::env(SET_RC_TCL)
set ::clock_tree_built 1
read_sdc $repo/constraints/func.sdc
set mode $::env(DUMP_PARASITICS)
# CLOCK_RC_SCALE "r c" scales the clock wires' resistance and capacitance
# in an estimate (placement: the clock wire model; global route: every
# routing layer, since the global route's estimate reads layer values).
set scale_r 1.0
set scale_c 1.0
if {[info exists ::env(CLOCK_RC_SCALE)]} {
  lassign $::env(CLOCK_RC_SCALE) scale_r scale_c
}
# the platform's layer values, as its wire model file gives them
set rc_file [open $::env(SET_RC_TCL)]
set layer_rc [dict create]
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
    dict set layer_rc $layer [list $r $c]
  }
}
close $rc_file
if {[dict size $layer_rc] != 6} {
  error "clock_arrivals: $::env(SET_RC_TCL) gives [dict size $layer_rc] of the six layers M2 to M7"
}
if {$mode eq "placement"} {
  lassign [dict get $layer_rc M5] r c
  set_wire_rc -clock -resistance [expr {$scale_r * $r}] -capacitance [expr {$scale_c * $c}]
  estimate_parasitics -placement
} elseif {$mode eq "global_route"} {
  if {![grt::have_routes]} {
    error "clock_arrivals: $::env(DUMP_ODB) holds no global route"
  }
  # the trunk rule's nets at single width, as the extraction prices them
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
  if {$scale_r != 1.0 || $scale_c != 1.0} {
    foreach layer {M2 M3 M4 M5 M6 M7} {
      lassign [dict get $layer_rc $layer] r c
      set_layer_rc -layer $layer -resistance [expr {$scale_r * $r}] -capacitance [expr {$scale_c * $c}]
    }
  }
  estimate_parasitics -global_routing
} else {
  # the ECO stage names nets apart from their drivers before it extracts
  # (flow/final_report.tcl), so the SPEF holds those names
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_y"
    }
  }
  read_spef $mode
}
set out [open $::env(DUMP_OUT) w]
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    puts $out [format "%s %.2f %s" $name $arrival [$net getName]]
    incr count
  }
}
close $out
puts "clock_arrivals: $count pins to $::env(DUMP_OUT)"
