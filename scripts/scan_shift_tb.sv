// -----------------------------------------------------------------------------
// scan_shift_tb.sv  Shift a pattern through every scan chain
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

`ifndef DUT
`define DUT bru
`endif

module scan_shift_tb;

  localparam int MAX_CYCLES = 65536;

  logic        clk_i = 1'b0;
  logic        rst_ni = 1'b1;
  logic        s_axis_tready_o;
  logic [31:0] m_axis_tdata_o;
  logic [1:0]  m_axis_tuser_o;
  logic        m_axis_tlast_o;
  logic        m_axis_tvalid_o;
  logic [7:0]  scan_in_i = '0;
  logic [7:0]  scan_out_o;

  logic [7:0]  pattern [MAX_CYCLES];
  logic [7:0]  observed [MAX_CYCLES];
  int          cycles;
  string       pattern_file;
  string       result_file;

  `DUT dut (
    .clk_i           (clk_i),
    .rst_ni          (rst_ni),
    .s_axis_tdata_i  (32'd0),
    .s_axis_tuser_i  (4'd0),
    .s_axis_tlast_i  (1'b0),
    .s_axis_tvalid_i (1'b0),
    .s_axis_tready_o (s_axis_tready_o),
    .m_axis_tdata_o  (m_axis_tdata_o),
    .m_axis_tuser_o  (m_axis_tuser_o),
    .m_axis_tlast_o  (m_axis_tlast_o),
    .m_axis_tvalid_o (m_axis_tvalid_o),
    .m_axis_tready_i (1'b0),
    .scan_en_i       (1'b1),
    .test_mode_i     (1'b1),
    .scan_in_i       (scan_in_i),
    .scan_out_o      (scan_out_o)
  );

  // Shift clock
  // The inputs change and the outputs are read at the falling edge, half a
  // period away from the rising edge that shifts.
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)
        || !$value$plusargs("result=%s", result_file)) begin
      $display("scan_shift: FAIL: +patterns, +cycles and +result are needed");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: FAIL: %0d cycles is over the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in_i = pattern[cycle];
      #10;
      observed[cycle] = scan_out_o;
      clk_i = 1'b1;
      #10;
      clk_i = 1'b0;
    end

    $writememb(result_file, observed, 0, cycles - 1);
    $display("scan_shift: DONE: %0d cycles", cycles);
    $finish;
  end

endmodule
