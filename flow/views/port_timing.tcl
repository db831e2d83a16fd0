set dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set side $::env(VIEWS_SIDE)
set mode $::env(VIEWS_MODE)

suppress_msg 1212
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}

# FLAT OR BLACK BOX
# The black box is the corner's model, with its early copy for min paths,
# under a top of the same ports, taken from the netlist's declarations.
if {$side eq "flat"} {
  read_verilog $dir/tbr_top.v
  link_design tbr_top
  read_spef $dir/tbr_top_$corner.spef
  report_parasitic_annotation
} else {
  read_liberty -min $dir/tbr_top_${corner}_min.lib
  set channel [open $dir/tbr_top.v]
  set declarations {}
  set names {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^\s;]+)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    }
  }
  close $channel
  set wrapper $::env(VIEWS_WORK)/tbr_top_box.v
  set channel [open $wrapper w]
  puts $channel "module tbr_top_box ([join $names {, }]);"
  puts $channel [join $declarations "\n"]
  puts $channel "  tbr_top u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design tbr_top_box
}

# CONSTRAINTS
# Both runs read the SDC of the mode and corner as the top sees it, without its derates,
# since the model holds the block's delays without OCV. The comparison then
# judges the model alone.
set channel [open $dir/tbr_top.$mode.$corner.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^\s*set_timing_derate\s}]
close $channel
set constraints $::env(VIEWS_WORK)/${mode}_${side}_$corner.sdc
set channel [open $constraints w]
puts $channel [join $lines "\n"]
close $channel
read_sdc $constraints

# PORT SLACK
# The worst slack of the paths through each port. A path whose required
# time is unset (a port without fanout) or exactly zero (a port held by case
# analysis) is not timed, and the port reads "none".
proc port_slack {port side} {
  set worst ""
  foreach vertex [[sta::get_port_pin $port] vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set required [$path required]
        if {$required == 0.0 || abs($required) > 1e-3} continue
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      $paths finish
    }
  }
  expr {$worst eq "" ? "none" : $worst}
}

report_worst_slack -max
report_worst_slack -min
sta::find_requireds
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set channel [open $::env(VIEWS_TSV) w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  puts $channel [join [list $name [get_property $port direction] [port_slack $port max] [port_slack $port min]] "\t"]
}
close $channel
report_checks -path_delay max -group_path_count 1
report_checks -path_delay min -group_path_count 1
