r16: clean build of the trunk on M6 and M7, stopped in the ECO stage
======================================================================

``make signoff NUM_CORES=12`` in a fresh clone of commit b519f95 beside
the project's other folders, with build/ a link to an empty folder, from
16:15:23 UTC on 2026-12-22, meant as release 1.1's clean build. Every
stage ran at 12 threads on an otherwise idle machine (the trunk picture,
trunk-wire and clock-skew reports below ran beside it at 2 threads). It
ended at 19:05 with exit status 2 in the ECO stage's mend, before fill, GDS
and the signoff run: the stage found no V1 cut in the box of the V1.S.2
marker that flow/eco_markers.txt listed from signoff run s11 on r11's
layout, and stopped, as it must on a stale entry. The list is now empty
(commit after b519f95). Release 1.0 stays the release.

Stages
------

.. code-block:: text

    synthesis            16:15 to 16:19   84,175 standard cells, as r13
    floorplan, place     16:19 to 16:36
    clock tree           16:36 to 16:54   trunk gains and 466 delay cells as r15
    global route         16:54 to 17:16   trunk 98.4% of 627.2 um on M6 and M7; clock window step as r15:
                                          three buffers to BUFx12f, 376.4 to 344.0 ps on the global route
    detailed route       17:16 to 18:53   26,491, 3,014, 1,969, 61, 5, 5, 6, 0 markers; 1 h 27 min, 32.3 GB at peak
    ECO, report pass     18:53 to 18:58   see below
    ECO, mend            18:58 to 19:05   two threshold swaps, slew split of net10817 (as r12), then stopped

The routed trunk
----------------

``scripts/analysis/trunk_wire.tcl`` on 5_3_fillcell.odb (the routed
database before the ECO stage; ``make trunk-wire`` reads 6_final.odb, which
this run did not reach):

.. code-block:: text

    group    nets        M2        M3        M4        M5        M6        M7     total   vias
    entry       1       0.0       0.0       0.2       0.1      22.1       6.0      28.4      8
    trunk       1       0.3       1.2       0.6       1.4       1.5     137.2     142.3     61
    taps        8       1.5       2.3       5.2       1.9     423.9       9.0     443.8    126
    gates       8       2.5       6.2     635.1     409.3       0.0       0.0    1053.1    215
    other       2       0.1       1.6      93.8     151.8      39.9       0.0     287.2     41
    all        20       4.3      11.4     735.0     564.5     487.4     152.3    1954.9    451
    PASS trunk: M6 and M7 carry 97.6% of the trunk's 614.5 um (entry, trunk and taps; at least 90%).
    With the gate outputs and other nets under the rule, M6 and M7 carry 32.7% of 1954.9 um.

The M7 corridors hold no block metal (0 shapes in all five). Against r12
(the release): the trunk net ran 136.7 um on M5, and M6 and M7 carried 14.0%
of the 1,959.6 um under the rule, entry, trunk, taps and gate outputs
together. The gate outputs stay on M4 and M5 as planned. The picture
(``make picture-trunk`` on the same database) was doc/trunk_routed.png at
commit bf95344; run r19's picture has taken its place since.

The window at the ECO stage's report pass
-----------------------------------------

Before any mend, with the extracted SPEF of the routed database at SS (the
stage's report, 5_eco.rpt):

.. code-block:: text

    routed   setup -12.5 ps  hold 11.8 ps
    routed   max-slew pins: 19 (worst _139656_/B, 350.48 ps against 320)
    routed   clk_core sinks 262.3 to 315.0 ps at SS, 0 later than 345.0 ps
    routed   clock window missed: 266 sinks outside 270 to 350 ps, skew 52.8 ps (at most 80)

``make check-clock-skew`` with that SPEF (the own check, which also counts
the sinks below an inverted clock) reads 255.5 to 315.0 ps, skew 59.5 ps,
501 of 10,099 sinks under 270 ps: g_lane1 from 263.2 ps, g_stage from
262.2 ps, the ungated branches 255.5 to 275.5 ps; g_lane0 270.3 to 309.3
ps, g_lane2 278.2 to 315.0, g_fill 284.5 to 297.9, g_select 282.2 to 287.2,
g_config 274.5 to 297.4.

The window's ceiling holds with 35 ps to spare, and the floor is missed by
up to 14.5 ps. The tree's expected routed window was 282.3 to 335.1 ps and
the global route's 289.1 to 344.0 ps; the extracted tree came out 20 to 29
ps earlier than both, evenly across the regions. So the trunk gain and the
global route's estimate both leave the tree late against the extraction,
and the clock window step at global route, which moved only the late end,
was driven by an estimate 29 ps late at the top. What is missing is a
calibration of the global route's estimate against the extraction (this
run has both for every sink) and a floor step beside the ceiling step, so
that early leaves are padded before detailed routing as well.

ECO stage
---------

After the report pass, the mend swapped two cells (setup -12.5 to +17.4 ps,
hold +11.8 ps), left the clock window to its mend (no pin later than 345
ps; the mend moves no early pin), split net10817 for 19 slew pins as in
r12, and stopped on the listed marker. No trunk net had been touched.

The trunk-share check fails on a bad input: ``tests/floorplan/trunk_probe.tcl``
on a copy of the same database (every trunk net one 50 um M4 segment), then
scripts/analysis/trunk_wire.tcl, exit 1, ``FAIL trunk: M6 and M7 carry 0.0%
of the trunk's 500.0 um``, as ``make trunk-wire-rejects`` expects.
