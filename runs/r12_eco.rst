r12: the ECO stage's routing mend on r11
========================================

Run r12 takes the databases of run r11 (record "r11: the release build")
through detailed route and fill, ``5_3_fillcell.odb`` and everything before
it, and runs the ECO stage, fill, GDS, the whole signoff run (s12), the
hand-off views and the project's own checks again with the flow of commit
510b651, at 12 threads, in a scratch clone with a copy of r11's build
folder. Between r11's commit (fefa6c2) and 510b651 no file that synthesis,
placement, the tree, global route or detailed route reads changed, so a clean
``make signoff`` at 510b651 runs those stages on the same inputs at the same
thread count; it was not run in this form (below, Not run).

Each change answers a line of signoff run s11 or of r11's own checks.

Changes since r11
-----------------

* Clock window (r11's ``make check-clock``: 127 sinks over 350 ps, all in
  ``clk_lane0_part1``, latest 356.2 ps). The path to the latest sink, routed
  and extracted, against the tree's estimate at SS: the trunk and gate
  stages came 7 to 9 ps under their estimates, as the padding expects, but
  the level-1 net ``clknet_1_0__leaf_clk_lane0_part1`` took 69.4 ps where
  46.3 ps were estimated. It runs 130.8 um on M4 and M5 to twelve leaf
  buffers, one of them (``clkbuf_leaf_7``) 40 um north of the other eleven,
  and every one of the late sinks hangs below it. The ECO stage now mends
  clock pins later than 345 ps (5 ps inside the window): each clock buffer
  on a late path below its regional gate may take the next drive strength of
  its threshold, one at a time, the one that brings the latest pin earliest
  with the routed parasitics, with no pin under 275 ps and no spread over
  75 ps. Gates and the trunk above them are left alone.
* Slew (s11: 12 pins of ``net10817`` over 320 ps at FF, worst 334.7 ps).
  ``repair_design`` on the routed database, with its SPEF but no estimated
  parasitics (EST-0027), found the net and changed nothing. The stage now
  splits such a net itself when its driver is a buffer with no faster twin:
  the loads are cut in two along the longer side of their spread, and the
  far half takes a twin of the driver at its middle, driven from the same
  net.
* DRC (s11: one V1.S.2 marker at (174.31, 144.35)). The marker lies between
  the router's V1 cut on ``g_fill.u_icg/CLK`` (net ``clk_tap_fill``) and a
  V1 cut inside the ICGx8DC cell, 18 nm apart corner to corner against
  23 nm; the router does not model the cell's own cut. flow/eco_markers.txt
  lists the marker, and the stage routes the nets with a V1 cut there again
  around a V1 keep-out over the marker grown by 30 nm, removed after the
  route.
* The stage's routing mend (``ECO_MEND=2``) is now the default. A first
  pass with ``ECO_MEND=0`` extracts the router's database and writes the
  SPEF that the mend reads, since extraction in the mending session would
  drop the router's patches.
* Hand-off SDC per corner (views r11: 15 outputs with negative hold at FF
  under the SDC folded at SS, worst -9.5 ps). ``make views`` now writes
  tbr_top.func.SS.sdc to tbr_top.shift.FF.sdc, each folded in a session with
  that corner's libraries, and ``make views-check`` times each corner under
  its own file. On r11's database the least output hold at FF is then
  +41.7 ps (flat, no derates), and all 29 rows pass.

ECO stage
---------

From flow_cts/reports/asap7/tbr_top/base/5_eco.rpt (pass 2, 20:05 to 22:07
UTC, 12 threads; the report pass before it, 19:46 to 19:53):

.. code-block:: text

    routed   setup 18.3 ps  hold 6.7 ps
    routed   max-slew pins: 12
    routed   clk_core sinks 279.6 to 356.2 ps at SS, 159 later than 345.0 ps
    signoff markers listed: 1
    cells swapped: 1
      swapped place10826 BUFx10_ASAP7_75t_L -> BUFx10_ASAP7_75t_SL
    clock window: clk_root_lane0_1 BUFx12_ASAP7_75t_SL -> BUFx12f_ASAP7_75t_SL, latest pin 345.6 ps
    clock window: clkbuf_1_0__f_clk_lane0_part1 BUFx12_ASAP7_75t_SL -> BUFx12f_ASAP7_75t_SL, latest pin 339.7 ps
    slew split: net10817 (BUFx10_ASAP7_75t_SL, 43 loads): 22 loads to place10826_split at (202.5, 27.4)
    cells added: 1, resized: 2, moved: 1, removed: 0
    signoff marker V1.S.2 at (174.308, 144.33725): V1 keep-out 174278 144307 174342 144395, nets clk_tap_fill
    nets routed again: 8 (7 still had wires)
    other nets the router changed: 152, left without wires: 0
    router markers after the ECO: 0
    mended   setup 18.5 ps  hold 9.1 ps
    mended   max-slew pins: 0
    mended   clk_core sinks 279.8 to 329.9 ps at SS, 0 later than 345.0 ps

The eight nets routed again are the split net and its twin, the driver's
input net, the five clock nets on the two resized buffers and
``clk_tap_fill``. The detailed router, in a fresh session, found access
points for every instance (10 minutes), assigned tracks to every guide and
passed over every tile four times (406, 320, 316 and 3 markers), then twice
over the marked tiles to none, in 1 h 33 min at 32.5 GB; 670,044 um of wire
and 954,598 vias against r11's 669,982 um and 954,478. Besides the eight, it
changed 152 nets, among them the trunk's gate nets ``clk_lane1``,
``clk_lane2``, ``clk_stage``, ``clk_fill`` and ``clk_select``, and left none
unrouted.

Results
-------

GDS and final report (``make gds``, 22:07 to 22:16 UTC).

Signoff run s12 (``make -j2 --keep-going signoff-run signoff-post
NUM_CORES=12`` at commit 510b651, 22:16 to 23:03 UTC, whole, 12 jobs):
SIGNOFF FAIL, 26 passed, failed only on the three pending rows, which found
nothing left to excuse:

.. code-block:: text

    FAIL  electrical   13 of 15 items passed
          fail pending/slew/func/FF: nothing fails under the pending row tbr:electrical:slew/func/FF: remove the row
          fail pending/slew/shift/FF: nothing fails under the pending row tbr:electrical:slew/shift/FF: remove the row
          slew/func/FF: 0 pins over; worst _143739_/A2 0.2706 ns (at most 0.32)
          slew/func/SS: 0 pins over; worst _123461_/B 0.291 ns (at most 0.32)
    FAIL  drc          3 of 4 items passed
          fail pending/rule/V1.S.2: nothing fails under the pending row tbr:drc:rule/V1.S.2: remove the row
    PASS  slack        36 of 36 items passed
          setup/func/SS 0.018519 ns, g_lane0_en_q$_DFF_P_/QN to u_lane0.u_align.rd_row[14]$_DFFE_PP_/D
          hold/func/SS  0.009069 ns, u_lane0.u_align.written_q[14]$_DFFE_PP_/QN to u_prefetch.u_core.head_row_q[32]$_DFFE_PP_/SI
          hold/func/FF  0.009272 ns, scan_in[0] to u_lane0.u_vec_fifo.mem_q[3][14]$_DFFE_PP_/SI
    PASS  clocks       28 of 28 items passed (clock slew at TT 55.63 ps, at most 60)
    PASS  ir           2 of 2 items passed (VDD 1.97%, VSS 2.05%)
    PASS  record       17 of 17 items passed
    figures: synth_cells=84175 cell_area_um2=12631 wire_length_um=6.7004e+05 power_mw=62.814
             setup_slack_ns=0.018519 hold_slack_ns=0.009069

Every other check passed as on s11: rtl 7 of 7 (86 of 40,854 points on
random cycles), mutants 26 of 30 and 16 of 20, coverage 97.59% and 95.33%,
lvs, routing, crossings, gatesim, power (62.81 mW at TT) and the rest.
signoff/pending was emptied at commit ad93181.

Own checks on the routed database with its SPEF (``make signoff-checks``):

.. code-block:: text

    PASS region g_lane0      2313 sinks, earliest 295.9 ps, latest 329.9 ps (rule 270 to 350 ps)
    PASS region g_lane1      2313 sinks, earliest 279.8 ps, latest 326.2 ps
    PASS window             0 of 10099 sinks outside the window (rule 270 to 350 ps)
    PASS insertion          329.9 ps at u_lane0.u_align.buffer_q[4][13]$_DFFE_PP_/CLK (rule at most 350 ps)
    PASS skew               50.1 ps, from 279.8 ps at u_lane1.power_min_q[3]$_DFFE_PP_/CLK (rule at most 80 ps)
    PASS gated share        9779 of 10091 clk_core flops (96.91%) behind a regional gate
    PASS SLVT share         1373 of 91597 standard cells (1.50%) on SLVT
    gate enables            32 of 32 pass, least 178.8 ps (g_config hold FF)
    floorplan               every rule passes, M7 corridors free of routed shapes (92,512 nets)
    PASS four_state in 1 s
    PASS scan shift: 8 chains
    PASS scan capture: 13084 flops in 8 chains, 16 patterns
    views-check: PASS (29 rows), least output hold at FF +41.7 ps (flat), largest optimism 9.7 ps (FF setup, scan_out[2])

Trunk wire per layer (``make trunk-wire ANALYSIS_RUN=r12``): M6 and M7 carry
14.0% of the trunk's 1,959.6 um (r11: 14.1%), and the M7 corridors hold no
block metal.

Worst paths
-----------

``make worst-paths`` on r12 with s12's extracted parasitics, one corner a
session (commit 975f815; the five worst of the twenty endpoints per
clock and check in the clock's own group; the ``set_max_delay`` groups of the
crossings and scan ports are left out here; ps, required, actual and slack):

.. code-block:: text

    clk_core setup, slow corner, 20 worst endpoints
      max_delay/setup group clk_core
        u_lane0.u_align.rd_row[14]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1223.5 1205.0   18.5 (MET)
        u_lane0.u_align.rd_row[15]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1228.5 1209.9   18.5 (MET)
        u_lane2.u_build.remain_q[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1216.1 1195.5   20.6 (MET)
        u_lane2.u_build.delim_q[4]$_SDFFE_PP1P_/D (SDFHx1_ASAP7_75t_L) 1213.0 1191.4   21.6 (MET)
        u_lane1.u_build.fifo_data[11]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1200.2 1178.5   21.7 (MET)
    clk_phy setup, slow corner, 20 worst endpoints
      max_delay/setup group clk_phy
        u_lane0.u_phy_tx.tx_data[17]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 3135.0 2014.3 1120.7 (MET)
        u_lane0.u_phy_tx.tx_data[14]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 3134.9 2014.1 1120.8 (MET)
        u_lane0.u_phy_tx.tx_data[13]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 3134.7 2013.9 1120.8 (MET)
        u_lane0.u_phy_tx.tx_data[15]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 3134.9 2014.0 1120.9 (MET)
        u_lane0.u_phy_tx.tx_data[16]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 3134.9 2014.0 1120.9 (MET)
    clk_fab setup, slow corner, 20 worst endpoints
      max_delay/setup group clk_fab
        u_prefetch.u_fab.arlen_q[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1307.5 1222.9   84.5 (MET)
        u_prefetch.u_fab.arbeat_q[24]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1307.5 1221.7   85.8 (MET)
        u_prefetch.u_fab.arbeat_q[9]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1309.5 1223.0   86.5 (MET)
        u_prefetch.u_fab.arbeat_q[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1308.2 1220.7   87.5 (MET)
        u_prefetch.u_fab.arbeat_q[25]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1307.8 1219.9   87.8 (MET)
    clk_ring setup, slow corner, 20 worst endpoints
      max_delay/setup group clk_ring
        u_ring.ring_out_data[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 9785.7 5077.3 4708.4 (MET)
        u_ring.ring_out_data[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 9785.7 5076.2 4709.6 (MET)
        u_ring.ring_out_data[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 9785.7 5076.0 4709.7 (MET)
        u_ring.ring_out_data[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 9785.8 5075.9 4709.9 (MET)
        u_ring.ring_out_data[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 9785.7 5075.4 4710.3 (MET)
    clk_core hold, fast corner, 20 worst endpoints
      min_delay/hold group clk_core
        u_lane0.u_vec_fifo.mem_q[3][14]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  208.6  217.9    9.3 (MET)
        u_config.cfg_bssid[19]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)  219.0  228.5    9.5 (MET)
        u_config.cfg_mac[10]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)  217.7  227.4    9.7 (MET)
        u_config.cfg_aid[2]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)  220.4  231.9   11.5 (MET)
        u_lane2.u_align.received_q[0]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)  238.4  251.2   12.8 (MET)
    clk_phy hold, fast corner, 20 worst endpoints
      min_delay/hold group clk_phy
        u_lane0.u_phy_tx.txvec_data[19]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  100.8  118.2   17.4 (MET)
        u_lane0.u_rx_fifo.mem_q[2][34]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   87.8  105.6   17.8 (MET)
        u_reset.u_phy_ack.meta_q$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)   97.0  114.8   17.8 (MET)
        u_lane0.u_rx_fifo.mem_q[5][1]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   99.2  117.0   17.8 (MET)
        u_lane0.u_phy_tx.txvec_data[23]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   96.1  114.2   18.1 (MET)
    clk_fab hold, fast corner, 20 worst endpoints
      min_delay/hold group clk_fab
        u_prefetch.u_fab.beat_q[179]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   94.4  111.8   17.4 (MET)
        u_prefetch.u_fab.wr_gray[23]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)   91.4  108.9   17.5 (MET)
        u_prefetch.u_pay_fifo.mem_q[3][23]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   85.3  103.3   18.1 (MET)
        u_prefetch.u_fab.beat_q[53]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   94.9  113.0   18.1 (MET)
        u_prefetch.u_pay_fifo.mem_q[3][18]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   86.0  104.3   18.3 (MET)
    clk_ring hold, fast corner, 20 worst endpoints
      min_delay/hold group clk_ring
        u_ring.reg_bssid[56]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)   86.5  104.2   17.7 (MET)
        u_ring.reg_bssid[58]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)   86.9  106.4   19.6 (MET)
        u_ring.reg_mac[123]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)   80.6  100.1   19.6 (MET)
        u_ring.reg_bssid[87]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)   87.8  107.5   19.8 (MET)
        u_ring.in_q[46]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   78.4   98.2   19.8 (MET)

The setup figures agree with s12's (+18.5 ps), and so does the worst hold
endpoint, ``u_lane0.u_vec_fifo.mem_q[3][14]`` from ``scan_in[0]``, at +9.3 ps
at FF. The first version of the report read the SDC before the SPEF and
loaded both corners in one session. The SDC sets each port budget against
the register nearest the mean clock arrival, chosen when it is read, so the
budgets were measured on wires of no load: that version timed the endpoint
at +4.2 ps (fast alone, the same order: -8.3 ps). With the SPEF read first
and both corners loaded it reads +8.9 ps, since the register is then chosen
nearest the mean at both corners; with the fast corner alone, +9.3 ps.

Lockstep
--------

The routed half of ``make lockstep`` (``LOCKSTEP_JOBS=8 LOCKSTEP_SEEDS=1
tb/lockstep/lockstep.sh`` on r12's 6_final.v, 23:25 to 23:40 UTC): every one
of the twelve bench cases passed, with all 46 outputs of the RTL and the
routed netlist equal on every clock edge (``PASS lockstep: RTL and netlist
outputs equal in every run``).

The synthesised half (``FLOW_HOME=... LOCKSTEP_JOBS=2 LOCKSTEP_SEEDS=3
tb/lockstep/lockstep.sh`` on r12's 1_2_yosys.v, which is r11's, with the
bench of commit 7ff7b86, 00:29 to 00:39 UTC on 2026-12-22): every one of the
twelve cases from three random starts passed, 46 outputs equal on every
edge (``PASS lockstep: RTL and netlist outputs equal in every run``; the
longest, ``selection``, over 666,281 clock edges).

Release run
-----------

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

Not run
-------

* A clean ``make signoff`` at commit 510b651 or later. Its stages through
  detailed route read the same files as r11's at fefa6c2 and run at the same
  thread count, so they would give r11's databases again; that was not shown
  by a second run. With the routing mend the ECO stage takes about 2 h 10
  min, so a clean ``make signoff NUM_CORES=12`` now takes about 7 hours.
* The ECO stage's pass 2 ran with flow/eco.tcl as it stands at a0285bb less
  two comment edits, from a script that runs the same command as ``make
  eco``, because the first ``make eco`` was stopped to add the slew split;
  its report pass ran under ``make eco``.
* The congestion analysis (global route is r11's). The synthesised half of
  ``make lockstep`` and the workload power ran after the release commit
  (above, and doc/analyses.rst).
