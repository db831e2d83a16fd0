Salekhard-TBR analyses
======================

The block carries three physical risks. The clk_core trunk needs upper
layers where a third of M7 belongs to the chip's buses, the bank-to-lane
crossbar sends some 270 wires west from the staging row into a 6 um column,
and the power behind the static IR budget depends on how long the regional
gates stay shut. The sign-off checks judge the outcome (routing, timing, IR),
and the analyses below show where each risk stands. Each is a script under
scripts/analysis with a make target that writes a short excerpt to
build/analysis/RUN. The figures come from run r07 (the routed database in
build/flow_cts_r07), and the same targets run on the final run:

.. code-block:: sh

   make trunk-wire congestion power ANALYSIS_RUN=r07 ANALYSIS_LAYOUT=build/flow_cts_r07

Without ``ANALYSIS_LAYOUT`` the targets read the standard layout folder
build/flow_cts, so ``make analyses ANALYSIS_RUN=NAME`` serves the final run.
``make analyses-rejects`` shows the corridor part and the power run failing
on bad inputs. The size of each unit after synthesis is in the plan (Sizing
parameter, Synthesised size per unit).

Trunk wire and M7 corridors
---------------------------

``make trunk-wire`` (scripts/analysis/trunk_wire.tcl) reads 6_final.odb and
finds the trunk's nets by their routing rule, ``clock_trunk``, which the clock
hook gives to clk_core, clk_trunk, the seven ``clk_tap_*`` branches and the
seven gate outputs. The lengths per layer are the router's own
(``report_wire_length -detailed_route``).

======== ==== ===== ===== ===== ===== ===== ==== ========== ====
group    nets M2    M3    M4    M5    M6    M7   total (um) vias
======== ==== ===== ===== ===== ===== ===== ==== ========== ====
entry    1    0.0   0.0   22.3  6.2   0.0   0.0  28.5       10
trunk    1    0.0   1.1   0.4   131.4 0.0   0.0  133.0      30
taps     7    0.7   2.6   161.3 24.6  232.1 0.0  421.4      91
gates    7    0.6   8.3   640.8 533.8 118.6 0.0  1,302.1    193
other    1    0.0   0.3   43.0  24.1  0.0   0.0  67.4       10
all      17   1.4   12.4  867.8 720.1 350.7 0.0  1,952.4    334
======== ==== ===== ===== ===== ===== ===== ==== ========== ====

The trunk runs south on M5, not on M7 as planned, and M7 carries none of the
trunk's wire. The tap branches run east and west on M6 as planned (232 of
421 um), and the gate outputs reach their part roots on M4 and M5. M6 and M7
together carry 18.0% of the trunk's wire. The net under ``other`` is a piece of
the ``g_config`` gate output behind a buffer that repair added (net14820),
which kept the rule.

The same script counts block metal on M7 in each corridor, taking the
corridors from the M7 blockages in the database: routed wires and vias of
signal and clock nets, supply wires and vias, pins and macro obstructions.

========== =================== ========= ====== ====== ==== ======
column     x (um)              wire (um) routed supply pins macros
========== =================== ========= ====== ====== ==== ======
corridor 0 17.152 - 32.704     0.0       0      0      0    0
corridor 1 62.720 - 78.272     0.0       0      0      0    0
corridor 2 108.288 - 123.840   0.0       0      0      0    0
corridor 3 153.856 - 169.408   0.0       0      0      0    0
corridor 4 199.360 - 214.912   0.0       0      0      0    0
outside                        7,809.3   1,331  2,340  0    0
========== =================== ========= ====== ====== ==== ======

The five corridors cover 34.1% of the core width and hold no block metal. All
7,809 um of routed M7 and the 2,340 supply shapes on M7 (the via landings of
the M6 to M8 stacks) lie between them. The script exits with an error when a
corridor holds any shape, and ``make trunk-wire-rejects`` shows it failing on a
copy of the database with one M7 wire down the first corridor.

Crossbar congestion
-------------------

``make congestion`` reads the run's own global route (route.guide) and counts,
on every edge between global-route cells (0.57 um), the nets whose guide
crosses it. The capacity of an edge is the layer's tracks through the cell
that no supply wire, macro shape or blockage comes within half a wire and a
spacing of, less the layer adjustment of flow/global_route.tcl
(scripts/analysis/route_geometry.tcl and congestion.py). The regions come from
the database: the staging channels are the soft blockages west of the banks,
and the crossbar column is the plan's 6 um west of the first channel, over the
height of the bank row.

============ ================= ===== ===== ===== ===== ===== ===== ========
region       x (um)            M2    M3    M4    M5    M6    M7    over 80%
============ ================= ===== ===== ===== ===== ===== ===== ========
crossbar     76.342 - 82.342   57.9% 71.3% 42.9% 59.4% 24.3% 15.9% 7.2%
channel 0    82.342 - 88.342   16.1% 46.1% 25.7% 53.2% 33.6% 20.3% 4.0%
channel 1    109.072 - 115.072 6.7%  15.6% 9.3%  14.0% 47.7% --    0.5%
channel 2    135.748 - 141.748 9.3%  10.8% 5.2%  11.2% 36.5% 0.0%  0.1%
channel 3    162.478 - 168.478 6.4%  11.8% 5.0%  13.8% 30.8% --    0.2%
over banks   90.342 - 187.198  31.5% 3.4%  0.0%  7.4%  43.2% 3.0%  0.5%
core         2.160 - 229.932   53.2% 40.5% 39.5% 17.0% 28.9% 4.0%  5.7%
============ ================= ===== ===== ===== ===== ===== ===== ========

The last column is the share of edges in the region, on all layers, whose
usage over a 3 x 3 cell neighbourhood passes 80%. Channels 1 and 3 lie inside
corridors 2 and 3, so they have no M7 track.

Over the whole die this count agrees with the router's own final congestion
report: demand within 4% on every layer, and usage 50.9, 39.0, 38.4, 16.5,
28.1 and 3.8% on M2 to M7 against the router's 50.9, 42.4, 38.6, 18.8, 30.2
and 3.9%. The capacity model gives up to 11% more tracks than the router on M3
and M5, so the figures above may read a few percent low on those layers. The
router reported no overflow on r07.

The crossbar column is the fullest region of the block: 71% of M3 and 59% of
M5, the two vertical layers below M7, and 7.2% of its edges above 80%, against
5.7% over the core. Channel 0, next to it, follows on M3 and M5. The wires
from the banks run west over the banks on M6 (43%) as planned, and the
channels of banks 1 to 3 are lightly used. Outside these regions the fullest
area is the strip south of the bank row on M3 and M4 (figure).

.. figure:: congestion.png

   Global-route usage of run r07, M2, M3 and M4 above, M5, M6 and M7 below,
   north up. Dark blue is empty, green to yellow to red rises to full, white
   is over full in this count, grey has no free track (macros, corridors).
   The crossbar column, the four channels and the four banks are outlined in
   black.

The white spots on M2 and M6 are edges where this count finds fewer free
tracks than the router did, since the router found no overflow on r07.

Workload power and static IR
----------------------------

``make power`` runs the bench's workload (``+test=workload``, 38.1 us at
1.0 GHz) on the RTL with Verilator and writes a SAIF file of every signal
(scripts/analysis/activity.sh). The flops of the routed netlist keep their RTL
names, so scripts/analysis/power.tcl gives each flop output, gate output,
macro output and input port its simulated toggle rate and duty. OpenSTA
propagates the rest through the logic and reports power at the typical
corner with the routed SPEF. Every pin below a regional gate, down to the
register clock pins, takes its gate's simulated activity, so that a tree
counts only the cycles in which its region is clocked. Each clock's tree is traced from its port to the
registers and macros it clocks, and logic belongs to the domain whose
registers reach it first.

On r07, 13,126 of 13,216 flops found their RTL name, and all seven gates did.
The other 90 take propagated activity: 12 recoded state registers, 56 bits
that synthesis renumbered (``cand_meta_q`` in each lane's builder and the
round-robin ``turn_q``) and 18 flops without an RTL name. During the
workload the regions were clocked in this share of clk_core cycles:

========== ========== ========== ========== ========== ========== ==========
g_lane0    g_lane1    g_lane2    g_stage    g_fill     g_select   g_config
========== ========== ========== ========== ========== ========== ==========
48.1%      58.6%      70.1%      75.0%      89.0%      1.6%       0.8%
========== ========== ========== ========== ========== ========== ==========

Power of the workload on r07 (mW, typical corner):

========================= ====== ========= ====== =====
domain                    tree   registers logic  total
========================= ====== ========= ====== =====
clk_core                  5.89   7.89      4.02   17.80
clk_phy                   0.24   0.53      0.10   0.87
clk_fab                   0.61   1.09      0.42   2.12
clk_ring                  0.04   0.08      0.00   0.13
macros (Liberty models)                           25.80
ports, fill and other                             0.06
all                                               46.77
========================= ====== ========= ====== =====

Of the 46.77 mW, 39.30 mW is internal, 6.31 mW switching and 1.16 mW leakage.
4,940 logic cells are reached from the registers of two domains. They are
counted in the first (clk_core), which moves at most the 4.02 mW of clk_core
logic between domains.

============================ ================== ============== ==============
macro                        model              Liberty (mW)   required (mW)
============================ ================== ============== ==============
descriptor cache, each of 4  fakeregfile_128x64 4.30           1.5
staging bank, each of 4      fakeram_256x128    2.15           3.0
all eight                                       25.80          18.0
============================ ================== ============== ==============

The macros' Liberty models are typical-only abstracts, so the macro figures
are estimates. With the requirements' figures in place of the models the block
takes 38.97 mW. The sign-off run s07 reported 62.63 mW on the same workload
and database, with 43.82 mW in the macros: its power check adds the
requirements' figures to each macro's model (25.80 + 18.0 mW). Without the
macros, s07 gives 18.81 mW from gate-level simulation of the routed netlist
and this script 20.97 mW from propagated activity.

Static IR drop per rail comes from the same session (scripts/analysis/ir_drop.tcl,
``analyze_power_grid``), with the cells at the workload's power and each macro
at the requirements' figure, fed from every node of M9, where the block's
supply pins are:

====== ========== ============ ===== ==================================
rail   worst (mV) average (mV) drop  worst node
====== ========== ============ ===== ==================================
VDD    13.67      0.83         1.95% ``u_desc.g_aci[0].u_cache.u_ram``
VSS    14.15      0.83         2.02% ``u_desc.g_aci[0].u_cache.u_ram``
====== ========== ============ ===== ==================================

Both rails are within the 3% of the specification at 38.97 mW. The sign-off
run s07 found 1.96% on VDD (13.7 mV) and 2.04% on VSS (14.3 mV) at 62.63 mW,
fed over the 14 supply pin shapes of each net on M9, with its worst node at
the same descriptor cache, (207.38, 60.14). That cache draws 1.5 mW here and
5.8 mW in s07, and the worst drop hardly moves, so more than the cache's own
current sets the drop at that corner of the grid.

What was not run
----------------

* Power and IR are at the typical corner only, like the sign-off's check. The
  logic's activity is propagated by the tool from the simulated registers,
  without glitches, and the macro models are typical-only abstracts.
* The SAIF file covers the whole workload run, the reset at its start
  included.
* The congestion figures rest on the run's guides and a capacity model of our
  own, held against the router's totals above. The router's own per-edge
  capacities were not read.
* Only r07 has been analysed. The final run needs the same targets, and the
  tables above will be replaced by its figures.
