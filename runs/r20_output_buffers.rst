r20: output buffers at their pins, tried on r18's placement to global route
=============================================================================

A trial of flow/port_buffers.tcl (commit 3b7d65e; the files were run from a
scratch clone before the commit, with the same code) on r18's global
placement, through the tree and global route, at three threads in a
scratch folder, beside run r19. It answers r19's one failed own check:
views-check found the timing model of ``scan_out[0]`` 10.9 ps optimistic at
FF, and 112 of the 365 outputs with their driving cell more than 20 um from
the pin (record r19_clean_build).

What ran
--------

.. code-block:: text

    05:44 to 05:46   openroad (3 threads): r18's 3_3_place_gp.odb read with 2_floorplan.sdc, then
                     flow/global_place.tcl as the flow sources it (the output-buffer step, the
                     scan enable repair, supplies, placed timing), written as 3_3_place_gp.odb
    05:46 to 06:13   make cts NUM_CORES=3
    06:13 to 06:49   make grt NUM_CORES=3

In the flow the step runs before the hook's first repair; here it ran on
r18's database, which had been through that repair once already, so the
repair ran twice. The moves themselves are the flow's: the local CI run of
commit 3b7d65e (``make place`` at 8 threads) wrote a 3_3_port_buffers.rpt
equal to this trial's, line for line, four of the moved drivers being the
timing-driven placement's own wire buffers (``wire3682``, ``wire5092``,
``wire5096`` and ``wire9411`` on ``scan_out[3..6]``). The databases differ,
so this is not the flow's own result, and a clean build stays to be made.

Output buffers
--------------

3_3_port_buffers.rpt:

.. code-block:: text

    scan_out[0]              output943       141.3 um from its pin, moved to (145.797, 2.160)
    output buffers: 365 outputs, 159 buffers farther than 10 um from their pins (farthest 141.3 um), 159 moved to their pins

The repair that follows found 10 slew violations, inserted 17 buffers on
10 nets and resized one cell. The other 38 outputs are driven by tie cells
and were left. ``scripts/analysis/output_buffers.tcl`` on the global
route's database: 0 of 365 outputs with the driving cell more than 20 um
from the pin, the farthest 13.2 um (``axi_rready``); r19: 112, up to
140.3 um.

Tree and global route
---------------------

.. code-block:: text

    clock tree      646 delay cells ahead of 447 leaves (r18: 654, 452); setup and hold met after the tree's repair
    global route    no overflow; 836,168 um (r18: 833,266 um); M2 49.71%, M3 40.88%, M6 28.53%, M7 2.15%
    trunk           M6 and M7 carry 98.3% of the trunk's 639.7 um of global route (r18: 98.4% of 627.2 um)
    window          routed 277.6 to 326.2 ps (calibrated), 124 sinks under 280 ps; after 12 floor cells
                    280.4 to 326.2 ps, skew 45.8 ps (r18: 279.8 to 329.7 ps after 9)
    timing          setup +17.5 ps, hold +9.7 ps with the platform's wire values (r18: +20.2, +9.5)

The global route's own repair started from -30.9 ps (276 endpoints, the
worst ``u_lane1.u_build.tid_count_q[3]``, inside the block) where r18's
started from -4.8 ps, and ended met. The tree differs from r18's in every
region, since the placement changed; the worst path was not read.

Judged at global route: no overflow, the trunk on M6 and M7, setup and hold
met with the repair margins, the window inside 270 to 350 ps with margin at
both ends, and every output driven from within 13.2 um of its pin.

Detailed route
--------------

``make route NUM_CORES=12`` on this global route ran from 07:49 UTC, alone
on the machine once r19 had ended, and was stopped at 09:03 in its fourth
pass so that the session's work could land:

.. code-block:: text

    pass 0   26,127 markers (r19: 25,937)   20 min 43 s
    pass 1    3,112 markers (r19:  2,853)   24 min 10 s
    pass 2    2,061 markers (r19:  2,022)   14 min 59 s
    pass 3    493 at 90% of the pass when stopped (r19 ended the pass at 56)

Not run: the rest of detailed route, the ECO stage, GDS, the views and
views-check, signoff.
