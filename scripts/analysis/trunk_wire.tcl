# INPUTS
set odb_file $::env(ANALYSIS_ODB)
set report_file $::env(ANALYSIS_REPORT)
set run $::env(ANALYSIS_RUN)
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layers {M2 M3 M4 M5 M6 M7}

# TRUNK NETS
# The trunk is defined once, in flow/trunk_route.tcl: the clk_core net, the
# trunk net from the root buffer to every branch buffer, and each branch
# buffer's tap net down to its gate's or clone's CLK pin and its ungated
# buffer's input. The gate outputs, which carry the clock_trunk rule too but
# belong to the regional trees, are reported beside it, with any other net
# under that rule.
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow trunk_route.tcl]
set groups {entry trunk taps gates other}
set trunk_groups {entry trunk taps}
set members [dict create]
foreach group $groups {
  dict set members $group {}
}
set trunk_names {}
foreach net [tbr_trunk_nets] {
  set name [$net getName]
  lappend trunk_names $name
  if {$name eq "clk_core"} {
    dict lappend members entry $name
  } elseif {[[[$net getFirstOutput] getInst] getName] eq "clk_trunk_root"} {
    dict lappend members trunk $name
  } else {
    dict lappend members taps $name
  }
}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  set name [$net getName]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk" || $name in $trunk_names} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    dict lappend members gates $name
  } else {
    dict lappend members other $name
  }
}
set trunk_nets [concat {*}[dict values $members]]
if {[llength [dict get $members trunk]] == 0 || [llength [dict get $members taps]] == 0} {
  puts "ERROR no trunk nets in $odb_file"
  exit 1
}

# ROUTED LENGTH PER LAYER
# The router's own per-layer lengths, one row per net.
set table [file rootname $report_file].nets.txt
report_wire_length -net [get_nets $trunk_nets] -detailed_route -verbose -file $table
set channel [open $table]
set header {}
set lengths [dict create]
foreach line [split [read $channel] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq "tool"} {
    set header $fields
  } elseif {[lindex $fields 0] eq "drt:"} {
    foreach key $header value $fields {
      dict set lengths [lindex $fields 1] $key $value
    }
  }
}
close $channel
foreach name $trunk_nets {
  if {![dict exists $lengths $name]} {
    puts "ERROR no detailed route for $name in $odb_file"
    exit 1
  }
}

set out [open $report_file w]
proc say {text} {
  global out
  puts $text
  puts $out $text
}

say "Trunk wire per layer, run $run ([file tail $odb_file])"
say ""
say [format "%-8s %4s %9s %9s %9s %9s %9s %9s %9s %6s" group nets M2 M3 M4 M5 M6 M7 total vias]
set keys [concat $layers total vias]
set fields [dict create total total_wl vias #vias]
foreach layer $layers {
  dict set fields $layer ${layer}_wl
}
set all_sum [dict create]
foreach key $keys {
  dict set all_sum $key 0
}
foreach group $groups {
  set names [dict get $members $group]
  if {[llength $names] == 0} {
    continue
  }
  set sum [dict create]
  foreach key $keys {
    dict set sum $key 0
  }
  foreach name $names {
    foreach key $keys {
      set value [dict get $lengths $name [dict get $fields $key]]
      dict set sum $key [expr {[dict get $sum $key] + $value}]
      dict set all_sum $key [expr {[dict get $all_sum $key] + $value}]
    }
  }
  set row [format "%-8s %4d" $group [llength $names]]
  foreach key [concat $layers total] {
    append row [format " %9.1f" [dict get $sum $key]]
  }
  say "$row [format %6d [dict get $sum vias]]"
}
set row [format "%-8s %4d" all [llength $trunk_nets]]
foreach key [concat $layers total] {
  append row [format " %9.1f" [dict get $all_sum $key]]
}
say "$row [format %6d [dict get $all_sum vias]]"
# The trunk's share on M6 and M7 is the plan's figure: at least 90%.
set trunk_total 0.0
set trunk_upper 0.0
foreach group $trunk_groups {
  foreach name [dict get $members $group] {
    set trunk_total [expr {$trunk_total + [dict get $lengths $name total_wl]}]
    set trunk_upper [expr {$trunk_upper + [dict get $lengths $name M6_wl] + [dict get $lengths $name M7_wl]}]
  }
}
set upper [expr {[dict get $all_sum M6] + [dict get $all_sum M7]}]
set trunk_share [expr {$trunk_total > 0 ? 100.0 * $trunk_upper / $trunk_total : 0.0}]
set trunk_ok [expr {$trunk_share >= 90.0}]
say [format "%s trunk: M6 and M7 carry %.1f%% of the trunk's %.1f um (entry, trunk and taps; at least 90%%)." \
  [expr {$trunk_ok ? "PASS" : "FAIL"}] $trunk_share $trunk_total]
say [format "With the gate outputs and other nets under the rule, M6 and M7 carry %.1f%% of %.1f um." \
  [expr {100.0 * $upper / [dict get $all_sum total]}] [dict get $all_sum total]]
if {[llength [dict get $members other]] > 0} {
  say "other: [dict get $members other]"
}

# M7 CORRIDORS
set m7 [[ord::get_db_tech] findLayer M7]
set core [$block getCoreArea]
set corridors {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend corridors [list [$box xMin] [$box xMax]]
  }
}
set corridors [lsort -integer -index 0 $corridors]
if {[llength $corridors] == 0} {
  puts "ERROR no M7 corridor blockage in $odb_file"
  exit 1
}
proc corridor_of {xmin xmax} {
  global corridors
  set index 0
  foreach corridor $corridors {
    if {$xmax > [lindex $corridor 0] && $xmin < [lindex $corridor 1]} {
      return $index
    }
    incr index
  }
  return -1
}
proc touches_m7 {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    return [expr {[[$via getTopLayer] getName] eq "M7" || [[$via getBottomLayer] getName] eq "M7"}]
  }
  return [expr {[[$shape getTechLayer] getName] eq "M7"}]
}

# Every kind of block metal on M7: routed wires and vias of signal and clock
# nets, supply wires and vias, pins and macro obstructions.
proc tally {index kind {amount 1}} {
  global counts
  dict set counts $index $kind [expr {[dict get $counts $index $kind] + $amount}]
}
set counts [dict create]
for {set i -1} {$i < [llength $corridors]} {incr i} {
  foreach kind {wire_um routed supply pins macros} {
    dict set counts $i $kind 0
  }
}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
set routed_nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![touches_m7 $shape]} {
        continue
      }
      set index [corridor_of [$shape xMin] [$shape xMax]]
      tally $index routed
      if {![$shape isVia]} {
        tally $index wire_um [expr {double(abs([$shape getDX] - [$shape getDY])) / $dbu}]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        if {[[$via getTopLayer] getName] ne "M7" && [[$via getBottomLayer] getName] ne "M7"} {
          continue
        }
      } elseif {[$shape getTechLayer] ne $m7} {
        continue
      }
      tally [corridor_of [$shape xMin] [$shape xMax]] supply
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[$shape getTechLayer] eq $m7} {
        tally [corridor_of [$shape xMin] [$shape xMax]] pins
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach shape [[$inst getMaster] getObstructions] {
    if {[$shape getTechLayer] eq $m7} {
      tally [corridor_of [$box xMin] [$box xMax]] macros
    }
  }
}
if {$routed_nets == 0} {
  puts "ERROR no routed net in $odb_file"
  exit 1
}

say ""
say "M7 corridors, run $run: block metal on M7 by column ($routed_nets routed nets)"
say ""
say [format "%-10s %19s %10s %8s %8s %6s %7s" column "x (um)" "wire (um)" routed supply pins macros]
set covered 0
set inside 0
for {set i 0} {$i < [llength $corridors]} {incr i} {
  lassign [lindex $corridors $i] lx ux
  set covered [expr {$covered + $ux - $lx}]
  set row [format "%-10s %8.3f - %8.3f" "corridor $i" [expr {double($lx) / $dbu}] [expr {double($ux) / $dbu}]]
  append row [format " %10.1f" [dict get $counts $i wire_um]]
  foreach kind {routed supply pins macros} {
    append row [format " %8d" [dict get $counts $i $kind]]
    incr inside [dict get $counts $i $kind]
  }
  say $row
}
set row [format "%-10s %19s %10.1f" outside "" [dict get $counts -1 wire_um]]
foreach kind {routed supply pins macros} {
  append row [format " %8d" [dict get $counts -1 $kind]]
}
say $row
say [format "The corridors cover %.1f%% of the core width and hold %d shapes of block metal on M7." \
  [expr {100.0 * $covered / [$core dx]}] $inside]
close $out

# Any block metal inside a corridor fails the run, and so does a trunk under
# 90% on M6 and M7.
exit [expr {$inside > 0 || !$trunk_ok}]
