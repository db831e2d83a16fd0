// Switching activity of the design under test over a whole bench run.
module activity_dump;

  string file;

  initial begin
    if (!$value$plusargs("saif=%s", file)) file = "activity.saif";
    $dumpfile(file);
    $dumpvars(0, tbr_tb.dut);
  end

endmodule

bind tbr_tb activity_dump u_activity_dump ();
