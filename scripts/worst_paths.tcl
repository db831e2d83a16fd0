# INPUTS
# The database comes from PATHS_ODB, the libraries and wire model from the
# flow's vars.sh. With PATHS_SPEF the slow and fast corners read their own
# extracted parasitics, else placement estimates are used. Global route
# writes its own list (flow/global_route_report.tcl), since its parasitics
# live only in that session.
foreach key {PATHS_ODB SLOW_LIB_FILES FAST_LIB_FILES SET_RC_TCL TBR_SDC_FILE} {
  if {![info exists ::env($key)]} {
    puts "FAIL $key unset"
    exit 1
  }
}
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(PATHS_ODB)
source $::env(SET_RC_TCL)
set ::clock_tree_built 1
read_sdc $::env(TBR_SDC_FILE)
set_propagated_clock [all_clocks]

if {[info exists ::env(PATHS_SPEF_SLOW)] && [info exists ::env(PATHS_SPEF_FAST)]} {
  read_spef -corner slow $::env(PATHS_SPEF_SLOW)
  read_spef -corner fast $::env(PATHS_SPEF_FAST)
  set source "extracted"
} else {
  estimate_parasitics -placement
  set source "placement"
}
puts "parasitics: $source"

# TWENTY WORST PER CLOCK
set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 20}]
foreach clock {clk_core clk_phy clk_fab clk_ring} {
  foreach {kind corner} {max slow min fast} {
    puts "\n$clock [expr {$kind eq "max" ? "setup, slow" : "hold, fast"}] corner, $count worst endpoints"
    report_checks -path_delay $kind -corner $corner -to [get_clocks $clock] \
      -group_path_count $count -endpoint_path_count 1 -format end -digits 1
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
