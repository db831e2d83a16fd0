# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and above, which has 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
# The trunk, the gates and the trees are SLVT, which takes about an eighth
# off the insertion at SS for some 1,000 cells of the SLVT allowance.
set trunk_cell [$db findMaster BUFx12_ASAP7_75t_SL]
set free_cell [$db findMaster BUFx2_ASAP7_75t_SL]
set gate_cell [$db findMaster ICGx8DC_ASAP7_75t_SL]

# MACRO CLOCK PINS
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers around them. Their clock pins are taken off here and
# hung on the register trees once those are built. Each macro keeps the name
# of its clock nets as a property, so that the database alone says where
# they go.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {clk rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    odb::dbStringProperty_create $inst clock_net_$pin [[$iterm getNet] getName]
    $iterm disconnect
  }
}

# REGIONS
# Each regional gate gets a tap, first at the median of its registers.
set regions {}
foreach gate {g_lane0 g_lane1 g_lane2 g_stage g_fill g_select g_config} {
  set icg [$block findInst $gate.u_icg]
  set xs {}
  set ys {}
  foreach iterm [[[$icg findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set middle [expr {[llength $xs] / 2}]
  set x [lindex [lsort -integer $xs] $middle]
  set y [lindex [lsort -integer $ys] $middle]
  lappend regions [list $gate $icg $x $y]
}

# A tap's cells are put on the bottom of a row clear of the M6 straps by a
# global-route cell each way. The trunk has only M6 across and M7 along, and
# inside an M7 corridor there is no M7 to step to another row: in the first
# tries of run r24 g_select's tap lay under the VDD and VSS straps at 62.0 to
# 62.6 um in the corridor from 62.7 to 78.3 um, and the trunk's own global
# route overflowed by one on M7 there (GRT-0116).
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set row_base [lindex [$first_row getOrigin] 1]
set strap_margin [expr {round(0.6 * $dbu)}]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M6"} {
        lappend straps [list [$wire yMin] [$wire yMax]]
      }
    }
  }
}
proc tap_row_clear {straps y top margin} {
  foreach strap $straps {
    lassign $strap low high
    if {$y - $margin < $high && $top + $margin > $low} {
      return 0
    }
  }
  return 1
}
proc tap_row {straps row_base row_height margin y} {
  set row [expr {($y - $row_base) / $row_height}]
  for {set step 0} {$step < 40} {incr step} {
    foreach candidate [list [expr {$row + $step}] [expr {$row - $step}]] {
      set low [expr {$row_base + $candidate * $row_height}]
      if {[tap_row_clear $straps $low [expr {$low + $row_height}] $margin]} {
        return $low
      }
    }
  }
  return [expr {$row_base + $row * $row_height}]
}
set row_regions {}
foreach region $regions {
  lassign $region gate icg x y
  set y [tap_row $straps $row_base $row_height $strap_margin $y]
  lappend row_regions [list $gate $icg $x $y]
}
set regions $row_regions

# TRUNK
# The trunk runs south from the clk_core pin down the middle of the channel
# west of the third staging bank (6 um of channel, then the 2 um halo), which
# lies between two M7 corridors. A root buffer drives the trunk, and one
# branch buffer on the trunk at each tap's height drives the branch across to
# its tap.
set bank [$block findInst {u_xbar.g_bank\[2\].u_bank.u_ram}]
set trunk_x [expr {[[$bank getBBox] xMin] - 5 * $dbu}]
set core [$block getCoreArea]
set clock_net [$block findNet clk_core]
set loads {}
foreach iterm [$clock_net getITerms] {
  lappend loads $iterm
  $iterm disconnect
}

set root [odb::dbInst_create $block $trunk_cell clk_trunk_root]
$root setLocation $trunk_x [expr {[$core yMax] - 4 * $dbu}]
[$root findITerm A] connect $clock_net
set trunk_net [odb::dbNet_create $block clk_trunk]
[$root findITerm Y] connect $trunk_net
set clock_trunk_nets [list clk_core clk_trunk]
set clock_trunk_insts [list $root]

# TAPS
# At each tap sit the regional gate, its enable register and the ungated
# branch, whose buffer stands in for the gate's delay.
set tree_nets {}
set taps {}
set tap_pairs {}
set tile [expr {([$core xMax] - [$core xMin]) / 3}]
foreach region $regions {
  lassign $region gate icg x y
  set name [string range $gate 2 end]

  set branch [odb::dbInst_create $block $trunk_cell clk_branch_$name]
  $branch setLocation $trunk_x $y
  [$branch findITerm A] connect $trunk_net
  set tap_net [odb::dbNet_create $block clk_tap_$name]
  [$branch findITerm Y] connect $tap_net

  [$icg findITerm CLK] connect $tap_net
  $icg setLocation $x $y

  # REGIONAL TREES
  # A region's registers can spread across the core. They are split by
  # tiles of a third of the core's width, and each part gets a root buffer
  # at its median and a tree of its own. A part of under 50 registers joins
  # the nearest larger one. The gate is sized up to drive the part roots
  # itself, which saves the buffer stage that an ICGx1 would need.
  $icg swapMaster $gate_cell
  set gated_net [[$icg findITerm GCLK] getNet]
  set parts [dict create]
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      dict lappend parts [list \
        [expr {int(($sink_x - [$core xMin]) / $tile)}] \
        [expr {int(($sink_y - [$core yMin]) / $tile)}]] $iterm
      $iterm disconnect
    }
  }
  set centres [dict create]
  dict for {key sinks} $parts {
    set xs {}
    set ys {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      lappend xs $sink_x
      lappend ys $sink_y
    }
    set middle [expr {[llength $sinks] / 2}]
    dict set centres $key [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
  }
  dict for {key sinks} $parts {
    if {[llength $sinks] >= 50} {
      continue
    }
    lassign [dict get $centres $key] centre_x centre_y
    set best ""
    dict for {other other_sinks} $parts {
      if {[llength $other_sinks] < 50} {
        continue
      }
      lassign [dict get $centres $other] other_x other_y
      set distance [expr {abs($other_x - $centre_x) + abs($other_y - $centre_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      dict lappend parts $best {*}$sinks
      dict unset parts $key
    }
  }
  # A part more than 150 um from the gate gets a clone of the gate beside
  # it, on a trunk branch of its own and with the gate's enable and test
  # enable. In run r09's first tree lane0's gate stood 230 um from the part
  # that holds the lane's status entries by the host port, and that part's
  # 441 registers arrived at 386 to 404 ps on the gated wire, 110 ps after
  # the nearest part. Repeaters every 70 um on that wire added 26 ps, and a
  # gate moved to the middle of its parts made the large near parts 80 ps
  # later instead.
  set part 0
  dict for {key sinks} $parts {
    lassign [dict get $centres $key] centre_x centre_y
    set feed $gated_net
    if {abs($centre_x - $x) + abs($centre_y - $y) > 150 * $dbu} {
      set centre_y [tap_row $straps $row_base $row_height $strap_margin $centre_y]
      set clone_branch [odb::dbInst_create $block $trunk_cell clk_branch_${name}_$part]
      $clone_branch setLocation $trunk_x $centre_y
      [$clone_branch findITerm A] connect $trunk_net
      set clone_tap [odb::dbNet_create $block clk_tap_${name}_$part]
      [$clone_branch findITerm Y] connect $clone_tap
      set clone [odb::dbInst_create $block $gate_cell $gate.u_icg_$part]
      $clone setLocation [expr {$centre_x - 3 * $dbu}] $centre_y
      [$clone findITerm CLK] connect $clone_tap
      foreach pin {ENA SE} {
        [$clone findITerm $pin] connect [[$icg findITerm $pin] getNet]
      }
      set feed [odb::dbNet_create $block clk_${name}_gate$part]
      [$clone findITerm GCLK] connect $feed
      lappend clock_trunk_insts $clone_branch $clone
      lappend clock_trunk_nets [$clone_tap getName] [$feed getName]
      puts "Clone $gate.u_icg_$part for [llength $sinks] registers at [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] um"
    }
    set root [odb::dbInst_create $block $trunk_cell clk_root_${name}_$part]
    $root setLocation $centre_x $centre_y
    [$root findITerm A] connect $feed
    set part_net [odb::dbNet_create $block [$gated_net getName]_part$part]
    [$root findITerm Y] connect $part_net
    foreach iterm $sinks {
      $iterm connect $part_net
    }
    lappend clock_trunk_insts $root
    lappend tree_nets [$part_net getName]
    incr part
  }

  set enable [$block findInst "${gate}_en_q\$_DFF_P_"]
  $enable setLocation [expr {$x + 2 * $dbu}] $y

  set free [odb::dbInst_create $block $free_cell clk_free_$name]
  $free setLocation [expr {$x - 2 * $dbu}] $y
  [$free findITerm A] connect $tap_net
  set free_net [odb::dbNet_create $block clk_free_$name]
  [$free findITerm Y] connect $free_net

  lappend clock_trunk_nets clk_tap_$name [$gated_net getName]
  lappend clock_trunk_insts $branch $icg $free
  lappend tap_pairs [list $icg $free]
  lappend tree_nets clk_free_$name
  lappend taps [list $x $y $free_net]
}

# UNGATED SINKS
# Enable registers, synchronisers and input registers join the ungated
# branch of the nearest tap.
foreach iterm $loads {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach tap $taps {
    lassign $tap tap_x tap_y net
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
}

foreach name [concat $clock_trunk_nets $tree_nets] {
  [$block findNet $name] setSigType CLOCK
}
global_connect

# LEGALISE
# The trunk, the gates and the ungated buffers are then fixed, so that the
# tree builder and later repairs build around them.
detailed_placement

# An ungated buffer that legalisation put in another row than its gate goes
# back beside the gate, west of it or else east, where no fixed cell (a tap,
# an end cap or a macro) stands, and the rest is legalised around the pair.
# In the second try of r24 g_stage's gate stood first in its row segment,
# and a buffer put west of it overlapped the segment's end cap (DPL-0033).
proc tap_slot_free {fixed_boxes x1 y1 x2 y2} {
  foreach box $fixed_boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
      return 0
    }
  }
  return 1
}

set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set realigned 0
foreach pair $tap_pairs {
  lassign $pair icg free
  set icg_box [$icg getBBox]
  set icg_y [$icg_box yMin]
  if {[lindex [$free getLocation] 1] == $icg_y} {
    continue
  }
  set free_width [[$free getMaster] getWidth]
  set free_height [[$free getMaster] getHeight]
  set west [expr {[$icg_box xMin] - $free_width}]
  set east [$icg_box xMax]
  set slot ""
  foreach x [list $west $east] {
    if {$x >= [$core xMin] && $x + $free_width <= [$core xMax]
        && [tap_slot_free $fixed_boxes $x $icg_y [expr {$x + $free_width}] [expr {$icg_y + $free_height}]]} {
      set slot $x
      break
    }
  }
  if {$slot eq ""} {
    puts "Tap: [$free getName] stays a row away from [$icg getName], both sides of the gate are taken"
    continue
  }
  $free setOrient [$icg getOrient]
  $free setLocation $slot $icg_y
  $icg setPlacementStatus FIRM
  $free setPlacementStatus FIRM
  lappend fixed_boxes [list [$icg_box xMin] $icg_y [$icg_box xMax] [$icg_box yMax]] \
    [list $slot $icg_y [expr {$slot + $free_width}] [expr {$icg_y + $free_height}]]
  puts "Tap: [$free getName] moved into the row of [$icg getName], [expr {$slot == $west ? {west} : {east}}] of it"
  incr realigned
}
if {$realigned > 0} {
  detailed_placement
}
foreach inst $clock_trunk_insts {
  $inst setPlacementStatus FIRM
}

# TRUNK RULE
# Double spacing on every clock layer, triple width on M6 and M7 only. Every
# routing layer from M2 up is rectangle-only, and a double-width wire on M4 or
# M5 that meets a single-width via landing leaves an L-shaped corner (run r06,
# 126 violations). The deck also bars an even multiple of the minimum width
# across a wire that turns (M6.W.3, M7.W.3): at double width, run r07 left two
# such markers where a trunk wire turned north on M6. The layers are given as
# pairs; a bare list of multipliers is read as layer names.
create_ndr -name clock_trunk -width {M6:M7 *3} -spacing {M2:M7 *2}
foreach name $clock_trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}

# LOCAL TREES
# The tree builder builds only the listed nets: every regional tree, every
# ungated branch and the other three clocks, and never the trunk.
set ::env(CTS_ARGS) [list \
  -clk_nets [concat $tree_nets clk_phy clk_fab clk_ring] \
  -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_max_diameter 50 \
  -balance_levels \
  -repair_clock_nets]
