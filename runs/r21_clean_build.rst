r21: clean build of commit 3b2cfa4, output buffers at their pins
================================================================

``make signoff NUM_CORES=12`` in a fresh clone of commit 3b2cfa4 (the code
of 3b7d65e: each output's buffer moved to its pin after global placement)
beside the project's other folders, so that ``lock`` compares the locked
limits, with build/ a link to an empty folder, from 10:31:26 UTC on
2026-12-23, every stage at 12 threads, meant as release 1.1's clean build.
Beside it ran, at two threads, the congestion count on its global route,
the trunk wire, the workload power and the worst paths (below).

It ended at 13:45:37 UTC (3 h 14 min, 32.1 GB at peak in detailed route)
with exit status 2: **SIGNOFF FAIL**, 28 passed and ``clocks`` failed on
the clock slew at the typical corner, 62.776 ps at
``u_lane1.u_trigger.prev_q[20]$_DFFE_PP_/CLK`` against 60 ps, on 5 of
13,084 clock pins, all on one leaf net. Every own check passed, views-check
among them (largest optimism 1.0 ps, against 10.9 ps in r19). Not a
release.

Stages
------

.. code-block:: text

    synthesis            10:31 to 10:35   84,175 standard cells, as r13, r16, r18 and r19
    floorplan, place     10:35 to 10:51   global placement 567 s; 159 output buffers moved to their pins (3_3_port_buffers.rpt, as r20)
    clock tree           10:51 to 11:05   653 delay cells ahead of 450 leaves; expected routed 293 to 338 ps (calibrated)
    global route         11:05 to 11:18   no overflow; trunk 98.3% of 637.8 um on M6 and M7
    detailed route       11:18 to 12:47   27,146, 3,016, 1,924, 64, 17, 17, 0 markers; 1 h 20 min in the router, 32.1 GB at peak
    fill                 12:47 to 12:48
    ECO, report pass     12:48 to 12:49   extraction, SPEF written
    ECO, second pass     12:49 to 12:59   two threshold swaps, no wire changed
    GDS                  12:59 to 13:07
    signoff run          13:07 to 13:45   28 passed, clocks failed
    views, own checks    13:07 to 13:45   beside the signoff run; every one passes

Global route
------------

The window step (5_1_grt_clock_window.rpt) on the calibrated estimate:

.. code-block:: text

    routed     clk_core sinks 278.1 to 325.4 ps at SS (calibrated), skew 47.3 ps, 0 later than 332.0 ps, 12 earlier than 280.0 ps; setup 48.3 ps, hold 10.8 ps
    floor 1    clk_core sinks 280.0 to 325.4 ps at SS (calibrated), skew 45.4 ps, 0 later than 332.0 ps, 0 earlier than 280.0 ps; setup 48.3 ps, hold 10.8 ps
    delay cells added: 3

Router's congestion report (GRT-0096): M2 49.53%, M3 40.63%, M4 35.85%, M5
16.88%, M6 28.66%, M7 2.36%, no overflow on any layer. ``make congestion
ANALYSIS_RUN=r21`` on this global route is in the analyses (Crossbar
congestion).

ECO stage
---------

5_eco.rpt, on the extracted SPEF of the routed database:

.. code-block:: text

    router markers: 0, on 0 signal nets
    routed   setup -2.0 ps  hold -1.4 ps
    routed   max-slew pins: 0
    routed   clk_core sinks 277.7 to 343.2 ps at SS, 0 later than 350.0 ps
    routed   clock window met: 0 sinks outside 270 to 350 ps, skew 65.6 ps (at most 80)
    signoff markers listed: 0
    cells swapped: 2
      swapped _132174_ OA21x2_ASAP7_75t_L -> OA21x2_ASAP7_75t_SL
      swapped u_xbar.g_bank\[2\].row_q\[74\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R
    swapped  setup 7.4 ps  hold 6.5 ps
    swapped  max-slew pins: 0
    cells added: 0, resized: 2, moved: 0
    nets routed again: 0
    router markers after the ECO: 0 (no wire changed)

The window held as routed, before any mend. The stage swapped two cells to
a threshold twin of the same footprint and routed nothing, so no trunk net
was touched. It did not time clock slew at the typical corner, which its
session did not load; that is the check signoff failed.

Trunk wire per layer
--------------------

``make trunk-wire ANALYSIS_RUN=r21`` on 6_final.odb:

.. code-block:: text

    group    nets        M2        M3        M4        M5        M6        M7     total   vias
    entry       1       0.0       0.0       0.2       0.1      22.1       6.0      28.4      8
    trunk       1       0.1       0.8       0.7       0.7       1.6     137.1     141.0     60
    taps        8       1.1       1.8       4.0       2.4     425.8       8.3     443.3    118
    gates       8       1.4       5.4     662.7     428.0      45.0       0.0    1142.5    179
    other       1       0.2       0.7      71.0      87.6      44.2       0.0     203.7     47
    all        19       2.8       8.7     738.6     518.8     538.7     151.3    1958.9    412
    PASS trunk: M6 and M7 carry 98.0% of the trunk's 612.8 um (entry, trunk and taps; at least 90%).
    The corridors cover 34.1% of the core width and hold 0 shapes of block metal on M7.

Window per region
-----------------

``make check-clock`` on 6_final.odb with 6_final.spef (late rising arrival
at SS):

.. code-block:: text

    PASS region g_lane0      2313 sinks, earliest  283.5 ps, latest  343.2 ps (u_lane0.u_deagg.out_data[4]$_DFFE_PP_/CLK)
    PASS region g_lane1      2313 sinks, earliest  279.5 ps, latest  311.8 ps
    PASS region g_lane2      2313 sinks, earliest  281.3 ps, latest  314.6 ps
    PASS region g_stage      1546 sinks, earliest  280.2 ps, latest  320.1 ps
    PASS region g_fill        687 sinks, earliest  284.7 ps, latest  296.3 ps
    PASS region g_select      120 sinks, earliest  282.8 ps, latest  290.4 ps
    PASS region g_config      495 sinks, earliest  289.0 ps, latest  305.2 ps
    PASS region ungated       312 sinks, earliest  277.7 ps, latest  308.6 ps
    PASS window             0 of 10099 sinks outside the window (rule 270 to 350 ps)
    PASS skew               65.6 ps, from 277.7 ps at u_lane0.u_rx_fifo.rgray_q[3]$_SDFFE_PP0P_/CLK (rule at most 80 ps)

Gate CLK arrivals (late, from the hold checks of the gate-enable part) at
SS / FF: g_fill 78.0 / 49.5, g_stage 86.3 / 58.7, g_select 99.7 / 71.2,
g_config 102.2 / 73.7, g_lane1 103.2 / 74.3, clone g_lane1.u_icg_4 106.8 /
77.4, g_lane0 108.4 / 79.1, g_lane2 112.6 / 82.8 ps. 32 of 32 enable
checks pass, least 180.5 ps (g_config hold FF).

Worst paths per clock
---------------------

``make worst-paths`` on 6_final.odb with the signoff run's SPEF, one
corner a session; the worst endpoint of each clock's register group:

.. code-block:: text

    slow corner, setup
    clk_core  u_lane0.u_build.fifo_data[17]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)            1235.1 1227.6    7.4 (MET)
    clk_phy   u_lane2.u_rx_fifo.mem_q[5][24]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)           3121.6 1951.3 1170.3 (MET)
    clk_fab   u_prefetch.u_fab.arlen_q[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)              1307.9 1228.7   79.3 (MET)
    clk_ring  u_ring.ring_out_data[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)                  9784.3 5071.5 4712.8 (MET)
    fast corner, hold
    clk_core  u_lane0.u_build.tail_q[0]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)                254.9  261.4    6.5 (MET)
    clk_phy   u_lane2.u_rx_fifo.mem_q[5][1]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)            114.6  130.2   15.6 (MET)
    clk_fab   u_prefetch.u_pay_fifo.mem_q[1][60]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)        92.8  109.9   17.2 (MET)
    clk_ring  u_ring.ring_out_data[1]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)                   81.7  100.2   18.4 (MET)

Signoff run
-----------

``signoff run signoff/tbr.toml -j 12 --out build/signoff`` (from ``make
signoff``), build/signoff/report.json:

.. code-block:: text

    SIGNOFF FAIL tbr (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  clocks       26 of 28 items passed
          fail slew/func/TT: 62.776 ps (at most 60), u_lane1.u_trigger.prev_q[20]$_DFFE_PP_/CLK; 5 of 13084 pins over
          fail slew/shift/TT: 62.776 ps (at most 60), u_lane1.u_trigger.prev_q[20]$_DFFE_PP_/CLK; 5 of 13084 pins over
    figures: synth_cells=84175 cell_area_um2=12633 wire_length_um=6.7053e+05 power_mw=62.768
             setup_slack_ns=0.007429 hold_slack_ns=0.006464

Per mode and corner (``func``): setup +7.4 ps at SS, +174.3 ps at TT,
+242.1 ps at FF; hold +19.2 ps at SS, +14.8 ps at TT, +6.5 ps at FF
(``shift`` has the same hold and 6.09 ns or more of setup). Worst slew
299.2 ps at SS (``place11828/A``, limit 320 ps), 294.0 ps at FF; static IR
2.05% (VSS) and 1.97% (VDD) at 62.77 mW; DRC 0 judged markers in the 77
windows the deck drew; routing 0 violations and 0 opens over 92,560 nets;
``rtl`` 357 of 357 outputs and 13,109 of 13,193 registers proved, 84 of
40,854 points on random cycles.

The five pins over 60 ps are the far loads of ``clknet_leaf_1_clk_lane1_part1``,
a BUFx8 (SLVT) leaf with 31 clock pins in lane 1's trigger parser. A session
with the typical corner alone on the ECO stage's SPEF (flow/eco_clock_slew.tcl,
commit 2042bcb) reads the same 62.776 ps, and times the leaf at 60.2 ps with
BUFx10, 59.2 ps with BUFx12 and 58.3 ps with BUFx12f. The placement moved
with the output buffers, so this leaf's sinks are not r19's; r19's worst
clock slew was 57.0 ps.

Own checks
----------

``make signoff-checks`` and ``make views views-check`` on 6_final.odb and
6_final.spef:

.. code-block:: text

    PASS window             0 of 10099 sinks outside the window (rule 270 to 350 ps)
    PASS insertion          343.2 ps at u_lane0.u_deagg.out_data[4]$_DFFE_PP_/CLK (rule at most 350 ps)
    PASS skew               65.6 ps, from 277.7 ps at u_lane0.u_rx_fifo.rgray_q[3]$_SDFFE_PP0P_/CLK (rule at most 80 ps)
    PASS gated share        9779 of 10091 clk_core flops (96.91%) behind a regional gate (rule at least 85.0%)
    PASS SLVT share         1145 of 91598 standard cells (1.25%) on SLVT (rule at most 25.0%)
    gate enables            32 of 32 PASS, least 180.5 ps (g_config hold FF)
    PASS M7 corridors free, routed    0 wire and via shapes on M7 inside the corridors, over 92514 routed nets
    PASS four_state; PASS scan shift: 8 chains
    PASS scan capture: 13084 flops in 8 chains, 16 patterns
    views-check: PASS (29 rows)

The output rows of views-check, which r19 failed:

.. code-block:: text

    PASS SS setup output              327 ports, worst flat 117.9, box 118.2 ps, optimism +1.0 ps (phy0_tx_data[0]), pessimism +0.0 ps (-), 0 outside
    PASS TT setup output              327 ports, worst flat 233.1, box 233.4 ps, optimism +0.9 ps (phy0_tx_data[0]), pessimism +0.0 ps (-), 0 outside
    PASS FF setup output              327 ports, worst flat 299.5, box 299.9 ps, optimism +0.9 ps (phy0_tx_data[0]), pessimism +0.0 ps (-), 0 outside

With every output's buffer at its pin the model's largest optimism fell
from 10.9 ps (r19, ``scan_out[0]``) to 1.0 ps.

Analyses on this build
----------------------

In the working copy at 3b2cfa4, with ``ANALYSIS_LAYOUT`` naming this
build's layout folder: ``make congestion``, ``make trunk-wire`` and ``make
power`` with ``ANALYSIS_RUN=r21`` (doc/analyses.rst), and ``make
picture-trunk`` (doc/trunk_routed.png). The workload power is 46.727 mW
(38.928 mW with the required macro figures), IR 1.96% (VDD) and 2.03% (VSS).

r22: the clock slew mend on r21's databases
-------------------------------------------

r21's build folder copied, with its dates, under a clone of commit 2042bcb
(the ECO stage's clock slew check at TT, flow/eco_clock_slew.tcl), then
``make eco NUM_CORES=12`` from 14:24 UTC. The report pass (ECO_MEND=0)
read what signoff read:

.. code-block:: text

    routed   setup -2.0 ps  hold -1.4 ps
    routed   clock window met: 0 sinks outside 270 to 350 ps, skew 65.6 ps (at most 80)
    routed   clock slew at TT: worst 62.776 ps at u_lane1.u_trigger.prev_q[20]$_DFFE_PP_/CLK, 6 pins over 59.0 ps

The mend pass, from 14:49, made r21's two threshold swaps and then:

.. code-block:: text

    clock slew: clkbuf_leaf_1_clk_lane1_part1 BUFx8_ASAP7_75t_SL -> BUFx12f_ASAP7_75t_SL, worst pin of its net 58.345 ps at TT on the routed wires
    clock    clock window met: 0 sinks outside 270 to 350 ps, skew 65.6 ps (at most 80)
    clock    setup 7.4 ps  hold 6.5 ps
    moved clkbuf_leaf_1_clk_lane1_part1 9126 52920 R0 -> 9342 51840 R0
    nets routed again: 2 (2 still had wires)
      net clk_pad_82_y
      net clknet_leaf_1_clk_lane1_part1

Its detailed route, which passes over every tile, stopped at 15:13, at 20%
of its first pass, with ``[ERROR DRT-1231] Pin
u_prefetch.u_pay_fifo.mem_q\[2\]\[102\]$_DFFE_PP_/SE does not have access
point``, a scan-enable pin of a net the stage had not touched. Commit
d27f7a6 caught the error and was to take that pin's net out and route
again; run once more from the same files at 15:14 (the mend pass alone,
the report pass's SPEF kept), it stopped on the same pin at 15:41, and the
catch did not act, since the error's message holds only the code
``DRT-1231`` and not the pin. The stage then failed with "ECO: detailed
route failed: DRT-1231", as written. Commit ec8a734 reads the pin from the
stage's log instead; run a third time from 15:44, the stage stopped on the
same pin and failed in the same way, since the log, read at the catch, did
not yet hold the router's line. No GDS and no signoff run
followed, so r22 decided only that the mend's sizing and timing hold
(window unchanged, setup +7.4 ps, hold +6.5 ps in the stage's session) and
that its route needs the DRT-1231 handling.
