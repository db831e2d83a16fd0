r11: the release build
======================

``make signoff NUM_CORES=12`` in a fresh clone of commit fefa6c2, with
build/ a link to an empty folder, from 12:55 to 17:46 UTC (4 h 50 min):
synthesis to GDS, then side by side the whole signoff run (s11) and the
hand-off views followed by the project's own checks. Every stage ran at 12
threads. Each change since r10 answers a line of signoff run s10 or of the
clean run r10.

Changes since r10
-----------------

* ECO stage, hold. s10's one miss was a scan path with no gate, from
  ``u_desc.g_aci[0].gap_q[12]`` (QN) straight into the SI of its chain
  neighbour ``u_prefetch.u_core.written_row[14]``, and the stage's hold
  swaps took only gates. When the worst hold path holds no gate, or none
  that gains, the stage now also tries the launching flop's slower twin
  (``SDFHx1`` L to R, same footprint, pins and obstructions, so every wire
  stays). On a copy of r10's routed database it swapped six launching flops
  and timed hold at +6.6 ps and setup at +7.7 ps; signoff's slack, clocks
  and electrical checks on that copy passed, with only the two pending rows
  of the miss left to remove.
* RTL. ``lane_build`` reads the granted AC's delimiter through a named word
  (``head_word = head_delim[aci_q]``), since Icarus does not build a part
  select behind a variable index and r10's four-state simulation failed on
  it. Synthesis now gives 84,175 standard cells against r10's 84,338, so the
  layout is new from placement on.
* Floorplan check. Its chain rule took any flop named ``*meta_q*`` for a
  synchroniser's first stage, and CI's placement (8 threads) ended chain 0
  on ``u_lane0.u_build.cand_meta_q[48]``, a data register. The rule now names
  only the ``meta_q`` flops of ``sync_bit`` and ``reset_sync``, and a probe
  that hangs one at the end of chain 7 fails it.
* Make exports ``FLOW_HOME``, since the flow's vars.sh takes the current
  folder when it is unset, which broke ``flow-ci`` in a bare environment.

Results
-------

Synthesis to GDS (12:55 to 17:02 UTC):

* Synthesis: 84,183 cells (84,175 standard), 13,084 flops.
* Tree: 311 stray register pins moved to a leaf, 14 leaf nets split, 703
  delay cells ahead of 452 leaves; expected routed window 282.0 to 316.9 ps.
  Repair after the tree reached +11.8 ps of setup against its 20 ps margin,
  and met the 20 ps hold margin with 8,158 hold buffers (26 minutes).
* Global route: no overflow (M2 49.4%, M3 40.7%, M4 35.8%, M5 16.8%, M6
  28.6%, M7 2.4%); setup +20.5 ps and hold +20.0 ps. The guides are 7% longer
  than r10's (833,231 against 777,985 um).
* Detailed route: 25,105, 2,805, 1,861, 41, 3, 3, 0 markers over seven
  passes, 2 h 21 min at 12 threads (r10: 1 h 38 min), 33.1 GB at peak;
  669,982 um of wire and 954,478 vias.
* ECO stage: setup +18.3 ps and hold +6.7 ps, so no hold swap was needed; 12
  pins over the slew limit, all on net10817. The driver's faster twin
  (``place10826``, BUFx10 L to SL) took the worst from 336.4 to 334.7 ps.

Signoff run s11 (whole, 12 jobs, 17:03 to 17:43): SIGNOFF FAIL, 25 passed,
failed: drc, electrical, record.

.. code-block:: text

    FAIL  electrical   11 of 13 items passed
          fail slew/func/FF: 12 pins over; worst _139656_/B 0.3347 ns (at most 0.32)
          fail slew/shift/FF: the same pins
    FAIL  drc          3 of 4 items passed
          fail rule/V1.S.2: 1 at (174.31, 144.35) in tbr_top; stock blocks have none
    FAIL  record       16 of 17 items passed
          fail wire_length_um: 6.6998e+05, recorded as 6.1405e+05 (within 1.23e+04)
    PASS  slack        36 of 36 items passed
    PASS  clocks       28 of 28 items passed
    PASS  rtl          7 of 7 items passed
    figures: synth_cells=84175 cell_area_um2=12630 wire_length_um=6.6998e+05 power_mw=62.817
             setup_slack_ns=0.018342 hold_slack_ns=0.006698

Own checks on the routed database with its SPEF (``make signoff-checks``):

.. code-block:: text

    FAIL window             127 of 10099 sinks outside the window (rule 270 to 350 ps)
    FAIL insertion          356.2 ps at u_lane0.u_build.tid_mask_q[0]$_SDFFCE_PN0P_/CLK (rule at most 350 ps)
    PASS skew               76.7 ps, from 279.6 ps at u_lane1.power_min_q[3]$_DFFE_PP_/CLK (rule at most 80 ps)
    PASS gated share        9779 of 10091 clk_core flops (96.91%) behind a regional gate
    PASS SLVT share         1372 of 91596 standard cells (1.50%) on SLVT
    gate enables            32 of 32 pass, least 178.8 ps (g_config hold FF)
    PASS four_state in 1 s
    PASS scan shift: 8 chains
    PASS scan capture: 13084 flops in 8 chains, 16 patterns
    views-check: PASS (29 rows), largest optimism 9.7 ps (FF setup, scan_out[2])

Misses
~~~~~~

Hold is met at every corner, and the flop swap was not needed on this
layout. Three new misses came with the new placement, none of them seen on
r10:

* Slew. net10817 is a BUFx10 that repair placed during placement, driving
  43 loads (AOI21, OA21, NAND2) over about 40 x 13 um south of the banks
  (x 168 to 208 um). Its far pins see 334.7 ps at FF in s11 (at SS the
  worst is 306.9 ps, within the limit). A faster twin of its input driver
  (an AND3x1) was tried on a copy of r11's routed database and changed
  nothing, so that change was not kept. The net needs splitting, by a
  tighter slew margin before routing or by the ECO stage's buffer mend.
* DRC. One V1.S.2 marker (corner-to-corner spacing of two V1 cuts with M2
  end-caps), which the router's own rules do not check.
* Clock window. ``clk_lane0_part1``'s estimate was 340.1 to 356.1 ps and its
  expected routed window 300.8 to 316.9 ps, but its routed latest sink is at
  356.2 ps: the trunk gain that the padding takes off the estimate did not
  appear on this branch. r10's branches landed within 8 ps of their expected
  windows. The gain depends on the trunk routing on M6 and M7, which the
  global router does not hold it to (open item of the trunk layers).

The routed wire grew 8.4% against r10 (669,982 against 617,956 um) and 9.1%
against the recorded figure, which failed ``record``. ``signoff run --record
--only routing,placement,power`` on r11's build renewed runs/signoff.csv.

Not run on r11: ``make lockstep`` (run on r10's netlists) and
``make worst-paths``.
