// Register ring node 5: packet pass-through, register file and hand-over to clk_core.
module ring_node (
  input  logic               clk,
  input  logic               rst,
  input  logic               core_gone,      // clk_core in reset, seen on clk_ring

  input  logic               ring_in_valid,
  output logic               ring_in_ready,
  input  logic [15:0]        ring_in_data,
  output logic               ring_out_valid,
  input  logic               ring_out_ready,
  output logic [15:0]        ring_out_data,

  output logic               hand_req,       // toggles when the held registers are to be copied
  input  logic               hand_ack,       // clk_core toggle, unsynchronised

  output logic [2:0]         reg_control,
  output logic [2:0][11:0]   reg_aid,
  output logic [2:0][47:0]   reg_mac,
  output logic [2:0][47:0]   reg_bssid,
  output logic [2:0][15:0]   reg_power,
  output logic [2:0]         reg_mode,
  output logic [3:0][31:0]   reg_ring_base,
  output logic [3:0][3:0]    reg_ring_size,
  output logic               reg_written_control,   // written since the last ring reset
  output logic [2:0][6:0]    reg_written_link,      // by address bits 2:0
  output logic [3:0][1:0]    reg_written_ring       // base, size
);

  localparam logic [3:0]  NODE      = 4'd5;
  localparam logic [3:0]  CMD_READ  = 4'd1;
  localparam logic [3:0]  CMD_WRITE = 4'd2;
  localparam logic [3:0]  CMD_RDATA = 4'd3;
  localparam logic [3:0]  CMD_WDATA = 4'd4;
  localparam logic [31:0] ID_VALUE  = 32'h5442_5231;
  localparam logic [15:0] POWER_RESET = 16'hF614;
  localparam logic [3:0]  SIZE_RESET  = 4'd7;

  // INPUT PACKET
  logic [2:0][15:0] in_q;
  logic [1:0]       in_count_q;
  logic             in_ready_q;
  logic             in_full;
  logic             in_take;

  assign in_full = (in_count_q == 2'd3);
  assign in_take = ring_in_valid && in_ready_q;

  // DECODE
  logic [3:0]  command;
  logic [7:0]  address;
  logic        request;
  logic        write;
  logic [31:0] write_data;
  logic [2:0]  link_hit;
  logic [3:0]  aci_hit;

  assign command    = in_q[0][15:12];
  assign address    = in_q[0][7:0];
  assign request    = (in_q[0][11:8] == NODE) && (command == CMD_READ || command == CMD_WRITE);
  assign write      = request && (command == CMD_WRITE);
  assign write_data = {in_q[2], in_q[1]};

  always_comb begin
    for (int n = 0; n < 3; n++)
      link_hit[n] = (address[7:3] == 5'(2 + n)) && (address[2:0] != 3'd7);
    for (int a = 0; a < 4; a++)
      aci_hit[a] = (address[7:3] == 5'd6) && (address[2:1] == 2'(a));
  end

  // HAND-OVER HANDSHAKE
  logic ack_sync;
  logic req_q;
  logic sync_needed_q;   // held registers changed since the last copy
  logic wait_q;          // write applied, its response waits for the copy
  logic pending;
  logic apply_write;
  logic write_done;
  logic start_copy;

  sync_bit u_ack_sync (
    .clk (clk),
    .d   (hand_ack),
    .q   (ack_sync)
  );

  assign pending     = (req_q != ack_sync);
  assign apply_write = in_full && write && !wait_q && !pending;
  assign write_done  = wait_q && (core_gone || (!pending && !sync_needed_q));
  assign start_copy  = !pending && sync_needed_q && !apply_write;

  // The held registers change only while no copy is pending, and the request
  // toggles at least one cycle after they changed, so the clk_core side never
  // samples a moving bus. The clk_core copy keeps running through a clk_core
  // reset, so the handshake carries on and only a write's answer stops waiting.
  always_ff @(posedge clk) begin
    if (rst) begin
      req_q         <= 1'b0;
      sync_needed_q <= 1'b1;
    end else if (apply_write) begin
      sync_needed_q <= 1'b1;
    end else if (start_copy) begin
      req_q         <= !req_q;
      sync_needed_q <= 1'b0;
    end
  end

  // REGISTER FILE
  logic [2:0]       control_q;
  logic [2:0][11:0] aid_q;
  logic [2:0][31:0] mac_lo_q;
  logic [2:0][15:0] mac_hi_q;
  logic [2:0][31:0] bssid_lo_q;
  logic [2:0][15:0] bssid_hi_q;
  logic [2:0][15:0] power_q;
  logic [2:0]       mode_q;
  logic [3:0][31:0] base_q;
  logic [3:0][3:0]  size_q;

  always_ff @(posedge clk) begin
    if (rst)
      control_q <= '0;
    else if (apply_write && address == 8'h01)
      control_q <= write_data[2:0];
  end

  for (genvar n = 0; n < 3; n++) begin : g_link
    logic hit;

    assign hit = apply_write && link_hit[n];

    always_ff @(posedge clk) begin
      if (rst) begin
        aid_q[n]      <= '0;
        mac_lo_q[n]   <= '0;
        mac_hi_q[n]   <= '0;
        bssid_lo_q[n] <= '0;
        bssid_hi_q[n] <= '0;
        power_q[n]    <= POWER_RESET;
        mode_q[n]     <= 1'b0;
      end else if (hit) begin
        case (address[2:0])
          3'd0: aid_q[n]      <= write_data[11:0];
          3'd1: mac_lo_q[n]   <= write_data;
          3'd2: mac_hi_q[n]   <= write_data[15:0];
          3'd3: bssid_lo_q[n] <= write_data;
          3'd4: bssid_hi_q[n] <= write_data[15:0];
          3'd5: power_q[n]    <= write_data[15:0];
          default: mode_q[n]  <= write_data[0];
        endcase
      end
    end

    assign reg_mac[n]   = {mac_hi_q[n], mac_lo_q[n]};
    assign reg_bssid[n] = {bssid_hi_q[n], bssid_lo_q[n]};
  end

  for (genvar a = 0; a < 4; a++) begin : g_aci
    always_ff @(posedge clk) begin
      if (rst) begin
        base_q[a] <= '0;
        size_q[a] <= SIZE_RESET;
      end else if (apply_write && aci_hit[a]) begin
        if (address[0])
          size_q[a] <= write_data[3:0];
        else
          base_q[a] <= write_data;
      end
    end
  end

  // WRITTEN FLAGS
  // The clk_core side copies only registers written since the last ring reset, so a
  // ring reset alone leaves the configuration in force until the host writes again.
  logic            written_control_q;
  logic [2:0][6:0] written_link_q;
  logic [3:0][1:0] written_ring_q;

  always_ff @(posedge clk) begin
    if (rst)
      written_control_q <= 1'b0;
    else if (apply_write && address == 8'h01)
      written_control_q <= 1'b1;
  end

  for (genvar n = 0; n < 3; n++) begin : g_link_written
    always_ff @(posedge clk) begin
      if (rst)
        written_link_q[n] <= '0;
      else if (apply_write && link_hit[n])
        written_link_q[n] <= written_link_q[n] | (7'd1 << address[2:0]);
    end
  end

  for (genvar a = 0; a < 4; a++) begin : g_aci_written
    always_ff @(posedge clk) begin
      if (rst)
        written_ring_q[a] <= '0;
      else if (apply_write && aci_hit[a])
        written_ring_q[a] <= written_ring_q[a] | (address[0] ? 2'b10 : 2'b01);
    end
  end

  // READ BACK
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (address == 8'h00)
      read_data = ID_VALUE;
    if (address == 8'h01)
      read_data[2:0] = control_q;
    if (address == 8'h02)
      read_data[0] = !core_gone;
    for (int n = 0; n < 3; n++) begin
      if (link_hit[n]) begin
        case (address[2:0])
          3'd0: read_data[11:0] = aid_q[n];
          3'd1: read_data       = mac_lo_q[n];
          3'd2: read_data[15:0] = mac_hi_q[n];
          3'd3: read_data       = bssid_lo_q[n];
          3'd4: read_data[15:0] = bssid_hi_q[n];
          3'd5: read_data[15:0] = power_q[n];
          default: read_data[0] = mode_q[n];
        endcase
      end
    end
    for (int a = 0; a < 4; a++) begin
      if (aci_hit[a] && !address[0])
        read_data = base_q[a];
      if (aci_hit[a] && address[0])
        read_data[3:0] = size_q[a];
    end
  end

  // OUTPUT PACKET
  logic [2:0][15:0] out_q;
  logic [2:0]       out_valid_q;   // one bit per flit still to leave
  logic             out_take;
  logic             out_free;
  logic             transfer;
  logic [2:0][15:0] response;

  assign out_take = out_valid_q[0] && ring_out_ready;
  assign out_free = !out_valid_q[0] || (out_take && !out_valid_q[1]);
  assign transfer = in_full && out_free && (!write || write_done);

  always_comb begin
    if (request) begin
      response[0] = {(write ? CMD_WDATA : CMD_RDATA), in_q[0][11:0]};
      response[1] = read_data[15:0];
      response[2] = read_data[31:16];
    end else begin
      response = in_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      wait_q <= 1'b0;
    else if (transfer)
      wait_q <= 1'b0;
    else if (apply_write)
      wait_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_count_q <= '0;
      in_ready_q <= 1'b0;
    end else if (transfer) begin
      in_count_q <= '0;
      in_ready_q <= 1'b1;
    end else if (in_take) begin
      in_count_q <= in_count_q + 1'b1;
      in_ready_q <= (in_count_q != 2'd2);
    end else begin
      in_ready_q <= !in_full;
    end
  end

  always_ff @(posedge clk)
    if (in_take)
      in_q[in_count_q] <= ring_in_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= '0;
    end else if (transfer) begin
      out_valid_q <= 3'b111;
    end else if (out_take) begin
      out_valid_q <= {1'b0, out_valid_q[2:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (transfer)
      out_q <= response;
    else if (out_take)
      out_q[1:0] <= out_q[2:1];
  end

  // The port registers clear one cycle into a reset, so the reset masks them.
  assign ring_in_ready  = in_ready_q && !rst;
  assign ring_out_valid = out_valid_q[0] && !rst;
  assign ring_out_data  = out_q[0];
  assign hand_req       = req_q;

  assign reg_control   = control_q;
  assign reg_aid       = aid_q;
  assign reg_power     = power_q;
  assign reg_mode      = mode_q;
  assign reg_ring_base = base_q;
  assign reg_ring_size = size_q;

  assign reg_written_control = written_control_q;
  assign reg_written_link    = written_link_q;
  assign reg_written_ring    = written_ring_q;

endmodule
