// Holds one domain's internal reset until every peer has acknowledged it.
module reset_hold #(
  parameter int PEERS = 1,
  parameter int WAIT  = 8,    // own cycles that cover a full round trip to the slowest peer
  parameter int EXTRA = 4     // own cycles for the peers' pointer resets to cross back
) (
  input  logic             clk,
  input  logic             rst_raw,    // raw reset, already synchronised
  input  logic [PEERS-1:0] ack,        // each peer's view of rst_sent, synchronised back
  output logic             rst,
  output logic             rst_sent    // rst one cycle later, for the peers' synchronisers
);

  localparam int LAST = WAIT + EXTRA;
  localparam int CW   = $clog2(LAST + 1);

  logic             hold_q;
  logic             rst_q;
  logic [CW-1:0]    count_q;
  logic [PEERS-1:0] low_seen_q;
  logic             waited;
  logic             acked;

  // An acknowledge is taken as the present reset's once it has been low since
  // this reset began, or once a whole round trip has passed. The second case
  // covers a release too short for a slow peer to notice, where the
  // acknowledge stays high and never drops.
  assign waited = (count_q == CW'(WAIT));
  assign acked  = &(ack & (low_seen_q | {PEERS{waited}}));

  // PEER ACKNOWLEDGES
  always_ff @(posedge clk) begin
    if (rst_raw && !hold_q)
      low_seen_q <= '0;
    else
      low_seen_q <= low_seen_q | ~ack;
  end

  // RESET HOLD
  always_ff @(posedge clk) begin
    if (rst_raw) begin
      hold_q  <= 1'b1;
      count_q <= '0;
    end else if (hold_q) begin
      if (count_q == CW'(LAST))
        hold_q <= 1'b0;
      else if (count_q > CW'(WAIT))
        count_q <= count_q + 1'b1;
      else if (acked)
        count_q <= CW'(WAIT + 1);
      else if (!waited)
        count_q <= count_q + 1'b1;
    end
  end

  // the synchronised raw reset acts at once, so ports close a cycle sooner
  assign rst = hold_q || rst_raw;

  // RESET SENT TO THE PEERS
  // The peers take a flop, never the OR. When the hold ends on the edge at
  // which the raw reset rises again, the OR can dip and hold_q is low for a
  // cycle, and a peer could take either as a release that never happened.
  always_ff @(posedge clk)
    rst_q <= rst;

  assign rst_sent = rst_q;

endmodule
