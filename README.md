# Salekhard-TBR

Salekhard-TBR is the trigger-based uplink responder of a Wi-Fi 7 client chip. On
each of three MLO links it parses the Basic Trigger that the PHY receives, finds
our User Info, plans the HE TB PPDU's length and transmit power, and streams an
A-MPDU of queued MPDUs to the PHY within SIFS, at one word per clk_phy cycle. It
reads descriptors and payload over an AXI4 read port into four descriptor caches
and four staging banks, reports every MPDU to the host queue manager, and is
configured over a register ring. The block is `tbr_top`, flat, in ASAP7 at
1.0 GHz, built with OpenROAD-flow-scripts and our own Tcl hooks.

![Routed tbr_top, run r09: staging banks in the middle, descriptor caches east, M6 straps and wires over the banks, M7 corridors free](doc/layout_routed.png)

The picture is the flow's own routed image from its final report on run r09,
scaled by `make picture-routed`. The placed picture of run r05
(doc/layout_placed.png) is made by `make picture` (scripts/layout_picture.py).

## Targets and results

Figures come from run r09 (commit f557ae9 and the global-route hook of
1856ec6: synthesis to GDS, 8 threads to the tree, 10 for global route, 12 for
detailed route, the ECO stage in its threshold-swap mode, fill and GDS) and
from signoff run `s09`, the whole `signoff run signoff/tbr.toml` in modes
`func` and `shift` on r09's GDS at commit c619fe4 (`make signoff-run SIGNOFF_FLAGS=--record`, 12
jobs, which wrote runs/signoff.csv). Own checks are `make signoff-checks` on
r09's routed database with the flow's extracted SPEF. RTL freeze is declared
here: the RTL is that of commit 4735048, unchanged since, with the outline set
in flow/config.mk at commit 8f11b62: die 232.092 x 156.330 um (36,282.9 um2),
core 227.772 x 152.010 um (34,623.6 um2). The design is **not signed off**:
s09 ends SIGNOFF FAIL (22 checks passed; drc, slack and electrical failed, two of them only on pending rows that s09 showed met and that are now removed, and slack on a new 1.4 ps hold miss at SS; rtl, clocks and mutants open), and every miss stands in signoff/pending.
The design is one level, so flat timing across a hierarchy does not apply.

| target | required | measured | source |
|---|---|---|---|
| clk_core setup at SS | 1.0 GHz, slack >= 0 | met in both modes, extracted (ECO stage: +14.7 ps with the flow's extraction) | s09, r09 |
| clk_fab / clk_phy / clk_ring setup at SS | 800 / 320 / 100 MHz | met | s09 |
| hold at FF and SS | slack >= 0 | met at FF; -1.4 ps at SS on 1 of 27,015 endpoints (`hq_upd_data[13]`) | s09 |
| slew at SS | Liberty and SDC limits | met (0 pins, against 3 in s07) | s09 |
| word rate to the PHY | 1 word per clk_phy cycle | 1.0 | bench, s09 |
| TXVECTOR after end of trigger | at most 2,000 core cycles | 131 | bench, s09 |
| first word after grant | at most 8 core cycles | assertion in the lane, never fired | bench, s09 |
| placed cells | about 50,000 | 84,768 synthesised standard cells; 76,422 cells in signoff's size count (buffers and ties aside), 12,667.5 um2 of cell area | r09 |
| core outline | 3:2 at 53% | 227.772 x 152.010 um, 52.98%, frozen | r05 |
| M7 corridors | at least a third of the width, no block metal | 34.1%, no block shape and no routed shape on M7 in them | r09 |
| clk_core insertion and skew | 350 ps and 80 ps, every sink 270 to 350 ps | 306.1 ps, skew 52.1 ps, but 1,364 of 10,126 sinks under 270 ps, the earliest at 254.0 ps (routed, own check with SPEF) | r09 |
| clk_core flops behind regional gates | at least 85% | 96.8% (9,794 of 10,118) | r09 |
| gate enable setup and hold, SS and FF | met, no exceptions | 56 of 56 met (7 gates and 7 clones), least 145.2 ps (`g_config` hold at FF, routed, SPEF) | r09 |
| SLVT share | at most 25% | 1.0% (922 of 91,733) | r09 |
| clock slew at TT | 60 ps | 12 of 13,135 register clock pins over, worst 67.4 ps (35 and 147.9 ps in s07) | s09 |
| global route overflow | none | none | r09 |
| detailed route | no marker | 0 after eight passes (1 h 48 min at 12 threads); signoff's fresh check: 6 of 6 pass | r09, s09 |
| static IR drop | within 3% per rail | VDD 1.97%, VSS 2.05% at 62.3 mW (workload, TT) | s09 |
| DRC and LVS of the GDS | clean | DRC: no judged marker (the deck on 77 of 384 windows); LVS: 7 of 7 pass (metal traced to the cells' pins, no device extraction on this kit) | s09 |
| coverage | 90% lines and branches | pass | s09 |
| mutants | 85% (all), 70% (control) | 83.3% (25 of 30) and 80.0% (16 of 20) | s09 |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst, doc/units.rst), the
review table (doc/design_review.rst), the Murphi models of the ordering protocol
(doc/models.rst), the reference model and the bench with its held-word checks
on every output, the whole RTL at full size and frozen, constraints for `func`
and `shift`, coverage in CI, the flow from synthesis to GDS with its floorplan,
grid, pins, macros on the M4 track grid, scan swap and stitch, the planned
clk_core trunk with its seven regional gates (and clones of a gate beside a
far part), detailed route without a marker, the four-state reset simulation,
scan shift and scan capture through all eight chains of the routed netlist,
the 16-bit index wrap (`make bench-wrap`, in CI), the hand-off views with
their read-back (doc/integration.rst), and the analyses of the trunk, the
crossbar's congestion and the power per domain (doc/analyses.rst, on r07).
In s09 these checks pass: lock, design, bench, coverage, gatesim (24 of 24), size, equiv, structure, crossings, placement, macros, grid, routing, lvs, power, ir, corners, parasitics, sdc, constrained, exceptions and goals; frozen, rebuilt, antenna, levels, faults and record have nothing to judge.

Fixed at their cause since s07, each with its figure before and after (record
r09_rebuild): setup (-1.1 ps to met, with a 20 ps repair margin), signal slew
(3 pins to 0, 15% repair margin), the M6.W.3 markers (2 to 0, trunk rule at
triple width), the clock slew outliers (35 pins up to 147.9 ps to 12 pins up
to 67.4 ps, registers moved off upper tree nets), insertion and skew (351.7
and 82.3 ps to 306.1 and 52.1 ps, gate clones beside far parts and padding
that no longer overshoots).

Open (each in signoff/pending with its figure, or below):

* Hold at SS (pending `tbr:slack:hold/*/SS`): -1.4 ps from `hq_upd_data[13]`
  to `u_host.upd_field_q[13]`. The ECO stage times hold at FF only and mends
  setup and slew by threshold swaps; a swap to a slower threshold on this
  input path is the next step.
* Clock window (pending `clock-window`, own check): routed, the tree sits 38
  ps earlier than its estimate after the tree, and 1,364 of 10,126 sinks fall
  under the 270 ps floor (earliest 254.0 ps), while insertion (306.1 ps) and
  skew (52.1 ps) meet their targets. The padding's floor was set from the
  estimate; r07's routed tree had come out about 20 ps early, r09's with the
  wider trunk 38 ps.
* Clock slew at TT (pending `tbr:clocks:slew/*/TT`): 12 pins up to 67.4 ps.
* RTL match (pending `tbr:rtl:outputs`, `tbr:rtl:registers`): signoff's comparison of the routed netlist with the RTL finds 9 of 357 outputs and 3,932 of 13,230 register next states different, with 73 RTL registers unpartnered (84 in s07, before synthesis kept state encodings). The rest are registers that synthesis merged (the top bits of the FIFOs' binary counts into their Gray counts, which hold the same value from reset) or dropped as constant, and the differing outputs read those. `make lockstep` runs the RTL and the synthesised and routed netlists side by side over the twelve bench cases and finds no output differing on any cycle (r09, 36 and 12 runs).
* Mutants (pending `tbr:mutants:all`): 25 of 30 in the all draw; none of the
  five survivors is killed by the new bench cases, and each is explained in
  the row.
* Functional miss (pending `txvector-reset`): a PHY that holds the first
  TXVECTOR word through a clk_core reset gets the next TXVECTOR without
  `_first` (`make bench-txvector-reset` fails; kept out of CI). The RTL of
  this layout is unchanged; the fix goes into the next rebuild.
* Hand-off timing models: `make views-check` on r09 passes 27 of its 29 rows; the Liberty models are 10.2 ps (TT) and 11.5 ps (FF) optimistic against flat timing at `hq_sts_valid`, over the 10 ps that the check allows (pending `views-timing`). The port SDC carries SS clock arrivals, so FF output hold is to be timed against the block's own constraints (doc/integration.rst).
* The trunk routes on M4 to M6 and hardly on M7: holding the trunk alone to M6
  and M7 needs a per-net layer range, which the global router does not offer
  (`set_routing_layers -clock` holds every non-leaf clock net, and overflowed
  the corridors in r07a).
* The ECO stage's buffer mend (`ECO_MEND=2`) still runs a whole-block first
  detailed-route pass and has not finished.
* Size: 84,768 synthesised standard cells against the requirements' estimate
  of about 50,000, with `PHY_FIFO_DEPTH` at its lower bound; the plan's table
  of cells per unit (doc/plan.rst, Synthesised size per unit) shows the lanes
  at 1.8 times their estimate. The locked `cells = 100000` is the size check's
  ceiling, and the size check passes.
* Not rerun on r09: the analyses of doc/analyses.rst and the integration notes
  (both on r07).

## Using it

The tools this project needs are on the machine: `signoff` (the sign-off, read
`signoff help`), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys,
Verilator, Icarus Verilog, KLayout's Python module, and Debian's `rumur` for the
models.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, flow through global placement, early sign-off, four-state simulation, floorplan check, the 16-bit index wrap run and the reject cases |
| `make signoff` | from a clean checkout: synthesis to GDS, the hand-off views, the whole `signoff run` in both modes and the project's own checks on the routed database |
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
| `make bench-wrap bench-txvector-reset` | the bench runs outside the sign-off bench: the 16-bit index wrap, and a TXVECTOR held through a clk_core reset (fails) |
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
