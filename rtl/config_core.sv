// clk_core copy of the ring registers, taken on each hand-over from the ring node.
module config_core (
  input  logic               clk_core,       // gated, g_config
  input  logic               clk_free,
  input  logic               rst_core,
  input  logic               ring_gone,
  output logic               wake,

  input  logic               hand_req,       // clk_ring toggle, unsynchronised
  output logic               hand_ack,

  input  logic [2:0]         reg_control,    // held by the ring node while a copy is pending
  input  logic [2:0][11:0]   reg_aid,
  input  logic [2:0][47:0]   reg_mac,
  input  logic [2:0][47:0]   reg_bssid,
  input  logic [2:0][15:0]   reg_power,
  input  logic [2:0]         reg_mode,
  input  logic [3:0][31:0]   reg_ring_base,
  input  logic [3:0][3:0]    reg_ring_size,
  input  logic               reg_written_control,
  input  logic [2:0][6:0]    reg_written_link,
  input  logic [3:0][1:0]    reg_written_ring,

  output logic [2:0]         cfg_enable,
  output logic [2:0][11:0]   cfg_aid,
  output logic [2:0][47:0]   cfg_mac,
  output logic [2:0][47:0]   cfg_bssid,
  output logic [2:0][7:0]    cfg_power_max,
  output logic [2:0][7:0]    cfg_power_min,
  output logic [2:0]         cfg_eht,
  output logic [3:0][31:0]   cfg_ring_base,
  output logic [3:0][3:0]    cfg_ring_size
);

  localparam logic [7:0] POWER_MAX_RESET = 8'h14;
  localparam logic [7:0] POWER_MIN_RESET = 8'hF6;
  localparam logic [3:0] SIZE_DEFAULT    = 4'd7;

  // HAND-OVER
  logic req_sync;
  logic ack_q;
  logic copy;

  sync_bit u_req_sync (
    .clk (clk_free),
    .d   (hand_req),
    .q   (req_sync)
  );

  assign copy = (req_sync != ack_q) && !ring_gone;

  // The copy is not cleared by a clk_core reset, so the configuration is in
  // force as soon as clk_core returns. Only a reset of both domains, as at
  // power-up, loads the reset values directly. The acknowledge returns to zero
  // while the ring is in reset, as the ring's request does.
  always_ff @(posedge clk_core) begin
    if (ring_gone)
      ack_q <= 1'b0;
    else
      ack_q <= req_sync;
  end

  assign wake     = ring_gone ? ack_q : (req_sync != ack_q);
  assign hand_ack = ack_q;

  // FIELDS
  logic [2:0][7:0] power_max;
  logic [2:0][7:0] power_min;
  logic [3:0][3:0] ring_size;

  for (genvar n = 0; n < 3; n++) begin : g_link
    assign power_max[n] = reg_power[n][7:0];
    assign power_min[n] = reg_power[n][15:8];
  end

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      if (reg_ring_size[a] >= 4'd4 && reg_ring_size[a] <= 4'd12)
        ring_size[a] = reg_ring_size[a];
      else
        ring_size[a] = SIZE_DEFAULT;
    end
  end

  // CONFIGURATION COPY
  // A register not written since the last ring reset keeps the value held here.
  logic power_on;

  assign power_on = rst_core && ring_gone;

  always_ff @(posedge clk_core) begin
    if (power_on)
      cfg_enable <= '0;
    else if (copy && reg_written_control)
      cfg_enable <= reg_control;
  end

  for (genvar n = 0; n < 3; n++) begin : g_link_copy
    always_ff @(posedge clk_core) begin
      if (power_on) begin
        cfg_aid[n]       <= '0;
        cfg_mac[n]       <= '0;
        cfg_bssid[n]     <= '0;
        cfg_power_max[n] <= POWER_MAX_RESET;
        cfg_power_min[n] <= POWER_MIN_RESET;
        cfg_eht[n]       <= 1'b0;
      end else if (copy) begin
        if (reg_written_link[n][0])
          cfg_aid[n] <= reg_aid[n];
        if (reg_written_link[n][1])
          cfg_mac[n][31:0] <= reg_mac[n][31:0];
        if (reg_written_link[n][2])
          cfg_mac[n][47:32] <= reg_mac[n][47:32];
        if (reg_written_link[n][3])
          cfg_bssid[n][31:0] <= reg_bssid[n][31:0];
        if (reg_written_link[n][4])
          cfg_bssid[n][47:32] <= reg_bssid[n][47:32];
        if (reg_written_link[n][5]) begin
          cfg_power_max[n] <= power_max[n];
          cfg_power_min[n] <= power_min[n];
        end
        if (reg_written_link[n][6])
          cfg_eht[n] <= reg_mode[n];
      end
    end
  end

  for (genvar a = 0; a < 4; a++) begin : g_ring_copy
    always_ff @(posedge clk_core) begin
      if (power_on) begin
        cfg_ring_base[a] <= '0;
        cfg_ring_size[a] <= SIZE_DEFAULT;
      end else if (copy) begin
        if (reg_written_ring[a][0])
          cfg_ring_base[a] <= reg_ring_base[a];
        if (reg_written_ring[a][1])
          cfg_ring_size[a] <= ring_size[a];
      end
    end
  end

endmodule
