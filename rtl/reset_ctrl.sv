// Reset synchronisers and the acknowledged reset hold of the four clock domains.
module reset_ctrl (
  input  logic clk_core,
  input  logic clk_phy,
  input  logic clk_fab,
  input  logic clk_ring,
  input  logic rst_core_n,
  input  logic rst_phy_n,
  input  logic rst_fab_n,
  input  logic rst_ring_n,

  output logic rst_core,
  output logic rst_phy,
  output logic rst_fab,
  output logic rst_ring,

  output logic phy_gone,         // clk_core domain
  output logic fab_gone,
  output logic ring_gone,
  output logic core_gone_phy,    // clk_phy domain
  output logic core_gone_fab,    // clk_fab domain
  output logic core_gone_ring    // clk_ring domain
);

  // The waits assume the specified clock periods. clk_core waits out a round
  // trip through clk_ring (3 x 10 ns + 3 x 1 ns), then two cycles of its
  // slowest peer and its own synchroniser, so that pointers a peer resets on
  // seeing clk_core gone have arrived. The other domains face only clk_core,
  // which is faster than each of them.
  localparam int CORE_WAIT  = 40;
  localparam int CORE_EXTRA = 24;
  localparam int PEER_WAIT  = 6;
  localparam int PEER_EXTRA = 4;

  // RAW RESET SYNCHRONISERS
  logic core_raw;
  logic phy_raw;
  logic fab_raw;
  logic ring_raw;

  reset_sync u_core_sync (.clk(clk_core), .rst_n_raw(rst_core_n), .rst(core_raw));
  reset_sync u_phy_sync  (.clk(clk_phy),  .rst_n_raw(rst_phy_n),  .rst(phy_raw));
  reset_sync u_fab_sync  (.clk(clk_fab),  .rst_n_raw(rst_fab_n),  .rst(fab_raw));
  reset_sync u_ring_sync (.clk(clk_ring), .rst_n_raw(rst_ring_n), .rst(ring_raw));

  // PEERS SEE EACH OTHER
  logic core_sent;
  logic phy_sent;
  logic fab_sent;
  logic ring_sent;

  sync_bit u_phy_gone       (.clk(clk_core), .d(phy_sent),  .q(phy_gone));
  sync_bit u_fab_gone       (.clk(clk_core), .d(fab_sent),  .q(fab_gone));
  sync_bit u_ring_gone      (.clk(clk_core), .d(ring_sent), .q(ring_gone));
  sync_bit u_core_gone_phy  (.clk(clk_phy),  .d(core_sent), .q(core_gone_phy));
  sync_bit u_core_gone_fab  (.clk(clk_fab),  .d(core_sent), .q(core_gone_fab));
  sync_bit u_core_gone_ring (.clk(clk_ring), .d(core_sent), .q(core_gone_ring));

  // ACKNOWLEDGES RETURNED
  logic core_ack_phy;
  logic core_ack_fab;
  logic core_ack_ring;
  logic phy_ack;
  logic fab_ack;
  logic ring_ack;

  sync_bit u_core_ack_phy  (.clk(clk_core), .d(core_gone_phy),  .q(core_ack_phy));
  sync_bit u_core_ack_fab  (.clk(clk_core), .d(core_gone_fab),  .q(core_ack_fab));
  sync_bit u_core_ack_ring (.clk(clk_core), .d(core_gone_ring), .q(core_ack_ring));
  sync_bit u_phy_ack       (.clk(clk_phy),  .d(phy_gone),       .q(phy_ack));
  sync_bit u_fab_ack       (.clk(clk_fab),  .d(fab_gone),       .q(fab_ack));
  sync_bit u_ring_ack      (.clk(clk_ring), .d(ring_gone),      .q(ring_ack));

  // INTERNAL RESETS
  reset_hold #(.PEERS(3), .WAIT(CORE_WAIT), .EXTRA(CORE_EXTRA)) u_core_hold (
    .clk      (clk_core),
    .rst_raw  (core_raw),
    .ack      ({core_ack_ring, core_ack_fab, core_ack_phy}),
    .rst      (rst_core),
    .rst_sent (core_sent)
  );

  reset_hold #(.PEERS(1), .WAIT(PEER_WAIT), .EXTRA(PEER_EXTRA)) u_phy_hold (
    .clk      (clk_phy),
    .rst_raw  (phy_raw),
    .ack      (phy_ack),
    .rst      (rst_phy),
    .rst_sent (phy_sent)
  );

  reset_hold #(.PEERS(1), .WAIT(PEER_WAIT), .EXTRA(PEER_EXTRA)) u_fab_hold (
    .clk      (clk_fab),
    .rst_raw  (fab_raw),
    .ack      (fab_ack),
    .rst      (rst_fab),
    .rst_sent (fab_sent)
  );

  reset_hold #(.PEERS(1), .WAIT(PEER_WAIT), .EXTRA(PEER_EXTRA)) u_ring_hold (
    .clk      (clk_ring),
    .rst_raw  (ring_raw),
    .ack      (ring_ack),
    .rst      (rst_ring),
    .rst_sent (ring_sent)
  );

endmodule
