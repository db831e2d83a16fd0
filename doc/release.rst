Release 1.0
===========

Release 1.0 of ``tbr_top`` is the layout of run r10 (record
runs/r10_rebuild.rst). It is **not signed off**: the whole signoff run on it
ends SIGNOFF FAIL on one hold miss of 1.1 ps at SS.

Build
-----

``make signoff NUM_CORES=12`` ran in a clean clone of commit efd5b60, with
build/ a link to an empty folder, from 07:11:05 to 10:56:10 UTC (3 h 45 min):
synthesis, floorplan, placement, the tree, global and detailed route, the ECO
stage, fill and GDS (3 h 2 min), then side by side the whole signoff run and
the hand-off views followed by the project's own checks. Every stage ran at
12 threads.

The release commit is the commit that carries this file. It differs from
efd5b60 in documents and records, and in one line of RTL: ``lane_build``
takes the granted AC's delimiter through a named word,
``head_word = head_delim[aci_q]``, where efd5b60 wrote
``head_delim[aci_q][23:2]``, which Icarus does not build (the four-state
simulation of the clean run failed on it). The logic is the same: signoff's
``rtl`` check of r10's routed netlist against the release commit's RTL passes,
7 of 7 (run rtl10r), and ``make four-state`` passes on it. ``make signoff``
was not run again at the release commit.

Verdict of ``make signoff`` (signoff run s10)
---------------------------------------------

.. code-block:: text

    SIGNOFF FAIL tbr (not signed off): 27 passed; failed: slack;
      not applicable: lock, frozen, antenna, rebuilt, levels, faults
    FAIL  slack   34 of 36 items passed
          fail hold/func/SS:  -0.001136 ns, u_desc.g_aci[0].gap_q[12]$_DFFE_PP_/QN to
                              u_prefetch.u_core.written_row[14]$_SDFFE_PP0P_/SI; 1 of 26909 endpoints
          fail hold/shift/SS: the same path

Lock is not applicable in the clone, which had no reference outside the
repository to compare the locked limits with; ``signoff lock`` in the working
copy passes. The project's own checks on
the routed database, from the same ``make signoff``: clock window, insertion
and skew pass (0 of 10,099 sinks outside 270 to 350 ps, 318.9 ps, 44.5 ps);
gate enables pass (40 of 40, least 173.8 ps); gated share 96.9% and SLVT
share 1.07% pass; the floorplan, corridor and scan-chain rules pass; scan
shift and scan capture pass on all 13,084 flops; every row of
``views-check`` passes; the four-state simulation failed to build (above).

Release bars
------------

``signoff run signoff/tbr.toml --release -j 4`` was started once on the same
build at 10:08 UTC, beside the plain run, and had not ended when this
release was written (11:14 UTC), so it has no verdict yet. Of its checks,
slack had failed on the same hold miss (34 of 36 items), and size, design,
structure, placement, coverage, equiv, grid, crossings, lvs, bench, power,
parasitics, electrical, corners, routing, ir and macros had passed; drc,
clocks, sdc, constrained, exceptions, mutants, gatesim, rtl, goals and record
were still running or waiting. With the hold miss it cannot end in a pass:
the release bars allow no open item.

Figures
-------

The README's targets table holds r10's figures, each with its source. In
short: clk_core setup +7.7 ps at SS extracted; hold met at FF and -1.1 ps at
SS on one endpoint; slew, clock slew and DRC clean; LVS 7 of 7; static IR
within 3% at 62.7 mW; 84,338 synthesised standard cells (13,084 flops),
12,616 um2 of cell area in the frozen outline of 36,282.9 um2; coverage 97.6%
of lines and 95.3% of branches; mutants 26 of 30 and 16 of 20; the RTL
comparison passes.

Open items
----------

* Hold at SS, -1.1 ps on one scan path (signoff/pending,
  ``tbr:slack:hold/func/SS`` and ``tbr:slack:hold/shift/SS``).
* The trunk carries 26.1% of its wire on M6 and M7, not the whole of it as
  planned (doc/analyses.rst).
* The ECO stage's buffer mend has not been run to completion.
* 84,338 cells against the requirements' estimate of about 50,000.
* The integration notes carry the figures of r07's views.
* Four mutants of the all draw survive (doc/verification.rst).
