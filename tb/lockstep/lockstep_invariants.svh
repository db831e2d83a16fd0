  // RTL INVARIANTS
  // Synthesis merged or dropped the registers below, which is sound only
  // while the RTL keeps each relation. A relation is checked on the RTL
  // wherever its registers are known, that is equal in the RTL and its twin.
  function automatic void invariant(input string name, input bit known, input bit holds);
    string text;
    if (!known) return;
    invariant_checks++;
    if (holds) return;
    invariant_failures++;
    text = $sformatf("%s broken at core cycle %0d (%0t)", name, core_cycle, $realtime);
    if (invariant_failures == 1) first_invariant = text;
    if (invariant_failures <= PRINTED) $display("LOCKSTEP INVARIANT %s", text);
  endfunction

  `define LOCKSTEP_LANE(lane) \
    invariant(`"lane.u_build.delim_q signature 0x4E and bits 1:0 zero`", \
              rtl.lane.u_build.delim_q == twin.lane.u_build.delim_q, \
              rtl.lane.u_build.delim_q[31:24] == 8'h4E && rtl.lane.u_build.delim_q[1:0] == 2'b00);

  function automatic void check_invariants();
    `LOCKSTEP_LANE(u_lane0)
    `LOCKSTEP_LANE(u_lane1)
    `LOCKSTEP_LANE(u_lane2)
  endfunction

  always @(posedge clk_core) if (armed) check_invariants();
  always @(posedge clk_phy) if (armed) check_invariants();
  always @(posedge clk_fab) if (armed) check_invariants();
