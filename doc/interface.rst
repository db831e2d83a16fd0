Salekhard-TBR interface
=======================

Salekhard-TBR answers a Basic Trigger received on any of three MLO links with an
HE TB PPDU on the same link. This note gives what is seen at the ports and in the
registers, with enough detail to build a reference model and a testbench from it.
Bytes go on every 32-bit word little-endian: byte 0 of a word is bits 7:0. A
16-bit or 32-bit field of a frame is little-endian too, as in the standard.

Ports
-----

Every port is sampled or driven on the rising edge of its clock. A transfer on a
valid/ready pair happens in a cycle with both high. A valid, once raised, stays
high with its data unchanged until the transfer.

Clocks and resets
~~~~~~~~~~~~~~~~~

=============== ===== =========================================================
port            dir   meaning
=============== ===== =========================================================
``clk_core``    in    1.0 GHz, north edge
``rst_core_n``  in    reset of the clk_core domain, active low
``clk_phy``     in    320 MHz, west edge, shared by the three links
``rst_phy_n``   in    reset of the clk_phy domain, active low
``clk_fab``     in    800 MHz, east edge
``rst_fab_n``   in    reset of the clk_fab domain, active low
``clk_ring``    in    100 MHz, south edge
``rst_ring_n``  in    reset of the clk_ring domain, active low
=============== ===== =========================================================

The four clocks are asynchronous to each other. A reset may be asserted and
released at any time, without regard to any clock, and each clock must run while
its reset is asserted. A reset shorter than two cycles of its own clock may be
missed.

West: PHY links (clk_phy)
~~~~~~~~~~~~~~~~~~~~~~~~~

Link n (0, 1, 2) has the three interfaces below, with prefix ``phyN_``.

====================== ===== ======= ===========================================
port                   dir   width   meaning
====================== ===== ======= ===========================================
``phyN_rx_valid``      in    1       receive word valid
``phyN_rx_ready``      out   1       receive word accepted
``phyN_rx_data``       in    32      receive word
``phyN_rx_first``      in    1       word is the RXVECTOR word
``phyN_rx_last``       in    1       word is the last word of the PSDU
``phyN_rx_bytes``      in    2       bytes in the last word, 0 meaning 4
``phyN_tx_valid``      out   1       transmit word valid
``phyN_tx_ready``      in    1       transmit word taken by the PHY
``phyN_tx_data``       out   32      transmit word
``phyN_tx_first``      out   1       first word of a PSDU
``phyN_tx_last``       out   1       last word of a PSDU
``phyN_tx_bytes``      out   2       bytes in the last word, 0 meaning 4
``phyN_tx_abort``      out   1       with ``_last``: the PPDU is abandoned
``phyN_txvec_valid``   out   1       TXVECTOR word valid
``phyN_txvec_ready``   in    1       TXVECTOR word taken
``phyN_txvec_data``    out   32      TXVECTOR word
``phyN_txvec_first``   out   1       first TXVECTOR word
``phyN_txvec_last``    out   1       last TXVECTOR word
====================== ===== ======= ===========================================

East: AXI4 read master (clk_fab)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= ===== ======= ================================================
port              dir   width   meaning
================= ===== ======= ================================================
``axi_arvalid``   out   1
``axi_arready``   in    1
``axi_araddr``    out   32      16-byte aligned
``axi_arlen``     out   8       beats minus one, at most 15
``axi_arsize``    out   3       always 4 (16 bytes)
``axi_arburst``   out   2       always 1 (INCR)
``axi_arid``      out   4       see below
``axi_rvalid``    in    1
``axi_rready``    out   1
``axi_rdata``     in    128
``axi_rresp``     in    2       not used; data are taken as returned
``axi_rlast``     in    1
``axi_rid``       in    4
================= ===== ======= ================================================

A burst never crosses a 256-byte boundary. Up to 256 payload beats and 8
descriptor beats per ACI may be outstanding, across every reset, so the fabric
must accept that many. ``axi_arid`` is ``{kind, 1'b0, aci}``
with kind 0 for descriptors and 1 for payload, and ``aci`` the access category
index (below). The fabric returns the bursts of one ID in order and may
interleave IDs.

North: host queue manager (clk_core)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= ===== ======= ================================================
port              dir   width   meaning
================= ===== ======= ================================================
``hq_upd_valid``  in    1       queue-state update
``hq_upd_ready``  out   1
``hq_upd_data``   in    64
``hq_sts_valid``  out   1       response status
``hq_sts_ready``  in    1
``hq_sts_data``   out   64
================= ===== ======= ================================================

South: register ring (clk_ring) and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ===== ======= ===============================================
port               dir   width   meaning
================== ===== ======= ===============================================
``ring_in_valid``  in    1       ring flit in
``ring_in_ready``  out   1
``ring_in_data``   in    16
``ring_out_valid`` out   1       ring flit out
``ring_out_ready`` in    1
``ring_out_data``  out   16
``scan_en``        in    1       scan shift enable; 0 in functional mode
``scan_mode``      in    1       test mode; 0 in functional mode
``scan_in``        in    8       chain inputs
``scan_out``       out   8       chain outputs
================== ===== ======= ===============================================

Chains 0 to 3 hold clk_core flops, 4 and 5 clk_phy, 6 clk_fab and 7 clk_ring.
In RTL the chain outputs are tied low. The chains are stitched after placement.
In functional mode ``scan_out`` is undefined, because in the stitched netlist
each bit follows the last flop of its chain.

Access categories
-----------------

The access category index (ACI) is used everywhere, as in the standard:

===== ======== ======== =========
ACI   AC       TIDs     priority
===== ======== ======== =========
0     AC_BE    0, 3     2
1     AC_BK    1, 2     1 (lowest)
2     AC_VI    4, 5     3
3     AC_VO    6, 7     4 (highest)
===== ======== ======== =========

Registers (clk_ring)
--------------------

Flits on ``ring_in_`` and ``ring_out_`` form packets of exactly three flits: a
header, data bits 15:0 and data bits 31:16. The header holds the command in bits
15:12, the node number in bits 11:8 and the register's word address in bits 7:0.

======== ==================================================================
command  meaning
======== ==================================================================
1        read request (data flits are ignored)
2        write request
3        read response, data is the register's value
4        write response, data is the value now held
======== ==================================================================

The block is node 5. A request packet for node 5 is consumed and answered by one
response packet with the same node number and address. Every other packet,
responses included, is passed on unchanged. Packets leave ``ring_out_`` in the
order in which they arrived. A read of an unmapped address returns 0 and a write
to it changes nothing; both are answered.

A write is answered only once the clk_core side holds the new value, so a
response means the setting is in force for the next trigger. While clk_core is in
reset the ring answers at once, and the clk_core side takes the value of every
register written since the last ring reset when it returns. A response to a request that arrived before or during a ring
reset is never sent.

=========== ================= ====== ===================================================
address     name              reset  fields
=========== ================= ====== ===================================================
0x00        ``ID``            —      read only, 0x54425231
0x01        ``CONTROL``       0      [2:0] link n answers triggers when bit n is 1
0x02        ``PRESENT``       —      read only, [0] the clk_core side is out of reset
0x10 + 8n   ``LINK_AID``      0      [11:0] our AID12 on link n
0x11 + 8n   ``LINK_MAC_LO``   0      our MAC address, octets 0 to 3 (octet 0 in [7:0])
0x12 + 8n   ``LINK_MAC_HI``   0      [15:0] octets 4 and 5
0x13 + 8n   ``LINK_BSSID_LO`` 0      BSSID, octets 0 to 3
0x14 + 8n   ``LINK_BSSID_HI`` 0      [15:0] octets 4 and 5
0x15 + 8n   ``LINK_POWER``    0xF614 [7:0] maximum transmit power, [15:8] minimum,
                                     each signed dBm
0x16 + 8n   ``LINK_MODE``     0      [0] MCS 12 and 13 accepted
0x30 + 2a   ``RING_BASE``     0      descriptor ring of ACI a, byte address, aligned
                                     to the ring's size in bytes
0x31 + 2a   ``RING_SIZE``     7      [3:0] log2 of the ring's entries, 4 to 12
=========== ================= ====== ===================================================

Unused bits read 0. A write to a read-only register is answered with the value
it holds. A ``RING_SIZE`` outside 4 to 12 reads back as written and is taken as 7.
The node handles one packet at a time, in order. Ring settings
may be changed only while the host has no descriptors posted, or after a
``RESTART`` status. A ring reset alone does not change them on the clk_core
side, so the block goes on reading the rings in which the descriptors were
posted.

Descriptors and payload
-----------------------

The host keeps one descriptor ring in memory per access category. Entry i of the
ring of ACI a lies at ``RING_BASE[a] + 8 * (i mod 2^RING_SIZE[a])`` and is a
64-bit little-endian word:

======== ========== ===========================================================
bits     field      meaning
======== ========== ===========================================================
13:0     length     payload bytes, 1 to 11,424
45:14    address    payload byte address, any alignment
49:46    tid        TID, 0 to 7, one of the ring's own TIDs
61:50    sequence   sequence number
62       retry      the MPDU is a retry
63       —          0
======== ========== ===========================================================

The index i counts from 0 since reset or since the last ``RESTART``, modulo
65,536. The host announces new entries with a producer update (below). The block
reads entries in order, and their payload, and sends each MPDU of an access
category exactly once, in ring order, on any of the links.

Queue-state updates (``hq_upd_``)
---------------------------------

========== ===================================================================
kind       word
========== ===================================================================
1 (TID)    [63:60] = 1, [58:56] TID, [31:0] bytes queued for that TID
2 (ring)   [63:60] = 2, [57:56] ACI, [15:0] producer index: entries 0 to
           index minus 1 are posted
other      accepted and ignored
========== ===================================================================

Unused bits should be 0. A word offered when clk_core or clk_fab is reset is
withdrawn by the host, so the rule that a valid stays high until its transfer
does not hold across those resets. A word taken after ``RESTART`` belongs to the
reposted rings. A word taken in the first 8 clk_core cycles of a clk_fab reset
counts as taken before it. A ``RESTART`` waits from the cycle in which it is
offered on ``hq_sts_`` until it is taken. A clk_fab reset that starts while one
waits brings a second. A clk_core reset withdraws a waiting ``RESTART``, and one
``RESTART`` follows that reset. ``hq_upd_ready`` stays low until the last one
is taken. A producer index may only grow (modulo 65,536), by at
most 2^RING_SIZE past the entries already reported in a status. The TID's byte
count is used only for the Queue Size of the QoS Control fields sent.

After a TID or ring word the port takes no word for at least one cycle, while
a word of another kind may be followed by the next at once. ``hq_sts_`` gives at
most one word every two cycles.
``hq_upd_ready`` is low while clk_core is in reset, and after a reset of clk_core
or clk_fab until the ``RESTART`` status has been taken on ``hq_sts_``.

Response status (``hq_sts_``)
-----------------------------

======== ====================================================================
bits     field
======== ====================================================================
63:60    kind: 1 sent, 2 aborted, 3 restart
59:58    link
57:56    ACI
55:52    TID
51:40    sequence
39:26    length
25       retry
24:9     ring index
8:0      0
======== ====================================================================

Each MPDU that the block claims is reported exactly once, as sent when its last
word is taken on ``phyN_tx_`` and as aborted when its PPDU ends first. A link's
reports come in the order of its MPDUs. Reports of different links may interleave
in any order. A ``RESTART`` report has only the kind set. After it, the host
resends every TID's queue state, and takes every posted MPDU that has no report
as never sent: it posts those again, with their descriptors unchanged, from ring
index 0, which the block reads next. Aborted MPDUs are requeued by the host as
retries in the usual way. A queue-state update taken before ``RESTART`` in the
same reset, or in the cycle of ``RESTART``, is an error of the block. A QoS Null
is not reported. All reports of aborted MPDUs come before the ``RESTART`` that
follows a clk_fab reset.

Receive
-------

A PPDU arrives on ``phyN_rx_`` as one RXVECTOR word (``_first`` high) and then the
PSDU, whose last word has ``_last`` high and its byte count in ``_bytes``.

RXVECTOR: [3:0] format (0 non-HT, 1 HT, 2 VHT, 3 HE SU, 4 HE ER SU, 5 HE MU,
6 EHT MU), [4] aggregation (read for HT only), [15:8] RSSI in signed dBm.

A VHT, HE or EHT PSDU, and an HT PSDU with the aggregation bit, is an A-MPDU. It
is split at delimiters, whose CRC-8 and signature are checked as given under
Transmit. A zero-length delimiter is skipped, and a bad delimiter is skipped 4
bytes at a time until a good one is found. Each MPDU is followed by pad to a
multiple of 4 bytes. Any other PSDU is one MPDU.

Each MPDU with a good FCS (CRC-32 of the standard, over all bytes before the FCS)
is examined. It holds a Basic Trigger for us when:

* Frame Control is 0x24 0x00 (control, Trigger),
* the RA (octets 4 to 9) is our MAC address or the broadcast address,
* the Trigger Type (Common Info bits 3:0) is 0,
* a User Info field carries our AID12, before any User Info whose AID12 is 4095.

Link n examines triggers only while bit n of ``CONTROL`` is set, and only PSDUs
that start while it is idle. A PSDU that arrives while the link is still
responding is taken and ignored. The link is idle again within 200 clk_core
cycles of the end of trigger of a PSDU that it does not answer, and of the last
word of its own PSDU. Configuration and the RSSI are taken at the
RXVECTOR word of each PSDU examined. A User Info field counts only when it ends
before the FCS. Common Info lies
at octets 16 to 23, and User Info fields of 6 octets follow it up to the FCS. The
first MPDU of a PSDU that holds a Basic Trigger for us is answered. End of trigger
is the cycle in which the PSDU's last word is taken.

Fields read (bit 0 is the first bit of the field, as in the standard):

=================== ============ =================================================
field               bits         use
=================== ============ =================================================
Duration            octets 2-3   15 bits, bit 15 ignored
TA                  octets 10-15 Address 1 of our MPDUs
UL Length           CI 15:4      L_LENGTH
GI and HE-LTF Type  CI 21:20     0: 1x LTF, 1.6 us GI; 1: 2x, 1.6 us; 2: 4x, 3.2 us
Num HE-LTF Symbols  CI 25:23     0: 1, 1: 2, 2: 4, 3: 6, 4: 8 symbols
LDPC Extra Symbol   CI 27
AP Tx Power         CI 33:28     AP power in dBm is the value minus 20
Pre-FEC Padding     CI 35:34     a_init, where 0 means 4
PE Disambiguity     CI 36
AID12               UI 11:0
RU Allocation       UI 19:12     bits 19:13 are the RU index
UL FEC Coding Type  UI 20        1 for LDPC
UL MCS              UI 24:21
UL DCM              UI 25
Num SS              UI 31:29     NSS minus 1
UL Target RSSI      UI 38:32     0 to 90 is -110 + value dBm; 127 is full power
TID Aggregation Lim UI 44:42     (trigger-dependent octet, bits 4:2)
AC Preference Level UI 45        (trigger-dependent octet, bit 5)
Preferred AC        UI 47:46     ACI (trigger-dependent octet, bits 7:6)
=================== ============ =================================================

A trigger is not answered, and the PSDU ends the link's work, when any of these
holds: GI and HE-LTF Type is 3, the HE-LTF symbol code is over 4, the RU index is
over 68, MCS is over 11 (over 13 when ``LINK_MODE`` bit 0 is set), DCM is 1, NSS
is over 2, the Target RSSI is 91 to 126, or the PSDU length below is under 1.

Response
--------

Length
~~~~~~

Times are in units of 100 ns. With integer division throughout:

* ``txtime = ((UL_Length + 5) / 3) * 40 + 200``
* ``t_ltf = 48, 80, 160`` and ``t_sym = 144, 144, 160`` for GI and HE-LTF Type 0, 1, 2
* ``t_pre = 40 + 80 + 80 + n_ltf * t_ltf``
* ``n_sym = (txtime - 200 - t_pre) / t_sym - pe_disambiguity``
* ``n_sym_init = n_sym - ldpc_extra``, with ldpc_extra read only for LDPC
* ``n_dbps = floor(n_sd * bits * rate * nss)`` and
  ``n_dbps_short = floor(n_sd_short * bits * rate * nss)``
* ``n_dbps_last = a_init * n_dbps_short`` for a_init under 4, else ``n_dbps``
* ``psdu_length = ((n_sym_init - 1) * n_dbps + n_dbps_last - 16 - tail) / 8``,
  with tail 6 for BCC and 0 for LDPC

A negative ``n_sym_init - 1`` or numerator gives no response. ``n_sd``,
``n_sd_short``, ``bits`` and ``rate`` are:

============ ====== ======= ======= ======= ======= ======= =======
RU index     0-36   37-52   53-60   61-64   65-66   67      68
RU tones     26     52      106     242     484     996     2x996
n_sd         24     48      102     234     468     980     1960
n_sd_short   6      12      24      60      120     240     492
============ ====== ======= ======= ======= ======= ======= =======

==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
MCS  0    1    2    3    4    5    6    7    8    9    10   11   12   13
bits 1    2    2    4    4    6    6    6    8    8    10   10   12   12
rate 1/2  1/2  3/4  1/2  3/4  2/3  3/4  5/6  3/4  5/6  3/4  5/6  3/4  5/6
==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

``TXTIME`` in microseconds is ``txtime / 10``.

Power
~~~~~

``ap_power = AP_Tx_Power - 20`` and ``path_loss = ap_power - rssi``. The wanted
power is ``-110 + target + path_loss``, or the link's maximum for a target of
127. The transmit power is the wanted power raised to the link's minimum and then
cut to its maximum, so the maximum wins if the two cross. The headroom is the
maximum minus the transmit power. All are in
signed dBm or dB.

TXVECTOR
~~~~~~~~

Four words on ``phyN_txvec_``, in this order:

====== =====================================================================
word   fields
====== =====================================================================
0      [7:0] RU Allocation, [11:8] MCS, [12] LDPC, [14:13] NSS - 1,
       [16:15] GI and HE-LTF Type, [19:17] HE-LTF code, [20] LDPC Extra
       Symbol Segment as received (for BCC too),
       [22:21] Pre-FEC Padding field, [23] PE Disambiguity
1      [15:0] n_sym, [27:16] UL Length
2      [23:0] psdu_length
3      [7:0] transmit power, [15:8] headroom
====== =====================================================================

Bits not named are 0.

The first word is offered within 2,000 clk_core cycles of end of trigger.

A clk_core reset abandons a response whose TXVECTOR has been offered but not
taken in full. What the link then sends for that response is free. The next
TXVECTOR on the link starts with word 0 and ``_first`` high.

PSDU
~~~~

The PSDU is an A-MPDU of exactly ``psdu_length`` bytes, sent on ``phyN_tx_`` after
the TXVECTOR has been taken. Its first word has ``_first`` high and its last word
``_last`` high and its byte count in ``_bytes``. Once ``_tx_valid`` has risen for a
PSDU it stays high until the last word, so the PHY receives one word in every
cycle in which it holds ``_tx_ready`` high.

Each subframe is a delimiter, an MPDU and 0 to 3 bytes of zero pad to a multiple
of 4 bytes. A delimiter is four bytes: ``d = eof | (length >> 12) << 2 |
(length & 0xFFF) << 4`` in the first two bytes, then ``crc8(d)`` and the
signature 0x4E. The 14-bit MPDU length thus has its two high bits in B2-B3 and
its twelve low bits in B4-B15, as the standard lays out a VHT delimiter.

.. code-block:: python

   def crc8(d):
       c = 0xFF
       for i in range(16):
           feedback = ((c >> 7) & 1) ^ ((d >> i) & 1)
           c = ((c << 1) & 0xFF) ^ (0x07 if feedback else 0)
       c ^= 0xFF
       return int(f"{c:08b}"[::-1], 2)   # c7 is sent first, in bit 0

An MPDU's length is its header, payload and FCS. The QoS Data header is 26
octets:

========== ============================================================
octets     content
========== ============================================================
0-1        0x88, 0x01 with bit 3 set for a retry
2-3        Duration: trigger Duration minus TXTIME in us minus 16, at least 0
4-9        trigger TA
10-15      our MAC address
16-21      BSSID
22-23      sequence << 4
24-25      QoS Control: TID in bits 3:0, bit 4 set, Queue Size in bits 15:8
========== ============================================================

The Queue Size is 0 for a TID with no bytes, else ``min((bytes + 255) / 256,
254)``. The payload follows, then the FCS. A QoS Null is the same header with
0xC8 in octet 0, sequence 0 and no payload, so an MPDU of 30 octets and a
subframe of 36 bytes.

Data MPDU delimiters and zero-length filler delimiters have ``eof`` 0, and bit 1
of every delimiter is 0. After the
last MPDU the PSDU ends with EOF delimiters (``eof`` 1, length 0) and then 0 to 3
zero octets, to its exact length.

Choosing what to send
~~~~~~~~~~~~~~~~~~~~~

At the response's start the link asks for an access category with the trigger's
Preferred AC, AC Preference Level and TID Aggregation Limit. An AC is eligible
when its cache holds an unclaimed descriptor. With a level of 1 only ACs of at
least the preferred AC's priority are eligible. The preferred AC is granted when
eligible, else the eligible AC of highest priority. No AC is granted when none is
eligible or the limit is 0. Several links may be granted one AC.

The link then fills the PSDU from the head of the granted AC, one MPDU at a time.
Before each subframe it decides, using the remaining bytes ``r`` of the PSDU and
the head MPDU of the AC, with subframe size ``s = 4 + round_up_4(length + 30)``:

1. The head is taken if it exists, ``s <= r``, its TID keeps the PSDU within the
   TID Aggregation Limit, its payload is staged, and the link's claim wins. The
   subframe is sent.
2. Otherwise, if the head exists, ``s <= r`` and its TID is allowed, the link
   waits. While it waits with its transmit FIFO running low it sends a
   zero-length delimiter with ``eof`` 0 and decides again.
3. Otherwise no more MPDUs are sent. If none was sent in this PSDU and ``r >= 36``,
   a QoS Null is sent first. Then the PSDU ends with EOF padding.

With no AC granted the PSDU is a QoS Null and EOF padding, or EOF padding alone
when ``psdu_length`` is under 36.

The TID Aggregation Limit counts the distinct TIDs of the data MPDUs in the
PSDU. A QoS Null carries the highest-priority TID with a non-zero byte count, among the
granted AC's TIDs when an AC was granted, else among all TIDs. With no such TID it
carries the granted AC's higher TID, or TID 0. Priority is by AC, then the higher
TID first.

A payload is staged when the first ``min(rows, 256)`` of its rows are in the
staging window, where ``rows = (address mod 16 + length + 15) / 16``. Claims on one
AC's head meet when several links decide in one cycle. One wins, by a priority
that rotates after each win, and the others decide again on the next head. The
number of zero-length delimiters and which link takes which MPDU depend on
timing, and a testbench must accept any of them. The MPDUs of one AC are sent
in ring order across all links.

Underrun and abort
~~~~~~~~~~~~~~~~~~

The link raises ``_tx_valid`` for a PSDU once its FIFO holds ``PHY_FIFO_DEPTH / 2``
words, or the whole PSDU when it is shorter. If the transmit FIFO then runs
empty inside the PSDU, the PPDU is abandoned: the link sends one word with
``_last`` and ``_abort`` high (data 0, ``_bytes`` 0), drops the rest of that PSDU,
and reports every MPDU of the PPDU without a sent report as aborted. A reset
abandons a PPDU in the same way (below). A clk_core reset after the TXVECTOR was
taken but before the PSDU started gives one word with ``_first``, ``_last`` and
``_abort`` high.

Resets
------

A reset of one domain alone has these effects.

=============== ================================================================
reset           effect
=============== ================================================================
``rst_phy_n``   Every link drops what it holds on the PHY side. A PPDU in flight
                ends without an abort word, since the PHY is reset with it. Each
                link reports its unsent MPDUs as aborted and waits for a new
                trigger once clk_phy is back. An MPDU whose last word was taken
                just before the reset may be reported as aborted, because the
                event can be lost in the crossing.
``rst_core_n``  Queue state, caches, staging and pending reports are lost. A
                PPDU in flight is abandoned with an abort word. The clk_fab side
                lets outstanding AXI bursts complete, discards their data and
                starts no new read until they have all returned. When clk_core
                returns, the first status is ``RESTART``. A PSDU
                being received is dropped, as is one of which a word is taken
                in the first five clk_phy cycles of the reset. A PSDU whose
                RXVECTOR word is taken after ``phyN_rx_ready`` rises again is
                examined.
``rst_fab_n``   Assert with the fabric's own reset. Caches and staging are
                emptied. A PPDU in flight ends once it needs data that is gone,
                by EOF padding or by an underrun. Its MPDUs whose last word
                was taken are reported as sent and the rest as aborted, and a
                ``RESTART`` status follows every such report.
``rst_ring_n``  Registers read back their reset values. The clk_core side keeps
                the configuration it holds, ``CONTROL`` and the link and ring
                settings included, and takes a register again only from a
                write made after the reset, so writing back an equal value
                changes nothing. A ring reset that overlaps a clk_core reset
                gives the reset values on both sides, as at power-up, and the
                host then writes the registers again before it posts after the
                ``RESTART``.
=============== ================================================================

A port accepts nothing while the logic behind it is in reset. Cycle n is the one
that begins at the n-th rising edge of the port's clock after an event. The
port's ``_ready`` and ``_valid`` outputs are low from cycle 3 after its reset is
asserted through cycle 3 after it is released. A domain holds its internal reset until each domain it shares
data with has seen it, so a pulse of two cycles is enough. A transfer may be
offered in the first cycle after a reset ends and is taken as soon as the port's
``_ready`` rises. A source whose own domain is reset may drop a valid word that
was not yet taken.

Power-on is a reset of every domain, so the first status after it is
``RESTART``, and ``hq_upd_ready`` stays low until that status has been taken.

Where requests meet
-------------------

================================== ===============================================
case                               outcome
================================== ===============================================
two links claim one AC's head      one wins by rotating priority, the other takes
                                   a later MPDU or waits
bank read by a link and prefetch   the read goes first, the write takes the next
write in one cycle                 free cycle; order of data is unchanged
TID update during a response       later QoS Control fields carry the new value;
                                   which MPDU first carries it is free
producer update during a response  new MPDUs may join the PSDU in progress
ring write during a response       taken by the next trigger, never mid-PSDU
status of three links at once      each link's order is kept; their order is free
================================== ===============================================
