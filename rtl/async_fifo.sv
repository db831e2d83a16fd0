// Dual-clock FIFO of flops with Gray-coded occupancy counts, of any depth.
module async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 16
) (
  input  logic             wclk,
  input  logic             wrst,      // write side reset, or the read side gone
  input  logic             wvalid,
  output logic             wready,
  input  logic [WIDTH-1:0] wdata,

  input  logic             rclk,
  input  logic             rrst,      // read side reset, or the write side gone
  output logic             rvalid,
  input  logic             rready,
  output logic [WIDTH-1:0] rdata,

  output logic [$clog2(DEPTH+1)-1:0] wlevel,
  output logic [$clog2(DEPTH+1)-1:0] rlevel
);

  // Counts run modulo twice the depth rounded up to a power of two, and each
  // count's top bit is held once, in its Gray register (a count and its Gray
  // code share their top bit), so that no register repeats another. At a
  // power-of-two depth the addresses are the counts' low bits. At any other
  // depth those bits would run past the memory, so the addresses are
  // registers of their own that wrap at DEPTH.
  localparam int AW   = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int CW   = AW + 1;
  localparam bit POW2 = (DEPTH == (1 << AW));

  logic [WIDTH-1:0] mem_q [DEPTH];
  logic [CW-1:0]    wgray_q;
  logic [CW-1:0]    rgray_q;
  logic [AW-1:0]    waddr;
  logic [AW-1:0]    raddr;

  // WRITE SIDE
  logic [AW-1:0] wcount_q;     // low bits of the write count
  logic [CW-1:0] wcount;
  logic [CW-1:0] wnext;
  logic [CW-1:0] rgray_w;
  logic [CW-1:0] rcount_w;
  logic [CW-1:0] wused;
  logic          wpush;

  sync_bus #(.WIDTH(CW)) u_rgray_sync (
    .clk (wclk),
    .d   (rgray_q),
    .q   (rgray_w)
  );

  always_comb begin
    rcount_w[CW-1] = rgray_w[CW-1];
    for (int i = CW - 2; i >= 0; i--)
      rcount_w[i] = rcount_w[i+1] ^ rgray_w[i];
  end

  assign wcount = {wgray_q[CW-1], wcount_q};
  assign wnext  = wcount + 1'b1;
  assign wused  = wcount - rcount_w;
  assign wready = !wrst && (wused < CW'(DEPTH));
  assign wpush  = wvalid && wready;
  assign wlevel = wused[$clog2(DEPTH+1)-1:0];

  always_ff @(posedge wclk) begin
    if (wrst) begin
      wcount_q <= '0;
      wgray_q  <= '0;
    end else if (wpush) begin
      wcount_q <= wnext[AW-1:0];
      wgray_q  <= wnext ^ (wnext >> 1);
    end
  end

  always_ff @(posedge wclk)
    if (wpush)
      mem_q[waddr] <= wdata;

  // READ SIDE
  logic [AW-1:0] rcount_q;     // low bits of the read count
  logic [CW-1:0] rcount;
  logic [CW-1:0] rnext;
  logic [CW-1:0] wgray_r;
  logic [CW-1:0] wcount_r;
  logic [CW-1:0] rused;

  sync_bus #(.WIDTH(CW)) u_wgray_sync (
    .clk (rclk),
    .d   (wgray_q),
    .q   (wgray_r)
  );

  always_comb begin
    wcount_r[CW-1] = wgray_r[CW-1];
    for (int i = CW - 2; i >= 0; i--)
      wcount_r[i] = wcount_r[i+1] ^ wgray_r[i];
  end

  assign rcount = {rgray_q[CW-1], rcount_q};
  assign rnext  = rcount + 1'b1;
  assign rused  = wcount_r - rcount;
  assign rvalid = !rrst && (rused != '0);
  assign rdata  = mem_q[raddr];
  assign rlevel = rused[$clog2(DEPTH+1)-1:0];

  always_ff @(posedge rclk) begin
    if (rrst) begin
      rcount_q <= '0;
      rgray_q  <= '0;
    end else if (rvalid && rready) begin
      rcount_q <= rnext[AW-1:0];
      rgray_q  <= rnext ^ (rnext >> 1);
    end
  end

  // ADDRESSES
  if (POW2) begin : g_count_address
    assign waddr = wcount_q;
    assign raddr = rcount_q;
  end else begin : g_wrap_address
    logic [AW-1:0] waddr_q;
    logic [AW-1:0] raddr_q;

    always_ff @(posedge wclk) begin
      if (wrst)
        waddr_q <= '0;
      else if (wpush)
        waddr_q <= (waddr_q == AW'(DEPTH - 1)) ? '0 : waddr_q + 1'b1;
    end

    always_ff @(posedge rclk) begin
      if (rrst)
        raddr_q <= '0;
      else if (rvalid && rready)
        raddr_q <= (raddr_q == AW'(DEPTH - 1)) ? '0 : raddr_q + 1'b1;
    end

    assign waddr = waddr_q;
    assign raddr = raddr_q;
  end

endmodule
