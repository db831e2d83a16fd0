r15: the clk_core trunk on M6 and M7, tree and global route
=============================================================

A development build in the working copy (build/ a link to a folder under
/var/cache), on 2026-12-22 from 12:37 UTC, at 12 threads for the tree and
at 8 or 12 threads for the global routes, with the code that became commit
b519f95 as it was written. It decided how the trunk is held to M6 and M7,
how the tree's padding prices the trunk, and the clock window step at global
route. Synthesis and placement equal r13's (the same flow files); the tree
changed with the trunk gain below.

Trunk wire as extracted
-----------------------

``make trunk-rc`` (scripts/analysis/trunk_rc.tcl) on the placed database: a
100 um wire, alone in the block, extracted with the kit's rules.

.. code-block:: text

    M6 clock_trunk rule R   1189.1 ohm  C   4.97 fF per 100 um
    M6 minimum width    R   1188.3 ohm  C   0.00 fF per 100 um
    M7 clock_trunk rule R   1252.2 ohm  C  10.68 fF per 100 um
    M7 minimum width    R   1251.3 ohm  C  10.67 fF per 100 um

The rules hold one width a layer, so the rule's triple width gains no
resistance in extraction, and so none in signoff. The capacitance of a lone
wire tells little about a wire among others and is not used. The tree's
trunk gain (flow/post_cts.tcl) therefore prices the trunk at the mean of the
platform's M6 and M7 values (12.2 ohm and 0.162 fF a micron). A first tree,
which priced it at a third of that resistance and a seventh more
capacitance, was stopped before its repair; its gains were -2.3 to 35.8 ps a
branch.

The tree
--------

Trunk gains, estimate at M5 less the trunk at its own layers, at the pin
where the trunk ends for each branch (4_cts log): g_fill 3.3 to 3.4 ps,
g_stage 11.5, g_select 16.9, g_config 18.9 to 19.0, g_lane1 19.6 (clone
20.6), g_lane0 20.9, g_lane2 22.6. Run r09's fit (7.4 ps plus 0.124 ps a
micron of trunk) gave 25 to 45 ps. 466 delay cells ahead of 452 leaves;
as built, the estimate spans 290.4 to 356.1 ps and the expected routed
window 282.3 to 335.1 ps (skew 52.8 ps; 4_clock_branches.rpt).

Global route: three ways tried
------------------------------

1. **Incremental route of the trunk alone on M6 and M7.** After the whole
   design was routed, each trunk net was marked for an incremental route
   with the layer ranges set to M6-M7. A load taken off and put back beside
   another pin in the same tile left the net out (``rerouting 0 nets``).
   With a spare pin far away in one round and taken off in the next, all
   ten nets were routed again (``rerouting 10 nets``), but clk_core's,
   clk_tap_config's and clk_tap_lane1_4's routes came back on M4 and M5:
   the router fixes a net's layer range when it first takes the net up.
2. **Held route from the DEF** (flow/eco_hold.tcl's way) was not tried: its
   nine corner-spacing markers of run r14 are not cleared.
3. **The trunk routed first, on its own, and its segments kept**
   (flow/trunk_route.tcl): ``set_nets_to_route`` the ten trunk nets, both
   ranges M6-M7, ``global_route``, ``write_global_route_segments``; reading
   them back empties the list of nets to route; the whole design is routed
   with the usual ranges; its segments are written, the trunk's put in their
   place, and read back; an empty incremental route saves the guides.

The third is the flow's. On the stage's global route (make grt, 8 threads):

.. code-block:: text

    net                          M2       M3       M4       M5       M6       M7
    clk_core                    0.1      0.0      0.0      0.0     22.7      5.7
    clk_trunk                   1.7      0.0      0.0      0.0      2.9    137.4
    clk_tap_config              0.9      0.0      0.0      0.0     27.4      0.6
    clk_tap_select              1.1      0.0      0.0      0.0     74.1      4.6
    clk_tap_fill                1.3      0.0      0.0      0.0     35.9      0.6
    clk_tap_stage               0.8      0.0      0.0      0.0      2.9      0.6
    clk_tap_lane2               0.9      0.0      0.0      0.0     74.7      1.1
    clk_tap_lane1_4             0.7      0.0      0.0      0.0     53.6      0.6
    clk_tap_lane1               1.6      0.0      0.0      0.0     93.5      0.6
    clk_tap_lane0               0.9      0.0      0.0      0.0     73.5      4.6
    M6 and M7 carry 98.4% of the trunk's 627.2 um of global route

No overflow (M2 49.44%, M3 40.63%, M4 35.83%, M5 16.76%, M6 28.59%, M7
2.56%; 833,260 um), setup +18.5 ps at SS and hold +19.9 ps at FF with the
stage's parasitics, no slew, capacitance or fanout violator
(5_1_grt_timing.rpt).

The clock window at global route
--------------------------------

``make check-clock-skew CLOCK_GLOBAL_ROUTE=1`` on that database: every
region inside 270 to 350 ps but g_lane0, 270.0 to 354.8 ps, so insertion
354.8 ps and skew 84.8 ps, 68 sinks outside. The global route's estimate
prices the trunk rule's wires at triple width; at the extraction's width the
window is 289.1 to 376.4 ps. The latest pin's clock path (global-route
lengths, arrivals at SS):

.. code-block:: text

    g_lane0.u_icg/CLK            97.5 ps   clk_tap_lane0  73.5 um M6, 4.6 um M7
    clk_root_lane0_1/A          165.9 ps   clk_lane0 (gate net, 5 part roots) 194.9 um M4, 114.0 um M5
    clkbuf_0_clk_lane0_part1/A  210.9 ps
    clkbuf_1_0__f_.../A         239.9 ps
    clkbuf_leaf_4_.../A         301.5 ps   clknet_1_0__leaf_clk_lane0_part1 (12 leaves) 47.9 um M4, 86.6 um M5
    u_lane0.u_trigger.frame_ok_q/CLK  354.8 ps

The part roots of g_lane0 see its gate net 27 ps apart (138.6 to 165.9 ps),
and the level-1 net of part 1 takes 62 ps: the tree's estimate from
placement misses both, as r11's did. The trunk is not the cause.

The clock window step (flow/grt_clock_window.tcl) was tried three ways, in
a session of its own on this global route with the stage's hook sourced in
a procedure:

* Every buffer on every late path tried, each on a fresh estimate: ten
  minutes a step; after three steps (376.4 to 352.3 ps) the session's
  30-minute limit stopped it.
* The first buffer on the latest pin's path that drives other buffers,
  one step at a time, a step that does not help taken back:
  clk_root_lane0_1, clkbuf_0_clk_lane0_part1 and
  clkbuf_1_0__f_clk_lane0_part1 to BUFx12f (376.4, 364.4, 358.2, 352.3 ps);
  BUFx16f on each was taken back. Legalised and routed again: 289.1 to
  344.0 ps, skew 54.9 ps, 118 pins above the step's 338 ps ceiling; setup
  -23.5 ps and hold +9.3 ps on the global route, since the paths into
  part 1 of g_lane0 lose the late capture clock they had.
* ``repair_timing`` after it stopped with EST-0104 (inconsistent parasitics
  state) in that session, and was left out.

The flow's step is the second, without the repair: the ECO stage repairs
setup on the extracted parasitics. Run r16 is the first to run it inside
the stage.
