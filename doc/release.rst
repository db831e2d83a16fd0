Release 1.0
===========

Release 1.0 of ``tbr_top`` is the layout of run r11 (record
runs/r11_release.rst). It is **not signed off**: the whole signoff run on it
ends SIGNOFF FAIL on 12 slew pins of one net and one V1 spacing marker, and
on the record of its routed wire, and the project's clock-window check misses
on 127 sinks of one region.

Build
-----

``make signoff NUM_CORES=12`` ran in a clean clone of commit fefa6c2, with
build/ a link to an empty folder, from 12:55:38 to 17:45:55 UTC (4 h 50 min):
synthesis, floorplan, placement, the tree, global and detailed route, the ECO
stage, fill and GDS (4 h 7 min), then side by side the whole signoff run and
the hand-off views followed by the project's own checks. Every stage ran at
12 threads. Make ended with an error, because the clock-window check failed
(below).

The release commit is the commit that carries this file. It differs from
fefa6c2 in documents and records, in the CI targets (the flow and the
simulations run side by side), and in two sign-off files: runs/signoff.csv,
whose routed wire, cell area and power were renewed from r11 by ``signoff run
--record --only routing,placement,power`` on the same build, and
signoff/pending, which lists the slew and DRC misses below. No file that the
flow reads changed, so ``make signoff`` at the release commit builds the same
layout; it was not run again there.

Verdict of ``make signoff`` (signoff run s11)
---------------------------------------------

.. code-block:: text

    SIGNOFF FAIL tbr (not signed off): 25 passed; failed: drc, electrical, record;
      not applicable: lock, frozen, antenna, rebuilt, levels, faults
    FAIL  electrical  11 of 13 items passed
          fail slew/func/FF:  12 pins over; worst _139656_/B 0.3347 ns (at most 0.32)
          fail slew/shift/FF: the same 12 pins
    FAIL  drc         3 of 4 items passed
          fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1
               instances, both with a 5 nm M2 end-cap: 23nm' at (174.31, 144.35)
    FAIL  record      16 of 17 items passed
          fail wire_length_um: 6.6998e+05, recorded as 6.1405e+05 (within 1.23e+04)
    PASS  slack       36 of 36 items passed
    figures: synth_cells=84175 cell_area_um2=12630 wire_length_um=6.6998e+05
             power_mw=62.817 setup_slack_ns=0.018342 hold_slack_ns=0.006698

Lock is not applicable in the clone, which had no reference outside the
repository to compare the locked limits with; ``signoff lock`` in the working
copy passes. The project's own checks on the routed database, from the same
``make signoff``:

.. code-block:: text

    FAIL region g_lane0      2313 sinks, earliest 295.7 ps, latest 356.2 ps (rule 270 to 350 ps)
    FAIL window             127 of 10099 sinks outside the window (rule 270 to 350 ps)
    FAIL insertion          356.2 ps at u_lane0.u_build.tid_mask_q[0]$_SDFFCE_PN0P_/CLK (rule at most 350 ps)
    PASS skew               76.7 ps, from 279.6 ps at u_lane1.power_min_q[3]$_DFFE_PP_/CLK (rule at most 80 ps)
    PASS gated share        9779 of 10091 clk_core flops (96.91%) behind a regional gate
    PASS SLVT share         1372 of 91596 standard cells (1.50%) on SLVT
    gate enables            32 of 32 pass, least 178.8 ps (g_config hold FF)
    floorplan               every rule passes, M7 corridors free of routed shapes
    PASS four_state in 1 s
    PASS scan shift: 8 chains
    PASS scan capture: 13084 flops in 8 chains, 16 patterns
    views-check: PASS (29 rows), largest optimism 9.7 ps (FF setup, scan_out[2])

Release bars
------------

``signoff run signoff/tbr.toml --release -j 8`` ran once on the same build
from a clean clone of commit 64d7fad (the renewed record and the pending
list), from 17:35 to 18:17 UTC:

.. code-block:: text

    SIGNOFF FAIL tbr (not signed off): 26 passed; failed: drc, electrical;
      not applicable: lock, frozen, antenna, rebuilt, levels, faults
    FAIL  electrical  11 of 13 items passed
          fail slew/func/FF:  12 pins over; worst _139656_/B 0.3347 ns (at most 0.32) [open]
          fail slew/shift/FF: the same 12 pins [open]
    FAIL  drc         3 of 4 items passed
          fail rule/V1.S.2: 1 at (174.31, 144.35) in tbr_top [open]

Record passes there against the renewed figures. The two failures are the
open items of signoff/pending, which the release bars do not allow.

Figures
-------

The README's targets table holds r11's figures, each with its source. In
short: clk_core setup +18.3 ps at SS extracted; hold met at SS (+8.7 ps) and
FF (+6.7 ps); 12 pins over the slew limit on one net; one DRC marker; LVS 7
of 7; static IR within 3% at 62.8 mW; 84,175 synthesised standard cells
(13,084 flops), 12,630 um2 of cell area in the frozen outline of 36,282.9
um2; coverage 97.6% of lines and 95.3% of branches; mutants 26 of 30 and 16
of 20; the RTL comparison passes.

Open items
----------

* Slew at FF, 12 pins of net10817, worst 334.7 ps against 320 ps
  (signoff/pending, ``tbr:electrical:slew/func/FF`` and
  ``tbr:electrical:slew/shift/FF``).
* DRC, one V1.S.2 marker at (174.31, 144.35) um (signoff/pending,
  ``tbr:drc:rule/V1.S.2``).
* Clock window: 127 of 10,099 sinks over 350 ps, insertion 356.2 ps, all on
  branch ``clk_lane0_part1`` and its neighbours in g_lane0.
* The trunk carries 14.1% of its wire on M6 and M7, not the whole of it as
  planned (doc/analyses.rst).
* The ECO stage's buffer mend has not been run to completion.
* 84,175 cells against the requirements' estimate of about 50,000.
* Four mutants of the all draw survive (doc/verification.rst).
