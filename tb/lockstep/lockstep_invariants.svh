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

  // Since run r10 the RTL holds no register that repeats another or stays
  // constant from reset (tb/lockstep/README.rst), and no relation is left
  // to check. The hook stays for any that a later change brings.
  function automatic void check_invariants();
  endfunction

  always @(posedge clk_core) if (armed) check_invariants();
  always @(posedge clk_phy) if (armed) check_invariants();
  always @(posedge clk_fab) if (armed) check_invariants();
