# CLOCK WIRE CALIBRATION
# The estimates before detailed routing price every wire at the platform's
# layer values, which were fitted on signal nets at minimum spacing. Clock
# nets route at double spacing (the tree's and the trunk's rules), so they
# couple less. On run r16, each clock net's wire was estimated on its own
# global route (with the platform's values, the trunk rule's nets at single
# width) and extracted after detailed routing with the kit's rules
# (scripts/analysis/clock_arrivals.tcl and the comparison in runs/r17):
#   - wire capacitance, extracted over estimated: 0.83 on leaf nets, 0.75 on
#     the tree's upper levels, 0.70 on the gate and trunk nets;
#   - wire resistance: 0.81 on leaf nets, 0.84 and 0.91 above.
# With every clock wire at 0.83 of the resistance and 0.80 of the
# capacitance, extracted less estimated arrival at r16's clk_core sinks went
# from -36.1 to -7.8 ps (region means -28.7 to -15.5) on the global route
# to -8.0 to +15.0 ps (region means -2.7 to +5.4). Below the regional gates
# the placement estimate at M5 went from region means of -16.6 to -2.7 ps
# to +3.0 to +10.1 ps.
# The factors apply to the window's estimates only: timing repair and the
# stages' reports keep the platform's values.
set ::clock_scale_r 0.83
set ::clock_scale_c 0.80

proc clock_layer_values {} {
  set channel [open $::env(SET_RC_TCL)]
  set values [dict create]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
      dict set values $layer [list $r $c]
    }
  }
  close $channel
  if {[dict size $values] != 6} {
    error "clock calibration: $::env(SET_RC_TCL) gives [dict size $values] of the six layers M2 to M7"
  }
  return $values
}

# The placement estimate's clock wire model: one layer's values, scaled or
# not.
proc clock_wire_model {layer scaled} {
  lassign [dict get [clock_layer_values] $layer] r c
  if {$scaled} {
    set r [expr {$::clock_scale_r * $r}]
    set c [expr {$::clock_scale_c * $c}]
  }
  set_wire_rc -clock -resistance $r -capacitance $c
}

# The global-route estimate reads the layers' values, signal nets too, so
# the scaled values stand only while the clock arrivals are read.
proc clock_layers_scaled {scaled} {
  dict for {layer values} [clock_layer_values] {
    lassign $values r c
    if {$scaled} {
      set r [expr {$::clock_scale_r * $r}]
      set c [expr {$::clock_scale_c * $c}]
    }
    set_layer_rc -layer $layer -resistance $r -capacitance $c
  }
}
