# Salekhard-TBR

Salekhard-TBR is the trigger-based uplink responder of a Wi-Fi 7 client chip. On
each of three MLO links it parses the Basic Trigger that the PHY receives, finds
our User Info, plans the HE TB PPDU's length and transmit power, and streams an
A-MPDU of queued MPDUs to the PHY within SIFS, at one word per clk_phy cycle. It
reads descriptors and payload over an AXI4 read port into four descriptor caches
and four staging banks, reports every MPDU to the host queue manager, and is
configured over a register ring. The block is `tbr_top`, flat, in ASAP7 at
1.0 GHz, built with OpenROAD-flow-scripts and our own Tcl hooks.

![Routed tbr_top, run r12: staging banks in the middle, descriptor caches east, M6 straps and wires over the banks, M7 corridors free](doc/layout_routed.png)

The routed picture is the flow's own image from its final report
(`make picture-routed`); doc/trunk_routed.png shows the clk_core trunk by
layer (`make picture-trunk`), and doc/layout_placed.png the placement
(`make picture`). Releases and their clean builds are in doc/release.rst,
every run in runs/index.rst.

## Targets and results

The release is 1.0, commit 7ff7b86 (doc/release.rst): its clean build, run
r13, `make signoff NUM_CORES=12` from a fresh clone, ended **SIGNOFF PASS**
(28 passed) in modes `func` and `shift` with every own check passing, and
`signoff run --release` on that build passed too. The figures below are that
build's (run r12's layout, equal to r13's) unless a row says otherwise; s12
is the signoff run on r12. Main now holds the clk_core trunk on M6 and M7
(runs r15 and r16, commit b519f95 and after) and a tree calibrated to land
in its window by itself (commit 92d5420, runs r17 and r18); its clean
build, r18, met the window before any mend but was stopped in its ECO stage
before the signoff run, so it is not a release (doc/release.rst,
Toward release 1.1).

| target | required | measured | run, commit |
|---|---|---|---|
| clk_core setup at SS | 1.0 GHz, slack >= 0 | met in both modes, extracted (+18.5 ps) | s12 (r12, 510b651; r13, 7ff7b86) |
| clk_fab / clk_phy / clk_ring setup at SS | 800 / 320 / 100 MHz | met | s12 (r12, 510b651; r13, 7ff7b86) |
| hold at FF and SS | slack >= 0 | met in both modes (+9.3 ps at FF, +9.1 ps at SS) | s12 (r12, 510b651; r13, 7ff7b86) |
| slew | Liberty and SDC limits | met in both modes at every corner (worst 291.0 ps at SS, 270.6 ps at FF, against 320 ps); r11's net10817 split by the ECO stage | s12 (r12, 510b651; r13, 7ff7b86) |
| word rate to the PHY | 1 word per clk_phy cycle | 1.0 | bench, s12 |
| TXVECTOR after end of trigger | at most 2,000 core cycles | 131 | bench, s12 |
| first word after grant | at most 8 core cycles | assertion in the lane, never fired | bench, s12 |
| placed cells | about 50,000 | 84,175 synthesised standard cells (13,084 flops); 12,631 um2 of cell area | r11 (fefa6c2), s12 |
| core outline | 3:2 at 53% | 227.772 x 152.010 um, 52.82%, frozen | r11, fefa6c2 |
| M7 corridors | at least a third of the width, no block metal | 34.1%, no block shape and no routed shape on M7 in them | r12, 510b651 |
| clk_core trunk on M6 and M7 | the plan's layers | release: 14.0% of the trunk's wire (r12); main: 97.6% of the trunk's 614.5 um, routed, and the corridors free (r16, b519f95; release 1.1 not yet built through) | r12; r16 |
| clk_core insertion and skew | 350 ps and 80 ps, every sink 270 to 350 ps | release: met, 329.9 ps, skew 50.1 ps, all 10,099 sinks between 279.8 and 329.9 ps (routed, own check with SPEF; r12); main: met by the tree before any mend, 278.1 to 345.7 ps, skew 67.7 ps, at the ECO stage's report pass (r18, 92d5420) | r12, 510b651; r18 |
| clk_core flops behind regional gates | at least 85% | 96.9% (9,779 of 10,091) | r12, 510b651 |
| gate enable setup and hold, SS and FF | met, no exceptions | 32 of 32 met (7 gates and 1 clone), least 178.8 ps (`g_config` hold at FF, routed, SPEF) | r12, 510b651 |
| SLVT share | at most 25% | 1.50% (1,373 of 91,597) | r12, 510b651 |
| clock slew at TT | 60 ps | met (55.6 ps) | s12 (r12, 510b651; r13, 7ff7b86) |
| global route overflow | none | none | r11, fefa6c2 |
| detailed route | no marker | 0 after seven passes (r11, 2 h 21 min at 12 threads; r13, the same passes, 1 h 37 min), and 0 after the ECO stage's route of 8 nets (r12, 1 h 33 min; r13, 1 h 0 min) | r11, r12, r13 |
| static IR drop | within 3% per rail | pass at 62.8 mW (workload, TT), worst 2.05% | s12 (r12, 510b651; r13, 7ff7b86) |
| DRC and LVS of the GDS | clean | DRC: no judged marker in the 77 windows the deck drew (r11's V1.S.2 marker routed away by the ECO stage), LVS 7 of 7 (metal traced to the cells' pins, no device extraction on this kit) | s12 (r12, 510b651; r13, 7ff7b86) |
| RTL against netlist | every output and register | `rtl` passes (7 of 7; 86 of 40,854 points rest on random cycles) | s12 (r12, 510b651; r13, 7ff7b86) |
| coverage | 90% lines and branches | 97.6% and 95.3% | s12 (r12, 510b651; r13, 7ff7b86) |
| mutants | 85% (all), 70% (control) | 86.7% (26 of 30) and 80.0% (16 of 20) | s12 (r12, 510b651; r13, 7ff7b86) |

## What is closed and what is open

Closed (release 1.0, runs r12 and r13): the specification, the review
table, the Murphi models, the reference model and bench, the full RTL,
constraints for `func` and `shift`, coverage and mutants in CI, the flow from
synthesis to GDS with floorplan, grid, pins, macros, scan, the planned
clk_core trunk with its seven regional gates, detailed route, the ECO stage,
the clock window, four-state reset, scan shift and capture, the hand-off
views and their read-back, the analyses (doc/analyses.rst), lockstep on r12's
netlists, and `make signoff` from a clean checkout with SIGNOFF PASS.

Closed on main, after the release: the trunk's ten nets routed alone on M6
and M7 and kept in the design's global route, 97.6% of the routed trunk on
M6 and M7 (r16; `make trunk-wire` judges at least 90%); the clock window by
construction: the padding and the global route's window step read clock
wires calibrated against extraction and the step pads early leaves, and in
r18 every sink lay inside 270 to 350 ps at the ECO stage's report pass,
before any mend (278.1 to 345.7 ps; global-route estimate within -9.2 to
+17.6 ps of extraction, records r17 and r18; not yet signed off).

Open:

* Release 1.1: r18, the clean build of 92d5420, reached the ECO stage.
  Its clock window mend, a guard 5 ps inside the window, resized one
  buffer that the window did not need (8 sinks between 345 and 350 ps),
  and the route of the five g_lane0 clock nets that followed held 6
  markers from its 3rd to its 16th pass when the run was stopped (02:36 UTC) to land within the session; fill, GDS,
  the signoff run, the own checks and `--release` have not run on the new
  layout. Before the ECO: setup +6.8 ps, hold +2.4 ps, no slew pin, no
  router marker.
* The ECO stage's default route passes over every tile and moved 152 other
  nets in r12 and r13; the held route (`ECO_HOLD=1`, r14) failed signoff's
  corner spacing with held neighbours.
* Size: 84,175 synthesised standard cells against about 50,000 (s12).
* Four surviving mutants (doc/verification.rst).
* Congestion analysis not rerun since r11's global route.

## Using it

The tools this project needs are on the machine: `signoff` (the sign-off, read
`signoff help`), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys,
Verilator, Icarus Verilog, KLayout's Python module, and Debian's `rumur` for the
models.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, flow through global placement, early sign-off, four-state simulation, floorplan check, the 16-bit index wrap and held-TXVECTOR reset runs and the reject cases |
| `make signoff` | from a clean checkout: synthesis to GDS, then side by side the whole `signoff run` in both modes and the hand-off views followed by the project's own checks on the routed database |
| `make bench` | `signoff run --only lock,design,bench` |
| `make function` | bench, coverage and mutants |
| `make place` | synthesis, floorplan, grid and global placement into build/flow |
| `make cts grt route eco gds` | clock tree, global route, detailed route, the ECO stage (`ECO_MEND=2`, the default: a report pass that extracts, then threshold swaps, the clock window mend, slew splits, the signoff markers listed in flow/eco_markers.txt and a route of the touched nets; `ECO_MEND=1` swaps only; `ECO_HOLD=1` routes the touched nets in a session of their own with every other wire held, flow/eco_hold.tcl; see flow/eco.tcl), fill and GDS in build/flow_cts, each from the database the one before saved |
| `make eco-wire-check` | the held route's wire hand-back on a routed database (`WIRE_ODB=`): 400 wires replayed and read back equal, and a moved point seen |
| `scripts/gds_compare.py A.gds B.gds` | two GDS files compared record by record with the library and cell dates left out |
| `make views` | GDS, DEF, LEF abstract, Liberty per corner, netlists, SPEF, port SDC per mode and corner, and scan chains into build/handoff |
| `make views-check` | each view read back by OpenROAD or OpenSTA, and the block timed as a black box against the flat run |
| `make check-floorplan` | floorplan, pin, corridor and scan-chain rules; with `ROUTED_ODB=` also the routed corridors |
| `make check-clock check-shares` | insertion and skew per region, gate-enable slack, gated and SLVT shares |
| `make four-state` | four-state reset simulation in Icarus |
| `make scan-shift` | a pattern through every scan chain of a netlist written from a database (`SCAN_ODB=`) |
| `make scan-capture` | load, one capture edge per clock and unload on the routed netlist, each bit against the netlist's own next state |
| `make lockstep` | the RTL and the synthesised and routed netlists side by side over the bench cases, every output compared every cycle |
| `make bench-wrap bench-txvector-reset` | the bench runs outside the sign-off bench: the 16-bit index wrap, and a TXVECTOR held through a clk_core reset |
| `make worst-paths` | the twenty worst setup (slow corner) and hold (fast corner) endpoints per clock on the routed database, one corner a session |
| `make picture-trunk` | the routed clk_core trunk by layer (doc/trunk_routed.png) |
| `make trunk-rc` | the trunk rule's wire as the kit's extraction prices it |
| `make unit-size analyses` | synthesised size per unit, trunk wire, crossbar congestion and power per domain (doc/analyses.rst) |
| `make model` | the two Murphi models (outside CI) |
| `make picture` | the placed picture (doc/layout_placed.png) |
| `make picture-routed` | the routed picture above, from the flow's final report |
| `python3 model/tbr_model.py` | regenerates the bench cases in tests/cases |

Each own check has a reject case (`make check-floorplan-rejects
check-corridors-rejects four-state-rejects scan-shift-rejects
scan-capture-rejects check-clock-rejects check-shares-rejects
views-check-rejects lockstep-rejects bench-own-rejects analyses-rejects`) in
which it must fail. CI runs
`.ci/run`, which installs what is missing and calls `make ci`. `build/` holds
every result and is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the bench and simulation models of the kit cell and macros |
| model/ | the reference model and the Murphi models |
| tests/cases/ | bench cases written by the reference model |
| tests/ | four-state, scan shift and floorplan test benches and probes |
| constraints/ | func.sdc and shift.sdc |
| flow/ | ORFS settings and hooks |
| scripts/ | the project's own checks and helpers of the flow |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | plan, interface, unit interfaces, review, models, verification |
| runs/ | the table of runs and their records |
