# INPUTS
# Typical corner, like the sign-off's power check.
foreach library [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(ANALYSIS_ODB)
read_sdc $::env(ANALYSIS_SDC)
read_spef $::env(ANALYSIS_SPEF)
set run $::env(ANALYSIS_RUN)
set report_file $::env(ANALYSIS_REPORT)
set block [ord::get_db_block]
set scene [sta::cmd_scene]

# WORKLOAD ACTIVITY
# Transitions per second and the share of time at 1 for every RTL net of the
# bench's workload, by flat name. The tool takes transitions per unit of its
# own time.
set per_unit [sta::time_ui_sta 1.0]
set channel [open $::env(ANALYSIS_ACTIVITY)]
while {[gets $channel line] >= 0} {
  lassign $line name density duty
  set activity($name) [list [expr {$density * $per_unit}] $duty]
}
close $channel
if {![array exists activity]} {
  puts "ERROR no activity in $::env(ANALYSIS_ACTIVITY)"
  exit 1
}

# Input ports, then flop outputs by the RTL name that synthesis left on each
# flop, then the gate outputs and the macro outputs by pin. The flops drive
# QN, so their duty is turned over. Combinational nets take what the tool
# propagates from these.
set ports 0
foreach port [get_ports *] {
  set name [string map {\\ ""} [get_full_name $port]]
  if {[get_property $port direction] eq "input" && [info exists activity($name)] && ![sta::is_clock_src [sta::get_port_pin $port]]} {
    lassign $activity($name) density duty
    set_power_activity -input_ports $port -density $density -duty $duty
    incr ports
  }
}
set flops 0
set flops_found 0
set gates {}
set macro_pins 0
foreach cell [get_cells *] {
  set name [string map {\\ ""} [get_full_name $cell]]
  set master [get_property $cell ref_name]
  if {[string match SDF* $master] || [string match DFF* $master]} {
    incr flops
    set key [regsub {\$_.*$} $name ""]
    if {[info exists activity($key)]} {
      lassign $activity($key) density duty
      set_power_activity -pins [get_pins -of_objects $cell -filter "direction == output"] -density $density -duty [expr {1 - $duty}]
      incr flops_found
    }
  } elseif {[string match ICG* $master]} {
    if {[info exists activity($name.GCLK)]} {
      lassign $activity($name.GCLK) density duty
      set_power_activity -pins [get_pins -of_objects $cell -filter "direction == output"] -density $density -duty $duty
      lappend gates [list $name $density $duty]
    }
  } elseif {[string match fake* $master]} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set key $name.[string map {\\ ""} [get_property $pin lib_pin_name]]
      if {[info exists activity($key)]} {
        lassign $activity($key) density duty
        set_power_activity -pins $pin -density $density -duty $duty
        incr macro_pins
      }
    }
  }
}
if {$flops == 0 || $flops_found < 0.9 * $flops || [llength $gates] == 0} {
  puts "ERROR activity found for $flops_found of $flops flops and [llength $gates] gates"
  exit 1
}

# GATED TREES
# Each pin below a regional gate, through buffers and inverters down to the
# register clock pins, takes the gate output's simulated activity, so that a
# tree counts only the cycles in which its region is clocked.
proc clock_cell {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}
set gated_pins 0
foreach gate $gates {
  lassign $gate name density duty
  set drivers [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  while {[llength $drivers]} {
    set driver [lindex $drivers end]
    set drivers [lrange $drivers 0 end-1]
    # Dummy loads that the tree builder adds drive no net.
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set_power_activity -pins $load -density $density -duty $duty
      incr gated_pins
      set cell [get_cells -of_objects $load]
      if {[regexp {^(BUF|INV|HB|CKINV)} [get_property $cell ref_name]]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set_power_activity -pins $output -density $density -duty $duty
          lappend drivers $output
        }
      }
    }
  }
}

# CLOCK DOMAINS
# Each clock's tree is traced from its port through buffers, inverters and
# gates to the registers and macros it clocks. Logic then belongs to the
# domain of the first registers whose outputs reach it; crossings are
# registered, so few cells are reached from two domains.
set domain_of [dict create]
set kind_of [dict create]
set registers [dict create]
foreach clock {clk_core clk_phy clk_fab clk_ring} {
  dict set registers $clock {}
  set nets [list [[$block findBTerm $clock] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[dict exists $domain_of [$inst getName]] || ![$iterm isInputSignal]} {
        continue
      }
      dict set domain_of [$inst getName] $clock
      if {[clock_cell $master] || [string match ICG* [$master getName]]} {
        dict set kind_of [$inst getName] tree
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        dict set kind_of [$inst getName] [expr {[$master isBlock] ? "macro" : "register"}]
        dict lappend registers $clock $inst
      }
    }
  }
}
set shared 0
foreach clock {clk_core clk_phy clk_fab clk_ring} {
  set front [dict get $registers $clock]
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "SIGNAL"} {
          continue
        }
        foreach iterm [[$output getNet] getITerms] {
          set sink [$iterm getInst]
          set master [$sink getMaster]
          if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
            continue
          }
          if {[dict exists $domain_of [$sink getName]]} {
            if {[dict get $domain_of [$sink getName]] ne $clock && [dict get $kind_of [$sink getName]] eq "logic"} {
              incr shared
            }
            continue
          }
          dict set domain_of [$sink getName] $clock
          dict set kind_of [$sink getName] logic
          lappend next $sink
        }
      }
    }
    set front $next
  }
}

# POWER PER DOMAIN
set groups {}
foreach clock {clk_core clk_phy clk_fab clk_ring} {
  foreach kind {tree register logic} {
    lappend groups "$clock $kind"
  }
}
lappend groups "macros" "ports, fill and other"
foreach group $groups {
  set sum($group) {0 0 0 0}
  set count($group) 0
}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  if {[dict exists $kind_of $name] && [dict get $kind_of $name] eq "macro"} {
    set group macros
  } elseif {[dict exists $domain_of $name]} {
    set group "[dict get $domain_of $name] [dict get $kind_of $name]"
  } else {
    set group "ports, fill and other"
  }
  set power [lrange [sta::instance_power $cell $scene] 0 3]
  set sum($group) [lmap a $sum($group) b $power {expr {$a + $b}}]
  incr count($group)
  if {$group eq "macros"} {
    set macro_power($name) [list [$inst getMaster] [lindex $power 3]]
  }
}

set out [open $report_file w]
proc say {text} {
  global out
  puts $text
  puts $out $text
}
say "Power of the bench's workload, run $run (typical corner, routed parasitics)"
say [format "Activity: %d of %d flops, %d gates, %d gated clock pins, %d macro outputs and %d input ports annotated; %d logic cells reached from two domains." \
  $flops_found $flops [llength $gates] $gated_pins $macro_pins $ports $shared]

# Share of clk_core cycles in which each region is clocked.
set core_period [get_property [get_clocks clk_core] period]
set shares {}
foreach gate [lsort -index 0 $gates] {
  lassign $gate name density
  lappend shares [format "%s %.1f%%" [lindex [split $name .] 0] [expr {50.0 * $density * $core_period}]]
}
say "Regions clocked: [join $shares {, }]"
say ""
say [format "%-26s %7s %10s %10s %10s %10s" group cells "internal" "switching" "leakage" "total (mW)"]
set total {0 0 0 0}
set domain_total [dict create]
foreach group $groups {
  set row [format "%-26s %7d" $group $count($group)]
  foreach value $sum($group) {
    append row [format " %10.3f" [expr {1e3 * $value}]]
  }
  say $row
  set total [lmap a $total b $sum($group) {expr {$a + $b}}]
  dict lappend domain_total [lindex $group 0] [lindex $sum($group) 3]
}
set row [format "%-26s %7s" all ""]
foreach value $total {
  append row [format " %10.3f" [expr {1e3 * $value}]]
}
say $row
say ""
foreach clock {clk_core clk_phy clk_fab clk_ring} {
  say [format "%-8s %8.3f mW" $clock [expr {1e3 * [tcl::mathop::+ {*}[dict get $domain_total $clock]]}]]
}

# MACROS
# The Liberty models of the macros beside the figures that the requirements
# give for each macro at full rate, which the IR analysis uses.
set limits [open $::env(ANALYSIS_LIMITS)]
set required [dict create]
foreach line [split [read $limits] "\n"] {
  if {[regexp {^\s*macro_mw\.(\w+)\s*=\s*([\d.]+)} $line -> macro figure]} {
    dict set required $macro $figure
  }
}
close $limits
say ""
say [format "%-36s %-20s %10s %10s" macro model "Liberty" "required (mW)"]
set required_total 0
foreach name [lsort [array names macro_power]] {
  lassign $macro_power($name) master power
  set figure [dict get $required [$master getName]]
  set required_total [expr {$required_total + $figure}]
  say [format "%-36s %-20s %10.3f %10.3f" $name [$master getName] [expr {1e3 * $power}] $figure]
}
say [format "%-57s %10.3f %10.3f" "macros" [expr {1e3 * [lindex $sum(macros) 3]}] $required_total]
say [format "Total with the required macro figures in place of the models: %.3f mW" \
  [expr {1e3 * ([lindex $total 3] - [lindex $sum(macros) 3]) + $required_total}]]
close $out

source [file join [file dirname [info script]] ir_drop.tcl]
