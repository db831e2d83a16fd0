# CLOCKS
# Scan shift drives every clock port at 100 MHz.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_phy -period 10000 [get_ports clk_phy]
create_clock -name clk_fab -period 10000 [get_ports clk_fab]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode holds scan shift and test mode on, so every flop takes its scan
# input and every regional gate is held open through its test enable.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays and their setup
# and hold checks get 10% where cells get 5%. OpenSTA scales a hold check by
# the early factor, so 1.10 there lengthens the hold requirement.
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -early 1.10 -cell_check [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl

# PORTS BY CLOCK
# Every port keeps its functional clock.
foreach {clock patterns} {
  clk_phy  {phy0_* phy1_* phy2_*}
  clk_fab  {axi_*}
  clk_core {hq_* scan_en scan_mode}
  clk_ring {ring_*}
} {
  set inputs [get_ports $patterns -filter "direction == input"]
  set outputs [get_ports $patterns -filter "direction == output"]
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max 3000 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max 3000 $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# SCAN CHAINS
# Chains 0 to 3 shift on clk_core, 4 and 5 on clk_phy, 6 on clk_fab and 7 on
# clk_ring.
set chain_clocks {clk_core clk_core clk_core clk_core clk_phy clk_phy clk_fab clk_ring}
for {set chain 0} {$chain < 8} {incr chain} {
  set outside [at_mean_arrival [lindex $chain_clocks $chain]]
  set_input_delay {*}$outside -max 3000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max 3000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# RESETS
# Each raw reset is asynchronous and feeds only the first stage of the reset
# synchroniser of its own clock, so it is bounded by one period from the port
# and has no hold check.
foreach {reset clock} {rst_core_n clk_core rst_phy_n clk_phy rst_fab_n clk_fab rst_ring_n clk_ring} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max 3000 [get_ports $reset]
  set_input_delay {*}$outside -min 0 [get_ports $reset]
  set_max_delay -ignore_clock_latency -from [get_ports $reset] 10000
  set_false_path -hold -from [get_ports $reset]
}

# CROSSINGS
# The shift clocks stay asynchronous, and clk_core is the hub of every
# functional crossing. Each crossing passes a synchroniser, a Gray count or a
# held bus qualified by a synchronised handshake, so each ordered pair is
# bounded by one period and has no hold check.
foreach {launch capture} {
  clk_core clk_phy   clk_phy clk_core
  clk_core clk_fab   clk_fab clk_core
  clk_core clk_ring  clk_ring clk_core
} {
  set_max_delay -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture] 10000
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
