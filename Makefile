# FLOW SETTINGS
FLOW_HOME ?= /opt/orfs/flow
# vars.sh takes the current folder for an unset FLOW_HOME
export FLOW_HOME
NUM_CORES ?= 8
WORK_HOME := $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/asap7/tbr_top/base
REPORTS := $(WORK_HOME)/reports/asap7/tbr_top/base
OBJECTS := $(WORK_HOME)/objects/asap7/tbr_top/base
PLACED := $(RESULTS)/3_3_place_gp.odb

# The platform overwrites DONT_USE_CELLS in its own settings, so the list is
# given on the command line. DFFHQx4 has no scan twin. Synthesis also bars
# SLVT and RVT, which leaves every synthesised cell on LVT and the other
# thresholds to repair.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL *_ASAP7_75t_R

ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)

SIGNOFF = signoff run signoff/tbr.toml -j $(NUM_CORES)

.PHONY: picture-routed picture-trunk synth floorplan place flow-ci check-floorplan check-floorplan-rejects check-corridors-rejects model bench function early ci picture four-state four-state-rejects scan-shift scan-shift-rejects

# FLOW
synth:
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth

# Later stages run their steps without the flow's own dependency check,
# which would synthesise again with the wider cell list whenever an RTL file
# is newer than the netlist.
floorplan: synth
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-floorplan

place: floorplan
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# The gate reads the flow's own variables, so it sees the same libraries,
# corners and SDC as the flow.
flow-ci: place
	$(ORFS) vars
	. $(OBJECTS)/vars.sh && cd $(FLOW_HOME) && openroad -exit -no_splash -threads $(NUM_CORES) \
		$(CURDIR)/scripts/flow_check.tcl -log $(REPORTS)/flow_check.log

# FLOORPLAN AND SCAN CHECK
ROUTED_ODB ?=

check-floorplan:
	ROUTED_ODB=$(ROUTED_ODB) openroad -exit -no_splash scripts/check_floorplan.tcl -log $(REPORTS)/check_floorplan.log

# The check must reject settings that break a rule: a copy of the flow
# settings that lets signals onto M8, a bank moved off the M4 tracks, and a
# chain that ends on a synchroniser's first stage.
check-floorplan-rejects:
	sed 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = M8/' flow/config.mk > $(OBJECTS)/config_wrong.mk
	if FLOW_CONFIG=$(OBJECTS)/config_wrong.mk openroad -exit -no_splash scripts/check_floorplan.tcl; then \
		echo "check_floorplan passed settings with signals on M8"; exit 1; \
	else \
		echo "check_floorplan rejected settings with signals on M8, as it must"; \
	fi
	mkdir -p $(OBJECTS)/off_track
	cp $(RESULTS)/2_1_floorplan.odb $(OBJECTS)/off_track/
	printf '%s\n' 'read_db $(PLACED)' \
		'set bank [[ord::get_db_block] findInst {u_xbar.g_bank\[0\].u_bank.u_ram}]' \
		'lassign [$$bank getLocation] x y' \
		'$$bank setPlacementStatus PLACED' \
		'$$bank setLocation $$x [expr {$$y + 270}]' \
		'write_db $(OBJECTS)/off_track/3_3_place_gp.odb' | openroad -exit -no_splash /dev/stdin
	! FLOW_RESULTS=$(OBJECTS)/off_track openroad -exit -no_splash scripts/check_floorplan.tcl > $(OBJECTS)/off_track/check.log
	grep "^FAIL macro pins on M4 tracks" $(OBJECTS)/off_track/check.log
	mkdir -p $(OBJECTS)/sync_end
	cp $(RESULTS)/2_1_floorplan.odb $(OBJECTS)/sync_end/
	IN_ODB=$(PLACED) OUT_ODB=$(OBJECTS)/sync_end/3_3_place_gp.odb openroad -exit -no_splash tests/floorplan/sync_end_probe.tcl
	! FLOW_RESULTS=$(OBJECTS)/sync_end openroad -exit -no_splash scripts/check_floorplan.tcl > $(OBJECTS)/sync_end/check.log
	grep "^FAIL scan chain 7 .*ends on the synchroniser stage" $(OBJECTS)/sync_end/check.log

# The routed part of the corridor rule must reject a database with one wire
# in a corridor. Any database serves, since the probe brings its own wire.
CORRIDOR_PROBE_SOURCE ?= $(PLACED)

check-corridors-rejects:
	IN_ODB=$(CORRIDOR_PROBE_SOURCE) OUT_ODB=$(OBJECTS)/corridor_probe.odb \
		openroad -exit -no_splash tests/floorplan/corridor_probe.tcl
	! ROUTED_ODB=$(OBJECTS)/corridor_probe.odb openroad -exit -no_splash scripts/check_floorplan.tcl > $(OBJECTS)/corridor_probe.log
	grep "^FAIL M7 corridors free, routed" $(OBJECTS)/corridor_probe.log

# VERIFICATION AND SIGN-OFF
model:
	scripts/run_models.sh

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff-bench

# Coverage runs from RTL freeze on.
function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff-function

early:
	$(SIGNOFF) --early $(PLACED) --out build/signoff-early

# CI
# Every step runs even when an earlier one fails, so that one run reports
# them all. The flow and the simulations run side by side, each list in its
# order: checks after the flow read the placed database that flow-ci leaves.
CI_SIMULATION_CORES ?= 6

.PHONY: ci ci-flow ci-simulation

ci:
	$(MAKE) -j2 --keep-going ci-flow ci-simulation

ci-flow:
	$(MAKE) -j1 --keep-going flow-ci early check-floorplan check-floorplan-rejects check-corridors-rejects

ci-simulation:
	$(MAKE) -j1 --keep-going NUM_CORES=$(CI_SIMULATION_CORES) function four-state four-state-rejects \
		bench-wrap bench-txvector-reset bench-fields bench-posted bench-fifo-depth bench-own-rejects

# OWN BENCH RUNS
# These runs do not fit the sign-off bench, which builds the block once at its
# default parameters and takes at most twelve runs: the ring index wrap (about
# 10 s), a TXVECTOR held through a clk_core reset (about 80 s), delimiter
# lengths and trigger fields, outstanding beats across resets and posted
# descriptors across a ring reset (a few seconds each), and the block built
# at other transmit FIFO depths. The second failed until lane_phy_tx kept a clk_core
# reset that came while the PHY held a TXVECTOR word (run r10's RTL).
OWN_BENCH ?= build/bench_own

.PHONY: bench-wrap bench-txvector-reset bench-fields bench-posted bench-fifo-depth bench-own-rejects

bench-wrap:
	tb/run_bench.sh $(OWN_BENCH) wrap

bench-txvector-reset:
	tb/run_bench.sh $(OWN_BENCH) txvector_reset

bench-fields:
	tb/run_bench.sh $(OWN_BENCH) delimiters
	tb/run_bench.sh $(OWN_BENCH) trigger_fields

bench-posted:
	tb/run_bench.sh $(OWN_BENCH) window_reset_phy
	tb/run_bench.sh $(OWN_BENCH) window_reset_core
	tb/run_bench.sh $(OWN_BENCH) ring_reset_posted

# The block at transmit FIFO depths other than its default, one of them not a
# power of two.
bench-fifo-depth:
	tb/run_bench.sh --depth 24 $(OWN_BENCH)_depth24 workload
	tb/run_bench.sh --depth 24 $(OWN_BENCH)_depth24 long
	tb/run_bench.sh --depth 12 $(OWN_BENCH)_depth12 workload
	tb/run_bench.sh --depth 12 $(OWN_BENCH)_depth12 long

# The wrap run must fail on a copy of the RTL whose fill control compares the
# producer and fetched indexes without their 16-bit difference, the held
# TXVECTOR case of exact_fit on each of its two bench faults, and the
# txvector_reset run on a copy of lane_phy_tx that forgets a clk_core reset
# while a TXVECTOR word is held (the RTL up to run r09), and the workload at
# depth 24 on a copy of async_fifo addressed by the low bits of its counts.
bench-own-rejects:
	rm -rf $(OWN_BENCH)_rejects
	mkdir -p $(OWN_BENCH)_rejects
	cp -r rtl $(OWN_BENCH)_rejects/rtl
	sed -i 's/distance_prod = prod_q\[slot_aci\] - slot_fetched;/distance_prod = (prod_q[slot_aci] >= slot_fetched) ? prod_q[slot_aci] - slot_fetched : 16'\''d0;/' \
		$(OWN_BENCH)_rejects/rtl/prefetch_core.sv
	! tb/run_bench.sh --rtl $(OWN_BENCH)_rejects/rtl $(OWN_BENCH)_rejects wrap
	grep "no status for 50,000 cycles" $(OWN_BENCH)_rejects/wrap.log
	! tb/run_bench.sh $(OWN_BENCH) exact_fit +hold_fault=power
	grep "TXVECTOR word 3 is" $(OWN_BENCH)/exact_fit.log
	! tb/run_bench.sh $(OWN_BENCH) exact_fit +hold_fault=ignored
	grep "did not go idle" $(OWN_BENCH)/exact_fit.log
	rm -rf $(OWN_BENCH)_rejects_vec
	mkdir -p $(OWN_BENCH)_rejects_vec
	cp -r rtl $(OWN_BENCH)_rejects_vec/rtl
	sed -i 's/assign vec_restart    = core_gone || vec_stale_q;/assign vec_restart    = core_gone \&\& !txvec_valid;/' \
		$(OWN_BENCH)_rejects_vec/rtl/lane_phy_tx.sv
	grep -q "assign vec_restart    = core_gone && !txvec_valid;" $(OWN_BENCH)_rejects_vec/rtl/lane_phy_tx.sv
	! tb/run_bench.sh --rtl $(OWN_BENCH)_rejects_vec/rtl $(OWN_BENCH)_rejects_vec txvector_reset
	rm -rf $(OWN_BENCH)_rejects_depth
	mkdir -p $(OWN_BENCH)_rejects_depth
	cp -r rtl $(OWN_BENCH)_rejects_depth/rtl
	sed -i 's/localparam bit POW2 = (DEPTH == (1 << AW));/localparam bit POW2 = 1'\''b1;/' \
		$(OWN_BENCH)_rejects_depth/rtl/async_fifo.sv
	grep -q "localparam bit POW2 = 1'b1;" $(OWN_BENCH)_rejects_depth/rtl/async_fifo.sv
	! tb/run_bench.sh --rtl $(OWN_BENCH)_rejects_depth/rtl --depth 24 $(OWN_BENCH)_rejects_depth workload
	grep "bad FCS" $(OWN_BENCH)_rejects_depth/workload.log

# FOUR-STATE RESET SIMULATION
four-state:
	scripts/four_state.sh build/four_state

# The check must fail when one domain never sees its reset.
four-state-rejects:
	scripts/four_state.sh --rejects build/four_state

# SCAN SHIFT
# The chains are shifted in a netlist written from the placed database.
SCAN_NETLIST := $(OBJECTS)/scan_shift.v
SCAN_ODB ?= $(PLACED)

scan-shift:
	PLACED_ODB=$(SCAN_ODB) PLACED_NETLIST=$(SCAN_NETLIST) openroad -exit -no_splash tests/scan_shift/placed_netlist.tcl
	scripts/scan_shift.sh $(SCAN_NETLIST) build/scan_shift

# The check must fail on a netlist in which one flop of chain 7 does not shift.
scan-shift-rejects:
	PLACED_ODB=$(SCAN_ODB) PLACED_NETLIST=$(SCAN_NETLIST) openroad -exit -no_splash tests/scan_shift/placed_netlist.tcl
	scripts/scan_shift.sh --rejects $(SCAN_NETLIST) build/scan_shift_rejects

# SCAN CAPTURE
# Load, one capture edge per clock and unload, in a netlist written from the
# routed database. The reject case lives inside the same work folder.
.PHONY: scan-capture scan-capture-rejects
SCAN_CAPTURE_ODB ?= $(FINAL_ODB)
SCAN_CAPTURE_WORK := build/scan_capture
SCAN_CAPTURE_NETLIST := $(SCAN_CAPTURE_WORK)/routed.v

scan-capture:
	mkdir -p $(SCAN_CAPTURE_WORK)
	PLACED_ODB=$(SCAN_CAPTURE_ODB) PLACED_NETLIST=$(SCAN_CAPTURE_NETLIST) openroad -exit -no_splash tests/scan_shift/placed_netlist.tcl
	scripts/scan_capture.sh $(SCAN_CAPTURE_NETLIST) $(SCAN_CAPTURE_WORK)

# The check must fail on a netlist in which one flop of chain 7 captures its
# scan input instead of its data.
scan-capture-rejects:
	mkdir -p $(SCAN_CAPTURE_WORK)
	PLACED_ODB=$(SCAN_CAPTURE_ODB) PLACED_NETLIST=$(SCAN_CAPTURE_NETLIST) openroad -exit -no_splash tests/scan_shift/placed_netlist.tcl
	scripts/scan_capture.sh --rejects $(SCAN_CAPTURE_NETLIST) $(SCAN_CAPTURE_WORK)/rejects

# LAYOUT PICTURE
# The README's picture, from the placed database by default. PICTURE_ODB
# names another, and PICTURE_LAYERS the metal layers to show.
PYTHON_EXE ?= python3
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_ODB ?= $(PLACED)
PICTURE_PNG ?= doc/layout_placed.png

picture:
	PLACED_ODB=$(PICTURE_ODB) PLACED_DEF=$(OBJECTS)/picture.def openroad -exit -no_splash scripts/placed_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(OBJECTS)/picture.def $(PICTURE_PNG) \
		$(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
		$(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
		$(PLATFORM_LEF)/fakeram_256x128.lef $(PLATFORM_LEF)/fakeregfile_128x64.lef

# The routed picture is the flow's own, written by its final report, scaled
# down.
picture-routed:
	convert $(LAYOUT_HOME)/reports/asap7/tbr_top/base/final_routing.webp.png -resize 1000x -colors 32 doc/layout_routed.png

# The routed clk_core trunk by layer (scripts/trunk_dump.tcl, then
# scripts/trunk_picture.py): M6 green, M7 red, M4 and M5 blue, M2 and M3 grey.
TRUNK_PICTURE_ODB ?= $(LAYOUT_HOME)/results/asap7/tbr_top/base/6_final.odb
picture-trunk:
	mkdir -p build/picture
	TRUNK_ODB=$(TRUNK_PICTURE_ODB) TRUNK_DUMP=build/picture/trunk.txt openroad -exit -no_splash scripts/trunk_dump.tcl
	$(PYTHON_EXE) scripts/trunk_picture.py build/picture/trunk.txt doc/trunk_routed.png

# CLOCK TREE AND ROUTING
# These stages run in a work folder of their own, so that the placed database
# in build/flow stays as placement left it. Each target restarts from the
# database that the target before it saved: cts from the global placement in
# build/flow, grt from cts, route from grt, eco from route and gds from eco.
LAYOUT_HOME := $(CURDIR)/build/flow_cts
LAYOUT_RESULTS := $(LAYOUT_HOME)/results/asap7/tbr_top/base

ORFS_LAYOUT = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(LAYOUT_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

.PHONY: cts grt route eco eco-wire-check gds

cts:
	mkdir -p $(LAYOUT_RESULTS)
	cp $(PLACED) $(RESULTS)/2_floorplan.sdc $(LAYOUT_RESULTS)/
	$(ORFS_LAYOUT) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts

grt:
	$(ORFS_LAYOUT) do-5_1_grt

route:
	$(ORFS_LAYOUT) do-5_2_route do-5_3_fillcell

# The ECO stage mends the last setup, hold and router misses on the routed
# database (flow/eco.tcl) and writes 5_route.odb, which gds reads.
LAYOUT_OBJECTS := $(LAYOUT_HOME)/objects/asap7/tbr_top/base
LAYOUT_LOGS := $(LAYOUT_HOME)/logs/asap7/tbr_top/base

# ECO_MEND=0 reports only. ECO_MEND=1 mends setup and slew misses by moving
# cells to a faster threshold of the same footprint (the kit's L, SL and R
# cells differ only in implant layers), which leaves every wire as routed.
# ECO_MEND=2 (the default) adds the clock window mend, repair with new
# buffers and the listed signoff markers, and routes again the nets that it
# touched. It reads the SPEF of the database as routed, which a first pass
# with ECO_MEND=0 writes (5_4_eco_report.log), since extraction in the same
# session would drop the router's patches.
ECO_MEND ?= 2
# ECO_HOLD=1 routes the touched nets in a session of their own with every
# other wire held as fixed metal (flow/eco_hold.tcl); 0, the default until a
# signoff run has judged a layout routed so, routes them in the stage's
# session, where the router passes over every tile.
ECO_HOLD ?= 0

eco:
	$(ORFS_LAYOUT) vars
	if [ "$(ECO_MEND)" = 2 ]; then \
		. $(LAYOUT_OBJECTS)/vars.sh && cd $(FLOW_HOME) && ECO_MEND=0 openroad -exit -no_splash -threads $(NUM_CORES) \
			$(CURDIR)/flow/eco.tcl -log $(LAYOUT_LOGS)/5_4_eco_report.log; \
	fi
	. $(LAYOUT_OBJECTS)/vars.sh && cd $(FLOW_HOME) && ECO_MEND=$(ECO_MEND) ECO_HOLD=$(ECO_HOLD) openroad -exit -no_splash -threads $(NUM_CORES) \
		$(CURDIR)/flow/eco.tcl -log $(LAYOUT_LOGS)/5_4_eco.log
	$(ORFS_LAYOUT) do-5_route.sdc

# The held route's wires come back as steps (flow/eco_wire.tcl): on a routed
# database every wire with a non-default rule, a quarter with patches and a
# spread of the rest must read back the same after a replay, and a replay
# with one point moved must not.
WIRE_ODB ?= $(FINAL_ODB)

eco-wire-check:
	WIRE_ODB=$(WIRE_ODB) FLOW_DIR=$(CURDIR)/flow $(CHECK_OPENROAD) tests/eco/wire_roundtrip.tcl -log $(LAYOUT_HOME)/reports/asap7/tbr_top/base/wire_roundtrip.log

gds:
	$(ORFS_LAYOUT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# CLOCK TREE AND SHARE CHECKS
# The checks read the flow's libraries and wire model through its vars.sh.
# The clock checks need the built tree, the share checks any database.
CTS_ODB := $(LAYOUT_RESULTS)/4_cts.odb
CLOCK_ODB ?= $(CTS_ODB)
CLOCK_SPEF ?=
# 1 times a globally routed CLOCK_ODB on its routes.
CLOCK_GLOBAL_ROUTE ?= 0
CHECK_OPENROAD = openroad -exit -no_splash -threads 2

.PHONY: flow-vars check-clock check-shares check-clock-skew check-gate-enable \
	check-gated-share check-slvt-share check-clock-rejects check-shares-rejects

flow-vars:
	$(ORFS) vars

check-clock: check-clock-skew check-gate-enable

check-shares: check-gated-share check-slvt-share

check-clock-skew: flow-vars
	. $(OBJECTS)/vars.sh && CHECK_ODB=$(CLOCK_ODB) CHECK_SPEF=$(CLOCK_SPEF) CHECK_GLOBAL_ROUTE=$(CLOCK_GLOBAL_ROUTE) $(CHECK_OPENROAD) scripts/clock_skew.tcl -log $(REPORTS)/clock_skew.log

check-gate-enable: flow-vars
	. $(OBJECTS)/vars.sh && CHECK_ODB=$(CLOCK_ODB) CHECK_SPEF=$(CLOCK_SPEF) $(CHECK_OPENROAD) scripts/gate_enable.tcl -log $(REPORTS)/gate_enable.log

SHARE_ODB ?= $(PLACED)

check-gated-share: flow-vars
	. $(OBJECTS)/vars.sh && CHECK_ODB=$(SHARE_ODB) $(CHECK_OPENROAD) scripts/gated_share.tcl -log $(REPORTS)/gated_share.log

check-slvt-share:
	CHECK_ODB=$(SHARE_ODB) $(CHECK_OPENROAD) scripts/slvt_share.tcl -log $(REPORTS)/slvt_share.log

# The clock checks must reject a database without a tree, and limits that
# the tree cannot meet.
check-clock-rejects: flow-vars
	. $(OBJECTS)/vars.sh && ! CHECK_ODB=$(PLACED) $(CHECK_OPENROAD) scripts/clock_skew.tcl > $(REPORTS)/clock_skew_placed.log
	grep "^FAIL clock tree  *no clock tree" $(REPORTS)/clock_skew_placed.log
	. $(OBJECTS)/vars.sh && ! CHECK_ODB=$(PLACED) $(CHECK_OPENROAD) scripts/gate_enable.tcl > $(REPORTS)/gate_enable_placed.log
	grep "^FAIL clock tree  *no clock tree" $(REPORTS)/gate_enable_placed.log
	. $(OBJECTS)/vars.sh && ! CLOCK_ARRIVAL_MIN=0 CLOCK_ARRIVAL_MAX=100 CHECK_ODB=$(CTS_ODB) \
		$(CHECK_OPENROAD) scripts/clock_skew.tcl > $(REPORTS)/clock_skew_tight.log
	grep "^FAIL insertion" $(REPORTS)/clock_skew_tight.log
	. $(OBJECTS)/vars.sh && ! GATE_SLACK_MIN=2000 CHECK_ODB=$(CTS_ODB) \
		$(CHECK_OPENROAD) scripts/gate_enable.tcl > $(REPORTS)/gate_enable_tight.log
	grep "^FAIL g_lane0 setup SS" $(REPORTS)/gate_enable_tight.log
	printf '%s\n' 'read_db $(CTS_ODB)' 'set block [ord::get_db_block]' \
		'set enable [[$$block findInst g_lane1.u_icg] findITerm ENA]' \
		'set clone [[$$block findInst g_lane0.u_icg_2] findITerm ENA]' \
		'$$clone disconnect' '$$clone connect [$$enable getNet]' \
		'write_db $(OBJECTS)/clone_enable.odb' | $(CHECK_OPENROAD) /dev/stdin
	. $(OBJECTS)/vars.sh && ! CHECK_ODB=$(OBJECTS)/clone_enable.odb \
		$(CHECK_OPENROAD) scripts/clock_skew.tcl > $(REPORTS)/clock_skew_clone.log
	grep "^FAIL gate g_lane0 .*no clone of g_lane0.u_icg" $(REPORTS)/clock_skew_clone.log

# The share checks must reject a limit that the placed design cannot meet,
# and a copy of the placed database with every other LVT cell moved to its
# SLVT twin.
check-shares-rejects: flow-vars
	. $(OBJECTS)/vars.sh && ! GATED_SHARE_MIN=99 CHECK_ODB=$(PLACED) \
		$(CHECK_OPENROAD) scripts/gated_share.tcl > $(REPORTS)/gated_share_tight.log
	grep "^FAIL gated share" $(REPORTS)/gated_share_tight.log
	printf '%s\n' 'read_db $(PLACED)' \
		'foreach inst [[ord::get_db_block] getInsts] {' \
		'  set name [[$$inst getMaster] getName]' \
		'  set twin [[ord::get_db] findMaster [regsub {_L$$} $$name _SL]]' \
		'  if {[string match *_L $$name] && $$twin ne "NULL" && [incr moved] % 2} {' \
		'    $$inst swapMaster $$twin' \
		'  }' \
		'}' \
		'write_db $(OBJECTS)/slvt_heavy.odb' | $(CHECK_OPENROAD) /dev/stdin
	! CHECK_ODB=$(OBJECTS)/slvt_heavy.odb $(CHECK_OPENROAD) scripts/slvt_share.tcl > $(REPORTS)/slvt_share_heavy.log
	grep "^FAIL SLVT share" $(REPORTS)/slvt_share_heavy.log

# WORST PATHS
# The twenty worst setup (slow) and hold (fast) endpoints of every clock, on
# the routed database with the signoff run's extracted parasitics per corner.
# Each corner is timed in a session of its own, as the signoff run times it.
PATHS_ODB ?= $(FINAL_ODB)
PATHS_SPEF_SLOW ?= build/signoff/parasitics/SS.spef
PATHS_SPEF_FAST ?= build/signoff/parasitics/FF.spef

.PHONY: worst-paths

worst-paths:
	$(ORFS_LAYOUT) vars
	. $(LAYOUT_OBJECTS)/vars.sh && PATHS_ODB=$(PATHS_ODB) PATHS_CORNER=slow PATHS_SPEF=$(PATHS_SPEF_SLOW) $(CHECK_OPENROAD) scripts/worst_paths.tcl -log $(LAYOUT_HOME)/reports/asap7/tbr_top/base/worst_paths_slow.log
	. $(LAYOUT_OBJECTS)/vars.sh && PATHS_ODB=$(PATHS_ODB) PATHS_CORNER=fast PATHS_SPEF=$(PATHS_SPEF_FAST) $(CHECK_OPENROAD) scripts/worst_paths.tcl -log $(LAYOUT_HOME)/reports/asap7/tbr_top/base/worst_paths_fast.log

# HAND-OFF VIEWS
# Every view comes from the routed database in LAYOUT_HOME and its extracted
# SPEF. Each corner's timing model is written in an OpenROAD session of its
# own, because with several corners loaded the fast model takes the slow
# clock-to-output. The kit has one set of extraction rules, so the SPEF of
# every corner is the same extraction.
FINAL_ODB := $(LAYOUT_RESULTS)/6_final.odb
FINAL_SPEF := $(LAYOUT_RESULTS)/6_final.spef
HANDOFF := build/handoff
VIEWS_WORK = $(HANDOFF)/work
VIEWS_VARS = $(VIEWS_WORK)/objects/asap7/tbr_top/base/vars.sh
VIEWS_OPENROAD = openroad -exit -no_splash -threads 2

# Kit libraries of each corner, from the platform settings
VIEWS_LIBS = export FLOW_HOME=$(FLOW_HOME) && . $(VIEWS_VARS) && \
	case $$corner in SS) libs="$$WC_NLDM_LIB_FILES" ;; TT) libs="$$TC_NLDM_LIB_FILES" ;; FF) libs="$$BC_NLDM_LIB_FILES" ;; esac && \
	export VIEWS_LIBS="$$libs $$ADDITIONAL_LIBS"

.PHONY: views views-check views-check-rejects signoff signoff-run signoff-post signoff-checks

views:
	rm -rf $(HANDOFF)
	mkdir -p $(VIEWS_WORK)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(VIEWS_WORK)) vars
	cp $(LAYOUT_RESULTS)/6_final.gds $(HANDOFF)/tbr_top.gds
	VIEWS_DIR=$(HANDOFF) VIEWS_ODB=$(FINAL_ODB) $(VIEWS_OPENROAD) flow/views/physical.tcl -log $(VIEWS_WORK)/physical.log
	for corner in SS TT FF; do \
		cp $(FINAL_SPEF) $(HANDOFF)/tbr_top_$$corner.spef && \
		( $(VIEWS_LIBS) && VIEWS_CORNER=$$corner VIEWS_SDC=constraints/func.sdc VIEWS_ODB=$(FINAL_ODB) VIEWS_SPEF=$(FINAL_SPEF) \
			VIEWS_DIR=$(HANDOFF) VIEWS_WORK=$(VIEWS_WORK) \
			$(VIEWS_OPENROAD) flow/views/timing_model.tcl -log $(VIEWS_WORK)/model_$$corner.log ) || exit 1; \
	done
	for mode in func shift; do for corner in SS TT FF; do \
		( $(VIEWS_LIBS) && VIEWS_CORNER=$$corner VIEWS_SDC=constraints/$$mode.sdc VIEWS_ODB=$(FINAL_ODB) VIEWS_SPEF=$(FINAL_SPEF) \
			VIEWS_DIR=$(HANDOFF) VIEWS_WORK=$(VIEWS_WORK) \
			$(VIEWS_OPENROAD) flow/views/port_sdc.tcl -log $(VIEWS_WORK)/sdc_$${mode}_$$corner.log ) || exit 1; \
	done; done

# Each view is read back by the tool that uses it (flow/views/check.sh), and
# each corner's models are timed as a black box against the flat netlist
# with its SPEF under the same constraints. The port slack of the box may be
# at most 10 ps optimistic, half the 20 ps setup and hold margin that the
# flow repairs to, and at most 20 ps pessimistic.
VIEWS_OPTIMISM_LIMIT ?= 10
VIEWS_PESSIMISM_LIMIT ?= 20
VIEWS_CHECK = FLOW_HOME=$(FLOW_HOME) VIEWS_VARS=$(VIEWS_VARS) \
	VIEWS_OPTIMISM_LIMIT=$(VIEWS_OPTIMISM_LIMIT) VIEWS_PESSIMISM_LIMIT=$(VIEWS_PESSIMISM_LIMIT) flow/views/check.sh

views-check:
	$(VIEWS_CHECK) $(HANDOFF) $(VIEWS_WORK)/check

# The check must reject a copy of the views with the FF model cut short and
# with M7 closed over the corridors in the abstract, and the port slack of
# the last views-check against limits that no model meets (-1 ps).
VIEWS_BAD = $(VIEWS_WORK)/bad

views-check-rejects:
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)
	for view in $(HANDOFF)/tbr_top*; do ln -s $$(realpath $$view) $(VIEWS_BAD)/; done
	rm $(VIEWS_BAD)/tbr_top_FF.lib $(VIEWS_BAD)/tbr_top.lef
	head -c 100000 $(HANDOFF)/tbr_top_FF.lib > $(VIEWS_BAD)/tbr_top_FF.lib
	awk '/^  SIZE/ {width = $$2; height = $$4} /^  OBS/ {obstructions = 1} \
		obstructions && /LAYER M7 ;/ {print; print "      RECT 0.000 0.000 " width " " height " ;"; closed = 1; next} \
		closed && /RECT/ {next} /LAYER/ {closed = 0} {print}' $(HANDOFF)/tbr_top.lef > $(VIEWS_BAD)/tbr_top.lef
	! VIEWS_CHECK_STEPS="physical FF" $(VIEWS_CHECK) $(VIEWS_BAD) $(VIEWS_BAD)/check > $(VIEWS_BAD)/check.log
	grep "^FAIL LEF M7 corridors" $(VIEWS_BAD)/check.log
	grep "^FAIL FF box" $(VIEWS_BAD)/check.log
	! tclsh flow/views/compare.tcl SS $(VIEWS_WORK)/check/SS_flat.tsv $(VIEWS_WORK)/check/SS_box.tsv -1 -1 \
		$(HANDOFF)/tbr_top.func.SS.sdc > $(VIEWS_BAD)/limits.log
	grep "^FAIL SS setup" $(VIEWS_BAD)/limits.log

# SIGN-OFF
# From a clean checkout: synthesis to GDS, then side by side the whole
# signoff run and, on the routed database, the views followed by the
# project's own checks. Every check runs even when one before it fails.
signoff:
	$(MAKE) place
	$(MAKE) cts
	$(MAKE) grt
	$(MAKE) route
	$(MAKE) eco
	$(MAKE) gds
	$(MAKE) -j2 --keep-going signoff-run signoff-post

signoff-post:
	$(MAKE) views
	$(MAKE) --keep-going signoff-checks

# SIGNOFF_FLAGS=--record renews runs/signoff.csv, against which the record
# check compares the main figures.
SIGNOFF_FLAGS ?=

signoff-run:
	$(SIGNOFF) --out build/signoff $(SIGNOFF_FLAGS)

signoff-checks:
	$(MAKE) --keep-going CLOCK_ODB=$(FINAL_ODB) CLOCK_SPEF=$(FINAL_SPEF) SHARE_ODB=$(FINAL_ODB) SCAN_ODB=$(FINAL_ODB) SCAN_CAPTURE_ODB=$(FINAL_ODB) ROUTED_ODB=$(FINAL_ODB) \
		check-clock check-shares check-floorplan four-state scan-shift scan-capture views-check

# ANALYSES
# Size per unit, the trunk's wire and the M7 corridors, global-route usage
# over the crossbar and the staging channels, and the workload's power with
# static IR. Each reads the standard layout folder unless ANALYSIS_LAYOUT
# names another, and writes its excerpt to build/analysis/ANALYSIS_RUN.
ANALYSIS_HOME := $(CURDIR)/build/analysis
ANALYSIS_RUN ?= latest
ANALYSIS_LAYOUT ?= $(LAYOUT_HOME)
ANALYSIS_RESULTS = $(ANALYSIS_LAYOUT)/results/asap7/tbr_top/base
ANALYSIS_LOGS = $(ANALYSIS_LAYOUT)/logs/asap7/tbr_top/base
ANALYSIS_OUT = $(ANALYSIS_HOME)/$(ANALYSIS_RUN)
ANALYSIS_VARS := $(ANALYSIS_HOME)/flow/objects/asap7/tbr_top/base/vars.sh
ANALYSIS_OPENROAD = openroad -exit -no_splash -threads 2
CONGESTION_PNG ?= doc/congestion.png
# Supply of the kit's typical libraries, the corner of the power figures.
ANALYSIS_SUPPLY ?= 0.70

.PHONY: analyses analyses-rejects analysis-vars unit-size trunk-wire trunk-rc output-buffers trunk-wire-rejects congestion \
	workload-activity power power-rejects

analyses: unit-size trunk-wire congestion power

analysis-vars:
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ANALYSIS_HOME)/flow \
		NUM_CORES=2 DONT_USE_CELLS="$(DONT_USE)" vars

# The flow's own synthesis with the hierarchy kept, counted per unit beside
# the plan's estimates and the flat netlist in build/flow.
UNIT_SIZE_REPORTS := $(ANALYSIS_HOME)/synth/reports/asap7/tbr_top/base

unit-size:
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ANALYSIS_HOME)/synth \
		NUM_CORES=2 DONT_USE_CELLS="$(SYNTH_DONT_USE)" SYNTH_SCRIPT=$(CURDIR)/scripts/analysis/unit_size.tcl do-yosys
	$(PYTHON_EXE) scripts/analysis/unit_size.py $(UNIT_SIZE_REPORTS)/unit_size_stat.json doc/plan.rst \
		$(REPORTS)/synth_stat.txt $(RESULTS)/1_2_yosys.v > $(ANALYSIS_HOME)/unit_size.rst
	cat $(ANALYSIS_HOME)/unit_size.rst

trunk-wire:
	mkdir -p $(ANALYSIS_OUT)
	ANALYSIS_ODB=$(ANALYSIS_RESULTS)/6_final.odb ANALYSIS_REPORT=$(ANALYSIS_OUT)/trunk_wire.txt ANALYSIS_RUN=$(ANALYSIS_RUN) \
		$(ANALYSIS_OPENROAD) scripts/analysis/trunk_wire.tcl -log $(ANALYSIS_OUT)/trunk_wire.log

# Each output's driving cell and its distance from the pin, and the views'
# setup optimism per output against it (views-check's tables of the last
# views-check run).
output-buffers:
	mkdir -p $(ANALYSIS_OUT)
	ANALYSIS_ODB=$(ANALYSIS_RESULTS)/6_final.odb ANALYSIS_REPORT=$(ANALYSIS_OUT)/output_buffers.tsv \
		$(ANALYSIS_OPENROAD) scripts/analysis/output_buffers.tcl -log $(ANALYSIS_OUT)/output_buffers.log
	$(PYTHON_EXE) scripts/analysis/model_optimism.py $(VIEWS_WORK)/check $(ANALYSIS_OUT)/output_buffers.tsv \
		| tee $(ANALYSIS_OUT)/model_optimism.txt

# The trunk rule's wire as the kit's extraction rules price it, on a copy of
# the placed database (flow/post_cts.tcl prices the trunk with it).
trunk-rc:
	mkdir -p $(ANALYSIS_OUT)
	PROBE_ODB=$(ANALYSIS_RESULTS)/3_place.odb PROBE_DIR=$(ANALYSIS_OUT) RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
		$(ANALYSIS_OPENROAD) scripts/analysis/trunk_rc.tcl -log $(ANALYSIS_OUT)/trunk_rc.log
	grep -E "^M[67] " $(ANALYSIS_OUT)/trunk_rc.log > $(ANALYSIS_OUT)/trunk_rc.txt
	test "$$(wc -l < $(ANALYSIS_OUT)/trunk_rc.txt)" -eq 4

# The corridor part must fail on a copy of the routed database with one M7
# wire down the first corridor, and the trunk's share on a copy whose trunk
# nets each run one M4 segment.
trunk-wire-rejects:
	mkdir -p $(ANALYSIS_HOME)/rejects
	IN_ODB=$(ANALYSIS_RESULTS)/6_final.odb OUT_ODB=$(ANALYSIS_HOME)/rejects/corridor_probe.odb \
		$(ANALYSIS_OPENROAD) tests/floorplan/corridor_probe.tcl
	! ANALYSIS_ODB=$(ANALYSIS_HOME)/rejects/corridor_probe.odb ANALYSIS_REPORT=$(ANALYSIS_HOME)/rejects/trunk_wire.txt \
		ANALYSIS_RUN=probe $(ANALYSIS_OPENROAD) scripts/analysis/trunk_wire.tcl > $(ANALYSIS_HOME)/rejects/trunk_wire.log
	grep "^corridor 0 .* [1-9][0-9]* *0 *0 *0$$" $(ANALYSIS_HOME)/rejects/trunk_wire.txt
	IN_ODB=$(ANALYSIS_RESULTS)/6_final.odb OUT_ODB=$(ANALYSIS_HOME)/rejects/trunk_probe.odb \
		$(ANALYSIS_OPENROAD) tests/floorplan/trunk_probe.tcl
	! ANALYSIS_ODB=$(ANALYSIS_HOME)/rejects/trunk_probe.odb ANALYSIS_REPORT=$(ANALYSIS_HOME)/rejects/trunk_share.txt \
		ANALYSIS_RUN=probe $(ANALYSIS_OPENROAD) scripts/analysis/trunk_wire.tcl > $(ANALYSIS_HOME)/rejects/trunk_share.log
	grep "^FAIL trunk: M6 and M7 carry 0.0%" $(ANALYSIS_HOME)/rejects/trunk_share.txt

# Usage is counted from the run's own guides against the tracks that supply
# wires, macros and blockages leave, and set beside the router's totals.
congestion:
	mkdir -p $(ANALYSIS_OUT)
	ANALYSIS_ODB=$(ANALYSIS_RESULTS)/5_1_grt.odb ANALYSIS_GEOMETRY=$(ANALYSIS_OUT)/route_geometry.txt \
		$(ANALYSIS_OPENROAD) scripts/analysis/route_geometry.tcl -log $(ANALYSIS_OUT)/route_geometry.log
	$(PYTHON_EXE) scripts/analysis/congestion.py $(ANALYSIS_OUT)/route_geometry.txt $(ANALYSIS_RESULTS)/route.guide \
		flow/global_route.tcl $(ANALYSIS_LOGS)/5_1_grt.log $(ANALYSIS_OUT)/congestion.txt $(CONGESTION_PNG) $(ANALYSIS_RUN)

# The bench's workload on the RTL gives the activity; the flops of the routed
# netlist keep their RTL names.
workload-activity:
	scripts/analysis/activity.sh $(ANALYSIS_HOME)/activity workload
	$(PYTHON_EXE) scripts/analysis/saif_table.py $(ANALYSIS_HOME)/activity/activity.saif \
		$(ANALYSIS_HOME)/activity/activity.txt tbr_tb.dut

POWER_ENV = ANALYSIS_ODB=$(ANALYSIS_RESULTS)/6_final.odb ANALYSIS_SDC=$(ANALYSIS_RESULTS)/6_final.sdc \
	ANALYSIS_SPEF=$(ANALYSIS_RESULTS)/6_final.spef ANALYSIS_RUN=$(ANALYSIS_RUN) \
	ANALYSIS_LIMITS=signoff/tbr.limits.toml ANALYSIS_SUPPLY=$(ANALYSIS_SUPPLY)

power: analysis-vars workload-activity
	mkdir -p $(ANALYSIS_OUT)
	export FLOW_HOME=$(FLOW_HOME) && . $(ANALYSIS_VARS) && $(POWER_ENV) ANALYSIS_ACTIVITY=$(ANALYSIS_HOME)/activity/activity.txt \
		ANALYSIS_REPORT=$(ANALYSIS_OUT)/power.txt \
		$(ANALYSIS_OPENROAD) scripts/analysis/power.tcl -log $(ANALYSIS_OUT)/power.log

# The power run must fail when the activity does not name the routed flops,
# here a table taken one level too deep in the bench.
power-rejects: analysis-vars workload-activity
	mkdir -p $(ANALYSIS_HOME)/rejects
	$(PYTHON_EXE) scripts/analysis/saif_table.py $(ANALYSIS_HOME)/activity/activity.saif \
		$(ANALYSIS_HOME)/rejects/activity_lane0.txt tbr_tb.dut.u_lane0
	export FLOW_HOME=$(FLOW_HOME) && . $(ANALYSIS_VARS) && ! $(POWER_ENV) ANALYSIS_ACTIVITY=$(ANALYSIS_HOME)/rejects/activity_lane0.txt \
		ANALYSIS_REPORT=$(ANALYSIS_HOME)/rejects/power.txt \
		$(ANALYSIS_OPENROAD) scripts/analysis/power.tcl > $(ANALYSIS_HOME)/rejects/power.log
	grep "^ERROR activity found for [0-9]* of [0-9]* flops" $(ANALYSIS_HOME)/rejects/power.log

analyses-rejects: trunk-wire-rejects power-rejects

# RTL AND NETLIST IN LOCKSTEP
# The bench's cases drive the RTL, a twin of it and a netlist side by side,
# and every output is compared on every clock edge with scan held off. The
# synthesised netlist runs from three random starts, and the routed one,
# which simulates about eight times slower, from one.
LOCKSTEP_SYNTH ?= $(RESULTS)/1_2_yosys.v
LOCKSTEP_ROUTED ?= $(LAYOUT_RESULTS)/6_final.v
LOCKSTEP_HOME := build/lockstep
LOCKSTEP_ENV = FLOW_HOME=$(FLOW_HOME) LOCKSTEP_JOBS=2

.PHONY: lockstep lockstep-rejects

lockstep:
	status=0; \
	$(LOCKSTEP_ENV) LOCKSTEP_SEEDS=3 tb/lockstep/lockstep.sh $(LOCKSTEP_SYNTH) $(LOCKSTEP_HOME)/synthesised || status=1; \
	$(LOCKSTEP_ENV) LOCKSTEP_SEEDS=1 tb/lockstep/lockstep.sh $(LOCKSTEP_ROUTED) $(LOCKSTEP_HOME)/routed || status=1; \
	exit $$status

# The check must fail on a copy of the synthesised netlist in which the
# inverter that drives phy0_tx_last is a buffer.
lockstep-rejects:
	$(LOCKSTEP_ENV) LOCKSTEP_SEEDS=1 tb/lockstep/lockstep.sh --rejects $(LOCKSTEP_SYNTH) $(LOCKSTEP_HOME)/rejects formats
