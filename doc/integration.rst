Salekhard-TBR integration notes
===============================

``tbr_top`` is one flat hard block in ASAP7: 232.092 x 156.330 um, signal pins
on M4 and M5, the block's own routing on M1 to M7 outside five M7 corridors
that belong to the chip, and its supply pins on M9. It runs clk_core at
1.0 GHz with a planned trunk and seven regional gates, and three asynchronous
clocks for the PHY links, the AXI4 fabric and the register ring. The functions
behind the ports are in the interface note. These notes give what the chip
team needs to place, clock, power and test the block.

The block is not signed off. Every figure below names the run it comes from,
and today that is the routed database of run r07, the sign-off run s07 on its
GDS, and a trial of the hand-off views written from r07. The rebuild r09 is in
progress. When it lands, each table is replaced by rerunning the command in
the table of sources and changing the run name in that table's caption.

========== ============================================== ==================================
source     what it is                                     rerun with
========== ============================================== ==================================
r07        routed database, GDS and extracted SPEF        ``make cts grt route eco gds``
           (run record r07_routed)
s07        ``signoff run signoff/tbr.toml`` on r07's GDS  ``make signoff-run``
           in modes ``func`` and ``shift``
views r07  hand-off views written from r07 and read       ``make views views-check``
           back by ``views-check``
========== ============================================== ==================================

Outline and pins
----------------

========= ====================== ======================= ==============
outline   width x height         corners (um)            area
========= ====================== ======================= ==============
die       232.092 x 156.330 um   (0, 0) to               36,282.9 um2
                                 (232.092, 156.330)
core      227.772 x 152.010 um   (2.160, 2.160) to       34,623.6 um2
                                 (229.932, 154.170)
========= ====================== ======================= ==============

The outline is frozen with the RTL. The LEF and the DEF agree on all 723 pins
(721 signal, VDD and VSS) and on every pin shape (views r07). Each signal pin
is one 0.084 x 0.024 um shape on M4 on the west and east edges, and 0.024 x
0.084 um on M5 on the north and south edges. Every clock enters near the
middle of its edge with its reset beside it.

Pins by edge and layer (views r07, tbr_top.lef):

===== ===== ====== ======= ======
edge  layer inputs outputs total
===== ===== ====== ======= ======
west  M4    119    222     341
east  M4    139    51      190
north M5    68     66      134
south M5    30     26      56
all         356    365     721
===== ===== ====== ======= ======

Interface groups by edge (views r07). The span is the range of pin centres
along the edge, in um from the south-west corner, y on the west and east
edges and x on the north and south edges.

===== ================ ====== ======= ================= =========
edge  group            inputs outputs span (um)         clock
===== ================ ====== ======= ================= =========
west  ``phy0_``        39     74      106.284 - 117.036 clk_phy
west  ``clk_phy``,     2      0       104.076, 104.172
      ``rst_phy_n``
west  ``phy1_``        39     74      56.172 - 100.140  clk_phy
west  ``phy2_``        39     74      3.372 - 50.028    clk_phy
east  ``axi_ar``       1      50      80.172 - 152.652  clk_fab
east  ``rst_fab_n``,   2      0       79.596, 76.716
      ``clk_fab``
east  ``axi_r``        136    1       2.028 - 76.140    clk_fab
north ``hq_upd_``      65     1       90.828 - 113.964  clk_core
north ``clk_core``,    2      0       116.460, 117.132
      ``rst_core_n``
north ``hq_sts_``      1      65      119.052 - 161.004 clk_core
south ``ring_in_``,    18     18      86.124 - 89.484   clk_ring
      ``ring_out_``
south ``clk_ring``,    2      0       114.732, 114.636
      ``rst_ring_n``
south ``scan_``        10     8       118.092 - 146.028 see Scan
===== ================ ====== ======= ================= =========

Link 0 is the northern link on the west edge, as the lane bands inside are.
The placer packed the ``phy0_`` pins at the foot of their band, so they lie
just north of ``clk_phy``.

Some ports are constant or unread by design, and sign-off lists them with
their reasons: ``axi_araddr[3:0]``, ``axi_arsize``, ``axi_arburst``,
``axi_arid[2]`` and ``axi_arlen[7:4]`` are constant, as are ``hq_sts_data``
bits 8 to 0, 55, 62 and 63, and ``phyN_txvec_data[31:28]``. ``axi_rid[2]``,
``axi_rlast``, ``axi_rresp``, the undefined ``hq_upd_data`` bits (32 to 55 and
59) and ``scan_mode`` have no load.

Clocks
------

============ ========= ====== ===================== =================
clock        period    edge   pin centre (um)       setup uncertainty
============ ========= ====== ===================== =================
clk_core     1.000 ns  north  (116.460, 156.288)    30 ps
clk_phy      3.125 ns  west   (0.042, 104.076)      93.75 ps
clk_fab      1.250 ns  east   (232.050, 76.716)     37.5 ps
clk_ring     10.000 ns south  (114.732, 0.042)      300 ps
============ ========= ====== ===================== =================

The four clocks are asynchronous to each other, and hold uncertainty is 8 ps
on each. Every crossing is inside the block and passes a synchroniser, a Gray
count or a held bus with a synchronised qualifier, so the top needs no timing
between these clocks on the block's account. clk_phy, clk_fab and clk_ring
have ordinary trees from the tool.

clk_core trunk
~~~~~~~~~~~~~~

clk_core goes from its pin to a root buffer (``clk_trunk_root``, BUFx12 SLVT)
near the north core edge, then south down the channel west of staging bank 2,
between corridors 2 and 3. Seven branch buffers on the trunk, one at each
region's height, each drive one M6 branch across to that region's gate. A
gate is an ICGx8DC (SLVT) placed at the median of its registers, and it
drives the roots of the region's local trees. The trunk nets carry a
non-default rule (double spacing, double width on M6 and M7). The routed trunk
runs south on M5 rather than M7, and M6 and M7 together carry 18.0% of its
wire (analyses, Trunk wire and M7 corridors).

Trunk cells in the routed database (run r07, lower-left corners):

=============== ================ ==================== ===================
region          branch buffer    gate                 gate location (um)
=============== ================ ==================== ===================
(root)          (138.726,        --                   --
                150.120)
``g_fill``      y 142.830        ``g_fill.u_icg``     (162.216, 142.830)
``g_stage``     y 104.760        ``g_stage.u_icg``    (109.188, 104.760)
``g_lane0``     y 96.120         ``g_lane0.u_icg``    (42.066, 96.120)
``g_select``    y 64.530         ``g_select.u_icg``   (61.992, 64.530)
``g_lane1``     y 32.400         ``g_lane1.u_icg``    (61.290, 32.670)
``g_lane2``     y 32.130         ``g_lane2.u_icg``    (81.918, 32.130)
``g_config``    y 18.360         ``g_config.u_icg``   (165.132, 18.090)
=============== ================ ==================== ===================

Every branch buffer sits at x = 138.726 um. The clock reaches
``g_lane0.u_icg/CLK`` at 104.5 ps late at SS (r07 with its SPEF); the other
taps were not read. Each gate also has an ungated
branch beside it for the enable registers, the synchronisers and a few
registers that must see events while their region sleeps.

Region latencies for the top's clock budget (run r07, late arrivals at SS with
the SDC's 5% derate, ``make check-clock`` with the extracted SPEF):

============ ====================== =====
region       SS routed              sinks
============ ====================== =====
g_lane0      269.6 - 331.7 ps       2,340
g_lane1      289.3 - 340.6 ps       2,340
g_lane2      288.0 - 351.7 ps       2,340
g_stage      269.4 - 320.5 ps       1,554
g_fill       281.2 - 347.5 ps       687
g_select     280.7 - 288.7 ps       121
g_config     285.4 - 322.9 ps       495
ungated      291.4 - 320.0 ps       324
all          269.4 - 351.7 ps       10,201
============ ====================== =====

The clk_core pin therefore presents about 270 to 352 ps of insertion at SS to
every flop and macro clock pin (82.3 ps skew), against the planned window of
270 to 350 ps. The top should balance the registers that face the ``hq_``
ports to the block's mean arrival (next section), not to the pin.

The later runs change this table. In r09 a part of a region more than 150 um
from its gate gets a clone of the gate beside it, on its own trunk branch
(seven clones in r09: one for ``g_lane0``, two each for ``g_lane1``,
``g_lane2`` and ``g_select``), so the table gains a row for each clone.

Port budgets
------------

The budgets are in constraints/func.sdc and follow the specification's
budgets per edge. Each port delay counts from the arrival of its clock at the
register nearest the mean arrival of that clock's tree (``at_mean_arrival``,
which sets ``-reference_pin``), not from the clock pin. Time inside the block
is the period less the outside budget and the setup uncertainty.

======== ========== ======== ========= ========= ===================
edge     ports      clock    in max    out max   inside the block
======== ========== ======== ========= ========= ===================
west     ``phyN_``  clk_phy  1,250 ps  1,250 ps  1,781 ps
east     ``axi_``   clk_fab  680 ps    680 ps    532 ps
north    ``hq_``    clk_core 500 ps    500 ps    470 ps
south    ``ring_``  clk_ring 4,500 ps  4,500 ps  5,200 ps
======== ========== ======== ========= ========= ===================

Every minimum delay is 0. Every input is driven by a ``BUFx4_ASAP7_75t_L``
(``set_driving_cell``) and every output drives 5 fF (``set_load 5``), in both
modes. The top must not drive a port more weakly or load it more than that.
Cell and net delays carry a 5% derate early and late, and the SRAM macros
10%, because their Liberty is typical-only.

Other ports in ``func``:

* ``scan_en``, ``scan_mode`` and ``scan_in`` take 3,000 ps input delay, and
  ``scan_out`` 3,000 ps output delay, against the chain's clock. The chain
  ports are also bounded by ``set_max_delay 10000``, since they carry no
  function in this mode.
* Each raw reset takes 0 input delay against its own clock, a maximum delay
  of one period of that clock from the port, and no hold check. It feeds only
  the first stage of its synchroniser.

The top sees only the ports, so tbr_top.func.sdc and tbr_top.shift.sdc in the
hand-off have each reference arrival folded into the number: added to an
input delay and taken off an output delay. The arrival is taken at SS
without derates. The folded values of ``func`` (views r07):

======== ================================================= ======== ========
clock    reference register                                early    late
======== ================================================= ======== ========
clk_core ``u_lane1.u_trigger.common[33]$_DFFE_PP_/CLK``    259.8 ps 273.1 ps
clk_phy  ``u_lane2.u_rx_fifo.mem_q[4][27]$_DFFE_PP_/CLK``  102.1 ps 108.0 ps
clk_fab  ``u_prefetch.u_fab.beat_q[44]$_DFFE_PP_/CLK``     111.4 ps 117.8 ps
clk_ring ``u_ring.reg_ring_base[115]$_SDFFE_PP0P_/CLK``    101.7 ps 106.5 ps
======== ================================================= ======== ========

With the SDC's derates, the mean arrivals at SS are 278.3 ps (clk_core),
121.8 ps (clk_phy), 140.1 ps (clk_fab) and 124.3 ps (clk_ring), from
``mean_clock_arrival`` on r07 with its SPEF.

For example, a ``hq_`` input has 773.149 ps max and 259.762 ps min against
the clk_core pin, and a ``hq_`` output 226.851 ps max and -259.762 ps min. In
``shift`` the clk_core reference is ``u_host.stale_q`` (265.4 / 277.9 ps),
because the gates are held open. Note that the folded numbers are SS
arrivals, and that the fast corner has earlier clocks (see Open items).

M7 corridors
------------

The chip runs its RF-control and baseband buses over the block in five
vertical M7 corridors. They are routing blockages in the block
(flow/macros.tcl) and gaps in the LEF's M7 obstruction, and each runs the
full die height, y = 0 to 156.330 um. Run r07 has no block shape in them.

========== =================== =========
corridor   x (um)              width (um)
========== =================== =========
0          17.152 - 32.704     15.552
1          62.720 - 78.272     15.552
2          108.288 - 123.840   15.552
3          153.856 - 169.408   15.552
4          199.360 - 214.912   15.552
========== =================== =========

The corridors cover 34.1% of the core width, against the third required. In
r07 the five corridors hold no routed wire, via, supply shape, pin or macro
obstruction on M7 (analyses, run r07), and the abstract leaves exactly the
12,156.2 um2 of corridor open on M7 (views r07). Outside them M7 carries
7,809 um of signal and clock wire and 2,340 via landings of the supply
stacks. The LEF obstructs the whole block on M1 to M6, M8 and M9.

Supply
------

The block has one supply pair, VDD and VSS. Its pins are the M9 straps and
the M8 mesh of its own grid (views r07):

===== ===== ===== ===================== ======= ===================================
net   layer count direction             width   positions (um)
===== ===== ===== ===================== ======= ===================================
VDD   M9    14    vertical, y 2.151 to  1.6 um  x from 8.560, pitch 16.2
                  154.179
VSS   M9    14    vertical, y 2.151 to  1.6 um  x from 5.360, pitch 16.2
                  154.179
VDD   M8    9     horizontal, x 3.816   1.6 um  y from 8.560 to 138.160, pitch 16.2
                  to 229.640
VSS   M8    10    horizontal, x 2.888   1.6 um  y from 5.360 to 151.160, pitch 16.2
                  to 228.712
===== ===== ===== ===================== ======= ===================================

The top connects on M9. The grid inside (flow/pdn.tcl):

===== ============= ======= ========= ======================================
layer use           width   pitch     note
===== ============= ======= ========= ======================================
M1    followpins    0.018   0.54
M2    followpins    0.018   0.54
M5    straps        0.12    5.4       over the core and the macros
M6    straps        0.288   5.4       over the core and the macros
M7    straps        0.544   5.12      only between the corridors
M8    mesh          1.6     16.2
M9    mesh, pins    1.6     16.2
===== ============= ======= ========= ======================================

Widths and pitches are in um. The SRAM supply pins are on M4 and are taken
up by the M5 straps over them.

Static IR drop (signoff run s07 on r07, TT, the bench's workload activity,
fed from every M9 pin shape):

===== ======= ===== =========================================
rail  worst   drop  worst node
===== ======= ===== =========================================
VDD   13.7 mV 1.96% descriptor cache ``u_desc.g_aci[0]``,
                    (207.38, 60.14)
VSS   14.3 mV 2.04% the same
===== ======= ===== =========================================

The block drew 62.63 mW in that run, of which 43.82 mW was in the macros:
s07 adds the specification's figures (3.0 mW per 256x128 staging bank, 1.5 mW
per 128x64 descriptor cache) to each macro's Liberty power (25.80 mW for the
eight). Our own analysis on the same database, with the macros at the
specification's figures alone, gives 38.97 mW and 1.95% and 2.02%
(analyses, Workload power and static IR). The flow's own report reads 3.36%
on VDD at SS with its default activity (135 mW), and is not the judged
figure. The macro models are typical-only, so every power figure is an
estimate.

These drops assume ideal supplies at every M9 pin. The specification's 3%
per rail was applied to the block alone, and the top's drop down to the M9
pins adds to it, so the chip's budget must be shared between the two levels.

Resets
------

Each clock domain has its own active-low reset (``rst_core_n``,
``rst_phy_n``, ``rst_fab_n``, ``rst_ring_n``). A reset may be asserted and
released at any time without regard to any clock, but its clock must run
while it is asserted. A pulse of two cycles of its own clock is enough, and a
shorter one may be missed.

Inside, each raw reset reaches only a two-flop synchroniser, and every other
flop resets synchronously. clk_core is the hub: clk_phy, clk_fab and clk_ring
each share data only with it. A domain holds its internal reset until every
peer that shares a crossing with it has seen the reset and acknowledged it
back through a synchroniser. The hold counts are in rtl/reset_ctrl.sv:

========= ===== =========== ============
domain    peers wait        extra
========= ===== =========== ============
clk_core  3     40 cycles   24 cycles
clk_phy   1     6 cycles    4 cycles
clk_fab   1     6 cycles    4 cycles
clk_ring  1     6 cycles    4 cycles
========= ===== =========== ============

The wait covers a round trip to the slowest peer in the domain's own cycles
(for clk_core, through clk_ring), and the extra cycles let the pointers that
a peer resets cross back before the domain leaves reset.
The wait counts assume the specified periods, so the clocks must not run
slower than specified during a reset.

What the top sees at the ports:

* From the third cycle of a port's clock after its reset is asserted, every
  ``_ready`` and ``_valid`` output of that port is low, and stays low at least
  until the third cycle after the release.
* A transfer may be offered in the first cycle after a reset ends. It is taken
  as soon as ``_ready`` rises.
* ``rst_fab_n`` must be asserted together with the fabric port's own reset.
  A clk_core reset alone lets the outstanding AXI bursts complete, and the
  fab side discards their data.
* Power-on is a reset of every domain. The first status after it is
  ``RESTART``, and ``hq_upd_ready`` stays low until that status is taken.

The effect of each reset alone on traffic is in the interface note (Resets).
The PHY must be reset with ``rst_phy_n``, because a PPDU in flight then ends
without an abort word.

Scan
----

There are eight chains, stitched by location after placement, one set per
clock domain (views r07, tbr_top.scan):

===== ============ ============= ======== =======
chain in           out           clock    flops
===== ============ ============= ======== =======
0     scan_in[0]   scan_out[0]   clk_core 2,538
1     scan_in[1]   scan_out[1]   clk_core 2,532
2     scan_in[2]   scan_out[2]   clk_core 2,547
3     scan_in[3]   scan_out[3]   clk_core 2,576
4     scan_in[4]   scan_out[4]   clk_phy  645
5     scan_in[5]   scan_out[5]   clk_phy  651
6     scan_in[6]   scan_out[6]   clk_fab  1,086
7     scan_in[7]   scan_out[7]   clk_ring 641
all                                       13,216
===== ============ ============= ======== =======

Every flop is on a chain and every chain holds the flops of one clock only,
so no chain needs a lock-up latch. The SRAM macros are on no chain. The scan
cell (SDFH) has only an inverted output, so every stage inverts the shifted
data, and repair has put buffers and inverters between some stages. The chain
file lists the order of the flops but not the polarity, which the test tool
must take from the netlist. No chain ends on the first stage of a
synchroniser.

Shift mode (constraints/shift.sdc):

* Every clock runs at 100 MHz (10 ns), with 300 ps setup and 8 ps hold
  uncertainty. The four clocks stay asynchronous.
* ``scan_en`` = 1 and ``scan_mode`` = 1. The regional gates are held open
  through their test enables, which take ``scan_en``, so ``scan_mode`` has no
  load in this netlist. It must still be driven, at 1 in shift and 0 in
  function.
* Every port keeps its functional clock, with 3,000 ps input and output delay
  against that clock's mean arrival, the same driver and load as ``func``, and
  the same reference folding in tbr_top.shift.sdc.
* Resets take 3,000 ps input delay and a 10 ns maximum delay, with no hold
  check.

``make scan-shift`` shifted a pattern through all eight chains of the routed
netlist, and ``make scan-capture`` loaded, captured and unloaded 16 patterns
with 0 wrong and 0 unknown bits on all 13,216 flops (run r07, verification
note, Scan capture). Capture timing, the macros' read data and the primary
outputs were not checked there.

Hand-off views
--------------

``make views`` writes every view from the routed database in build/flow_cts
(``LAYOUT_HOME`` names another) and its extracted SPEF into build/handoff, in
OpenROAD with 2 threads. ``make views-check`` reads each view back with the
tool that uses it and times each corner's Liberty model as a black box
against the flat netlist with SPEF, under the same constraints. The box may
be at most 10 ps optimistic and 20 ps pessimistic at any port.
``make views-check-rejects`` shows the check failing on a truncated FF model,
on an abstract with M7 closed over the corridors, and on limits that no model
meets.

============================ ========================================================
file                         contents
============================ ========================================================
tbr_top.gds                  the flow's final GDS, unchanged
tbr_top.lef                  abstract: size, signal and supply pins, obstructions on
                             every layer but the M7 corridors
tbr_top.def                  the routed design, fill and taps included
tbr_top.v                    netlist without physical-only cells, for timing and
                             simulation
tbr_top_physical.v           netlist with fill, taps and supply connections, for LVS
tbr_top_SS.lib, _TT, _FF     timing model per corner from ``write_timing_model`` under
                             func.sdc, each in a session of its own
tbr_top_SS_min.lib, _TT, _FF early model per corner, for ``read_liberty -min``: each
                             output's clock-to-output moved down to its shortest path
tbr_top_SS.spef, _TT, _FF    the extracted SPEF, the same file for each corner, since
                             the kit has one set of extraction rules
tbr_top.func.sdc             functional constraints at the ports, reference arrivals
                             folded in (SS), set_driving_cell left out
tbr_top.shift.sdc            shift-mode constraints at the ports, folded the same way
tbr_top.scan                 chain ports, clock and length, then every flop's chain
                             and position
============================ ========================================================

The views trial on r07 gave 27 of 29 rows passing. The DEF, LEF, GDS,
netlists, chains and shift SDC all pass, as does every SS row. The two misses
are in the open items.

Open items
----------

Each item stands in the sign-off pending list or in the views check, with its
figure and source.

* Views check (views r07): the Liberty models are up to 12.5 ps optimistic at
  setup on ``scan_out[3]`` (FF, 2 ports over 10 ps; TT 11.3 ps, 1 port). SS
  is within the limit at 9.5 ps. All the misses are on scan outputs.
* Output hold at FF under the folded SDC (views r07): 13 outputs have
  negative hold slack in the flat netlist at FF without derates, worst
  -18.7 ps on ``scan_out[1]`` and -15.3 ps on ``hq_sts_data[16]`` (10
  ``hq_sts_data`` bits, ``hq_upd_ready`` and 2 ``scan_out``). The SDC holds
  the SS arrivals, and the clock arrives earlier at FF. Sign-off, which keeps
  the reference pins, finds hold met at FF. The top should time FF hold
  against the block's own constraints with reference pins until this is
  settled.
* Setup (s07): clk_core misses by 1.1 ps on 2 of 27,311 endpoints, from
  ``u_reset.u_phy_gone.q`` to ``u_lane1.u_align.prev_q[31]``.
* Slew (s07): 3 signal pins over the 0.32 ns limit at SS, worst 0.355 ns.
* Clock slew (s07): 35 of 13,216 register clock pins over 60 ps at TT, worst
  147.9 ps. r09 moves 178 such pins to the nearest leaf.
* Clock window (r07, own check): insertion 351.7 ps and skew 82.3 ps against
  350 and 80 ps, with 30 of 10,201 sinks outside 270 to 350 ps by at most
  1.7 ps. The trunk routes on M4 to M7, so the planned M6/M7 trunk is not met.
* DRC (s07): 2 M6.W.3 markers at (71.88, 104.34) and (72.09, 104.34) um,
  where a trunk wire at double M6 width turns north.
* RTL comparison (s07): 10 of 357 outputs and 4,271 of 13,219 register next
  states differ from the RTL, while the routed netlist is proved equal to the
  synthesised one and passes every gate-level run. r09's synthesis keeps the
  state encoding, and its comparison still differs on the same 10 outputs.
  The cause is not established.
* Mutants (signoff run sm1): 25 of 30 caught in the whole draw, against 85%.
  The control draw passes at 16 of 20.
* TXVECTOR across a clk_core reset: ``make bench-txvector-reset`` fails at
  13,393.3 ns. When a PHY holds the first TXVECTOR word through a clk_core
  reset, the next TXVECTOR starts without ``_first``. The RTL of r07 has this
  fault, and the fix goes with the next rebuild.
* Size: about 82,000 placed cells against the 50,000 of the specification.
* Not run: scan capture timing, the 16-bit index wrap at 65,536 beyond the
  bench's ``wrap`` run, and power and IR at any corner but TT.
