// Workload activity dump

module activity_dump;
  string path;

  orkney_aj_tb bench ();

  // dump the design under test
  initial begin
    if (!$value$plusargs("activity=%s", path)) begin
      path = "activity.saif";
    end
    $dumpfile(path);
    $dumpvars(0, bench.dut);
  end
endmodule
