// -----------------------------------------------------------------------------
// valid_without_reset.sv  Reset case: output valid without a reset
// -----------------------------------------------------------------------------

module valid_without_reset (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic [31:0] s_axis_tdata_i,
  input  logic [3:0]  s_axis_tuser_i,
  input  logic        s_axis_tlast_i,
  input  logic        s_axis_tvalid_i,
  output logic        s_axis_tready_o,
  output logic [31:0] m_axis_tdata_o,
  output logic [1:0]  m_axis_tuser_o,
  output logic        m_axis_tlast_o,
  output logic        m_axis_tvalid_o,
  input  logic        m_axis_tready_i,
  input  logic        scan_en_i,
  input  logic        test_mode_i,
  input  logic [7:0]  scan_in_i,
  output logic [7:0]  scan_out_o
);

  logic rst_n;
  logic rst_edge_n;
  logic output_clk;
  logic [31:0] held_data;

  bru_reset_sync u_reset_sync (
    .clk_i       (clk_i),
    .rst_ni      (rst_ni),
    .test_mode_i (test_mode_i),
    .rst_no      (rst_n),
    .rst_edge_no (rst_edge_n)
  );

  bru_clock_gate u_output_gate (
    .clk_i     (clk_i),
    .en_i      (s_axis_tvalid_i | m_axis_tready_i),
    .test_en_i (scan_en_i),
    .gclk_o    (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_edge_n) begin
    if (!rst_edge_n) begin
      m_axis_tlast_o <= 1'b0;
      m_axis_tuser_o <= 2'd0;
    end else begin
      m_axis_tlast_o <= s_axis_tlast_i;
      m_axis_tuser_o <= s_axis_tuser_i[1:0];
    end
  end

  // The valid flag has lost its reset
  always_ff @(posedge output_clk) begin
    m_axis_tvalid_o <= s_axis_tvalid_i;
  end

  always_ff @(posedge output_clk) begin
    held_data <= s_axis_tdata_i;
  end

  always_ff @(posedge clk_i or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready_o <= 1'b0;
    end else begin
      s_axis_tready_o <= 1'b1;
    end
  end

  assign m_axis_tdata_o = held_data;
  assign scan_out_o = '0;

endmodule
