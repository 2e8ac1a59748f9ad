// Workload run of the testbench, dumping one time window for the idle power check
module idle_power_trace;
  timeunit 1ns;
  timeprecision 1ps;

  tobol_sq_tb bench ();

  real from_ns;
  real to_ns;
  string file;

  // Without the three plusargs the run dumps nothing and ends as the testbench ends it
  initial begin
    if ($value$plusargs("trace_from_ns=%f", from_ns) && $value$plusargs("trace_to_ns=%f", to_ns) &&
        $value$plusargs("trace_file=%s", file)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("TRACE %s from %0.3f to %0.3f ns", file, from_ns, to_ns);
      $finish;
    end
  end

endmodule
