# The model's clock-to-output includes the SDC's output load, and its load
# table then adds the top's load once more, so set_load is left out. The
# derates go as well, so that the model holds the block's own delays without
# OCV, and the top applies its own.
set drop {set_driving_cell set_load set_timing_derate}
source [file join [file dirname [info script]] load.tcl]
set corner $::env(VIEWS_CORNER)
set design [[ord::get_db_block] getName]
set model $::env(VIEWS_DIR)/${design}_$corner.lib

report_worst_slack -max
report_worst_slack -min

# TIMING MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# EARLY MODEL
# write_timing_model gives each output its latest clock-to-output, so the
# top would check hold at the outputs against the longest register path.
# The early model is a copy whose clock-to-output tables are moved down by
# the spread between the longest and shortest paths to that output, from the
# same timing. The top reads it with read_liberty -min.
sta::find_requireds
set spreads {}
foreach port [all_outputs] {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach edge {rise fall} {
    set late ""
    set early ""
    foreach side {max min} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set arrival [sta::time_sta_ui [[$paths next] arrival]]
        if {$side eq "max" && ($late eq "" || $arrival > $late)} {
          set late $arrival
        }
        if {$side eq "min" && ($early eq "" || $arrival < $early)} {
          set early $arrival
        }
      }
      $paths finish
    }
    if {$late ne "" && $early ne ""} {
      dict set spreads [list [get_full_name $port] $edge] [expr {$early - $late}]
    }
  }
}

set channel [open $model]
set text [read $channel]
close $channel
set lines {}
set pin ""
set type ""
set table ""
set moved 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*library\s*\((\S+)\)} $line -> name]} {
    set line [string map [list $name ${name}_min] $line]
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
  } elseif {[regexp {^(\s*)values\("([^"]*)"\);} $line -> indent values] && $table ne ""} {
    if {$type eq "rising_edge" && [dict exists $spreads [list $pin $table]]} {
      set shift [dict get $spreads [list $pin $table]]
      set values [join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $shift}]}] ,]
      set line "${indent}values(\"$values\");"
      incr moved
    }
    set table ""
  } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
    set table ""
  }
  lappend lines $line
}
set channel [open $::env(VIEWS_DIR)/${design}_${corner}_min.lib w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "Early model: $moved clock-to-output tables moved, [dict size $spreads] output edges"
