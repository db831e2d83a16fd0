# STATIC IR DROP
# Read after power.tcl, in the same session, so the cells carry the workload's
# power. Each macro takes the figure that the requirements give for it at
# full rate in place of its model's. Every node of the top supply layer feeds
# the grid (FULL), which stands for the block's supply pins on M9.
set supply $::env(ANALYSIS_SUPPLY)
foreach name [array names macro_power] {
  set master [[lindex $macro_power($name) 0] getName]
  set_pdnsim_inst_power -inst $name -power [expr {1e-3 * [dict get $required $master]}]
}

set out [open $report_file a]
say ""
say [format "Static IR drop, run %s, at %.3f V, cells at the workload's power, macros at the required figures" $run $supply]
say ""
say [format "%-6s %10s %12s %7s %9s  %s" rail "worst (mV)" "average (mV)" share nodes "worst node"]
foreach net {VDD VSS} {
  set nominal [expr {$net eq "VDD" ? $supply : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $nominal
  set voltage_file [file rootname $report_file].$net.csv
  file delete $voltage_file
  analyze_power_grid -net $net -source_type FULL -voltage_file $voltage_file

  # The voltage file gives every node of the grid; the worst is the one
  # farthest from the rail's nominal voltage.
  set channel [open $voltage_file]
  gets $channel header
  set column [lsearch -regexp [split $header ","] {(?i)voltage}]
  set worst 0.0
  set where ""
  set total 0.0
  set nodes 0
  while {[gets $channel line] >= 0} {
    set fields [split $line ","]
    set drop [expr {abs([lindex $fields $column] - $nominal)}]
    if {$drop > $worst} {
      set worst $drop
      set where [format "%s %s (%s, %s)" [lindex $fields 0] [lindex $fields 2] [lindex $fields 3] [lindex $fields 4]]
    }
    set total [expr {$total + $drop}]
    incr nodes
  }
  close $channel
  if {$column < 0 || $nodes == 0} {
    puts "ERROR no node voltages in $voltage_file"
    exit 1
  }
  set share [expr {100.0 * $worst / $supply}]
  say [format "%-6s %10.2f %12.3f %6.2f%% %9d  %s" $net [expr {1e3 * $worst}] [expr {1e3 * $total / $nodes}] $share $nodes $where]
}
close $out
