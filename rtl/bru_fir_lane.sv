// -----------------------------------------------------------------------------
// bru_fir_lane.sv  Long-pulse FIR lane with Booth complex MAC
// -----------------------------------------------------------------------------

module bru_fir_lane #(
  parameter int ACC_WIDTH = 29
) (
  input  logic                        clk_i,
  input  logic                        rst_ni,
  input  logic                        scan_en_i,
  input  logic                        run_i,
  input  logic                        write_i,
  input  logic                        read_i,
  input  logic                        multiply_i,
  input  logic                        accumulate_i,
  input  logic                        first_i,
  input  logic [27:0]                 sample_i,
  input  logic [19:0]                 coef_i,
  output logic [27:0]                 evict_o,
  output logic signed [ACC_WIDTH-1:0] acc_i_o,
  output logic signed [ACC_WIDTH-1:0] acc_q_o
);

  localparam int TAPS   = 28;
  localparam int DIGITS = 5;
  localparam int ROWS   = 13;

  // Each Booth row carries {~sign, low bits} in place of its sign extension,
  // so the tree adds one constant per row weight instead.
  localparam int                   SIGN_WEIGHTS = 341 << 14;
  localparam logic [ACC_WIDTH-1:0] REAL_BIAS    = ACC_WIDTH'(-(2 * SIGN_WEIGHTS + (1 << 13)));
  localparam logic [ACC_WIDTH-1:0] IMAG_BIAS    = ACC_WIDTH'(-(2 * SIGN_WEIGHTS));

  // ---------------------------------------------------------------------------
  // Arithmetic functions
  // ---------------------------------------------------------------------------

  function automatic logic [ACC_WIDTH-1:0] carry3(
    input logic [ACC_WIDTH-1:0] a,
    input logic [ACC_WIDTH-1:0] b,
    input logic [ACC_WIDTH-1:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Radix-4 Booth row
  function automatic logic [ACC_WIDTH-1:0] booth_row(
    input logic [9:0]  multiplier,
    input logic [13:0] multiplicand,
    input int          digit
  );
    logic [10:0] extended;
    logic [2:0]  bits;
    logic        one;
    logic        two;
    logic [14:0] select;
    logic [14:0] row;
    extended = {multiplier, 1'b0};
    bits     = extended[2*digit +: 3];
    one      = bits[1] ^ bits[0];
    two      = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    select   = one ? {multiplicand[13], multiplicand} : (two ? {multiplicand, 1'b0} : 15'd0);
    row      = select ^ {15{bits[2]}};
    return ACC_WIDTH'({~row[14], row[13:0]}) << (2 * digit);
  endfunction

  // Negative-digit correction bits
  function automatic logic [ACC_WIDTH-1:0] booth_negate(input logic [9:0] multiplier);
    logic [ACC_WIDTH-1:0] bits;
    bits = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      bits[2*digit] = multiplier[2*digit + 1];
    end
    return bits;
  endfunction

  // Wallace reduction, 13 rows to 2
  function automatic logic [1:0][ACC_WIDTH-1:0] compress(
    input logic [ROWS-1:0][ACC_WIDTH-1:0] row
  );
    logic [8:0][ACC_WIDTH-1:0] level_1;
    logic [5:0][ACC_WIDTH-1:0] level_2;
    logic [3:0][ACC_WIDTH-1:0] level_3;
    logic [2:0][ACC_WIDTH-1:0] level_4;
    for (int group = 0; group < 4; group++) begin
      level_1[2*group]     = row[3*group] ^ row[3*group + 1] ^ row[3*group + 2];
      level_1[2*group + 1] = carry3(row[3*group], row[3*group + 1], row[3*group + 2]);
    end
    level_1[8] = row[12];
    for (int group = 0; group < 3; group++) begin
      level_2[2*group]     = level_1[3*group] ^ level_1[3*group + 1] ^ level_1[3*group + 2];
      level_2[2*group + 1] = carry3(level_1[3*group], level_1[3*group + 1], level_1[3*group + 2]);
    end
    for (int group = 0; group < 2; group++) begin
      level_3[2*group]     = level_2[3*group] ^ level_2[3*group + 1] ^ level_2[3*group + 2];
      level_3[2*group + 1] = carry3(level_2[3*group], level_2[3*group + 1], level_2[3*group + 2]);
    end
    level_4[0] = level_3[0] ^ level_3[1] ^ level_3[2];
    level_4[1] = carry3(level_3[0], level_3[1], level_3[2]);
    level_4[2] = level_3[3];
    compress[0] = level_4[0] ^ level_4[1] ^ level_4[2];
    compress[1] = carry3(level_4[0], level_4[1], level_4[2]);
  endfunction

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  logic read_clk;
  logic multiply_clk;
  logic accumulate_clk;

  bru_clock_gate u_read_gate (
    .clk_i     (clk_i),
    .en_i      (run_i & read_i),
    .test_en_i (scan_en_i),
    .gclk_o    (read_clk)
  );

  bru_clock_gate u_multiply_gate (
    .clk_i     (clk_i),
    .en_i      (run_i & multiply_i),
    .test_en_i (scan_en_i),
    .gclk_o    (multiply_clk)
  );

  bru_clock_gate u_accumulate_gate (
    .clk_i     (clk_i),
    .en_i      (run_i & accumulate_i),
    .test_en_i (scan_en_i),
    .gclk_o    (accumulate_clk)
  );

  // ---------------------------------------------------------------------------
  // Sample window
  // ---------------------------------------------------------------------------

  logic [4:0]  write_index;
  logic [4:0]  read_index;
  logic [27:0] window [TAPS];

  for (genvar word = 0; word < TAPS; word++) begin : g_word
    logic        word_clk;
    logic [27:0] stored;

    bru_clock_gate u_word_gate (
      .clk_i     (clk_i),
      .en_i      (write_i && (write_index == 5'(word))),
      .test_en_i (scan_en_i),
      .gclk_o    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= sample_i;
    end

    assign window[word] = stored;
  end

  // Tap k reads the word written k slots ago. Tap 0 is the word being
  // written, so it bypasses the window.
  always_ff @(posedge read_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      write_index <= '0;
      read_index  <= '0;
    end else if (write_i) begin
      write_index <= (write_index == 5'(TAPS - 1)) ? '0 : write_index + 5'd1;
      read_index  <= (write_index == '0) ? 5'(TAPS - 1) : write_index - 5'd1;
    end else begin
      read_index  <= (read_index == '0) ? 5'(TAPS - 1) : read_index - 5'd1;
    end
  end

  logic [27:0] sample_read;
  logic [19:0] coef;

  always_ff @(posedge read_clk) begin
    sample_read <= write_i ? sample_i : window[read_index];
    coef        <= coef_i;
  end

  // After tap 27 the read register holds the oldest sample, which the next
  // lane takes at the following slot.
  assign evict_o = sample_read;

  // ---------------------------------------------------------------------------
  // Partial products and compressor trees
  // ---------------------------------------------------------------------------

  logic [13:0] sample_i_part;
  logic [13:0] sample_q_part;
  logic [9:0]  coef_i_part;
  logic [9:0]  coef_q_part;
  logic [9:0]  coef_q_inverted;

  assign sample_i_part   = sample_read[13:0];
  assign sample_q_part   = sample_read[27:14];
  assign coef_i_part     = coef[9:0];
  assign coef_q_part     = coef[19:10];
  assign coef_q_inverted = ~coef_q_part;

  logic [ROWS-1:0][ACC_WIDTH-1:0] real_rows;
  logic [ROWS-1:0][ACC_WIDTH-1:0] imag_rows;

  // Real part hI*xI - hQ*xQ. The subtracted product is a multiply-subtract,
  // -hQ*xQ = ~hQ*xQ + xQ, so it costs ten inverters and one extra row of xQ
  // in the same tree ("An Implementation of Low Power MAC using Improvement
  // of Multiply/Subtract Operation Method and PTL Circuit Design
  // Methodology", section II.2).
  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      real_rows[digit]          = booth_row(coef_i_part, sample_i_part, digit);
      real_rows[DIGITS + digit] = booth_row(coef_q_inverted, sample_q_part, digit);
    end
    real_rows[10] = ACC_WIDTH'({~sample_q_part[13], sample_q_part[12:0]});
    real_rows[11] = REAL_BIAS | booth_negate(coef_i_part);
    real_rows[12] = booth_negate(coef_q_inverted);
  end

  // Imaginary part
  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      imag_rows[digit]          = booth_row(coef_i_part, sample_q_part, digit);
      imag_rows[DIGITS + digit] = booth_row(coef_q_part, sample_i_part, digit);
    end
    imag_rows[10] = IMAG_BIAS | booth_negate(coef_i_part);
    imag_rows[11] = booth_negate(coef_q_part);
    imag_rows[12] = '0;
  end

  logic [1:0][ACC_WIDTH-1:0] real_tree;
  logic [1:0][ACC_WIDTH-1:0] imag_tree;

  always_ff @(posedge multiply_clk) begin
    real_tree <= compress(real_rows);
    imag_tree <= compress(imag_rows);
  end

  // ---------------------------------------------------------------------------
  // Accumulate
  // ---------------------------------------------------------------------------

  logic [ACC_WIDTH-1:0] real_base;
  logic [ACC_WIDTH-1:0] imag_base;
  logic [ACC_WIDTH-1:0] real_sum;
  logic [ACC_WIDTH-1:0] real_carry;
  logic [ACC_WIDTH-1:0] imag_sum;
  logic [ACC_WIDTH-1:0] imag_carry;

  assign real_base  = first_i ? '0 : acc_i_o;
  assign imag_base  = first_i ? '0 : acc_q_o;
  assign real_sum   = real_base ^ real_tree[0] ^ real_tree[1];
  assign real_carry = carry3(real_base, real_tree[0], real_tree[1]);
  assign imag_sum   = imag_base ^ imag_tree[0] ^ imag_tree[1];
  assign imag_carry = carry3(imag_base, imag_tree[0], imag_tree[1]);

  always_ff @(posedge accumulate_clk) begin
    acc_i_o <= real_sum + real_carry;
    acc_q_o <= imag_sum + imag_carry;
  end

endmodule
