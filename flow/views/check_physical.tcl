set dir $::env(VIEWS_DIR)
set failures 0
proc row {ok name figure} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure]
}

# VIEWS AS THE TOP READS THEM
foreach lef $::env(PLATFORM_LEFS) {
  read_lef $lef
}
read_lef $dir/tbr_top.lef
read_def $dir/tbr_top.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set master [[ord::get_db] findMaster tbr_top]
if {$master eq "NULL"} {
  row 0 "LEF macro" "no macro tbr_top in the abstract"
  exit 1
}

# DEF
set instances 0
set logic 0
set unplaced 0
foreach inst [$block getInsts] {
  incr instances
  if {![$inst isPlaced]} {
    incr unplaced
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr logic
      break
    }
  }
}
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
row [expr {$instances > 0 && $unplaced == 0 && $routed > 0}] "DEF" \
  "$instances instances ($logic with signal pins), $unplaced unplaced, $routed routed nets, [llength [$block getBTerms]] pins"
set facts [open $::env(VIEWS_FACTS) w]
puts $facts "instances $instances"
puts $facts "logic $logic"
puts $facts "pins [llength [$block getBTerms]]"
puts $facts "width [$die dx]"
puts $facts "height [$die dy]"
close $facts

# LEF PINS AGAINST THE DEF
# Every pin of the routed block must be in the abstract on the same layer
# and rectangle, with its direction and use.
set lef_shapes {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend lef_shapes [$mterm getName] [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set missing {}
set compared 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL" || [$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    lappend missing $name
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr compared
      set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$shape ni [dict get $lef_shapes $name]} {
        lappend missing $name
      }
    }
  }
}
set extra [expr {[llength [$master getMTerms]] - [llength [$block getBTerms]]}]
row [expr {[llength $missing] == 0 && $extra == 0 && $compared > 0}] "LEF pins" \
  "[llength [$master getMTerms]] pins, $compared DEF pin shapes compared, [llength [lsort -unique $missing]] differ[expr {[llength $missing] ? ": [lrange [lsort -unique $missing] 0 4]" : ""}], $extra extra"
set size_ok [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}]
row $size_ok "LEF size" [format "%.3f x %.3f um (DEF die %.3f x %.3f)" \
  [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]

# Supply pins on M9, and on the M8 straps
foreach supply {VDD VSS} {
  set layers {}
  if {[dict exists $lef_shapes $supply]} {
    foreach shape [dict get $lef_shapes $supply] {
      dict incr layers [lindex $shape 0]
    }
  }
  row [expr {[dict exists $layers M9] && [dict exists $layers M8]}] "LEF supply $supply" \
    [join [lmap {layer count} $layers {format "%d on %s" $count $layer}] ", "]
}

# OBSTRUCTIONS
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set whole {}
foreach layer {M1 M2 M3 M4 M5 M6 M8 M9} {
  set covered 0
  if {[dict exists $obstructions $layer]} {
    foreach box [dict get $obstructions $layer] {
      lassign $box lx ly ux uy
      if {$lx <= 0 && $ly <= 0 && $ux >= [$master getWidth] && $uy >= [$master getHeight]} {
        set covered 1
      }
    }
  }
  if {!$covered} {
    lappend whole $layer
  }
}
row [expr {[llength $whole] == 0}] "LEF obstructions" \
  [expr {[llength $whole] ? "not whole on [join $whole { }]" : "whole block on M1 to M6, M8 and M9"}]

# M7 corridors: the DEF's M7 blockages, open in the abstract, at least a
# third of the core width, and the rest of M7 obstructed.
set m7 [[ord::get_db_tech] findLayer M7]
set corridors {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend corridors [list [$box xMin] [$box xMax]]
  }
}
set facts [open $::env(VIEWS_FACTS) a]
foreach corridor $corridors {
  puts $facts "corridor [join $corridor]"
}
close $facts
set width 0
foreach corridor $corridors {
  lassign $corridor lx ux
  set width [expr {$width + min($ux, [$core xMax]) - max($lx, [$core xMin])}]
}
set share [expr {double($width) / [$core dx]}]
set blocked 0
set m7_area 0
set m7_shapes {}
if {[dict exists $obstructions M7]} {
  set m7_shapes [dict get $obstructions M7]
}
dict for {name shapes} $lef_shapes {
  foreach shape $shapes {
    if {[lindex $shape 0] eq "M7"} {
      lappend m7_shapes [lrange $shape 1 end]
    }
  }
}
foreach box $m7_shapes {
  lassign $box lx ly ux uy
  set m7_area [expr {$m7_area + double($ux - $lx) * ($uy - $ly)}]
  foreach corridor $corridors {
    if {$ux > [lindex $corridor 0] && $lx < [lindex $corridor 1]} {
      incr blocked
    }
  }
}
set open_area [expr {double([$die dx]) * [$die dy] - $m7_area}]
set corridor_area [expr {double($width) * [$die dy]}]
row [expr {[llength $corridors] > 0 && $share >= 1.0 / 3 && $blocked == 0 && abs($open_area - $corridor_area) < $dbu * $dbu}] "LEF M7 corridors" \
  [format "%d corridors, %.1f%% of the core width (rule at least 33.3%%), %d abstract shapes in them, %.1f um2 of M7 open against %.1f um2 of corridor" \
    [llength $corridors] [expr {100 * $share}] $blocked [expr {$open_area / $dbu / $dbu}] [expr {$corridor_area / $dbu / $dbu}]]

exit [expr {$failures > 0}]
