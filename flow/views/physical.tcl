set out $::env(VIEWS_DIR)
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

# DEF
write_def $out/$design.def

# NETLISTS
# The timing netlist leaves out taps, fill and decap cells, which have no
# signal pins. The physical netlist keeps them, with the supply connections.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_physical.v

# M7 CORRIDORS
# The corridors are the M7 routing blockages that the macro placement hook
# made. They stay open in the abstract, so that the top can run its buses
# over the block there.
set m7 [[ord::get_db_tech] findLayer M7]
set corridors {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend corridors [list [$box xMin] [$box xMax]]
  }
}
set corridors [lsort -integer -index 0 $corridors]
if {[llength $corridors] == 0} {
  error "no M7 corridor in the database"
}

# LEF ABSTRACT
set lef [open $out/$design.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;"

# Signal pins as placed, supply pins on their M9 shapes and the M8 straps
# under them.
foreach name [lsort [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $name]
  set use [$bterm getSigType]
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE $use ;"
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$use in {POWER GROUND}} {
    foreach swire [[$bterm getNet] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M8"} {
          dict lappend shapes M8 [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
  }
  if {[dict size $shapes] == 0} {
    error "pin $name has no shape"
  }
  dict for {layer boxes} $shapes {
    puts $lef "    PORT"
    puts $lef "      LAYER $layer ;"
    foreach box $boxes {
      puts $lef "        RECT [join [lmap value $box {um $value}]] ;"
    }
    puts $lef "    END"
  }
  puts $lef "  END $name"
}

# The block owns every metal from M1 to M9 except the M7 corridors.
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  puts $lef "    LAYER $layer ;"
  if {$layer ne "M7"} {
    puts $lef "      RECT 0.000 0.000 [um [$die xMax]] [um [$die yMax]] ;"
    continue
  }
  set x [$die xMin]
  foreach corridor $corridors {
    lassign $corridor lx ux
    if {$lx > $x} {
      puts $lef "      RECT [um $x] [um [$die yMin]] [um $lx] [um [$die yMax]] ;"
    }
    set x $ux
  }
  if {$x < [$die xMax]} {
    puts $lef "      RECT [um $x] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] ;"
  }
}
puts $lef "  END"
puts $lef "END $design\n\nEND LIBRARY"
close $lef

# SCAN CHAINS
source [file join [file dirname [info script]] scan_trace.tcl]
set scan [open $out/$design.scan w]
puts $scan "# chain scan_in scan_out clock length"
set chains [trace_scan_chains $block]
foreach entry $chains {
  puts $scan "chain [join [lrange $entry 0 4]]"
}
puts $scan "# flop chain position instance"
foreach entry $chains {
  set position 0
  foreach flop [lindex $entry 5] {
    puts $scan "flop [lindex $entry 0] [incr position] $flop"
  }
}
close $scan
foreach entry $chains {
  puts "Scan chain [lindex $entry 0]: [lindex $entry 1] to [lindex $entry 2] on [lindex $entry 3], [lindex $entry 4] flops"
}
puts "Corridors open on M7: [llength $corridors]"
