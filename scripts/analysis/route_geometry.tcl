# INPUTS
read_db $::env(ANALYSIS_ODB)
set block [ord::get_db_block]
set out [open $::env(ANALYSIS_GEOMETRY) w]
set layers {M2 M3 M4 M5 M6 M7}

# OUTLINE AND TRACKS
set die [$block getDieArea]
set core [$block getCoreArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach grid [$block getTrackGrids] {
  set layer [$grid getTechLayer]
  if {[$layer getName] ni $layers} {
    continue
  }
  puts $out "rule [$layer getName] [$layer getWidth] [$layer getSpacing]"
  if {[$layer getDirection] eq "HORIZONTAL"} {
    puts $out "tracks [$layer getName] horizontal [$grid getGridY]"
  } else {
    puts $out "tracks [$layer getName] vertical [$grid getGridX]"
  }
}

# BLOCKED METAL
# Routing obstructions (the M7 corridors), supply wires and vias, and the
# obstructions and pins of the macros, each on its own layer. A via blocks
# its box on both of its metal layers.
proc blocked {layer box} {
  global out layers
  if {$layer in $layers} {
    puts $out "block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  blocked [[$box getTechLayer] getName] $box
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        blocked [[$via getTopLayer] getName] $shape
        blocked [[$via getBottomLayer] getName] $shape
      } else {
        blocked [[$shape getTechLayer] getName] $shape
      }
    }
  }
}
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    puts "ERROR [$inst getName] is not R0"
    exit 1
  }
  lassign [$inst getLocation] x y
  set shapes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
  }
  foreach shape $shapes {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in $layers} {
      puts $out "block [$layer getName] [expr {[$shape xMin] + $x}] [expr {[$shape yMin] + $y}]\
        [expr {[$shape xMax] + $x}] [expr {[$shape yMax] + $y}]"
    }
  }
  if {[$master getName] eq "fakeram_256x128"} {
    lappend banks [$inst getBBox]
  }
}

# REGIONS
# The staging channels are the soft blockages west of the banks. The crossbar
# column is the strip of the plan's 6 um west of the first channel, over the
# height of the bank row.
set crossbar_width [expr {6 * [$block getDbUnitsPerMicron]}]
set channels {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set channels [lsort -integer -index 0 $channels]
if {[llength $channels] != 4 || [llength $banks] != 4} {
  puts "ERROR expected four staging banks and four channels, found [llength $banks] and [llength $channels]"
  exit 1
}
lassign [lindex $channels 0] channel_x bottom - top
puts $out "region crossbar [expr {$channel_x - $crossbar_width}] $bottom $channel_x $top"
set index 0
foreach channel $channels {
  puts $out "region channel$index $channel"
  incr index
}
set index 0
foreach box [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $banks] {
  puts $out "region bank$index [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  incr index
}
puts $out "region core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
close $out
