r23: the first repairs and the macro check derate, placed and routed globally
==============================================================================

A probe of the new constraints ahead of the clean build, run at six threads
in a scratch copy of the working tree taken before the repairs were committed:
1bd0bc8 with the delimiter and AC Preference Level repairs (``desc_read``,
``lane_build``, ``lane_deagg``, ``tbr_lane``) and the SRAM macros' check
derate in both SDCs (commit c25091b). The N_DBPS, FIFO depth, ring reset,
outstanding beat and reset crossing repairs were not yet in it. Its purpose
was to see whether the derate on the macros' setup and hold checks leaves
the tree and global route where r21 had them.

What ran
--------

.. code-block:: text

    03:24 to 03:53   make place cts grt NUM_CORES=6      stopped in global route
    03:57 to 04:24   make cts grt NUM_CORES=6            with post_cts.tcl of commit 6f1abfc

The trunk stopped the first global route
----------------------------------------

.. code-block:: text

    [WARNING CTS-0041] Net "clk_free_stage" has 1 sinks. Skipping...
    Leaf padding: 799 delay cells ahead of 441 leaves
    Error: global_route.tcl, 121 trunk: unexpected load clk_pad_293/A on clk_tap_stage

The ungated branch of the staging region held a single register, which the
tree builder does not buffer, so the branch's own buffer ``clk_free_stage``
drove it and was that register's leaf. The leaf padding of post_cts.tcl puts
a delay cell ahead of a leaf, here on the tap net ``clk_tap_stage``. A tap
net is trunk and may carry only gates and ungated buffers, so the trunk's
route refused it. A pad of a branch's own buffer now goes after the buffer
and takes over its loads (commit 6f1abfc); any other leaf is padded as
before. The second run reached global route.

Figures
-------

==================================== ========================
figure                               r23
==================================== ========================
clk_core setup after the tree        +21.2 ps
hold after the tree, FF              +16.3 ps (margin 20 ps)
clk_core setup at global route       +20.1 ps
hold at global route, FF             +20.0 ps
global route overflow                0
clk_core sinks at global route       280.1 to 341.6 ps
trunk on M6 and M7                   98.1% of 614.7 um
==================================== ========================

The clock window report at global route (5_1_grt_clock_window.rpt) had the
sinks at 276.9 to 323.9 ps on the calibrated estimate, 232 of them under the
280 ps floor, and 30 delay cells took them to 280.0 to 323.9 ps. Hold repair
at global route added 257 buffers. The tightest clk_core setup endpoints
were ``u_prefetch.u_core.pay_idx_q[17]`` (+20.1 ps) and
``u_lane0.u_status.entry_q[4][31]`` (+20.5 ps), none of them at a macro pin.

The derate on the macros' checks left timing at global route where earlier
runs had it, so the clean build r24 followed with every repair. Nothing of
r23 was routed in detail.
