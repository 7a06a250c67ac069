// Port activity of the sustained workload, for the power pricing of release 2.1's layout
module l2pf_power_vcd;
  l2pf_tb bench ();

  string vcd_file;

  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file)) vcd_file = "workload.vcd";
    $dumpfile(vcd_file);
    $dumpvars(1, bench.dut);
  end
endmodule
