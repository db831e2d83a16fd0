// Read side of the four descriptor caches, with the head of each AC, claims and prefetch reads.
module desc_read (
  input  logic             clk_core,
  input  logic             clk_free,
  input  logic             clk_en,
  output logic             wake,
  input  logic             rst_core,
  input  logic             fab_gone,
  input  logic             clk_fab,

  // head of each AC
  output logic [3:0]       head_valid,
  output logic [3:0][63:0] head_desc,
  output logic [3:0][15:0] head_idx,
  output logic [3:0][15:0] head_row,
  output logic [3:0][13:0] head_size,
  output logic [3:0][31:0] head_delim,
  output logic [3:0]       head_staged,

  // claims from the lanes
  input  logic [2:0]       claim_valid,
  input  logic [2:0][1:0]  claim_aci,
  input  logic [2:0][15:0] claim_idx,
  output logic [2:0]       claim_won,
  output logic [3:0][15:0] claimed_idx,

  // entry reads for prefetch
  input  logic             fill_rd_valid,
  input  logic [1:0]       fill_rd_aci,
  input  logic [15:0]      fill_rd_idx,
  output logic             fill_rd_ready,
  output logic             fill_rd_done,
  output logic [63:0]      fill_rd_desc,

  // cache write side, clk_fab
  input  logic [3:0]       cache_wen,
  input  logic [3:0][6:0]  cache_waddr,
  input  logic [3:0][63:0] cache_wdata,
  input  logic [3:0][7:0]  wr_gray,
  output logic [3:0][15:0] wr_idx,
  output logic [3:0]       cached,         // an unclaimed descriptor is in the cache

  input  logic [3:0][15:0] written_row
);

  // caches are emptied by either reset, so both sides restart from zero
  logic clear;
  assign clear = rst_core || fab_gone;

  // DELIMITER CRC
  function automatic logic [7:0] delim_crc(input logic [15:0] d);
    logic [7:0] c;
    logic       feedback;
    c = 8'hFF;
    for (int i = 0; i < 16; i++) begin
      feedback = c[7] ^ d[i];
      c = {c[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    c = ~c;
    for (int i = 0; i < 8; i++)
      delim_crc[i] = c[7-i];
  endfunction

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    for (int i = 0; i < 8; i++)
      gray_to_binary[i] = ^(gray >> i);
  endfunction

  // SHARED CONTROL
  logic [3:0]       refill;
  logic [3:0]       busy;
  logic [3:0][63:0] rdata;
  logic             fill_take;
  logic [3:0][2:0]  win;

  // Head refills go first. A prefetch read waits only for a refill of its own cache.
  assign fill_rd_ready = clk_en && !clear && !refill[fill_rd_aci];
  assign fill_take     = fill_rd_valid && fill_rd_ready;

  assign claim_won = (win[0] | win[1] | win[2] | win[3]) & {3{clk_en && !clear}};

  // PER-AC HEAD
  for (genvar a = 0; a < 4; a++) begin : g_aci
    logic        valid_q;
    logic [63:0] desc_q;
    logic [15:0] claimed_q;
    logic [15:0] row_q;
    logic [10:0] rows_q;       // rows of the head payload
    logic [13:0] mpdu_len_q;   // header, payload and FCS
    logic [13:0] size_q;
    logic [7:0]  crc_q;
    logic        load_q;       // refill, macro data arrives
    logic        calc_q;       // refill, lengths and rows
    logic        finish_q;     // refill, delimiter and size
    logic [15:0] gap_q;        // written_row minus head row
    logic        staged_q;
    logic [15:0] wr_idx_q;
    logic [1:0]  turn_q;

    // write pointer from clk_fab
    logic [7:0] gray_sync;
    logic [7:0] gray_bin;

    sync_bus #(.WIDTH(8)) u_sync (
      .clk (clk_free),
      .d   (wr_gray[a]),
      .q   (gray_sync)
    );

    assign gray_bin = gray_to_binary(gray_sync);

    // macro read port
    logic       ren;
    logic [6:0] raddr;

    assign refill[a] = !valid_q && !load_q && !calc_q && !finish_q && wr_idx_q != claimed_q;
    assign ren       = refill[a] || (fill_take && fill_rd_aci == 2'(a));
    assign raddr     = refill[a] ? claimed_q[6:0] : fill_rd_idx[6:0];

    sram_desc u_cache (
      .wclk  (clk_fab),
      .wen   (cache_wen[a]),
      .waddr (cache_waddr[a]),
      .wdata (cache_wdata[a]),
      .rclk  (clk_core),
      .ren   (ren),
      .raddr (raddr),
      .rdata (rdata[a])
    );

    // claims
    logic [2:0] want;
    logic [1:0] turn_next;
    logic       taken;

    // A claim counts only for the head index it names. Every lane is compared with every
    // head in parallel, so no index mux sits in the same-cycle claim path.
    for (genvar n = 0; n < 3; n++) begin : g_want
      assign want[n] = claim_valid[n] && claim_aci[n] == 2'(a) && valid_q && claim_idx[n] == claimed_q;
    end

    round_robin_pick #(.N(3)) u_pick (
      .request (want),
      .first   (turn_q),
      .grant   (win[a]),
      .after   (turn_next)
    );

    assign taken = |win[a];

    // head pipeline
    logic [10:0] rows;
    logic [15:0] delim_field;
    logic [8:0]  need;
    logic        staged_update;

    assign rows          = 11'((15'(desc_q[17:14]) + 15'(desc_q[13:0]) + 15'd15) >> 4);
    assign delim_field   = {mpdu_len_q[11:0], mpdu_len_q[13:12], 2'b00};
    assign need          = (rows_q[10:8] != '0) ? 9'd256 : 9'(rows_q[7:0]);
    assign staged_update = load_q || calc_q || finish_q || (valid_q && !staged_q);

    always_ff @(posedge clk_core) begin
      if (clear) begin
        valid_q   <= 1'b0;
        claimed_q <= '0;
        row_q     <= '0;
        load_q    <= 1'b0;
        calc_q    <= 1'b0;
        finish_q  <= 1'b0;
        staged_q  <= 1'b0;
        wr_idx_q  <= '0;
        turn_q    <= '0;
      end else begin
        load_q   <= refill[a];
        calc_q   <= load_q;
        finish_q <= calc_q;

        if (finish_q)
          valid_q <= 1'b1;
        else if (taken)
          valid_q <= 1'b0;

        if (taken) begin
          claimed_q <= claimed_q + 1'b1;
          row_q     <= row_q + 16'(rows_q);
          turn_q    <= turn_next;
        end

        if (staged_update)
          staged_q <= !gap_q[15] && gap_q[14:0] >= 15'(need);

        // the count only moves forward, so a lower low byte means it wrapped
        wr_idx_q[7:0] <= gray_bin;
        if (gray_bin < wr_idx_q[7:0])
          wr_idx_q[15:8] <= wr_idx_q[15:8] + 1'b1;
      end
    end

    // head data registers need no reset, valid_q qualifies them
    always_ff @(posedge clk_core) begin
      if (load_q)
        desc_q <= rdata[a];
      if (calc_q) begin
        rows_q     <= rows;
        mpdu_len_q <= desc_q[13:0] + 14'd30;
      end
      if (finish_q) begin
        size_q <= (mpdu_len_q + 14'd7) & ~14'd3;
        crc_q  <= delim_crc(delim_field);
      end
      if (staged_update)
        gap_q <= written_row[a] - row_q;
    end

    assign busy[a]        = refill[a] || load_q || calc_q || finish_q || (valid_q && !staged_q) ||
                            gray_sync != (wr_idx_q[7:0] ^ (wr_idx_q[7:0] >> 1));
    assign head_valid[a]  = valid_q;
    assign head_desc[a]   = desc_q;
    assign head_idx[a]    = claimed_q;
    assign head_row[a]    = row_q;
    assign head_size[a]   = size_q;
    assign head_delim[a]  = {8'h4E, crc_q, delim_field};
    assign head_staged[a] = staged_q && valid_q;
    assign claimed_idx[a] = claimed_q;
    assign wr_idx[a]      = wr_idx_q;
    assign cached[a]      = wr_idx_q != claimed_q;
  end

  // PREFETCH READS
  logic        fill_load_q;
  logic [1:0]  fill_aci_q;
  logic        fill_done_q;
  logic [63:0] fill_desc_q;

  always_ff @(posedge clk_core) begin
    if (clear) begin
      fill_load_q <= 1'b0;
      fill_done_q <= 1'b0;
    end else begin
      fill_load_q <= fill_take;
      fill_done_q <= fill_load_q;
    end
  end

  always_ff @(posedge clk_core) begin
    if (fill_take)
      fill_aci_q <= fill_rd_aci;
    if (fill_load_q)
      fill_desc_q <= rdata[fill_aci_q];
  end

  assign fill_rd_done = fill_done_q;
  assign fill_rd_desc = fill_desc_q;

  assign wake = fab_gone || |claim_valid || fill_rd_valid || fill_load_q || fill_done_q || |busy;

endmodule
