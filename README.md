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

The picture is the flow's own routed image from its final report on run r12,
scaled by `make picture-routed`. The placed picture of run r05
(doc/layout_placed.png) is made by `make picture` (scripts/layout_picture.py).

## Targets and results

Figures come from run r12 (record runs/r12_eco.rst), and run r13 (record
runs/r13_release.rst) gives every one of them again from a clean checkout:
`make signoff NUM_CORES=12` in a fresh clone of commit 7ff7b86, the release
commit of release 1.0 (doc/release.rst), with build/ a link to an empty
folder, ran from 00:08 to 05:16 UTC on 2026-12-22 (5 h 08 min) and ended
**SIGNOFF PASS** (28 passed; lock, frozen, antenna, rebuilt, levels and faults
have nothing to judge) in modes `func` and `shift`, with every own check
passing on the routed database (clock window, insertion and skew, gated
share, every gate enable at SS and FF, SLVT share, floorplan and M7
corridors, four-state reset, scan shift and scan capture through all eight
chains, and the views' read-back). r13's databases through detailed route
equal r11's byte for byte and its final database equals r12's, so the table's
s12 figures are r13's too. r12 took r11's databases (`make signoff` in a
clean clone of commit fefa6c2) through the ECO stage with its routing mend,
fill, GDS, the whole signoff run `s12`, the hand-off views and the own checks
with the flow of commit 510b651. RTL freeze is declared at commit fefa6c2,
with the outline set in flow/config.mk at commit 8f11b62: die 232.092 x
156.330 um (36,282.9 um2), core 227.772 x 152.010 um (34,623.6 um2).
`signoff run --release` on r12's build (commit ad93181) ended **SIGNOFF PASS**
(28 passed), and on r13's own build it ended **SIGNOFF PASS** again (28
passed, 05:19 to 05:49 UTC). The design is one level, so flat timing across
a hierarchy does not apply. Commits after 7ff7b86 change reports, records and
the ECO stage: an optional held route (`ECO_HOLD=1`, off by default; run
r14) and, with the default, only the stage's report and the name of its
mended SPEF, so `make signoff` builds r13's layout.

| target | required | measured | source |
|---|---|---|---|
| clk_core setup at SS | 1.0 GHz, slack >= 0 | met in both modes, extracted (+18.5 ps) | s12 |
| clk_fab / clk_phy / clk_ring setup at SS | 800 / 320 / 100 MHz | met | s12 |
| hold at FF and SS | slack >= 0 | met in both modes (+9.3 ps at FF, +9.1 ps at SS) | s12 |
| slew | Liberty and SDC limits | met in both modes at every corner (worst 291.0 ps at SS, 270.6 ps at FF, against 320 ps); r11's net10817 split by the ECO stage | s12 |
| word rate to the PHY | 1 word per clk_phy cycle | 1.0 | bench, s12 |
| TXVECTOR after end of trigger | at most 2,000 core cycles | 131 | bench, s12 |
| first word after grant | at most 8 core cycles | assertion in the lane, never fired | bench, s12 |
| placed cells | about 50,000 | 84,175 synthesised standard cells (13,084 flops); 12,631 um2 of cell area | r11, s12 |
| core outline | 3:2 at 53% | 227.772 x 152.010 um, 52.82%, frozen | r11 |
| M7 corridors | at least a third of the width, no block metal | 34.1%, no block shape and no routed shape on M7 in them | r12 |
| clk_core insertion and skew | 350 ps and 80 ps, every sink 270 to 350 ps | met: 329.9 ps, skew 50.1 ps, all 10,099 sinks between 279.8 and 329.9 ps (routed, own check with SPEF) | r12 |
| clk_core flops behind regional gates | at least 85% | 96.9% (9,779 of 10,091) | r12 |
| gate enable setup and hold, SS and FF | met, no exceptions | 32 of 32 met (7 gates and 1 clone), least 178.8 ps (`g_config` hold at FF, routed, SPEF) | r12 |
| SLVT share | at most 25% | 1.50% (1,373 of 91,597) | r12 |
| clock slew at TT | 60 ps | met (55.6 ps) | s12 |
| global route overflow | none | none | r11 |
| detailed route | no marker | 0 after seven passes (r11, 2 h 21 min at 12 threads; r13, the same passes, 1 h 37 min), and 0 after the ECO stage's route of 8 nets (r12, 1 h 33 min; r13, 1 h 0 min) | r11, r12, r13 |
| static IR drop | within 3% per rail | pass at 62.8 mW (workload, TT), worst 2.05% | s12 |
| DRC and LVS of the GDS | clean | DRC: no judged marker in the 77 windows the deck drew (r11's V1.S.2 marker routed away by the ECO stage), LVS 7 of 7 (metal traced to the cells' pins, no device extraction on this kit) | s12 |
| RTL against netlist | every output and register | `rtl` passes (7 of 7; 86 of 40,854 points rest on random cycles) | s12 |
| coverage | 90% lines and branches | 97.6% and 95.3% | s12 |
| mutants | 85% (all), 70% (control) | 86.7% (26 of 30) and 80.0% (16 of 20) | s12 |

## What is closed and what is open

Closed: `make signoff` from a clean checkout at the release commit (run r13,
SIGNOFF PASS, every own check passing), the specification (doc/plan.rst,
doc/interface.rst, doc/units.rst), the
review table (doc/design_review.rst), the Murphi models of the ordering protocol
(doc/models.rst), the reference model and the bench with its held-word checks
on every output, the whole RTL at full size, constraints for `func` and
`shift`, coverage and mutants in CI, the flow from synthesis to GDS with its
floorplan, grid, pins, macros on the M4 track grid, scan swap and stitch, the
planned clk_core trunk with its seven regional gates (and clones of a gate
beside a far part), detailed route, the ECO stage with its routing mend, the
clock window, the four-state reset simulation, scan shift and scan capture
through all eight chains of the routed netlist, the 16-bit index wrap and the
held-TXVECTOR reset run (both in CI), the hand-off views with their
read-back (all 29 rows of `make views-check` pass on r12, with the port SDC
now folded per corner), and the analyses of the trunk, the crossbar's
congestion and the power per domain (doc/analyses.rst).
In s12 these checks pass: design, bench, coverage, mutants, gatesim (24 of 24), size, equiv, rtl, structure, crossings, placement, macros, grid, routing, lvs, power, ir, corners, parasitics, slack, clocks, sdc, constrained, exceptions, goals and record, and electrical and drc apart from the three pending rows, which found nothing left to excuse and were removed; lock, frozen, antenna, rebuilt, levels and faults have nothing to judge (in the clone lock had no reference outside the repository to compare the locked limits with; `signoff lock` in the working copy passes). In r13's signoff run, on the clean build, every one of the 28 checks with something to judge passes, with no pending row.

Fixed since s11/r11, each at its cause (record r12_eco):

* Clock window: 127 sinks over 350 ps (worst 356.2 ps) to none (279.8 to
  329.9 ps, skew 76.7 to 50.1 ps). The late sinks all hung below the level-1
  net `clknet_1_0__leaf_clk_lane0_part1`, 131 um on M4 and M5 to twelve leaf
  buffers, one 40 um from the rest, which took 69.4 ps where the tree's
  estimate gave 46.3 ps. The ECO stage now gives the buffers on a late path
  below its gate the next drive strength and routes their nets again.
* Slew: 12 pins over 320 ps at FF (worst 334.7 ps) to none (worst 270.6 ps
  at FF). `repair_design` on the routed database had no estimated parasitics
  and changed nothing; the ECO stage now splits a buffered net whose driver
  has no faster twin, and net10817's far 22 loads took a twin BUFx10.
* DRC: one V1.S.2 marker to none. The router's V1 cut on `g_fill.u_icg/CLK`
  stood 18 nm from a V1 cut inside the ICGx8DC cell, which the router does
  not model; the ECO stage routes `clk_tap_fill` again around a V1 keep-out
  over the marker listed in flow/eco_markers.txt.
* Hand-off SDC: outputs' hold at FF under the SDC folded at SS read down to
  -9.5 ps; folded per corner, the least is +41.7 ps (views r12).

Open:

* The trunk routes mostly on M4 and M5: M6 and M7 carry 14.0% of its wire in
  r12 (doc/analyses.rst). Holding the trunk alone to M6 and M7 needs a
  per-net layer range, which the global router does not offer
  (`set_routing_layers -clock` holds every non-leaf clock net, and
  overflowed the corridors in r07a). The tree's padding still counts on a
  trunk gain that comes from those layers; where it does not come, the ECO
  stage's clock window mend now closes the gap. The ECO stage's held route
  (below) would allow a route of the trunk's nets alone, on M6 and M7, with
  every other wire held; that has not been tried.
* The ECO stage's default route, in the stage's own session, passes over
  every tile even for a few nets (1 h 0 min at 12 threads in r13) and moved
  152 nets besides the eight it was given, among them five gate nets of the
  trunk. The held route (`ECO_HOLD=1`, flow/eco_hold.tcl) routes the touched
  nets in a session of their own with every other wire held as fixed metal:
  on r11's database (run r14) it routed 14 nets (the 8 and 6 whose wires
  the incremental global route had dropped) in 16 min, changed no other
  net and left no router marker, with setup, hold, slew and the clock
  window met. Signoff's routing check then failed it: nine corner-spacing
  markers between rerouted nets and held neighbours (three of them also
  M3.S.6 markers of the DRC deck), which the router does not appear to
  check against special wiring, and one net on M8, since the session from
  the DEF had no layers set (now given, not yet run). It
  stays off by default until a whole signoff run and a clean `make signoff`
  have judged a layout routed so.
* Size: 84,175 synthesised standard cells against the requirements' estimate
  of about 50,000, with `PHY_FIFO_DEPTH` at its lower bound; the plan's table
  of cells per unit (doc/plan.rst, Synthesised size per unit) shows the lanes
  at 1.7 times their estimate. The locked `cells = 100000` is the planned
  count, which the size check allows up to 1.5 times; it passes with 75,790
  cells, buffers and ties aside (s12).
* The mutants that survive (four of the all draw) change no output that the
  interface shows; they are listed in doc/verification.rst.
* Lockstep: both halves of `make lockstep` pass on r12's netlists. The routed
  half (tb/lockstep/lockstep.sh on r12's 6_final.v, one seed, 8 jobs) and
  the synthesised half (r12's 1_2_yosys.v, which is r11's, three seeds, 2
  jobs) passed every bench case with all 46 outputs equal on every edge
  (record r12_eco).
* Not run on r12: the congestion analysis (it reads the global route, which
  is r11's). The workload power and IR ran on r12 (46.77 mW, IR 1.96% and
  2.03%, doc/analyses.rst). `make worst-paths` now times each corner in a
  session of its own with the parasitics read before the SDC, and on r12
  it agrees with signoff (setup +18.5 ps at SS, hold +9.3 ps at FF); its
  first version chose the port budgets' reference registers before the
  SPEF was read and timed the worst hold endpoint at +4.2 ps.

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
