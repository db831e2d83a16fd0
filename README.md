# Salekhard-TBR

Salekhard-TBR is the trigger-based uplink responder of a Wi-Fi 7 client chip. On
each of three MLO links it parses the Basic Trigger that the PHY receives, finds
our User Info, plans the HE TB PPDU's length and transmit power, and streams an
A-MPDU of queued MPDUs to the PHY within SIFS, at one word per clk_phy cycle. It
reads descriptors and payload over an AXI4 read port into four descriptor caches
and four staging banks, reports every MPDU to the host queue manager, and is
configured over a register ring. The block is `tbr_top`, flat, in ASAP7 at
1.0 GHz, built with OpenROAD-flow-scripts and our own Tcl hooks.

![Routed tbr_top, run r10: staging banks in the middle, descriptor caches east, M6 straps and wires over the banks, M7 corridors free](doc/layout_routed.png)

The picture is the flow's own routed image from its final report on run r10,
scaled by `make picture-routed`. The placed picture of run r05
(doc/layout_placed.png) is made by `make picture` (scripts/layout_picture.py).

## Targets and results

Figures come from run r10: `make signoff NUM_CORES=12` in a clean clone of
commit efd5b60 with an empty build folder (start 07:11, end 10:56 UTC,
3 h 45 min: synthesis to GDS, then side by side the whole signoff run `s10`
in modes `func` and `shift` and the hand-off views with the project's own
checks on the routed database and its extracted SPEF). Release 1.0
(doc/release.rst) is that layout. RTL freeze is declared here: the RTL is
that of commit efd5b60, with one select in `lane_build` written through a
named word since (same logic; signoff's `rtl` check of r10's netlist against
it passes, run rtl10r), and the outline set in flow/config.mk at commit
8f11b62: die 232.092 x 156.330 um (36,282.9 um2), core 227.772 x 152.010 um
(34,623.6 um2). The design is **not signed off**: s10 ends SIGNOFF FAIL with
27 checks passed and one failed, `slack`, on a single hold miss of 1.1 ps at
SS, which stands in signoff/pending. The design is one level, so flat timing
across a hierarchy does not apply.

| target | required | measured | source |
|---|---|---|---|
| clk_core setup at SS | 1.0 GHz, slack >= 0 | met in both modes, extracted (+7.7 ps) | s10 |
| clk_fab / clk_phy / clk_ring setup at SS | 800 / 320 / 100 MHz | met | s10 |
| hold at FF and SS | slack >= 0 | met at FF; -1.1 ps at SS on 1 of 26,909 endpoints (a scan path, `u_desc.g_aci[0].gap_q[12]` to `u_prefetch.u_core.written_row[14]/SI`) | s10 |
| slew at SS | Liberty and SDC limits | met (4 pins over after routing, mended by two threshold swaps in the ECO stage) | s10, r10 |
| word rate to the PHY | 1 word per clk_phy cycle | 1.0 | bench, s10 |
| TXVECTOR after end of trigger | at most 2,000 core cycles | 131 | bench, s10 |
| first word after grant | at most 8 core cycles | assertion in the lane, never fired | bench, s10 |
| placed cells | about 50,000 | 84,338 synthesised standard cells (13,084 flops); 12,616 um2 of cell area | r10, s10 |
| core outline | 3:2 at 53% | 227.772 x 152.010 um, 52.87%, frozen | r10 |
| M7 corridors | at least a third of the width, no block metal | 34.1%, no block shape and no routed shape on M7 in them | r10 |
| clk_core insertion and skew | 350 ps and 80 ps, every sink 270 to 350 ps | 318.9 ps, skew 44.5 ps, 0 of 10,099 sinks outside 270 to 350 ps (earliest 274.4 ps; routed, own check with SPEF) | r10 |
| clk_core flops behind regional gates | at least 85% | 96.9% (9,779 of 10,091) | r10 |
| gate enable setup and hold, SS and FF | met, no exceptions | 40 of 40 met (7 gates and 3 clones), least 173.8 ps (`g_fill` hold at FF, routed, SPEF) | r10 |
| SLVT share | at most 25% | 1.07% (979 of 91,419) | r10 |
| clock slew at TT | 60 ps | met (12 pins over in s09) | s10 |
| global route overflow | none | none | r10 |
| detailed route | no marker | 0 after eight passes (1 h 38 min at 12 threads); signoff's fresh check passes | r10, s10 |
| static IR drop | within 3% per rail | pass at 62.7 mW (workload, TT); VDD 1.97%, VSS 2.04% in the analyses (doc/analyses.rst) | s10, r10 |
| DRC and LVS of the GDS | clean | DRC 3 of 3, LVS 7 of 7 (metal traced to the cells' pins, no device extraction on this kit) | s10 |
| RTL against netlist | every output and register | `rtl` passes (7 of 7; 78 of 40,854 points rest on random cycles) | s10 |
| coverage | 90% lines and branches | 97.6% and 95.3% | s10 |
| mutants | 85% (all), 70% (control) | 86.7% (26 of 30) and 80.0% (16 of 20) | s10 |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst, doc/units.rst), the
review table (doc/design_review.rst), the Murphi models of the ordering protocol
(doc/models.rst), the reference model and the bench with its held-word checks
on every output, the whole RTL at full size, constraints for `func` and
`shift`, coverage and mutants in CI, the flow from synthesis to GDS with its
floorplan, grid, pins, macros on the M4 track grid, scan swap and stitch, the
planned clk_core trunk with its seven regional gates (and clones of a gate
beside a far part), the clock window, detailed route without a marker, the
four-state reset simulation, scan shift and scan capture through all eight
chains of the routed netlist, the 16-bit index wrap and the held-TXVECTOR
reset run (both in CI), the hand-off views with their read-back (all rows of
`make views-check` pass on r10), and the analyses of the trunk, the
crossbar's congestion and the power per domain (doc/analyses.rst, on r10).
In s10 these checks pass: design, bench, coverage, mutants, gatesim (24 of 24), size, equiv, rtl, structure, crossings, placement, macros, grid, routing, drc, lvs, power, ir, corners, parasitics, clocks, electrical, sdc, constrained, exceptions, goals and record; lock, frozen, antenna, rebuilt, levels and faults have nothing to judge (in the clean clone lock had no reference outside the repository to compare the locked limits with; `signoff lock` in the working copy passes).

Fixed at their cause since s09, each with its figure before and after (record
r10_rebuild): the RTL comparison (9 outputs and 3,932 registers different to
none: the RTL now holds once each bit that synthesis had merged or removed),
clock slew at TT (12 pins to 0: leaves of more than 36 registers or 64 um are
split), the clock window (1,364 sinks under 270 ps to none: the padding aims
at the estimate less each branch's trunk gain), the TXVECTOR held through a
clk_core reset (a functional fault; `make bench-txvector-reset` failed, now
passes and runs in CI), the mutants (25 to 26 of 30) and the views' model
optimism (over 10 ps at `hq_sts_valid` to at most 7.3 ps). Hold at SS moved
from an input path (-1.4 ps) to a scan path (-1.1 ps).

Open (each in signoff/pending with its figure, or below):

* Hold at SS (pending `tbr:slack:hold/*/SS`): -1.1 ps on the scan path from
  `u_desc.g_aci[0].gap_q[12]` to `u_prefetch.u_core.written_row[14]/SI`,
  neighbours on a chain with no gate between them, clocked 56 ps apart on
  g_stage's and g_fill's leaves. The ECO stage times it (-1.1 ps) but its
  hold swaps take only gates on the path. A slower twin of the launching flop
  is the next step.
* The four-state simulation of the clean run failed to build: Icarus does not
  take a part select behind a variable index (`head_delim[aci_q][23:2]`).
  The select now goes through a named word, and `make four-state` passes on
  the release RTL; the layout was not rebuilt for it (same logic, `rtl`
  passes against it).
* The trunk routes on M4 to M6 and hardly on M7 (26.1% of its wire on M6 and
  M7): holding the trunk alone to M6 and M7 needs a per-net layer range,
  which the global router does not offer (`set_routing_layers -clock` holds
  every non-leaf clock net, and overflowed the corridors in r07a).
* The ECO stage's buffer mend (`ECO_MEND=2`) still runs a whole-block first
  detailed-route pass and has not finished.
* Size: 84,338 synthesised standard cells against the requirements' estimate
  of about 50,000, with `PHY_FIFO_DEPTH` at its lower bound; the plan's table
  of cells per unit (doc/plan.rst, Synthesised size per unit) shows the lanes
  at 1.7 times their estimate. The locked `cells = 100000` is the planned
  count, which the size check allows up to 1.5 times; it passes with 75,919
  cells, buffers and ties aside (s10).
* The integration notes (doc/integration.rst) still carry the figures of r07
  and its views; the views of r10 pass their read-back.
* The mutants that survive (four of the all draw) change no output that the
  interface shows; they are listed in doc/verification.rst.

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
