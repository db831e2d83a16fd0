# CLOCK WINDOW AT GLOBAL ROUTE
# The tree's padding (flow/post_cts.tcl) works on an estimate from
# placement, which prices every clock wire below the gates at M5 and along
# a Steiner tree. The global route knows the layers and detours: on run
# r15's global route the gate net of g_lane0 ran 309 um on M4 and M5 to its
# five part roots (27 ps apart) and the level-1 net of clk_lane0_part1 ran
# 135 um to twelve leaf buffers, so that part's registers came to 354.8 ps
# where the tree's estimate expected 335.1. Here, before detailed routing,
# the window is timed on the global route and mended the way the ECO stage
# would mend it after routing:
#   - the estimate prices the trunk rule's wires at the width that the
#     extraction prices them at (it reads one width a layer; see
#     flow/post_cts.tcl), not at the rule's triple width;
#   - while a clk_core pin is later than the ceiling, a clock buffer on the
#     latest pin's path takes its next drive strength (see below and
#     flow/clock_window.tcl);
#   - the resized buffers are legalised with every other cell fixed, and
#     the nets of those that moved are routed again;
#   - a leaf buffer whose earliest register is under the floor gets a delay
#     cell ahead of it (FLOOR, below). Timing is not repaired
#     here (repair_timing after the step stopped with EST-0104, inconsistent
#     parasitics state, in a session of its own on r15's global route); the
#     ECO stage repairs what is left on the extracted parasitics.
# The window is read with the clock calibration's scaled wire values
# (flow/clock_calibration.tcl); the setup and hold figures on its lines are
# read with them too, signal nets included, so they are a little hopeful.
# On r16, extracted less calibrated arrival ran from -8.0 to +15.0 ps per
# sink, so the ceiling stands 18 ps and the floor 10 ps inside the plan's
# 270 to 350 ps window.
source [file join $::env(FLOW_DIR) clock_window.tcl]
source [file join $::env(FLOW_DIR) clock_calibration.tcl]
set ::grt_window_ceiling 332.0
set ::grt_window_floor 280.0
set ::grt_window_report $::env(REPORTS_DIR)/5_1_grt_clock_window.rpt
set ::grt_window_out [open $::grt_window_report w]
proc grt_window_note {text} {
  puts $::grt_window_out $text
  flush $::grt_window_out
  puts "Clock window at global route: $text"
}

set block [ord::get_db_block]
set ::grt_rule_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    lappend ::grt_rule_nets [list $net $rule]
  }
}
proc grt_window_estimate {} {
  foreach entry $::grt_rule_nets {
    [lindex $entry 0] setNonDefaultRule NULL
  }
  clock_layers_scaled 1
  estimate_parasitics -global_routing
  clock_layers_scaled 0
  foreach entry $::grt_rule_nets {
    [lindex $entry 0] setNonDefaultRule [lindex $entry 1]
  }
}
proc grt_window {} {
  set low ""
  set high ""
  set late {}
  foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    if {$low eq "" || $arrival < $low} { set low $arrival }
    if {$high eq "" || $arrival > $high} { set high $arrival }
    if {$arrival > $::grt_window_ceiling} {
      lappend late $pin
    }
  }
  return [list $low $high $late]
}
proc grt_window_line {label} {
  lassign [grt_window] low high late
  set early 0
  foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival < $::grt_window_floor} {
      incr early
    }
  }
  grt_window_note [format "%-10s clk_core sinks %.1f to %.1f ps at SS (calibrated), skew %.1f ps, %d later than %.1f ps, %d earlier than %.1f ps; setup %.1f ps, hold %.1f ps" \
    $label $low $high [expr {$high - $low}] [llength $late] $::grt_window_ceiling $early $::grt_window_floor [worst_slack -max] [worst_slack -min]]
  return $late
}

# A swap drops the estimated parasitics of the cell's nets, so the design is
# estimated again after each step. Trying every buffer on every late path
# that way took ten minutes a step (run r15), so each step takes the
# latest pin's path from its gate down and gives the first buffer that
# drives other clock buffers (a part root or an upper level, not a leaf)
# and has a stronger twin its next drive strength. A step that does
# not bring the latest pin earlier, or takes the earliest under the floor,
# is taken back, and that buffer is not tried again. At most eight steps.
proc grt_window_next {pin exhausted} {
  foreach inst [lreverse [clock_path_buffers $pin]] {
    if {[$inst getName] in $exhausted || [stronger_buffer $inst] eq "NULL"} {
      continue
    }
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
        return $inst
      }
    }
  }
  return NULL
}
proc grt_window_latest {} {
  set latest ""
  set latest_pin ""
  foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6 && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
      set latest_pin $pin
    }
  }
  return $latest_pin
}

grt_window_estimate
set late [grt_window_line "routed"]
set resized {}
set exhausted {}
set steps 0
while {[llength $late] > 0 && $steps < 8} {
  incr steps
  lassign [grt_window] low high
  set inst [grt_window_next [grt_window_latest] $exhausted]
  if {$inst eq "NULL"} {
    grt_window_note [format "no buffer left to resize on the latest pin's path (%.1f ps)" $high]
    break
  }
  set old [$inst getMaster]
  $inst swapMaster [stronger_buffer $inst]
  grt_window_estimate
  lassign [grt_window] new_low new_high new_late
  if {$new_high >= $high - 0.05 || $new_low < $::grt_window_floor} {
    $inst swapMaster $old
    grt_window_estimate
    grt_window_note [format "%s to %s taken back: latest pin %.1f ps, earliest %.1f ps" \
      [$inst getName] [[stronger_buffer $inst] getName] $new_high $new_low]
    lappend exhausted [$inst getName]
    continue
  }
  if {[$inst getName] ni $resized} {
    lappend resized [$inst getName]
  }
  grt_window_note [format "%s %s -> %s, latest pin %.1f ps" \
    [$inst getName] [$old getName] [[$inst getMaster] getName] $new_high]
  set late $new_late
}
if {[llength $resized] > 0} {
  grt_window_estimate
  grt_window_line "resized"
  # Only the resized buffers move in legalisation, and the nets of those
  # that move are routed again.
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $resized} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach name $resized {
    [$block findInst $name] setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  grt_window_estimate
  set late [grt_window_line "legalised"]
}
grt_window_note "buffers resized: [llength $resized]"

# FLOOR
# A leaf buffer whose earliest register is under the floor gets a BUFx2
# ahead of it, as the tree's padding does (flow/post_cts.tcl), while its
# latest register stays 8 ps or more under the ceiling; a round adds at most
# one cell a leaf, and the window is estimated again after each round. The
# cells stand at their leaves and are legalised with every other cell
# fixed, and their nets are routed in the same incremental global route.
# A leaf on a trunk net (an ungated tap's buffer) is left alone, so the
# trunk keeps its route.
proc grt_window_leaves {} {
  set trunk_names {}
  foreach net [tbr_trunk_nets] {
    lappend trunk_names [$net getName]
  }
  set leaves [dict create]
  foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set leaf [$driver getInst]
    if {![string match BUF* [[$leaf getMaster] getName]] ||
        [[[$leaf findITerm A] getNet] getName] in $trunk_names} {
      continue
    }
    set name [$leaf getName]
    if {[dict exists $leaves $name]} {
      lassign [dict get $leaves $name] low high
      dict set leaves $name [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
    } else {
      dict set leaves $name [list $arrival $arrival]
    }
  }
  return $leaves
}
set pad_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set floor_pads {}
global_route -start_incremental
for {set round 0} {$round < 6} {incr round} {
  set padded 0
  dict for {name range} [grt_window_leaves] {
    lassign $range low high
    if {$low >= $::grt_window_floor || $high > $::grt_window_ceiling - 8.0} {
      continue
    }
    set leaf [$block findInst $name]
    set input [$leaf findITerm A]
    set net [$input getNet]
    set pad_name clk_gpad_[expr {[llength $floor_pads] + 1}]
    set pad [odb::dbInst_create $block $pad_cell $pad_name]
    $pad setLocation {*}[$leaf getLocation]
    $pad setPlacementStatus PLACED
    set pad_net [odb::dbNet_create $block $pad_name]
    $pad_net setSigType CLOCK
    $input connect $pad_net
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $pad_net
    lappend floor_pads $pad_name
    incr padded
  }
  if {$padded == 0} {
    break
  }
  global_connect
  grt_window_estimate
  grt_window_line "floor [expr {$round + 1}]"
}
if {[llength $floor_pads] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $floor_pads} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental
grt_window_estimate
grt_window_line "padded"
grt_window_note "delay cells added: [llength $floor_pads]"
close $::grt_window_out
# The stage's own parasitics, with the rule's width, for the reports below.
estimate_parasitics -global_routing
