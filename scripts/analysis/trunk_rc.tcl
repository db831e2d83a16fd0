# TRUNK WIRE RC AS EXTRACTED
# A 100 um straight wire on M6 and on M7, once at the clock_trunk rule
# (triple width, double spacing) and once at minimum width, is extracted with
# the kit's rules in a copy of a placed database in which it is the only
# wire; its resistance and total capacitance are printed per 100 um. The
# tree's trunk gain (flow/post_cts.tcl) prices the trunk with these layers.
# Usage: PROBE_ODB=placed.odb RCX_RULES=rules openroad -exit trunk_rc.tcl
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
  create_ndr -name clock_trunk -width {M6:M7 *3} -spacing {M2:M7 *2}
}
set ndr [$block findNonDefaultRule clock_trunk]
set net [odb::dbNet_create $block trunk_rc_probe]
define_process_corner -ext_model_index 0 X
set spef_dir [expr {[info exists ::env(PROBE_DIR)] ? $::env(PROBE_DIR) : "."}]
foreach layer_name {M6 M7} {
  foreach ruled {1 0} {
    foreach other [$block getNets] {
      if {[$other getWire] ne "NULL"} {
        odb::dbWire_destroy [$other getWire]
      }
    }
    set layer [$tech findLayer $layer_name]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    if {$ruled} {
      $encoder newPath $layer ROUTED [$ndr getLayerRule $layer]
    } else {
      $encoder newPath $layer ROUTED
    }
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
      set xs [$grid getGridX]
      set x [lindex $xs [expr {[llength $xs] / 2}]]
      $encoder addPoint $x [expr {20 * $dbu}]
      $encoder addPoint $x [expr {120 * $dbu}]
    } else {
      set ys [$grid getGridY]
      set y [lindex $ys [expr {[llength $ys] / 2}]]
      $encoder addPoint [expr {20 * $dbu}] $y
      $encoder addPoint [expr {120 * $dbu}] $y
    }
    $encoder end
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file join $spef_dir trunk_rc_${layer_name}_$ruled.spef]
    write_spef $spef
    set f [open $spef]
    set lines [split [read $f] "\n"]
    close $f
    set cap ""
    set res ""
    set section ""
    foreach line $lines {
      if {[regexp {^\*D_NET \S+ (\S+)} $line -> total]} {
        set cap $total
      } elseif {$cap ne "" && [string match "\*RES*" $line]} {
        set section res
        set res 0.0
      } elseif {$section eq "res" && [llength $line] == 4} {
        set res [expr {$res + [lindex $line 3]}]
      } elseif {$section eq "res" && [string match "\*END*" $line]} {
        break
      }
    }
    if {$cap eq "" || $res eq ""} {
      puts "ERROR no parasitics for the probe wire in $spef"
      exit 1
    }
    puts [format "%s %-16s R %8.1f ohm  C %6.2f fF per 100 um" $layer_name \
      [expr {$ruled ? "clock_trunk rule" : "minimum width"}] $res [expr {$cap * 1000.0}]]
  }
}
