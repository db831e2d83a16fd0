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

Figures come from run r12 (record runs/r12_eco.rst): the databases of run
r11 through detailed route and fill (`make signoff NUM_CORES=12` in a clean
clone of commit fefa6c2, 12:55 to 16:48 UTC; record runs/r11_release.rst),
then the ECO stage with its routing mend, fill, GDS, the whole signoff run
`s12` in modes `func` and `shift`, the hand-off views and the project's own
checks with the flow of commit 510b651, at 12 threads (19:46 to 23:03 UTC).
No file that synthesis, placement, the tree or routing reads changed between
the two commits. Release 1.0 (doc/release.rst) is that layout. RTL freeze is
declared at commit fefa6c2, with the outline set in flow/config.mk at commit
8f11b62: die 232.092 x 156.330 um (36,282.9 um2), core 227.772 x 152.010 um
(34,623.6 um2). s12 passed every check and failed only on the three pending
rows of r11's misses, which found nothing left to excuse; with them removed
(commit ad93181) `signoff run --release` on that build ends **SIGNOFF PASS** (28 passed; lock, frozen, antenna, rebuilt, levels and faults have nothing to judge). Every own
check passes on the routed database, the clock window included. A clean
`make signoff` at the new commits has not been run (about 7 hours with the
routing mend). The design is one level, so flat timing across a hierarchy
does not apply.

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
| detailed route | no marker | 0 after seven passes (r11, 2 h 21 min at 12 threads), and 0 after the ECO stage's route of 8 nets (1 h 33 min) | r11, r12 |
| static IR drop | within 3% per rail | pass at 62.8 mW (workload, TT), worst 2.05% | s12 |
| DRC and LVS of the GDS | clean | DRC: no judged marker in the 77 windows the deck drew (r11's V1.S.2 marker routed away by the ECO stage), LVS 7 of 7 (metal traced to the cells' pins, no device extraction on this kit) | s12 |
| RTL against netlist | every output and register | `rtl` passes (7 of 7; 86 of 40,854 points rest on random cycles) | s12 |
| coverage | 90% lines and branches | 97.6% and 95.3% | s12 |
| mutants | 85% (all), 70% (control) | 86.7% (26 of 30) and 80.0% (16 of 20) | s12 |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst, doc/units.rst), the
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
In s12 these checks pass: design, bench, coverage, mutants, gatesim (24 of 24), size, equiv, rtl, structure, crossings, placement, macros, grid, routing, lvs, power, ir, corners, parasitics, slack, clocks, sdc, constrained, exceptions, goals and record, and electrical and drc apart from the three pending rows, which found nothing left to excuse and were removed; lock, frozen, antenna, rebuilt, levels and faults have nothing to judge (in the clone lock had no reference outside the repository to compare the locked limits with; `signoff lock` in the working copy passes).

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

* The release's `make signoff` from a clean checkout: r12 reuses r11's
  databases through detailed route, built by a clean `make signoff` at
  fefa6c2; no file those stages read has changed since, but the clean run at
  the release commit has not been repeated (about 7 hours now).
* The trunk routes mostly on M4 and M5: M6 and M7 carry 14.0% of its wire in
  r12 (doc/analyses.rst). Holding the trunk alone to M6 and M7 needs a
  per-net layer range, which the global router does not offer
  (`set_routing_layers -clock` holds every non-leaf clock net, and
  overflowed the corridors in r07a). The tree's padding still counts on a
  trunk gain that comes from those layers; where it does not come, the ECO
  stage's clock window mend now closes the gap.
* The ECO stage's detailed route passes over every tile even for a few nets
  (1 h 33 min at 12 threads on r12), and it changed 152 nets besides the
  eight it was given, among them five gate nets of the trunk.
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
| `make cts grt route eco gds` | clock tree, global route, detailed route, the ECO stage (`ECO_MEND=2`, the default: a report pass that extracts, then threshold swaps, the clock window mend, slew splits, the signoff markers listed in flow/eco_markers.txt and a route of the touched nets; `ECO_MEND=1` swaps only; see flow/eco.tcl), fill and GDS in build/flow_cts, each from the database the one before saved |
| `make views` | GDS, DEF, LEF abstract, Liberty per corner, netlists, SPEF, port SDC per mode and corner, and scan chains into build/handoff |
| `make views-check` | each view read back by OpenROAD or OpenSTA, and the block timed as a black box against the flat run |
| `make check-floorplan` | floorplan, pin, corridor and scan-chain rules; with `ROUTED_ODB=` also the routed corridors |
| `make check-clock check-shares` | insertion and skew per region, gate-enable slack, gated and SLVT shares |
| `make four-state` | four-state reset simulation in Icarus |
| `make scan-shift` | a pattern through every scan chain of a netlist written from a database (`SCAN_ODB=`) |
| `make scan-capture` | load, one capture edge per clock and unload on the routed netlist, each bit against the netlist's own next state |
| `make lockstep` | the RTL and the synthesised and routed netlists side by side over the bench cases, every output compared every cycle |
| `make bench-wrap bench-txvector-reset` | the bench runs outside the sign-off bench: the 16-bit index wrap, and a TXVECTOR held through a clk_core reset |
| `make worst-paths` | the twenty worst setup and hold endpoints per clock on the routed database |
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
