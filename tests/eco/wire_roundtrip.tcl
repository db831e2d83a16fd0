# WIRE STEPS, THERE AND BACK
# The ECO stage's held route hands each routed net back as the wire
# encoder's steps (flow/eco_wire.tcl), and the stage replays them on its own
# database. This test takes every signal net of a routed database with a
# non-default rule, with a patch, and a spread of the others (WIRE_COUNT in
# all), turns each wire into steps, replays them, and compares the steps
# and every segment's and via's box before and after. Then it replays one
# net with one point moved by a track and must see the difference: the
# test fails if it does not.
# Inputs: WIRE_ODB (a routed database), FLOW_DIR, WIRE_COUNT (default 400).
foreach key {WIRE_ODB FLOW_DIR} {
  if {![info exists ::env($key)]} {
    puts "FAIL $key unset"
    exit 1
  }
}
read_db $::env(WIRE_ODB)
source [file join $::env(FLOW_DIR) eco_wire.tcl]
set block [ord::get_db_block]
set count [expr {[info exists ::env(WIRE_COUNT)] ? $::env(WIRE_COUNT) : 400}]

# Segment and via boxes, from dbWire getShape (not on a path's first point).
proc wire_boxes {net} {
  set wire [$net getWire]
  set boxes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set first 1
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set id [$decoder getJunctionId]
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION} {
      set first 1
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {!$first} {
        set shape [$wire getShape $id]
        lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      set first 0
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set shape [$wire getShape $id]
      lappend boxes [list via [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort $boxes]
}

set chosen {}
set ndr 0
set patched 0
set others {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set steps [wire_steps $net]
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend chosen $net
    incr ndr
  } elseif {[lsearch -index 0 $steps rect] >= 0 && $patched < $count / 4} {
    lappend chosen $net
    incr patched
  } else {
    lappend others $net
  }
}
set step [expr {max(1, [llength $others] / max(1, $count - [llength $chosen]))}]
for {set i 0} {$i < [llength $others] && [llength $chosen] < $count} {incr i $step} {
  lappend chosen [lindex $others $i]
}

set failed 0
set steps_total 0
foreach net $chosen {
  set steps [wire_steps $net]
  set boxes [wire_boxes $net]
  replay_wire $net $steps
  incr steps_total [llength $steps]
  if {[wire_steps $net] ne $steps || [wire_boxes $net] ne $boxes} {
    puts "FAIL [$net getName]: the replayed wire differs"
    incr failed
  }
}
puts "[llength $chosen] nets ($ndr with a non-default rule, $patched with a patch), $steps_total steps replayed, $failed differ"

# BAD INPUT
# The first point of the first chosen net moves by 36 nm; the replayed wire
# must read back other than the original.
set net [lindex $chosen 0]
set steps [wire_steps $net]
set boxes [wire_boxes $net]
set index [lsearch -index 0 $steps point]
lassign [lindex $steps $index] kind x y
lassign [lindex $steps [expr {$index + 1}]] next_kind next_x next_y
# Along the segment, so that it stays upright or level.
if {$next_kind eq "point" && $next_x == $x} {
  set moved [list point $x [expr {$y + 36}]]
} else {
  set moved [list point [expr {$x + 36}] $y]
}
set bad [lreplace $steps $index $index $moved]
replay_wire $net $bad
set caught [expr {[wire_steps $net] ne $steps && [wire_boxes $net] ne $boxes}]
replay_wire $net $steps
puts "bad input (one point of [$net getName] moved 36 nm): [expr {$caught ? "seen" : "NOT seen"}]"

if {$failed || !$caught || [llength $chosen] == 0} {
  puts "FAIL wire round trip"
  exit 1
}
puts "PASS wire round trip"
