// Fill control of prefetch on clk_core, deciding bursts, keeping the windows and writing staging.
module prefetch_core (
  input  logic             clk_core,
  input  logic             clk_en,
  output logic             wake,
  input  logic             rst_core,
  input  logic             fab_gone,

  // producer updates from host_port
  input  logic             prod_valid,
  input  logic [1:0]       prod_aci,
  input  logic [15:0]      prod_idx,
  output logic             prod_ready,

  // desc_read
  input  logic [3:0][15:0] claimed_idx,
  input  logic [3:0][15:0] wr_idx,
  input  logic [3:0][15:0] head_row,
  output logic             fill_rd_valid,
  output logic [1:0]       fill_rd_aci,
  output logic [15:0]      fill_rd_idx,
  input  logic             fill_rd_ready,
  input  logic             fill_rd_done,
  input  logic [63:0]      fill_rd_desc,

  // lanes
  input  logic [2:0]       hold_valid,
  input  logic [2:0][1:0]  hold_aci,
  input  logic [2:0][15:0] hold_row,
  output logic [3:0][15:0] written_row,

  // configuration
  input  logic [3:0][31:0] cfg_ring_base,
  input  logic [3:0][3:0]  cfg_ring_size,

  // stage_xbar write port
  output logic             wr_valid,
  output logic [1:0]       wr_aci,
  output logic [15:0]      wr_row,
  output logic [127:0]     wr_data,
  input  logic             wr_ready,

  // burst requests to clk_fab, written on the ungated clock
  output logic             req_valid,
  output logic [39:0]      req_data,
  input  logic             req_ready,

  // payload beats from clk_fab, read on the ungated clock
  input  logic             pay_valid,
  input  logic [129:0]     pay_data,
  output logic             pay_ready,

  output logic             restart
);

  // everything shared with clk_fab starts again from zero after either reset
  logic clear;
  assign clear = rst_core || fab_gone;

  // PER-AC STATE
  logic [3:0][15:0] prod_q;       // producer index
  logic [3:0][15:0] fetched_q;    // descriptors requested
  logic [3:0][15:0] pay_idx_q;    // next MPDU whose payload is started
  logic [3:0][15:0] reserved_q;   // rows reserved
  logic [3:0][15:0] written_q;    // rows written
  logic [3:0]       cur_valid_q;  // an MPDU payload is being fetched
  logic [3:0][27:0] cur_beat_q;   // its next beat address, bits 31:4
  logic [3:0][10:0] left_q;       // its beats still to request

  logic [3:0] work;
  logic       active;

  always_comb begin
    for (int a = 0; a < 4; a++)
      work[a] = prod_q[a] != fetched_q[a] || cur_valid_q[a] || pay_idx_q[a] != wr_idx[a];
  end

  assign active = |work;

  // ISSUE SLOTS
  // Slot s serves descriptors (s even) or payload (s odd) of ACI s/2. Every candidate
  // comes round once in eight cycles, longer than the window and decision pipelines.
  logic [2:0] slot_q;
  logic [1:0] slot_aci;
  logic       slot_payload;

  assign slot_aci     = slot_q[2:1];
  assign slot_payload = slot_q[0];

  // WINDOW ACCOUNTING
  // Rows in use run from the free row up to the reserved row. The free row is the least
  // held row, the head's first row or the written row, whichever is further back. The
  // written row bounds the rows whose bursts are still in flight, which stay in use
  // when a lane drops its hold before they arrive. head_row is the first
  // row of the next unclaimed MPDU even while desc_read refills the head, so it is used
  // whether or not the head is valid. A row ahead of the reserved row frees nothing.
  // The head row is taken one cycle late, which covers the cycle between a claim and
  // the winning lane's hold on the claimed rows.
  function automatic logic [8:0] rows_back(input logic [15:0] distance);
    if (distance[15])
      rows_back = '0;
    else if (distance[14:8] != '0)
      rows_back = 9'd256;
    else
      rows_back = {1'b0, distance[7:0]};
  endfunction

  function automatic logic [8:0] larger(input logic [8:0] x, input logic [8:0] y);
    larger = (x > y) ? x : y;
  endfunction

  logic [1:0]      window_aci;
  logic [2:0][8:0] lane_used_q;
  logic [8:0]      head_used_q;
  logic [8:0]      written_used_q;
  logic [8:0]      pair_low_q;
  logic [8:0]      pair_high_q;
  logic [8:0]      used_q;
  logic [8:0]      space_q;     // rows free in the window
  logic [3:0][15:0] head_row_q;  // head rows of the cycle before

  // started three slots ahead of the payload slot that uses it
  assign window_aci = slot_aci + 2'd2;

  always_ff @(posedge clk_core) begin
    if (active) begin
      head_row_q <= head_row;
      for (int n = 0; n < 3; n++)
        lane_used_q[n] <= (hold_valid[n] && hold_aci[n] == window_aci) ?
                          rows_back(reserved_q[window_aci] - hold_row[n]) : '0;
      head_used_q <= rows_back(reserved_q[window_aci] - head_row_q[window_aci]);
      written_used_q <= rows_back(reserved_q[window_aci] - written_q[window_aci]);
      pair_low_q  <= larger(lane_used_q[0], lane_used_q[1]);
      pair_high_q <= larger(lane_used_q[2], larger(head_used_q, written_used_q));
      used_q      <= larger(pair_low_q, pair_high_q);
      space_q     <= 9'd256 - used_q;
    end
  end

  // DECISION, FIRST STAGE
  function automatic logic [4:0] smaller(input logic [4:0] x, input logic [4:0] y);
    smaller = (x < y) ? x : y;
  endfunction

  logic [4:0] avail;
  logic [4:0] room;
  logic [4:0] block;
  logic [4:0] beats;
  logic [4:0] space;
  logic       start;
  logic [15:0] distance_prod;
  logic [15:0] in_cache;
  logic [15:0] slot_fetched;
  logic [10:0] slot_left;
  logic [3:0]  slot_beat;      // beat within its 256-byte block

  assign slot_fetched = fetched_q[slot_aci];
  assign slot_left    = left_q[slot_aci];
  assign slot_beat    = 4'(cur_beat_q[slot_aci]);

  always_comb begin
    distance_prod = prod_q[slot_aci] - slot_fetched;
    in_cache      = slot_fetched - claimed_idx[slot_aci];
    avail         = (distance_prod[15:4] != '0) ? 5'd16 : 5'(distance_prod[3:0]);
    if (in_cache[15:7] != '0)
      room = 5'd0;
    else if (in_cache[6:0] <= 7'd112)
      room = 5'd16;
    else
      room = 5'(8'd128 - 8'(in_cache[6:0]));
    block = 5'd16 - 5'(slot_fetched[3:0]);
    beats = (slot_left[10:4] != '0) ? 5'd16 : 5'(slot_left[3:0]);
    space = (space_q[8:4] != '0) ? 5'd16 : 5'(space_q[3:0]);
    start = !cur_valid_q[slot_aci] && pay_idx_q[slot_aci] != wr_idx[slot_aci];
  end

  logic       s1_valid_q;
  logic       s1_payload_q;
  logic [1:0] s1_aci_q;
  logic [4:0] s1_count_q;   // descriptors available, or payload beats to the boundary
  logic [4:0] s1_room_q;    // free cache entries, or payload beats left that fit the window
  logic [4:0] s1_block_q;   // descriptors to the 16-entry block end
  logic       s1_ready_q;   // no descriptor burst in flight, or an MPDU in progress
  logic       s1_start_q;   // payload of the next MPDU can start

  always_ff @(posedge clk_core) begin
    if (clear) begin
      slot_q     <= '0;
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= active;
      if (active)
        slot_q <= slot_q + 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (active) begin
      s1_payload_q <= slot_payload;
      s1_aci_q     <= slot_aci;
      s1_block_q   <= block;
      s1_start_q   <= slot_payload && start;
      if (slot_payload) begin
        s1_count_q <= 5'd16 - 5'(slot_beat);
        s1_room_q  <= smaller(beats, space);
        s1_ready_q <= cur_valid_q[slot_aci];
      end else begin
        s1_count_q <= avail;
        s1_room_q  <= room;
        s1_ready_q <= wr_idx[slot_aci] == slot_fetched;
      end
    end
  end

  // DECISION, SECOND STAGE
  logic [4:0]  entries;
  logic [4:0]  burst;
  logic [15:0] entry_mask;
  logic [27:0] desc_beat;
  logic [4:0]  desc_beats;
  logic        go;
  logic [39:0] request;
  logic [15:0] s1_fetched;
  logic [3:0]  s1_ring_size;

  assign s1_fetched   = fetched_q[s1_aci_q];
  assign s1_ring_size = cfg_ring_size[s1_aci_q];

  always_comb begin
    // a ring size outside 4 to 12 is taken as 7
    if (s1_ring_size >= 4'd4 && s1_ring_size <= 4'd12)
      entry_mask = (16'd1 << s1_ring_size) - 1'b1;
    else
      entry_mask = 16'h007F;
    desc_beat = 28'(((cfg_ring_base[s1_aci_q] & ~{13'd0, entry_mask, 3'b111}) |
                     {13'd0, s1_fetched & entry_mask, 3'b000}) >> 4);

    entries    = smaller(smaller(s1_count_q, s1_room_q), s1_block_q);
    desc_beats = (5'(s1_fetched[0]) + entries + 5'd1) >> 1;
    burst      = smaller(s1_count_q, s1_room_q);

    if (s1_payload_q) begin
      go      = s1_ready_q && burst != '0;
      request = {1'b1, s1_aci_q, cur_beat_q[s1_aci_q], 4'(burst - 5'd1), burst};
    end else begin
      go      = s1_ready_q && entries != '0;
      request = {1'b0, s1_aci_q, desc_beat, 4'(desc_beats - 5'd1), entries};
    end
  end

  logic        req_valid_q;
  logic [39:0] req_q;
  logic        fill_valid_q;
  logic        fill_busy_q;
  logic [1:0]  fill_aci_q;

  always_ff @(posedge clk_core) begin
    if (clear)
      req_valid_q <= 1'b0;
    else
      req_valid_q <= s1_valid_q && go;
  end

  always_ff @(posedge clk_core)
    if (s1_valid_q)
      req_q <= request;

  // REQUEST PUSH
  // A request that finds the FIFO full is dropped and decided again on its next slot.
  logic       push;
  logic [1:0] push_aci;
  logic [4:0] push_count;

  assign req_valid  = req_valid_q && clk_en;
  assign req_data   = req_q;
  assign push       = req_valid_q && req_ready;
  assign push_aci   = req_q[38:37];
  assign push_count = req_q[4:0];

  // one push a cycle, so the counts of the pushing AC share one set of adders
  logic [15:0] push_fetched;
  logic [15:0] push_reserved;
  logic [27:0] push_beat;
  logic [10:0] push_left;
  logic [15:0] push_pay_idx;
  logic        push_last;

  assign push_fetched  = fetched_q[push_aci] + 16'(push_count);
  assign push_reserved = reserved_q[push_aci] + 16'(push_count);
  assign push_beat     = cur_beat_q[push_aci] + 28'(push_count);
  assign push_left     = left_q[push_aci] - 11'(push_count);
  assign push_pay_idx  = pay_idx_q[push_aci] + 1'b1;
  assign push_last     = push_left == '0;

  // FILL READS
  logic [10:0] fill_rows;

  assign fill_rows     = 11'((15'(fill_rd_desc[17:14]) + 15'(fill_rd_desc[13:0]) + 15'd15) >> 4);
  assign fill_rd_valid = fill_valid_q;
  assign fill_rd_aci   = fill_aci_q;
  assign fill_rd_idx   = pay_idx_q[fill_aci_q];

  always_ff @(posedge clk_core) begin
    if (clear) begin
      fill_valid_q <= 1'b0;
      fill_busy_q  <= 1'b0;
      fill_aci_q   <= '0;
    end else begin
      if (s1_valid_q && s1_start_q && !cur_valid_q[s1_aci_q] && !fill_valid_q && !fill_busy_q) begin
        fill_valid_q <= 1'b1;
        fill_aci_q   <= s1_aci_q;
      end else if (fill_rd_ready) begin
        fill_valid_q <= 1'b0;
      end
      if (fill_valid_q && fill_rd_ready)
        fill_busy_q <= 1'b1;
      else if (fill_rd_done)
        fill_busy_q <= 1'b0;
    end
  end

  // STAGING WRITES
  logic        stage_take;
  logic [1:0]  stage_aci;
  logic [15:0] stage_next;

  assign stage_aci   = pay_data[129:128];
  assign wr_valid    = pay_valid && clk_en;
  assign wr_aci      = stage_aci;
  assign wr_row      = written_q[stage_aci];
  assign stage_next  = wr_row + 1'b1;
  assign wr_data     = pay_data[127:0];
  assign pay_ready   = wr_ready && clk_en;
  assign stage_take  = pay_valid && wr_ready;
  assign written_row = written_q;

  // PER-AC UPDATES
  assign prod_ready = clk_en && !clear;

  always_ff @(posedge clk_core) begin
    for (int a = 0; a < 4; a++) begin
      if (clear) begin
        prod_q[a]      <= '0;
        fetched_q[a]   <= '0;
        pay_idx_q[a]   <= '0;
        reserved_q[a]  <= '0;
        written_q[a]   <= '0;
        cur_valid_q[a] <= 1'b0;
      end else begin
        if (prod_valid && prod_aci == 2'(a))
          prod_q[a] <= prod_idx;

        if (stage_take && stage_aci == 2'(a))
          written_q[a] <= stage_next;

        if (push && push_aci == 2'(a) && !req_q[39])
          fetched_q[a] <= push_fetched;

        if (push && push_aci == 2'(a) && req_q[39]) begin
          reserved_q[a] <= push_reserved;
          cur_beat_q[a] <= push_beat;
          left_q[a]     <= push_left;
          if (push_last) begin
            cur_valid_q[a] <= 1'b0;
            pay_idx_q[a]   <= push_pay_idx;
          end
        end

        // a zero-length descriptor has no rows and is passed over
        if (fill_rd_done && fill_aci_q == 2'(a)) begin
          cur_beat_q[a]  <= fill_rd_desc[45:18];
          left_q[a]      <= fill_rows;
          cur_valid_q[a] <= fill_rows != '0;
          if (fill_rows == '0)
            pay_idx_q[a] <= fill_rd_idx + 1'b1;
        end
      end
    end
  end

  // RESTART AFTER CLK_FAB RETURNS
  logic fab_gone_q;
  logic restart_q;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      fab_gone_q <= 1'b0;
      restart_q  <= 1'b0;
    end else begin
      fab_gone_q <= fab_gone;
      restart_q  <= fab_gone_q && !fab_gone;
    end
  end

  assign restart = restart_q;

  assign wake = active || s1_valid_q || req_valid_q || fill_valid_q || fill_busy_q ||
                prod_valid || pay_valid || fab_gone || fab_gone_q || restart_q;

endmodule
