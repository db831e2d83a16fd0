r19: clean build of commit 0ff2b58, the trunk on M6 and M7 and the window met by the tree
==========================================================================================

``make signoff NUM_CORES=12`` in a fresh clone of commit 0ff2b58 beside the
project's other folders (so that ``lock`` compares the locked limits), with
build/ a link to an empty folder, from 03:39:07 UTC on 2026-12-23, meant as
release 1.1's clean build. Every stage ran at 12 threads. Beside it ran, at
three threads each: until 05:32 the same last stages on r18's databases
(r18b, below), and from 05:45 run r20's trial of the output buffers
(record r20_output_buffers).

It ended at 07:40:34 UTC (4 h 01 min, 33.0 GB at peak) with exit status 2:
**SIGNOFF PASS** (29 passed, lock judged), but one own check, views-check,
failed on one of its 29 rows, so this build is not a release.

Stages
------

.. code-block:: text

    synthesis            03:39 to 03:45   84,175 standard cells, as r13, r16 and r18
    floorplan, place     03:45 to 04:04   global placement 888 s
    clock tree           04:04 to 04:38   654 delay cells ahead of 452 leaves; expected routed 293 to 338 ps (calibrated)
    global route         04:38 to 04:53   no overflow; trunk 98.4% on M6 and M7; window step as r18
    detailed route       04:53 to 06:25   25,937, 2,853, 2,022, 56, 2, 2, 0 markers; 1 h 23 min in the router, 32.2 GB at peak
    fill                 06:25 to 06:26
    ECO, report pass     06:26 to 06:28   extraction, SPEF written
    ECO, second pass     06:28 to 06:39   nothing to mend: the database passes through
    GDS                  06:39 to 06:48
    signoff run          06:48 to 07:30   29 passed
    views, own checks    06:48 to 07:40   beside the signoff run; views-check fails

Every database from global route to fill equals r18's byte for byte
(5_1_grt.odb, 5_2_route.odb and 5_3_fillcell.odb have the same MD5 sums),
so r18's global-route and calibration figures (record r18_release_1_1)
are this build's too.

ECO stage
---------

5_eco.rpt, on the extracted SPEF of the routed database:

.. code-block:: text

    router markers: 0, on 0 signal nets
    routed   setup 6.8 ps  hold 2.4 ps
    routed   max-slew pins: 0
    routed   clk_core sinks 278.1 to 345.7 ps at SS, 0 later than 350.0 ps
    routed   clock window met: 0 sinks outside 270 to 350 ps, skew 67.7 ps (at most 80)
    signoff markers listed: 0
    nothing to mend: the database passes through

No cell was swapped, resized, added or moved, and no net was routed again;
the database that GDS reads is the router's file.

Trunk wire per layer
--------------------

``make trunk-wire`` on 6_final.odb:

.. code-block:: text

    group    nets        M2        M3        M4        M5        M6        M7     total   vias
    entry       1       0.0       0.0       0.2       0.1      22.1       6.0      28.4      8
    trunk       1       0.2       0.6       0.8       1.3       1.7     136.3     140.8     62
    taps        8       1.8       1.5       3.8       2.3     425.1       8.6     443.1    124
    gates       8       0.7       3.8     637.9     426.6       0.0       0.0    1069.0    175
    other       2       0.1       1.6      94.7     150.9      39.0       0.0     286.3     38
    all        20       2.8       7.5     737.4     581.2     487.8     150.9    1967.6    407
    PASS trunk: M6 and M7 carry 97.9% of the trunk's 612.3 um (entry, trunk and taps; at least 90%).
    The corridors cover 34.1% of the core width and hold 0 shapes of block metal on M7.

Window per region
-----------------

``make check-clock`` on 6_final.odb with 6_final.spef (late rising arrival
at SS):

.. code-block:: text

    PASS region g_lane0      2313 sinks, earliest  287.7 ps, latest  345.7 ps (u_lane0.u_trigger.frame_ok_q$_DFFE_PP_/CLK)
    PASS region g_lane1      2313 sinks, earliest  278.1 ps, latest  309.7 ps
    PASS region g_lane2      2313 sinks, earliest  279.6 ps, latest  318.5 ps
    PASS region g_stage      1546 sinks, earliest  281.2 ps, latest  323.1 ps
    PASS region g_fill        687 sinks, earliest  285.7 ps, latest  296.5 ps
    PASS region g_select      120 sinks, earliest  283.3 ps, latest  289.7 ps
    PASS region g_config      495 sinks, earliest  294.3 ps, latest  307.1 ps
    PASS region ungated       312 sinks, earliest  280.5 ps, latest  308.3 ps
    PASS window             0 of 10099 sinks outside the window (rule 270 to 350 ps)
    PASS skew               67.7 ps, from 278.1 ps at u_lane1.u_trigger.prev_q[16]$_DFFE_PP_/CLK (rule at most 80 ps)

Gate CLK arrivals (late, from the hold checks of the gate-enable part) at
SS / FF: g_fill 79.3 / 50.3, g_stage 87.4 / 59.3, g_select 100.4 / 71.2,
g_lane1 104.8 / 75.2, g_lane0 109.3 / 79.5, clone g_lane1.u_icg_4 108.1 /
78.0, g_lane2 113.2 / 82.9, g_config 103.7 / 74.6 ps. 32 of 32 enable
checks pass, least 177.1 ps (g_config hold FF).

Worst paths per clock
---------------------

``make worst-paths`` on 6_final.odb with the signoff run's SPEF, one
corner a session; the worst endpoint of each clock's register group:

.. code-block:: text

    slow corner, setup
    clk_core  u_desc.g_aci[1].u_cache.u_ram/ren_in (fakeregfile_128x64)                    1203.2 1196.4    6.8 (MET)
    clk_phy   u_lane0.u_phy_tx.tx_data[14]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)              3135.3 2013.9 1121.3 (MET)
    clk_fab   u_prefetch.u_fab.arlen_q[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)                  1308.9 1226.2   82.7 (MET)
    clk_ring  u_ring.ring_out_data[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)                      9783.8 5083.0 4700.8 (MET)
    fast corner, hold
    clk_core  u_lane2.u_rx_fifo.u_wgray_sync.g_bit[0].u_sync.meta_q$_DFF_P_/SI (SDFHx1)      201.7  204.1    2.4 (MET)
    clk_phy   u_lane0.u_phy_tx.txvec_data[23]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)               95.4  113.7   18.4 (MET)
    clk_fab   u_prefetch.u_fab.beat_q[24]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)                    95.9  111.4   15.5 (MET)
    clk_ring  u_ring.reg_bssid[56]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)                       86.6  104.0   17.4 (MET)

The least setup is a descriptor cache's read enable, the least hold a scan
input into a synchroniser's first stage.

Signoff run
-----------

``signoff run signoff/tbr.toml -j 12 --out build/signoff`` (from ``make
signoff``), build/signoff/report.json:

.. code-block:: text

    SIGNOFF PASS tbr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: synth_cells=84175 cell_area_um2=12630 wire_length_um=6.7028e+05 power_mw=62.78
             setup_slack_ns=0.006825 hold_slack_ns=0.002368

Per mode and corner: setup +6.8 ps at SS, +218.5 ps at TT, +276.5 ps at FF;
hold +6.7 ps at SS, +5.1 ps at TT, +2.4 ps at FF (``func``; ``shift``
has the same hold and 6.04 ns or more of setup). Worst slew 316.1 ps at SS
(``u_desc.g_aci[2].mpdu_len_q[3]$_DFFE_PP_/SI``, limit 320 ps), 300.6 ps at
FF; static IR 2.05% (VSS) and 1.97% (VDD) at 62.78 mW; clock slew 57.0 ps at
TT; DRC 0 judged markers in the 77 windows the deck drew; LVS 7 of 7;
``rtl`` 357 of 357 outputs and 13,106 of 13,193 registers proved, 87 of
40,854 points on random cycles. Every figure equals r18b's but the RTL
simulation's run time.

Own checks
----------

``make signoff-checks`` and ``make views views-check`` on 6_final.odb and
6_final.spef:

.. code-block:: text

    PASS window             0 of 10099 sinks outside the window (rule 270 to 350 ps)
    PASS insertion          345.7 ps at u_lane0.u_trigger.frame_ok_q$_DFFE_PP_/CLK (rule at most 350 ps)
    PASS skew               67.7 ps, from 278.1 ps at u_lane1.u_trigger.prev_q[16]$_DFFE_PP_/CLK (rule at most 80 ps)
    PASS gated share        9779 of 10091 clk_core flops (96.91%) behind a regional gate (rule at least 85.0%)
    PASS SLVT share         1389 of 91585 standard cells (1.52%) on SLVT (rule at most 25.0%)
    gate enables            32 of 32 PASS, least 177.1 ps (g_config hold FF)
    PASS M7 corridors free, routed    0 wire and via shapes on M7 inside the corridors, over 92500 routed nets
    PASS four_state; PASS scan shift: 8 chains
    PASS scan capture: 13084 flops in 8 chains, 16 patterns
    views-check: FAIL (1 of 29 rows)

views-check fails on one row:

.. code-block:: text

    FAIL FF setup output              327 ports, worst flat 305.3, box 306.7 ps, optimism +10.9 ps (scan_out[0]), pessimism +0.0 ps (-), 1 outside
    PASS SS setup output              327 ports, worst flat 131.9, box 133.6 ps, optimism +8.5 ps (scan_out[6]), pessimism +0.0 ps (-), 0 outside
    PASS TT setup output              327 ports, worst flat 242.3, box 243.6 ps, optimism +9.8 ps (scan_out[0]), pessimism +0.0 ps (-), 0 outside

The flat and black-box paths to ``scan_out[0]`` at FF (setup; OpenSTA with
the views' netlist, SPEF and FF model, the check's own constraints) part at
the last stage:

.. code-block:: text

    flat:  u_lane0.u_build.cand_meta_q[48]$_DFFE_PP_/QN   252.6 ps
           output943/Y (BUFx2_ASAP7_75t_L)                285.1 ps   load 31.6 fF, slew 90.6 ps
           scan_out[0] (out)                              354.4 ps   wire 69.3 ps, slew 228.1 ps
    box:   u_block/scan_out[0] (tbr_top)                  343.5 ps   load 31.6 fF, slew 87.1 ps

The model's pin capacitance for ``scan_out[0]`` is the port net's wire
(26.6 fF), and its delay table is the last buffer's against that lumped
load, so the wire's resistance from ``output943``, 140 um from its pin, is
left out. ``make output-buffers`` (scripts/analysis/output_buffers.tcl on
6_final.odb, then scripts/analysis/model_optimism.py on views-check's
tables) sets each output's optimism beside its driving cell's distance
from the pin: 112 of the 365 outputs have that cell more than 20 um away,
and of the 327 outputs that views-check times:

.. code-block:: text

    corner  near (<= 20 um): outputs, largest optimism   far: outputs, largest optimism
    SS       216,   1.8 ps (phy1_tx_data[16], 20 um)  111,   8.5 ps (scan_out[6], 98 um)
    TT       216,   1.7 ps (phy1_tx_data[16], 20 um)  111,   9.8 ps (scan_out[0], 140 um)
    FF       216,   1.5 ps (phy1_tx_data[16], 20 um)  111,  10.9 ps (scan_out[0], 140 um)

r18b: the same last stages on r18's databases
---------------------------------------------

Before this build reached them, the clone of r18 was moved to 0ff2b58 and
ran ``make eco`` and ``make gds`` (NUM_CORES=3, 03:41 to 04:06) and then
``make -j2 --keep-going signoff-run signoff-post NUM_CORES=3`` (04:07 to
05:40) on r18's routed database. Its ECO report, signoff verdict, figures
and own-check rows are the same as this build's above, and its views-check
failed on the same row; it showed the views-check miss two hours before
this build could.
