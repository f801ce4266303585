// -----------------------------------------------------------------------------
// power_trace.sv  Testbench wrapper that records switching activity
// -----------------------------------------------------------------------------

`ifndef BENCH
`define BENCH bru_tb
`endif

module power_trace;

  string activity_file;

  `BENCH tb ();

  initial begin
    if ($value$plusargs("saif=%s", activity_file)) begin
      $dumpfile(activity_file);
      $dumpvars(0, tb.dut);
    end
  end

endmodule
