// Status queue that reports each claimed MPDU as sent or aborted, in claim order.
module lane_status #(
  parameter logic [1:0] LINK = 2'd0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        clk_en,

  input  logic        push,
  input  logic [47:0] entry,        // ACI, TID (bits 2:0), sequence, length, retry, ring index
  output logic        full,
  output logic        empty,
  input  logic        sent,         // one cycle: the oldest unsent MPDU left the PHY
  input  logic        abort_all,    // one cycle: every claimed MPDU not yet sent is aborted

  output logic        sts_valid,
  input  logic        sts_ready,
  output logic [63:0] sts_data
);

  localparam int DEPTH = 8;

  // A TID is 3 bits wide, and the report's TID field is 4, so bit 3 is
  // added as 0 on the way out rather than stored.
  logic [47:0] entry_q [DEPTH];
  logic [47:0] oldest;
  logic [3:0]  write_q;
  logic [3:0]  sent_q;
  logic [3:0]  read_q;
  logic [3:0]  abort_q;
  logic        report_sent;
  logic        report_abort;
  logic        pop;

  assign full         = (write_q - read_q) == 4'(DEPTH);
  assign empty        = (write_q == read_q);
  assign report_sent  = (read_q != sent_q);
  assign report_abort = !report_sent && (read_q != abort_q);
  assign sts_valid    = (report_sent || report_abort) && clk_en;
  assign oldest       = entry_q[read_q[2:0]];
  assign sts_data     = {report_sent ? 4'd1 : 4'd2, LINK, oldest[47:46], 1'b0, oldest[45:0], 9'b0};
  assign pop          = sts_valid && sts_ready;

  always_ff @(posedge clk) begin
    if (push)
      entry_q[write_q[2:0]] <= entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_q <= '0;
      sent_q  <= '0;
      read_q  <= '0;
      abort_q <= '0;
    end else begin
      if (push)
        write_q <= write_q + 4'd1;
      sent_q <= sent_q + 4'(sent) + 4'(pop && report_abort);
      if (pop)
        read_q <= read_q + 4'd1;
      // the abort mark trails the read pointer until an abort moves it ahead
      if (abort_all)
        abort_q <= write_q + (push ? 4'd1 : 4'd0);
      else if (pop && abort_q == read_q)
        abort_q <= read_q + 4'd1;
    end
  end

endmodule
