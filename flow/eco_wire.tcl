# WIRES AS STEPS, AND HELD WIRES
# Shared by the ECO stage (flow/eco.tcl) and its held route
# (flow/eco_hold.tcl).

# HELD NET
# Each shape of the net's wire (segment with its end extensions, via,
# patch) is copied into special wiring, its wire goes and the net is marked
# special, which the detailed router reads as fixed metal of that net. The
# wire's segments and vias come from dbWire getShape, and a patch from
# the four words that follow its opcode, as offsets from the point before it
# (the decoder's getRect and getRule take no Tcl arguments that work).
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {}
  set shapes 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set id [$decoder getJunctionId]
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT
        || $op == $odb::dbWireDecoder_VWIRE} {
      set point {}
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      set point junction
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {[llength $point] > 0} {
        set shape [$wire getShape $id]
        if {![$shape isSegment]} {
          error "ECO hold: net [$net getName]: shape $id of its wire is no segment"
        }
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        incr shapes
      }
      set point [lrange [$decoder getPoint] 0 1]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set shape [$wire getShape $id]
      set box [$via getBBox]
      odb::dbSBox_create $swire $via \
        [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      incr shapes
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      if {[llength $point] != 2} {
        error "ECO hold: net [$net getName]: patch $id of its wire follows no point"
      }
      lassign $point x y
      lassign [lmap i {0 1 2 3} {$wire getData [expr {$id + $i}]}] dx1 dy1 dx2 dy2
      odb::dbSBox_create $swire [$decoder getLayer] \
        [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $shapes
}

# A wire as the encoder's steps: path LAYER TYPE, rule NDR LAYER (the path
# before it runs under that non-default rule), point X Y, point X Y EXT,
# techvia NAME, via NAME, rect DX1 DY1 DX2 DY2. The detailed router writes
# each segment, via and patch as a path of its own; a junction, short,
# virtual wire or pin connection would need steps that the replay does not
# have, so it stops the stage.
proc wire_steps {net} {
  set wire [$net getWire]
  set steps {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set id [$decoder getJunctionId]
    if {$op == $odb::dbWireDecoder_PATH} {
      lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set rule [$decoder getRule]
      lappend steps [list rule [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lappend steps [list point {*}[lrange [$decoder getPoint] 0 1]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lappend steps [list point {*}[lrange [$decoder getPoint_ext] 0 2]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend steps [list techvia [[$decoder getTechVia] getName]]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend steps [list via [[$decoder getVia] getName]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lappend steps [list rect {*}[lmap i {0 1 2 3} {$wire getData [expr {$id + $i}]}]]
    } else {
      error "ECO: [$net getName]: wire step $op at $id has no replay"
    }
  }
  return $steps
}

# A new wire for the net from those steps, in this database.
proc replay_wire {net steps} {
  set block [$net getBlock]
  set tech [[ord::get_db] getTech]
  set name [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set path {}
  foreach step $steps {
    set args [lassign $step kind]
    if {$kind eq "rule"} {
      lassign $args ndr_name layer_name
      set ndr [$block findNonDefaultRule $ndr_name]
      if {$ndr eq "NULL" || [llength $path] != 2} {
        error "ECO: $name: rule $ndr_name follows no path or is unknown"
      }
      set rule [$ndr getLayerRule [$tech findLayer $layer_name]]
      $encoder newPath [lindex $path 0] [lindex $path 1] $rule
      set path {}
      continue
    }
    if {[llength $path] == 2} {
      $encoder newPath {*}$path
      set path {}
    }
    switch -- $kind {
      path {
        set path [list [$tech findLayer [lindex $args 0]] [lindex $args 1]]
      }
      point {
        # Three numbers take the (x, y, extension) form: the forms with a
        # property word (uint32_t) match no Tcl argument.
        $encoder addPoint {*}$args
      }
      techvia {
        $encoder addTechVia [$tech findVia [lindex $args 0]]
      }
      via {
        set via [$block findVia [lindex $args 0]]
        if {$via eq "NULL"} {
          error "ECO: $name: via [lindex $args 0] is not in this block"
        }
        $encoder addVia $via
      }
      rect {
        $encoder addRect {*}$args
      }
      default {
        error "ECO: $name: unknown wire step $kind"
      }
    }
  }
  $encoder end
}
