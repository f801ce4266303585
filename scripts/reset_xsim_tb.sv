// -----------------------------------------------------------------------------
// reset_xsim_tb.sv  Four-state check of control outputs after reset
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

`ifndef DUT
`define DUT bru
`endif

module reset_xsim_tb;

  localparam int RESET_CYCLES   = 4;
  localparam int SYNC_CYCLES    = 2;
  localparam int RELEASE_CYCLES = 100;

  logic        clk_i = 1'b0;
  logic        rst_ni = 1'b1;
  logic [31:0] s_axis_tdata_i = '0;
  logic [3:0]  s_axis_tuser_i = '0;
  logic        s_axis_tlast_i = 1'b0;
  logic        s_axis_tvalid_i = 1'b0;
  logic        s_axis_tready_o;
  logic [31:0] m_axis_tdata_o;
  logic [1:0]  m_axis_tuser_o;
  logic        m_axis_tlast_o;
  logic        m_axis_tvalid_o;
  logic        m_axis_tready_i = 1'b0;
  logic        scan_en_i = 1'b0;
  logic        test_mode_i = 1'b0;
  logic [7:0]  scan_in_i = '0;
  logic [7:0]  scan_out_o;

  int errors = 0;
  int cycle = 0;
  bit released = 1'b0;
  bit in_reset = 1'b0;

  `DUT dut (
    .clk_i           (clk_i),
    .rst_ni          (rst_ni),
    .s_axis_tdata_i  (s_axis_tdata_i),
    .s_axis_tuser_i  (s_axis_tuser_i),
    .s_axis_tlast_i  (s_axis_tlast_i),
    .s_axis_tvalid_i (s_axis_tvalid_i),
    .s_axis_tready_o (s_axis_tready_o),
    .m_axis_tdata_o  (m_axis_tdata_o),
    .m_axis_tuser_o  (m_axis_tuser_o),
    .m_axis_tlast_o  (m_axis_tlast_o),
    .m_axis_tvalid_o (m_axis_tvalid_o),
    .m_axis_tready_i (m_axis_tready_i),
    .scan_en_i       (scan_en_i),
    .test_mode_i     (test_mode_i),
    .scan_in_i       (scan_in_i),
    .scan_out_o      (scan_out_o)
  );

  always #5 clk_i = ~clk_i;

  // Output checks, away from the clock edges
  always @(negedge clk_i) begin
    cycle = cycle + 1;
    if (in_reset && cycle > 1 && (s_axis_tready_o !== 1'b0 || m_axis_tvalid_o !== 1'b0)) begin
      report($sformatf("tready %b tvalid %b while reset is asserted or synchronized", s_axis_tready_o, m_axis_tvalid_o));
    end
    if (released) begin
      if ($isunknown(s_axis_tready_o)) report($sformatf("s_axis_tready_o is %b", s_axis_tready_o));
      if ($isunknown(m_axis_tvalid_o)) report($sformatf("m_axis_tvalid_o is %b", m_axis_tvalid_o));
      if ($isunknown(m_axis_tlast_o)) report($sformatf("m_axis_tlast_o is %b", m_axis_tlast_o));
      if ($isunknown(m_axis_tuser_o)) report($sformatf("m_axis_tuser_o is %b", m_axis_tuser_o));
      if ($isunknown(scan_out_o)) report($sformatf("scan_out_o is %b", scan_out_o));
    end
  end

  task automatic report(string text);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("reset_xsim: cycle %0d: %s", cycle, text);
    end
  endtask

  // Reset with the clock running, then release
  initial begin
    #1;
    rst_ni = 1'b0;
    in_reset = 1'b1;
    cycle = 0;
    repeat (RESET_CYCLES) @(posedge clk_i);
    #2;
    rst_ni = 1'b1;
    released = 1'b1;
    repeat (SYNC_CYCLES) @(posedge clk_i);
    #2;
    in_reset = 1'b0;
    repeat (RELEASE_CYCLES) @(posedge clk_i);
    @(negedge clk_i);
    #1;

    if (errors == 0) begin
      $display("reset_xsim: PASS: control outputs known for %0d cycles after reset", RELEASE_CYCLES);
    end else begin
      $display("reset_xsim: FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
