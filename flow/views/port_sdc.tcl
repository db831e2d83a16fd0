set drop {set_driving_cell}
source [file join [file dirname [info script]] load.tcl]
set design [[ord::get_db_block] getName]
set corner $::env(VIEWS_CORNER)
set written $::env(VIEWS_WORK)/${sdc_name}_${corner}_written.sdc
write_sdc -no_timestamp $written

# PORT BUDGETS AT THE PORTS
# Each port budget is given against the arrival of its clock at a register
# near the mean of the tree (-reference_pin). The top sees only the block's
# ports, so each such delay gets the arrival at that pin folded in: added for
# an input, subtracted for an output. The arrival is taken without derates,
# because the top applies its own OCV on the way to the port. Clock arrivals
# differ by corner (the clk_core mean is about 284 ps at SS and 191 ps at
# FF), so each corner gets its own file, written in a session with only that
# corner's libraries: folded at SS alone, the hold checks of the outputs at
# FF read up to 9.5 ps negative (views r11) where signoff met them.
proc arrival {pin side} {
  global arrivals
  if {![info exists arrivals($pin,$side)]} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || $path eq ""} {
      error "no clock arrival at $pin"
    }
    set arrivals($pin,$side) [sta::time_sta_ui [$path arrival]]
  }
  return $arrivals($pin,$side)
}

set_timing_derate -early 1.0
set_timing_derate -late 1.0
report_worst_slack -max
report_worst_slack -min

set channel [open $written]
set text [read $channel]
close $channel
set lines {}
set folded 0
set references {}
foreach line [split $text "\n"] {
  if {![regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $line -> command kind value options pin ports]} {
    if {[string match *reference_pin* $line]} {
      error "reference pin in a line that is not a port delay: $line"
    }
    if {![string match "current_design *" $line]} {
      lappend lines $line
    }
    continue
  }
  set sides {}
  foreach side {min max} {
    if {[string match "*-$side *" "$options "]} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {min max}
  }
  foreach side $sides {
    set shift [arrival $pin $side]
    dict set references $pin $side $shift
    set delay [expr {$kind eq "input" ? $value + $shift : $value - $shift}]
    set words [string map [list " -min " " " " -max " " "] " $options "]
    lappend lines [format "%s %.4f %s -%s %s" $command $delay [string trim $words] $side $ports]
  }
  incr folded
}
dict for {pin sides} $references {
  puts [format "Reference %s: %.1f ps early, %.1f ps late" $pin [dict get $sides min] [dict get $sides max]]
}
puts "Port delays folded: $folded"

set channel [open $::env(VIEWS_DIR)/${design}.$sdc_name.$corner.sdc w]
puts $channel "# $sdc_name.sdc as the top sees $design at corner $corner: written by"
puts $channel "# flow/views/port_sdc.tcl from constraints/$sdc_name.sdc on the routed database."
puts $channel [join $lines "\n"]
close $channel
