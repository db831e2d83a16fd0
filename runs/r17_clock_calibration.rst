r17: the clock estimates calibrated against r16's extraction, and a floor step at global route
==============================================================================================

r16's routed tree came out 20 ps earlier than the tree expected at both
ends of the window (262.3 to 315.0 ps against 282.3 to 335.1) and 20 to 29
ps earlier than the global route's estimate (289.1 to 344.0), so the
padding and the global route's window step both worked on arrivals that
extraction does not give. This record finds where the estimates and the
extraction part, fixes the estimates by one calibration, and tries the
result on r16's placement up to global route (r17a, r17b). The code is
commit 92d5420; r17a ran the padding at a floor of 285 and a ceiling of
330 ps and no floor step, r17b the floor step on r17a's tree. Neither run
was routed in detail.

Where the estimates part from extraction
----------------------------------------

``scripts/analysis/clock_arrivals.tcl`` dumps the late rising arrival at
SS of every input pin on a clock tree net, with parasitics from placement
(clock wires at M5), from the global route (the trunk rule's nets at
single width, as the extraction reads them) or from a SPEF;
``scripts/analysis/clock_calibration.py`` compares two dumps by region.
Inputs: r16's 4_cts.odb, 5_1_grt.odb and 5_3_fillcell.odb with the ECO
report pass's 5_eco.spef. The placement dump reads the tree after
padding, before the global route's window step resized three of g_lane0's
buffers, so lane0's figures below the gate carry those three steps.

Extracted less estimated arrival, clk_core's registers (ps):

.. code-block:: text

    estimate                        region means          all sinks       below the gates (region means)
    placement, M5                   -41.5 to -8.9         -61.0 to -1.6   -16.6 to -2.7
    global route, platform values   -28.7 to -15.5        -36.1 to -7.9   -20.3 to -9.7
    global route, calibrated        -2.7 to +5.4          -8.0 to +15.0   -5.3 to -1.4
    placement, M5 calibrated        -6.3 to +9.4          -17.6 to +22.0  +2.9 to +10.1

At the gates' CLK pins the trunk gain already did its work: the placement
estimate less each branch's trunk gain stood 2.4 to 5.7 ps later than
extraction (g_lane1 110.8 against 105.1 ps). The rest of the difference
lies below the gates, in the regional trees, and grows with a region's
tree (lanes 12 to 17 ps, g_config 3 ps).

Each clock net's wire capacitance and resistance, estimated from its own
global route with the platform's layer values (``estimate_parasitics
-global_routing -spef_file``) and extracted after detailed routing, summed
by kind of net:

.. code-block:: text

    nets         count  C est fF  C ext fF  ratio  R est k  R ext k  ratio
    leaf           547    4204.6    3482.3  0.828   1643.5   1337.9  0.814
    level          122     711.0     536.3  0.754    159.8    134.6  0.843
    gate, trunk     68     492.3     343.6  0.698     65.1     59.0  0.907
    pad             10       5.7       2.7  0.478      2.4      1.6  0.645

The platform's layer values were fitted on signal nets at minimum
spacing; the tree's nets route at double spacing under the tree's and the
trunk's rules, so they couple less. flow/clock_calibration.tcl therefore
prices clock wires at 0.83 of the platform's resistance and 0.80 of its
capacitance for the window's estimates only (the padding, the global
route's window step); timing repair and the stages' reports keep the
platform's values. The calibrated rows above are that model on r16.

r17a: padding on the calibrated estimate
----------------------------------------

The tree's padding (flow/post_cts.tcl) now prices the wires below each
trunk end with the calibrated model, and the trunk itself as before
(the unscaled estimate less the trunk gain), through an offset a branch:
the scaled estimate at the trunk end less the expected routed arrival
there (-3.3 to +2.2 ps). Floor 285 and ceiling 330 ps:

.. code-block:: text

    padding                533 delay cells ahead of 452 leaves (r16: 466)
    expected routed        277.2 to 313.5 ps (leaves within 8 ps of the floor take no cell)
    platform's model       290.4 to 356.1 ps
    global route           no overflow; trunk 98.4% of 627.2 um on M6 and M7
    window, calibrated     267.5 to 328.8 ps, 2,105 sinks under 280 ps
    window, platform       269.8 to 352.9 ps
    setup, hold (platform) +15.7 ps, +20.0 ps

Against the tree's calibrated estimate, the global route's moved the
regions by -7.1 to +9.1 ps (means; g_stage +8.1, g_fill +9.1, the lanes'
ungated branches -7) and single sinks by -11.1 to +27.3 ps: the placement
estimate cannot see the detours. The window is therefore settled at
global route, and the tree only has to land near it.

r17b: floor step at global route
--------------------------------

flow/grt_clock_window.tcl reads the window on the calibrated estimate, with
its ceiling at 332 ps and its floor at 280 ps (r16's routed sinks stood
-8.0 to +15.0 ps from that estimate), and after the ceiling step pads each
leaf whose earliest register is under the floor with a BUFx2, while its
latest stays 8 ps under the ceiling, then legalises those cells with every
other cell fixed and routes their nets in the same incremental global
route. On r17a's tree (``make grt`` again, 8 threads):

.. code-block:: text

    routed     clk_core sinks 267.5 to 328.8 ps (calibrated), skew 61.4 ps, 0 later than 332.0, 2105 earlier than 280.0
    floor 1    clk_core sinks 280.0 to 328.8 ps, skew 48.8 ps, 0 later, 0 earlier
    padded     clk_core sinks 278.7 to 328.8 ps, skew 50.2 ps, 0 later, 25 earlier than 280.0
    delay cells added: 95
    platform's values: window 277.7 to 352.9 ps; setup -1.8 ps, hold +9.9 ps (from +15.7, +20.0)

Legalisation moved the new cells off their leaves and took 1.3 ps back.
The step costs setup and hold: a padded leaf's registers capture later and
launch later. The ECO stage repairs what remains on the extracted SPEF.

What went into the clean build (r18)
------------------------------------

Commit 92d5420 raises the padding's floor and ceiling to 293 and 338 ps, so
that the tree lands about 8 ps later than in r17a and the floor step has
less to do; this setting was not run before r18.

Files: the dumps, tables and reports stay in the build folder
(not committed); the tables above are the script's output, cut to the
rows shown.
