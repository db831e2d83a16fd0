# The clk_core trunk's routed shapes (flow/trunk_route.tcl) with the die,
# the macros and the M7 corridors, one a line in um, for
# scripts/trunk_picture.py: die X1 Y1 X2 Y2, macro ..., corridor ...,
# gate NAME X Y, and LAYER NET X1 Y1 X2 Y2 for each wire segment and via
# cut layer box of a trunk net.
# Usage: TRUNK_ODB=final.odb TRUNK_DUMP=out.txt openroad -exit trunk_dump.tcl
read_db $::env(TRUNK_ODB)
source [file join [file dirname [file dirname [file normalize [info script]]]] flow trunk_route.tcl]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(TRUNK_DUMP) w]
proc box_um {box} {
  global dbu
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
puts $out "die [box_um [$block getDieArea]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $out "macro [box_um [$inst getBBox]]"
  }
  if {[string match ICG* [[$inst getMaster] getName]] || [string match clk_branch_* [$inst getName]]
      || [$inst getName] eq "clk_trunk_root"} {
    lassign [$inst getLocation] x y
    puts $out [format "cell %s %.3f %.3f" [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
}
set m7 [[ord::get_db_tech] findLayer M7]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    puts $out "corridor [box_um $box]"
  }
}
set shapes 0
foreach net [tbr_trunk_nets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts "ERROR trunk net [$net getName] has no wire"
    exit 1
  }
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      puts $out "[[$shape getTechLayer] getName] [$net getName] [box_um $shape]"
      incr shapes
    }
  }
}
close $out
puts "trunk shapes: $shapes"
if {$shapes == 0} {
  exit 1
}
