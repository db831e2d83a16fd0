# A copy of a routed database in which every clk_core trunk net's wire is
# replaced by one 50 um M4 segment at its driver, so that the trunk holds no
# M6 or M7 wire (the trunk-wire check must fail on it).
read_db $::env(IN_ODB)
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow trunk_route.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m4 [[ord::get_db_tech] findLayer M4]
set y [lindex [[$block findTrackGrid $m4] getGridY] 100]
set nets [tbr_trunk_nets]
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $m4 ROUTED
  $encoder addPoint [expr {20 * $dbu}] $y
  $encoder addPoint [expr {70 * $dbu}] $y
  $encoder end
}
puts "trunk probe: [llength $nets] trunk nets on one M4 segment each"
write_db $::env(OUT_ODB)
