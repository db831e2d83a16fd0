r10: rebuild from a clean checkout
==================================

``make signoff NUM_CORES=12`` in a fresh clone of commit efd5b60, with
build/ a link to an empty folder: synthesis, floorplan, placement, the tree,
global and detailed route, the ECO stage, fill and GDS, then side by side
the whole signoff run (s10) and the hand-off views followed by the project's
own checks. Every stage ran at 12 threads. Each change answers a line of
signoff run s09 or of run r09.

RTL
---

Four RTL changes, each run through the bench's twelve cases, the index
wrap and the held-TXVECTOR case before the rebuild.

* ``lane_phy_tx``: a clk_core reset that comes while the PHY holds a
  TXVECTOR word is remembered (``vec_stale_q``), and the word count restarts
  once that word is taken. Before, the count was cleared only while no word
  was held, so the next TXVECTOR began without ``_first``: ``make
  bench-txvector-reset`` failed at 13,393.3 ns with "TXVECTOR word without
  _first outside a response". It now passes, runs in CI, and
  ``bench-own-rejects`` runs it on a copy with the old clear, which fails
  with that line.
* Registers held once. Signoff run s09's RTL comparison found 9 outputs
  (``phyN_rx_ready``, ``phyN_txvec_first``, ``phyN_txvec_last``) and 3,932
  register next states different, with 73 RTL registers unpartnered: the
  RTL held bits that repeat others, and synthesis merged them, so that the
  proof, which starts from any state, found the netlist reading one copy
  where the RTL read the other. In ``async_fifo`` the addresses are now the
  counts' low bits (every depth is a power of two) and each count's top bit
  is held only in its Gray register; ``lane_phy_tx`` holds the sent count's
  top bit only in ``sent_gray``; ``lane_power``'s path loss is nine bits,
  which hold its range of -147 to 171. The comparison on the synthesised
  netlist of that RTL (rtl10) then found 1 output (``hq_sts_data[55]``) and
  59 registers different, all in the status store, whose bit 46, TID bit 3,
  is always 0 and had been dropped and the entry renumbered around it. The
  store now keeps 48 bits and adds the 0 on the way out (``lane_status``).
  The comparison again (rtl10b) passed on outputs and left 12 registers
  different, ``u_lane*.u_build.fifo_data[25,26,27,30]``, which load the
  delimiter register: every delimiter loaded there has the signature 0x4E
  and zero low bits, synthesis removed bits 25, 26, 27 and 30 as constant
  1, and the proof left them free. ``lane_build`` now holds bits 23:2 only.
  The twelve unread ring-base bits that synthesis removes stay (they reach
  no register).

The mutation draw changes with the RTL lines. On this RTL ``make function``
catches 26 of 30 in the all draw and 16 of 20 in the control draw, and the
pending row for mutants was removed. The survivors are listed in
doc/verification.rst.

Clock tree
----------

* Leaf split. All 12 clock pins over the 60 ps limit at TT in s09 sat on one
  leaf, ``clknet_leaf_4_clk_stage_part5``: 48 registers over 66 um on a
  BUFx8, where the others hold about 30. A leaf net of more than 36
  registers or a spread of more than 64 um (half the perimeter of its
  registers' box) is split across its longer side into two, the second half
  on a twin of the leaf buffer from the same net, each buffer at the middle
  of its half; a half still over the limits is split again.
* Trunk gain. r09's routed tree came 38 ps earlier than its estimate after
  the tree, and 1,364 sinks fell under the 270 ps floor. Per branch, the
  estimate less the routed arrival of its earliest register was 13.6 to
  45.2 ps, and 11 to 43 ps of it lay ahead of the branch buffer, on the
  trunk: the estimate prices every clock wire at M5's resistance, while the
  trunk routes on M6 and M7 at triple width. Other wire models for the whole
  tree did not match the routed trunk better than to 9 ps a branch (M6 at a
  third of its resistance: -5.6 ps mean, 9.2 ps deviation), and global-route
  parasitics take the single width too. The gain follows the trunk's length
  from the clk_core pin to the branch buffer: 7.4 ps + 0.124 ps a micron
  over r09's 28 branches, 6.4 ps deviation, 11.7 ps at worst. The padding
  now sets its floor and ceiling (290 and 335 ps) on the estimate less that
  gain. A first version of this change took each branch's gain from r09 by
  name; it was replaced before the rebuild, since parts are numbered in the
  order their registers are met and the names named other tiles in the new
  netlist.

ECO stage
---------

The stage timed r09 with the SDC written after the tree, whose port budgets
count from the clock arrivals of the estimate; signoff reads the SDC on the
routed database. It now reads the SDC again with the extracted parasitics,
and on r09 found hold at -1.0 ps (signoff: -1.4 ps) where it had reported
+2.8 ps. Hold is mended by threshold swaps to the slower twin (SL to L, L to
R) on the worst hold path's gates, one at a time, while setup stays at or
above zero, up to a hold of 5 ps. On a copy of r09 it swapped three
``AO21x1`` cells from L to R, for +3.3 ps, with no wire changed.

Results
-------

Synthesis to GDS (07:11 to 10:13 UTC):

* Synthesis: 84,346 cells (84,338 standard), 13,084 flops. The RTL
  comparison of its netlist (rtl10c) passes, 7 of 7.
* Tree: 236 stray register pins moved to a leaf, 16 leaf nets split, 730
  delay cells ahead of 425 leaves; expected routed window 282.1 to 313.8 ps
  (estimate 294.9 to 357.1 ps).
* Global route: no overflow (M2 47.6%, M3 41.2%, M4 31.0%, M5 14.4%, M6
  23.3%, M7 3.2%); setup and hold +20.0 ps, the repair margins.
* Detailed route: 24,706, 2,671, 1,623, 29, 2, 1, 1, 0 markers over eight
  passes, 1 h 38 min at 12 threads, 32.9 GB at peak; 617,956 um of wire and
  928,481 vias.
* ECO stage: setup +7.7 ps, hold -1.1 ps, four pins over the slew limit
  (worst 335 ps against 320). Two swaps to the faster twin (an INVx1 and a
  BUFx2) cleared the slew pins; the hold path has no gate, so the hold swaps
  found nothing. No wire changed.

Signoff run s10 (whole, 12 jobs, 42 min): SIGNOFF FAIL, 27 passed, failed:
slack.

.. code-block:: text

    FAIL  slack        34 of 36 items passed
          fail hold/func/SS: -0.001136 ns, u_desc.g_aci[0].gap_q[12]$_DFFE_PP_/QN to
               u_prefetch.u_core.written_row[14]$_SDFFE_PP0P_/SI; 1 of 26909 endpoints miss
          fail hold/shift/SS: the same path
    PASS  rtl          7 of 7 items passed
    PASS  clocks       28 of 28 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       17 of 17 items passed
    figures: synth_cells=84338 cell_area_um2=12616 wire_length_um=6.1796e+05 power_mw=62.69
             setup_slack_ns=0.007655 hold_slack_ns=-0.001136

Own checks on the routed database with its SPEF (``make signoff-checks``):

.. code-block:: text

    PASS window             0 of 10099 sinks outside the window (rule 270 to 350 ps)
    PASS insertion          318.9 ps at u_lane2.u_trigger.user[46]$_DFFE_PP_/CLK (rule at most 350 ps)
    PASS skew               44.5 ps, from 274.4 ps at u_desc.g_aci[2].u_cache.u_ram/rclk (rule at most 80 ps)
    PASS gated share        9779 of 10091 clk_core flops (96.91%) behind a regional gate
    PASS SLVT share         979 of 91419 standard cells (1.07%) on SLVT
    gate enables            40 of 40 pass, least 173.8 ps (g_fill hold FF)
    PASS scan capture: 13084 flops in 8 chains, 16 patterns
    PASS scan shift: 8 chains
    views-check             every row passes; largest optimism 7.3 ps (FF setup, scan_out[5])
    FAIL four_state: Icarus could not build the bench

The routed window sits where the padding aimed it: every region's earliest
register lies 274.4 to 293.3 ps, against an expected 282.1 ps at the bottom,
so the trunk-gain model was within 8 ps. The four-state bench failed to build
because Icarus does not take ``head_delim[aci_q][23:2]`` (a part select behind
a variable index), which the delimiter change brought in. The select now goes
through a named word; ``make four-state`` passes on that RTL, and signoff's
``rtl`` check of r10's routed netlist against it passes (rtl10r). The layout
was not rebuilt for it.

``make lockstep`` on r10's netlists: the synthesised netlist over the twelve
cases from three random starts and the routed one from one, every output
equal on every edge.

Hold at SS
~~~~~~~~~~

The path launches from ``u_desc.g_aci[0].gap_q[12]`` on g_stage's part0 leaf
(247.6 ps early at SS) and captures at ``u_prefetch.u_core.written_row[14]``
on g_fill's part0 leaf behind five delay cells (304.1 ps late): two
neighbours on scan chain 3 (flops 1,340 and 1,341), QN straight into SI. Both leaves lie inside the
window; the 56 ps between them is the window's spread at those two regions.
Hold repair after the tree left +20 ps on the estimate, and routing took it
back. The ECO stage's swaps take gates only, and this path has none; a
slower twin of the launching flop (its clock-to-output at SS grows by some
ps at R) or a hold buffer on the SI net, routed by the ECO stage, is the next
step.
