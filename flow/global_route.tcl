# ROUTING LAYERS
# Clock nets stay on M4 and above, where the tree's wires were estimated.
# With the stock 0.25 on every layer, global routing used 44% of M2 and 35%
# of M3 but 12% of M5 and 1% of M7, without overflow. M2 and M3 carry every
# pin access, so more of their tracks are held back, which moves longer
# wires up and leaves the detailed router room at the pins.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30

# HOLD CELLS
# The platform's list bars every fractional-drive cell, the HB delay cells
# with them. The stage applies the list after this hook, so the list is
# written out here without the HB cells.
set barred {}
foreach pattern $::env(DONT_USE_CELLS) {
  foreach cell [get_lib_cells */$pattern] {
    set name [get_name $cell]
    if {![string match HB*xp67_ASAP7_75t_* $name]} {
      lappend barred $name
    }
  }
}
set ::env(DONT_USE_CELLS) [lsort -unique $barred]
