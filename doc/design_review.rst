Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was read against the plan
later. Each row gives the failing case, its severity, the change made, and the
test or run that covers it. The status column gives the result and the run that
made it (sm4: signoff bench, coverage and mutants on commit f340892; s07: the
whole signoff run on run r07's GDS at commit 541f15a; r06 and r07: the clock
tree and routing runs). R6 is measured on the routed database of run r12 with
its extracted SPEF and passes there: every one of the 10,099 clk_core sinks
lies between 279.8 and 329.9 ps, skew 50.1 ps (record r12_eco), and the
clean build of the release commit (run r13, record r13_release) measured the
same. On r11 it
failed (insertion 356.2 ps, skew 76.7 ps, 127 sinks over 350 ps in g_lane0,
where the level-1 net of branch ``clk_lane0_part1`` took 23 ps more than
estimated); the ECO stage's clock window mend gave two buffers below the gate
the next drive strength and routed their nets again. On r10 every sink lay
between 270 and 350 ps (insertion 318.9 ps, skew 44.5 ps); on r09 the tree
had come out 38 ps earlier than its estimate and 1,364 sinks lay under the
floor.

First review
------------

==== ======== ===================================================== ================================================= ============================================= ===========
id   severity failing case                                          fix                                               covered by                                    status
==== ======== ===================================================== ================================================= ============================================= ===========
R1   high     Staging freed only at commit: a 10,670-byte PSDU on   Rows freed once every lane has read past them;    bench run ``test=long``: an 11,424-byte       pass, sm4
              one AC carried 3,072 bytes, and a 7,991-byte MPDU     payload reads only against rows reserved at       payload and a PSDU far over 4 KB on one AC
              underran and blocked its AC on every replay           issue; MPDUs up to 11,424 payload bytes stream
R2   high     AC granted before the PSDU length was known: a        The lane asks for an AC only once the planner     bench case with a PSDU shorter than the       pass, sm4
              250-byte PSDU got a 1,530-byte MPDU's delimiter       has the length; heads and delimiters are kept     head MPDU; the lane's first-word assertion
              within 8 cycles                                       ready
R3   medium   A trigger inside an HE A-MPDU was parsed as a bare    De-aggregation by RXVECTOR format with CRC-8 and  bench cases: non-HT PSDU, trigger alone in    pass, sm4
              MPDU and failed its FCS                               signature checks, then FCS and parse per MPDU     an HE A-MPDU, trigger behind a data MPDU
R4   medium   Whole EOF delimiters cannot reach a length of 2 mod 4 EOF delimiters then 0 to 3 pad octets, with the   bench cases of each length residue mod 4      pass, sm4
                                                                    byte count on the last word
R5   medium   One lane per AC sent one A-MPDU and two QoS Nulls     Several lanes may share an AC; one claim per AC   bench workload with three lanes on one AC;    pass, sm4
              for a single-AC upload on three links                 per cycle with rotating priority; 64-bit          Murphi claim model
                                                                    crossbar
R6   high     No floor on clock insertion: ungated sinks near the   Every clk_core sink between 270 and 350 ps,       skew and insertion script on the routed SPEF  pass, r12, r13
              entry at 60 to 150 ps, skew up to 210 ps              padded branches, gate-matched ungated branch
R7   medium   Equal lane bands left lane 1 at 60 to 76% density,    Bands sized by area, 6 um bank channels, 6 um     floorplan check in CI, first placement's      pass, r02
              no room in front of the cache pins                    cache pin channels                                density
R8   medium   Hold cells left out of the size estimate              Mask tied high, HB cells freed, hold cells in     cell count table in runs                      pass, r06
                                                                    the estimate, ``PHY_FIFO_DEPTH`` set from the
                                                                    placed count
R9   high     Gates shut during reset, so gated flops missed their  Each enable register takes the domain's reset     four-state reset simulation; bench resets     pass, sm4
              synchronous reset                                     or its decode                                     of each domain
R10  high     AXI beats in flight across a clk_core reset landed at Per-ARID outstanding counts on the fab side, kept  bench run resetting clk_core with bursts      pass, sm4
              the new window head                                   through a clk_core reset; owed beats are dropped   outstanding, every later byte checked
                                                                    on arrival and no new burst is taken until all
                                                                    have arrived
R11  medium   A 2-cycle ``rst_core_n`` pulse was missed by clk_phy, A domain holds its reset until every peer has     bench runs with the shortest reset pulse of   pass, sm4
              leaving stale TX FIFO words                           acknowledged it                                   each domain; Murphi reset cases
==== ======== ===================================================== ================================================= ============================================= ===========

Second review
-------------

==== ======== ===================================================== ================================================= ============================================= ===========
id   severity failing case                                          fix                                               covered by                                    status
==== ======== ===================================================== ================================================= ============================================= ===========
S1   high     A 5,000-byte payload at 0x1008 touches 257 beats, so  Admission counts rows including the address       bench case: unaligned payloads near 4 KB      pass, sm4
              "first 4 KB staged" never holds and the AC blocks     offset and asks for ``min(rows, 256)``
S2   high     Two lanes on one AC with 1,504-byte MPDUs: the second Zero-length delimiters while the head fits but    bench case: two lanes sharing an AC with a    pass, sm4
              lane found its head not yet staged and EOF-padded     is not ready; EOF padding only when the head      long queue; Murphi claim model
              the rest of its PPDU                                  does not fit or the AC is empty
S3   medium   A granted lane whose head is too long sent a PSDU     A QoS Null with the queue size when no MPDU was   bench case: granted AC with a head over the   pass, sm4
              with no MPDU, so the AP learned nothing               sent; a PSDU under 36 bytes is EOF padding only   PSDU length
S4   medium   The fill decision ignored the TID Aggregation Limit   The limit reaches the lane with the request; the  bench case: limit 1 with two TIDs in one AC   pass, sm4
                                                                    fill decision rejects a head with a new TID past
                                                                    the limit
S5   high     A clk_core or clk_fab reset lost queued MPDUs without Surviving claims are reported, then ``RESTART``;  bench runs resetting clk_core and clk_fab     pass, sm4
              telling the host                                      the host requeues every MPDU without a status     alone, checking reports
==== ======== ===================================================== ================================================= ============================================= ===========
