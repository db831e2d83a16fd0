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
