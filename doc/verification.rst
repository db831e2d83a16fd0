Verification
============

The top-level testbench ``tbr_tb`` (``tb/tbr_tb.sv``) checks ``tbr_top`` against the
interface note alone. It instantiates the block once with its default parameters
(``tb/run_bench.sh --depth`` builds it at another ``PHY_FIFO_DEPTH``),
drives every port from models of its neighbours, and parses what comes out. It
never looks inside the block. The reference model ``model/tbr_model.py`` writes the
cases that the bench reads, and ``python3 model/tbr_model.py`` regenerates all of
them with fixed seeds.

Clocks run at their nominal periods (clk_core 1.0 ns, or the ``+period_ns`` value,
clk_phy 3.125 ns, clk_fab 1.25 ns, clk_ring 10 ns). The bench drives its outputs on
the falling edge of each clock and samples on the rising edge.

Reference model
---------------

The model implements the interface note in plain Python: the Basic Trigger frame
with its Common Info and User Info fields, FCS, A-MPDU delimiters and CRC-8, the
length and power planners with their integer formulas and tables, the TXVECTOR
words, AC selection, the fill rules of the A-MPDU builder with Queue Size, QoS Null
and EOF padding, and the status words.

Each case is a folder of ``tests/cases/`` with these files:

================ ==================================================================
file             contents
================ ==================================================================
``steps.hex``    the script of the run, one 128-bit step a line
``rx.hex``       RX words with their ``_first``, ``_last`` and ``_bytes`` bits
``records.hex``  one record of 24 words per trigger: whether it is answered, the
                 TXVECTOR words, PSDU length, Duration, TA, our addresses, the
                 trigger's AC fields and, where the outcome is fixed, the AC, MPDU
                 count and QoS Null TID
``descs.hex``    the descriptors of each AC in host order
``memory.hex``   payload bytes, as 128-bit words of the memory image
``params.hex``   ring bases and sizes, descriptor counts, seed and watchdog
``expected.txt`` the PSDUs and sent statuses of responses that no other lane
                 competes with, for diagnosis
================ ==================================================================

Where several lanes share an AC, or resets cut in, the outcome depends on timing
and the record holds only what every legal outcome shares.

Bench models
------------

* PHY, one per link. It plays the RX words of the script and raises
  ``_tx_ready`` and ``_txvec_ready`` always, or at random in runs that ask for it.
  In its back-pressure mode it raises ``_txvec_ready`` in one cycle of sixteen.
  In the directed cases of ``exact_fit`` and ``txvector_reset`` it holds
  ``_txvec_ready`` low on every link for as long as the case needs.
* AXI4 memory. It serves every read from the memory image after a random latency,
  returns the bursts of one ID in order and interleaves IDs beat by beat. It
  rejects a burst that breaks the port's rules, a descriptor read outside its
  ring, and a payload read of a row that belongs to no posted payload. Runs can
  hold ``axi_arready`` low at random in a given share of cycles, and can hold
  back every read beat for a while, so that a lane's transmit FIFO runs empty.
* Host queue manager. It writes descriptor ring entries into memory as it posts
  them, sends TID and producer updates, and takes statuses, always, in six cycles
  of ten, in one cycle of 32, or not at all. After a ``RESTART`` it resends every
  TID's byte count and reposts, from ring index 0, every posted MPDU without a
  report.
* Ring master, node 5. It sends requests and packets for other nodes, and checks
  that the output carries the responses and passing packets in arrival order. It
  refuses the header flit of every packet on ``ring_out_`` once, so that each
  packet leaves a held word for the check below.

Checks
------

Every PSDU is parsed, not compared word by word:

* TXVECTOR words against the record, and the first word offered within 2,000
  clk_core cycles of end of trigger. The offer is timed from the first cycle in
  which ``_txvec_valid`` is high, for every TXVECTOR of a link.
* A TXVECTOR word outside a response must have ``_first`` high. A response that
  a reset abandons before its TXVECTOR is taken in full may end with an abort
  word (``_last`` and ``_abort``) and no PSDU.
* ``_first``, ``_last``, the byte count of the last word, a ``_tx_valid`` that
  stays high inside a PSDU, and a length of exactly ``psdu_length``.
* Every delimiter's CRC-8, signature and reserved bit, and its 14-bit MPDU length
  with the two high bits in B2-B3. Zero-length delimiters are allowed anywhere
  between subframes and before EOF padding.
* Each MPDU's FCS, Frame Control, Duration, the three addresses, sequence number,
  retry bit, QoS Control with TID and Queue Size, and every payload byte against
  memory. The PSDU is parsed as its words arrive, and an MPDU counts as
  transmitted in the cycle in which its last word is taken.
* One AC per PSDU, allowed by the AC Preference Level, and no more TIDs than the
  TID Aggregation Limit. A QoS Null only as the first subframe, followed only by
  EOF padding, and present whenever no MPDU was sent and 36 bytes remained.
* EOF delimiters followed by 0 to 3 zero octets to the exact length.

Across PSDUs and statuses:

* Each AC's MPDUs are sent at most once, in ring order on every link, and at each
  idle point the reported ring indexes of an AC have no hole.
* Every claimed MPDU has exactly one status whose fields match its descriptor.
  Each link's sent statuses follow its transmitted MPDUs in order, and no MPDU is
  transmitted after an aborted report. The bench keeps up to 4,096 transmitted
  MPDUs per link that wait for their status, in a circular log, and fails when
  more are waiting.
* ``RESTART`` comes first after every clk_core reset and after power-on, follows
  each clk_fab reset, and no update is taken before it. A reset that begins while
  a ``RESTART`` waits on ``hq_sts_`` must bring a second one. Because the clk_core
  side learns of a clk_fab reset through synchronisers, an update taken in the
  first 8 clk_core cycles of that reset counts as taken before it.
* At no time are more than 256 payload beats or 8 descriptor beats of one ACI
  issued on the AXI port and not yet returned. The counts run through clk_core
  resets and clear with rst_fab_n, when the fabric drops its bursts.
* From each ``RESTART`` on, a descriptor read covers only ring entries below the
  producer index taken since that ``RESTART``, rounded up to a whole 16-byte beat.
  With no producer update taken yet, no descriptor may be read at all.
* No port of a domain is active from the third cycle of its reset until the third
  cycle after its release. Outputs are sampled before each edge, so the bench
  checks this from the fourth edge of a reset, or from the first edge after the
  release when the reset lasted three cycles or more, up to the third edge after it.
* A valid, once raised, stays high with its data unchanged until the transfer
  (Ports, in the interface note). The bench checks this on each link's ``_tx_`` and
  ``_txvec_``, on ``hq_sts_``, ``ring_out_`` and the AXI read address channel. After
  a cycle with valid high and ready low, valid must still be high and every
  payload bit the same (``_data``, ``_first``, ``_last``, ``_bytes`` and
  ``_abort`` of ``_tx_``, and ``axi_araddr``, ``axi_arlen``, ``axi_arsize``,
  ``axi_arburst`` and ``axi_arid``). A source may drop a word that was not taken
  when its own domain is reset (Resets, in the interface note). A word that meets
  a reset of the port's own domain is therefore exempt until valid has been low
  outside that reset. A reset of any other domain exempts nothing.

Resets in the bench
-------------------

A reset pulse starts between 5% and 45% of its clock's period after a rising edge,
and lasts an exact number of cycles. The neighbour of the port resets with the
domain: the PHY drops its PPDUs on rst_phy_n, the AXI memory drops its outstanding
bursts on rst_fab_n, and the ring master drops its packets on rst_ring_n. The
host withdraws the update it offers when rst_core_n begins and when rst_fab_n
ends, because it must not hold a word across the reset, and resends its state
after ``RESTART``. A clk_core reset of 6 cycles keeps the AXI memory serving, so
that the bursts in flight arrive while clk_core is away.

After a release the bench holds its own ``_ready`` inputs low for 8 cycles,
because the block's outputs follow its synchronised reset. The access in the first
cycle after release is offered all the same. A response to a trigger that ended
before a reset of clk_phy, clk_core or clk_fab may come, may be abandoned or may
not come at all.

Runs
----

The plusarg ``+test=NAME`` picks the case. ``+trace`` prints every status, update,
reset and PSDU, with the first 96 bytes of each PSDU. Every run ends with a line
that counts, per port, the cycles in which a held word was checked.

================ ====================================================================
run              what it covers
================ ====================================================================
``workload``     six rounds of triggers on all three links with rotating preferred
                 ACs, non-HT, HE SU and HE MU carriers, and payloads of 64 to 1,504
                 bytes. In the last two rounds each trigger carries a second User
                 Info ahead of ours and link 0 uses VHT, so that every link gets
                 an A-MPDU delimiter whose CRC byte has bit 7 clear (0x5F).
                 Prints the figures.
``formats``      register reads and writes, unmapped addresses, passing packets of
                 other nodes, a trigger in a non-HT PSDU, alone in an HE A-MPDU with
                 an EOF delimiter, behind a data MPDU and a corrupt delimiter, in HT
                 with and without aggregation, broadcast RA, 14 triggers that must
                 not be answered, PSDU lengths of each residue mod 4, a PSDU shorter
                 than the head MPDU, QoS Null TID choice, EOF padding alone, TID
                 limit 0, MCS 13 with ``LINK_MODE``, an ignored update kind, and a
                 ring of 16 entries that wraps
``long``         an 11,424-byte payload and a 5,000-byte payload at address offset 8
                 in a 16,962-byte PSDU on one AC, then the rest of that AC on
                 another link, with TXVECTOR and TX readiness at random. A producer
                 update, a TID update and a new BSSID arrive during the first
                 response, and the BSSID must appear only in the next one. Then,
                 on three ACs, a short MPDU of 1 or 2 rows ahead of an 11,424-byte
                 MPDU with the staging window full, in one PSDU or in two. Then
                 rst_phy_n and, in another response, an underrun made by holding
                 back every read beat, each in the middle of an 11,424-byte MPDU.
                 That MPDU must be reported as aborted, and the four MPDUs posted
                 after it on the same AC must all be sent
``shared``       three links on AC_BE with 90 payloads of 1,504 bytes, where EOF
                 padding must be shorter than one more subframe, with random
                 readiness of TX and status, the status taken in one cycle of 32 in
                 the last round; then TID Aggregation Limit 1 against two TIDs of
                 AC_BK
``reset_phy``    rst_phy_n for 6 cycles during three PSDUs, a trigger in the first
                 cycle after release, then traffic
``reset_core``   rst_core_n for 6 cycles with AXI bursts outstanding at long latency
                 and a producer update offered as it begins, an update offered in
                 the first cycle after release, ``RESTART``, reposting, then
                 traffic with every payload byte checked. Then a
                 ``LINK_POWER`` write answered during a 400-cycle clk_core reset,
                 which the next response must use. Then rst_fab_n while the
                 ``RESTART`` of a 6-cycle rst_core_n waits with the status port
                 held: once for 200 clk_fab cycles, during which the host takes the
                 first ``RESTART``, and once for 6 cycles that end before it. The
                 host posts entries between the two ``RESTART`` reports
``reset_fab``    the same with rst_fab_n, ``arready`` high in the first cycle, and the
                 status taken in one cycle of 32 from the reset to ``RESTART``, so
                 that aborted reports are still queued when the reset ends. Then
                 ten rst_fab_n pulses of 2 or 6 cycles, from 4 clk_phy cycles
                 before to 5 after the last word of a PSDU's second MPDU, and a
                 producer update offered during a 100-cycle rst_fab_n
``reset_ring``   rst_ring_n for 6 cycles during traffic, a read of ``ID`` in the
                 first cycle after release, the kept configuration, then
                 reconfiguration and traffic
``pulses``       2-cycle pulses of each reset, twice each at different phases, each
                 during a PSDU and followed by a response on another link
``selection``    24 responses on the three links with RSSI from -128 to +127 dBm
                 (0 and +5 among them), AP Tx Power, UL Target RSSI and link power
                 limits chosen so that the power is clamped at either end or not,
                 and a target of 127. A 996-tone RU at MCS 9 with NSS 3, where the
                 rounding of the bits per symbol changes the PSDU length. QoS Null
                 responses of 36 to 39 bytes with no AC granted. AC Preference Level
                 1 with every preferred AC against all 15 sets of non-empty ACs on
                 every link, with TXVECTOR and status back-pressure. PSDUs of 36 to
                 39 bytes against a granted head that does not fit, and of 112 to
                 115 bytes that leave 36 to 39 bytes after one MPDU. ``arready`` is
                 low in six cycles of ten throughout, and every AC is drained
``exact_fit``    PSDUs of 76 to 79 bytes against a granted head of 76 bytes on each
                 link, which must be sent. Then every link answers a trigger while
                 its PHY holds ``_txvec_ready`` low, and the held TXVECTOR must
                 match the plan. Three more triggers per link arrive during the
                 hold and must be ignored. A ``LINK_POWER`` write with maximum
                 equal to minimum, answered during the hold, must set the power
                 of the next response
``reset_twice``  two 2-cycle pulses of rst_phy_n 1 to 16 cycles apart, so that the
                 second one meets the first one's hold at every point, each followed
                 by a response
================ ====================================================================

The ``reset_ring`` run also checks that after the ring reset ``CONTROL``,
``LINK_AID`` and ``LINK_POWER`` read back their reset values while link 0 still
answers with its old AID, MAC address and power. Once ``CONTROL`` is written
with 1 alone, link 1 must not answer and link 0 must.

Held words in the runs
~~~~~~~~~~~~~~~~~~~~~~

A held word can only be seen where the bench holds a ``_ready`` low, so the check
is exercised in these runs:

================ ================ ===============================================
port             checked cycles   runs
================ ================ ===============================================
``phy0_tx_``     3,459            ``long``, ``shared``, ``selection``
``phy1_tx_``     1,195            ``shared``, ``selection``
``phy2_tx_``     1,897            ``long``, ``shared``, ``selection``
``phy0_txvec_``  3,785            ``long``, ``selection``
``phy1_txvec_``  3,481            ``selection``
``phy2_txvec_``  4,054            ``long``, ``selection``
``hq_sts_``      11,392           ``shared``, ``reset_core``, ``reset_fab``,
                                  ``selection``
``ring_out_``    492              all twelve
``axi_ar*``      354              ``reset_core``, ``reset_fab``, ``selection``
================ ================ ===============================================

The counts were taken before the held TXVECTOR case joined ``exact_fit``, which
now holds a ``_txvec_`` word on every link as well.

Self-test of the held-word check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check is shown to fail by a fault in the bench, not in the block. With
``+stability_fault=PORT`` (``phy0_tx`` to ``phy2_tx``, ``phy0_txvec`` to
``phy2_txvec``, ``hq_sts``, ``ring_out`` or ``axi_ar``) the monitor of that port
sees bit 0 of its first held word outside a reset inverted in the next cycle.
Adding ``+stability_drop`` makes it see valid low instead. Only the monitor's copy
changes, so every other check sees the real ports. A name that is no port fails
at once, and a fault that never meets a held word fails at the end of the run, so
the self-test cannot pass by doing nothing. No sign-off run sets these plusargs.

We ran both faults on every port, in ``selection`` and for ``ring_out`` in
``workload``. All 18 runs ended with BENCH FAIL and ``$error`` at the corrupted
word and nowhere else:

============== ============= ============ =======================================
port           run           fails at     held word
============== ============= ============ =======================================
``phy0_tx``    selection     32,652.6 ns  ``000000014e7a0118``
``phy1_tx``    selection     36,272.5 ns  ``000000000b6c0188``
``phy2_tx``    selection     41,308.5 ns  ``000000002233440a``
``phy0_txvec`` selection     32,399.4 ns  ``000000010000057a``
``phy1_txvec`` selection     35,988.1 ns  ``000000010000057a``
``phy2_txvec`` selection     41,074.1 ns  ``000000010000057a``
``hq_sts``     selection     32,744.5 ns  ``10009100a0000000``
``ring_out``   workload      605.0 ns     ``0000000000004510``
``axi_ar``     selection     30,743.1 ns  ``00000c0100000000``
============== ============= ============ =======================================

The reset exemption was checked the same way, with a bench built without it.
``long``, ``reset_phy`` and ``pulses`` then fail on a ``_tx_`` word dropped in a
clk_phy reset, and ``reset_fab`` on an ``axi_ar*`` request dropped in a clk_fab
reset, which the interface note allows. The other runs pass.

Self-test of the held TXVECTOR case
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The held TXVECTOR case of ``exact_fit`` has two faults of its own in the bench.
``+hold_fault=power`` makes the bench expect the old power in the response after
the ``LINK_POWER`` write, and ``+hold_fault=ignored`` makes it expect an answer to
each of the triggers that arrive during the hold. ``make bench-own-rejects`` runs
``exact_fit`` with each fault and passes only when the run fails with the message
of that fault (``TXVECTOR word 3`` differing from the record, and the block not
going idle). In the last run of the target the second fault ended with::

   BENCH FAIL 72705.500 ns: the block did not go idle

No sign-off run sets these plusargs. CI runs the target.

Figures
-------

The workload run prints:

=============================== ==================================================
line                            meaning
=============================== ==================================================
``FIGURE phy_word_rate X``      least, over links and PPDUs, of words taken divided
                                by clk_phy cycles with ``_tx_ready`` high between
                                the PSDU's first and last word
``FIGURE txvector_cycles N``    most clk_core cycles from the last RX word of a
                                trigger to the first TXVECTOR word taken
=============================== ==================================================

With the ``exact_fit`` additions and the bench corrections above, signoff runs b1
and b2 passed 18 of 18 checks, with ``phy_word_rate`` 1 and ``txvector_cycles``
131. Both were runs of ``signoff run --only bench`` in a scratch folder, not a
full sign-off.

Runs outside the sign-off bench
-------------------------------

Two runs do not fit the twelve of the sign-off bench, and run on their own
through ``tb/run_bench.sh``:

.. code-block:: sh

   tb/run_bench.sh [--rtl DIR] OUT TEST [PLUSARG...]

The script builds the bench with Verilator from the file lists of
``design.json``, as the sign-off does, with the RTL taken from ``DIR`` when
``--rtl`` is given. A run passes only when its last ``BENCH`` line is
``BENCH PASS``. Neither run reads case files. The bench makes its own non-HT Basic
Triggers and expected records from the Length and Power rules of the interface
note.

=========================== ========================== =======================
make target                 run                        in CI
=========================== ========================== =======================
``bench-wrap``              ``wrap``                   yes
``bench-txvector-reset``    ``txvector_reset``         yes
``bench-fields``            ``delimiters``,            yes
                            ``trigger_fields``
``bench-posted``            ``window_reset_phy``,      yes
                            ``window_reset_core``,
                            ``ring_reset_posted``
``bench-fifo-depth``        ``workload`` and ``long``  yes
                            at depths 24 and 12
``bench-own-rejects``       ``wrap`` on faulty RTL,    yes
                            ``exact_fit`` with its
                            two bench faults,
                            ``txvector_reset`` and
                            depth 24 on faulty RTL
=========================== ========================== =======================

The sign-off bench takes at most twelve runs, so these stay outside it, and
their runs do not count toward its coverage and mutant figures.

===================== ==============================================================
run                   what it covers
===================== ==============================================================
``delimiters``        a trigger alone in an HE SU A-MPDU and in an aggregated HT
                      PSDU, and behind data MPDUs of 4,200 and 9,000 octets whose
                      delimiters use B2-B3. Their payloads hold delimiters of 4,095
                      octets where a receiver that reads only B4-B15 would look
                      next. Then one PSDU of AC_VI with MPDUs of 130, 5,030 and 9,030
                      octets, and a QoS Null
``trigger_fields``    non-HT triggers whose N_DBPS is rounded once over all streams:
                      996 tones at MCS 11 and NSS 2 (PSDU length 73,995), 2x996 tones
                      at MCS 9 and NSS 2 (9,797) and at MCS 11 and NSS 3 (6,123).
                      Then, with only AC_BE posted, AC Preference Level in User Info
                      bit 45 against the reserved bit 39. Level 1 with Preferred
                      AC_VO or AC_VI gives a QoS Null, and level 0, or Preferred
                      AC_BK or AC_BE, gives AC_BE data
``window_reset_phy``  AXI read latency of 600 to 900 clk_fab cycles, about 12 MPDUs
                      of 3,000 to 6,000 bytes kept posted on AC_BK, triggers on each
                      link for 8,000 to 12,000 bytes preferring AC_BK, and twelve
                      10-cycle rst_phy_n pulses 1 to 6 us after the PSDUs start.
                      Every posted MPDU must end with a status
``window_reset_core`` the same with 10-cycle rst_core_n pulses, each while a
                      payload burst is outstanding
``ring_reset_posted`` 200 MPDUs of 1 to 60 bytes posted on AC_BE in a ring of 256
                      entries at 0x00040800, a trigger for 6,000 to 9,000 bytes on
                      link 0, rst_ring_n for 50 cycles once its PSDU starts, and the
                      registers written back with equal values. Every descriptor
                      read must lie in the posted ring from the first cycle after
                      the reset, and every MPDU must be sent or reported once, in
                      ring order
===================== ==============================================================

On the RTL before the repairs that these runs came with, ``delimiters`` ended
with "the block did not go idle", ``trigger_fields`` with TXVECTOR word 2
0x00012107 for 0x0001210B, ``window_reset_phy`` and ``window_reset_core`` at 264
and 258 payload beats of ACI 1 outstanding, ``ring_reset_posted`` with a
descriptor read at 0x00000050, and the depth runs with a bad FCS at the first
MPDU. In ``window_reset_phy`` and ``window_reset_core`` any response may end
with an abort word, because an underrun is allowed at that latency, so a wrong
abort there goes unseen. The depth runs cover only ``workload`` and ``long``.

Ring index wrap
~~~~~~~~~~~~~~~

The ``wrap`` run takes the ring index of AC_BE across 65,536. The host keeps one
ring of 512 entries (``RING_SIZE`` 9) filled from index 0, posting 32 entries at a
time and never more than 256 ahead of the first index without a status. It posts
67,584 MPDUs of TID 0 and 3, each with a 2-byte payload at offset 15 of a
32-byte slot. Every MPDU therefore spans two staging rows, so the 16-bit row
count wraps first, at index 32,768, and the ring index and the producer update
wrap at 65,536. The sequence number wraps every 4,096 MPDUs. Each link gets a
new trigger whenever it is idle and MPDUs are waiting, and each trigger asks for
a PSDU of 29,978 bytes (RU 242, MCS 7).

Every PSDU is parsed as in the other runs. Every MPDU must be sent once, in ring
order on its link, and must match its descriptor and payload. Every status must
be a sent status of a posted AC_BE index, with the 16-bit ring index and the
fields of its descriptor, and must match the oldest MPDU of its link that has no
status yet. The run stops with an error when no status arrives for 50,000
clk_core cycles. Our last run printed::

   wrap: 67584 MPDUs on AC_BE in 138 responses, sent on links 0 to 2: 22526 22580 22478; rows wrapped by cycle 526905, ring index by cycle 1051182
   BENCH PASS

A run takes 9 to 15 s after a Verilator build of 70 to 100 s.

``bench-own-rejects`` runs ``wrap`` on a copy of the RTL whose fill control in
``prefetch_core`` compares the producer and fetched indexes directly instead of
taking their 16-bit difference. That copy passes all twelve sign-off runs, but
``wrap`` stops once the producer index wraps::

   BENCH FAIL 1099123.000 ns: no status for 50,000 cycles: index 65408 of 65664 posted is the first unreported

The run is narrow. It uses one AC, one payload length of 2 bytes and non-HT
triggers, with no resets. Its descriptor-read check only catches entries more
than 257 below the producer index or beyond it.

TXVECTOR held across a clk_core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``txvector_reset`` run configures the links and gets one plain response on
each. It then sends a trigger on every link while every PHY holds
``_txvec_ready`` low, waits until each link offers its first TXVECTOR word, and
applies a 6-cycle rst_core_n pulse. The PHYs go on holding that word until 2 us
after ``RESTART``, then take it. What becomes of the abandoned response is free
(TXVECTOR, in the interface note), but the next TXVECTOR of every link must be
framed from its first word. Two more responses follow on every link.

``bench-own-rejects`` runs it on a copy of ``lane_phy_tx`` that forgets a
clk_core reset while a TXVECTOR word is held. The lane then numbers the next
TXVECTOR from word 1, which goes out without ``_first``, and the run fails.

Scan capture
------------

The scan shift simulation shows that every chain shifts. Scan capture shows
that each flop takes its functional next state when ``scan_en`` is low. It runs
on a netlist written from the routed database:

.. code-block:: sh

   make scan-capture            # routed netlist, build/scan_capture
   make scan-capture-rejects    # the same with one scan enable tied high

``make signoff-checks`` runs ``scan-capture`` after the flow. CI does not.

``scripts/scan_capture/capture.py`` reads the netlist, traces the eight chains,
the clock of each flop and the enable of each regional gate, and draws 16
patterns from seed 1: a value for every flop, every input port and every macro
read output. Pattern 0 opens every regional gate and pattern 1 shuts every one.
It then computes the next state of every flop from the Liberty functions of the
cells of the same netlist, one clock at a time in the order clk_ring, clk_fab,
clk_phy, clk_core. A flop behind a shut gate keeps its loaded value, and an
unknown value is carried as unknown. The testbench ``tb/scan/scan_capture_tb.sv``
simulates the netlist in Verilator, with cell models that Yosys writes from the
same Liberty files and flops starting at random values. For each pattern it
loads every chain, gives one capture edge per clock in that order with
``scan_en`` low, and unloads while loading the next pattern. The script
(``scripts/scan_capture.sh``) fails on any captured bit that is wrong, that the
reference leaves unknown, or that comes out unknown.

On the routed netlist of run r07, our last run compared every flop:

===== ========== ======= ==============
chain clock      flops   bits compared
===== ========== ======= ==============
0     clk_core   2,538   40,608
1     clk_core   2,532   40,512
2     clk_core   2,547   40,752
3     clk_core   2,576   41,216
4     clk_phy    645     10,320
5     clk_phy    651     10,416
6     clk_fab    1,086   17,376
7     clk_ring   641     10,256
===== ========== ======= ==============

All 13,216 flops passed with 0 wrong and 0 unknown bits. Of the 163,088 clk_core
bits, 80,083 were held by a shut gate, and 2,830 bits on 694 flops depended on the
macro read words. The run took 3 min 46 s.

``scan-capture-rejects`` ties high the scan enable of the middle flop of chain 7
(``u_ring.reg_ring_base[108]``), which the shift simulation cannot see, and passes
only if chain 7 then fails on that flop alone. Its last run did, with 9 wrong bits
on that flop. The wrong value also reached ``u_config.cfg_ring_base[108]`` of
chain 1 through the crossing into clk_core, which captures last.

Scan capture does not check:

* A D input tied to a constant, or two chain cells swapped. The reference comes
  from the same netlist, so it agrees with such a fault. The equivalence check
  of the sign-off covers both.
* The macros' read data. The macros are on no chain, and random words are
  written on their outputs before the capture edges.
* Primary outputs, which are not strobed.
* Timing. The simulation is zero-delay.
* Patterns beyond the 16 that seed 1 gives.

Coverage and mutants
--------------------

``make function`` runs the bench with the sign-off's coverage and mutant checks,
and CI runs it on every landing from RTL freeze on. Signoff run sm4 (commit
f340892) reached 97.6% of lines and 95.3% of branches, against 90% for each,
with no exclusion. With the held TXVECTOR case in the bench, signoff run sm1
caught 25 of 30 mutants in the all draw and 16 of 20 in the control draw. The
draw follows the RTL's lines, and on the RTL of run r10 (with
the ``async_fifo``, ``lane_phy_tx``, ``lane_power``, ``lane_status`` and ``lane_build``
changes of record r10_rebuild) ``make function`` caught 26 of 30 and 16 of
20, with lines at 97.6% and branches at 95.3%. The draw of commit 9980adf's
RTL left a fifth survivor, bit 7 of link 2's computed delimiter CRC stuck at
1 (``lane_crc8.sv:31``): every aggregated trigger of the sign-off cases had a
delimiter CRC byte of 0xDD or 0xB0. With the workload case's two-user
triggers (CRC byte 0x5F) ``make function`` catches 26 of 30 and 16 of 20,
with lines at 97.7% and branches at 95.5%. The four survivors of the all
draw are below; the ``async_fifo.sv:50`` mutant of an earlier draw is no
longer drawn, since that line changed.

What is not checked
-------------------

* ``_tx_`` words are held only in the ``long``, ``shared`` and ``selection`` runs,
  and ``_txvec_`` words only in ``long``, ``selection``, ``exact_fit`` and
  ``txvector_reset``, because the other runs keep the PHY ready. Only
  ``txvector_reset`` holds a ``_txvec_`` word across a reset of clk_core; it
  failed on the RTL up to run r09 and passes since commit 7c2faf2. No run holds a ``_tx_`` word across a reset of clk_core or clk_fab, where
  the check allows no drop. ``reset_core`` holds a ``RESTART`` on ``hq_sts_``
  across rst_fab_n.
* The 8-cycle rule from grant to first word in the transmit FIFO is internal, and
  is left to an assertion in the lane.
* Where several lanes share an AC, the bench cannot see the claim order, so ring
  order is checked per link and by the absence of holes at idle points, not by the
  moment of each claim.
* A premature end of a PSDU is caught only in the shared run, whose payloads are
  all the same size, and in the single-lane records with a fixed MPDU count.
* Underrun is provoked only by holding back read data in the ``long`` run, with
  one lane transmitting.
* Of two resets of clk_core or clk_fab that meet, only rst_fab_n during the
  ``RESTART`` of rst_core_n is applied. Descriptor reads between a reset and its
  ``RESTART`` are not checked.
* ``scan_en``, ``scan_mode`` and ``scan_in`` are held at 0, and ``scan_out`` is
  left open because the interface note gives it no value in functional mode. The
  chains are checked by the scan shift and scan capture simulations of the
  netlist.
* ``axi_rresp`` is always 0.
* ``RING_SIZE`` values outside 4 to 12 are not exercised. In the sign-off runs
  only AC_BK of the formats run wraps its ring (16 entries). The 16-bit ring
  index and row counts wrap only in the ``wrap`` run, within its limits above.

Mutants that no run can catch
-----------------------------

These mutants of the all draw change no output under any input the interface
allows, although the equivalence proofs that would show it do not finish at this
size. The first four survive in the draws of r10's RTL and of 9980adf (the
raised_q mutant on line 27, the wake mutant on line 619 of ``tbr_top.sv``);
the async_fifo one survived in the draw of r09's RTL:

* ``ac_select.sv:95``, bit 0 of the preferred AC's rank stuck at 0 in the
  eligibility comparison of AC_VI. Ranks run from 1 to 4, so ``3 >= rank`` is
  true exactly when bit 2 of the rank is 0, and bit 0 never decides it. The case
  that would matter, the same fault in the comparison of AC_BE, is caught by the
  ``selection`` run.
* ``lane_power.sv:27``, bit 4 of ``raised_q`` inverted in its hold path.
  ``raised_q`` can flip only while ``run`` is 0, and the power registers load
  only while ``run`` is 1. Planning always takes longer than the four-cycle power
  pipeline, so ``raised_q`` is computed again from the trigger's fields before
  the power registers take it.
* ``async_fifo.sv:50``, bit 1 of the write count inverted in the level behind
  ``wready`` of the TXVECTOR FIFO. The lane writes the four TXVECTOR words in four
  back-to-back cycles into an empty FIFO whose write count is a multiple of 4.
  The read count returns through two flops and cannot move during those cycles,
  so the FIFO never looks full. A PHY that holds ``_txvec_ready`` low cannot fill
  it either, because the lane ignores triggers while it responds, which the held
  TXVECTOR case of ``exact_fit`` checks at the ports.
* ``tbr_top.sv:619`` (``wake_stage`` stuck at 1) and ``clock_gate.sv:9`` (test
  enable of ``g_stage`` inverted). Both only keep the clock of ``g_stage``
  running. While the region's wake term is low, no register of ``desc_read`` or
  ``stage_xbar`` changes when it is clocked, and with the enable held high a
  request is at most taken one cycle sooner. No port shows clock activity, and
  the interface gives only upper bounds on timing.

The sign-off does not allow the bench to reach inside the design. On r09's
RTL the five kept the draw under its 85% and stood in the pending list; on
r10's and on 9980adf's the four leave it at 86.7%, and they are listed here
as the bench's known blind spots.
