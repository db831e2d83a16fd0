# CLOCKS
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_phy -period 3125 [get_ports clk_phy]
create_clock -name clk_fab -period 1250 [get_ports clk_fab]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

foreach clock [all_clocks] {
  set_clock_uncertainty -setup [expr {0.03 * [get_property $clock period]}] $clock
}
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds scan shift and test mode off, so every flop takes
# its functional input and every regional gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# CLK_PHY: PHY LINKS, WEST
set phy_inputs [get_ports {phy0_* phy1_* phy2_*} -filter "direction == input"]
set phy_outputs [get_ports {phy0_* phy1_* phy2_*} -filter "direction == output"]
set outside [at_mean_arrival clk_phy]
set_input_delay {*}$outside -max 1250 $phy_inputs
set_input_delay {*}$outside -min 0 $phy_inputs
set_output_delay {*}$outside -max 1250 $phy_outputs
set_output_delay {*}$outside -min 0 $phy_outputs

# CLK_FAB: AXI4 READ MASTER, EAST
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set outside [at_mean_arrival clk_fab]
set_input_delay {*}$outside -max 680 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 680 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# CLK_CORE: HOST QUEUE MANAGER, NORTH
set hq_inputs [get_ports hq_* -filter "direction == input"]
set hq_outputs [get_ports hq_* -filter "direction == output"]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 500 $hq_inputs
set_input_delay {*}$outside -min 0 $hq_inputs
set_output_delay {*}$outside -max 500 $hq_outputs
set_output_delay {*}$outside -min 0 $hq_outputs

# CLK_RING: REGISTER RING, SOUTH
set ring_inputs [get_ports ring_* -filter "direction == input"]
set ring_outputs [get_ports ring_* -filter "direction == output"]
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 4500 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 4500 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# SCAN PORTS
# Chains 0 to 3 shift on clk_core, 4 and 5 on clk_phy, 6 on clk_fab and 7 on
# clk_ring, and the enables reach every domain but are timed on clk_core.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 3000 [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_mode}]
set chain_clocks {clk_core clk_core clk_core clk_core clk_phy clk_phy clk_fab clk_ring}
for {set chain 0} {$chain < 8} {incr chain} {
  set outside [at_mean_arrival [lindex $chain_clocks $chain]]
  set_input_delay {*}$outside -max 3000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max 3000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# With scan_en held low every flop ignores its scan input, and the chain
# outputs carry no function, so the chain ports have no functional timing.
# They are bounded by the shift period, not cut, so that every scan input
# keeps a check, and shift mode holds their real timing.
set_max_delay 10000 -from [get_ports scan_in*]
set_max_delay 10000 -to [get_ports scan_out*]

# RESETS
# Each raw reset is asynchronous and feeds only the first stage of the reset
# synchroniser of its own clock, so it is bounded by one period of that clock
# from the port and has no hold check.
foreach {reset clock} {rst_core_n clk_core rst_phy_n clk_phy rst_fab_n clk_fab rst_ring_n clk_ring} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside 0 [get_ports $reset]
  set_max_delay -ignore_clock_latency -from [get_ports $reset] [get_property [get_clocks $clock] period]
  set_false_path -hold -from [get_ports $reset]
}

# CROSSINGS
# The clocks are asynchronous, and clk_core is the hub: every other domain
# exchanges data with clk_core only. Each crossing passes a synchroniser, a
# Gray count or a held bus qualified by a synchronised handshake, so each
# ordered pair is bounded by the shorter period and has no hold check.
foreach {launch capture} {
  clk_core clk_phy   clk_phy clk_core
  clk_core clk_fab   clk_fab clk_core
  clk_core clk_ring  clk_ring clk_core
} {
  set bound [expr {min([get_property [get_clocks $launch] period], [get_property [get_clocks $capture] period])}]
  set_max_delay -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture] $bound
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
