Release 1.0
===========

Release 1.0 of ``tbr_top`` is commit 7ff7b86 and the layout of run r12
(record runs/r12_eco.rst): the databases of run r11 through detailed route
and fill, then the ECO stage with its routing mend, fill and GDS. Until r12
the release was r11's layout, which signoff run s11 failed on 12 slew pins
of one net and one V1 spacing marker, and whose clock window missed on 127
sinks (record runs/r11_release.rst).

Clean build at the release commit
---------------------------------

Run r13 (record runs/r13_release.rst): ``make signoff NUM_CORES=12`` in a
fresh clone of commit 7ff7b86, with build/ a link to an empty folder, from
00:08:23 to 05:16:12 UTC on 2026-12-22 (5 h 08 min), exit status 0:

.. code-block:: text

    SIGNOFF PASS tbr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: synth_cells=84175 cell_area_um2=12631 wire_length_um=6.7004e+05 power_mw=62.814
             setup_slack_ns=0.018519 hold_slack_ns=0.009069

with every own check passing (clock window 279.8 to 329.9 ps, skew 50.1 ps;
gated share 96.91%; 32 of 32 gate enables, least 178.8 ps; SLVT 1.50%;
floorplan and corridors; four-state; scan shift and scan capture; views-check
29 of 29). Its databases through detailed route equal r11's byte for byte,
its final database equals r12's, and its GDS equals r12's but for the dates
in the headers, so the figures below, r12's, are the clean build's.
``signoff run --release`` on the clean build: SIGNOFF PASS, 28 passed (``signoff run signoff/tbr.toml --release -j 12``
in the same clone, 05:19 to 05:49 UTC; record r13_release); the release
bars find nothing open.

How r12 was built
-----------------


r11: ``make signoff NUM_CORES=12`` ran in a clean clone of commit fefa6c2,
with build/ a link to an empty folder, from 12:55:38 UTC. Synthesis,
floorplan, placement, the tree, global and detailed route and fill ended at
16:48 UTC (3 h 53 min), every stage at 12 threads.

r12: on a copy of that build folder, in a scratch clone at the commits
below, at 12 threads:

============ ====================================================== ==============
step         what ran                                               UTC
============ ====================================================== ==============
ECO, report  ``make eco`` at the code of a0285bb: extraction, the   19:46 - 19:53
             timing and the misses, SPEF written
ECO, mend    the same ``openroad ... flow/eco.tcl`` command with    20:05 - 22:07
             ``ECO_MEND=2`` (flow/eco.tcl as at a0285bb less two
             comment edits)
GDS          ``make gds`` at 510b651                                22:07 - 22:16
signoff      ``make -j2 --keep-going signoff-run signoff-post``     22:16 - 23:03
             at 510b651: the whole signoff run s12, then the
             views and the own checks
release run  ``signoff run signoff/tbr.toml --release -j 10`` at    22:56 - 23:24
             ad93181 (signoff/pending emptied)
============ ====================================================== ==============

No file that synthesis, placement, the tree, global route or detailed route
reads changed between fefa6c2 and the release commit, and run r13 (above)
ran the whole flow again from a clean checkout of 7ff7b86, which differs
from ad93181 only in documents and records.

Verdict of the whole signoff run s12 (at 510b651)
--------------------------------------------------

.. code-block:: text

    SIGNOFF FAIL tbr (not signed off): 26 passed; failed: drc, electrical;
      not applicable: lock, frozen, antenna, rebuilt, levels, faults
    FAIL  electrical  13 of 15 items passed
          fail pending/slew/func/FF: nothing fails under the pending row tbr:electrical:slew/func/FF: remove the row
          fail pending/slew/shift/FF: nothing fails under the pending row tbr:electrical:slew/shift/FF: remove the row
    FAIL  drc         3 of 4 items passed
          fail pending/rule/V1.S.2: nothing fails under the pending row tbr:drc:rule/V1.S.2: remove the row
    PASS  slack       36 of 36 items passed
    PASS  record      17 of 17 items passed
    figures: synth_cells=84175 cell_area_um2=12631 wire_length_um=6.7004e+05
             power_mw=62.814 setup_slack_ns=0.018519 hold_slack_ns=0.009069

The two checks failed only on the pending rows of r11's misses, since
nothing under them failed any more; the rows were removed at ad93181. Lock
is not applicable in the clone, which had no reference outside the
repository to compare the locked limits with; ``signoff lock`` in the working
copy passes.

The project's own checks on the routed database, from the same run:

.. code-block:: text

    PASS window             0 of 10099 sinks outside the window (rule 270 to 350 ps)
    PASS insertion          329.9 ps at u_lane0.u_align.buffer_q[4][13]$_DFFE_PP_/CLK (rule at most 350 ps)
    PASS skew               50.1 ps, from 279.8 ps at u_lane1.power_min_q[3]$_DFFE_PP_/CLK (rule at most 80 ps)
    PASS gated share        9779 of 10091 clk_core flops (96.91%) behind a regional gate
    PASS SLVT share         1373 of 91597 standard cells (1.50%) on SLVT
    gate enables            32 of 32 pass, least 178.8 ps (g_config hold FF)
    floorplan               every rule passes, M7 corridors free of routed shapes
    PASS four_state in 1 s
    PASS scan shift: 8 chains
    PASS scan capture: 13084 flops in 8 chains, 16 patterns
    views-check: PASS (29 rows), largest optimism 9.7 ps (FF setup, scan_out[2])

Release bars
------------

``signoff run signoff/tbr.toml --release -j 10 --out build/signoff-release``
ran once on r12's build in the scratch clone at commit ad93181 (signoff/pending
emptied), from 22:54 to 23:24 UTC:

.. code-block:: text

    SIGNOFF PASS tbr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  electrical  13 of 13 items passed
    PASS  slack       36 of 36 items passed
    PASS  clocks      28 of 28 items passed
    PASS  drc         3 of 3 items passed (the deck ran on 77 of the die's 384 windows)
    PASS  rtl         7 of 7 items passed
    PASS  mutants     2 of 2 items passed
    PASS  record      17 of 17 items passed
    figures: synth_cells=84175 cell_area_um2=12631 wire_length_um=6.7004e+05 power_mw=62.814
             setup_slack_ns=0.018519 hold_slack_ns=0.009069

Every check that has something to judge passes, in modes ``func`` and
``shift``, with no pending row. Lock is not applicable in the clone, which
had no reference outside the repository; ``signoff lock`` in the working copy
passes.

Figures
-------

The README's targets table holds r12's figures, each with its source. In
short: clk_core setup +18.5 ps at SS extracted; hold met at SS (+9.1 ps) and
FF (+9.3 ps); no pin over the slew limit (worst 291.0 ps at SS); no judged DRC
marker in the 77 windows the deck drew; LVS 7 of 7; static IR within 3% at
62.8 mW; clk_core sinks within 279.8 to 329.9 ps, skew 50.1 ps; 84,175
synthesised standard cells (13,084 flops), 12,631 um2 of cell area in the
frozen outline of 36,282.9 um2; coverage 97.6% of lines and 95.3% of
branches; mutants 26 of 30 and 16 of 20; the RTL comparison passes.

Open items
----------

* The trunk carries 14.0% of its wire on M6 and M7, not the whole of it as
  planned (doc/analyses.rst).
* 84,175 cells against the requirements' estimate of about 50,000.
* Four mutants of the all draw survive (doc/verification.rst).
* Not run on r12: the congestion analysis (global route is r11's).
* The ECO stage's route in its own session passes over every tile and moved
  152 nets besides the eight it was given (r12, r13). The held route that
  keeps every other wire (``ECO_HOLD=1``, after the release, run r14) is off
  by default until a whole signoff run and a clean build have judged it.

After the release commit, both halves of ``make lockstep`` and the workload
power ran on r12 and pass or agree (record r12_eco, doc/analyses.rst), and
``make worst-paths`` was corrected (commit 975f815): it read the SDC before
the SPEF, so the port budgets' reference registers were chosen on wires of
no load and the worst hold endpoint read +4.2 ps where signoff reads +9.3
ps; it now agrees with signoff.

Toward release 1.1
==================

Release 1.1 is to carry the clk_core trunk on M6 and M7 as the plan draws it,
with the clock window met by the tree itself. It is not released: its clean
build did not reach the signoff run. What changed on main from 1.0, each for
a cause recorded in runs r15 and r16:

* The trunk's ten nets (clk_core, ``clk_trunk`` and the ``clk_tap_*``
  branches to each gate's or clone's CLK pin and each ungated buffer's
  input) are routed alone first with both layer ranges on M6 and M7, and
  their segments stand in the design's global route (flow/trunk_route.tcl).
  The global router fixes a net's layer range when it first takes the net
  up, so routing the trunk again afterwards kept it on M4 and M5 (r15).
* The tree's trunk gain is computed from the trunk's own layers at the
  extraction's resistance (the trunk rule's triple width gains none in
  extraction; ``make trunk-rc``), not fitted to r09's trunk.
* A clock window step at global route (flow/grt_clock_window.tcl) resizes
  the buffers on the latest path before detailed routing.
* The ECO stage keeps a rerouted trunk net on the trunk's own guides and
  names every trunk net that it routes again or that its router changes.
* ``make trunk-wire`` judges the trunk's share on M6 and M7 (at least 90%)
  and has a reject probe; ``make picture-trunk`` draws it.
* flow/eco_markers.txt no longer lists r11's V1.S.2 marker, which r16's
  layout does not have and on which its ECO stage stopped.

Before and after, as far as r16 reached (release 1.0 from r12 and s12,
r16 at commit b519f95):

============================== ============================ ==============================
figure                         1.0 (r12)                    r16 (b519f95)
============================== ============================ ==============================
trunk on M6 and M7             14.0% of 1,959.6 um under    97.6% of the trunk's 614.5 um
                               the rule (trunk net on M5)   (trunk net 137.2 um on M7)
gate outputs                   on M4 and M5                 on M4 and M5 (1,053.1 um)
detailed route                 0 markers, 7 passes          0 markers, 8 passes, 1 h 27 min
window before any mend (SPEF)  r11: up to 356.2 ps, 127     262.3 to 315.0 ps, 266 sinks
                               sinks late                   under 270 ps, skew 52.8 ps
window after the ECO stage     279.8 to 329.9 ps            not reached
setup at SS, routed            +18.3 ps before the ECO,     -12.5 ps before the ECO, +17.4
                               +18.5 ps signed off          ps after its swaps
slew pins before the ECO       12 (net10817)                19 (net10817)
nets the ECO stage touched     8 routed, 152 others moved   none before it stopped
wire length, power, signoff    670,040 um, 62.814 mW, PASS  not reached
============================== ============================ ==============================

After r16, the window by construction (commit 92d5420, records r17 and
r18):

* The padding and the global route's window step read the clock wires at
  0.83 of the platform's resistance and 0.80 of its capacitance
  (flow/clock_calibration.tcl). The platform's layer values were fitted on
  signal nets at minimum spacing; the tree's nets, at double spacing,
  extracted at 0.70 to 0.83 of the estimated capacitance and 0.81 to 0.91
  of the resistance on r16. Extracted less estimated arrival at the global
  route went from -36.1 to -7.9 ps to -8.0 to +15.0 ps on r16, the run it
  was fitted on, and read -9.2 to +17.6 ps on r18, which it was not.
* The padding aims at 293 to 338 ps on that estimate, and the global
  route's window step also pads leaves whose earliest register is under
  280 ps (a floor step beside the ceiling step).

r18, the clean build of 92d5420 from 22:12 UTC, up to the ECO stage:

============================== ============================ ==============================
figure                         1.0 (r12)                    r18 (92d5420)
============================== ============================ ==============================
trunk at global route          (not measured)               98.4% of 627.2 um on M6 and M7
window at global route         --                           279.8 to 329.7 ps calibrated,
                                                            after 9 floor cells
detailed route                 0 markers, 7 passes          0 markers, 7 passes, 1 h 32 min
window before any mend (SPEF)  r11: up to 356.2 ps, 127     278.1 to 345.7 ps, 0 sinks
                               sinks late                   outside 270 to 350, skew 67.7 ps
setup, hold before the ECO     +18.3 ps setup (r12)         +6.8 ps, +2.4 ps
slew pins before the ECO       12 (net10817)                0
ECO stage's changes            8 nets routed, 152 others    1 buffer resized by the window
                               moved                        mend's guard (8 sinks over its
                                                            345 ps ceiling); 5 clock nets
                                                            of g_lane0 routed again
============================== ============================ ==============================

Open before 1.1: r18's ECO route of those five nets (a route over every
tile, in the stage's own session) still held 6 markers from its 3rd to its
16th pass when the run was stopped at 02:36 UTC, so fill, GDS, the signoff run,
the own checks and ``--release`` did not run on it. The guard's resize was
not needed for the window (every sink was already inside 270 to 350 ps);
its ceiling stands 5 ps inside the window. A clean build of main through
the signoff run and ``--release`` is still to be made.
