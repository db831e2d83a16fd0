# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = tbr_top
export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export REPO_DIR := $(abspath $(FLOW_DIR)/..)

RTL_DIR ?= $(REPO_DIR)/rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SYNTH_HDL_FRONTEND = slang

export SDC_FILE = $(REPO_DIR)/constraints/func.sdc
export NUM_CORES ?= 8

# The stock metrics reports take about half a minute a stage, and the hooks
# write the reports that the block is judged by.
export SKIP_REPORT_METRICS = 1

# LIBRARIES AND CORNERS
# LVT comes first, so it gives the flops, the tree and the tie cells. The
# Makefile bars SLVT and RVT during synthesis only, which leaves them to repair.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export ADDER_MAP_FILE :=
# State machines keep their RTL encoding and registers stay ahead of the
# case tables that Yosys reads as ROMs, so that every RTL register has a
# partner of the same name in the netlist for the RTL comparison. Recoded
# (one-hot state_q) and moved (rate_six, t_pre) registers left 84 RTL
# registers without one in signoff run s07.
export SYNTH_ARGS = -noabc -nofsm -nordff
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN
# The outline is frozen with the RTL. flow/floorplan.tcl derived it from the
# synthesised area at 53%, and gives the same figures without these lines.
export CORE_UTILIZATION_TARGET = 53
export CORE_AREA = 2.160 2.160 229.932 154.170
export DIE_AREA = 0 0 232.092 156.330
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export PLACE_DENSITY = 0.60

# CLOCK TREE
# The hook before the tree places the clk_core trunk and the regional gates
# and lists the nets the tree builder may build. Port budgets follow the
# built tree, so the SDC is read again after it and timing is repaired in the
# hook after it.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export TBR_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 20
# Routed and extracted, run r07 gave back what repair had left at global
# route and missed setup by 1.1 ps, and three pins passed the 0.32 ns slew
# limit at SS by up to 35 ps: repair keeps margins on both.
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN = 15

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_report.tcl
# Past its sixth pass, run r06's detailed router spent two to three minutes a
# pass on violations that did not fall; 30 passes bound the stage, and what
# is left goes to the scripted repair on the routed database.
export DETAILED_ROUTE_END_ITERATION = 30

# REPORTS
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
