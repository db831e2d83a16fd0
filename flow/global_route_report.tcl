# The clock window step comes first: it may resize clock buffers and repair
# timing, and the reports below describe the database that the stage writes.
source [file join $::env(FLOW_DIR) grt_clock_window.tcl]

# ROUTED TIMING
# Setup at the slow corner and hold at the fast one, per capturing clock,
# with global-route parasitics.
set report $::env(REPORTS_DIR)/5_1_grt_timing.rpt
file delete $report
foreach clock {clk_core clk_phy clk_fab clk_ring} {
  report_checks -path_delay max -corner slow -to [get_clocks $clock] \
    -fields {fanout cap slew} -digits 1 >> $report
  report_checks -path_delay min -corner fast -to [get_clocks $clock] \
    -fields {fanout cap slew} -digits 1 >> $report
}
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# TWENTY WORST PER CLOCK
set report $::env(REPORTS_DIR)/5_1_grt_worst.rpt
file delete $report
foreach clock {clk_core clk_phy clk_fab clk_ring} {
  report_checks -path_delay max -corner slow -to [get_clocks $clock] \
    -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $report
  report_checks -path_delay min -corner fast -to [get_clocks $clock] \
    -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $report
}

# TRUNK AT GLOBAL ROUTE
# The trunk's global-route length per layer (flow/trunk_route.tcl) and the
# clk_core window on the global-route estimate, which prices the trunk at
# single width.
set report $::env(REPORTS_DIR)/5_1_grt_trunk.rpt
set channel [open $report w]
set total 0.0
set upper 0.0
puts $channel [format "%-22s %8s %8s %8s %8s %8s %8s" net M2 M3 M4 M5 M6 M7]
foreach {name row} [tbr_trunk_grt_lengths] {
  set line [format "%-22s" $name]
  foreach layer {M2 M3 M4 M5 M6 M7} {
    set length [expr {[dict exists $row $layer] ? [dict get $row $layer] : 0.0}]
    append line [format " %8.1f" $length]
    set total [expr {$total + $length}]
    if {$layer in {M6 M7}} {
      set upper [expr {$upper + $length}]
    }
  }
  puts $channel $line
}
puts $channel [format "M6 and M7 carry %.1f%% of the trunk's %.1f um of global route" \
  [expr {$total > 0 ? 100.0 * $upper / $total : 0.0}] $total]
set low ""
set high ""
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    continue
  }
  if {$low eq "" || $arrival < $low} { set low $arrival }
  if {$high eq "" || $arrival > $high} { set high $arrival }
}
puts $channel [format "clk_core sinks %.1f to %.1f ps at SS on the global-route estimate, skew %.1f ps" \
  $low $high [expr {$high - $low}]]
close $channel
puts [exec cat $report]
