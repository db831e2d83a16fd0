# MACRO PLACEMENT
# Macros sit on the site grid (0.054 um) in x. In y they sit on row
# boundaries (0.270 um) that are also on the M4 track pitch (0.048 um), so
# their M4 signal pins lie on tracks that the detailed router can reach. Both
# hold every 2.160 um from the core edge, which is itself on the M4 grid.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / 1000.0}]
set core_ly [expr {[$core yMin] / 1000.0}]
set core_ux [expr {[$core xMax] / 1000.0}]
set core_uy [expr {[$core yMax] / 1000.0}]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

set halo 2.0
set channel 6.0
set macro_y_grid 2.160

# Descriptor caches, east: two stacks of two, flush with the east edge. Each
# stack has its pin channel on its west side.
set caches {}
set banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { lappend caches [list [$inst getName] $inst] }
    fakeram_256x128 { lappend banks [list [$inst getName] $inst] }
  }
}
set caches [lsort -index 0 $caches]
set banks [lsort -index 0 $banks]
set cache_master [[lindex $caches 0 1] getMaster]
set cache_width [expr {[$cache_master getWidth] / 1000.0}]
set cache_height [expr {[$cache_master getHeight] / 1000.0}]
set stack_pitch [expr {$cache_width + $channel + 2 * $halo}]
set stack_bottom [expr {$core_ly + ($core_height - 2 * $cache_height - 2 * $halo) / 2}]
set index 0
foreach entry $caches {
  set stack [expr {$index / 2}]
  set level [expr {$index % 2}]
  set x [expr {$core_ux - $cache_width - (1 - $stack) * $stack_pitch}]
  set y [expr {$stack_bottom + $level * $macro_y_grid * ceil(($cache_height + 2 * $halo) / $macro_y_grid)}]
  set x [expr {$core_lx + 0.054 * floor(($x - $core_lx) / 0.054)}]
  set y [expr {$core_ly + $macro_y_grid * round(($y - $core_ly) / $macro_y_grid)}]
  set cache [lindex $entry 1]
  $cache setOrient R0
  $cache setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $cache setPlacementStatus FIRM
  incr index
}
set cache_west [expr {$core_ux - $cache_width - $stack_pitch - $channel - $halo}]

# Staging banks, centre: one row at mid height, pins to the west, with a
# placeable channel and a halo on the west side of each bank. The row ends a
# channel's width short of the cache stacks.
set bank_master [[lindex $banks 0 1] getMaster]
set bank_width [expr {[$bank_master getWidth] / 1000.0}]
set bank_height [expr {[$bank_master getHeight] / 1000.0}]
set bank_pitch [expr {$bank_width + $channel + 2 * $halo}]
set row_width [expr {[llength $banks] * $bank_pitch}]
set row_west [expr {$cache_west - $channel - $row_width}]
set y [expr {$core_ly + $macro_y_grid * round(($core_height - $bank_height) / 2 / $macro_y_grid)}]
set index 0
foreach entry $banks {
  set x [expr {$row_west + $index * $bank_pitch + $channel + $halo}]
  set x [expr {$core_lx + 0.054 * round(($x - $core_lx) / 0.054)}]
  set bank [lindex $entry 1]
  $bank setOrient R0
  $bank setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $bank setPlacementStatus FIRM
  incr index
}

# BANK CHANNELS
# Soft blockages keep the global placer out of the bank channels, so the
# read and write registers and hold buffers that legalisation puts there find
# room.
foreach entry $banks {
  set box [[lindex $entry 1] getBBox]
  set blockage [odb::dbBlockage_create $block \
    [expr {[$box xMin] - round(($channel + $halo) * 1000)}] [$box yMin] \
    [expr {[$box xMin] - round($halo * 1000)}] [$box yMax]]
  $blockage setSoft
}

# M7 CORRIDORS
# The chip runs its RF-control and baseband buses over the block on vertical
# M7 corridors. Five of them, evenly spaced, cover 34% of the core width, and
# no block metal of any kind may enter them.
set corridors 5
set corridor_share 0.34
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set period [expr {$core_width / $corridors}]
set corridor_width [expr {0.064 * ceil($corridor_share * $period / 0.064)}]
for {set i 0} {$i < $corridors} {incr i} {
  set centre [expr {$core_lx + ($i + 0.5) * $period}]
  set lx [expr {0.064 * round(($centre - $corridor_width / 2) / 0.064)}]
  odb::dbObstruction_create $block $m7 \
    [expr {round($lx * 1000)}] [$die yMin] \
    [expr {round(($lx + $corridor_width) * 1000)}] [$die yMax]
}
