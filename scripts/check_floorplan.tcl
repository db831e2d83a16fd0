# INPUTS
set repo [file dirname [file dirname [file normalize [info script]]]]
set results $repo/build/flow/results/asap7/tbr_top/base
if {[info exists ::env(FLOW_RESULTS)]} {
  set results $::env(FLOW_RESULTS)
}
set config $repo/flow/config.mk
if {[info exists ::env(FLOW_CONFIG)]} {
  set config $::env(FLOW_CONFIG)
}

# Each rule prints one row with its figure, and any miss makes the exit code 1.
set failures 0
proc row {ok name figure} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure]
}

# SETTINGS
set settings {}
set channel [open $config]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $channel
set min_layer [expr {[dict exists $settings MIN_ROUTING_LAYER] ? [dict get $settings MIN_ROUTING_LAYER] : "unset"}]
set max_layer [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
row [expr {$min_layer eq "M2" && $max_layer eq "M7"}] "routing layers" "$min_layer to $max_layer (rule M2 to M7)"

# STARTING UTILISATION
# Cells after the scan swap, and macros, over the core, before taps and
# buffers.
set start [odb::dbDatabase_create]
odb::read_db $start $results/2_1_floorplan.odb
set block [[$start getChip] getBlock]
set area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {$area + double([$box getDX]) * [$box getDY]}]
}
set core [$block getCoreArea]
set utilisation [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
row [expr {abs($utilisation - 53.0) <= 0.5}] "starting utilisation" [format "%.2f%% (rule 53%%)" $utilisation]
odb::dbDatabase_destroy $start

# PLACED DATABASE
read_db $results/3_3_place_gp.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {$area + double([$box getDX]) * [$box getDY]}]
}
set placed [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
row [expr {abs($core_width / $core_height - 1.5) < 0.01}] "core outline" \
  [format "%.2f x %.2f um, aspect %.3f (rule 3:2), placed utilisation %.1f%%" $core_width $core_height [expr {$core_width / $core_height}] $placed]

# MACROS
set halo [expr {2 * $dbu}]
set channel [expr {6 * $dbu}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
row [expr {[llength $macros] == 8}] "macro count" "[llength $macros] (rule 4 banks and 4 caches)"

foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  set on_grid [expr {([$box xMin] - [$core xMin]) % 54 == 0 && ([$box yMin] - [$core yMin]) % 270 == 0}]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  set fixed [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}]
  row [expr {[$macro getOrient] eq "R0" && $on_grid && $inside && $fixed}] "macro $name" \
    "[$macro getOrient] at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}], [$macro getPlacementStatus] (rule R0, site and row grid, inside the core, fixed)"

  # The west channel runs to the next macro that faces this one, or to the
  # core edge, and no row may enter the halo.
  set west_gap [expr {[$box xMin] - [$core xMin] - $halo}]
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $macro && [$near xMax] <= [$box xMin] && [$near yMin] < [$box yMax] && [$near yMax] > [$box yMin]} {
      set west_gap [expr {min($west_gap, [$box xMin] - [$near xMax] - 2 * $halo)}]
    }
  }
  set rows_in_halo 0
  foreach site_row [$block getRows] {
    set row_box [$site_row getBBox]
    if {[$row_box xMax] > [$box xMin] - $halo && [$row_box xMin] < [$box xMax] + $halo &&
        [$row_box yMax] > [$box yMin] - $halo && [$row_box yMin] < [$box yMax] + $halo} {
      incr rows_in_halo
    }
  }
  row [expr {$west_gap >= $channel - 60 && $rows_in_halo == 0}] "keep-out $name" \
    [format "west channel %.2f um, %d rows in the 2 um halo (rule about 6 um, none)" \
      [expr {$west_gap / double($dbu)}] $rows_in_halo]
}

# Macro signal pins lie on M4 tracks, so that the detailed router reaches
# them along the track.
set m4 [[ord::get_db_tech] findLayer M4]
set m4_tracks [dict create]
foreach y [[$block findTrackGrid $m4] getGridY] {
  dict set m4_tracks $y 1
}
set off_track {}
set pin_count 0
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $m4} {
          continue
        }
        incr pin_count
        set centre [expr {[[$macro getBBox] yMin] + ([$shape yMin] + [$shape yMax]) / 2}]
        if {![dict exists $m4_tracks $centre]} {
          lappend off_track "[$macro getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
}
row [expr {$pin_count > 0 && [llength $off_track] == 0}] "macro pins on M4 tracks" \
  "$pin_count pins, [llength $off_track] off the tracks[expr {[llength $off_track] ? ": [lrange $off_track 0 4]" : ""}]"

# Macros keep two halos apart
set closest ""
foreach macro $macros {
  set box [$macro getBBox]
  foreach other $macros {
    if {$other eq $macro} continue
    set near [$other getBBox]
    set gap [expr {max([$near xMin] - [$box xMax], [$box xMin] - [$near xMax], [$near yMin] - [$box yMax], [$box yMin] - [$near yMax])}]
    if {$closest eq "" || $gap < $closest} {
      set closest $gap
    }
  }
}
row [expr {$closest >= 2 * $halo}] "macro spacing" [format "%.2f um at the closest (rule two halos, 4 um)" [expr {$closest / double($dbu)}]]

# Banks in one row at mid height, caches in two stacks on the east side
set bank_rows {}
set cache_columns {}
foreach macro $macros {
  set box [$macro getBBox]
  switch [[$macro getMaster] getName] {
    fakeram_256x128 {
      dict incr bank_rows [$box yMin]
      set middle [expr {([$box yMin] + [$box yMax]) / 2.0 - ([$core yMin] + [$core yMax]) / 2.0}]
    }
    fakeregfile_128x64 {
      dict incr cache_columns [$box xMin]
      set east [expr {[$box xMin] > [$core xMin] + 0.75 * [$core dx]}]
    }
  }
}
# The row's height is quantised to the 2.160 um macro grid, so it may sit up
# to half that step off the middle.
row [expr {[dict size $bank_rows] == 1 && abs($middle) <= 1080}] "staging row" \
  [format "%d row(s), %.2f um off the middle (rule one row, within 1.08 um)" [dict size $bank_rows] [expr {$middle / $dbu}]]
set stacks [lsort -unique [dict values $cache_columns]]
row [expr {[dict size $cache_columns] == 2 && $stacks eq "2" && $east}] "cache stacks" \
  "[dict size $cache_columns] column(s) of [join [dict values $cache_columns] {, }] on the east side"

set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
row [expr {$soft >= 4}] "bank channel blockages" "$soft soft placement blockages (rule one per bank)"

# PINS
# Each prefix on its side; the PHY links in bands, link 0 at the top.
set sides {
  phy0_ west  phy1_ west  phy2_ west  clk_phy west  rst_phy_n west
  axi_ east  clk_fab east  rst_fab_n east
  hq_ north  clk_core north  rst_core_n north
  ring_ south  scan_ south  clk_ring south  rst_ring_n south
}
set misplaced {}
set count 0
set bands {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach {prefix wanted} $sides {
    if {[string match $prefix* $name]} {
      set side $wanted
      break
    }
  }
  lassign [$bterm getFirstPinLocation] ok x y
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend misplaced "$name unplaced"
    continue
  }
  set found [expr {$x <= [$die xMin] ? "west" : $x >= [$die xMax] ? "east" : $y >= [$die yMax] ? "north" : $y <= [$die yMin] ? "south" : "inside"}]
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {M4 M5}} {
        lappend misplaced "$name on $layer"
      }
    }
    set box [$pin getBBox]
    set found [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  if {$found ne $side} {
    lappend misplaced "$name $found"
  }
  if {[regexp {^phy([0-2])_} $name -> link]} {
    set third [expr {2 - int(3.0 * ($y - [$die yMin]) / [$die dy])}]
    if {$third != $link} {
      lappend misplaced "$name in band [expr {$third}]"
    }
  }
  if {$name eq "clk_core" && abs($x - ([$die xMin] + [$die xMax]) / 2) > 5 * $dbu} {
    lappend misplaced "clk_core [expr {double($x) / $dbu}] um from the west"
  }
  incr count
}
row [expr {[llength $misplaced] == 0}] "pin sides" \
  "$count pins, [llength $misplaced] misplaced[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"

# M7 CORRIDORS
set m7 [[ord::get_db_tech] findLayer M7]
set corridors {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend corridors [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set corridors [lsort -integer -index 0 $corridors]
set covered 0
set full_height 1
set centres {}
foreach corridor $corridors {
  lassign $corridor lx ux ly uy
  set covered [expr {$covered + min($ux, [$core xMax]) - max($lx, [$core xMin])}]
  if {$ly > [$core yMin] || $uy < [$core yMax]} {
    set full_height 0
  }
  lappend centres [expr {($lx + $ux) / 2.0}]
}
set share [expr {double($covered) / [$core dx]}]
set share_min [expr {1.0 / 3}]
if {[info exists ::env(CORRIDOR_SHARE_MIN)]} {
  set share_min $::env(CORRIDOR_SHARE_MIN)
}
set spread 0
for {set i 1} {$i < [llength $centres] - 1} {incr i} {
  set before [expr {[lindex $centres $i] - [lindex $centres [expr {$i - 1}]]}]
  set after [expr {[lindex $centres [expr {$i + 1}]] - [lindex $centres $i]}]
  set spread [expr {max($spread, abs($after - $before))}]
}
row [expr {[llength $corridors] > 0 && $share >= $share_min && $full_height && $spread <= $dbu}] "M7 corridors" \
  [format "%d corridors, %.1f%% of the core width (rule at least %.1f%%), full height %s, spacing spread %.3f um" \
    [llength $corridors] [expr {100 * $share}] [expr {100 * $share_min}] [expr {$full_height ? "yes" : "no"}] [expr {$spread / $dbu}]]

# Block metal of any kind inside a corridor: supply wires and vias, pins and
# macro shapes on M7. Signal wires come only with routing.
proc in_corridor {xmin xmax} {
  global corridors
  foreach corridor $corridors {
    if {$xmax > [lindex $corridor 0] && $xmin < [lindex $corridor 1]} {
      return 1
    }
  }
  return 0
}
set metal 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      if {"M7" in $layers && [in_corridor [$shape xMin] [$shape xMax]]} {
        incr metal
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[$shape getTechLayer] eq $m7 && [in_corridor [$shape xMin] [$shape xMax]]} {
        incr metal
      }
    }
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  foreach shape [[$macro getMaster] getObstructions] {
    if {[$shape getTechLayer] eq $m7 && [in_corridor [$box xMin] [$box xMax]]} {
      incr metal
    }
  }
}
row [expr {$metal == 0}] "M7 corridors free" "$metal block shapes on M7 inside the corridors"

# Routed signal and clock wires, and their vias to M7, inside a corridor.
# ROUTED_ODB names the routed database, whose corridors are the same.
if {[info exists ::env(ROUTED_ODB)] && $::env(ROUTED_ODB) ne ""} {
  set routed [odb::dbDatabase_create]
  odb::read_db $routed $::env(ROUTED_ODB)
  set routed_block [[$routed getChip] getBlock]
  set routed_metal 0
  set routed_nets 0
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  foreach net [$routed_block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr routed_nets
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        if {"M7" in $layers && [in_corridor [$shape xMin] [$shape xMax]]} {
          incr routed_metal
        }
      }
    }
  }
  row [expr {$routed_nets > 0 && $routed_metal == 0}] "M7 corridors free, routed" \
    "$routed_metal wire and via shapes on M7 inside the corridors, over $routed_nets routed nets"
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through SI and QN to its
# scan_out port, and each flop's clock is traced back through buffers,
# inverters and clock gates to a clock port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Repair and port buffering put buffers on the scan enable and the chains, so
# a net is followed through them.
proc buffered_nets {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

proc scan_loads {net} {
  set flops {}
  set ports {}
  foreach branch [buffered_nets $net] {
    foreach bterm [$branch getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$branch getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops [$iterm getInst]
      }
    }
  }
  return [list $flops $ports]
}

set enable_tree {}
foreach net [buffered_nets [[$block findBTerm scan_en] getNet]] {
  dict set enable_tree $net 1
}
set flops {}
set loose_enables 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] 0
    if {![dict exists $enable_tree [[$inst findITerm SE] getNet]]} {
      incr loose_enables
    }
  }
}
row [expr {$loose_enables == 0}] "scan enables" "[expr {[dict size $flops] - $loose_enables}] of [dict size $flops] SE pins on scan_en or its buffers"

set chain_clocks {clk_core clk_core clk_core clk_core clk_phy clk_phy clk_fab clk_ring}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set wrong_clock 0
  set last ""
  set problem ""
  while {$problem eq ""} {
    if {$net eq "NULL"} {
      set problem "open after [expr {$last eq "" ? "scan_in" : $last}]"
      break
    }
    lassign [scan_loads $net] next ports
    if {"scan_out\[$chain\]" in $ports && [llength $next] == 0} break
    if {[llength $next] != 1} {
      set problem "[llength $next] scan inputs after [expr {$last eq "" ? "scan_in" : $last}]"
      break
    }
    if {[dict get $flops [$next getName]]} {
      set problem "[$next getName] is on two chains"
      break
    }
    dict set flops [$next getName] 1
    if {[clock_root [$next findITerm CLK]] ne $clock} {
      incr wrong_clock
    }
    incr length
    set last [$next getName]
    set net [[$next findITerm QN] getNet]
  }
  if {$length == 0 && $problem ne ""} {
    set problem "not stitched ($problem)"
  }
  # A synchroniser's first stage is the meta_q flop of sync_bit or
  # reset_sync. The data register cand_meta_q (candidate metadata) is none.
  if {[regexp {(^|\.)meta_q\$} $last]} {
    set problem "ends on the synchroniser stage $last"
  }
  lappend lengths $length
  row [expr {$problem eq "" && $wrong_clock == 0}] "scan chain $chain ($clock)" \
    "$length flops, $wrong_clock on another clock[expr {$problem ne "" ? ", $problem" : ""}]"
}
set unchained 0
dict for {name chained} $flops {
  if {!$chained} {
    incr unchained
  }
}
row [expr {$unchained == 0}] "flops on chains" "[expr {[dict size $flops] - $unchained}] of [dict size $flops], lengths [join $lengths {, }]"

puts "[expr {$failures ? "FAILED" : "PASSED"}]: $failures rule(s) missed"
exit [expr {$failures ? 1 : 0}]
