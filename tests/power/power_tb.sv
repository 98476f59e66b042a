// Top-level testbench run that dumps the netlist's activity in one window for power
module power_tb;
  timeunit 1ns;
  timeprecision 1ps;

  firn_tb bench ();

  // The window comes from the bench's own figures of an earlier run. Only
  // the nets of each netlist module are dumped, not the cell models' inside.
  real from_ns;
  real to_ns;
  string file;

  initial begin
    if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)
        || !$value$plusargs("dump_file=%s", file))
      $fatal(1, "power_tb: needs +dump_from_ns, +dump_to_ns and +dump_file");
    #(from_ns);
    $dumpfile(file);
    $dumpvars(1, bench.dut);
    $dumpvars(1, bench.dut.u_part0);
    $dumpvars(1, bench.dut.u_part1);
    $dumpvars(1, bench.dut.u_part2);
    $dumpvars(1, bench.dut.u_part3);
    $dumpvars(1, bench.dut.u_part4);
    $dumpvars(1, bench.dut.u_part5);
    $dumpvars(1, bench.dut.u_part6);
    $dumpvars(1, bench.dut.u_part7);
    #(to_ns - from_ns);
    $dumpflush;
    $display("power_tb: dumped %0.1f to %0.1f ns into %s", from_ns, to_ns, file);
    $finish;
  end

endmodule
