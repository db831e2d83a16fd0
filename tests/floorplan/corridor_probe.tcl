# A copy of a database with one M7 wire down the middle of the first corridor.
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set corridor [lindex [$block getObstructions] 0]
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m7} {
    set corridor $obstruction
    break
  }
}
set box [$corridor getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set net [odb::dbNet_create $block corridor_probe]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $m7 ROUTED
$encoder addPoint $x 20000
$encoder addPoint $x 40000
$encoder end
write_db $::env(OUT_ODB)
