r24: the repaired RTL and the macro check derate, built from a clean clone
==========================================================================

The new layout for the RTL repairs of commits 1d8d2cc and 9980adf (delimiter
layout, N_DBPS, AC Preference Level, ring reset, outstanding beats, FIFO
depth, reset crossings) and the SRAM macros' check derate (c25091b).
``make signoff NUM_CORES=12`` ran in a fresh clone beside the project's other
folders, so that ``lock`` compares the locked limits, with build/ a link to
an empty folder, every stage at 12 threads.

What ran
--------

.. code-block:: text

    04:30 to 04:52   clone of 1d8d2cc: stopped by hand in synthesis, when the four-state
                     simulation of CI could not build ring_node and config_core (Icarus)
    05:00 to 05:35   clone of ba27fc0 (RTL of 9980adf): synthesis, floorplan, placement, tree;
                     global route stopped, GRT-0116 on M7 in the trunk's own route
    05:48 to 06:04   from the tree on at e2dd13f (taps moved out of the M7 corridors):
                     stopped by hand, hold repair after the tree held at -38.3 ps
    06:05 to 06:18   from the tree on at 0472b36 (gate and ungated buffer in one row):
                     the tree step stopped, DPL-0033, the buffer on an end cap
    06:20 to 06:44   from the tree on at 463b9e1: global route stopped, GRT-0116 again
    06:45 to 07:04   from the tree on at ae7310d (tap rows clear of the M6 straps): the tree
    07:04 to 07:19   global route: no overflow; the trunk 97.9% of 719.4 um on M6 and M7
    07:19 to 08:01   detailed route: 25,570, 2,919, 1,720, 37, 7, 7, 0 markers (42 min, 33.1 GB)
    08:01 to 08:05   fill; ECO stage, report pass
    08:05 to 08:49   ECO stage, mend pass: stopped by hand, its repair_timing at -1.3 ps

The clone was fast-forwarded in place during placement (to ae53cce, the
workload case) and at each restart. Between ba27fc0 and
ae7310d only flow/clock_trunk.tcl (the tree step's hook), the model's
workload case with its bench files, and documents changed, so synthesis,
floorplan and placement of 05:00 to 05:11 stand for the final commit, and
every stage from the tree on ran at ae7310d.

The trunk's own global route
----------------------------

.. code-block:: text

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_tap_select
    violation type: Vertical congestion
        srcs: net:clk_tap_select
        comment: capacity:0 usage:1 overflow:1
        bbox = (69.5400, 62.1300) - (70.1100, 62.7000) on Layer -
    Error: global_route.tcl, 121 trunk: the route of the trunk alone on M6-M7 failed: GRT-0116

The trunk is routed alone on M6 (across) and M7 (along) before the rest of
the design. The median of g_select's registers put its gate and ungated
buffer at x 69.7 to 74.4 um, inside the M7 corridor from 62.7 to 78.3 um,
and at y 62.37 um, under the VDD and VSS straps on M6 (61.93 to 62.60 um).
With M6 taken by the straps and no M7 in the corridor, the router had no
way to step to a free row. Putting the gate and buffer in one row
(0472b36, with 463b9e1 for an end cap) did not help, since the row was
still under the straps. Moving every tap out of the corridors (e2dd13f)
moved five of seven taps by up to 12 um, and hold repair after the tree
then stalled at -38.3 ps on a scan input; that try was stopped and the
change reverted. Each tap and clone row is now kept a global-route cell
(0.6 um) clear of the M6 straps (ae7310d); g_select's tap moved up to
63.45 um.

Global route
------------

The window step (5_1_grt_clock_window.rpt) on the calibrated estimate:

.. code-block:: text

    routed     clk_core sinks 268.3 to 326.4 ps at SS (calibrated), skew 58.0 ps, 0 later than 332.0 ps, 207 earlier than 280.0 ps; setup 32.8 ps, hold 4.0 ps
    floor 1    clk_core sinks 280.0 to 326.4 ps at SS (calibrated), skew 46.3 ps, 0 later than 332.0 ps, 0 earlier than 280.0 ps; setup 31.4 ps, hold 3.0 ps
    padded     clk_core sinks 279.4 to 326.4 ps at SS (calibrated), skew 47.0 ps, 0 later than 332.0 ps, 8 earlier than 280.0 ps; setup 32.8 ps, hold 3.2 ps
    delay cells added: 20

Router's congestion report (GRT-0096): M2 48.84%, M3 41.12%, M4 33.15%, M5
16.96%, M6 25.78%, M7 3.31%, no overflow on any layer. The worst clk_core
setup endpoint after the stage's repair (5_1_grt_worst.rpt) missed:

.. code-block:: text

    u_lane0.u_build.body_left_q[1]$_SDFFE_PP1P_/D (SDFHx1_ASAP7_75t_L) 1225.1 1252.8  -27.7 (VIOLATED)

Its path starts at ``u_reset.u_phy_gone.q`` (clock at 304.5 ps) and runs
948 ps through the lane's abort decode to a register clocked at 266.2 ps on
the tree's estimate. r23, on part of the repairs, had +20.1 ps at this
stage. Hold after the stage's repair was +9.1 ps at FF (222 buffers).

ECO stage, report pass
----------------------

5_eco.rpt, on the extracted SPEF of the routed database:

.. code-block:: text

    router markers: 0, on 0 signal nets
    routed   setup -12.4 ps  hold 3.6 ps
    routed   max-slew pins: 13
      slew place10568/A                          320.00  343.60  -23.60 (VIOLATED)
    routed   clk_core sinks 273.9 to 330.9 ps at SS, 0 later than 350.0 ps
    routed   clock window met: 0 sinks outside 270 to 350 ps, skew 57.0 ps (at most 80)
    routed   clock slew at TT: worst 95.785 ps at u_lane1.u_align.buffer_q[0][16]$_DFFE_PP_/CLK, 69 pins over 59.0 ps
    clock slew: clkbuf_4_10__f_clk_lane1_part4 has no stronger drive that takes its pins under 59.0 ps, left
    clock slew: clkbuf_4_11__f_clk_lane1_part4 has no stronger drive that takes its pins under 59.0 ps, left
    clock slew: clkbuf_4_15__f_clk_lane1_part4 has no stronger drive that takes its pins under 59.0 ps, left
    clock slew: clkbuf_4_1__f_clk_select_part0 has no stronger drive that takes its pins under 59.0 ps, left
    slew split: net9877 (BUFx10_ASAP7_75t_SL, 42 loads): 21 loads to place9886_split at (182.7, 17.4)

The window holds as routed. Three misses stand. Setup is -12.4 ps, on the
path above. The clock slew at the typical corner reaches 95.8 ps on three
last-level buffers of ``clk_lane1_part4``, whose loads are lane 1's byte
aligner registers, and on one of ``clk_select_part0``. The tree gave those
buffers more load than any drive carries under 60 ps, so the mend by a
stronger buffer cannot reach them, and the tree itself needs smaller leaves
there. Thirteen pins exceed the 320 ps Liberty slew limit. The mend pass's
repair_timing stood at -1.3 ps (``u_lane2.u_build.delim_q[17]``) for more
than 30 minutes without a new line, and the run was stopped there.

Not run
-------

The mend pass's route, GDS, the signoff run, the hand-off views and every
own check on the routed database did not run to completion, so nothing of
r24 is signed off, and the layout picture, trunk wire, congestion and power
analyses remain r21's. The misses stand in signoff/pending with the stage's
figures.
