`timescale 1ns / 1ps

module scan_capture_tb;

  logic clk_core = 1'b0;
  logic clk_phy = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // DESIGN AND PATTERN SIZES
  // The include holds the design instance with its applied inputs, the
  // sizes of the pattern set and the task that sets the macro read words.
  `include "capture_top.svh"

  logic [7:0] load [(PATTERNS + 1) * SHIFTS];
  logic [INPUT_BITS-1:0] applied [PATTERNS];
  logic [MACRO_BITS-1:0] read_words [PATTERNS];
  int unload;

  // SHIFT
  // Every clock port runs at 100 MHz. scan_out is recorded while the clocks
  // are low, before the edge that moves the chains on.
  task automatic shift(input logic [7:0] bits);
    #2;
    $fwrite(unload, "%b\n", scan_out);
    scan_in = bits;
    #3;
    {clk_core, clk_phy, clk_fab, clk_ring} = 4'b1111;
    #5;
    {clk_core, clk_phy, clk_fab, clk_ring} = 4'b0000;
  endtask

  // CAPTURE
  // One rising edge per domain with scan_en low, in the order of the
  // reference. The macros are on no chain, so their read outputs are set
  // before the edges.
  task automatic capture(input int pattern);
    #5;
    scan_en = 1'b0;
    scan_in = '0;
    inputs = applied[pattern];
    words = read_words[pattern];
    place_words();
    #5 clk_ring = 1'b1;
    #5 clk_ring = 1'b0;
    #5 clk_fab = 1'b1;
    #5 clk_fab = 1'b0;
    #5 clk_phy = 1'b1;
    #5 clk_phy = 1'b0;
    #5 clk_core = 1'b1;
    #5 clk_core = 1'b0;
    #5 scan_en = 1'b1;
  endtask

  // PATTERNS
  // Each load also unloads the pattern before it. The last load is a flush
  // of zeros that only unloads.
  initial begin
    string work;
    inputs = '0;
    words = '0;
    if (!$value$plusargs("work=%s", work)) begin
      $display("FAIL scan capture: no +work directory given");
      $finish;
    end
    $readmemb({work, "/load.mem"}, load);
    $readmemb({work, "/inputs.mem"}, applied);
    $readmemb({work, "/macros.mem"}, read_words);
    unload = $fopen({work, "/unload.txt"}, "w");
    if (unload == 0) begin
      $display("FAIL scan capture: cannot write %s/unload.txt", work);
      $finish;
    end

    for (int pattern = 0; pattern <= PATTERNS; pattern++) begin
      for (int index = 0; index < SHIFTS; index++) begin
        shift(load[pattern * SHIFTS + index]);
      end
      if (pattern < PATTERNS) begin
        capture(pattern);
      end
    end
    $fclose(unload);
    $display("DONE scan capture: %0d patterns, %0d shifts each", PATTERNS, SHIFTS);
    $finish;
  end

endmodule
