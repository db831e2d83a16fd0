r14: the ECO stage's held route on r11's routed database
=========================================================

Run r14 takes r11's routed database with its fill (5_3_fillcell.odb, equal
byte for byte to r13's) and runs the ECO stage's routing mend with
``ECO_HOLD=1`` (flow/eco.tcl, flow/eco_hold.tcl and flow/eco_wire.tcl of
commit 0aac76a, with a wait for free memory added ahead of the held route's
session, which the trial needed beside r13 and the repository does not
have), then the route SDC, fill, final report and GDS
(``make gds``), and the signoff checks that a route can change. It ran in a
scratch clone beside run r13, on the cores and memory that r13 left, so its
times are not those of a machine of its own. The report pass was not run
again: the mend read r13's report-pass SPEF, which is that of the same
database.

Why
---

The ECO stage's route in its own session passed over every tile twice to
route eight nets (r12: 1 h 33 min at 12 threads, 35.9 GB at peak) and moved
152 other nets, five of them gate nets of the trunk (record r12_eco), where
an ECO should keep every wire but those of the nets it touched.

What the held route does
------------------------

The stage writes its database, with the changed cells in place and the
touched nets unwired, as a DEF, with the touched nets' guides from its
incremental global route. A session of its own (flow/eco_hold.tcl) reads the
DEF, copies each shape of every other signal net's wire (segments with their
end extensions, vias, patches) into special wiring and marks the net
special, which the detailed router takes as fixed metal of that net, and
routes the touched nets alone. Their wires come back as the wire encoder's
steps and are replayed on the stage's own database, which then reads each
one back and stops on any difference; ``make eco-wire-check`` replays 400
wires of a routed database (every one with a non-default rule, 100 with
patches) and must see a point moved by 36 nm (it passed on r12's 6_final.odb,
400 of 400 equal, the moved point seen).

Three trials came first:

* In the stage's own session, with the held nets special, the router routed
  clean in 17 min 37 s at 4 threads and then crashed while writing its access
  points back (``dbITerm::setAccessPoint``). The held route therefore runs
  from the DEF, in a session of its own.
* From the DEF, the first trial left six nets without wires: the leaf nets
  ``clknet_leaf_{1,2,3,4,5,7}_clk_lane0_part1`` beside the resized buffers.
  The incremental global route had dropped their detailed wires (none lacked
  one before it ended, six after), and in r12 the router had routed them
  anew among its 152. The stage now routes every net whose wire went.
* A mend run again on its own read the SPEF that the previous mend had
  written of its mended database, which is newer than the router's
  database and so passed the date check, found nothing to mend and routed
  one net. The mended SPEF now goes to 5_eco_mended.spef, and 5_eco.spef
  stays the report pass's.

Result
------

From 5_eco.rpt and eco_hold/route.log:

.. code-block:: text

    cells added 1 (place10826_split), resized 2 (clk_root_lane0_1, clkbuf_1_0__f_clk_lane0_part1), moved 1
    nets routed again: 8, and 6 whose wires the incremental global route dropped
    held route: 14 nets routed, 92,498 nets held as fixed wiring (1,851,290 shapes)
    router: 53, 9, 2, 0 markers; 916 um of wire and 1,019 vias on the 14 nets;
            15 min 38 s at 6 threads beside r13's signoff run, 11.3 GB at peak
    other nets the router changed: 0, left without wires: 0
    router markers after the ECO: 0
    mended   setup 18.5 ps  hold 8.4 ps
    mended   max-slew pins: 0
    mended   clk_core sinks 279.7 to 330.2 ps at SS, 0 later than 345.0 ps

Against r12 (the same mend, routed in the stage's session): the same cells
changed, 14 nets rewired against 8 plus 152, and hold 0.7 ps lower (+8.4
against +9.1 ps on the stage's extraction), the clock window 0.3 ps wider at
its top. The GDS differs from r13's (scripts/gds_compare.py: 13,666,754
records against 13,667,040).

Signoff checks
--------------

``signoff run signoff/tbr.toml -j 3 --only drc,lvs,routing,antenna,placement,grid,macros,corners,parasitics,slack,clocks,electrical
--out build/signoff-hold`` on r14's GDS and database in the scratch clone
at commit 0aac76a, 04:56 to 06:00 UTC, beside r13's signoff and release
runs (no sign-off: ``--only``):

.. code-block:: text

    PASS  slack        36 of 36 items passed    (func: setup +18.5 ps at SS; hold +9.2 ps at SS, +7.2 ps at FF)
    PASS  clocks       28 of 28 items passed
    PASS  electrical   13 of 13 items passed
    PASS  lvs           7 of 7 items passed
    PASS  placement, grid, macros, corners, parasitics
    N/A   antenna      the kit has no antenna rules
    FAIL  routing      4 of 7 items passed
          fail rules/Corner_Spacing/M2: 1 (_024923_ and clknet_leaf_1_clk_lane0_part1 at 87.762 23.859 um)
          fail rules/Corner_Spacing/M3: 8 (_007343_ and place10826_split_y at 206.595 29.364 um, ...)
          fail top_layer: 1 nets above M7: clknet_1_0__leaf_clk_lane0_part1 on M8 at 83.088 14.116 um
    FAIL  drc          3 of 4 items passed
          fail rule/M3.S.6: 3 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (206.59, 29.36),
          (88.44, 33.53), (87.08, 32.20); stock blocks have none
    figures: cell_area_um2=12631 wire_length_um=6.7003e+05 setup_slack_ns=0.018513 hold_slack_ns=0.0072
    SIGNOFF FAIL tbr (not signed off): 9 passed; failed: routing, drc

The deck's three M3.S.6 markers, in the 77 windows it drew, are three of the
routing check's nine corner-spacing markers. The worst hold at FF is the
same scan-in path as in r13 (``scan_in[0]`` to
``u_lane0.u_vec_fifo.mem_q[3][14]``), 2.1 ps tighter.

Two misses of the held route, both open:

* Corner spacing. Each of the nine markers lies between a net that the held
  route routed (the split net, the resized buffers' nets and the six leaf
  nets) and a held neighbour, and the router reported no marker of its own:
  it appears not to apply the corner-spacing rule between its new wires and
  special wiring, as it does between regular nets (r12 and r13, routed in
  the stage's session, pass it). This was not examined further. A next step is to hold only the nets away from the touched ones, so
  that the router may move the near neighbours as in r12, or to route
  again, with the neighbour held regular, each net that a marker names.
* Layers. The session from the DEF had no routing layers set, and the router
  took ``clknet_1_0__leaf_clk_lane0_part1`` onto M8. flow/eco_hold.tcl now
  gives the detailed router the flow's layers (M2 to M7); that change has
  not been run.


Not run
-------

* The whole signoff run and the own checks on r14's layout (the ECO
  stage's own timing and clock window are above), and a clean ``make
  signoff`` with ``ECO_HOLD=1``. ``ECO_HOLD`` stays 0 by default, and the
  release stays r13's build.
