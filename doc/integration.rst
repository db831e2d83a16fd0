Salekhard-TBR integration notes
===============================

``tbr_top`` is one flat hard block in ASAP7 of 232.092 x 156.330 um. Its
signal pins are on M4 and M5 and its supply pins on M9, and it routes its own
nets on M2 to M7 outside five M7 corridors that belong to the chip. It runs
clk_core at 1.0 GHz through a planned trunk and seven regional clock gates,
with a clone of a gate beside each part of a region that lies far from its
gate. Three more clocks, asynchronous to clk_core, serve the PHY links, the
AXI4 fabric and the register ring. The functions behind the ports are in the
interface note (Salekhard-TBR interface). These notes give what the chip team
needs to place, clock, power and test the block.

The block is not signed off. Signoff run s10 on the GDS of run r10 ends
SIGNOFF FAIL with 27 checks passed and one failed, ``slack``, on a single hold
miss of 1.1 ps at SS (see Open items). Release 1.0 is the r10 layout. Every
figure below names its source in the table that follows, and the same
commands renew the figures for a later layout.

========== ============================================== ==================================
source     what it is                                     rerun with
========== ============================================== ==================================
r10        routed database, GDS and extracted SPEF of     ``make signoff`` in a clean
           the clean rebuild of commit efd5b60, and the   checkout, or ``make place cts grt
           project's own checks on them (run record       route eco gds`` followed by
           "r10: rebuild from a clean checkout")          ``make signoff-checks``
s10        ``signoff run signoff/tbr.toml`` on r10's GDS  ``make signoff-run``
           in modes ``func`` and ``shift``
views r10  hand-off views written from r10 and read       ``make views views-check``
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
(721 signal, VDD and VSS) and on all 749 pin shapes of the DEF (views r10).
Each signal pin is a single shape, 0.084 x 0.024 um on M4 on the west and east
edges and 0.024 x 0.084 um on M5 on the north and south edges. Every clock
enters near the middle of its edge with its reset beside it.

Pins by edge and layer (views r10, tbr_top.lef):

===== ===== ====== ======= ======
edge  layer inputs outputs total
===== ===== ====== ======= ======
west  M4    119    222     341
east  M4    139    51      190
north M5    68     66      134
south M5    30     26      56
all         356    365     721
===== ===== ====== ======= ======

Interface groups by edge (views r10). The span is the range of pin centres
along the edge, in um from the south-west corner, y on the west and east
edges and x on the north and south edges.

===== ================ ====== ======= ================= =========
edge  group            inputs outputs span (um)         clock
===== ================ ====== ======= ================= =========
west  ``phy0_``        39     74      106.284 - 149.580 clk_phy
west  ``clk_phy``,     2      0       104.076, 104.172
      ``rst_phy_n``
west  ``phy1_``        39     74      56.172 - 100.140  clk_phy
west  ``phy2_``        39     74      2.028 - 17.100    clk_phy
east  ``axi_ar``       1      50      80.172 - 151.404  clk_fab
east  ``rst_fab_n``,   2      0       79.596, 76.716
      ``clk_fab``
east  ``axi_r``        136    1       2.028 - 76.140    clk_fab
north ``hq_upd_``      65     1       71.052 - 113.964  clk_core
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
The pin placer may set a pin anywhere in its group's band (flow/pins.tcl), so
the spans move from one layout to the next and may have gaps. In r10 the
``hq_upd_`` pins lie in two clusters, at 71.052 to 73.452 um and at 109.356 to
113.964 um, and the ``axi_ar`` pins at 80.172 to 81.420 um and at 143.052 to
151.404 um. The ``phy2_`` pins are packed at the foot of the west edge.

Some ports are constant or unread by design, and sign-off lists them with
their reasons. ``axi_araddr[3:0]``, ``axi_arsize``, ``axi_arburst``,
``axi_arid[2]`` and ``axi_arlen[7:4]`` are constant, as are ``hq_sts_data``
bits 8 to 0, 55, 62 and 63, and ``phyN_txvec_data[31:28]``. ``axi_rid[2]``,
``axi_rlast``, ``axi_rresp``, the undefined ``hq_upd_data`` bits (32 to 55 and
59) and ``scan_mode`` have no load. In s10 the structure check finds these 38
constant output bits and 30 unread input bits and no others.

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
between these clocks on the block's account. The crossing check of s10 found
no crossing outside these schemes (a check of structure only). clk_phy,
clk_fab and clk_ring have ordinary trees from the tool.

clk_core trunk
~~~~~~~~~~~~~~

clk_core goes from its pin to a root buffer (``clk_trunk_root``, BUFx12 SLVT)
near the north core edge, then south down the channel west of staging bank 2,
between corridors 2 and 3. One branch buffer on the trunk at the height of
each gate drives a branch across to that gate. A gate is an ICGx8DC (SLVT)
placed at the median of its registers, and it drives the roots of the local
trees of its region, one for each part of the region. A part more than 150 um
from its gate gets a clone of the gate beside it, on a trunk branch of its own
and on the gate's enable and test enable, and r10 has three such clones. The
trunk nets carry a non-default rule of double spacing on M2 to M7 and triple
width on M6 and M7. In the routed r10 the trunk runs south on M5 (133.8 of its
134.9 um) and the branches mostly on M6 (308 of 550 um), so M6 and M7 carry
26.1% of the trunk's wire (Salekhard-TBR analyses, Trunk wire and M7
corridors).

Trunk cells in the routed database (run r10, lower-left corners). The last
column is the late arrival at the gate's CLK pin at SS, with the SDC's
derates and the extracted SPEF, as the gate-enable part of
``make check-clock`` times it.

=================== ========== ===================== ==================== =========
region              branch y   gate                  gate location (um)   CLK at SS
                    (um)
=================== ========== ===================== ==================== =========
(root)              150.120
``g_fill``          142.560    ``g_fill.u_icg``      (147.258, 142.290)   69.5 ps
``g_lane0``         106.380    ``g_lane0.u_icg``     (58.104, 106.380)    100.0 ps
``g_select``        82.890     ``g_select.u_icg``    (80.784, 82.890)     103.2 ps
``g_stage``         73.170     ``g_stage.u_icg``     (135.918, 73.170)    96.9 ps
``g_lane1``         65.340     ``g_lane1.u_icg``     (52.650, 65.340)     112.4 ps
``g_config``        45.900     ``g_config.u_icg``    (44.550, 45.900)     118.7 ps
``g_lane1``, clone  33.210     ``g_lane1.u_icg_2``   (195.318, 33.480)    117.8 ps
``g_select``, clone 27.000     ``g_select.u_icg_1``  (178.416, 27.270)    115.0 ps
``g_lane0``, clone  25.650     ``g_lane0.u_icg_3``   (201.528, 25.380)    120.1 ps
``g_lane2``         15.930     ``g_lane2.u_icg``     (110.646, 15.930)    111.9 ps
=================== ========== ===================== ==================== =========

The root and every branch buffer sit at x = 138.726 um. Each of the seven gates
also has an ungated branch beside it (``clk_free_*``) for the enable
registers, the synchronisers and a few registers that must see events while
their region sleeps. The clones have none. Every enable meets setup and hold
at SS and FF on the seven gates and the three clones (40 checks, least slack
173.8 ps at hold at FF on ``g_fill``, r10).

Region latencies for the top's clock budget (run r10, late rising arrivals at
SS with the SDC's 5% derate, ``make check-clock`` with the extracted SPEF).
A region's row includes the sinks behind its clones, and the eight macro
clock pins are in ``g_stage``.

============ ====================== ======
region       SS routed              sinks
============ ====================== ======
g_lane0      277.1 - 317.6 ps       2,313
g_lane1      275.9 - 314.3 ps       2,313
g_lane2      285.5 - 318.9 ps       2,313
g_stage      274.4 - 314.5 ps       1,546
g_fill       293.3 - 306.8 ps       687
g_select     277.6 - 313.8 ps       120
g_config     283.8 - 307.8 ps       495
ungated      283.9 - 305.7 ps       312
all          274.4 - 318.9 ps       10,099
============ ====================== ======

The clk_core pin therefore presents 274.4 to 318.9 ps of insertion at SS to
every flop and macro clock pin (44.5 ps skew). This lies inside the planned
window of 270 to 350 ps, and no sink falls outside it. The top should
balance the registers that face the ``hq_`` ports to the block's mean arrival
(next section), not to the pin.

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
hand-off have each reference arrival folded into the number, added to an
input delay and taken off an output delay. The arrival is taken at SS
without derates. The folded values of ``func`` (views r10):

======== ================================================== ======== ========
clock    reference register                                 early    late
======== ================================================== ======== ========
clk_core ``u_lane2.u_status.entry_q[1][16]$_DFFE_PP_/CLK``  256.5 ps 270.4 ps
clk_phy  ``u_lane2.u_rx_fifo.mem_q[3][24]$_DFFE_PP_/CLK``   117.1 ps 124.2 ps
clk_fab  ``u_prefetch.u_fab.arbeat_q[13]$_DFFE_PP_/CLK``    94.5 ps  99.7 ps
clk_ring ``u_ring.reg_bssid[27]$_SDFFE_PP0P_/CLK``          102.7 ps 107.7 ps
======== ================================================== ======== ========

With the SDC's derates, the mean arrivals at SS are 272.6 ps (clk_core),
139.0 ps (clk_phy), 110.4 ps (clk_fab) and 126.3 ps (clk_ring), as s10
measured them on r10 with its own extraction. The 93 clk_core registers on
port paths lie within 18.3 ps of that mean at SS, against a limit of 50 ps
(s10).

For example, a ``hq_`` input has 770.426 ps max and 256.469 ps min against
the clk_core pin, and a ``hq_`` output 229.574 ps max and -256.469 ps min. In
``shift`` the clk_core reference is ``u_prefetch.u_pay_fifo.rcount_q[1]``
(257.5 / 271.5 ps), because the gates are held open. Note that the folded
numbers are SS arrivals, and that the fast corner has earlier clocks
(clk_core mean 183.7 ps at FF in s10, see Open items).

M7 corridors
------------

The chip runs its RF-control and baseband buses over the block in five
vertical M7 corridors. They are routing blockages in the block
(flow/macros.tcl) and gaps in the LEF's M7 obstruction, and each runs the
full die height, y = 0 to 156.330 um.

========== =================== =========
corridor   x (um)              width (um)
========== =================== =========
0          17.152 - 32.704     15.552
1          62.720 - 78.272     15.552
2          108.288 - 123.840   15.552
3          153.856 - 169.408   15.552
4          199.360 - 214.912   15.552
========== =================== =========

The corridors cover 34.1% of the core width, against the specification's
third. In r10 they hold no block shape on M7 and no wire or via of the 92,369
routed nets (``make check-floorplan`` on the routed database). The GDS has
none of its 2,916 M7 shapes inside them, and the abstract leaves all
12,156.2 um2 of corridor open on M7 (views r10). Outside them M7 carries
6,148 um of signal and clock wire and 2,340 via landings of the supply stacks
(Salekhard-TBR analyses, Trunk wire and M7 corridors, run r10). The LEF
obstructs the whole block on M1 to M6, M8 and M9.

Supply
------

The block has one supply pair, VDD and VSS. Its pins are the M9 straps and
the M8 mesh of its own grid (views r10):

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

Static IR drop (signoff run s10 on r10, TT, the bench's workload activity,
fed with ideal supplies from the 14 M9 pin shapes of each rail):

===== ======= ===== ============================================
rail  worst   drop  worst node
===== ======= ===== ============================================
VDD   13.9 mV 1.98% descriptor cache ``u_desc.g_aci[0]``,
                    (207.382, 60.144)
VSS   14.4 mV 2.06% the same cache, (207.382, 59.760)
===== ======= ===== ============================================

The block drew 62.69 mW in that run, of which 43.81 mW was in the eight
macros. s10 adds the specification's figures (3.0 mW per 256x128 staging bank
and 1.5 mW per 128x64 descriptor cache, 18.0 mW in all) to each macro's
Liberty power, which is 4.30 mW per cache and 2.15 mW per bank (25.81 mW in
all). Our own analysis of r10, with the macros at the specification's figures
alone, gives 38.94 mW, with 1.97% on VDD and 2.04% on VSS at the same cache
(Salekhard-TBR analyses, Workload power and static IR). The flow's own report
on r10 reads 2.91% on VDD and 2.77% on VSS at SS with its default activity
(128 mW), and is not the judged figure. The macro models are typical-only, so
every power figure is an estimate.

These drops assume ideal supplies at every M9 pin. The specification's 3%
per rail was applied to the block alone, and the top's drop down to the M9
pins adds to it, so the chip's budget must be divided between the two levels.

Resets
------

Each clock domain has its own active-low reset (``rst_core_n``,
``rst_phy_n``, ``rst_fab_n``, ``rst_ring_n``). A reset may be asserted and
released at any time without regard to any clock, but its clock must run
while it is asserted. A pulse of two cycles of its own clock is enough, and a
shorter one may be missed.

Inside, each raw reset reaches only a two-flop synchroniser, and every other
flop resets synchronously. clk_core is the hub, and clk_phy, clk_fab and
clk_ring each exchange data only with it. A domain holds its internal reset
until every peer that has a crossing with it has seen the reset and
acknowledged it back through a synchroniser. The hold counts are in
rtl/reset_ctrl.sv:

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
a peer resets cross back before the domain leaves reset. The wait counts
assume the specified periods, so the clocks must not run slower than
specified during a reset.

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

The effect of each reset alone on traffic is in the interface note
(Salekhard-TBR interface, Resets). The PHY must be reset with ``rst_phy_n``,
because a PPDU in flight then ends without an abort word.

Scan
----

There are eight chains, stitched by location after placement, one set per
clock domain (views r10, tbr_top.scan):

===== ============ ============= ======== =======
chain in           out           clock    flops
===== ============ ============= ======== =======
0     scan_in[0]   scan_out[0]   clk_core 2,517
1     scan_in[1]   scan_out[1]   clk_core 2,502
2     scan_in[2]   scan_out[2]   clk_core 2,519
3     scan_in[3]   scan_out[3]   clk_core 2,553
4     scan_in[4]   scan_out[4]   clk_phy  632
5     scan_in[5]   scan_out[5]   clk_phy  637
6     scan_in[6]   scan_out[6]   clk_fab  1,083
7     scan_in[7]   scan_out[7]   clk_ring 641
all                                       13,084
===== ============ ============= ======== =======

Every flop is on a chain and every chain holds the flops of one clock only,
so no chain needs a lock-up latch. The SRAM macros are on no chain. The scan
cell (SDFH) has only an inverted output, so every stage inverts the shifted
data, and repair has put buffers and inverters between some stages. From end
to end, chains 1 and 4 of r10 pass the data through uninverted and the other
six invert it (``make scan-shift``). The chain file lists the order of the
flops but not the polarity, which the test tool must take from the netlist.
No chain ends on the first stage of a synchroniser.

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

On r10's routed netlist, ``make scan-shift`` shifted 80 bits through each of
the eight chains, and ``make scan-capture`` loaded, captured and unloaded 16
patterns with 0 wrong and 0 unknown bits on all 13,084 flops (Verification,
Scan capture). Capture timing, the macros' read data and the primary outputs
are not checked there.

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
meets. The views of r10 were written and checked by ``make signoff`` in the
clean checkout.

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

All 29 rows of the views check pass on r10. The DEF, LEF, GDS, netlists,
chains and shift SDC read back without a difference, and the black box
matches the flat netlist at the ports as follows (views r10, 717 ports timed
at each corner):

====== ============================== ==============================
corner largest optimism (setup)       largest pessimism (hold)
====== ============================== ==============================
SS     6.6 ps at ``scan_out[5]``      6.6 ps at ``scan_out[5]``
TT     7.0 ps at ``scan_out[5]``      7.1 ps at ``scan_out[5]``
FF     7.3 ps at ``scan_out[5]``      7.4 ps at ``scan_out[5]``
====== ============================== ==============================

Every difference is at an output, and the inputs agree to within 0.01 ps.
Among the functional ports the worst is ``hq_sts_data[61]``, 6.1 ps
optimistic at setup at FF (from the check's port tables). The four reset
inputs are listed but not judged, because their bound is a
``set_max_delay -ignore_clock_latency``. There the box shows up to 256.2 ps
more slack than the flat netlist (``rst_core_n`` at SS, 900.8 against
644.6 ps), so the top should take reset slack from the flat netlist.

Open items
----------

These items are open on the r10 layout, each with its figure and source.

* Hold at SS (s10, modes ``func`` and ``shift``): -1.1 ps on 1 of 26,909
  endpoints, from ``u_desc.g_aci[0].gap_q[12]`` (QN) to
  ``u_prefetch.u_core.written_row[14]`` (SI). The two flops are neighbours on
  scan chain 3 (positions 1,340 and 1,341 in tbr_top.scan) with no gate
  between them. The launch clock arrives at 247.6 ps (early) on g_stage's
  part0 leaf and the capture clock at 304.1 ps (late) on g_fill's part0 leaf,
  behind five delay cells. The ECO stage of r10 timed the same -1.1 ps, but
  its hold mend swaps only gates and the path has none. A slower twin of the
  launching flop or a hold buffer on the SI net is the next step, and the ECO
  stage's buffer mend has not been run to completion. Hold is met at TT
  (+4.2 ps) and FF (+8.3 ps) in s10. The miss stands in the sign-off pending
  list for both modes.
* Trunk layers (r10): M6 and M7 carry 26.1% of the trunk's wire rather than
  all of it as planned, and the trunk itself runs on M5. The global router
  offers no layer range for a single net, and holding every non-leaf clock
  net to M6 and M7 overflowed the corridors in run r07a. The clock window is
  met all the same (clk_core trunk, above).
* Output hold at FF under the folded SDC (views r10): in the flat netlist at
  FF without derates, 2 outputs have negative hold slack, -25.0 ps on
  ``hq_sts_valid`` and -22.4 ps on ``hq_upd_ready``. The SDC holds the SS
  arrivals, and the clock arrives earlier at FF. Sign-off, which keeps the
  reference pins, finds output hold at FF met (worst +41.9 ps on
  ``phy0_txvec_data[24]``, s10). The top should time FF hold against the
  block's own constraints with reference pins until this is settled.
* Model accuracy (views r10): the Liberty models are at most 7.3 ps
  optimistic (``scan_out[5]``, setup at FF) against the 10 ps limit, and
  6.1 ps on ``hq_sts_data[61]``. The top's margins at the block's outputs
  should allow for this.
* Size (s10): 84,338 synthesised standard cells (13,084 flops) and 91,419
  placed standard cells, against the specification's estimate of about
  50,000. They fit the frozen outline with 12,616 um2 of cell area, and the
  size check of s10 passes.
* RTL for simulation: the RTL that r10 was built from (commit efd5b60) does
  not build in Icarus, because ``lane_build`` takes a part select behind a
  variable index, and the four-state simulation of r10 failed on it. The RTL
  of Release 1.0 reads the select through a named word. The logic is the
  same, and the ``rtl`` check of r10's routed netlist against that RTL passes
  (run rtl10r, Release 1.0, Build). The layout was not rebuilt from it.
* Mutants (s10): 26 of 30 are caught in the all draw and 16 of 20 in the
  control draw, both above the limits. The four survivors of the all draw
  change no output that the interface shows (Verification, Mutants that no
  run can catch).
* Not run: scan capture timing, power and IR at any corner but TT, and DRC
  outside the 77 of 384 windows that the deck of s10 drew. LVS on this kit
  traces the metal and vias of the GDS to the cells' pins and extracts no
  device (s10).
