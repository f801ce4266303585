// -----------------------------------------------------------------------------
// bru_stats.sv  Overlap statistics, smoothing, sums and noise power
// -----------------------------------------------------------------------------

module bru_stats (
  input  logic               clk_i,
  input  logic               rst_ni,
  input  logic               scan_en_i,
  input  logic               run_i,
  input  logic [3:0]         stats_shift_i,
  input  logic [2:0]         smooth_k_i,
  input  logic               gate_i,
  input  logic               fresh_i,
  input  logic               first_i,
  input  logic               last_i,
  input  logic [31:0]        long_i,
  input  logic [31:0]        short_i,
  input  logic [63:0]        entry_i,
  output logic [63:0]        entry_o,
  output logic               entry_valid_o,
  output logic signed [29:0] sum_xi_o,
  output logic signed [29:0] sum_xq_o,
  output logic        [27:0] sum_p_o,
  output logic               sums_valid_o,
  input  logic               noise_start_i,
  input  logic               noise_i,
  input  logic [27:0]        noise_sample_i,
  input  logic               noise_end_i,
  input  logic               noise_long_i,
  output logic [15:0]        noise_s_o,
  output logic [15:0]        noise_l_o,
  output logic               noise_miss_o,
  output logic               noise_busy_o
);

  localparam int TREE_WIDTH   = 34;
  localparam int LOW_WIDTH    = 12;
  localparam int SMOOTH_WIDTH = 31;
  localparam int DIGITS       = 8;
  localparam int ROWS         = 19;
  localparam int NOISE_GATES  = 256;

  // Each Booth row carries {~sign, low bits} in place of its sign extension,
  // so the tree adds one constant per row weight instead.
  localparam logic [TREE_WIDTH-1:0] SIGN_WEIGHTS = TREE_WIDTH'(21845) << 16;
  localparam logic [TREE_WIDTH-1:0] REAL_BIAS    = -(SIGN_WEIGHTS << 1);
  localparam logic [TREE_WIDTH-1:0] IMAG_BIAS    = -((SIGN_WEIGHTS << 1) + (TREE_WIDTH'(1) << 15));

  // ---------------------------------------------------------------------------
  // Arithmetic functions
  // ---------------------------------------------------------------------------

  function automatic logic [TREE_WIDTH-1:0] carry3(
    input logic [TREE_WIDTH-1:0] a,
    input logic [TREE_WIDTH-1:0] b,
    input logic [TREE_WIDTH-1:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Radix-4 Booth row
  function automatic logic [TREE_WIDTH-1:0] booth_row(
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
    return TREE_WIDTH'({~row[16], row[15:0]}) << (2 * digit);
  endfunction

  // Negative-digit correction bits
  function automatic logic [TREE_WIDTH-1:0] booth_negate(input logic [15:0] multiplier);
    logic [TREE_WIDTH-1:0] bits;
    bits = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      bits[2*digit] = multiplier[2*digit + 1];
    end
    return bits;
  endfunction

  // Wallace reduction, 19 rows to 2
  function automatic logic [1:0][TREE_WIDTH-1:0] compress(
    input logic [ROWS-1:0][TREE_WIDTH-1:0] row
  );
    logic [12:0][TREE_WIDTH-1:0] level_1;
    logic [8:0][TREE_WIDTH-1:0]  level_2;
    logic [5:0][TREE_WIDTH-1:0]  level_3;
    logic [3:0][TREE_WIDTH-1:0]  level_4;
    logic [2:0][TREE_WIDTH-1:0]  level_5;
    for (int group = 0; group < 6; group++) begin
      level_1[2*group]     = row[3*group] ^ row[3*group + 1] ^ row[3*group + 2];
      level_1[2*group + 1] = carry3(row[3*group], row[3*group + 1], row[3*group + 2]);
    end
    level_1[12] = row[18];
    for (int group = 0; group < 4; group++) begin
      level_2[2*group]     = level_1[3*group] ^ level_1[3*group + 1] ^ level_1[3*group + 2];
      level_2[2*group + 1] = carry3(level_1[3*group], level_1[3*group + 1], level_1[3*group + 2]);
    end
    level_2[8] = level_1[12];
    for (int group = 0; group < 3; group++) begin
      level_3[2*group]     = level_2[3*group] ^ level_2[3*group + 1] ^ level_2[3*group + 2];
      level_3[2*group + 1] = carry3(level_2[3*group], level_2[3*group + 1], level_2[3*group + 2]);
    end
    for (int group = 0; group < 2; group++) begin
      level_4[2*group]     = level_3[3*group] ^ level_3[3*group + 1] ^ level_3[3*group + 2];
      level_4[2*group + 1] = carry3(level_3[3*group], level_3[3*group + 1], level_3[3*group + 2]);
    end
    level_5[0] = level_4[0] ^ level_4[1] ^ level_4[2];
    level_5[1] = carry3(level_4[0], level_4[1], level_4[2]);
    level_5[2] = level_4[3];
    compress[0] = level_5[0] ^ level_5[1] ^ level_5[2];
    compress[1] = carry3(level_5[0], level_5[1], level_5[2]);
  endfunction

  function automatic logic [SMOOTH_WIDTH-1:0] smooth_base(
    input logic [SMOOTH_WIDTH-1:0] entry,
    input logic [2:0]              k
  );
    logic [SMOOTH_WIDTH-1:0] round;
    round = (k == '0) ? '0 : (SMOOTH_WIDTH'(1) << (k - 3'd1));
    return (entry << k) - entry + round;
  endfunction

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  // A gate enters in cycle 0. One compressor tree forms XI in cycle 1, XQ in
  // cycle 2 and P in cycle 3, together with the rounding term and the low
  // bits of the final add. The rest of the add with shift and saturation,
  // and then smoothing, follow one cycle behind each other, so XI is final
  // in cycle 4, XQ in 5 and P in 6.
  //
  // A noise sample waits in its own register until the tree is free, which
  // is at most three cycles, and then takes one tree cycle for |x|^2. It can
  // never meet a gate in the tree or the adder, because it is only issued
  // when no gate is in cycles 0 to 2.

  logic [8:1] gate_delay;
  logic       noise_accept;
  logic       noise_pending;
  logic       noise_issue;
  logic [3:1] noise_delay;
  logic       end_pending;
  logic       division_start;
  logic       division_done;
  logic [8:0] noise_count;
  logic       noise_target;
  logic       dividing;
  logic [3:0] step;
  logic       control_busy;
  logic       control_clk;

  assign noise_accept   = noise_i && (noise_count < 9'(NOISE_GATES));
  assign noise_issue    = noise_pending && !(gate_i || gate_delay[1] || gate_delay[2]);
  assign division_start = end_pending && !noise_pending && (noise_delay == '0);
  assign division_done  = dividing && (step == 4'd15);
  assign control_busy   = (|gate_delay) | noise_pending | (|noise_delay) | end_pending | dividing;

  bru_clock_gate u_control_gate (
    .clk_i     (clk_i),
    .en_i      (run_i | gate_i | noise_start_i | noise_i | noise_end_i | control_busy),
    .test_en_i (scan_en_i),
    .gclk_o    (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      gate_delay    <= '0;
      noise_pending <= 1'b0;
      noise_delay   <= '0;
      end_pending   <= 1'b0;
      noise_count   <= '0;
      noise_target  <= 1'b0;
      dividing      <= 1'b0;
      step          <= '0;
    end else begin
      gate_delay  <= {gate_delay[7:1], gate_i};
      noise_delay <= {noise_delay[2:1], noise_issue};
      if (noise_accept) begin
        noise_pending <= 1'b1;
      end else if (noise_issue) begin
        noise_pending <= 1'b0;
      end
      if (noise_start_i) begin
        noise_count <= '0;
      end else if (noise_accept) begin
        noise_count <= noise_count + 9'd1;
      end
      if (noise_end_i) begin
        noise_target <= noise_long_i;
        end_pending  <= (noise_count != '0);
      end else if (division_start) begin
        end_pending  <= 1'b0;
      end
      if (division_start) begin
        dividing <= 1'b1;
        step     <= '0;
      end else if (division_done) begin
        dividing <= 1'b0;
      end else if (dividing) begin
        step     <= step + 4'd1;
      end

      // Event spacing checks
      assert (!(gate_i && (gate_delay[5:1] != '0)));
      assert (!(noise_accept && noise_pending));
    end
  end

  // ---------------------------------------------------------------------------
  // Operand registers
  // ---------------------------------------------------------------------------
  // The multiplier sums two Booth products, m1*x1 + m2*x2:
  //   XI    = SI*LI + SQ*LQ
  //   XQ    = SI*LQ + ~SQ*LI + LI   (multiply-subtract for -SQ*LI)
  //   P     = SI*SI + SQ*SQ
  //   |x|^2 = xI*xI + xQ*xQ
  // Operands load in gate cycles 0, 1 and 2 and at a noise issue only, and
  // hold still otherwise ("A Low Power Realization by Eliminating
  // Glitch-Propagation in an ALU with P/G Blocks", section III).

  logic [15:0] multiplier_1;
  logic [15:0] short_imag;
  logic [15:0] multiplier_2;
  logic [15:0] multiplicand_1;
  logic [15:0] multiplicand_2;
  logic [13:0] noise_real;
  logic [13:0] noise_imag;
  logic [3:0]  stats_shift;
  logic        gate_clk;
  logic        operand_clk;
  logic        noise_clk;

  bru_clock_gate u_gate_gate (
    .clk_i     (clk_i),
    .en_i      (gate_i),
    .test_en_i (scan_en_i),
    .gclk_o    (gate_clk)
  );

  bru_clock_gate u_operand_gate (
    .clk_i     (clk_i),
    .en_i      (gate_i | gate_delay[1] | gate_delay[2] | noise_issue),
    .test_en_i (scan_en_i),
    .gclk_o    (operand_clk)
  );

  bru_clock_gate u_noise_gate (
    .clk_i     (clk_i),
    .en_i      (noise_accept),
    .test_en_i (scan_en_i),
    .gclk_o    (noise_clk)
  );

  // Held operands. The shift is taken with the gate, so that the rounding in
  // the tree cycle and the shift in the next one use the same setting.
  always_ff @(posedge gate_clk) begin
    short_imag  <= short_i[31:16];
    stats_shift <= stats_shift_i;
  end

  always_ff @(posedge noise_clk) begin
    noise_real <= noise_sample_i[13:0];
    noise_imag <= noise_sample_i[27:14];
  end

  // Tree operands
  always_ff @(posedge operand_clk) begin
    if (gate_i) begin
      multiplier_1   <= short_i[15:0];
      multiplier_2   <= short_i[31:16];
      multiplicand_1 <= long_i[15:0];
      multiplicand_2 <= long_i[31:16];
    end else if (gate_delay[1]) begin
      multiplier_2   <= ~multiplier_2;
      multiplicand_1 <= multiplicand_2;
      multiplicand_2 <= multiplicand_1;
    end else if (gate_delay[2]) begin
      multiplier_2   <= ~multiplier_2;
      multiplicand_1 <= multiplier_1;
      multiplicand_2 <= short_imag;
    end else begin
      multiplier_1   <= 16'(signed'(noise_real));
      multiplier_2   <= 16'(signed'(noise_imag));
      multiplicand_1 <= 16'(signed'(noise_real));
      multiplicand_2 <= 16'(signed'(noise_imag));
    end
  end

  // Smoothing as M + ((v - M + r) >>> k) = (M*2^k - M + r + v) >>> k. The
  // old entry waits here, one field after the other moving into means[0],
  // from which M*2^k - M + r is formed in the cycle ahead of its smoothing.
  // A fresh gate uses zero and k = 0, which writes v.
  logic [2:0][21:0] means;
  logic [2:0]       smooth_k;
  logic             first_gate;
  logic             last_gate;
  logic             mean_clk;

  always_ff @(posedge gate_clk) begin
    smooth_k   <= fresh_i ? '0 : smooth_k_i;
    first_gate <= first_i;
    last_gate  <= last_i;
  end

  bru_clock_gate u_mean_gate (
    .clk_i     (clk_i),
    .en_i      (gate_i | gate_delay[2] | gate_delay[3]),
    .test_en_i (scan_en_i),
    .gclk_o    (mean_clk)
  );

  always_ff @(posedge mean_clk) begin
    if (gate_i) begin
      means[0] <= fresh_i ? '0 : entry_i[21:0];
      means[1] <= fresh_i ? '0 : entry_i[43:22];
      means[2] <= fresh_i ? '0 : {2'b00, entry_i[63:44]};
    end else begin
      means[0] <= means[1];
      means[1] <= means[2];
    end
  end

  // ---------------------------------------------------------------------------
  // Complex multiplier
  // ---------------------------------------------------------------------------

  logic                            xq_phase;
  logic [ROWS-1:0][TREE_WIDTH-1:0] rows;

  assign xq_phase = gate_delay[2];

  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      rows[digit]          = booth_row(multiplier_1, multiplicand_1, digit);
      rows[DIGITS + digit] = booth_row(multiplier_2, multiplicand_2, digit);
    end
    rows[16] = (xq_phase ? IMAG_BIAS : REAL_BIAS) | booth_negate(multiplier_1);
    rows[17] = booth_negate(multiplier_2);
    rows[18] = xq_phase ? TREE_WIDTH'({~multiplicand_2[15], multiplicand_2[14:0]}) : '0;
  end

  // The tree cycle has time to spare, so the rounding term and the low bits
  // of the carry-propagate add are done here, and the scale cycle adds the
  // rest.
  logic [1:0][TREE_WIDTH-1:0]      reduced;
  logic [TREE_WIDTH-1:0]           rounding;
  logic [TREE_WIDTH-1:0]           partial_sum;
  logic [TREE_WIDTH-1:0]           partial_carry;
  logic [LOW_WIDTH:0]              low_sum;
  logic [TREE_WIDTH-LOW_WIDTH-1:0] high_sum;
  logic [TREE_WIDTH-LOW_WIDTH-1:0] high_carry;
  logic                            tree_clk;

  assign reduced       = compress(rows);
  assign rounding      = (noise_delay[1] || (stats_shift == '0)) ? '0
                                                                 : (TREE_WIDTH'(1) << (stats_shift - 4'd1));
  assign partial_sum   = reduced[0] ^ reduced[1] ^ rounding;
  assign partial_carry = carry3(reduced[0], reduced[1], rounding);

  bru_clock_gate u_tree_gate (
    .clk_i     (clk_i),
    .en_i      (gate_delay[1] | gate_delay[2] | gate_delay[3] | noise_delay[1]),
    .test_en_i (scan_en_i),
    .gclk_o    (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    low_sum    <= (LOW_WIDTH + 1)'(partial_sum[LOW_WIDTH-1:0]) + (LOW_WIDTH + 1)'(partial_carry[LOW_WIDTH-1:0]);
    high_sum   <= partial_sum[TREE_WIDTH-1:LOW_WIDTH];
    high_carry <= partial_carry[TREE_WIDTH-1:LOW_WIDTH];
  end

  // ---------------------------------------------------------------------------
  // Rest of the add, shift and saturate
  // ---------------------------------------------------------------------------
  // Saturation is decided from raw beside the shifter, not from its output.
  // keep marks the bits above the stored width that the shift leaves in
  // place, and any of them that differs from the sign (XI, XQ) or is set (P,
  // never negative) saturates the part.

  logic [TREE_WIDTH-1:0]   raw;
  logic [TREE_WIDTH-1:0]   shifted;
  logic [13:0]             keep;
  logic                    saturate_x;
  logic                    saturate_p;
  logic [21:0]             scaled;
  logic [SMOOTH_WIDTH-1:0] base;
  logic                    scale_clk;

  assign raw        = {high_sum + high_carry + (TREE_WIDTH - LOW_WIDTH)'(low_sum[LOW_WIDTH]), low_sum[LOW_WIDTH-1:0]};
  assign shifted    = TREE_WIDTH'(signed'(raw) >>> stats_shift);
  assign keep       = 14'h3FFF << stats_shift;
  assign saturate_x = |((raw[32:21] ^ {12{raw[33]}}) & keep[11:0]);
  assign saturate_p = |(raw[33:20] & keep);

  bru_clock_gate u_scale_gate (
    .clk_i     (clk_i),
    .en_i      (gate_delay[2] | gate_delay[3] | gate_delay[4]),
    .test_en_i (scan_en_i),
    .gclk_o    (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (gate_delay[4]) begin
      scaled <= saturate_p ? 22'h0FFFFF : {2'b00, shifted[19:0]};
    end else begin
      scaled <= saturate_x ? (raw[33] ? 22'h200000 : 22'h1FFFFF) : shifted[21:0];
    end
    base <= smooth_base(SMOOTH_WIDTH'(signed'(means[0])), smooth_k);
  end

  // ---------------------------------------------------------------------------
  // Smoothing and entry
  // ---------------------------------------------------------------------------

  function automatic logic [21:0] smooth(
    input logic [SMOOTH_WIDTH-1:0] base,
    input logic [SMOOTH_WIDTH-1:0] value,
    input logic [2:0]              k
  );
    return 22'(signed'(base + value) >>> k);
  endfunction

  logic [21:0]             smoothed;
  logic [21:0]             new_xi;
  logic [21:0]             new_xq;
  logic [19:0]             new_p;
  logic                    new_xi_clk;
  logic                    new_xq_clk;
  logic                    new_p_clk;

  // The scaled P has bit 21 clear, so one sign extension serves all parts
  assign smoothed = smooth(base, SMOOTH_WIDTH'(signed'(scaled)), smooth_k);

  bru_clock_gate u_new_xi_gate (
    .clk_i     (clk_i),
    .en_i      (gate_delay[3]),
    .test_en_i (scan_en_i),
    .gclk_o    (new_xi_clk)
  );

  bru_clock_gate u_new_xq_gate (
    .clk_i     (clk_i),
    .en_i      (gate_delay[4]),
    .test_en_i (scan_en_i),
    .gclk_o    (new_xq_clk)
  );

  bru_clock_gate u_new_p_gate (
    .clk_i     (clk_i),
    .en_i      (gate_delay[5]),
    .test_en_i (scan_en_i),
    .gclk_o    (new_p_clk)
  );

  always_ff @(posedge new_xi_clk) begin
    new_xi <= smoothed;
  end

  always_ff @(posedge new_xq_clk) begin
    new_xq <= smoothed;
  end

  always_ff @(posedge new_p_clk) begin
    new_p <= smoothed[19:0];
  end

  assign entry_o       = {new_p, new_xq, new_xi};
  assign entry_valid_o = gate_delay[6];

  // ---------------------------------------------------------------------------
  // Window sums
  // ---------------------------------------------------------------------------

  // The first gate selects behind the adders, which keeps first_gate and its
  // fanout off the carry paths.
  logic sum_xi_clk;
  logic sum_xq_clk;
  logic sum_p_clk;

  bru_clock_gate u_sum_xi_gate (
    .clk_i     (clk_i),
    .en_i      (gate_delay[4]),
    .test_en_i (scan_en_i),
    .gclk_o    (sum_xi_clk)
  );

  bru_clock_gate u_sum_xq_gate (
    .clk_i     (clk_i),
    .en_i      (gate_delay[5]),
    .test_en_i (scan_en_i),
    .gclk_o    (sum_xq_clk)
  );

  bru_clock_gate u_sum_p_gate (
    .clk_i     (clk_i),
    .en_i      (gate_delay[6]),
    .test_en_i (scan_en_i),
    .gclk_o    (sum_p_clk)
  );

  always_ff @(posedge sum_xi_clk) begin
    sum_xi_o <= first_gate ? 30'(signed'(new_xi)) : sum_xi_o + 30'(signed'(new_xi));
  end

  always_ff @(posedge sum_xq_clk) begin
    sum_xq_o <= first_gate ? 30'(signed'(new_xq)) : sum_xq_o + 30'(signed'(new_xq));
  end

  always_ff @(posedge sum_p_clk) begin
    sum_p_o <= first_gate ? 28'(new_p) : sum_p_o + 28'(new_p);
  end

  assign sums_valid_o = gate_delay[8] & last_gate;

  // ---------------------------------------------------------------------------
  // Noise power
  // ---------------------------------------------------------------------------
  // |x|^2 leaves the shared adder without rounding one cycle after its tree
  // cycle and is summed in the next.

  logic [27:0] square;
  logic [35:0] noise_sum;
  logic        square_clk;
  logic        noise_sum_clk;

  bru_clock_gate u_square_gate (
    .clk_i     (clk_i),
    .en_i      (noise_delay[2]),
    .test_en_i (scan_en_i),
    .gclk_o    (square_clk)
  );

  always_ff @(posedge square_clk) begin
    square <= raw[27:0];
  end

  bru_clock_gate u_noise_sum_gate (
    .clk_i     (clk_i),
    .en_i      (noise_start_i | noise_delay[3]),
    .test_en_i (scan_en_i),
    .gclk_o    (noise_sum_clk)
  );

  always_ff @(posedge noise_sum_clk) begin
    noise_sum <= noise_start_i ? '0 : noise_sum + 36'(square);
  end

  // Restoring division, one quotient bit a cycle. A mean of 65536 or more
  // is recognised from the high sum bits and saturates without dividing.
  logic        overflow;
  logic [8:0]  remainder;
  logic [15:0] quotient;
  logic [9:0]  trial;
  logic [9:0]  difference;
  logic        division_clk;

  assign trial      = {remainder, quotient[15]};
  assign difference = trial - {1'b0, noise_count};

  bru_clock_gate u_division_gate (
    .clk_i     (clk_i),
    .en_i      (division_start | dividing),
    .test_en_i (scan_en_i),
    .gclk_o    (division_clk)
  );

  always_ff @(posedge division_clk) begin
    if (division_start) begin
      overflow  <= (noise_sum[35:16] >= 20'(noise_count));
      remainder <= noise_sum[24:16];
      quotient  <= noise_sum[15:0];
    end else if (!difference[9]) begin
      remainder <= difference[8:0];
      quotient  <= {quotient[14:0], 1'b1};
    end else begin
      remainder <= trial[8:0];
      quotient  <= {quotient[14:0], 1'b0};
    end
  end

  logic [15:0] mean;
  logic        noise_out_clk;

  assign mean = overflow ? 16'hFFFF : {quotient[14:0], ~difference[9]};

  bru_clock_gate u_noise_out_gate (
    .clk_i     (clk_i),
    .en_i      (division_done),
    .test_en_i (scan_en_i),
    .gclk_o    (noise_out_clk)
  );

  always_ff @(posedge noise_out_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      noise_s_o <= '0;
      noise_l_o <= '0;
    end else if (noise_target) begin
      noise_l_o <= mean;
    end else begin
      noise_s_o <= mean;
    end
  end

  assign noise_miss_o = noise_end_i && (noise_count == '0);
  assign noise_busy_o = noise_end_i | end_pending | dividing;

endmodule
