# ECO ON THE ROUTED DATABASE
# A stage of its own between detailed routing and the final report. It reads
# the router's database with its fill cells (5_3_fillcell.odb), extracts it
# (the routing mend reads the SPEF of an earlier pass instead), and times it
# with the parasitics read for each corner: setup at the slow corner and hold
# at the fast one. What is left is mended in place,
# as ECO_MEND (see MENDING below) allows:
#   - setup misses and max-slew pins by threshold-voltage swaps, which keep
#     every wire;
#   - then, what the swaps leave, by repair_design and repair_timing with
#     only new and resized cells moving in legalisation, and the detailed
#     router's leftover markers (5_route_drc.rpt), by routing again only the
#     nets whose pins changed or that carry a marker.
# Without misses or markers, or with ECO_MEND = 0, the database passes
# through unchanged. The stage writes 5_route.odb, which the final report
# reads, and its own report, 5_eco.rpt. It starts again from
# 5_3_fillcell.odb each time. RESULTS_DIR and REPORTS_DIR may point at a copy
# of the run's files.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Nets that share their driver's name read back from the SPEF as that
# instance's pins, and lose their parasitics: the final report's renaming is
# done here first.
source $::env(FLOW_DIR)/final_report.tcl

# Extraction drops the router's patches from the database, so the database
# that passes through is the router's file itself, copied before anything
# is extracted (run r07's first pass-through was written after extraction,
# and signoff's fresh check of it found some 12,600 markers a tile, most of
# them M2 minimum-area ones).
file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_route.odb

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_eco.rpt
set spef $::env(RESULTS_DIR)/5_eco.spef
set out [open $report w]

proc eco_note {text} {
  puts $::out $text
  flush $::out
  puts "ECO: $text"
}

proc eco_list {label names} {
  foreach name $names {
    eco_note "  $label $name"
  }
}

proc eco_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc eco_timing {label} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  eco_note [format "%-8s setup %.1f ps  hold %.1f ps" $label $setup $hold]
  return [list $setup $hold]
}

# Pins over the Liberty max transition, both corners.
proc eco_slew {label} {
  set file $::env(REPORTS_DIR)/5_eco_slew_$label.rpt
  report_check_types -max_slew -violators > $file
  set f [open $file]
  set pins [regexp -all -inline -line {^\S+.*\(VIOLATED\)$} [read $f]]
  close $f
  eco_note [format "%-8s max-slew pins: %d" $label [llength $pins]]
  eco_list slew $pins
  return $pins
}

# MARKERS LEFT BY THE ROUTER
# A marker names its nets as 'srcs: net:NAME'. Supply nets are left alone.
set marker_nets {}
set markers 0
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $drc_report]} {
  error "ECO: no router report $drc_report"
}
set f [open $drc_report]
while {[gets $f line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
  foreach word [regexp -all -inline {net:\S+} $line] {
    set name [string range $word 4 end]
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set marker_nets $name 1
    }
  }
}
close $f
eco_note "router markers: $markers, on [dict size $marker_nets] signal nets"

# Extraction rewrites every wire in memory and drops the router's patches
# (on r07 all 156,033 of them, on 58,871 nets), and a detailed route after it
# would have to redo them everywhere. The routing mend therefore reads the
# SPEF that an earlier pass of this stage wrote from the same database.
define_process_corner -ext_model_index 0 X
if {$::env(ECO_MEND) == 2} {
  set odb $::env(RESULTS_DIR)/5_3_fillcell.odb
  if {![file exists $spef] || [file mtime $spef] < [file mtime $odb]} {
    error "ECO: ECO_MEND = 2 reads $spef of this database; run the stage with ECO_MEND = 0 or 1 first"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  eco_extract $spef
}

# Port budgets count from the layout's mean clock arrival, which the SDC
# measures when it is read. 5_1_grt.sdc holds the reference pins chosen on
# the tree's estimate, so the SDC is read again with the extracted wires, as
# the sign-off reads it: on run r09 the stage timed hold at +2.8 ps with the
# old pins where the sign-off found -1.4 ps at SS on an input.
set ::clock_tree_built 1
read_sdc $::env(TBR_SDC_FILE)
lassign [eco_timing routed] setup hold
set slew_pins [eco_slew routed]

if {$setup >= 0 && $hold >= 0 && [llength $slew_pins] == 0 && $markers == 0} {
  eco_note "nothing to mend: the database passes through"
  close $out
  exit
}

# MENDING
# ECO_MEND = 0 reports and passes the database through unmended.
# ECO_MEND = 1 mends by threshold-voltage swaps alone (see below), which
# leave every wire as the router drew it.
# ECO_MEND = 2 swaps as well, then repairs what is left with buffers and
# routes the nets it touched (see BUFFERS AND ROUTING).
if {$::env(ECO_MEND) == 0} {
  eco_note "not mended (ECO_MEND = 0): the database passes through with the misses above"
  close $out
  exit
}

# THRESHOLD-VOLTAGE SWAPS
# The kit's R, L and SL twins of a cell differ only in their implant layers,
# so a swap keeps every pin and every wire. A twin is taken only where its
# size, pins and routing obstructions are the same as the cell's. A slew pin
# gets its driver's faster twin, and setup the single swap on the worst path
# that gains the most, one at a time. No swap may take hold below zero, or
# below the routed hold if that was already negative. DONT_USE_CELLS does
# not apply, since every cell keeps its function and footprint.
proc routing_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] in {ROUTING CUT}} {
      lappend shapes [list OBS [$layer getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

proc slower_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> base vt]} {
    return NULL
  }
  set master [[ord::get_db] findMaster $base[dict get {SL L L R} $vt]]
  if {$master eq "NULL" || [routing_shapes $master] ne [routing_shapes [$inst getMaster]]} {
    return NULL
  }
  return $master
}

proc faster_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> base vt]} {
    return NULL
  }
  set master [[ord::get_db] findMaster $base[dict get {R L L SL} $vt]]
  if {$master eq "NULL" || [routing_shapes $master] ne [routing_shapes [$inst getMaster]]} {
    return NULL
  }
  return $master
}

# Each swapped cell's first and last master.
set swaps [dict create]
proc swap_cell {inst master} {
  set name [$inst getName]
  set first [[$inst getMaster] getName]
  if {[dict exists $::swaps $name]} {
    set first [lindex [dict get $::swaps $name] 0]
  }
  $inst swapMaster $master
  if {$first eq [$master getName]} {
    dict unset ::swaps $name
  } else {
    dict set ::swaps $name [list $first [$master getName]]
  }
}

set hold_floor [expr {min(0.0, $hold)}]

# Slew pins: the driver's faster twin, up to two steps.
foreach round {1 2} {
  if {[llength $slew_pins] == 0} {
    break
  }
  set round_swaps {}
  set drivers {}
  foreach line $slew_pins {
    regexp {^(\S+)} $line -> name
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "ECO: slew pin $name not found"
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
      eco_note "slew pin $name: no single driving cell, left"
      continue
    }
    set inst [[sta::sta_to_db_pin $driver] getInst]
    if {[$inst getName] in $drivers} {
      continue
    }
    lappend drivers [$inst getName]
    set master [faster_twin $inst]
    if {$master eq "NULL"} {
      eco_note "slew pin $name: driver [$inst getName] has no faster twin, left"
      continue
    }
    lappend round_swaps [list $inst [$inst getMaster]]
    swap_cell $inst $master
  }
  if {[worst_slack -min] < $hold_floor} {
    foreach swap $round_swaps {
      swap_cell {*}$swap
    }
    eco_note "slew swaps of round $round taken back: they broke hold"
    break
  }
  set slew_pins [eco_slew swap$round]
}

# Setup: one swap at a time on the worst path. Only the path's gates are
# taken, from its end back to the launching register or port, so that
# registers and the clock tree keep their cells.
proc worst_path_gates {{delay max}} {
  set worst NULL
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1] {
    if {$worst eq "NULL" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  set gates [dict create]
  set first 1
  foreach pin [[$worst path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      if {$first} {
        set first 0
        continue
      }
      break
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set net [$iterm getNet]
    set register [expr {[$master isSequential] || [$master isBlock]}]
    if {!$first && ($register || ($net ne "NULL" && [$net getSigType] eq "CLOCK"))} {
      # A hold path may hold no gate at all (run r10's worst hold path at SS,
      # a scan path from one flop's QN straight to the next flop's SI). Its
      # launching flop is then the one cell that can slow the path: a slower
      # twin of the flop adds clock-to-output delay and leaves its clock pin
      # and every wire as they are. Clock gates and macros are never taken.
      if {$delay eq "min" && [$master isSequential] && ![$master isBlock]
          && [string match {*DF*} [$master getName]] && $net ne "NULL" && [$net getSigType] ne "CLOCK"} {
        dict set gates [$inst getName] $inst
      }
      break
    }
    set first 0
    if {!$register} {
      dict set gates [$inst getName] $inst
    }
  }
  return $gates
}

set setup_swaps 0
while {[worst_slack -max] < 0 && $setup_swaps < 20} {
  set candidates [worst_path_gates]
  set best NULL
  set best_slack [worst_slack -max]
  dict for {name inst} $candidates {
    set master [faster_twin $inst]
    if {$master eq "NULL"} {
      continue
    }
    set old [$inst getMaster]
    $inst swapMaster $master
    set slack [worst_slack -max]
    if {$slack > $best_slack && [worst_slack -min] >= $hold_floor} {
      set best $inst
      set best_slack $slack
    }
    $inst swapMaster $old
  }
  if {$best eq "NULL"} {
    break
  }
  swap_cell $best [faster_twin $best]
  incr setup_swaps
}

# Hold: one swap at a time on the worst hold path, to the slower twin of a
# gate (SL to L, L to R) or of the path's launching flop, that gains the most
# hold and keeps setup at or above zero, or at the routed setup if that was
# already negative. Swaps go
# on to a hold of 5 ps where they can: on run r09 this stage timed the worst
# hold path 0.4 ps better than the sign-off did (-1.0 against -1.4 ps).
set setup_floor [expr {min(0.0, [worst_slack -max])}]
set hold_target 5.0
set hold_swaps 0
if {[worst_slack -min] < 0} {
  while {[worst_slack -min] < $hold_target && $hold_swaps < 40} {
    set candidates [worst_path_gates min]
    set best NULL
    set best_slack [worst_slack -min]
    dict for {name inst} $candidates {
      set master [slower_twin $inst]
      if {$master eq "NULL"} {
        continue
      }
      set old [$inst getMaster]
      $inst swapMaster $master
      set slack [worst_slack -min]
      if {$slack > $best_slack && [worst_slack -max] >= $setup_floor} {
        set best $inst
        set best_slack $slack
      }
      $inst swapMaster $old
    }
    if {$best eq "NULL"} {
      eco_note [format "hold: no slower twin on the worst hold path gains hold (%.1f ps)" [worst_slack -min]]
      break
    }
    swap_cell $best [slower_twin $best]
    incr hold_swaps
  }
}

eco_note "cells swapped: [dict size $swaps]"
dict for {name change} $swaps {
  eco_note "  swapped $name [lindex $change 0] -> [lindex $change 1]"
}
lassign [eco_timing swapped] setup hold
set slew_pins [eco_slew swapped]

set mended [expr {$setup >= 0 && $hold >= 0 && [llength $slew_pins] == 0 && $markers == 0}]

# The swaps go into the router's own database, which still holds its
# patches, and the wires on every swapped cell's pins are compared.
if {$::env(ECO_MEND) == 1} {
  set router_db [odb::dbDatabase_create]
  odb::read_db $router_db $::env(RESULTS_DIR)/5_3_fillcell.odb
  set router_block [[$router_db getChip] getBlock]
  set unchanged 0
  dict for {name change} $swaps {
    set inst [$router_block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne [lindex $change 0]} {
      error "ECO: $name is not [lindex $change 0] in the router's database"
    }
    set wires {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        lappend wires $net [[$net getWire] count]
      }
    }
    if {![$inst swapMaster [$router_db findMaster [lindex $change 1]]]} {
      error "ECO: $name could not take [lindex $change 1]"
    }
    foreach {net count} $wires {
      if {[$net getWire] eq "NULL" || [[$net getWire] count] != $count} {
        error "ECO: the wire of [$net getName] changed with the swap of $name"
      }
      incr unchanged
    }
  }
  odb::write_db $router_db $::env(RESULTS_DIR)/5_route.odb
  eco_note "cells added: 0, resized: [dict size $swaps], moved: 0"
  eco_note "nets routed again: 0 ($unchanged wires on the swapped cells' pins are unchanged)"
  eco_note "router markers after the ECO: $markers (no wire changed)"
  close $out
  exit
}
if {$mended} {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  eco_note "cells added: 0, resized: [dict size $swaps], moved: 0"
  eco_note "nets routed again: 0"
  eco_note "router markers after the ECO: $markers (no wire changed)"
  close $out
  exit
}

# BUFFERS AND ROUTING
# Only with ECO_MEND = 2. The database in memory is still the router's, since
# nothing was extracted in this session. Note that in a fresh session the
# detailed router takes the whole block however few nets lost their wires:
# on r07 with six such nets it found access points for every instance
# (22 minutes at 4 threads), assigned tracks to every guide (726,194 wires,
# as in the full route) and passed 13.9 GB in its first pass over all tiles
# before 10% of it was done. That is more than the stage may take beside
# another route.

# SNAPSHOT
# Every net's pins and wire as the router left it and, once the fill is out,
# every instance's master and place, so that changed cells, changed nets and
# any net the router touches beyond them can be named afterwards.
proc wire_shape {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shape {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $op \
      $odb::dbWireDecoder_PATH { lappend shape [[$decoder getLayer] getName] } \
      $odb::dbWireDecoder_JUNCTION { lappend shape [[$decoder getLayer] getName] } \
      $odb::dbWireDecoder_POINT { lappend shape [$decoder getPoint] } \
      $odb::dbWireDecoder_POINT_EXT { lappend shape [$decoder getPoint_ext] } \
      $odb::dbWireDecoder_TECH_VIA { lappend shape [[$decoder getTechVia] getName] } \
      $odb::dbWireDecoder_VIA { lappend shape [[$decoder getVia] getName] } \
      $odb::dbWireDecoder_RECT { lappend shape patch }
  }
  return [lsort $shape]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc signal_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

set pins_before [dict create]
set wires_before [dict create]
foreach net [signal_nets] {
  dict set pins_before [$net getName] [net_pins $net]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set wires_before [$net getName] [wire_shape $wire]
  }
}

remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] \
    [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# REPAIR
# Cells already placed are locked through legalisation, so that only new
# and resized cells move. Slew goes first: repair_design takes the routes of
# changed nets from the incremental global route, and fails (RSZ-0074) on a
# net that repair_timing has changed and global routing has not yet redone.
# Buffer removal is left out because it would join nets the router has
# already wired. The flow's hold margin is for estimated parasitics: on the
# extracted ones only a negative hold slack is repaired, with no margin
# (on r07 the margin alone brought 353 hold buffers).
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $slew_pins] > 0} {
  repair_design -verbose
}
if {[worst_slack -max] < 0} {
  repair_timing -setup -skip_buffer_removal -verbose
}
if {[worst_slack -min] < 0} {
  repair_timing -hold -hold_margin 0 -skip_buffer_removal -verbose
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# CHANGED CELLS
set added {}
set resized {}
set moved {}
set removed {}
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set place [list {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name]} {
    lappend added "$name $master"
  } else {
    set old [dict get $cells_before $name]
    set old_place [lrange $old 1 end]
    if {[lindex $old 0] ne $master} {
      lappend resized "$name [lindex $old 0] -> $master"
    }
    if {$old_place ne $place} {
      lappend moved "$name $old_place -> $place"
    }
    if {$old_place eq $place && [routing_shapes [[ord::get_db] findMaster [lindex $old 0]]]
        eq [routing_shapes [$inst getMaster]]} {
      continue
    }
  }
  dict set touched $name 1
}
foreach name [dict keys $cells_before] {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
eco_note "cells added: [llength $added]"
eco_list added $added
eco_note "cells resized: [llength $resized]"
eco_list resized $resized
eco_note "cells moved: [llength $moved]"
eco_list moved $moved
eco_note "cells removed: [llength $removed]"
eco_list removed $removed

# NETS TO ROUTE AGAIN
# A net is routed again if it is new, if its pins changed, if one of its
# cells was added, moved or given other pin shapes, or if it carries a
# marker.
set dirty $marker_nets
foreach net [signal_nets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set dirty $name 1
    continue
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $touched [[$iterm getInst] getName]]} {
      dict set dirty $name 1
      break
    }
  }
}
set destroyed 0
foreach name [dict keys $dirty] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
eco_note "nets routed again: [dict size $dirty] ($destroyed still had wires)"
eco_list net [lsort [dict keys $dirty]]

# ROUTING
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# The router may rip up neighbours of the changed nets to clear a marker.
set unwired {}
set rewired {}
foreach net [signal_nets] {
  set name [$net getName]
  if {[dict exists $dirty $name] || ![dict exists $wires_before $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unwired $name
  } elseif {[wire_shape $wire] ne [dict get $wires_before $name]} {
    lappend rewired $name
  }
}
eco_note "other nets the router changed: [llength $rewired], left without wires: [llength $unwired]"
eco_list rewired $rewired
eco_list unwired $unwired

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set f [open $::env(REPORTS_DIR)/5_eco_drc.rpt]
set left [regexp -all {violation type:} [read $f]]
close $f
eco_note "router markers after the ECO: $left"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
eco_extract $spef
eco_timing mended
eco_slew mended
close $out
