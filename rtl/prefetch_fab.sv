// AXI4 read engine of prefetch on clk_fab, filling the descriptor caches and the payload FIFO.
module prefetch_fab (
  input  logic             clk_fab,
  input  logic             rst_fab,
  input  logic             core_gone_fab,

  // burst requests from the core side
  input  logic             req_valid,
  input  logic [39:0]      req_data,
  output logic             req_ready,

  // payload beats to the core side
  output logic             pay_valid,
  output logic [129:0]     pay_data,
  input  logic             pay_ready,

  // descriptor cache write ports
  output logic [3:0]       cache_wen,
  output logic [3:0][6:0]  cache_waddr,
  output logic [3:0][63:0] cache_wdata,
  output logic [3:0][7:0]  wr_gray,

  // AXI4 read master
  output logic             axi_arvalid,
  input  logic             axi_arready,
  output logic [31:0]      axi_araddr,
  output logic [7:0]       axi_arlen,
  output logic [2:0]       axi_arsize,
  output logic [1:0]       axi_arburst,
  output logic [3:0]       axi_arid,
  input  logic             axi_rvalid,
  output logic             axi_rready,
  input  logic [127:0]     axi_rdata,
  input  logic [1:0]       axi_rresp,
  input  logic             axi_rlast,
  input  logic [3:0]       axi_rid
);

  // the caches and the payload FIFO restart with the core side
  logic clear;
  assign clear = rst_fab || core_gone_fab;

  // READ ADDRESS
  logic        arvalid_q;
  logic [27:0] arbeat_q;     // address bits 31:4
  logic [3:0]  arlen_q;
  logic [2:0]  arsel_q;      // kind and ACI
  logic        ar_stale_q;   // issued for a clk_core that has since gone
  logic        core_back_q;  // clk_core present and no stale beat owed
  logic        ar_load;
  logic        ar_done;
  logic [4:0]  ar_beats;

  assign req_ready = core_back_q && (!arvalid_q || axi_arready);
  assign ar_load   = req_valid && req_ready;
  assign ar_done   = arvalid_q && axi_arready;
  assign ar_beats  = 5'(arlen_q) + 5'd1;

  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      arvalid_q  <= 1'b0;
      ar_stale_q <= 1'b0;
    end else begin
      if (ar_load)
        arvalid_q <= 1'b1;
      else if (axi_arready)
        arvalid_q <= 1'b0;
      ar_stale_q <= !ar_load && (ar_stale_q || core_gone_fab);
    end
  end

  always_ff @(posedge clk_fab) begin
    if (ar_load) begin
      arsel_q  <= req_data[39:37];
      arbeat_q <= req_data[36:9];
      arlen_q  <= req_data[8:5];
    end
  end

  assign axi_arvalid = arvalid_q;
  assign axi_araddr  = {arbeat_q, 4'd0};
  assign axi_arlen   = {4'd0, arlen_q};
  assign axi_arsize  = 3'd4;
  assign axi_arburst = 2'd1;
  assign axi_arid    = {arsel_q[2], 1'b0, arsel_q[1:0]};

  // The counts take an issued burst one cycle after its handshake, so that axi_arready
  // only drives the address register and the FIFO pop. No beat of the burst can be
  // counted off before then.
  logic       issued_q;
  logic [2:0] issued_sel_q;
  logic [4:0] issued_beats_q;
  logic       issued_stale_q;

  always_ff @(posedge clk_fab) begin
    if (rst_fab)
      issued_q <= 1'b0;
    else
      issued_q <= ar_done;
  end

  always_ff @(posedge clk_fab) begin
    if (ar_done) begin
      issued_sel_q   <= arsel_q;
      issued_beats_q <= ar_beats;
      issued_stale_q <= ar_stale_q || core_gone_fab;
    end
  end

  // READ DATA BUFFER
  // Two entries behind a registered rready, so that beats stream at one per cycle.
  logic [1:0][130:0] beat_q;
  logic [1:0]        count_q;
  logic              first_q;
  logic              rready_q;
  logic              beat_push;
  logic              beat_pop;
  logic [1:0]        count_next;
  logic [130:0]      head;
  logic [2:0]        head_sel;

  assign beat_push  = axi_rvalid && rready_q;
  assign count_next = count_q + 2'(beat_push) - 2'(beat_pop);
  assign head       = beat_q[first_q];
  assign head_sel   = head[130:128];

  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      count_q  <= '0;
      first_q  <= 1'b0;
      rready_q <= 1'b0;
    end else begin
      count_q  <= count_next;
      first_q  <= first_q ^ beat_pop;
      rready_q <= !count_next[1];
    end
  end

  always_ff @(posedge clk_fab)
    if (beat_push)
      beat_q[first_q ^ count_q[0]] <= {axi_rid[3], axi_rid[1:0], axi_rdata};

  assign axi_rready = rready_q;

  // OUTSTANDING BEATS PER ARID
  // When clk_core goes, every beat still owed is marked stale and dropped on arrival.
  // Bursts of one ID return in order, so the stale beats are exactly the first ones.
  // The counts are cleared only by a clk_fab reset, which the fabric shares.
  logic [7:0] stale_any;
  logic       drop;

  for (genvar id = 0; id < 8; id++) begin : g_count
    localparam int W = (id >= 4) ? 11 : 6;

    logic [W-1:0] owed_q;
    logic [W-1:0] stale_q;
    logic [W-1:0] owed_next;
    logic         issue;
    logic         arrive;

    assign issue     = issued_q && issued_sel_q == 3'(id);
    assign arrive    = beat_pop && head_sel == 3'(id);
    assign owed_next = owed_q + (issue ? W'(issued_beats_q) : '0) - W'(arrive);

    always_ff @(posedge clk_fab) begin
      if (rst_fab) begin
        owed_q  <= '0;
        stale_q <= '0;
      end else begin
        owed_q <= owed_next;
        if (core_gone_fab)
          stale_q <= owed_next;
        else
          stale_q <= stale_q + ((issue && issued_stale_q) ? W'(issued_beats_q) : '0) - W'(arrive && drop);
      end
    end

    assign stale_any[id] = stale_q != '0;
  end

  assign drop = core_gone_fab || stale_any[head_sel];

  // CLK_CORE PRESENT AGAIN
  // New bursts wait until every beat owed to the clk_core that went has been dropped,
  // so that stale and new beats of one ID never add up beyond the specified counts.
  always_ff @(posedge clk_fab) begin
    if (rst_fab)
      core_back_q <= 1'b0;
    else
      core_back_q <= !core_gone_fab && !(arvalid_q && ar_stale_q) &&
                     !(issued_q && issued_stale_q) && stale_any == '0;
  end

  // BEAT HANDLING
  logic [3:0][4:0] remaining_q;   // descriptors still to come per ACI
  logic [3:0][7:0] count_wr_q;    // descriptors written per ACI
  logic [3:0][7:0] gray_q;
  logic            busy;
  logic            payload;
  logic [1:0]      aci;
  logic            high_half;
  logic            last_entry;
  logic            desc_write;
  logic [6:0]      count_head;    // cache entry for the ACI of the head beat

  assign busy       = count_q != '0;
  assign payload    = head_sel[2];
  assign aci        = head_sel[1:0];
  assign count_head = 7'(count_wr_q[aci]);
  assign high_half  = count_head[0];
  assign last_entry = remaining_q[aci] == 5'd1;
  assign desc_write = busy && !drop && !payload;

  assign pay_valid = busy && !drop && payload;
  assign pay_data  = head[129:0];

  // a beat holds two descriptors, written one per cycle
  assign beat_pop = busy && (drop || (payload ? pay_ready : (high_half || last_entry)));

  always_ff @(posedge clk_fab) begin
    if (clear) begin
      remaining_q <= '0;
      count_wr_q  <= '0;
      gray_q      <= '0;
    end else begin
      for (int a = 0; a < 4; a++) begin
        gray_q[a] <= count_wr_q[a] ^ (count_wr_q[a] >> 1);
        if (ar_load && !req_data[39] && req_data[38:37] == 2'(a))
          remaining_q[a] <= req_data[4:0];
        else if (desc_write && aci == 2'(a))
          remaining_q[a] <= remaining_q[a] - 1'b1;
        if (desc_write && aci == 2'(a))
          count_wr_q[a] <= count_wr_q[a] + 1'b1;
      end
    end
  end

  // The macro takes the entry at the end of the cycle, and the Gray pointer follows
  // one cycle later, so the entry is always written before clk_core can see it.
  for (genvar a = 0; a < 4; a++) begin : g_cache
    assign cache_wen[a]   = desc_write && aci == 2'(a);
    assign cache_waddr[a] = count_head;
    assign cache_wdata[a] = high_half ? head[127:64] : head[63:0];
  end

  assign wr_gray = gray_q;

endmodule
