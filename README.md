# Salekhard-TBR

Salekhard-TBR is the trigger-based uplink responder of a Wi-Fi 7 client chip. On
each of three MLO links it parses the Basic Trigger that the PHY receives, finds
our User Info, plans the HE TB PPDU's length and transmit power, and streams an
A-MPDU of queued MPDUs to the PHY within SIFS, at one word per clk_phy cycle. It
reads descriptors and payload over an AXI4 read port into four descriptor caches
and four staging banks, reports every MPDU to the host queue manager, and is
configured over a register ring. The block is `tbr_top`, flat, in ASAP7 at
1.0 GHz, built with OpenROAD-flow-scripts and our own Tcl hooks.

![Routed tbr_top, run r11: staging banks in the middle, descriptor caches east, M6 straps and wires over the banks, M7 corridors free](doc/layout_routed.png)

The picture is the flow's own routed image from its final report on run r11,
scaled by `make picture-routed`. The placed picture of run r05
(doc/layout_placed.png) is made by `make picture` (scripts/layout_picture.py).

## Targets and results

Figures come from run r11: `make signoff NUM_CORES=12` in a clean clone of
commit fefa6c2 with an empty build folder (start 12:55, end 17:46 UTC,
4 h 50 min: synthesis to GDS, then side by side the whole signoff run `s11`
in modes `func` and `shift` and the hand-off views with the project's own
checks on the routed database and its extracted SPEF; record
runs/r11_release.rst). Release 1.0 (doc/release.rst) is that layout. RTL
freeze is declared at commit fefa6c2, with the outline set in flow/config.mk
at commit 8f11b62: die 232.092 x 156.330 um (36,282.9 um2), core 227.772 x
152.010 um (34,623.6 um2). The design is **not signed off**: s11 ends
SIGNOFF FAIL with 25 checks passed and three failed, `electrical` (12 pins
of one net over the slew limit), `drc` (one V1 spacing marker) and `record`
(routed wire 9.1% above the recorded figure, renewed from r11 since), and the
project's clock-window check misses on 127 sinks of one region. The design is
one level, so flat timing across a hierarchy does not apply.

| target | required | measured | source |
|---|---|---|---|
| clk_core setup at SS | 1.0 GHz, slack >= 0 | met in both modes, extracted (+18.3 ps) | s11 |
| clk_fab / clk_phy / clk_ring setup at SS | 800 / 320 / 100 MHz | met | s11 |
| hold at FF and SS | slack >= 0 | met in both modes (+6.7 ps at FF, +8.7 ps at SS) | s11 |
| slew | Liberty and SDC limits | **missed** on 12 pins, all loads of net10817 (a BUFx10 on 43 loads), worst 334.7 ps against 320 ps at FF | s11 |
| word rate to the PHY | 1 word per clk_phy cycle | 1.0 | bench, s11 |
| TXVECTOR after end of trigger | at most 2,000 core cycles | 131 | bench, s11 |
| first word after grant | at most 8 core cycles | assertion in the lane, never fired | bench, s11 |
| placed cells | about 50,000 | 84,175 synthesised standard cells (13,084 flops); 12,630 um2 of cell area | r11, s11 |
| core outline | 3:2 at 53% | 227.772 x 152.010 um, 52.82%, frozen | r11 |
| M7 corridors | at least a third of the width, no block metal | 34.1%, no block shape and no routed shape on M7 in them | r11 |
| clk_core insertion and skew | 350 ps and 80 ps, every sink 270 to 350 ps | **missed**: 356.2 ps, skew 76.7 ps, 127 of 10,099 sinks over 350 ps, all in g_lane0 (routed, own check with SPEF) | r11 |
| clk_core flops behind regional gates | at least 85% | 96.9% (9,779 of 10,091) | r11 |
| gate enable setup and hold, SS and FF | met, no exceptions | 32 of 32 met (7 gates and 1 clone), least 178.8 ps (`g_config` hold at FF, routed, SPEF) | r11 |
| SLVT share | at most 25% | 1.50% (1,372 of 91,596) | r11 |
| clock slew at TT | 60 ps | met (55.6 ps) | s11 |
| global route overflow | none | none | r11 |
| detailed route | no marker | 0 after seven passes (2 h 21 min at 12 threads); signoff's DRC finds one V1.S.2 marker the router does not model | r11, s11 |
| static IR drop | within 3% per rail | pass at 62.8 mW (workload, TT), worst 2.05% | s11 |
| DRC and LVS of the GDS | clean | DRC **1 marker** (V1.S.2), LVS 7 of 7 (metal traced to the cells' pins, no device extraction on this kit) | s11 |
| RTL against netlist | every output and register | `rtl` passes (7 of 7; 86 of 40,854 points rest on random cycles) | s11 |
| coverage | 90% lines and branches | 97.6% and 95.3% | s11 |
| mutants | 85% (all), 70% (control) | 86.7% (26 of 30) and 80.0% (16 of 20) | s11 |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst, doc/units.rst), the
review table (doc/design_review.rst), the Murphi models of the ordering protocol
(doc/models.rst), the reference model and the bench with its held-word checks
on every output, the whole RTL at full size, constraints for `func` and
`shift`, coverage and mutants in CI, the flow from synthesis to GDS with its
floorplan, grid, pins, macros on the M4 track grid, scan swap and stitch, the
planned clk_core trunk with its seven regional gates (and clones of a gate
beside a far part), detailed route, the four-state reset simulation, scan
shift and scan capture through all eight chains of the routed netlist, the
16-bit index wrap and the held-TXVECTOR reset run (both in CI), the hand-off
views with their read-back (all 29 rows of `make views-check` pass on r11),
and the analyses of the trunk, the crossbar's congestion and the power per
domain (doc/analyses.rst).
In s11 these checks pass: design, bench, coverage, mutants, gatesim (24 of 24), size, equiv, rtl, structure, crossings, placement, macros, grid, routing, lvs, power, ir, corners, parasitics, slack, clocks, sdc, constrained, exceptions and goals; lock, frozen, antenna, rebuilt, levels and faults have nothing to judge (in the clean clone lock had no reference outside the repository to compare the locked limits with; `signoff lock` in the working copy passes).

Fixed since s10/r10, each at its cause (record r11_release): hold at SS
(-1.1 ps on a gateless scan path to +8.7 ps: the ECO stage also takes the
launching flop's slower twin; the whole r11 needed none), and the four-state
simulation of the clean run (failed to build on a variable-index part select,
now passes on the release RTL). CI failed on two counts, both now fixed: the
floorplan check took the data register `cand_meta_q` for a synchroniser
stage when CI's placement ended a chain on it, and `flow-ci` broke where
`FLOW_HOME` was unset.

Open (each in signoff/pending with its figure, or below):

* Slew (pending `tbr:electrical:slew/*/FF`): 12 pins over 320 ps, worst
  334.7 ps, all loads of net10817, a BUFx10 (`place10826`) driving 43 loads.
  Threshold swaps of the driver and of its input driver gained 1.7 ps; the
  net needs a split by a buffer, which needs the ECO stage's routing mend.
* DRC (pending `tbr:drc:rule/V1.S.2`): one V1 corner-to-corner marker at
  (174.31, 144.35) um, inside the footprint of the clock gate `g_fill.u_icg`,
  that the detailed router's rules do not model; r10 had none.
* Output hold at FF under the folded port SDC of the hand-off (views r11):
  15 outputs negative, worst -9.5 ps on `hq_sts_data[35]`; signoff, which
  keeps the reference pins, meets hold at FF (doc/integration.rst).
* Clock window (own check): branch `clk_lane0_part1` came out at its
  estimate (356.1 ps) instead of the expected routed 316.9 ps, so the trunk
  gain that the padding counts on did not appear there; 127 sinks lie over
  350 ps (worst 356.2 ps). r10, with the same padding rule, had none outside.
  The trunk's layers are the cause to chase (next item).
* The trunk routes mostly on M4 and M5: M6 and M7 carry 14.1% of its wire
  in r11 (26.1% in r10), and the branches to the gates run on M4 and M5
  (doc/analyses.rst). Holding the trunk alone to M6 and M7 needs a per-net
  layer range, which the global router does not offer (`set_routing_layers
  -clock` holds every non-leaf clock net, and overflowed the corridors in
  r07a).
* The ECO stage's buffer mend (`ECO_MEND=2`) still runs a whole-block first
  detailed-route pass and has not finished; the slew and DRC items above
  wait on it.
* Record: s11 failed `record` on the routed wire (669,982 um against the
  recorded 614,051 um). `signoff run --record --only routing,placement,power`
  on r11's build renewed runs/signoff.csv (commit 64d7fad); `make signoff`
  was not run again after that commit. `signoff run --release` on the same
  build at that commit ends SIGNOFF FAIL with 26 passed, failed only on the
  two open rows above, drc and electrical (doc/release.rst).
* Size: 84,175 synthesised standard cells against the requirements' estimate
  of about 50,000, with `PHY_FIFO_DEPTH` at its lower bound; the plan's table
  of cells per unit (doc/plan.rst, Synthesised size per unit) shows the lanes
  at 1.7 times their estimate. The locked `cells = 100000` is the planned
  count, which the size check allows up to 1.5 times; it passes with 75,790
  cells, buffers and ties aside (s11).
* The mutants that survive (four of the all draw) change no output that the
  interface shows; they are listed in doc/verification.rst.
* `make lockstep` was run on r10's netlists, not on r11's.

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
| `make cts grt route eco gds` | clock tree, global route, detailed route, the ECO stage (`ECO_MEND=1`, the default, mends setup and slew by threshold swaps; see flow/eco.tcl), fill and GDS in build/flow_cts, each from the database the one before saved |
| `make views` | GDS, DEF, LEF abstract, Liberty per corner, netlists, SPEF, port SDC per mode and scan chains into build/handoff |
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
