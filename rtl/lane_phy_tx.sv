// PHY side of the transmit path, with the TXVECTOR, start threshold and underrun abort.
module lane_phy_tx #(
  parameter int DEPTH = 16,
  localparam int LW   = $clog2(DEPTH + 1)
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          core_gone,

  input  logic          vec_fifo_valid,
  output logic          vec_fifo_ready,
  input  logic [31:0]   vec_fifo_data,

  input  logic          fifo_valid,
  output logic          fifo_ready,
  input  logic [36:0]   fifo_data,       // MPDU end, first, last, bytes, data
  input  logic [LW-1:0] fifo_level,

  output logic          txvec_valid,
  input  logic          txvec_ready,
  output logic [31:0]   txvec_data,
  output logic          txvec_first,
  output logic          txvec_last,

  output logic          tx_valid,
  input  logic          tx_ready,
  output logic [31:0]   tx_data,
  output logic          tx_first,
  output logic          tx_last,
  output logic [1:0]    tx_bytes,
  output logic          tx_abort,

  output logic [3:0]    sent_gray,       // MPDUs whose last word was taken
  output logic          done_toggle      // flips once per PPDU end, after the sent count
);

  // TXVECTOR
  logic [1:0]    vec_index_q;
  logic [1:0]    vec_loaded_q;
  logic          vec_load;
  logic          vec_free;
  logic          vec_restart;
  logic          vec_stale_q;
  logic [1:0]    vec_base;
  logic          vector_done_q;
  logic [LW-1:0] start_level_q;
  logic [21:0]   psdu_words;

  // A clk_core reset restarts the word count at the next word boundary. A
  // word held at the PHY across the reset stays valid until it is taken,
  // and the count restarts when it goes (vec_stale_q remembers the reset).
  assign vec_free       = !txvec_valid || txvec_ready;
  assign vec_restart    = core_gone || vec_stale_q;
  assign vec_base       = vec_restart ? 2'd0 : vec_loaded_q;
  assign vec_load       = vec_fifo_valid && vec_free;
  assign vec_fifo_ready = vec_load;
  assign txvec_first    = (vec_index_q == 2'd0);
  assign txvec_last     = (vec_index_q == 2'd3);
  assign psdu_words     = 22'((25'(vec_fifo_data[23:0]) + 25'd3) >> 2);

  always_ff @(posedge clk) begin
    if (rst) begin
      txvec_valid  <= 1'b0;
      vec_loaded_q <= '0;
      vec_stale_q  <= 1'b0;
    end else begin
      if (txvec_valid && txvec_ready)
        txvec_valid <= 1'b0;
      if (vec_load) begin
        txvec_valid  <= 1'b1;
        vec_loaded_q <= vec_base + 2'd1;
      end else if (vec_restart && vec_free) begin
        vec_loaded_q <= '0;
      end
      if (vec_restart)
        vec_stale_q <= !vec_free;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      vec_index_q <= '0;
    else if (vec_load)
      vec_index_q <= vec_base;
  end

  always_ff @(posedge clk) begin
    if (vec_load) begin
      txvec_data  <= vec_fifo_data;
      if (vec_base == 2'd2)
        start_level_q <= (psdu_words < 22'(DEPTH / 2)) ? LW'(psdu_words) : LW'(DEPTH / 2);
    end
  end

  // PSDU
  typedef enum logic [1:0] {
    T_IDLE,
    T_WAIT,
    T_RUN,
    T_DISCARD
  } state_t;

  state_t     state_q;
  logic       taken;
  logic       next_ready;
  logic       load_word;
  logic       load_abort;
  logic [2:0] sent_q;        // low bits of the sent count; its top bit is sent_gray[3]
  logic [3:0] sent_next;
  logic [1:0] done_delay_q;

  assign taken      = tx_valid && tx_ready;
  assign next_ready = !tx_valid || (taken && !tx_last);
  assign load_word  = (state_q == T_RUN) && next_ready && fifo_valid;
  assign load_abort = ((state_q == T_RUN) && ((taken && !tx_last && !fifo_valid) || (!tx_valid && core_gone)))
                   || ((state_q == T_WAIT) && core_gone);
  assign fifo_ready = load_word || ((state_q == T_DISCARD) && fifo_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q       <= T_IDLE;
      vector_done_q <= 1'b0;
      tx_valid      <= 1'b0;
    end else begin
      if (txvec_valid && txvec_ready && txvec_last)
        vector_done_q <= 1'b1;
      if (taken)
        tx_valid <= 1'b0;
      if (load_word || load_abort)
        tx_valid <= 1'b1;
      case (state_q)
        T_IDLE: begin
          if (vector_done_q)
            state_q <= T_WAIT;
        end
        T_WAIT: begin
          if (core_gone) begin
            state_q       <= T_RUN;
            vector_done_q <= 1'b0;
          end else if (fifo_valid && fifo_level >= start_level_q) begin
            state_q       <= T_RUN;
            vector_done_q <= 1'b0;
          end
        end
        T_RUN: begin
          if (taken && tx_last)
            if (tx_abort)
              state_q <= T_DISCARD;
            else
              state_q <= T_IDLE;
        end
        default: begin
          if (core_gone || (fifo_valid && fifo_data[34]))
            state_q <= T_IDLE;
        end
      endcase
    end
  end

  // framing flags are reset so that no control output is unknown
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_first <= 1'b0;
      tx_last  <= 1'b0;
      tx_abort <= 1'b0;
    end else if (load_abort) begin
      tx_first <= !tx_valid;
      tx_last  <= 1'b1;
      tx_abort <= 1'b1;
    end else if (load_word) begin
      tx_last  <= fifo_data[34];
      tx_first <= fifo_data[35];
      tx_abort <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_abort) begin
      tx_data  <= 32'h0;
      tx_bytes <= 2'd0;
    end else if (load_word) begin
      tx_data  <= fifo_data[31:0];
      tx_bytes <= fifo_data[33:32];
    end
  end

  // SENT COUNT AND PPDU END, back to clk_core
  // The count and its Gray code share their top bit, which is held once.
  logic mpdu_end_q;

  assign sent_next = {sent_gray[3], sent_q} + 4'd1;

  always_ff @(posedge clk) begin
    if (load_word)
      mpdu_end_q <= fifo_data[36];
    else if (load_abort)
      mpdu_end_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst || core_gone) begin
      sent_q       <= '0;
      sent_gray    <= '0;
      done_delay_q <= '0;
      done_toggle  <= 1'b0;
    end else begin
      if (taken && mpdu_end_q) begin
        sent_q    <= sent_next[2:0];
        sent_gray <= sent_next ^ (sent_next >> 1);
      end
      // the end flips two cycles after the last count so that clk_core never sees it first
      done_delay_q <= {done_delay_q[0], taken && tx_last};
      if (done_delay_q[1])
        done_toggle <= !done_toggle;
    end
  end

endmodule
