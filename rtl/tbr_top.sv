// Trigger-based uplink PPDU responder for three MLO links.
module tbr_top #(
  parameter int PHY_FIFO_DEPTH = 8
) (
  // CLOCKS AND RESETS
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          clk_phy,
  input  logic          rst_phy_n,
  input  logic          clk_fab,
  input  logic          rst_fab_n,
  input  logic          clk_ring,
  input  logic          rst_ring_n,

  // PHY LINK 0
  input  logic          phy0_rx_valid,
  output logic          phy0_rx_ready,
  input  logic [31:0]   phy0_rx_data,
  input  logic          phy0_rx_first,
  input  logic          phy0_rx_last,
  input  logic [1:0]    phy0_rx_bytes,
  output logic          phy0_tx_valid,
  input  logic          phy0_tx_ready,
  output logic [31:0]   phy0_tx_data,
  output logic          phy0_tx_first,
  output logic          phy0_tx_last,
  output logic [1:0]    phy0_tx_bytes,
  output logic          phy0_tx_abort,
  output logic          phy0_txvec_valid,
  input  logic          phy0_txvec_ready,
  output logic [31:0]   phy0_txvec_data,
  output logic          phy0_txvec_first,
  output logic          phy0_txvec_last,

  // PHY LINK 1
  input  logic          phy1_rx_valid,
  output logic          phy1_rx_ready,
  input  logic [31:0]   phy1_rx_data,
  input  logic          phy1_rx_first,
  input  logic          phy1_rx_last,
  input  logic [1:0]    phy1_rx_bytes,
  output logic          phy1_tx_valid,
  input  logic          phy1_tx_ready,
  output logic [31:0]   phy1_tx_data,
  output logic          phy1_tx_first,
  output logic          phy1_tx_last,
  output logic [1:0]    phy1_tx_bytes,
  output logic          phy1_tx_abort,
  output logic          phy1_txvec_valid,
  input  logic          phy1_txvec_ready,
  output logic [31:0]   phy1_txvec_data,
  output logic          phy1_txvec_first,
  output logic          phy1_txvec_last,

  // PHY LINK 2
  input  logic          phy2_rx_valid,
  output logic          phy2_rx_ready,
  input  logic [31:0]   phy2_rx_data,
  input  logic          phy2_rx_first,
  input  logic          phy2_rx_last,
  input  logic [1:0]    phy2_rx_bytes,
  output logic          phy2_tx_valid,
  input  logic          phy2_tx_ready,
  output logic [31:0]   phy2_tx_data,
  output logic          phy2_tx_first,
  output logic          phy2_tx_last,
  output logic [1:0]    phy2_tx_bytes,
  output logic          phy2_tx_abort,
  output logic          phy2_txvec_valid,
  input  logic          phy2_txvec_ready,
  output logic [31:0]   phy2_txvec_data,
  output logic          phy2_txvec_first,
  output logic          phy2_txvec_last,

  // AXI4 READ MASTER
  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [31:0]   axi_araddr,
  output logic [7:0]    axi_arlen,
  output logic [2:0]    axi_arsize,
  output logic [1:0]    axi_arburst,
  output logic [3:0]    axi_arid,
  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic [127:0]  axi_rdata,
  input  logic [1:0]    axi_rresp,
  input  logic          axi_rlast,
  input  logic [3:0]    axi_rid,

  // HOST QUEUE MANAGER
  input  logic          hq_upd_valid,
  output logic          hq_upd_ready,
  input  logic [63:0]   hq_upd_data,
  output logic          hq_sts_valid,
  input  logic          hq_sts_ready,
  output logic [63:0]   hq_sts_data,

  // REGISTER RING
  input  logic          ring_in_valid,
  output logic          ring_in_ready,
  input  logic [15:0]   ring_in_data,
  output logic          ring_out_valid,
  input  logic          ring_out_ready,
  output logic [15:0]   ring_out_data,

  // SCAN
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // RESETS
  logic rst_core;
  logic rst_phy;
  logic rst_fab;
  logic rst_ring;
  logic phy_gone;
  logic fab_gone;
  logic ring_gone;
  logic core_gone_phy;
  logic core_gone_fab;
  logic core_gone_ring;

  reset_ctrl u_reset (
    .clk_core       (clk_core),
    .clk_phy        (clk_phy),
    .clk_fab        (clk_fab),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_phy_n      (rst_phy_n),
    .rst_fab_n      (rst_fab_n),
    .rst_ring_n     (rst_ring_n),
    .rst_core       (rst_core),
    .rst_phy        (rst_phy),
    .rst_fab        (rst_fab),
    .rst_ring       (rst_ring),
    .phy_gone       (phy_gone),
    .fab_gone       (fab_gone),
    .ring_gone      (ring_gone),
    .core_gone_phy  (core_gone_phy),
    .core_gone_fab  (core_gone_fab),
    .core_gone_ring (core_gone_ring)
  );

  // REGIONAL CLOCK GATES
  logic [2:0] wake_lane;
  logic       wake_stage;
  logic       wake_fill;
  logic       wake_select;
  logic       wake_config;

  logic g_lane0_en_q;
  logic g_lane1_en_q;
  logic g_lane2_en_q;
  logic g_stage_en_q;
  logic g_fill_en_q;
  logic g_select_en_q;
  logic g_config_en_q;

  // Each enable register drives its gate directly and is placed beside it.
  // Taking rst_core keeps every region clocked through a clk_core reset.
  always_ff @(posedge clk_core) begin
    g_lane0_en_q  <= rst_core | wake_lane[0];
    g_lane1_en_q  <= rst_core | wake_lane[1];
    g_lane2_en_q  <= rst_core | wake_lane[2];
    g_stage_en_q  <= rst_core | wake_stage;
    g_fill_en_q   <= rst_core | wake_fill;
    g_select_en_q <= rst_core | wake_select;
    g_config_en_q <= rst_core | wake_config;
  end

  logic clk_lane0;
  logic clk_lane1;
  logic clk_lane2;
  logic clk_stage;
  logic clk_fill;
  logic clk_select;
  logic clk_config;

  clock_gate g_lane0  (.clk(clk_core), .en(g_lane0_en_q),  .test_en(scan_en), .gclk(clk_lane0));
  clock_gate g_lane1  (.clk(clk_core), .en(g_lane1_en_q),  .test_en(scan_en), .gclk(clk_lane1));
  clock_gate g_lane2  (.clk(clk_core), .en(g_lane2_en_q),  .test_en(scan_en), .gclk(clk_lane2));
  clock_gate g_stage  (.clk(clk_core), .en(g_stage_en_q),  .test_en(scan_en), .gclk(clk_stage));
  clock_gate g_fill   (.clk(clk_core), .en(g_fill_en_q),   .test_en(scan_en), .gclk(clk_fill));
  clock_gate g_select (.clk(clk_core), .en(g_select_en_q), .test_en(scan_en), .gclk(clk_select));
  clock_gate g_config (.clk(clk_core), .en(g_config_en_q), .test_en(scan_en), .gclk(clk_config));

  // REGISTER RING AND CONFIGURATION
  logic               hand_req;
  logic               hand_ack;
  logic [2:0]         reg_control;
  logic [2:0][11:0]   reg_aid;
  logic [2:0][47:0]   reg_mac;
  logic [2:0][47:0]   reg_bssid;
  logic [2:0][15:0]   reg_power;
  logic [2:0]         reg_mode;
  logic [3:0][31:0]   reg_ring_base;
  logic [3:0][3:0]    reg_ring_size;
  logic               reg_written_control;
  logic [2:0][6:0]    reg_written_link;
  logic [3:0][1:0]    reg_written_ring;

  ring_node u_ring (
    .clk            (clk_ring),
    .rst            (rst_ring),
    .core_gone      (core_gone_ring),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .hand_req       (hand_req),
    .hand_ack       (hand_ack),
    .reg_control    (reg_control),
    .reg_aid        (reg_aid),
    .reg_mac        (reg_mac),
    .reg_bssid      (reg_bssid),
    .reg_power      (reg_power),
    .reg_mode       (reg_mode),
    .reg_ring_base  (reg_ring_base),
    .reg_ring_size  (reg_ring_size),
    .reg_written_control (reg_written_control),
    .reg_written_link    (reg_written_link),
    .reg_written_ring    (reg_written_ring)
  );

  logic [2:0]         cfg_enable;
  logic [2:0][11:0]   cfg_aid;
  logic [2:0][47:0]   cfg_mac;
  logic [2:0][47:0]   cfg_bssid;
  logic [2:0][7:0]    cfg_power_max;
  logic [2:0][7:0]    cfg_power_min;
  logic [2:0]         cfg_eht;
  logic [3:0][31:0]   cfg_ring_base;
  logic [3:0][3:0]    cfg_ring_size;

  config_core u_config (
    .clk_core       (clk_config),
    .clk_free       (clk_core),
    .rst_core       (rst_core),
    .ring_gone      (ring_gone),
    .wake           (wake_config),
    .hand_req       (hand_req),
    .hand_ack       (hand_ack),
    .reg_control    (reg_control),
    .reg_aid        (reg_aid),
    .reg_mac        (reg_mac),
    .reg_bssid      (reg_bssid),
    .reg_power      (reg_power),
    .reg_mode       (reg_mode),
    .reg_ring_base  (reg_ring_base),
    .reg_ring_size  (reg_ring_size),
    .reg_written_control (reg_written_control),
    .reg_written_link    (reg_written_link),
    .reg_written_ring    (reg_written_ring),
    .cfg_enable     (cfg_enable),
    .cfg_aid        (cfg_aid),
    .cfg_mac        (cfg_mac),
    .cfg_bssid      (cfg_bssid),
    .cfg_power_max  (cfg_power_max),
    .cfg_power_min  (cfg_power_min),
    .cfg_eht        (cfg_eht),
    .cfg_ring_base  (cfg_ring_base),
    .cfg_ring_size  (cfg_ring_size)
  );

  // UNIT NETS
  logic [2:0]         sel_valid;
  logic [2:0][1:0]    sel_pref_aci;
  logic [2:0]         sel_pref_level;
  logic [2:0][2:0]    sel_tid_limit;
  logic [2:0]         sel_ack;
  logic [2:0]         sel_granted;
  logic [2:0][1:0]    sel_aci;
  logic [2:0][2:0]    sel_null_tid;

  logic [3:0]         head_valid;
  logic [3:0][63:0]   head_desc;
  logic [3:0][15:0]   head_idx;
  logic [3:0][15:0]   head_row;
  logic [3:0][13:0]   head_size;
  logic [3:0][31:0]   head_delim;
  logic [3:0]         head_staged;
  logic [2:0]         claim_valid;
  logic [2:0][1:0]    claim_aci;
  logic [2:0][15:0]   claim_idx;
  logic [2:0]         claim_won;
  logic [3:0][15:0]   claimed_idx;

  logic               fill_rd_valid;
  logic [1:0]         fill_rd_aci;
  logic [15:0]        fill_rd_idx;
  logic               fill_rd_ready;
  logic               fill_rd_done;
  logic [63:0]        fill_rd_desc;
  logic [3:0][15:0]   wr_idx;
  logic [3:0]         cache_wen;
  logic [3:0][6:0]    cache_waddr;
  logic [3:0][63:0]   cache_wdata;
  logic [3:0][7:0]    wr_gray;
  logic [3:0][15:0]   written_row;

  logic [2:0]         rd_valid;
  logic [2:0][1:0]    rd_aci;
  logic [2:0][15:0]   rd_row;
  logic [2:0]         rd_ready;
  logic [2:0][63:0]   rd_data;
  logic [2:0]         rd_data_valid;
  logic [2:0]         rd_data_high;
  logic               stage_wr_valid;
  logic [1:0]         stage_wr_aci;
  logic [15:0]        stage_wr_row;
  logic [127:0]       stage_wr_data;
  logic               stage_wr_ready;

  logic               prod_valid;
  logic [1:0]         prod_aci;
  logic [15:0]        prod_idx;
  logic               prod_ready;
  logic [2:0]         hold_valid;
  logic [2:0][1:0]    hold_aci;
  logic [2:0][15:0]   hold_row;
  logic               restart;

  logic               tid_valid;
  logic [2:0]         tid_num;
  logic [31:0]        tid_bytes;
  logic               tid_ready;
  logic [7:0][7:0]    queue_size;

  logic [2:0]         sts_valid;
  logic [2:0][63:0]   sts_data;
  logic [2:0]         sts_ready;
  logic [2:0]         lane_quiet;
  logic [2:0]         lane_building;
  logic [3:0]         cached;

  // LINK LANES
  tbr_lane #(.LINK(0), .PHY_FIFO_DEPTH(PHY_FIFO_DEPTH)) u_lane0 (
    .clk_core       (clk_lane0),
    .clk_free       (clk_core),
    .clk_en         (g_lane0_en_q),
    .wake           (wake_lane[0]),
    .rst_core       (rst_core),
    .phy_gone       (phy_gone),
    .clk_phy        (clk_phy),
    .rst_phy        (rst_phy),
    .core_gone_phy  (core_gone_phy),
    .rx_valid       (phy0_rx_valid),
    .rx_ready       (phy0_rx_ready),
    .rx_data        (phy0_rx_data),
    .rx_first       (phy0_rx_first),
    .rx_last        (phy0_rx_last),
    .rx_bytes       (phy0_rx_bytes),
    .tx_valid       (phy0_tx_valid),
    .tx_ready       (phy0_tx_ready),
    .tx_data        (phy0_tx_data),
    .tx_first       (phy0_tx_first),
    .tx_last        (phy0_tx_last),
    .tx_bytes       (phy0_tx_bytes),
    .tx_abort       (phy0_tx_abort),
    .txvec_valid    (phy0_txvec_valid),
    .txvec_ready    (phy0_txvec_ready),
    .txvec_data     (phy0_txvec_data),
    .txvec_first    (phy0_txvec_first),
    .txvec_last     (phy0_txvec_last),
    .sel_valid      (sel_valid[0]),
    .sel_pref_aci   (sel_pref_aci[0]),
    .sel_pref_level (sel_pref_level[0]),
    .sel_tid_limit  (sel_tid_limit[0]),
    .sel_ack        (sel_ack[0]),
    .sel_granted    (sel_granted[0]),
    .sel_aci        (sel_aci[0]),
    .sel_null_tid   (sel_null_tid[0]),
    .claim_valid    (claim_valid[0]),
    .claim_aci      (claim_aci[0]),
    .claim_idx      (claim_idx[0]),
    .claim_won      (claim_won[0]),
    .head_valid     (head_valid),
    .head_desc      (head_desc),
    .head_idx       (head_idx),
    .head_row       (head_row),
    .head_size      (head_size),
    .head_delim     (head_delim),
    .head_staged    (head_staged),
    .rd_valid       (rd_valid[0]),
    .rd_aci         (rd_aci[0]),
    .rd_row         (rd_row[0]),
    .rd_ready       (rd_ready[0]),
    .rd_data        (rd_data[0]),
    .rd_data_valid  (rd_data_valid[0]),
    .rd_data_high   (rd_data_high[0]),
    .hold_valid     (hold_valid[0]),
    .hold_aci       (hold_aci[0]),
    .hold_row       (hold_row[0]),
    .sts_valid      (sts_valid[0]),
    .sts_data       (sts_data[0]),
    .sts_ready      (sts_ready[0]),
    .quiet          (lane_quiet[0]),
    .building       (lane_building[0]),
    .queue_size     (queue_size),
    .written_row    (written_row),
    .cfg_enable     (cfg_enable[0]),
    .cfg_aid        (cfg_aid[0]),
    .cfg_mac        (cfg_mac[0]),
    .cfg_bssid      (cfg_bssid[0]),
    .cfg_power_max  (cfg_power_max[0]),
    .cfg_power_min  (cfg_power_min[0]),
    .cfg_eht        (cfg_eht[0])
  );

  tbr_lane #(.LINK(1), .PHY_FIFO_DEPTH(PHY_FIFO_DEPTH)) u_lane1 (
    .clk_core       (clk_lane1),
    .clk_free       (clk_core),
    .clk_en         (g_lane1_en_q),
    .wake           (wake_lane[1]),
    .rst_core       (rst_core),
    .phy_gone       (phy_gone),
    .clk_phy        (clk_phy),
    .rst_phy        (rst_phy),
    .core_gone_phy  (core_gone_phy),
    .rx_valid       (phy1_rx_valid),
    .rx_ready       (phy1_rx_ready),
    .rx_data        (phy1_rx_data),
    .rx_first       (phy1_rx_first),
    .rx_last        (phy1_rx_last),
    .rx_bytes       (phy1_rx_bytes),
    .tx_valid       (phy1_tx_valid),
    .tx_ready       (phy1_tx_ready),
    .tx_data        (phy1_tx_data),
    .tx_first       (phy1_tx_first),
    .tx_last        (phy1_tx_last),
    .tx_bytes       (phy1_tx_bytes),
    .tx_abort       (phy1_tx_abort),
    .txvec_valid    (phy1_txvec_valid),
    .txvec_ready    (phy1_txvec_ready),
    .txvec_data     (phy1_txvec_data),
    .txvec_first    (phy1_txvec_first),
    .txvec_last     (phy1_txvec_last),
    .sel_valid      (sel_valid[1]),
    .sel_pref_aci   (sel_pref_aci[1]),
    .sel_pref_level (sel_pref_level[1]),
    .sel_tid_limit  (sel_tid_limit[1]),
    .sel_ack        (sel_ack[1]),
    .sel_granted    (sel_granted[1]),
    .sel_aci        (sel_aci[1]),
    .sel_null_tid   (sel_null_tid[1]),
    .claim_valid    (claim_valid[1]),
    .claim_aci      (claim_aci[1]),
    .claim_idx      (claim_idx[1]),
    .claim_won      (claim_won[1]),
    .head_valid     (head_valid),
    .head_desc      (head_desc),
    .head_idx       (head_idx),
    .head_row       (head_row),
    .head_size      (head_size),
    .head_delim     (head_delim),
    .head_staged    (head_staged),
    .rd_valid       (rd_valid[1]),
    .rd_aci         (rd_aci[1]),
    .rd_row         (rd_row[1]),
    .rd_ready       (rd_ready[1]),
    .rd_data        (rd_data[1]),
    .rd_data_valid  (rd_data_valid[1]),
    .rd_data_high   (rd_data_high[1]),
    .hold_valid     (hold_valid[1]),
    .hold_aci       (hold_aci[1]),
    .hold_row       (hold_row[1]),
    .sts_valid      (sts_valid[1]),
    .sts_data       (sts_data[1]),
    .sts_ready      (sts_ready[1]),
    .quiet          (lane_quiet[1]),
    .building       (lane_building[1]),
    .queue_size     (queue_size),
    .written_row    (written_row),
    .cfg_enable     (cfg_enable[1]),
    .cfg_aid        (cfg_aid[1]),
    .cfg_mac        (cfg_mac[1]),
    .cfg_bssid      (cfg_bssid[1]),
    .cfg_power_max  (cfg_power_max[1]),
    .cfg_power_min  (cfg_power_min[1]),
    .cfg_eht        (cfg_eht[1])
  );

  tbr_lane #(.LINK(2), .PHY_FIFO_DEPTH(PHY_FIFO_DEPTH)) u_lane2 (
    .clk_core       (clk_lane2),
    .clk_free       (clk_core),
    .clk_en         (g_lane2_en_q),
    .wake           (wake_lane[2]),
    .rst_core       (rst_core),
    .phy_gone       (phy_gone),
    .clk_phy        (clk_phy),
    .rst_phy        (rst_phy),
    .core_gone_phy  (core_gone_phy),
    .rx_valid       (phy2_rx_valid),
    .rx_ready       (phy2_rx_ready),
    .rx_data        (phy2_rx_data),
    .rx_first       (phy2_rx_first),
    .rx_last        (phy2_rx_last),
    .rx_bytes       (phy2_rx_bytes),
    .tx_valid       (phy2_tx_valid),
    .tx_ready       (phy2_tx_ready),
    .tx_data        (phy2_tx_data),
    .tx_first       (phy2_tx_first),
    .tx_last        (phy2_tx_last),
    .tx_bytes       (phy2_tx_bytes),
    .tx_abort       (phy2_tx_abort),
    .txvec_valid    (phy2_txvec_valid),
    .txvec_ready    (phy2_txvec_ready),
    .txvec_data     (phy2_txvec_data),
    .txvec_first    (phy2_txvec_first),
    .txvec_last     (phy2_txvec_last),
    .sel_valid      (sel_valid[2]),
    .sel_pref_aci   (sel_pref_aci[2]),
    .sel_pref_level (sel_pref_level[2]),
    .sel_tid_limit  (sel_tid_limit[2]),
    .sel_ack        (sel_ack[2]),
    .sel_granted    (sel_granted[2]),
    .sel_aci        (sel_aci[2]),
    .sel_null_tid   (sel_null_tid[2]),
    .claim_valid    (claim_valid[2]),
    .claim_aci      (claim_aci[2]),
    .claim_idx      (claim_idx[2]),
    .claim_won      (claim_won[2]),
    .head_valid     (head_valid),
    .head_desc      (head_desc),
    .head_idx       (head_idx),
    .head_row       (head_row),
    .head_size      (head_size),
    .head_delim     (head_delim),
    .head_staged    (head_staged),
    .rd_valid       (rd_valid[2]),
    .rd_aci         (rd_aci[2]),
    .rd_row         (rd_row[2]),
    .rd_ready       (rd_ready[2]),
    .rd_data        (rd_data[2]),
    .rd_data_valid  (rd_data_valid[2]),
    .rd_data_high   (rd_data_high[2]),
    .hold_valid     (hold_valid[2]),
    .hold_aci       (hold_aci[2]),
    .hold_row       (hold_row[2]),
    .sts_valid      (sts_valid[2]),
    .sts_data       (sts_data[2]),
    .sts_ready      (sts_ready[2]),
    .quiet          (lane_quiet[2]),
    .building       (lane_building[2]),
    .queue_size     (queue_size),
    .written_row    (written_row),
    .cfg_enable     (cfg_enable[2]),
    .cfg_aid        (cfg_aid[2]),
    .cfg_mac        (cfg_mac[2]),
    .cfg_bssid      (cfg_bssid[2]),
    .cfg_power_max  (cfg_power_max[2]),
    .cfg_power_min  (cfg_power_min[2]),
    .cfg_eht        (cfg_eht[2])
  );

  // DESCRIPTOR CACHES AND STAGING
  logic wake_desc;
  logic wake_xbar;

  desc_read u_desc (
    .clk_core       (clk_stage),
    .clk_free       (clk_core),
    .clk_en         (g_stage_en_q),
    .wake           (wake_desc),
    .rst_core       (rst_core),
    .fab_gone       (fab_gone),
    .clk_fab        (clk_fab),
    .head_valid     (head_valid),
    .head_desc      (head_desc),
    .head_idx       (head_idx),
    .head_row       (head_row),
    .head_size      (head_size),
    .head_delim     (head_delim),
    .head_staged    (head_staged),
    .claim_valid    (claim_valid),
    .claim_aci      (claim_aci),
    .claim_idx      (claim_idx),
    .claim_won      (claim_won),
    .claimed_idx    (claimed_idx),
    .fill_rd_valid  (fill_rd_valid),
    .fill_rd_aci    (fill_rd_aci),
    .fill_rd_idx    (fill_rd_idx),
    .fill_rd_ready  (fill_rd_ready),
    .fill_rd_done   (fill_rd_done),
    .fill_rd_desc   (fill_rd_desc),
    .cache_wen      (cache_wen),
    .cache_waddr    (cache_waddr),
    .cache_wdata    (cache_wdata),
    .wr_gray        (wr_gray),
    .wr_idx         (wr_idx),
    .cached         (cached),
    .written_row    (written_row)
  );

  stage_xbar u_xbar (
    .clk_core       (clk_stage),
    .clk_free       (clk_core),
    .clk_en         (g_stage_en_q),
    .wake           (wake_xbar),
    .rst_core       (rst_core),
    .rd_valid       (rd_valid),
    .rd_aci         (rd_aci),
    .rd_row         (rd_row),
    .rd_ready       (rd_ready),
    .rd_data        (rd_data),
    .rd_data_valid  (rd_data_valid),
    .rd_data_high   (rd_data_high),
    .wr_valid       (stage_wr_valid),
    .wr_aci         (stage_wr_aci),
    .wr_row         (stage_wr_row),
    .wr_data        (stage_wr_data),
    .wr_ready       (stage_wr_ready)
  );

  assign wake_stage = wake_desc | wake_xbar | (|lane_building);

  // PREFETCH
  prefetch u_prefetch (
    .clk_core       (clk_fill),
    .clk_free       (clk_core),
    .clk_en         (g_fill_en_q),
    .wake           (wake_fill),
    .rst_core       (rst_core),
    .fab_gone       (fab_gone),
    .clk_fab        (clk_fab),
    .rst_fab        (rst_fab),
    .core_gone_fab  (core_gone_fab),
    .prod_valid     (prod_valid),
    .prod_aci       (prod_aci),
    .prod_idx       (prod_idx),
    .prod_ready     (prod_ready),
    .claimed_idx    (claimed_idx),
    .wr_idx         (wr_idx),
    .head_row       (head_row),
    .hold_valid     (hold_valid),
    .hold_aci       (hold_aci),
    .hold_row       (hold_row),
    .written_row    (written_row),
    .cfg_ring_base  (cfg_ring_base),
    .cfg_ring_size  (cfg_ring_size),
    .restart        (restart),
    .fill_rd_valid  (fill_rd_valid),
    .fill_rd_aci    (fill_rd_aci),
    .fill_rd_idx    (fill_rd_idx),
    .fill_rd_ready  (fill_rd_ready),
    .fill_rd_done   (fill_rd_done),
    .fill_rd_desc   (fill_rd_desc),
    .wr_valid       (stage_wr_valid),
    .wr_aci         (stage_wr_aci),
    .wr_row         (stage_wr_row),
    .wr_data        (stage_wr_data),
    .wr_ready       (stage_wr_ready),
    .cache_wen      (cache_wen),
    .cache_waddr    (cache_waddr),
    .cache_wdata    (cache_wdata),
    .wr_gray        (wr_gray),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arid       (axi_arid),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rid        (axi_rid)
  );

  // AC SELECTION AND HOST PORT
  logic wake_ac;
  logic wake_host;

  ac_select u_select (
    .clk_core       (clk_select),
    .clk_free       (clk_core),
    .clk_en         (g_select_en_q),
    .wake           (wake_ac),
    .rst_core       (rst_core),
    .sel_valid      (sel_valid),
    .sel_pref_aci   (sel_pref_aci),
    .sel_pref_level (sel_pref_level),
    .sel_tid_limit  (sel_tid_limit),
    .sel_ack        (sel_ack),
    .sel_granted    (sel_granted),
    .sel_aci        (sel_aci),
    .sel_null_tid   (sel_null_tid),
    .cached         (cached),
    .tid_valid      (tid_valid),
    .tid_num        (tid_num),
    .tid_bytes      (tid_bytes),
    .tid_ready      (tid_ready),
    .queue_size     (queue_size)
  );

  host_port u_host (
    .clk_core       (clk_select),
    .clk_free       (clk_core),
    .clk_en         (g_select_en_q),
    .wake           (wake_host),
    .rst_core       (rst_core),
    .fab_gone       (fab_gone),
    .hq_upd_valid   (hq_upd_valid),
    .hq_upd_ready   (hq_upd_ready),
    .hq_upd_data    (hq_upd_data),
    .hq_sts_valid   (hq_sts_valid),
    .hq_sts_ready   (hq_sts_ready),
    .hq_sts_data    (hq_sts_data),
    .tid_valid      (tid_valid),
    .tid_num        (tid_num),
    .tid_bytes      (tid_bytes),
    .tid_ready      (tid_ready),
    .prod_valid     (prod_valid),
    .prod_aci       (prod_aci),
    .prod_idx       (prod_idx),
    .prod_ready     (prod_ready),
    .sts_valid      (sts_valid),
    .sts_data       (sts_data),
    .sts_ready      (sts_ready),
    .lane_quiet     (lane_quiet),
    .restart        (restart)
  );

  assign wake_select = wake_ac | wake_host;

  // SCAN
  assign scan_out = '0;

endmodule
