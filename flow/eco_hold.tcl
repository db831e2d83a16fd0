# HELD ROUTE OF THE ECO STAGE
# Run by flow/eco.tcl (ECO_HOLD = 1) in a session of its own, on the
# ECO_HOLD_DIR that the stage writes: patched.def, the block with the
# stage's changes and no wires on the nets that it routes again; nets.txt,
# those nets; routed.guide, their global-route guides. Every other signal
# net is held: each shape of its wire (segment with its end extensions, via,
# patch) is copied into special wiring and the net is marked special, which
# the detailed router reads as fixed metal of that net. The router then
# routes the listed nets alone, and their wires are written to wires.tcl as
# the wire encoder's steps, which the stage replays on its own database.
#
# The session reads the DEF, not the stage's database: with the same held
# nets in the stage's own session, a first trial on r11's routed database
# routed clean and then crashed as the router wrote its access points back
# (dbITerm::setAccessPoint).
set dir $::env(ECO_HOLD_DIR)
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $dir/patched.def
read_guides $dir/routed.guide
set block [ord::get_db_block]

set f [open $dir/nets.txt]
set routed [dict create]
foreach name [split [string trim [read $f]] "\n"] {
  dict set routed $name 1
}
close $f
foreach name [dict keys $routed] {
  if {[$block findNet $name] eq "NULL"} {
    error "ECO hold: no net $name in patched.def"
  }
}

source [file join $::env(FLOW_DIR) eco_wire.tcl]

set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  incr held_shapes [hold_net $net]
  incr held
}
puts "ECO hold: $held nets held as fixed wiring ($held_shapes shapes), [dict size $routed] to route"

# The layers are given here: a session from a DEF has no routing layers set,
# and run r14's held route took one net onto M8.
detailed_route -output_drc $dir/drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# THE ROUTED WIRES
set out [open $dir/wires.tcl w]
puts $out "# Written by flow/eco_hold.tcl: the wires of the nets that the ECO stage routed again, as steps of flow/eco_wire.tcl."
foreach name [lsort [dict keys $routed]] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    error "ECO hold: the router left $name without a wire"
  }
  puts $out [list set ::eco_hold_wires($name) [wire_steps $net]]
}
close $out
puts "ECO hold: wires of [dict size $routed] nets written"
