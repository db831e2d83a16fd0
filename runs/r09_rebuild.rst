r09: rebuild for closure
=========================

A rebuild from synthesis with the flow of commit f557ae9 and the global-route
hook of the commit that follows it, 8 threads up to the tree, 10 for global
route and 12 for detailed route, in build/flow and build/flow_cts. The RTL is
unchanged (commit 4735048). Each change answers a line of signoff run s07 or
of run r07.

Synthesis
---------

s07's RTL comparison left 84 RTL registers and 83 netlist registers without a
partner. The netlist held ``u_lane*.u_phy_tx.state_q[0..3]`` for a two-bit
state (Yosys's FSM pass had recoded it one-hot), and flops named
``u_plan.rate_six`` and ``u_plan.t_pre`` that the RTL does not have (the
registers ahead of two case tables had been merged into ROM read ports and
came out behind them). Synthesis now runs with ``-nofsm -nordff``. The same
comparison on the new synthesised netlist (``signoff run --only rtl`` on a
copy of the floorplan database, 19 minutes) still fails, with 71 RTL and 6
netlist registers unpartnered and the same 10 outputs differing:

.. code-block:: text

    fail outputs: 10 of 357 outputs differ from the RTL: phy0_rx_ready, phy0_txvec_first, ...
    fail registers: 3936 of 13232 registers' next states differ from the RTL
    note: 71 registers of the RTL have no partner: u_lane2.u_vec_fifo.raddr_q[0], ...
    note: 6 registers of the final netlist have no partner: u_lane2.u_phy_tx.vec_index_q[0], ...

The netlist has 84,776 cells (84,853 before) and 13,135 flops (13,216).

Clock tree
----------

The new placement put each lane's status entries by the host port, and
lane0's 441 of them formed a part 230 um from the lane's gate. As built,
that part arrived at 386 to 404 ps, 110 ps after the nearest part, and the
padding would have lifted the whole tree to it. Two tries did not serve:
repeaters every 70 um on the gated wire made the part later (412 to 430 ps),
and moving the gate to the middle of its parts made lane1's two large near
parts 80 ps later (375 to 396 ps). A part more than 150 um from its gate now
gets a clone of the gate beside it, on a trunk branch of its own, with the
gate's enable and test enable. Seven clones were made (g_lane0 one, g_lane1
two, g_lane2 two, g_select two).

Two more changes came from s07. Register clock pins that the tree builder
had hung on a net that also drives buffers (s07's 35 pins over 60 ps at TT,
up to 72 um from their driver) move to the nearest leaf of their branch: 178
pins. The padding now skips a leaf below one padded in the same round, and
pads a branch buffer whose registers hang on it directly (the first try left
g_stage's and g_select's enable registers at 141 and 159 ps).

``make check-clock`` on the tree's database (placement estimate, SS):

.. code-block:: text

    PASS window             0 of 10126 sinks outside the window (rule 270 to 350 ps)
    PASS insertion          344.1 ps at u_desc.g_aci[3].mpdu_len_q[1]$_DFFE_PP_/CLK (rule at most 350 ps)
    PASS skew               52.1 ps, from 292.0 ps at u_lane0.u_trigger.duration[2]$_DFFE_PP_/CLK (rule at most 80 ps)

Every gate and clone enable met setup and hold at SS and FF, the least by
143.6 ps (``g_lane1.u_icg_3`` setup at SS). Repair after the tree kept a
20 ps setup margin (worst +21.7 ps) and held hold at +15.9 ps.

Global route
------------

The first global route had no overflow, setup +20.8 ps and hold +16.1 ps, but
three clone test-enable pins read 391 to 439 ps of slew: a clone shared its
gate's test-enable net, up to 200 um long, and scan_en is held at 0 in the
flow's constraints, so repair never saw that wire. Each clone now takes
scan_en from the nearest buffer of its tree (1 to 7 um away), and global
route was run again.

The second global route had no overflow after its extra iterations (M2 47.6%,
M3 40.6%, M4 31.9%, M5 14.2%, M6 22.1%, M7 3.5% of their resources), setup
+20.6 ps and hold +17.5 ps with global-route parasitics, and no slew
violator. The twenty worst clk_core setup endpoints all lay in the lanes'
build units at +20.6 to +28.2 ps; the synchronised reset levels of s07's
worst path (``u_reset.u_phy_gone.q``, ``u_reset.u_fab_gone.q``) were no
longer among them.

s07's setup path asked for a local registered copy of ``phy_gone`` in each
lane. It was not made: ``phy_gone`` also resets the read side of the lane's
receive FIFO, and its arrival must not trail the synchronised Gray write
pointer that falls to zero when the PHY side resets, or the read side sees a
level it never wrote. One more register on ``phy_gone`` opens that window.
The 20 ps repair margin took the path instead.

Detailed route and ECO
----------------------

The detailed router (12 threads) went 24,624 -> 2,640 -> 1,479 -> 38 -> 2 ->
1 -> 1 -> 0 markers in eight passes, 1 h 48 min and 32.4 GB at its peak
(r07: 2 h 55 min at 8 threads). Wire per layer: M2 119,523 um, M3 191,770,
M4 157,126, M5 64,950, M6 73,717, M7 6,962; 929,757 vias. The ECO stage, now
mending by threshold swaps by default, found nothing to mend:

.. code-block:: text

    ECO: router markers: 0, on 0 signal nets
    ECO: routed   setup 14.7 ps  hold 2.8 ps
    ECO: routed   max-slew pins: 0
    ECO: nothing to mend: the database passes through

Routed clock
------------

``make check-clock`` on the routed database with its extracted SPEF:

.. code-block:: text

    FAIL window             1364 of 10126 sinks outside the window (rule 270 to 350 ps)
    PASS insertion          306.1 ps at u_desc.g_aci[3].mpdu_len_q[1]$_DFFE_PP_/CLK (rule at most 350 ps)
    PASS skew               52.1 ps, from 254.0 ps at u_lane1.u_build.align_row[2]$_DFFE_PP_/CLK (rule at most 80 ps)

The routed tree is 38 ps earlier than the estimate after the tree (344.1 to
306.1 ps at the latest, 292.0 to 254.0 ps at the earliest), where r07's was
about 20 ps earlier: the trunk now runs at triple width on M6, and the
estimate reads every clock wire at M5's resistance. The spread held (52.1
ps), so the padding's floor, set from the estimate, is what misses. A floor
and ceiling 38 ps higher at the estimate, or an estimate that reads the
trunk's own layers, is the next change.

Sign-off
--------

Signoff run s09, the whole run on r09's GDS, is given in the README's targets
table. Against s07: setup, signal slew and DRC now pass, and their pending
rows were removed; clock slew at TT fell from 35 pins (147.9 ps) to 12 (67.4
ps); a new hold miss of 1.4 ps at SS stands on one input path
(``hq_upd_data[13]``), which the ECO stage does not time at SS.

========================= ================ ================
figure                    s07 (r07)        s09 (r09)
========================= ================ ================
setup, clk_core, SS       -1.1 ps          met
hold, SS                  met              -1.4 ps, 1 path
signal slew pins, SS      3 (0.355 ns)     0
clock slew pins, TT       35 (147.9 ps)    12 (67.4 ps)
DRC markers (judged)      2 (M6.W.3)       0
insertion, routed         351.7 ps         306.1 ps
skew, routed              82.3 ps          52.1 ps
sinks outside 270-350 ps  30               1,364 (all early)
RTL registers unpartnered 84               71 (synthesised netlist)
========================= ================ ================
