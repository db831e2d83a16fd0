  // RESET RELEASE
  // Outputs are judged from SETTLE clk_ring cycles after every domain has
  // left its power-on reset. Before that the hold of each internal reset
  // lasts a number of cycles that depends on the power-up state of its
  // acknowledge flags, which have no reset.
  localparam int SETTLE = 24;
  bit core_released = 1'b0;
  bit phy_released = 1'b0;
  bit fab_released = 1'b0;
  bit ring_released = 1'b0;
  bit armed = 1'b0;
  int settle_count = 0;

  always @(posedge rst_core_n) core_released = 1'b1;
  always @(posedge rst_phy_n) phy_released = 1'b1;
  always @(posedge rst_fab_n) fab_released = 1'b1;
  always @(posedge rst_ring_n) ring_released = 1'b1;

  always @(posedge clk_ring)
    if (core_released && phy_released && fab_released && ring_released && !armed) begin
      settle_count <= settle_count + 1;
      if (settle_count == SETTLE - 1) armed <= 1'b1;
    end

  // The RTL's own assertions wait too, because from a random start they can
  // fire in the first cycles, before the reset synchronisers have filled.
  initial $assertoff(0, rtl, twin);
  always @(posedge armed) $asserton(0, rtl, twin);

  // COUNTS
  localparam int PRINTED = 20;
  longint core_cycle = 0;
  longint armed_cycle = -1;
  longint edges = 0;
  longint differences = 0;
  longint unknowns = 0;
  int ports_differing [string];
  int ports_unknown [string];
  int data_edges [string];
  string first_difference = "";
  string first_unknown = "";
  longint invariant_checks = 0;
  longint invariant_failures = 0;
  string first_invariant = "";

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (armed && armed_cycle < 0) armed_cycle <= core_cycle;
  end

  // A bit in which the RTL and its twin differ is an X of the RTL, which
  // fails on its own. Every other bit must match the netlist. A data output is judged only while its valid is high, since the
  // RTL leaves it unknown between transfers.
  function automatic void compare_port(input string name, input string edge_name, input int width,
                                       input bit data, input bit valid, input logic [127:0] rtl_value,
                                       input logic [127:0] twin_value, input logic [127:0] gates_value);
    logic [127:0] mask;
    logic [127:0] unknown;
    string text;
    if (data && !valid) return;
    if (data) begin
      if (!data_edges.exists(name)) data_edges[name] = 0;
      data_edges[name]++;
    end
    mask = width >= 128 ? '1 : (128'd1 << width) - 128'd1;
    unknown = (rtl_value ^ twin_value) & mask;

    if (((rtl_value ^ gates_value) & mask & ~unknown) != '0) begin
      differences++;
      if (!ports_differing.exists(name)) ports_differing[name] = 0;
      ports_differing[name]++;
      text = $sformatf("core cycle %0d (%0t, %s edge) port %s: rtl %0h netlist %0h, rtl X bits %0h", core_cycle,
                       $realtime, edge_name, name, rtl_value & mask, gates_value & mask, unknown);
      if (differences == 1) first_difference = text;
      if (differences <= PRINTED) $display("LOCKSTEP DIFF %s", text);
    end

    if (unknown != '0) begin
      unknowns++;
      if (!ports_unknown.exists(name)) ports_unknown[name] = 0;
      ports_unknown[name]++;
      text = $sformatf("core cycle %0d (%0t, %s edge) port %s: rtl %0h twin %0h, X bits %0h", core_cycle,
                       $realtime, edge_name, name, rtl_value & mask, twin_value & mask, unknown);
      if (unknowns == 1) first_unknown = text;
      if (unknowns <= PRINTED) $display("LOCKSTEP X %s", text);
    end
  endfunction

  function automatic string port_list(input int counts [string]);
    string names;
    names = "";
    foreach (counts[name]) names = {names, " ", name, $sformatf("(%0d)", counts[name])};
    return names;
  endfunction

  // SAMPLING
  // Every clock's rising edge, before any register takes it, so that each
  // output is compared settled in the cycle of its own domain.
  always @(posedge clk_core) if (armed) begin edges++; compare_ports("clk_core"); end
  always @(posedge clk_phy) if (armed) begin edges++; compare_ports("clk_phy"); end
  always @(posedge clk_fab) if (armed) begin edges++; compare_ports("clk_fab"); end
  always @(posedge clk_ring) if (armed) begin edges++; compare_ports("clk_ring"); end

  // VERDICT
  final begin
    $display("LOCKSTEP NOTE data outputs compared while valid, edges per port:%s", port_list(data_edges));
    if (!armed) begin
      $display("LOCKSTEP FAIL the resets were never all released, nothing compared");
    end else if (differences == 0 && unknowns == 0 && invariant_failures == 0) begin
      $display("LOCKSTEP PASS %0d outputs equal on %0d clock edges from core cycle %0d to %0d, %0d invariant checks held",
               PORTS, edges, armed_cycle, core_cycle, invariant_checks);
    end else begin
      if (differences > 0) begin
        $display("LOCKSTEP PORTS differing:%s", port_list(ports_differing));
        $display("LOCKSTEP FAIL %0d differences on %0d outputs, first at %s", differences,
                 ports_differing.num(), first_difference);
      end
      if (unknowns > 0) begin
        $display("LOCKSTEP PORTS unknown:%s", port_list(ports_unknown));
        $display("LOCKSTEP FAIL %0d X on %0d outputs after reset, first at %s", unknowns, ports_unknown.num(),
                 first_unknown);
      end
      if (invariant_failures > 0)
        $display("LOCKSTEP FAIL %0d of %0d invariant checks failed, first %s", invariant_failures,
                 invariant_checks, first_invariant);
    end
  end
