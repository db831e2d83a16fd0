// Length planner for the response PSDU.
module lane_plan (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,         // one cycle; the fields below hold until done
  input  logic        eht,
  input  logic [14:0] duration,
  input  logic [36:0] common,
  input  logic [47:0] user,

  output logic        done,          // one cycle
  output logic        ok,            // with done: the trigger is answered
  output logic [15:0] n_sym,
  output logic [21:0] psdu_length,
  output logic [15:0] mpdu_duration  // Duration field of our MPDUs
);

  // FIELDS
  logic [11:0] ul_length;
  logic [1:0]  gi_ltf;
  logic [2:0]  ltf_code;
  logic        ldpc_extra;
  logic [1:0]  a_init_code;
  logic        pe;
  logic [6:0]  ru_index;
  logic        ldpc;
  logic [3:0]  mcs;
  logic        dcm;
  logic [2:0]  nss_m1;
  logic [6:0]  target;

  assign ul_length   = common[15:4];
  assign gi_ltf      = common[21:20];
  assign ltf_code    = common[25:23];
  assign ldpc_extra  = common[27];
  assign a_init_code = common[35:34];
  assign pe          = common[36];
  assign ru_index    = user[19:13];
  assign ldpc        = user[20];
  assign mcs         = user[24:21];
  assign dcm         = user[25];
  assign nss_m1      = user[31:29];
  assign target      = user[38:32];

  // RATE TABLES
  // Data bits per symbol are n_sd * rate_six * nss / 6, with rate_six = 6 * bits * rate,
  // computed on the shared multiplier and divider rather than stored for every RU, MCS and
  // NSS. NSS enters before the division, so that the quotient is rounded down only once.
  logic [10:0] n_sd;
  logic [8:0]  n_sd_short;
  logic [5:0]  rate_six;
  logic [7:0]  rate_nss;       // rate_six * nss

  always_comb begin
    if (ru_index <= 7'd36) begin
      n_sd       = 11'd24;
      n_sd_short = 9'd6;
    end else if (ru_index <= 7'd52) begin
      n_sd       = 11'd48;
      n_sd_short = 9'd12;
    end else if (ru_index <= 7'd60) begin
      n_sd       = 11'd102;
      n_sd_short = 9'd24;
    end else if (ru_index <= 7'd64) begin
      n_sd       = 11'd234;
      n_sd_short = 9'd60;
    end else if (ru_index <= 7'd66) begin
      n_sd       = 11'd468;
      n_sd_short = 9'd120;
    end else if (ru_index == 7'd67) begin
      n_sd       = 11'd980;
      n_sd_short = 9'd240;
    end else begin
      n_sd       = 11'd1960;
      n_sd_short = 9'd492;
    end
  end

  always_comb begin
    case (mcs)
      4'd0:    rate_six = 6'd3;
      4'd1:    rate_six = 6'd6;
      4'd2:    rate_six = 6'd9;
      4'd3:    rate_six = 6'd12;
      4'd4:    rate_six = 6'd18;
      4'd5:    rate_six = 6'd24;
      4'd6:    rate_six = 6'd27;
      4'd7:    rate_six = 6'd30;
      4'd8:    rate_six = 6'd36;
      4'd9:    rate_six = 6'd40;
      4'd10:   rate_six = 6'd45;
      4'd11:   rate_six = 6'd50;
      4'd12:   rate_six = 6'd54;
      default: rate_six = 6'd60;
    endcase
  end

  always_comb begin
    case (nss_m1)
      3'd0:    rate_nss = {2'b0, rate_six};
      3'd1:    rate_nss = {1'b0, rate_six, 1'b0};
      default: rate_nss = {2'b0, rate_six} + {1'b0, rate_six, 1'b0};
    endcase
  end

  // preamble time, 200 + n_ltf * t_ltf
  logic [10:0] t_pre;

  always_comb begin
    case ({gi_ltf, ltf_code})
      {2'd0, 3'd0}: t_pre = 11'd248;
      {2'd0, 3'd1}: t_pre = 11'd296;
      {2'd0, 3'd2}: t_pre = 11'd392;
      {2'd0, 3'd3}: t_pre = 11'd488;
      {2'd0, 3'd4}: t_pre = 11'd584;
      {2'd1, 3'd0}: t_pre = 11'd280;
      {2'd1, 3'd1}: t_pre = 11'd360;
      {2'd1, 3'd2}: t_pre = 11'd520;
      {2'd1, 3'd3}: t_pre = 11'd680;
      {2'd1, 3'd4}: t_pre = 11'd840;
      {2'd2, 3'd0}: t_pre = 11'd360;
      {2'd2, 3'd1}: t_pre = 11'd520;
      {2'd2, 3'd2}: t_pre = 11'd840;
      {2'd2, 3'd3}: t_pre = 11'd1160;
      {2'd2, 3'd4}: t_pre = 11'd1480;
      default:      t_pre = 11'd0;
    endcase
  end

  // SEQUENCE
  // Each multiply and divide state spends its first cycle loading operands.
  typedef enum logic [3:0] {
    P_IDLE,
    P_RATE,          // n_sd * rate_nss
    P_RATE_DIV,      // / 6
    P_SHORT,         // n_sd_short * rate_nss
    P_SHORT_DIV,     // / 6
    P_BLOCKS,        // (UL_Length + 5) / 3
    P_TXTIME,
    P_NUMERATOR,
    P_SYMBOLS,       // / t_sym
    P_PRODUCT,       // (n_sym_init - 1) * n_dbps
    P_SUM,
    P_CHECK,
    P_DONE
  } state_t;

  state_t      state_q;
  logic [4:0]  count_q;
  logic        multiplying;
  logic        dividing;
  logic        loading;
  logic        last_step;

  assign multiplying = (state_q == P_RATE || state_q == P_SHORT || state_q == P_PRODUCT);
  assign dividing    = (state_q == P_RATE_DIV || state_q == P_SHORT_DIV || state_q == P_BLOCKS
                     || state_q == P_SYMBOLS);
  assign loading     = (count_q == 5'd0);
  assign last_step   = multiplying ? (count_q == 5'd9) : (count_q == 5'd17);

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= P_IDLE;
      done    <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state_q)
        P_IDLE: begin
          if (start)
            state_q <= P_RATE;
        end
        P_TXTIME: begin
          state_q <= P_NUMERATOR;
        end
        P_NUMERATOR: begin
          state_q <= P_SYMBOLS;
        end
        P_SUM: begin
          state_q <= P_CHECK;
        end
        P_CHECK: begin
          state_q <= P_DONE;
        end
        P_DONE: begin
          state_q <= P_IDLE;
          done    <= 1'b1;
        end
        default: begin
          if (last_step)
            state_q <= state_t'(state_q + 4'd1);
        end
      endcase
    end
  end

  // SHARED MULTIPLIER AND DIVIDER
  logic [16:0] dividend_q;        // quotient bits shift in from the right
  logic [7:0]  remainder_q;
  logic [7:0]  divisor_q;
  logic [8:0]  remainder_shift;
  logic [8:0]  remainder_sub;
  logic        quotient_bit;
  logic [8:0]  multiplier_q;
  logic [24:0] multiplicand_q;
  logic [24:0] product_q;

  assign remainder_shift = {remainder_q, dividend_q[16]};
  assign remainder_sub   = remainder_shift - {1'b0, divisor_q};
  assign quotient_bit    = !remainder_sub[8];

  // RESULTS
  logic [15:0] n_dbps_q;
  logic [13:0] n_dbps_short_q;
  logic [15:0] n_dbps_last_q;
  logic [16:0] last_adjust_q;     // n_dbps_last - 16 - tail, signed
  logic        fields_ok;
  logic [7:0]  t_sym;
  logic [15:0] txtime_part_q;     // blocks * 40, which is txtime - 200
  logic [12:0] duration_part_q;   // blocks * 4 + 36, which is TXTIME in us + 16
  logic [16:0] numerator;
  logic [16:0] duration_left;
  logic [9:0]  symbols_left;
  logic        total_negative_q;
  logic [25:0] total;
  logic        fail_q;

  assign fields_ok     = (gi_ltf != 2'd3) && (ltf_code <= 3'd4) && (ru_index <= 7'd68)
                      && (mcs <= (eht ? 4'd13 : 4'd11)) && !dcm && (nss_m1 <= 3'd2)
                      && !(target >= 7'd91 && target <= 7'd126);
  assign t_sym         = (gi_ltf == 2'd2) ? 8'd160 : 8'd144;
  assign numerator     = {1'b0, txtime_part_q} - {6'b0, t_pre};
  assign duration_left = {2'b0, duration} - {4'b0, duration_part_q};
  assign symbols_left  = dividend_q[9:0] - {9'b0, pe} - {9'b0, ldpc && ldpc_extra} - 10'd1;
  assign total         = {1'b0, product_q} + {{9{last_adjust_q[16]}}, last_adjust_q};

  // last symbol settles while the block count is divided
  always_ff @(posedge clk) begin
    if (state_q != P_IDLE) begin
      case (a_init_code)
        2'd1:    n_dbps_last_q <= {2'b0, n_dbps_short_q};
        2'd2:    n_dbps_last_q <= {1'b0, n_dbps_short_q, 1'b0};
        2'd3:    n_dbps_last_q <= {2'b0, n_dbps_short_q} + {1'b0, n_dbps_short_q, 1'b0};
        default: n_dbps_last_q <= n_dbps_q;
      endcase
      last_adjust_q <= {1'b0, n_dbps_last_q} - (ldpc ? 17'd16 : 17'd22);
    end
  end

  always_ff @(posedge clk) begin
    if (!(multiplying || dividing) || last_step)
      count_q <= '0;
    else
      count_q <= count_q + 5'd1;

    // operand loads
    if (loading) begin
      case (state_q)
        P_RATE: begin
          multiplier_q   <= {1'b0, rate_nss};
          multiplicand_q <= {14'b0, n_sd};
          product_q      <= '0;
          fail_q         <= 1'b0;
        end
        P_SHORT: begin
          n_dbps_q       <= dividend_q[15:0];
          multiplier_q   <= {1'b0, rate_nss};
          multiplicand_q <= {16'b0, n_sd_short};
          product_q      <= '0;
        end
        // The rate product reaches 19 bits (2x996 tones, MCS 13, NSS 3). Its top two bits
        // preload the remainder, which is exact because they stay below the divisor.
        P_RATE_DIV, P_SHORT_DIV: begin
          dividend_q  <= product_q[16:0];
          remainder_q <= {6'b0, product_q[18:17]};
          divisor_q   <= 8'd6;
        end
        P_BLOCKS: begin
          n_dbps_short_q <= dividend_q[13:0];
          dividend_q     <= {4'b0, 13'(ul_length) + 13'd5};
          remainder_q    <= '0;
          divisor_q      <= 8'd3;
        end
        P_SYMBOLS: begin
          dividend_q  <= {1'b0, numerator[15:0]};
          remainder_q <= '0;
          divisor_q   <= t_sym;
        end
        P_PRODUCT: begin
          n_sym          <= dividend_q[15:0] - {15'b0, pe};
          multiplier_q   <= symbols_left[8:0];
          multiplicand_q <= {9'b0, n_dbps_q};
          product_q      <= '0;
          fail_q         <= fail_q || symbols_left[9];
        end
        default: ;
      endcase
    end

    // steps
    if (multiplying && !loading) begin
      multiplier_q   <= {1'b0, multiplier_q[8:1]};
      multiplicand_q <= {multiplicand_q[23:0], 1'b0};
      if (multiplier_q[0])
        product_q <= product_q + multiplicand_q;
    end
    if (dividing && !loading) begin
      dividend_q  <= {dividend_q[15:0], quotient_bit};
      remainder_q <= quotient_bit ? remainder_sub[7:0] : remainder_shift[7:0];
    end

    // single-cycle states
    case (state_q)
      P_TXTIME: begin
        txtime_part_q   <= {dividend_q[10:0], 5'b0} + {2'b0, dividend_q[10:0], 3'b0};
        duration_part_q <= {dividend_q[10:0], 2'b0} + 13'd36;
      end
      P_NUMERATOR: begin
        fail_q        <= numerator[16] || !fields_ok;
        mpdu_duration <= duration_left[16] ? 16'd0 : duration_left[15:0];
      end
      P_SUM: begin
        psdu_length      <= total[24:3];
        total_negative_q <= total[25];
      end
      P_CHECK: begin
        fail_q <= fail_q || total_negative_q || psdu_length == '0;
      end
      default: ;
    endcase
  end

  assign ok = !fail_q;

endmodule
