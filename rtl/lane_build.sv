// A-MPDU builder that fills the response PSDU and writes it into the transmit FIFO.
module lane_build #(
  parameter int  DEPTH = 16,
  localparam int LW    = $clog2(DEPTH + 1)
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                clk_en,

  input  logic                start,          // one cycle at grant
  input  logic                granted,
  input  logic [1:0]          grant_aci,
  input  logic [2:0]          null_tid,
  input  logic [21:0]         psdu_length,
  input  logic [2:0]          tid_limit,
  input  logic [15:0]         duration,
  input  logic [47:0]         ta,
  input  logic [47:0]         mac,
  input  logic [47:0]         bssid,
  input  logic [7:0][7:0]     queue_size,
  input  logic                ppdu_over,      // the PHY ended the PPDU: close the PSDU now
  input  logic                stop,           // the PHY side is gone: stop writing
  output logic                busy,

  // head of every AC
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

  // status entry per claim
  input  logic                status_full,
  output logic                status_push,
  output logic [47:0]         status_entry,   // the status entry less its TID bit 3, which is 0

  // payload reader
  input  logic                align_busy,
  output logic                align_start,
  output logic [1:0]          align_aci,
  output logic [15:0]         align_row,
  output logic [3:0]          align_offset,
  output logic [13:0]         align_length,
  output logic                align_release,
  input  logic                align_valid,
  output logic                align_ready,
  input  logic [31:0]         align_data,

  // TX FIFO write side
  input  logic [LW-1:0]       fifo_level,
  input  logic                fifo_ready,
  output logic                fifo_valid,
  output logic [31:0]         fifo_data,
  output logic                fifo_first,
  output logic                fifo_last,
  output logic [1:0]          fifo_bytes,
  output logic                fifo_mpdu_end
);

  localparam logic [31:0] DELIM_FILLER = 32'h4E14_0000;   // length 0, eof 0
  localparam logic [31:0] DELIM_EOF    = 32'h4E79_0001;   // length 0, eof 1
  localparam logic [31:0] DELIM_NULL   = 32'h4E53_01E0;   // length 30, eof 0
  localparam int          ABSENT_WAIT  = 8;

  typedef enum logic [2:0] {
    B_IDLE,
    B_DECIDE,
    B_MPDU,
    B_TAIL,
    B_FCS,
    B_EOF,
    B_FLUSH
  } state_t;

  state_t      state_q;

  // OUTPUT REGISTER
  logic        push;
  logic        out_free;
  logic        load;
  logic [31:0] load_data;
  logic        load_body;
  logic        load_last;
  logic [1:0]  load_bytes;
  logic        load_mpdu_end;
  logic        first_q;

  logic        fifo_room_q;
  logic        fifo_low_q;
  logic        crc_count_q;    // the word in the output register still has to enter the FCS

  // Loads look at the FIFO level of the cycle before, not at its ready, to keep the Gray
  // pointer arithmetic off the load path. Two free entries then still mean one now.
  always_ff @(posedge clk) begin
    if (state_q != B_IDLE || start) begin
      fifo_room_q <= (fifo_level <= LW'(DEPTH - 2));
      fifo_low_q  <= (fifo_level < LW'(DEPTH / 2));
    end
  end

  assign push     = fifo_valid && fifo_ready;
  assign out_free = !fifo_valid || fifo_room_q;

  // FCS
  logic [31:0] crc_q;
  logic [31:0] crc_next;
  logic [31:0] fcs;
  logic        tail_step;

  lane_crc32 u_crc (
    .crc_in  (crc_q),
    .data    (fifo_data),
    .whole   (!tail_step),
    .crc_out (crc_next)
  );

  assign fcs = ~crc_q;

  // RESPONSE STATE
  logic [1:0]  aci_q;
  logic [21:0] remain_q;
  logic        remain_changed_q;
  logic        sent_any_q;
  logic [7:0]  tid_mask_q;
  logic [3:0]  tid_count_q;
  logic [3:0]  absent_q;

  // CANDIDATE, the head as seen one cycle earlier
  logic        cand_valid_q;
  logic [62:46] cand_meta_q;   // retry, sequence, TID
  logic [17:0] cand_place_q;   // address mod 16, length
  logic [15:0] cand_idx_q;
  logic [15:0] cand_row_q;
  logic [13:0] cand_size_q;
  logic        cand_fits_q;
  logic        cand_exact_q;   // the subframe fills the PSDU
  logic        cand_tid_ok_q;
  logic        cand_staged_q;
  logic [2:0]  head_tid;
  logic        remain_ge_null_q;

  logic [63:0] head_desc_sel;

  assign head_desc_sel = head_desc[aci_q];
  assign head_tid      = head_desc_sel[48:46];

  always_ff @(posedge clk) begin
    if (state_q != B_IDLE) begin
      cand_valid_q     <= head_valid[aci_q];
      cand_meta_q      <= head_desc_sel[62:46];
      cand_place_q     <= head_desc_sel[17:0];
      cand_idx_q       <= head_idx[aci_q];
      cand_row_q       <= head_row[aci_q];
      cand_size_q      <= head_size[aci_q];
      cand_fits_q      <= ({8'b0, head_size[aci_q]} <= remain_q);
      cand_exact_q     <= ({8'b0, head_size[aci_q]} == remain_q);
      cand_tid_ok_q    <= tid_mask_q[head_tid] || ({1'b0, tid_limit} > tid_count_q);
      cand_staged_q    <= head_staged[aci_q];
      remain_ge_null_q <= (remain_q >= 22'd36);
    end
  end

  // DECISION
  logic fresh;
  logic allowed;
  logic take;
  logic won;

  assign fresh       = (state_q == B_DECIDE) && !remain_changed_q && !ppdu_over && !stop;
  assign allowed     = cand_valid_q && cand_fits_q && cand_tid_ok_q;
  assign take        = fresh && allowed && cand_staged_q && !status_full && !align_busy;
  assign claim_valid = take && clk_en;
  assign claim_aci   = aci_q;
  assign claim_idx   = cand_idx_q;
  assign won         = claim_valid && claim_won;

  assign status_push  = won;
  assign status_entry = {aci_q, cand_meta_q[48:46], cand_meta_q[61:50], cand_place_q[13:0],
                         cand_meta_q[62], cand_idx_q};

  // CURRENT MPDU
  logic        is_null_q;
  logic        delim_pending_q;
  // Every delimiter loaded here has the signature 0x4E and zero low bits
  // (desc_read builds them so, and DELIM_NULL is one), so only bits 23:2,
  // the CRC and the length, are held.
  logic [23:2] delim_q;
  logic [31:0] head_word;       // the granted AC's delimiter

  assign head_word = head_delim[aci_q];
  logic [2:0]  word_q;         // header word, 7 for every payload word after the QoS word
  logic [11:0] body_left_q;    // body words after the current one
  logic        at_last_q;
  logic [1:0]  tail_bytes_q;
  logic [1:0]  tail_left_q;
  logic [23:0] tail_q;
  logic        final_q;        // the subframe ends the PSDU
  logic [2:0]  tid_q;
  logic [11:0] sequence_q;
  logic        retry_q;
  logic        fcs_second_q;
  logic [31:0] header;
  logic [31:0] body;
  logic        body_ready;
  logic [7:0]  qos_byte;

  assign qos_byte = queue_size[tid_q];

  always_comb begin
    case (word_q)
      3'd0:    header = {duration, 4'b0000, retry_q, 3'b001, is_null_q ? 8'hC8 : 8'h88};
      3'd1:    header = ta[31:0];
      3'd2:    header = {mac[15:0], ta[47:32]};
      3'd3:    header = mac[47:16];
      3'd4:    header = bssid[31:0];
      3'd5:    header = {sequence_q, 4'b0000, bssid[47:32]};
      default: header = {is_null_q ? 16'h0000 : align_data[31:16], qos_byte, 5'b00010, tid_q};
    endcase
  end

  assign body        = (word_q == 3'd7) ? align_data : header;
  assign body_ready  = is_null_q || word_q < 3'd6 || align_valid;
  assign align_ready = (state_q == B_MPDU) && !delim_pending_q && !is_null_q && word_q >= 3'd6
                    && out_free && !ppdu_over && !stop;

  // FCS WORDS
  logic [31:0] fcs_first;
  logic [31:0] fcs_second;

  always_comb begin
    case (tail_bytes_q)
      2'd1:    fcs_first = {fcs[23:0], tail_q[7:0]};
      2'd2:    fcs_first = {fcs[15:0], tail_q[15:0]};
      2'd3:    fcs_first = {fcs[7:0], tail_q[23:0]};
      default: fcs_first = fcs;
    endcase
    case (tail_bytes_q)
      2'd1:    fcs_second = {24'h0, fcs[31:24]};
      2'd2:    fcs_second = {16'h0, fcs[31:16]};
      default: fcs_second = {8'h0, fcs[31:8]};
    endcase
  end

  assign tail_step = (state_q == B_TAIL) && !fifo_valid;

  // last word of the MPDU body; a partial one is held back for the FCS
  logic last_body;
  logic tail_take;

  assign last_body = (state_q == B_MPDU) && !delim_pending_q && body_ready && out_free
                  && at_last_q && !ppdu_over && !stop;
  assign tail_take = last_body && tail_bytes_q != 2'd0;

  // SEQUENCE
  logic        eof_last;
  logic        subframe_end;
  logic        waiting;
  logic        give_up;

  assign eof_last     = (remain_q <= 22'd4);
  assign subframe_end = fcs_second_q || tail_bytes_q == 2'd0;
  assign waiting      = allowed || (!cand_valid_q && absent_q != 4'(ABSENT_WAIT));
  assign give_up      = fresh && !waiting;

  always_comb begin
    load          = 1'b0;
    load_data     = 32'h0;
    load_body     = 1'b0;
    load_last     = 1'b0;
    load_bytes    = 2'd0;
    load_mpdu_end = 1'b0;
    case (state_q)
      B_DECIDE: begin
        if (fresh && waiting && !won && fifo_low_q && out_free) begin
          load      = 1'b1;
          load_data = DELIM_FILLER;
        end
      end
      B_MPDU: begin
        if (out_free && !ppdu_over && !stop) begin
          if (delim_pending_q) begin
            load      = 1'b1;
            load_data = {8'h4E, delim_q, 2'b00};
          end else if (body_ready && !(at_last_q && tail_bytes_q != 2'd0)) begin
            load      = 1'b1;
            load_data = body;
            load_body = 1'b1;
          end
        end
      end
      B_FCS: begin
        if (!ppdu_over && !stop && out_free && !crc_count_q) begin
          load          = 1'b1;
          load_data     = fcs_second_q ? fcs_second : fcs_first;
          load_last     = final_q && subframe_end;
          load_mpdu_end = !is_null_q && subframe_end;
        end
      end
      B_EOF: begin
        if (out_free && !ppdu_over && !stop) begin
          load       = 1'b1;
          load_data  = (remain_q[21:2] != '0) ? DELIM_EOF : 32'h0;
          load_last  = eof_last;
          load_bytes = (remain_q[21:2] != '0) ? 2'd0 : remain_q[1:0];
        end
      end
      B_FLUSH: begin
        if (out_free && !stop) begin
          load      = 1'b1;
          load_last = 1'b1;
        end
      end
      default: ;
    endcase
  end

  // QoS Null, alone when no AC was granted, or when nothing could be taken
  logic        null_start;
  logic [21:0] null_remain;

  assign null_start  = ((state_q == B_IDLE) && start && !granted && psdu_length >= 22'd36)
                    || ((state_q == B_DECIDE) && !won && give_up && !sent_any_q && remain_ge_null_q);
  assign null_remain = (state_q == B_IDLE) ? psdu_length : remain_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q    <= B_IDLE;
      fifo_valid <= 1'b0;
    end else begin
      if (push)
        fifo_valid <= 1'b0;
      if (load)
        fifo_valid <= 1'b1;
      if (stop)
        fifo_valid <= 1'b0;
      case (state_q)
        B_IDLE: begin
          if (start && granted)
            state_q <= B_DECIDE;
          else if (start && psdu_length >= 22'd36)
            state_q <= B_MPDU;
          else if (start)
            state_q <= B_EOF;
        end
        B_DECIDE: begin
          if (won || null_start)
            state_q <= B_MPDU;
          else if (give_up)
            state_q <= B_EOF;
        end
        B_MPDU: begin
          if (tail_take)
            state_q <= B_TAIL;
          else if (last_body)
            state_q <= B_FCS;
        end
        B_TAIL: begin
          if (tail_step && tail_left_q == 2'd1)
            state_q <= B_FCS;
        end
        B_FCS: begin
          if (load && subframe_end && final_q)
            state_q <= B_IDLE;
          else if (load && subframe_end && is_null_q)
            state_q <= B_EOF;
          else if (load && subframe_end)
            state_q <= B_DECIDE;
        end
        B_EOF: begin
          if (load && eof_last)
            state_q <= B_IDLE;
        end
        default: begin
          if (load)
            state_q <= B_IDLE;
        end
      endcase
      if (state_q != B_IDLE && state_q != B_FLUSH && ppdu_over)
        state_q <= B_FLUSH;
      if (stop)
        state_q <= B_IDLE;
    end
  end

  // every change of the remaining bytes costs one cycle, so the candidate is recomputed
  always_ff @(posedge clk) begin
    remain_changed_q <= 1'b0;
    align_start      <= 1'b0;
    if (load)
      first_q <= 1'b0;
    if (load && state_q == B_EOF) begin
      remain_q         <= (remain_q[21:2] != '0) ? remain_q - 22'd4 : 22'd0;
      remain_changed_q <= 1'b1;
    end
    if (state_q == B_DECIDE) begin
      absent_q <= cand_valid_q ? 4'd0 : absent_q + ((absent_q == 4'(ABSENT_WAIT)) ? 4'd0 : 4'd1);
      if (load) begin
        remain_q         <= remain_q - 22'd4;
        remain_changed_q <= 1'b1;
      end
    end
    case (state_q)
      B_IDLE: begin
        if (start) begin
          aci_q            <= grant_aci;
          remain_q         <= psdu_length;
          remain_changed_q <= 1'b1;
          sent_any_q       <= 1'b0;
          tid_mask_q       <= '0;
          tid_count_q      <= '0;
          absent_q         <= '0;
          first_q          <= 1'b1;
          tid_q            <= null_tid;
        end
      end
      B_DECIDE: begin
        if (won) begin
          is_null_q        <= 1'b0;
          delim_pending_q  <= 1'b1;
          delim_q          <= head_word[23:2];
          word_q           <= '0;
          body_left_q      <= 12'((15'(cand_place_q[13:0]) + 15'd29) >> 2) - 12'd1;
          at_last_q        <= 1'b0;
          tail_bytes_q     <= 2'(cand_place_q[1:0] + 2'd2);
          tail_left_q      <= 2'(cand_place_q[1:0] + 2'd2);
          final_q          <= cand_exact_q;
          remain_q         <= remain_q - {8'b0, cand_size_q};
          remain_changed_q <= 1'b1;
          sent_any_q       <= 1'b1;
          tid_q            <= cand_meta_q[48:46];
          sequence_q       <= cand_meta_q[61:50];
          retry_q          <= cand_meta_q[62];
          fcs_second_q     <= 1'b0;
          tid_mask_q[cand_meta_q[48:46]] <= 1'b1;
          if (!tid_mask_q[cand_meta_q[48:46]])
            tid_count_q <= tid_count_q + 4'd1;
          align_start      <= 1'b1;
        end
      end
      B_MPDU: begin
        if (load)
          delim_pending_q <= 1'b0;
        if (load && !delim_pending_q) begin
          word_q      <= (word_q == 3'd7) ? 3'd7 : word_q + 3'd1;
          body_left_q <= body_left_q - 12'd1;
          at_last_q   <= (body_left_q == 12'd1);
        end
        if (tail_take)
          tail_q <= body[23:0];
      end
      B_FCS: begin
        if (load)
          fcs_second_q <= 1'b1;
      end
      default: ;
    endcase
    if (tail_step)
      tail_left_q <= tail_left_q - 2'd1;
    if (null_start) begin
      is_null_q        <= 1'b1;
      delim_pending_q  <= 1'b1;
      delim_q          <= DELIM_NULL[23:2];
      word_q           <= '0;
      body_left_q      <= 12'd6;
      at_last_q        <= 1'b0;
      tail_bytes_q     <= 2'd2;
      tail_left_q      <= 2'd2;
      final_q          <= (null_remain == 22'd36);
      remain_q         <= null_remain - 22'd36;
      remain_changed_q <= 1'b1;
      sequence_q       <= '0;
      retry_q          <= 1'b0;
      fcs_second_q     <= 1'b0;
    end
  end

  // OUTPUT AND FCS REGISTERS
  always_ff @(posedge clk) begin
    if (load) begin
      fifo_data     <= load_data;
      fifo_first    <= first_q;
      fifo_last     <= load_last;
      fifo_bytes    <= load_bytes;
      fifo_mpdu_end <= load_mpdu_end;
    end
    if (tail_step)
      fifo_data <= {8'h00, fifo_data[31:8]};
    if (tail_take)
      fifo_data <= body;
    crc_count_q <= load && load_body;
    if (load && delim_pending_q && state_q == B_MPDU)
      crc_q <= 32'hFFFFFFFF;
    else if (crc_count_q || tail_step)
      crc_q <= crc_next;
  end

  assign align_aci     = aci_q;
  assign align_row     = cand_row_q;
  assign align_offset  = cand_place_q[17:14];
  assign align_length  = cand_place_q[13:0];
  assign align_release = !is_null_q && (last_body || ((ppdu_over || stop)
                      && (state_q == B_MPDU || state_q == B_TAIL || state_q == B_FCS)));
  assign busy          = (state_q != B_IDLE) || fifo_valid || align_busy;

endmodule
