// Top-level testbench with a switching-activity record for power
module power_bench;
  timeunit 1ns;
  timeprecision 1ps;

  string activity_file;

  cre_tb bench ();

  initial begin
    if (!$value$plusargs("activity=%s", activity_file))
      $fatal(1, "no +activity file given");
    $dumpfile(activity_file);
    $dumpvars(0, bench.dut);
  end

endmodule
