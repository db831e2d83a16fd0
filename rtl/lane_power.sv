// Transmit power from the trigger's target RSSI and path loss, clamped to the link's range.
module lane_power (
  input  logic       clk,
  input  logic       run,           // inputs are stable, results settle four cycles later
  input  logic [5:0] ap_tx_power,   // AP power plus 20 dBm
  input  logic [7:0] rssi,          // signed dBm
  input  logic [6:0] target,
  input  logic [7:0] power_max,     // signed dBm
  input  logic [7:0] power_min,     // signed dBm
  output logic [7:0] tx_power,      // signed dBm
  output logic [7:0] headroom
);

  // ap_tx_power - 20 - rssi lies in -147 .. 171, which nine bits hold
  logic signed [8:0]  path_loss_q;
  logic signed [10:0] wanted_q;
  logic               full_q;
  logic signed [10:0] raised_q;
  logic signed [10:0] lower;
  logic signed [10:0] upper;

  assign lower = 11'(signed'(power_min));
  assign upper = 11'(signed'(power_max));

  // the minimum is applied first, so the maximum wins when the two cross
  always_ff @(posedge clk) begin
    if (run) begin
      path_loss_q <= 9'(ap_tx_power) - 9'sd20 - 9'(signed'(rssi));
      wanted_q    <= 11'(path_loss_q) + 11'(target) - 11'sd110;
      full_q      <= (target == 7'd127);
      if (full_q)
        raised_q <= upper;
      else if (wanted_q < lower)
        raised_q <= lower;
      else
        raised_q <= wanted_q;
      tx_power    <= (raised_q > upper) ? power_max : raised_q[7:0];
      headroom    <= power_max - tx_power;
    end
  end

endmodule
