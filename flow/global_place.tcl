# OUTPUT BUFFERS
# Each output's buffer goes to its pin before the repair below
# (flow/port_buffers.tcl).
source [file join $::env(FLOW_DIR) port_buffers.tcl]

# SCAN ENABLE TREE
# Repair leaves alone every net that case analysis holds, so scan_en, which
# reaches every flop, would keep one driver. Its buffer tree is built with the
# case analysis lifted for that one repair.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# SUPPLIES
# Port buffers and repair buffers come without supply connections.
global_connect

# PLACED TIMING
# Setup at the slow corner after global placement, per capturing clock, with
# placement parasitics.
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_3_place_gp_timing.rpt
file delete $report
foreach clock {clk_core clk_phy clk_fab clk_ring} {
  report_checks -path_delay max -corner slow -to [get_clocks $clock] \
    -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
}
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
