r13: the release build, from a clean checkout
=============================================

``make signoff NUM_CORES=12`` in a fresh clone of commit 7ff7b86, the
release commit of release 1.0 (doc/release.rst), with build/ a link to an
empty folder, from 00:08:23 to 05:16:12 UTC on 2026-12-22 (5 h 08 min),
exit status 0: synthesis to GDS with
the ECO stage's routing mend, then side by side the whole signoff run and the
hand-off views followed by the project's own checks and scan capture. Every
stage ran at 12 threads. Beside it ran the reports of record r12_eco's
additions (worst paths, workload power, the synthesised half of lockstep)
and the trial of the ECO stage's held route (record r14_held_eco); during
the signoff run the machine's load reached 21 on 15 cores, so the times
below are wall times under that load.

The run repeats run r12 exactly. No file that the flow reads changed between
r12's commits (fefa6c2 for synthesis to detailed route, 510b651 for the ECO
stage and after) and 7ff7b86, and every stage ran at r12's thread count.

Stages
------

.. code-block:: text

    synthesis            00:08 to 00:13   84,175 standard cells (r11's netlist but for the source paths in its attributes)
    floorplan, place     00:13 to 00:30
    clock tree           00:30 to 00:55   log equal to r11's but for its run time (1,487 s against 2,416 s)
    global route         00:55 to 01:12
    detailed route       01:12 to 03:00   25,105, 2,805, 1,861, 41, 3, 3, 0 markers, as r11; 1 h 37 min, 32.3 GB at peak
    ECO, report pass     03:00 to 03:06   as r12's: setup +18.3 ps, hold +6.7 ps, 12 slew pins, 159 sinks later than 345 ps
    ECO, routing mend    03:06 to 04:24   as r12's: 2 buffers resized, 1 added, 8 nets routed again, 152 others moved,
                                          0 markers; the route 1 h 0 min at 12 threads, 35.9 GB at peak
    fill, report, GDS    04:24 to 04:30
    signoff, views,      04:30 to 05:16   the whole signoff run beside the views, then the own checks and scan capture
    own checks

The databases through detailed route and fill (5_2_route.odb,
5_3_fillcell.odb) are equal byte for byte to r11's, and the final database,
DEF and netlist (6_final.odb, 6_final.def, 6_final.v) to r12's. The GDS
differs from r12's only in the dates in its library and cell headers: with
those left out, all 13,667,040 records are equal (scripts/gds_compare.py,
which reports the held-route layout of r14 as different and stops on a
truncated copy).

Verdict
-------

The whole signoff run (``make signoff``'s ``signoff run signoff/tbr.toml
-j 12 --out build/signoff``, 04:30 to 05:04):

.. code-block:: text

    SIGNOFF PASS tbr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  slack        36 of 36 items passed      PASS  clocks       28 of 28 items passed
    PASS  electrical   13 of 13 items passed      PASS  drc           3 of 3 items passed
    PASS  lvs           7 of 7 items passed       PASS  routing       6 of 6 items passed
    PASS  rtl           7 of 7 items passed       PASS  equiv         6 of 6 items passed
    PASS  gatesim      24 of 24 items passed      PASS  mutants       2 of 2 items passed
    PASS  power         6 of 6 items passed       PASS  ir            2 of 2 items passed
    PASS  record       17 of 17 items passed      (and placement, size, structure, grid,
                                                   design, bench, coverage, crossings, macros,
                                                   parasitics, corners, constrained,
                                                   exceptions, sdc, goals)
    figures: bench_phy_word_rate=1 bench_txvector_cycles=131 synth_cells=84175 die_area_um2=36283
             core_area_um2=34624 cell_area_um2=12631 wire_length_um=6.7004e+05 power_mw=62.814
             period_ns=1 setup_slack_ns=0.018519 hold_slack_ns=0.009069 timed_endpoints=54750
             exceptions=14 excepted_endpoints=4856

Every check with something to judge passes in modes ``func`` and ``shift``,
and the figures are r12's (s12) to the last digit. Lock is not applicable in
the clone, which has no reference outside the repository; ``signoff lock`` in
the working copy passes.

Own checks
----------

From the same ``make signoff`` (``signoff-checks`` on 6_final.odb with its
SPEF); no line of the run's output starts with FAIL:

.. code-block:: text

    PASS window             0 of 10099 sinks outside the window (rule 270 to 350 ps)
    PASS insertion          329.9 ps at u_lane0.u_align.buffer_q[4][13]$_DFFE_PP_/CLK (rule at most 350 ps)
    PASS skew               50.1 ps, from 279.8 ps at u_lane1.power_min_q[3]$_DFFE_PP_/CLK (rule at most 80 ps)
    PASS gated share        9779 of 10091 clk_core flops (96.91%) behind a regional gate (rule at least 85.0%)
    PASS SLVT share         1373 of 91597 standard cells (1.50%) on SLVT (rule at most 25.0%)
    gate enables            32 of 32 pass (7 gates and a clone, setup and hold, SS and FF), least 178.8 ps (g_config hold FF)
    floorplan               every rule passes; M7 corridors: 0 wire and via shapes over 92512 routed nets
    PASS four_state in 1 s
    PASS scan shift: 8 chains
    PASS scan capture: 13084 flops in 8 chains, 16 patterns
    views-check: PASS (29 rows), least output hold at FF +41.7 ps (flat), largest optimism 9.7 ps (FF setup, scan_out[2])

What this closes
----------------

``make signoff`` from a clean checkout at the release commit builds the
design, writes and reads back every view, runs the whole signoff run, the
own checks and scan capture, and ends as above, with the figures of r12,
which the README and doc/release.rst give. The release run
(``signoff run --release``) ran on r12's build (record r12_eco), which this
build equals, and again on this build: ``signoff run signoff/tbr.toml --release -j 12 --out
build/signoff-release`` in the same clone, 05:19 to 05:49 UTC, ended
``SIGNOFF PASS tbr: 28 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults``, with the same figures (slack 36 of 36, clocks 28
of 28, electrical 13 of 13, drc 3 of 3 on the deck's 77 windows, lvs 7 of 7,
routing 6 of 6, rtl 7 of 7, mutants 2 of 2, record 17 of 17). The release
bars find nothing open.
