r05: macros on the M4 grid, and a clock tree that padded whole branches
=======================================================================

Synthesis to the clock tree on the tree of commit 35c166f with one change in
flow/macros.tcl: each macro's lower edge now sits on a 2.160 um grid from the
core edge, where row boundaries meet the M4 track pitch. 8 threads.

Placement
---------

The netlist and outline are those of run r03 (84,845 cells at synthesis, core
227.77 x 152.01 um). The floorplan check reads::

    PASS macro pins on M4 tracks      1908 pins, 0 off the tracks
    PASS macro spacing                5.28 um at the closest (rule two halos, 4 um)
    FAIL staging row                  1 row(s), 0.56 um off the middle

The staging row moved 0.56 um off the middle, because its height is now a
multiple of 2.160 um. The rule allowed one row (0.27 um) and now allows half
the grid step (1.08 um). Global placement left clk_core at -18.7 ps with ideal
clocks (``u_desc.g_aci[2].claimed_q`` to a cache's ``ren_in``).

Clock tree
----------

The tree was r04's: LVT trunk, an ICGx1 at each tap with a BUFx12 beside it
driving the part roots, delay cells at the branch roots. The branch report
(flow/post_cts.tcl, SS, derated)::

    clk_core           window 210.0 to 394.7, skew 184.7 ps     (as built)
    clk_core           window 329.2 to 416.4, skew 87.2 ps      (after 47 delay cells)

A clock path to the latest lane register shows where the time goes::

    clk_trunk_root       BUFx12   in  11.1  out  48.6
    clk_branch_lane1     BUFx12   in  68.6  out 114.9
    g_lane1.u_icg        ICGx1    in 122.8  out 146.8
    clk_drive_lane1      BUFx12   in 147.0  out 195.3
    clk_root_lane1_0     BUFx12   in 201.2  out 240.0
    (three tree levels)                    out 401.2

Diagnosis: 240 ps below the gate against a plan of 165, in two stages the
plan does not have (the drive buffer and the part root) and three tree levels
of 40 to 50 ps each. Padding at the branch root cannot mend a spread inside a
branch: ``clk_fill_part0`` spread over 87 ps as built, and lifting its earliest
register to the floor put its latest at 416 ps. Hold repair then needed 6,355
buffers (9,131 endpoints, mostly scan inputs), against 2,661 in r04.

Fix that followed (run r06): the gate is sized up to drive the part roots, the
trunk, gates and trees are SLVT, and the delay cells go ahead of each early leaf
buffer instead of at the branch roots. Two trial trees on this placement
(strong gate alone, and one tree per region from the gate) reached 380 and
427 ps before padding, and were not kept.

Not run: global and detailed route, and every sign-off check on layout.
