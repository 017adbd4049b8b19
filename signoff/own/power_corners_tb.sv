// ============================================================================
// power_corners_tb.sv: the top-level testbench with an activity dump
// ============================================================================

module power_corners_tb;

  matsu_tfu_tb bench ();

  // Activity file
  initial begin
    string file;
    if (!$value$plusargs("activity=%s", file)) file = "activity.saif";
    $dumpfile(file);
    $dumpvars(0, bench.dut);
  end

endmodule
