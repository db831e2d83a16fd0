r18: clean build of commit 92d5420, the trunk on M6 and M7 with the window met by the tree
============================================================================================

``make signoff NUM_CORES=12`` in a fresh clone of commit 92d5420 beside
the project's other folders, with build/ a link to an empty folder, from
22:12:01 UTC on 2026-12-22, meant as release 1.1's clean build. It was
stopped at 02:36 UTC, its ECO stage still routing, so that the session's
work could land, so fill, GDS, the signoff run, the own checks and
``--release`` did not run. Not a release; release 1.0 stays the release. Every stage ran at 12 threads; beside it ran
only the calibration dumps below, at one thread each, during the ECO stage.

Stages
------

.. code-block:: text

    synthesis            22:12 to 22:16   84,175 standard cells, as r13 and r16
    floorplan, place     22:16 to 22:34   3_3_place_gp.odb equal in size to r16's
    clock tree           22:34 to 23:06   654 delay cells ahead of 452 leaves; expected routed 285.0 to 313.5 ps
                                          (calibrated); CTS timing repair after the padding took most of the stage
    global route         23:06 to 23:31   no overflow; trunk 98.4% of 627.2 um on M6 and M7; window step below
    detailed route       23:31 to 00:53   25,937, 2,853, 2,022, 56, 2, 2, 0 markers; 1 h 32 min, 32.7 GB at peak
    ECO, report pass     00:53 to 01:07   see below
    ECO, mend            01:07 to 02:36      stopped while routing

The clock window at global route
--------------------------------

flow/grt_clock_window.tcl on the calibrated estimate (5_1_grt_clock_window.rpt):

.. code-block:: text

    routed     clk_core sinks 277.7 to 329.7 ps at SS (calibrated), skew 52.0 ps, 0 later than 332.0 ps, 85 earlier than 280.0 ps; setup 39.0 ps, hold 11.7 ps
    buffers resized: 0
    floor 1    clk_core sinks 280.0 to 329.7 ps at SS (calibrated), skew 49.7 ps, 0 later than 332.0 ps, 0 earlier than 280.0 ps; setup 39.0 ps, hold 2.3 ps
    padded     clk_core sinks 279.8 to 329.7 ps at SS (calibrated), skew 49.9 ps, 0 later than 332.0 ps, 1 earlier than 280.0 ps; setup 39.0 ps, hold 2.4 ps
    delay cells added: 9

With the platform's wire values the global route reads setup +20.2 ps and
hold +9.5 ps (5_1_grt_timing.rpt), and the window 277.9 to 354.2 ps
(5_1_grt_trunk.rpt), which is the uncalibrated estimate's, 20 to 29 ps late
on r16.

The window at the ECO stage's report pass
-----------------------------------------

Before any mend, with the extracted SPEF of the routed database at SS
(5_eco.rpt):

.. code-block:: text

    router markers: 0, on 0 signal nets
    routed   setup 6.8 ps  hold 2.4 ps
    routed   max-slew pins: 0
    routed   clk_core sinks 278.1 to 345.7 ps at SS, 8 later than 345.0 ps
    routed   clock window met: 0 sinks outside 270 to 350 ps, skew 67.7 ps (at most 80)

The window holds as routed, before any mend, with 8.1 ps to spare at the
floor and 4.3 ps at the ceiling. The calibration was fitted on r16 alone;
on this run, which it was not fitted on, extracted less calibrated
global-route arrival reads -9.2 to +17.6 ps over the 10,091 registers
(r16: -8.0 to +15.0), region means -3.8 to +4.7 ps
(``scripts/analysis/clock_arrivals.tcl`` on 5_1_grt.odb and on 5_route.odb
with 5_eco.spef, then ``scripts/analysis/clock_calibration.py arrivals``;
its output below, with the ungated branches' rows joined by hand):

.. code-block:: text

    region    pins  est min  est max  ext min  ext max diff mean    sd    min    max below gate
    config     495    291.3    304.1    294.3    307.1       2.9   1.9   -1.6    6.3       -3.4
    fill       687    288.0    298.4    285.7    296.5      -3.3   1.8   -7.9    1.2       -4.5
    lane0     2313    286.9    329.7    287.7    345.7       4.3   3.7   -2.0   17.6       -1.8
    lane1     2313    280.2    311.7    278.1    309.7      -2.4   3.4   -9.2   10.4       -6.7
    lane2     2313    279.9    306.1    279.6    318.5       4.3   4.0   -3.1   13.2       -3.7
    select     120    281.8    287.6    283.3    289.7       2.0   0.6    0.3    3.3       -1.6
    stage     1538    283.1    316.0    281.2    323.1       1.1   2.5   -4.4    8.2       -1.8
    ungated    312    280.2    311.9    280.5    308.3   (the seven free_* rows in one; their means -3.8 to +4.7)
    all      10091 extracted less estimated -9.2 to 17.6 ps

The latest pins are g_lane0's part 1 (345.7 ps), 17.6 ps later than the
estimate at most: the same branch that r15 and r16 found late at global
route (on r15 its gate net ran 309 um on M4 and M5; not measured here).

ECO stage
---------

After the report pass (5_eco.rpt): no cell swapped (setup and hold already
positive, no slew pin), no signoff marker listed. The clock window mend,
a guard with its ceiling 5 ps inside the window, found 8 sinks over 345 ps
and gave ``clk_root_lane0_1`` the next drive strength (BUFx12 to BUFx12f
SLVT), which brought the latest pin to 335.2 ps and the window to 278.1
to 335.2 ps (skew 57.2 ps) without a new setup or hold miss. No cell was
added, moved or removed; no trunk net was touched.

The stage then routed again the resized buffer's nets, ``clk_lane0`` and
``clk_lane0_part1``, and three level and leaf nets of g_lane0's part 1
that lost their wires in the incremental global route, in its own session
over every tile (``ECO_HOLD=0``, the default). The router's passes read
306, 306, 18 markers and then 6 from the 3rd to the 16th pass (5_4_eco.log,
01:00 to 02:36 UTC, 34.7 GB at peak); the markers' rules and places were
not read before the run was stopped.

The resize was not needed to meet the window, which held at the report
pass with 4.3 ps to spare. Leaving the routed database unmended where the
window already holds (``ECO_MEND=1``, or a guard ceiling at the window
itself) would have passed it through without a route; neither was run.
