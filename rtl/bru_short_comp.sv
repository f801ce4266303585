// -----------------------------------------------------------------------------
// bru_short_comp.sv  Short-pulse boxcar compressor
// -----------------------------------------------------------------------------

module bru_short_comp (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        scan_en_i,

  input  logic        start_i,
  input  logic [27:0] sample_i,
  input  logic [1:0]  len_i,
  input  logic [1:0]  shift_i,

  output logic [31:0] bin_o
);

  // ---------------------------------------------------------------------------
  // Stage control
  // ---------------------------------------------------------------------------

  logic sum_due;
  logic round_due;
  logic stage_en;
  logic stage_clk;

  assign stage_en = start_i | sum_due | round_due;

  bru_clock_gate u_stage_gate (
    .clk_i     (clk_i),
    .en_i      (stage_en),
    .test_en_i (scan_en_i),
    .gclk_o    (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      sum_due   <= 1'b0;
      round_due <= 1'b0;
    end else begin
      sum_due   <= start_i;
      round_due <= sum_due;
    end
  end

  // ---------------------------------------------------------------------------
  // Sample history
  // ---------------------------------------------------------------------------

  logic signed [13:0] history_i [4];
  logic signed [13:0] history_q [4];
  logic               history_clk;

  bru_clock_gate u_history_gate (
    .clk_i     (clk_i),
    .en_i      (start_i),
    .test_en_i (scan_en_i),
    .gclk_o    (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history_i[0] <= sample_i[13:0];
    history_q[0] <= sample_i[27:14];
    for (int k = 1; k < 4; k++) begin
      history_i[k] <= history_i[k-1];
      history_q[k] <= history_q[k-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Boxcar sum
  // ---------------------------------------------------------------------------

  logic signed [15:0] sum_i;
  logic signed [15:0] sum_q;
  logic signed [15:0] next_sum_i;
  logic signed [15:0] next_sum_q;
  logic               sum_clk;

  always_comb begin
    next_sum_i = 16'(history_i[0]);
    next_sum_q = 16'(history_q[0]);
    for (int k = 1; k < 4; k++) begin
      if (2'(k) <= len_i) begin
        next_sum_i = next_sum_i + 16'(history_i[k]);
        next_sum_q = next_sum_q + 16'(history_q[k]);
      end
    end
  end

  bru_clock_gate u_sum_gate (
    .clk_i     (clk_i),
    .en_i      (sum_due),
    .test_en_i (scan_en_i),
    .gclk_o    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_i <= next_sum_i;
    sum_q <= next_sum_q;
  end

  // ---------------------------------------------------------------------------
  // Shift and round half up
  // ---------------------------------------------------------------------------

  // No saturation stage: four 14-bit samples, rounded and shifted, always fit in 16 bits
  function automatic logic [15:0] round_shift(input logic signed [15:0] value, input logic [1:0] shift);
    logic signed [16:0] rounded;
    rounded = 17'(value);
    if (shift != 2'd0) begin
      rounded = rounded + (17'sd1 <<< (shift - 2'd1));
    end
    return 16'(rounded >>> shift);
  endfunction

  logic round_clk;

  bru_clock_gate u_round_gate (
    .clk_i     (clk_i),
    .en_i      (round_due),
    .test_en_i (scan_en_i),
    .gclk_o    (round_clk)
  );

  always_ff @(posedge round_clk) begin
    bin_o[15:0]  <= round_shift(sum_i, shift_i);
    bin_o[31:16] <= round_shift(sum_q, shift_i);
  end

endmodule
