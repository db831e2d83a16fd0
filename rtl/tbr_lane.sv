// Datapath of one link, from the received trigger to the transmitted response.
module tbr_lane #(
  parameter int         PHY_FIFO_DEPTH = 16,
  parameter logic [1:0] LINK           = 2'd0
) (
  // clocks and resets
  input  logic                clk_core,        // gated by this lane's region
  input  logic                clk_free,
  input  logic                clk_en,
  output logic                wake,
  input  logic                rst_core,
  input  logic                phy_gone,
  input  logic                clk_phy,
  input  logic                rst_phy,
  input  logic                core_gone_phy,

  // PHY receive (clk_phy)
  input  logic                rx_valid,
  output logic                rx_ready,
  input  logic [31:0]         rx_data,
  input  logic                rx_first,
  input  logic                rx_last,
  input  logic [1:0]          rx_bytes,

  // PHY transmit (clk_phy)
  output logic                tx_valid,
  input  logic                tx_ready,
  output logic [31:0]         tx_data,
  output logic                tx_first,
  output logic                tx_last,
  output logic [1:0]          tx_bytes,
  output logic                tx_abort,
  output logic                txvec_valid,
  input  logic                txvec_ready,
  output logic [31:0]         txvec_data,
  output logic                txvec_first,
  output logic                txvec_last,

  // AC selection
  output logic                sel_valid,
  output logic [1:0]          sel_pref_aci,
  output logic                sel_pref_level,
  output logic [2:0]          sel_tid_limit,
  input  logic                sel_ack,
  input  logic                sel_granted,
  input  logic [1:0]          sel_aci,
  input  logic [2:0]          sel_null_tid,
  input  logic [7:0][7:0]     queue_size,

  // descriptor heads and claims
  input  logic [3:0]          head_valid,
  input  logic [3:0][63:0]    head_desc,
  input  logic [3:0][15:0]    head_idx,
  input  logic [3:0][15:0]    head_row,
  input  logic [3:0][13:0]    head_size,
  input  logic [3:0][31:0]    head_delim,
  input  logic [3:0]          head_staged,
  output logic                claim_valid,
  output logic [1:0]          claim_aci,
  output logic [15:0]         claim_idx,
  input  logic                claim_won,

  // staging reads
  output logic                rd_valid,
  output logic [1:0]          rd_aci,
  output logic [15:0]         rd_row,
  input  logic                rd_ready,
  input  logic [63:0]         rd_data,
  input  logic                rd_data_valid,
  input  logic                rd_data_high,
  input  logic [3:0][15:0]    written_row,
  output logic                hold_valid,
  output logic [1:0]          hold_aci,
  output logic [15:0]         hold_row,

  // status
  output logic                sts_valid,
  input  logic                sts_ready,
  output logic [63:0]         sts_data,
  output logic                quiet,           // no claimed MPDU is waiting for its report
  output logic                building,        // asking for an AC or filling a PSDU

  // configuration, stable between triggers
  input  logic                cfg_enable,
  input  logic [11:0]         cfg_aid,
  input  logic [47:0]         cfg_mac,
  input  logic [47:0]         cfg_bssid,
  input  logic [7:0]          cfg_power_max,
  input  logic [7:0]          cfg_power_min,
  input  logic                cfg_eht
);

  localparam int LW = $clog2(PHY_FIFO_DEPTH + 1);

  // RESETS
  logic core_reset;     // clk_core side, or the PHY side gone
  logic phy_reset;      // clk_phy side, or the core side gone

  assign core_reset = rst_core || phy_gone;
  assign phy_reset  = rst_phy || core_gone_phy;

  // RECEIVE FIFO, read side on the free clock so that arriving words can wake the lane
  logic        rxf_valid;
  logic        rxf_ready;
  logic [35:0] rxf_data;
  logic [3:0]  rx_wlevel;       // levels unused
  logic [3:0]  rx_rlevel;
  logic        deagg_ready;

  async_fifo #(
    .WIDTH (36),
    .DEPTH (8)
  ) u_rx_fifo (
    .wclk   (clk_phy),
    .wrst   (phy_reset),
    .wvalid (rx_valid),
    .wready (rx_ready),
    .wdata  ({rx_first, rx_last, rx_bytes, rx_data}),
    .rclk   (clk_free),
    .rrst   (core_reset),
    .rvalid (rxf_valid),
    .rready (rxf_ready),
    .rdata  (rxf_data),
    .wlevel (rx_wlevel),
    .rlevel (rx_rlevel)
  );

  assign rxf_ready = deagg_ready && clk_en;

  // RECEIVE PATH
  logic        mpdu_valid;
  logic        mpdu_ready;
  logic [31:0] mpdu_data;
  logic        mpdu_vec;
  logic        mpdu_word;
  logic        mpdu_start;
  logic        mpdu_end;
  logic [1:0]  mpdu_bytes;
  logic        mpdu_bad;
  logic        mpdu_psdu_end;
  logic        deagg_idle;

  lane_deagg u_deagg (
    .clk          (clk_core),
    .rst          (core_reset),
    .in_valid     (rxf_valid),
    .in_ready     (deagg_ready),
    .in_data      (rxf_data[31:0]),
    .in_first     (rxf_data[35]),
    .in_last      (rxf_data[34]),
    .in_bytes     (rxf_data[33:32]),
    .out_valid    (mpdu_valid),
    .out_ready    (mpdu_ready),
    .out_data     (mpdu_data),
    .out_vec      (mpdu_vec),
    .out_word     (mpdu_word),
    .out_start    (mpdu_start),
    .out_end      (mpdu_end),
    .out_bytes    (mpdu_bytes),
    .out_bad      (mpdu_bad),
    .out_psdu_end (mpdu_psdu_end),
    .idle         (deagg_idle)
  );

  typedef enum logic [2:0] {
    C_IDLE,
    C_PLAN,
    C_VECTOR,
    C_SELECT,
    C_BUILD,
    C_WAIT_PHY,
    C_DRAIN
  } ctrl_t;

  ctrl_t       ctrl_q;
  logic        cfg_take;
  logic        trig_valid;
  logic        trig_idle;
  logic [7:0]  trig_rssi;
  logic [14:0] trig_duration;
  logic [47:0] trig_ta;
  logic [36:0] trig_common;
  logic [47:0] trig_user;

  // configuration taken with the RXVECTOR of an examined PSDU
  logic [11:0] aid_q;
  logic [47:0] mac_q;
  logic [47:0] bssid_q;
  logic [7:0]  power_max_q;
  logic [7:0]  power_min_q;
  logic        eht_q;

  always_ff @(posedge clk_core) begin
    if (cfg_take) begin
      aid_q       <= cfg_aid;
      mac_q       <= cfg_mac;
      bssid_q     <= cfg_bssid;
      power_max_q <= cfg_power_max;
      power_min_q <= cfg_power_min;
      eht_q       <= cfg_eht;
    end
  end

  lane_trigger u_trigger (
    .clk         (clk_core),
    .rst         (core_reset),
    .busy        (ctrl_q != C_IDLE || trig_valid),
    .cfg_enable  (cfg_enable),
    .aid         (aid_q),
    .mac         (mac_q),
    .in_valid    (mpdu_valid),
    .in_ready    (mpdu_ready),
    .in_data     (mpdu_data),
    .in_vec      (mpdu_vec),
    .in_word     (mpdu_word),
    .in_start    (mpdu_start),
    .in_end      (mpdu_end),
    .in_bytes    (mpdu_bytes),
    .in_bad      (mpdu_bad),
    .in_psdu_end (mpdu_psdu_end),
    .cfg_take    (cfg_take),
    .trig_valid  (trig_valid),
    .rssi        (trig_rssi),
    .duration    (trig_duration),
    .ta          (trig_ta),
    .common      (trig_common),
    .user        (trig_user),
    .idle        (trig_idle)
  );

  // PLANNING
  logic        plan_done;
  logic        plan_ok;
  logic [15:0] n_sym;
  logic [21:0] psdu_length;
  logic [15:0] mpdu_duration;
  logic [7:0]  tx_power;
  logic [7:0]  headroom;

  lane_plan u_plan (
    .clk           (clk_core),
    .rst           (core_reset),
    .start         (trig_valid && ctrl_q == C_IDLE && !phy_gone),
    .eht           (eht_q),
    .duration      (trig_duration),
    .common        (trig_common),
    .user          (trig_user),
    .done          (plan_done),
    .ok            (plan_ok),
    .n_sym         (n_sym),
    .psdu_length   (psdu_length),
    .mpdu_duration (mpdu_duration)
  );

  lane_power u_power (
    .clk         (clk_core),
    .run         (ctrl_q == C_PLAN),
    .ap_tx_power (trig_common[33:28]),
    .rssi        (trig_rssi),
    .target      (trig_user[38:32]),
    .power_max   (power_max_q),
    .power_min   (power_min_q),
    .tx_power    (tx_power),
    .headroom    (headroom)
  );

  // TXVECTOR FIFO
  logic [1:0]  vec_index_q;
  logic [31:0] vec_word;
  logic        vecw_valid;
  logic        vecw_ready;
  logic        vecr_valid;
  logic        vecr_ready;
  logic [31:0] vecr_data;
  logic [2:0]  vec_wlevel;      // levels unused
  logic [2:0]  vec_rlevel;

  always_comb begin
    case (vec_index_q)
      2'd0:    vec_word = {8'h00, trig_common[36:34], trig_common[27], trig_common[25:23],
                           trig_common[21:20], trig_user[30:29], trig_user[20], trig_user[24:21],
                           trig_user[19:12]};
      2'd1:    vec_word = {4'h0, trig_common[15:4], n_sym};
      2'd2:    vec_word = {10'h000, psdu_length};
      default: vec_word = {16'h0000, headroom, tx_power};
    endcase
  end

  assign vecw_valid = (ctrl_q == C_VECTOR);

  async_fifo #(
    .WIDTH (32),
    .DEPTH (4)
  ) u_vec_fifo (
    .wclk   (clk_core),
    .wrst   (core_reset),
    .wvalid (vecw_valid),
    .wready (vecw_ready),
    .wdata  (vec_word),
    .rclk   (clk_phy),
    .rrst   (phy_reset),
    .rvalid (vecr_valid),
    .rready (vecr_ready),
    .rdata  (vecr_data),
    .wlevel (vec_wlevel),
    .rlevel (vec_rlevel)
  );

  // PHY RETURN: sent count and PPDU end, synchronised on the free clock
  logic [3:0] sent_gray;
  logic [3:0] sent_gray_sync;
  logic [3:0] sent_count;
  logic [3:0] sent_count_q;
  logic [3:0] sent_seen_q;
  logic       done_toggle;
  logic       done_sync;
  logic       done_sync_q;
  logic       done_seen_q;
  logic       sent_pending;
  logic       done_pending;
  logic       ppdu_end;
  logic       phy_gone_q;
  logic       phy_lost;
  logic       tracking;

  sync_bus #(.WIDTH(4)) u_sent_sync (
    .clk (clk_free),
    .d   (sent_gray),
    .q   (sent_gray_sync)
  );

  sync_bit u_done_sync (
    .clk (clk_free),
    .d   (done_toggle),
    .q   (done_sync)
  );

  assign sent_count = {sent_gray_sync[3], ^sent_gray_sync[3:2], ^sent_gray_sync[3:1], ^sent_gray_sync};

  // The decoded count and the end toggle are registered together, which keeps their
  // order and takes the Gray decode off the claim path into the other lanes.
  always_ff @(posedge clk_core) begin
    sent_count_q <= sent_count;
    done_sync_q  <= done_sync;
  end

  assign sent_pending = (sent_count_q != sent_seen_q);
  assign done_pending = (done_sync_q != done_seen_q);
  assign tracking     = (ctrl_q == C_BUILD || ctrl_q == C_WAIT_PHY || ctrl_q == C_DRAIN) && !phy_gone;
  assign ppdu_end     = done_pending && !sent_pending && tracking;
  assign phy_lost     = phy_gone && !phy_gone_q;

  // Outside a PPDU the seen counts follow the PHY side, which starts from zero again after
  // either side's reset and may still show its old count for a few cycles after ours.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      sent_seen_q <= '0;
      done_seen_q <= 1'b0;
      phy_gone_q  <= 1'b0;
    end else begin
      phy_gone_q <= phy_gone;
      if (!tracking) begin
        sent_seen_q <= sent_count_q;
        done_seen_q <= done_sync_q;
      end else begin
        if (sent_pending)
          sent_seen_q <= sent_seen_q + 4'd1;
        if (ppdu_end)
          done_seen_q <= done_sync_q;
      end
    end
  end

  // STATUS
  logic        status_full;
  logic        status_empty;
  logic        status_push;
  logic [47:0] status_entry;

  lane_status #(
    .LINK (LINK)
  ) u_status (
    .clk       (clk_core),
    .rst       (rst_core),
    .clk_en    (clk_en),
    .push      (status_push),
    .entry     (status_entry),
    .full      (status_full),
    .empty     (status_empty),
    .sent      (sent_pending && tracking),
    .abort_all (ppdu_end || phy_lost),
    .sts_valid (sts_valid),
    .sts_ready (sts_ready),
    .sts_data  (sts_data)
  );

  // BUILDER AND PAYLOAD READER
  logic          build_start;
  logic          build_busy;
  logic          align_busy;
  logic          align_start;
  logic [1:0]    align_aci;
  logic [15:0]   align_row;
  logic [3:0]    align_offset;
  logic [13:0]   align_length;
  logic          align_release;
  logic          align_valid;
  logic          align_ready;
  logic [31:0]   align_data;
  logic          txw_valid;
  logic          txw_ready;
  logic [31:0]   txw_data;
  logic          txw_first;
  logic          txw_last;
  logic [1:0]    txw_bytes;
  logic          txw_mpdu_end;
  logic [LW-1:0] tx_wlevel;

  assign build_start = sel_valid && sel_ack && ctrl_q == C_SELECT && !phy_gone;

  lane_build #(
    .DEPTH (PHY_FIFO_DEPTH)
  ) u_build (
    .clk           (clk_core),
    .rst           (rst_core),
    .clk_en        (clk_en),
    .start         (build_start),
    .granted       (sel_granted),
    .grant_aci     (sel_aci),
    .null_tid      (sel_null_tid),
    .psdu_length   (psdu_length),
    .tid_limit     (trig_user[44:42]),
    .duration      (mpdu_duration),
    .ta            (trig_ta),
    .mac           (mac_q),
    .bssid         (bssid_q),
    .queue_size    (queue_size),
    .ppdu_over     (ppdu_end && ctrl_q == C_BUILD),
    .stop          (phy_gone),
    .busy          (build_busy),
    .head_valid    (head_valid),
    .head_desc     (head_desc),
    .head_idx      (head_idx),
    .head_row      (head_row),
    .head_size     (head_size),
    .head_delim    (head_delim),
    .head_staged   (head_staged),
    .claim_valid   (claim_valid),
    .claim_aci     (claim_aci),
    .claim_idx     (claim_idx),
    .claim_won     (claim_won),
    .status_full   (status_full),
    .status_push   (status_push),
    .status_entry  (status_entry),
    .align_busy    (align_busy),
    .align_start   (align_start),
    .align_aci     (align_aci),
    .align_row     (align_row),
    .align_offset  (align_offset),
    .align_length  (align_length),
    .align_release (align_release),
    .align_valid   (align_valid),
    .align_ready   (align_ready),
    .align_data    (align_data),
    .fifo_level    (tx_wlevel),
    .fifo_ready    (txw_ready),
    .fifo_valid    (txw_valid),
    .fifo_data     (txw_data),
    .fifo_first    (txw_first),
    .fifo_last     (txw_last),
    .fifo_bytes    (txw_bytes),
    .fifo_mpdu_end (txw_mpdu_end)
  );

  lane_align u_align (
    .clk           (clk_core),
    .rst           (rst_core),
    .clk_en        (clk_en),
    .start         (align_start),
    .start_aci     (align_aci),
    .start_row     (align_row),
    .start_offset  (align_offset),
    .start_length  (align_length),
    .release_mpdu  (align_release),
    .busy          (align_busy),
    .rd_valid      (rd_valid),
    .rd_aci        (rd_aci),
    .rd_row        (rd_row),
    .rd_ready      (rd_ready),
    .rd_data       (rd_data),
    .rd_data_valid (rd_data_valid),
    .rd_data_high  (rd_data_high),
    .written_row   (written_row),
    .hold_valid    (hold_valid),
    .hold_aci      (hold_aci),
    .hold_row      (hold_row),
    .out_valid     (align_valid),
    .out_ready     (align_ready),
    .out_data      (align_data)
  );

  // TRANSMIT FIFO
  logic          txr_valid;
  logic          txr_ready;
  logic [36:0]   txr_data;
  logic [LW-1:0] tx_rlevel;

  async_fifo #(
    .WIDTH (37),
    .DEPTH (PHY_FIFO_DEPTH)
  ) u_tx_fifo (
    .wclk   (clk_core),
    .wrst   (core_reset),
    .wvalid (txw_valid),
    .wready (txw_ready),
    .wdata  ({txw_mpdu_end, txw_first, txw_last, txw_bytes, txw_data}),
    .rclk   (clk_phy),
    .rrst   (phy_reset),
    .rvalid (txr_valid),
    .rready (txr_ready),
    .rdata  (txr_data),
    .wlevel (tx_wlevel),
    .rlevel (tx_rlevel)
  );

  lane_phy_tx #(
    .DEPTH (PHY_FIFO_DEPTH)
  ) u_phy_tx (
    .clk            (clk_phy),
    .rst            (rst_phy),
    .core_gone      (core_gone_phy),
    .vec_fifo_valid (vecr_valid),
    .vec_fifo_ready (vecr_ready),
    .vec_fifo_data  (vecr_data),
    .fifo_valid     (txr_valid),
    .fifo_ready     (txr_ready),
    .fifo_data      (txr_data),
    .fifo_level     (tx_rlevel),
    .txvec_valid    (txvec_valid),
    .txvec_ready    (txvec_ready),
    .txvec_data     (txvec_data),
    .txvec_first    (txvec_first),
    .txvec_last     (txvec_last),
    .tx_valid       (tx_valid),
    .tx_ready       (tx_ready),
    .tx_data        (tx_data),
    .tx_first       (tx_first),
    .tx_last        (tx_last),
    .tx_bytes       (tx_bytes),
    .tx_abort       (tx_abort),
    .sent_gray      (sent_gray),
    .done_toggle    (done_toggle)
  );

  // RESPONSE CONTROL
  logic sel_pending_q;  // a request is still held for ac_select after the PHY side left

  assign sel_valid      = (ctrl_q == C_SELECT || (ctrl_q == C_DRAIN && sel_pending_q)) && clk_en;
  assign sel_pref_aci   = trig_user[47:46];
  assign sel_pref_level = trig_user[45];
  assign sel_tid_limit  = trig_user[44:42];

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      ctrl_q        <= C_IDLE;
      vec_index_q   <= '0;
      sel_pending_q <= 1'b0;
    end else begin
      case (ctrl_q)
        C_IDLE: begin
          if (trig_valid && !phy_gone)
            ctrl_q <= C_PLAN;
        end
        C_PLAN: begin
          if (plan_done)
            if (plan_ok)
              ctrl_q <= C_VECTOR;
            else
              ctrl_q <= C_IDLE;
        end
        C_VECTOR: begin
          if (vecw_ready) begin
            vec_index_q <= vec_index_q + 2'd1;
            if (vec_index_q == 2'd3)
              ctrl_q <= C_SELECT;
          end
        end
        C_SELECT: begin
          if (sel_ack && sel_valid)
            ctrl_q <= C_BUILD;
        end
        C_BUILD: begin
          if (ppdu_end)
            ctrl_q <= C_DRAIN;
          else if (!build_busy)
            ctrl_q <= C_WAIT_PHY;
        end
        C_WAIT_PHY: begin
          if (ppdu_end)
            ctrl_q <= C_IDLE;
        end
        default: begin
          if (sel_ack && sel_valid)
            sel_pending_q <= 1'b0;
          if (!build_busy && (!sel_pending_q || (sel_ack && sel_valid)))
            ctrl_q <= C_IDLE;
        end
      endcase
      if (phy_gone && ctrl_q != C_IDLE && ctrl_q != C_DRAIN) begin
        ctrl_q        <= C_DRAIN;
        vec_index_q   <= '0;
        sel_pending_q <= (ctrl_q == C_SELECT) && !(sel_ack && sel_valid);
      end
    end
  end

  assign quiet = status_empty && ctrl_q != C_BUILD;

  // The staging region must already be clocked when a claim is made, or the claim
  // is refused and a head that fits exactly is lost to a filler.
  assign building = ctrl_q == C_SELECT || ctrl_q == C_BUILD;

  // GATING
  assign wake = rxf_valid || !deagg_idle || !trig_idle || (ctrl_q != C_IDLE) || !status_empty
             || sent_pending || done_pending || (phy_gone != phy_gone_q)
             || (sent_count != sent_count_q) || (done_sync != done_sync_q);

  // FIRST WORD CHECK
  // Neither simulator nor synthesis front end takes a ranged SVA delay, so the check counts
  // cycles itself. The counter feeds only the assertion and goes when assertions are ignored.
  logic [3:0] grant_age_q;      // cycles since the grant while the first word is due

  always_ff @(posedge clk_core) begin
    if (core_reset || (txw_valid && txw_ready && txw_first))
      grant_age_q <= '0;
    else if (build_start || grant_age_q != 4'd0)
      grant_age_q <= grant_age_q + 4'd1;
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset)
      assert (grant_age_q <= 4'd8);
  end

endmodule
