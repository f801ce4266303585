// -----------------------------------------------------------------------------
// bru_blend.sv  Blend with the mix register gate always open
// -----------------------------------------------------------------------------

// Bad input of tests/test_checkers.py: the gate of mix_high is enabled in
// every cycle.

module bru_blend (
  input  logic               clk_i,
  input  logic               rst_ni,
  input  logic               scan_en_i,
  input  logic               run_i,
  input  logic               bin_i,
  input  logic [1:0]         region_i,
  input  logic [31:0]        short_i,
  input  logic [31:0]        long_i,
  input  logic signed [15:0] g_i_i,
  input  logic signed [15:0] g_q_i,
  input  logic [15:0]        w_i,
  input  logic [2:0]         out_shift_i,
  output logic [31:0]        word_o,
  output logic               word_valid_o
);

  localparam int GAIN_WIDTH   = 34;
  localparam int MIX_WIDTH    = 50;
  localparam int GAIN_DIGITS  = 8;
  localparam int GAIN_ROWS    = 19;
  localparam int MIX_DIGITS   = 9;
  localparam int MIX_ROWS     = 11;

  localparam logic [1:0] REGION_SHORT  = 2'd0;
  localparam logic [1:0] REGION_MIX    = 2'd1;
  localparam logic [1:0] REGION_LONG   = 2'd2;
  localparam logic [1:0] REGION_UNITY  = 2'd3;

  // Each Booth row carries {~sign, low bits} in place of its sign extension,
  // so the tree adds one constant per row weight instead.
  localparam logic [GAIN_WIDTH-1:0] GAIN_SIGNS = GAIN_WIDTH'(21845) << 16;
  localparam logic [GAIN_WIDTH-1:0] REAL_BIAS  = -((GAIN_SIGNS << 1) + (GAIN_WIDTH'(1) << 15));
  localparam logic [GAIN_WIDTH-1:0] IMAG_BIAS  = -(GAIN_SIGNS << 1);
  localparam logic [MIX_WIDTH-1:0]  MIX_SIGNS  = MIX_WIDTH'(87381) << 34;
  localparam logic [MIX_WIDTH-1:0]  MIX_BIAS   = -(MIX_SIGNS + (MIX_WIDTH'(1) << 45));

  // ---------------------------------------------------------------------------
  // Arithmetic functions
  // ---------------------------------------------------------------------------

  function automatic logic [GAIN_WIDTH-1:0] gain_carry(
    input logic [GAIN_WIDTH-1:0] a,
    input logic [GAIN_WIDTH-1:0] b,
    input logic [GAIN_WIDTH-1:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic logic [MIX_WIDTH-1:0] mix_carry(
    input logic [MIX_WIDTH-1:0] a,
    input logic [MIX_WIDTH-1:0] b,
    input logic [MIX_WIDTH-1:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Radix-4 Booth row, gain multiplier
  function automatic logic [GAIN_WIDTH-1:0] gain_row(
    input logic [15:0] multiplier,
    input logic [15:0] multiplicand,
    input int          digit
  );
    logic [16:0] extended;
    logic [2:0]  bits;
    logic        one;
    logic        two;
    logic [16:0] select;
    logic [16:0] row;
    extended = {multiplier, 1'b0};
    bits     = extended[2*digit +: 3];
    one      = bits[1] ^ bits[0];
    two      = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    select   = one ? {multiplicand[15], multiplicand} : (two ? {multiplicand, 1'b0} : 17'd0);
    row      = select ^ {17{bits[2]}};
    return GAIN_WIDTH'({~row[16], row[15:0]}) << (2 * digit);
  endfunction

  // Negative-digit correction bits
  function automatic logic [GAIN_WIDTH-1:0] gain_negate(input logic [15:0] multiplier);
    logic [GAIN_WIDTH-1:0] bits;
    bits = '0;
    for (int digit = 0; digit < GAIN_DIGITS; digit++) begin
      bits[2*digit] = multiplier[2*digit + 1];
    end
    return bits;
  endfunction

  // Radix-4 Booth row, weight multiplier
  function automatic logic [MIX_WIDTH-1:0] mix_row(
    input logic [16:0] multiplier,
    input logic [33:0] multiplicand,
    input int          digit
  );
    logic [18:0] extended;
    logic [2:0]  bits;
    logic        one;
    logic        two;
    logic [34:0] select;
    logic [34:0] row;
    extended = {1'b0, multiplier, 1'b0};
    bits     = extended[2*digit +: 3];
    one      = bits[1] ^ bits[0];
    two      = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    select   = one ? {multiplicand[33], multiplicand} : (two ? {multiplicand, 1'b0} : 35'd0);
    row      = select ^ {35{bits[2]}};
    return MIX_WIDTH'({~row[34], row[33:0]}) << (2 * digit);
  endfunction

  // Negative-digit correction bits
  function automatic logic [MIX_WIDTH-1:0] mix_negate(input logic [16:0] multiplier);
    logic [MIX_WIDTH-1:0] bits;
    logic [17:0]          extended;
    bits     = '0;
    extended = {1'b0, multiplier};
    for (int digit = 0; digit < MIX_DIGITS; digit++) begin
      bits[2*digit] = extended[2*digit + 1];
    end
    return bits;
  endfunction

  // Wallace reduction, 19 rows to 2
  function automatic logic [1:0][GAIN_WIDTH-1:0] gain_compress(
    input logic [GAIN_ROWS-1:0][GAIN_WIDTH-1:0] row
  );
    logic [12:0][GAIN_WIDTH-1:0] level_1;
    logic [8:0][GAIN_WIDTH-1:0]  level_2;
    logic [5:0][GAIN_WIDTH-1:0]  level_3;
    logic [3:0][GAIN_WIDTH-1:0]  level_4;
    logic [2:0][GAIN_WIDTH-1:0]  level_5;
    for (int group = 0; group < 6; group++) begin
      level_1[2*group]     = row[3*group] ^ row[3*group + 1] ^ row[3*group + 2];
      level_1[2*group + 1] = gain_carry(row[3*group], row[3*group + 1], row[3*group + 2]);
    end
    level_1[12] = row[18];
    for (int group = 0; group < 4; group++) begin
      level_2[2*group]     = level_1[3*group] ^ level_1[3*group + 1] ^ level_1[3*group + 2];
      level_2[2*group + 1] = gain_carry(level_1[3*group], level_1[3*group + 1], level_1[3*group + 2]);
    end
    level_2[8] = level_1[12];
    for (int group = 0; group < 3; group++) begin
      level_3[2*group]     = level_2[3*group] ^ level_2[3*group + 1] ^ level_2[3*group + 2];
      level_3[2*group + 1] = gain_carry(level_2[3*group], level_2[3*group + 1], level_2[3*group + 2]);
    end
    for (int group = 0; group < 2; group++) begin
      level_4[2*group]     = level_3[3*group] ^ level_3[3*group + 1] ^ level_3[3*group + 2];
      level_4[2*group + 1] = gain_carry(level_3[3*group], level_3[3*group + 1], level_3[3*group + 2]);
    end
    level_5[0] = level_4[0] ^ level_4[1] ^ level_4[2];
    level_5[1] = gain_carry(level_4[0], level_4[1], level_4[2]);
    level_5[2] = level_4[3];
    gain_compress[0] = level_5[0] ^ level_5[1] ^ level_5[2];
    gain_compress[1] = gain_carry(level_5[0], level_5[1], level_5[2]);
  endfunction

  // Wallace reduction, 11 rows to 2
  function automatic logic [1:0][MIX_WIDTH-1:0] mix_compress(
    input logic [MIX_ROWS-1:0][MIX_WIDTH-1:0] row
  );
    logic [7:0][MIX_WIDTH-1:0] level_1;
    logic [5:0][MIX_WIDTH-1:0] level_2;
    logic [3:0][MIX_WIDTH-1:0] level_3;
    logic [2:0][MIX_WIDTH-1:0] level_4;
    for (int group = 0; group < 3; group++) begin
      level_1[2*group]     = row[3*group] ^ row[3*group + 1] ^ row[3*group + 2];
      level_1[2*group + 1] = mix_carry(row[3*group], row[3*group + 1], row[3*group + 2]);
    end
    level_1[6] = row[9];
    level_1[7] = row[10];
    for (int group = 0; group < 2; group++) begin
      level_2[2*group]     = level_1[3*group] ^ level_1[3*group + 1] ^ level_1[3*group + 2];
      level_2[2*group + 1] = mix_carry(level_1[3*group], level_1[3*group + 1], level_1[3*group + 2]);
    end
    level_2[4] = level_1[6];
    level_2[5] = level_1[7];
    for (int group = 0; group < 2; group++) begin
      level_3[2*group]     = level_2[3*group] ^ level_2[3*group + 1] ^ level_2[3*group + 2];
      level_3[2*group + 1] = mix_carry(level_2[3*group], level_2[3*group + 1], level_2[3*group + 2]);
    end
    level_4[0] = level_3[0] ^ level_3[1] ^ level_3[2];
    level_4[1] = mix_carry(level_3[0], level_3[1], level_3[2]);
    level_4[2] = level_3[3];
    mix_compress[0] = level_4[0] ^ level_4[1] ^ level_4[2];
    mix_compress[1] = mix_carry(level_4[0], level_4[1], level_4[2]);
  endfunction

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  // A bin enters in cycle 0. Each stage k works on the real part in cycle k
  // and on the imaginary part in cycle k + 1, so one multiplier of each kind
  // serves both parts. The word is valid in cycle 8. Bins below the window
  // pass the weight multiplier with a multiplier of 2^16 and no L term,
  // which gives S'*2^16 and so the same alignment as a mixed bin.

  logic [8:1] bin_delay;
  logic       control_clk;

  bru_clock_gate u_control_gate (
    .clk_i     (clk_i),
    .en_i      (run_i | bin_i | (|bin_delay)),
    .test_en_i (scan_en_i),
    .gclk_o    (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      bin_delay <= '0;
    end else begin
      bin_delay <= {bin_delay[7:1], bin_i};

      // Bin spacing check
      assert (!(bin_i && (bin_delay[6:1] != '0)));
    end
  end

  assign word_valid_o = bin_delay[8];

  // ---------------------------------------------------------------------------
  // Operand registers
  // ---------------------------------------------------------------------------
  // Loaded with bin_i, and for the gain multiplier swapped once in cycle 1
  // for the imaginary part, then held still for the rest of the bin ("A Low
  // Power Realization by Eliminating Glitch-Propagation in an ALU with P/G
  // Blocks", section III).

  logic [15:0] multiplicand_1;
  logic [15:0] multiplicand_2;
  logic [15:0] multiplier_1;
  logic [15:0] multiplier_2;
  logic [31:0] long_operand;
  logic [15:0] weight;
  logic [1:0]  region;
  logic [2:0]  out_shift;
  logic        uses_gain;
  logic        uses_mix;
  logic        operand_clk;
  logic        swap_clk;

  assign uses_gain = (region == REGION_SHORT) || (region == REGION_MIX);
  assign uses_mix  = (region == REGION_MIX);

  bru_clock_gate u_operand_gate (
    .clk_i     (clk_i),
    .en_i      (bin_i),
    .test_en_i (scan_en_i),
    .gclk_o    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    multiplier_1 <= g_i_i;
    long_operand <= long_i;
    weight       <= w_i;
    region       <= region_i;
    out_shift    <= out_shift_i;
  end

  bru_clock_gate u_swap_gate (
    .clk_i     (clk_i),
    .en_i      (bin_i | (bin_delay[1] & uses_gain)),
    .test_en_i (scan_en_i),
    .gclk_o    (swap_clk)
  );

  // Real part GI*SI - GQ*SQ as a multiply-subtract: ~GQ*SQ plus one extra
  // row of SQ. Imaginary part GI*SQ + GQ*SI.
  always_ff @(posedge swap_clk) begin
    if (bin_i) begin
      multiplicand_1 <= short_i[15:0];
      multiplicand_2 <= short_i[31:16];
      multiplier_2   <= ~g_q_i;
    end else begin
      multiplicand_1 <= multiplicand_2;
      multiplicand_2 <= multiplicand_1;
      multiplier_2   <= ~multiplier_2;
    end
  end

  // ---------------------------------------------------------------------------
  // Gain multiplier, S' = G*S
  // ---------------------------------------------------------------------------

  logic                                 real_phase;
  logic [GAIN_ROWS-1:0][GAIN_WIDTH-1:0] gain_rows;

  assign real_phase = bin_delay[1];

  always_comb begin
    for (int digit = 0; digit < GAIN_DIGITS; digit++) begin
      gain_rows[digit]               = gain_row(multiplier_1, multiplicand_1, digit);
      gain_rows[GAIN_DIGITS + digit] = gain_row(multiplier_2, multiplicand_2, digit);
    end
    gain_rows[16] = (real_phase ? REAL_BIAS : IMAG_BIAS) | gain_negate(multiplier_1);
    gain_rows[17] = gain_negate(multiplier_2);
    gain_rows[18] = real_phase ? GAIN_WIDTH'({~multiplicand_2[15], multiplicand_2[14:0]}) : '0;
  end

  logic [1:0][GAIN_WIDTH-1:0] gain_tree;
  logic                       gain_tree_clk;

  bru_clock_gate u_gain_tree_gate (
    .clk_i     (clk_i),
    .en_i      ((bin_delay[1] | bin_delay[2]) & uses_gain),
    .test_en_i (scan_en_i),
    .gclk_o    (gain_tree_clk)
  );

  always_ff @(posedge gain_tree_clk) begin
    gain_tree <= gain_compress(gain_rows);
  end

  // In the window the adder also subtracts L*2^14, because the mix is formed
  // as w*(S' - L*2^14) + L*2^30. The +1 of the subtraction enters as the
  // free low bit of the carry vector.
  logic [15:0]           long_part;
  logic [GAIN_WIDTH-1:0] long_term;
  logic [GAIN_WIDTH-1:0] difference;
  logic                  difference_clk;

  assign long_part = bin_delay[3] ? long_operand[31:16] : long_operand[15:0];
  assign long_term = uses_mix ? ~(GAIN_WIDTH'(signed'(long_part)) << 14) : '0;

  bru_clock_gate u_difference_gate (
    .clk_i     (clk_i),
    .en_i      ((bin_delay[2] | bin_delay[3]) & uses_gain),
    .test_en_i (scan_en_i),
    .gclk_o    (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    difference <= (gain_tree[0] ^ gain_tree[1] ^ long_term) +
                  (gain_carry(gain_tree[0], gain_tree[1], long_term) | GAIN_WIDTH'(uses_mix));
  end

  // ---------------------------------------------------------------------------
  // Weight multiplier, m = w*(S' - L*2^14) + L*2^30
  // ---------------------------------------------------------------------------

  logic [16:0]                        mix_multiplier;
  logic [15:0]                        mix_long;
  logic [MIX_ROWS-1:0][MIX_WIDTH-1:0] mix_rows;

  assign mix_multiplier = uses_mix ? {1'b0, weight} : 17'h10000;
  assign mix_long       = uses_mix ? (bin_delay[4] ? long_operand[31:16] : long_operand[15:0]) : '0;

  always_comb begin
    for (int digit = 0; digit < MIX_DIGITS; digit++) begin
      mix_rows[digit] = mix_row(mix_multiplier, difference, digit);
    end
    mix_rows[9]  = MIX_BIAS | mix_negate(mix_multiplier);
    mix_rows[10] = MIX_WIDTH'({~mix_long[15], mix_long[14:0]}) << 30;
  end

  logic [1:0][MIX_WIDTH-1:0] mix_tree;
  logic                      mix_tree_clk;

  bru_clock_gate u_mix_tree_gate (
    .clk_i     (clk_i),
    .en_i      ((bin_delay[3] | bin_delay[4]) & uses_gain),
    .test_en_i (scan_en_i),
    .gclk_o    (mix_tree_clk)
  );

  always_ff @(posedge mix_tree_clk) begin
    mix_tree <= mix_compress(mix_rows);
  end

  // Only m >>> 29 is kept, since the output rounds at bit 30 or above.
  logic [20:0] mix_high;
  logic        mix_clk;

  bru_clock_gate u_mix_gate (
    .clk_i     (clk_i),
    .en_i      (1'b1),
    .test_en_i (scan_en_i),
    .gclk_o    (mix_clk)
  );

  always_ff @(posedge mix_clk) begin
    mix_high <= 21'((mix_tree[0] + mix_tree[1]) >> 29);
  end

  // ---------------------------------------------------------------------------
  // Round, shift and saturate
  // ---------------------------------------------------------------------------
  // rnd_shift(v, n) is formed as (((v << 1) >>> n) + 1) >>> 1. Every region
  // is first aligned so that only out_shift remains to be applied, and the
  // value is clamped to 17 bits, which keeps the saturation outcome.

  function automatic logic [16:0] clamp17(input logic [20:0] value);
    if (value[20:16] == {5{value[20]}}) begin
      return value[16:0];
    end
    return value[20] ? 17'h10000 : 17'h0FFFF;
  endfunction

  logic        imag_phase;
  logic [15:0] long_value;
  logic [15:0] short_value;
  logic [20:0] aligned;
  logic [16:0] shifted;
  logic        shift_clk;

  assign imag_phase  = bin_delay[6];
  assign long_value  = imag_phase ? long_operand[31:16] : long_operand[15:0];
  assign short_value = imag_phase ? multiplicand_2 : multiplicand_1;

  always_comb begin
    case (region)
      REGION_LONG:  aligned = 21'(signed'({long_value, 1'b0}));
      REGION_UNITY: aligned = 21'(signed'({short_value, 1'b0}));
      default:      aligned = mix_high;
    endcase
  end

  bru_clock_gate u_shift_gate (
    .clk_i     (clk_i),
    .en_i      (bin_delay[5] | bin_delay[6]),
    .test_en_i (scan_en_i),
    .gclk_o    (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shifted <= clamp17(21'(signed'(aligned) >>> out_shift));
  end

  function automatic logic [15:0] round_saturate(input logic [16:0] value);
    logic [16:0] halved;
    halved = 17'((18'(signed'(value)) + 18'd1) >> 1);
    if (halved[16] == halved[15]) begin
      return halved[15:0];
    end
    return halved[16] ? 16'h8000 : 16'h7FFF;
  endfunction

  logic [15:0] word_real;
  logic [15:0] word_imag;
  logic        word_real_clk;
  logic        word_imag_clk;

  bru_clock_gate u_word_real_gate (
    .clk_i     (clk_i),
    .en_i      (bin_delay[6]),
    .test_en_i (scan_en_i),
    .gclk_o    (word_real_clk)
  );

  bru_clock_gate u_word_imag_gate (
    .clk_i     (clk_i),
    .en_i      (bin_delay[7]),
    .test_en_i (scan_en_i),
    .gclk_o    (word_imag_clk)
  );

  always_ff @(posedge word_real_clk) begin
    word_real <= round_saturate(shifted);
  end

  always_ff @(posedge word_imag_clk) begin
    word_imag <= round_saturate(shifted);
  end

  assign word_o = {word_imag, word_real};

endmodule
