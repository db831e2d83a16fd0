# INPUTS
# The database comes from PATHS_ODB, the libraries and wire model from the
# flow's vars.sh. PATHS_CORNER names the one corner of this session: slow
# gives the setup report, fast the hold report. With PATHS_SPEF the corner
# reads its extracted parasitics, else placement estimates are used. Global
# route writes its own list (flow/global_route_report.tcl), since its
# parasitics live only in that session.
#
# The SDC sets each port budget against the register nearest the layout's
# mean clock arrival, chosen when the SDC is read. The parasitics are
# therefore loaded first and one corner only, as the signoff run times a
# corner: read before the SPEF, the SDC chose its reference pins on wires
# of no load, and run r12's worst hold endpoint read +4.2 ps (both corners)
# or -8.3 ps (fast alone) where the signoff run read +9.3 ps; with the SPEF
# first and both corners loaded it read +8.9 ps, and with the fast corner
# alone +9.3 ps.
foreach key {PATHS_ODB PATHS_CORNER SLOW_LIB_FILES FAST_LIB_FILES SET_RC_TCL TBR_SDC_FILE} {
  if {![info exists ::env($key)]} {
    puts "FAIL $key unset"
    exit 1
  }
}
set corner $::env(PATHS_CORNER)
if {$corner ni {slow fast}} {
  puts "FAIL PATHS_CORNER is $corner, not slow or fast"
  exit 1
}
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(PATHS_ODB)
source $::env(SET_RC_TCL)

if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
  if {![file exists $::env(PATHS_SPEF)]} {
    puts "FAIL no parasitics $::env(PATHS_SPEF)"
    exit 1
  }
  read_spef -corner $corner $::env(PATHS_SPEF)
  set source "extracted"
} else {
  estimate_parasitics -placement
  set source "placement"
}
set ::clock_tree_built 1
read_sdc $::env(TBR_SDC_FILE)
set_propagated_clock [all_clocks]
puts "corner: $corner, parasitics: $source"

# TWENTY WORST PER CLOCK
set kind [expr {$corner eq "slow" ? "max" : "min"}]
set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 20}]
foreach clock {clk_core clk_phy clk_fab clk_ring} {
  puts "\n$clock [expr {$kind eq "max" ? "setup" : "hold"}], $corner corner, $count worst endpoints"
  report_checks -path_delay $kind -to [get_clocks $clock] \
    -group_path_count $count -endpoint_path_count 1 -format end -digits 1
}
report_worst_slack -$kind -digits 1
report_tns -$kind -digits 1
if {$corner eq "slow"} {
  report_check_types -max_slew -max_capacitance -violators
}
