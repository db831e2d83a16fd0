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
