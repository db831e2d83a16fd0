# Salekhard-TBR

Salekhard-TBR is the trigger-based uplink responder of a Wi-Fi 7 client chip. On
each of three MLO links it parses the Basic Trigger that the PHY receives, finds
our User Info, plans the HE TB PPDU's length and transmit power, and streams an
A-MPDU of queued MPDUs to the PHY within SIFS, at one word per clk_phy cycle. It
reads descriptors and payload over an AXI4 read port into four descriptor caches
and four staging banks, reports every MPDU to the host queue manager, and is
configured over a register ring. The block is `tbr_top`, flat, in ASAP7 at
1.0 GHz, built with OpenROAD-flow-scripts and our own Tcl hooks.

![Placed tbr_top, run r05: staging banks in the middle row, descriptor caches east, M7 corridors](doc/layout_placed.png)

The picture is made by `make picture` (scripts/layout_picture.py) from the
placed database of run r05.

## Targets and results

Figures come from commit f340892 and the runs that the last column names:
bench, coverage and mutants from signoff run `sm4`; placement from run r05
(commit 35c166f with the macro placement that landed in f340892); clock tree
and global route from run r06 (r05's placement with the tree of f340892, 8
threads). `sp1` is the set of signoff runs on r05's placed, scan-stitched
database (record r06_routed). RTL freeze is declared here: the RTL is that of
commit 4735048, unchanged since, with the outline set in flow/config.mk at
commit 8f11b62: die 232.092 x 156.330 um (36,282.9 um2), core 227.772 x
152.010 um (34,623.6 um2). The design is **not signed off**: run r06's detailed
route had not finished, so no GDS and no whole `signoff run` exist yet.

| target | required | measured | source |
|---|---|---|---|
| clk_core setup at SS | 1.0 GHz, slack >= 0 | +0.6 ps after global route (+1.5 ps after the tree) | r06 |
| clk_fab / clk_phy / clk_ring setup at SS | 800 / 320 / 100 MHz | met after global route | r06 |
| hold at FF | slack >= 0 | +20 ps (the flow's margin) after global route | r06 |
| word rate to the PHY | 1 word per clk_phy cycle | 1.0 | bench, sm4 |
| TXVECTOR after end of trigger | at most 2,000 core cycles | 131 | bench, sm4 |
| first word after grant | at most 8 core cycles | assertion in the lane, never fired | bench, sm4 |
| placed cells | about 50,000 | 82,221 placed, 91,848 after tree, hold and repair | r05, r06 |
| core outline | 3:2 at 53% | 227.772 x 152.010 um, 52.98%, frozen | r05 |
| M7 corridors | at least a third of the width, no block metal | 34.1%, no block metal | r05 |
| clk_core insertion and skew | 350 ps and 80 ps | 327.2 ps, skew 76.6 ps after the tree (own check, derated); routed: not measured | r06 |
| clk_core flops behind regional gates | at least 85% | 96.8% (9,869 of 10,193) | r05 |
| gate enable setup and hold, SS and FF | met, no exceptions | 28 of 28 met, least 177.6 ps | r06 |
| SLVT share | at most 25% | 0.9% (822 of 91,848) after global route | r06 |
| global route overflow | none | none, 868,501 um | r06 |
| static IR drop | within 3% per rail | not measured | open |
| coverage | 90% lines and branches | 97.6% and 95.3% | sm4 |
| mutants | 85% (all), 70% (control) | 83.3% and 80.0% | sm4 |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst, doc/units.rst), the
review table (doc/design_review.rst), the Murphi models of the ordering protocol
(doc/models.rst), the reference model and the bench with twelve passing runs
and held-word checks on every output, the whole RTL at full size and frozen,
constraints for `func` and `shift`, coverage in CI, the flow through global
route with its floorplan, grid, pins, macros on the M4 track grid, scan swap
and stitch, the planned clk_core trunk with its seven regional gates, the
four-state reset simulation (30 control outputs known after reset, in CI) and
the scan shift through all eight chains of the global-route netlist of run
r06. On the placed, scan-stitched database (r05) these sign-off checks pass:
early (lock, placement, constraints, exceptions, SDC), size, structure,
crossings, equivalence and gatesim (every run on the synthesised and the
stitched netlist).

Open:

* Detailed route, fill, GDS, the hand-off views and the whole `signoff run` in
  both modes. Run r06's detailed route went from 29,448 violations after its
  first pass to 132 after its sixth, and was stopped in its seventh at the end
  of the session (record r06_routed). `make signoff` holds the whole sequence. Flat timing across a hierarchy does
  not apply, because the design is one level.
* The clk_core insertion and skew on the routed database with extracted
  parasitics, and the IR drop and power, which need the routed database.
* The plan's 270 ps floor: one register of `g_fill` arrives at 250.6 ps after
  the tree; insertion and skew still meet their targets.
* The trunk is routed on M4 to M7 under a double-width, double-spacing rule; its
  wires are not held to M6 and M7 as the plan says, and the layers it gets are
  not checked yet.
* The mutant bar of the all draw (25 of 30), listed in signoff/pending with the
  reason of each survivor.
* Size: the design places at about 82,000 cells against the 50,000 planned, with
  `PHY_FIFO_DEPTH` at its lower bound. The plan's size is corrected to the
  measured count. The locked limit `cells = 100000` does not state the
  requirements' 50,000, and stands in signoff/pending.
* Unchecked: scan capture (only shift), the 16-bit index wrap at 65,536 in
  simulation.

## Using it

The tools this project needs are on the machine: `signoff` (the sign-off, read
`signoff help`), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys,
Verilator, Icarus Verilog, KLayout's Python module, and Debian's `rumur` for the
models.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, flow through global placement, early sign-off, four-state simulation, floorplan check and the reject cases |
| `make signoff` | from a clean checkout: synthesis to GDS, the hand-off views, the whole `signoff run` in both modes and the project's own checks on the routed database |
| `make bench` | `signoff run --only lock,design,bench` |
| `make function` | bench, coverage and mutants |
| `make place` | synthesis, floorplan, grid and global placement into build/flow |
| `make cts grt route gds` | clock tree, global route, detailed route, fill and GDS in build/flow_cts, each from the database the one before saved |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC into build/handoff |
| `make check-floorplan` | floorplan, pin, corridor and scan-chain rules; with `ROUTED_ODB=` also the routed corridors |
| `make check-clock check-shares` | insertion and skew per region, gate-enable slack, gated and SLVT shares |
| `make four-state` | four-state reset simulation in Icarus |
| `make scan-shift` | a pattern through every scan chain of a netlist written from a database (`SCAN_ODB=`) |
| `make model` | the two Murphi models (outside CI) |
| `make picture` | the layout picture above |
| `python3 model/tbr_model.py` | regenerates the bench cases in tests/cases |

Each own check has a reject case (`make check-floorplan-rejects
check-corridors-rejects four-state-rejects scan-shift-rejects
check-clock-rejects check-shares-rejects`) in which it must fail. CI runs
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
