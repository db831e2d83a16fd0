Unit interfaces
===============

These are the signals between the units of ``tbr_top``. Every unit is one module
in ``rtl/``, one module to a file. The external ports and behaviour are in the
interface note. Widths are in bits. A signal named ``*_q`` is a register output.

Clocks, gates and resets inside the block
-----------------------------------------

``tbr_top`` instantiates one ``clock_gate`` per region at the clk_core trunk tap
and one enable register beside it. The enable register runs on the ungated
clock and takes ``rst_core | wake`` of its region, where ``wake`` comes from the
region's units. Each gated unit gets:

================ =====================================================================
signal           meaning
================ =====================================================================
``clk_core``     the region's gated clock
``clk_free``     the ungated clk_core branch, for synchronisers only
``clk_en``       the enable register's output: the gated clock has an edge at the
                 end of this cycle exactly when ``clk_en`` is 1
``wake``         (out) the unit has work, or an input asks it for something
``rst_core``     synchronous reset of clk_core, active high, already held long enough
                 for every peer (below)
================ =====================================================================

Rules that keep gating invisible:

* ``wake`` must be 1 in every cycle in which a register of the unit would change
  if clocked, and in every cycle in which a request from outside is waiting for
  it. Because the enable is registered, the unit sees its first edge one cycle
  after ``wake`` rises, so every request into a gated unit is held until taken.
* Every accept that a gated unit gives to another region (a ``ready``, a
  ``won``, an ``ack``) is ANDed with its own ``clk_en``, because a transfer
  counts only if the unit is clocked at the end of that cycle.
* Synchronisers of a gated unit run on ``clk_free``, and their outputs are read
  as levels or toggles, never as one-cycle pulses.

Regions:

=============== ============================================================
gate            units
=============== ============================================================
``g_lane0..2``  core side of ``tbr_lane`` n
``g_stage``     ``stage_xbar``, ``desc_read``
``g_fill``      core side of ``prefetch``
``g_select``    ``ac_select``, status side of ``host_port``
``g_config``    ``config_core``
=============== ============================================================

In mode ``shift`` every gate is open through its test enable (``scan_en``).

Resets: ``reset_ctrl`` holds one ``reset_sync`` per domain. The internal reset of
domain D is ``rst_D`` (active high, synchronous). The clk_core domain is the hub:
each other domain shares data only with clk_core. For each pair, each side sees
a registered copy of the other's internal reset through ``sync_bit`` as
``*_gone`` and acknowledges it
by sending that synchronised level back. A domain leaves reset only after its raw
reset has been released and every peer has acknowledged its present reset (wait
for every acknowledge low, then every acknowledge high). While a peer is gone, a
unit treats it as absent: it aborts what they share and holds its own side of
each shared pointer at reset, so both sides start again from zero.

================== ========== =================================================
signal             domain     meaning
================== ========== =================================================
``rst_core``       core       clk_core internal reset
``rst_phy``        phy        clk_phy internal reset
``rst_fab``        fab        clk_fab internal reset
``rst_ring``       ring       clk_ring internal reset
``phy_gone``       core       clk_phy is in reset, seen in clk_core
``fab_gone``       core       clk_fab is in reset, seen in clk_core
``ring_gone``      core       clk_ring is in reset, seen in clk_core
``core_gone_phy``  phy        clk_core is in reset, seen in clk_phy
``core_gone_fab``  fab        clk_core is in reset, seen in clk_fab
``core_gone_ring`` ring       clk_core is in reset, seen in clk_ring
================== ========== =================================================

Row and index counters
----------------------

Ring indexes are 16-bit counts (``idx``). The descriptor cache of ACI a holds
ring index i in entry ``i mod 128``. Staging rows are counted per AC by 16-bit
absolute row numbers. Row r of ACI a lies in bank a at address ``r mod 256``. The
fill control gives each MPDU's payload the next ``rows`` row numbers, in ring
order, starting from 0 after reset. ``rows = (address mod 16 + length + 15) / 16``.
Every comparison of two counts is made on their 16-bit difference.

``desc_read`` and ``prefetch`` each compute the first row of every MPDU in the same
way, so the head's first row is known without storing it.

desc_read
---------

Owns the four ``sram_desc`` macros (read port on clk_core, write port from
``prefetch`` on clk_fab) and keeps, for each ACI a, the head descriptor ready.

================== ===== ======== =================================================
signal             dir   width    meaning
================== ===== ======== =================================================
``head_valid``     out   4        head of ACI a is present and unclaimed
``head_desc``      out   4 x 64   head descriptor
``head_idx``       out   4 x 16   its ring index
``head_row``       out   4 x 16   its first row
``head_size``      out   4 x 14   its subframe bytes, ``4 + round_up_4(length + 30)``
``head_delim``     out   4 x 32   its delimiter word
``head_staged``    out   4        its first ``min(rows, 256)`` rows are written
``claim_valid``    in    3        lane n claims
``claim_aci``      in    3 x 2
``claim_idx``      in    3 x 16   the index it decided on
``claim_won``      out   3        same cycle: lane n takes the head
``claimed_idx``    out   4 x 16   next index to claim (head index, valid or not)
``fill_rd_valid``  in    1        prefetch reads a cache entry
``fill_rd_aci``    in    2
``fill_rd_idx``    in    16
``fill_rd_ready``  out   1        request taken this cycle
``fill_rd_done``   out   1        one cycle, data below valid, in request order
``fill_rd_desc``   out   64
``wr_idx``         out   4 x 16   cache written up to this index (synchronised)
``cache_wen``      in    4        write port, clk_fab, from prefetch
``cache_waddr``    in    4 x 7
``cache_wdata``    in    4 x 64
``written_row``    in    4 x 16   rows written into staging, from prefetch
================== ===== ======== =================================================

A claim wins when ``claim_idx`` equals the head's index, the head is valid, and no
other lane with a higher priority claims the same ACI in that cycle. Priority
rotates per ACI, and the winner becomes the lowest on that ACI. A lane claims only
when its status queue has room for the new MPDU, and starts a new PSDU only after
its PHY side has reported the end of the previous one. The head becomes invalid at the end of a winning cycle
and valid again once the next entry has been read. ``claim_won`` is ANDed with
``clk_en``. The cache write pointer crosses from clk_fab as a Gray count
(``wr_gray`` in, 4 x 8) and is extended to ``wr_idx``. ``claimed_idx`` goes back to
clk_fab as Gray (``rd_gray`` out, 4 x 8).

stage_xbar
----------

Owns the four ``sram_stage`` banks, their read registers, the lane-by-bank
crossbar and the write port.

================== ===== ======== =================================================
signal             dir   width    meaning
================== ===== ======== =================================================
``rd_valid``       in    3        lane n asks for one row
``rd_aci``         in    3 x 2
``rd_row``         in    3 x 16   absolute row
``rd_ready``       out   3        request taken this cycle
``rd_data``        out   3 x 64   half row to lane n
``rd_data_valid``  out   3
``rd_data_high``   out   3        0 for bytes 0 to 7 of the row, 1 for 8 to 15
``wr_valid``       in    1        prefetch writes one row
``wr_aci``         in    2
``wr_row``         in    16
``wr_data``        in    128
``wr_ready``       out   1
================== ===== ======== =================================================

A bank serves one read every two cycles, by a rotating lane priority, and takes a
write in a cycle in which it does not read. A lane gets its halves in request
order, low half first. A lane has at most two rows outstanding.

prefetch
--------

Core side (gate ``g_fill``): descriptor fetch decisions, payload burst decisions
and window accounting, the staging writes. Fab side (clk_fab): the AXI4 read
engine, descriptor cache writes and the write half of the payload FIFO.

================== ===== ======== =================================================
signal             dir   width    meaning
================== ===== ======== =================================================
``prod_valid``     in    1        producer update from host_port
``prod_aci``       in    2
``prod_idx``       in    16
``prod_ready``     out   1
``claimed_idx``    in    4 x 16   from desc_read
``wr_idx``         in    4 x 16   from desc_read
``head_row``       in    4 x 16   from desc_read, with ``head_valid``
``hold_valid``     in    3        lane n still needs rows of ``hold_aci``
``hold_aci``       in    3 x 2
``hold_row``       in    3 x 16   first row lane n still needs
``written_row``    out   4 x 16   rows written into staging
``cfg_ring_base``  in    4 x 32
``cfg_ring_size``  in    4 x 4
``restart``        out   1        one cycle: caches and staging emptied after a
                                  clk_fab reset
================== ===== ======== =================================================

It also drives the ``fill_rd_*`` requests of desc_read, the ``wr_*`` port of
stage_xbar, the ``cache_*`` write ports and ``wr_gray``, and all ``axi_`` ports.

Window: the rows of ACI a in use run from the free row to the reserved row. The
free row is the least of the ``hold_row`` of the lanes holding ACI a, ``head_row``
(the first row of ``claimed_idx``, whether or not the head is valid), the
written row and the reserved row. The written row keeps rows whose bursts are
still in flight in use when a lane drops its hold before they arrive. ``head_row`` is taken one cycle late, because a lane's hold starts
in the cycle after its winning claim. A payload burst of k rows is issued only
when ``reserved - free + k <= 256``, and reserves its rows when issued. Bursts
are at most 16 rows, stay within a 256-byte boundary, and are shortened to the
free rows of the window, so a head MPDU longer than the window still streams.
Each descriptor is read once through ``fill_rd`` before its first payload burst,
and its address and length are kept, because its cache entry may be freed by a
claim while a long payload is still streaming in. The rows of an abandoned MPDU
are still fetched and written below the free row, and nobody reads them.
Descriptor bursts fetch at most 16 entries, never past the producer index, never
past the ring's end, and only into free cache entries
(``fetched - claimed_idx <= 128``).

After a reset of clk_core alone the fab side keeps, per ARID, its count of
outstanding beats, holds ``axi_rready`` high and drops exactly those beats. It
takes no new burst request from clk_core until every one of them has arrived.

ac_select
---------

================== ===== ======== =================================================
signal             dir   width    meaning
================== ===== ======== =================================================
``sel_valid``      in    3        lane n asks for an AC (held until ``sel_ack``)
``sel_pref_aci``   in    3 x 2
``sel_pref_level`` in    3
``sel_tid_limit``  in    3 x 3
``sel_ack``        out   3        one cycle; ANDed with clk_en
``sel_granted``    out   3        with sel_ack: an AC is granted
``sel_aci``        out   3 x 2
``sel_null_tid``   out   3 x 3    with sel_ack: the TID for a QoS Null
``head_valid``     in    4        from desc_read
``tid_valid``      in    1        TID update from host_port
``tid_num``        in    3
``tid_bytes``      in    32
``tid_ready``      out   1
``queue_size``     out   8 x 8    Queue Size field of each TID
================== ===== ======== =================================================

host_port
---------

Registers ``hq_upd_`` on the ungated clock and sends TID updates to ac_select and
producer updates to prefetch. Collects status from the lanes
(``sts_valid``, ``sts_data`` 3 x 64, ``sts_ready``) and from the restart logic, and
drives ``hq_sts_``. Holds ``hq_upd_ready`` low until ``RESTART`` has been taken
after a clk_core or clk_fab reset.

tbr_lane
--------

Link n's whole datapath. Clocks ``clk_core`` (gate ``g_laneN``), ``clk_free``,
``clk_phy``. PHY side ports are the ``phyN_`` ports without the prefix
(``rx_valid``, ``tx_data`` and so on). Core side: the ``sel_*``, ``claim_*``,
``head_*``, ``rd_*``, ``hold_*``, ``sts_*`` signals above, ``queue_size``,
``written_row``, and the link's configuration: ``cfg_enable``, ``cfg_aid`` (12),
``cfg_mac`` (48), ``cfg_bssid`` (48), ``cfg_power_max`` (8), ``cfg_power_min`` (8),
``cfg_eht`` (1). Parameter ``PHY_FIFO_DEPTH``.

ring_node and config_core
-------------------------

``ring_node`` (clk_ring) passes and answers packets and holds the registers. It
hands them over to ``config_core`` (clk_core, gate ``g_config``) as a held bus
with a toggle request, which ``config_core`` acknowledges by toggle once it has
copied the bus. The ring holds its next write until the acknowledge.
``config_core`` drives every ``cfg_*`` signal.

Wrappers
--------

=============== ==================================================================
module          contents
=============== ==================================================================
``sram_stage``  one ``fakeram_256x128``: ``clk``, ``ce``, ``we``, ``addr`` (8),
                ``wdata`` (128), ``rdata`` (128), read data the cycle after
``sram_desc``   one ``fakeregfile_128x64``: write port ``wclk``, ``wen``, ``waddr``
                (7), ``wdata`` (64), with ``wmask_in`` tied high; read port ``rclk``,
                ``ren``, ``raddr`` (7), ``rdata`` (64), read data the cycle after
``clock_gate``  ``ICGx1_ASAP7_75t_L`` class cell: ``clk``, ``en``, ``test_en``, ``gclk``
``sync_bit``    two flops, ``clk``, ``d``, ``q``
``reset_sync``  two flops, ``clk``, ``rst_n_raw``, ``rst`` (active high)
=============== ==================================================================
