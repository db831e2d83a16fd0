// Splitter of the received words into the RXVECTOR and the words of each MPDU.
module lane_deagg (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [1:0]  in_bytes,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_vec,     // the entry is the RXVECTOR word
  output logic        out_word,    // the entry carries an MPDU word
  output logic        out_start,
  output logic        out_end,
  output logic [1:0]  out_bytes,   // bytes in the MPDU's last word, 0 meaning 4
  output logic        out_bad,     // MPDU cut short by the end of the PSDU
  output logic        out_psdu_end,
  output logic        idle
);

  typedef enum logic [1:0] {
    S_IDLE,
    S_DELIM,
    S_MPDU,
    S_WHOLE
  } state_t;

  // INPUT REGISTER
  logic        in_valid_q;
  logic [31:0] in_data_q;
  logic        in_first_q;
  logic        in_last_q;
  logic [1:0]  in_bytes_q;
  logic        take;

  assign in_ready = !in_valid_q || take;
  assign idle     = !in_valid_q && !out_valid;

  always_ff @(posedge clk) begin
    if (rst)
      in_valid_q <= 1'b0;
    else if (in_ready)
      in_valid_q <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_ready && in_valid) begin
      in_data_q  <= in_data;
      in_first_q <= in_first;
      in_last_q  <= in_last;
      in_bytes_q <= in_bytes;
    end
  end

  // DELIMITER CHECK
  logic [7:0]  delim_crc;
  logic [13:0] delim_length;
  logic        delim_good;

  lane_crc8 u_crc8 (
    .d   (in_data_q[15:0]),
    .crc (delim_crc)
  );

  assign delim_length = {in_data_q[3:2], in_data_q[15:4]};
  assign delim_good   = (in_data_q[31:24] == 8'h4E) && (in_data_q[23:16] == delim_crc);

  // SPLIT
  state_t      state_q;
  logic [13:0] left_q;
  logic        start_q;
  logic        out_free;
  logic        left_short;
  logic        ampdu;
  logic [3:0]  format;

  assign out_free   = !out_valid || out_ready;
  assign take       = in_valid_q && out_free;
  assign left_short = (left_q[13:3] == '0) && (left_q[2:0] <= 3'd4);
  assign format     = in_data_q[3:0];
  assign ampdu      = (format >= 4'd2 && format <= 4'd6) || (format == 4'd1 && in_data_q[4]);

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q   <= S_IDLE;
      out_valid <= 1'b0;
    end else begin
      if (out_ready)
        out_valid <= 1'b0;
      if (take) begin
        if (in_first_q) begin
          out_valid <= 1'b1;
          if (ampdu)
            state_q <= S_DELIM;
          else
            state_q <= S_WHOLE;
        end else begin
          case (state_q)
            S_DELIM: begin
              out_valid <= in_last_q;
              if (in_last_q)
                state_q <= S_IDLE;
              else if (delim_good && delim_length != '0)
                state_q <= S_MPDU;
            end
            S_MPDU: begin
              out_valid <= 1'b1;
              if (in_last_q)
                state_q <= S_IDLE;
              else if (left_short)
                state_q <= S_DELIM;
            end
            S_WHOLE: begin
              out_valid <= 1'b1;
              if (in_last_q)
                state_q <= S_IDLE;
            end
            default: ;
          endcase
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      if (in_first_q || state_q == S_DELIM) begin
        left_q  <= delim_length;
        start_q <= 1'b1;
      end else begin
        left_q  <= left_q - 14'd4;
        start_q <= 1'b0;
      end
      out_data     <= in_data_q;
      out_vec      <= in_first_q;
      out_word     <= (state_q == S_MPDU || state_q == S_WHOLE) && !in_first_q;
      out_start    <= start_q;
      out_psdu_end <= in_last_q;
      if (state_q == S_WHOLE) begin
        out_end   <= in_last_q;
        out_bytes <= in_bytes_q;
        out_bad   <= 1'b0;
      end else begin
        out_end   <= left_short || in_last_q;
        out_bytes <= left_q[1:0];
        out_bad   <= !left_short;
      end
    end
  end

endmodule
