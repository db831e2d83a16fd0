# CLONE TEST ENABLES
# A clone of a regional gate shares the gate's test-enable net, which can lie
# 200 um away. scan_en is held at 0 in the flow's constraints, so repair never
# sees that wire: run r09's first global route read 439 ps of slew at
# g_lane2.u_icg_4/SE against the 320 ps limit that mode shift judges. Each
# clone takes scan_en from the nearest buffer of its tree instead.
set block [ord::get_db_block]
set scan_buffers {}
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend scan_buffers $inst
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
}
foreach clone [$block getInsts] {
  if {![regexp {^g_[a-z0-9]+\.u_icg_[0-9]+$} [$clone getName]]} {
    continue
  }
  lassign [$clone getLocation] x y
  set best ""
  foreach buffer $scan_buffers {
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set test_enable [$clone findITerm SE]
  $test_enable disconnect
  $test_enable connect [[$best findITerm Y] getNet]
  puts [format "[$clone getName]/SE now on [$best getName], %.1f um away" [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# ROUTING LAYERS
# The -clock range holds only the clock nets that drive no register or macro
# pin: the clk_core trunk, its taps and the upper levels of each tree; leaf
# nets take the signal range. Held to M6 and M7 (run r07, stopped in global
# route), those nets had only M7 to run north and south, and M7 is blocked in
# the corridors: after ten extra iterations 949 edges were still over, by up
# to 197 tracks, every one on a clock net in or beside a corridor. So they
# keep M4 to M7, where the tree's wires were estimated; the clk_core trunk
# alone is then routed again on M6 and M7 (flow/trunk_route.tcl).
# With the stock 0.25 on every layer, global routing used 44% of M2 and 35%
# of M3 but 12% of M5 and 1% of M7, without overflow. M2 and M3 carry every
# pin access, so more of their tracks are held back, which moves longer
# wires up and leaves the detailed router room at the pins. With 0.40 and
# 0.30 there (run r06), global routing used 48% of M2 and 38% of M3 against
# 14% of M5, and the first detailed-route pass took 51 minutes with 29,448
# violations, 8,475 of them M2 end-of-line keep-outs; M2 and M3 now hold
# back 0.50 and 0.40.
set ::tbr_signal_layers M2-M7
set ::tbr_clock_layers M4-M7
set_routing_layers -signal $::tbr_signal_layers -clock $::tbr_clock_layers
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40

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

# TRUNK ROUTE
# The stage's own global_route command is wrapped so that its full route
# holds the clk_core trunk on M6 and M7 (flow/trunk_route.tcl); incremental
# routes pass straight through and leave the trunk's nets as they are,
# unless a repair touches one. The stage sources this hook once.
source [file join $::env(FLOW_DIR) trunk_route.tcl]
if {[info commands ::tbr_stock_global_route] eq ""} {
  rename ::global_route ::tbr_stock_global_route
  proc ::global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      ::tbr_stock_global_route {*}$args
    } else {
      tbr_route_with_trunk ::tbr_stock_global_route $args $::env(RESULTS_DIR)/trunk_route
    }
  }
}
