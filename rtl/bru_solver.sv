// -----------------------------------------------------------------------------
// bru_solver.sv  Complex gain and blend weight, serial dividers
// -----------------------------------------------------------------------------

module bru_solver (
  input  logic               clk_i,
  input  logic               rst_ni,
  input  logic               scan_en_i,
  input  logic               start_i,
  input  logic signed [29:0] sum_xi_i,
  input  logic signed [29:0] sum_xq_i,
  input  logic        [27:0] sum_p_i,
  input  logic [15:0]        noise_s_i,
  input  logic [15:0]        noise_l_i,
  input  logic [15:0]        gain_s_i,
  input  logic [15:0]        gain_l_i,
  output logic signed [15:0] g_i_o,
  output logic signed [15:0] g_q_o,
  output logic [15:0]        w_o,
  output logic               sp_zero_o,
  output logic               done_o
);

  localparam int PRODUCT_WIDTH = 42;
  localparam int DIGITS        = 10;
  localparam int ROWS          = 11;

  // Each Booth row carries {~sign, low bits} in place of its sign extension,
  // so the tree adds one constant per row weight instead.
  localparam logic [PRODUCT_WIDTH-1:0] PRODUCT_BIAS = -(PRODUCT_WIDTH'(349525) << 25);

  // ---------------------------------------------------------------------------
  // Arithmetic functions
  // ---------------------------------------------------------------------------

  // Radix-4 Booth row
  function automatic logic [PRODUCT_WIDTH-1:0] booth_row(
    input logic [17:0] multiplier,
    input logic [23:0] multiplicand,
    input int          digit
  );
    logic [20:0] extended;
    logic [2:0]  bits;
    logic        one;
    logic        two;
    logic [25:0] select;
    logic [25:0] row;
    extended = {2'b00, multiplier, 1'b0};
    bits     = extended[2*digit +: 3];
    one      = bits[1] ^ bits[0];
    two      = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    select   = one ? {2'b00, multiplicand} : (two ? {1'b0, multiplicand, 1'b0} : 26'd0);
    row      = select ^ {26{bits[2]}};
    return PRODUCT_WIDTH'({~row[25], row[24:0]}) << (2 * digit);
  endfunction

  // Negative-digit correction bits
  function automatic logic [PRODUCT_WIDTH-1:0] booth_negate(input logic [17:0] multiplier);
    logic [PRODUCT_WIDTH-1:0] bits;
    logic [19:0]              extended;
    bits     = '0;
    extended = {2'b00, multiplier};
    for (int digit = 0; digit < DIGITS; digit++) begin
      bits[2*digit] = extended[2*digit + 1];
    end
    return bits;
  endfunction

  function automatic logic [PRODUCT_WIDTH-1:0] carry3(
    input logic [PRODUCT_WIDTH-1:0] a,
    input logic [PRODUCT_WIDTH-1:0] b,
    input logic [PRODUCT_WIDTH-1:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Wallace reduction, 11 rows to 2
  function automatic logic [1:0][PRODUCT_WIDTH-1:0] compress(
    input logic [ROWS-1:0][PRODUCT_WIDTH-1:0] row
  );
    logic [7:0][PRODUCT_WIDTH-1:0] level_1;
    logic [5:0][PRODUCT_WIDTH-1:0] level_2;
    logic [3:0][PRODUCT_WIDTH-1:0] level_3;
    logic [2:0][PRODUCT_WIDTH-1:0] level_4;
    for (int group = 0; group < 3; group++) begin
      level_1[2*group]     = row[3*group] ^ row[3*group + 1] ^ row[3*group + 2];
      level_1[2*group + 1] = carry3(row[3*group], row[3*group + 1], row[3*group + 2]);
    end
    level_1[6] = row[9];
    level_1[7] = row[10];
    for (int group = 0; group < 2; group++) begin
      level_2[2*group]     = level_1[3*group] ^ level_1[3*group + 1] ^ level_1[3*group + 2];
      level_2[2*group + 1] = carry3(level_1[3*group], level_1[3*group + 1], level_1[3*group + 2]);
    end
    level_2[4] = level_1[6];
    level_2[5] = level_1[7];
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
  // Schedule
  // ---------------------------------------------------------------------------
  // Cycle 0 carries start_i. The gain divisions check the range in cycle 1
  // and take one quotient bit a cycle in 2 to 16. The multiplier forms the
  // noise terms while they run, then |G|^2 and the weight denominator. The
  // weight division takes its 17 bits in cycles 25 to 41, and done_o follows
  // in cycle 42.

  localparam logic [5:0] CHECK_CYCLE        = 6'd1;
  localparam logic [5:0] SIGMA_S_CYCLE      = 6'd2;
  localparam logic [5:0] SIGMA_L_CYCLE      = 6'd3;
  localparam logic [5:0] GAIN_LAST_CYCLE    = 6'd16;
  localparam logic [5:0] GAIN_READY_CYCLE   = 6'd17;
  localparam logic [5:0] SQUARE_Q_CYCLE     = 6'd18;
  localparam logic [5:0] SQUARE_I_SUM_CYCLE = 6'd19;
  localparam logic [5:0] SQUARE_Q_SUM_CYCLE = 6'd20;
  localparam logic [5:0] PRODUCT_CYCLE      = 6'd21;
  localparam logic [5:0] PRODUCT_TREE_CYCLE = 6'd22;
  localparam logic [5:0] TERM_CYCLE         = 6'd23;
  localparam logic [5:0] DENOMINATOR_CYCLE  = 6'd24;
  localparam logic [5:0] WEIGHT_FIRST_CYCLE = 6'd25;
  localparam logic [5:0] WEIGHT_LAST_CYCLE  = 6'd41;

  logic       running;
  logic [5:0] cycle;
  logic       launch;
  logic       accumulate;
  logic       control_clk;

  assign launch = start_i && (sum_p_i != '0);

  bru_clock_gate u_control_gate (
    .clk_i     (clk_i),
    .en_i      (start_i | running | done_o),
    .test_en_i (scan_en_i),
    .gclk_o    (control_clk)
  );

  // The accumulating product cycle is decoded a cycle ahead, which keeps the
  // counter compare out of the product adder.
  always_ff @(posedge control_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      running    <= 1'b0;
      cycle      <= '0;
      accumulate <= 1'b0;
      done_o     <= 1'b0;
      sp_zero_o  <= 1'b0;
    end else begin
      accumulate <= running && (cycle == SQUARE_Q_SUM_CYCLE - 6'd1);
      done_o     <= (start_i && !launch) || (running && (cycle == WEIGHT_LAST_CYCLE));
      sp_zero_o  <= start_i && !launch;
      if (launch) begin
        running <= 1'b1;
        cycle   <= 6'd1;
      end else if (cycle == WEIGHT_LAST_CYCLE) begin
        running <= 1'b0;
        cycle   <= '0;
      end else if (running) begin
        cycle   <= cycle + 6'd1;
      end

      // One solve at a time
      assert (!(start_i && running));
    end
  end

  logic check;
  logic gain_step;
  logic weight_step;
  logic gain_ready;

  assign check       = running && (cycle == CHECK_CYCLE);
  assign gain_step   = running && (cycle > CHECK_CYCLE) && (cycle <= GAIN_LAST_CYCLE);
  assign weight_step = running && (cycle >= WEIGHT_FIRST_CYCLE);
  assign gain_ready  = running && (cycle == GAIN_READY_CYCLE);

  // ---------------------------------------------------------------------------
  // Dividers
  // ---------------------------------------------------------------------------
  // Restoring division on magnitudes. The range check compares |SX| with
  // 2*SP before the first quotient bit, and a part at or beyond it is
  // saturated instead of divided. The check then doubles the remainder, so
  // every gain step compares 2*R with 2*SP and no select precedes the
  // subtractor. The real-part divider is used again for the weight, where a
  // zero denominator yields all ones and so 0xFFFF.

  logic [30:0] remainder_i;
  logic [30:0] remainder_q;
  logic [15:0] quotient_i;
  logic [14:0] quotient_q;
  logic        negative_i;
  logic        negative_q;
  logic        saturate_i;
  logic        saturate_q;
  logic [28:0] divisor_i;
  logic [23:0] sigma_l;

  logic [28:0] divisor_q;
  logic [30:0] difference_i;
  logic [30:0] difference_q;
  logic        take_i;
  logic        take_q;

  assign divisor_q    = {sum_p_i, 1'b0};
  assign difference_i = remainder_i - 31'(divisor_i);
  assign difference_q = remainder_q - 31'(divisor_q);
  assign take_i       = !difference_i[30];
  assign take_q       = !difference_q[30];

  logic weight_load;
  logic divider_i_clk;
  logic divider_q_clk;

  assign weight_load = running && (cycle == DENOMINATOR_CYCLE);

  bru_clock_gate u_divider_i_gate (
    .clk_i     (clk_i),
    .en_i      (launch | check | gain_step | weight_load | weight_step),
    .test_en_i (scan_en_i),
    .gclk_o    (divider_i_clk)
  );

  bru_clock_gate u_divider_q_gate (
    .clk_i     (clk_i),
    .en_i      (launch | check | gain_step),
    .test_en_i (scan_en_i),
    .gclk_o    (divider_q_clk)
  );

  // In-phase divider, then weight divider
  always_ff @(posedge divider_i_clk) begin
    if (launch) begin
      remainder_i <= 31'(sum_xi_i[29] ? -sum_xi_i : sum_xi_i);
      negative_i  <= sum_xi_i[29];
      quotient_i  <= '0;
    end else if (check) begin
      remainder_i <= remainder_i << 1;
      saturate_i  <= take_i;
    end else if (weight_load) begin
      remainder_i <= 31'(sigma_l);
      quotient_i  <= '0;
    end else begin
      remainder_i <= (take_i ? difference_i : remainder_i) << 1;
      quotient_i  <= {quotient_i[14:0], take_i};
    end
  end

  // Quadrature divider
  always_ff @(posedge divider_q_clk) begin
    if (launch) begin
      remainder_q <= 31'(sum_xq_i[29] ? -sum_xq_i : sum_xq_i);
      negative_q  <= sum_xq_i[29];
      quotient_q  <= '0;
    end else if (check) begin
      remainder_q <= remainder_q << 1;
      saturate_q  <= take_q;
    end else begin
      remainder_q <= (take_q ? difference_q : remainder_q) << 1;
      quotient_q  <= {quotient_q[13:0], take_q};
    end
  end

  // ---------------------------------------------------------------------------
  // Gain
  // ---------------------------------------------------------------------------

  logic [15:0] magnitude_i;
  logic [15:0] magnitude_q;
  logic [15:0] gain_i;
  logic [15:0] gain_q;
  logic        gain_clk;

  assign magnitude_i = saturate_i ? (negative_i ? 16'h8000 : 16'h7FFF) : {1'b0, quotient_i[14:0]};
  assign magnitude_q = saturate_q ? (negative_q ? 16'h8000 : 16'h7FFF) : {1'b0, quotient_q};

  bru_clock_gate u_gain_gate (
    .clk_i     (clk_i),
    .en_i      (gain_ready),
    .test_en_i (scan_en_i),
    .gclk_o    (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    gain_i <= negative_i ? -magnitude_i : magnitude_i;
    gain_q <= negative_q ? -magnitude_q : magnitude_q;
  end

  // ---------------------------------------------------------------------------
  // Multiplier
  // ---------------------------------------------------------------------------
  // One 18 x 24 unsigned multiplier: a Booth compressor tree in one cycle,
  // the carry-propagate add in the next. Operands load only for its five
  // uses: N_S*gain_s, N_L*gain_l, |GI|^2, |GQ|^2 and mag*sigma_S.

  logic [17:0]                   operand_a;
  logic [23:0]                   operand_b;
  logic [1:0][PRODUCT_WIDTH-1:0] tree;
  logic [31:0]                   square_sum;
  logic [23:0]                   sigma_s;
  logic [27:0]                   term;
  logic                          load_operands;
  logic                          load_products;
  logic                          operand_clk;
  logic                          product_clk;

  assign load_operands = launch ||
                         (running && ((cycle == CHECK_CYCLE) ||
                                      (cycle == GAIN_READY_CYCLE) ||
                                      (cycle == SQUARE_Q_CYCLE) ||
                                      (cycle == PRODUCT_CYCLE)));
  assign load_products = running && ((cycle == CHECK_CYCLE) ||
                                     (cycle == SIGMA_S_CYCLE) ||
                                     (cycle == SQUARE_Q_CYCLE) ||
                                     (cycle == SQUARE_I_SUM_CYCLE) ||
                                     (cycle == PRODUCT_TREE_CYCLE));

  bru_clock_gate u_operand_gate (
    .clk_i     (clk_i),
    .en_i      (load_operands),
    .test_en_i (scan_en_i),
    .gclk_o    (operand_clk)
  );

  // Operand select
  always_ff @(posedge operand_clk) begin
    if (launch) begin
      operand_a <= 18'(gain_s_i);
      operand_b <= 24'(noise_s_i);
    end else if (cycle == CHECK_CYCLE) begin
      operand_a <= 18'(gain_l_i);
      operand_b <= 24'(noise_l_i);
    end else if (cycle == GAIN_READY_CYCLE) begin
      operand_a <= 18'(magnitude_i);
      operand_b <= 24'(magnitude_i);
    end else if (cycle == SQUARE_Q_CYCLE) begin
      operand_a <= 18'(magnitude_q);
      operand_b <= 24'(magnitude_q);
    end else begin
      operand_a <= square_sum[31:14];
      operand_b <= sigma_s;
    end
  end

  bru_clock_gate u_product_gate (
    .clk_i     (clk_i),
    .en_i      (load_products),
    .test_en_i (scan_en_i),
    .gclk_o    (product_clk)
  );

  logic [ROWS-1:0][PRODUCT_WIDTH-1:0] rows;

  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      rows[digit] = booth_row(operand_a, operand_b, digit);
    end
    rows[DIGITS] = PRODUCT_BIAS | booth_negate(operand_a);
  end

  always_ff @(posedge product_clk) begin
    tree <= compress(rows);
  end

  // Product sum, accumulating |GQ|^2 onto |GI|^2
  logic [PRODUCT_WIDTH-1:0] addend;
  logic [PRODUCT_WIDTH-1:0] partial_sum;
  logic [PRODUCT_WIDTH-1:0] partial_carry;
  logic [PRODUCT_WIDTH-1:0] product;

  assign addend        = accumulate ? PRODUCT_WIDTH'(square_sum) : '0;
  assign partial_sum   = tree[0] ^ tree[1] ^ addend;
  assign partial_carry = carry3(tree[0], tree[1], addend);
  assign product       = partial_sum + partial_carry;

  logic sigma_s_clk;
  logic sigma_l_clk;
  logic square_clk;
  logic term_clk;

  bru_clock_gate u_sigma_s_gate (
    .clk_i     (clk_i),
    .en_i      (running && (cycle == SIGMA_S_CYCLE)),
    .test_en_i (scan_en_i),
    .gclk_o    (sigma_s_clk)
  );

  bru_clock_gate u_sigma_l_gate (
    .clk_i     (clk_i),
    .en_i      (running && (cycle == SIGMA_L_CYCLE)),
    .test_en_i (scan_en_i),
    .gclk_o    (sigma_l_clk)
  );

  bru_clock_gate u_square_gate (
    .clk_i     (clk_i),
    .en_i      (running && ((cycle == SQUARE_I_SUM_CYCLE) || (cycle == SQUARE_Q_SUM_CYCLE))),
    .test_en_i (scan_en_i),
    .gclk_o    (square_clk)
  );

  bru_clock_gate u_term_gate (
    .clk_i     (clk_i),
    .en_i      (running && (cycle == TERM_CYCLE)),
    .test_en_i (scan_en_i),
    .gclk_o    (term_clk)
  );

  always_ff @(posedge sigma_s_clk) begin
    sigma_s <= product[31:8];
  end

  always_ff @(posedge sigma_l_clk) begin
    sigma_l <= product[31:8];
  end

  always_ff @(posedge square_clk) begin
    square_sum <= product[31:0];
  end

  // The term is below 2^27 for every input, so it needs no saturation.
  always_ff @(posedge term_clk) begin
    term <= product[41:14];
  end

  // The weight denominator replaces 2*SP in the real-part divisor once the
  // gain divisions are done.
  logic divisor_clk;

  bru_clock_gate u_divisor_gate (
    .clk_i     (clk_i),
    .en_i      (launch | weight_load),
    .test_en_i (scan_en_i),
    .gclk_o    (divisor_clk)
  );

  always_ff @(posedge divisor_clk) begin
    divisor_i <= launch ? {sum_p_i, 1'b0} : 29'(sigma_l) + 29'(term);
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  // G and w change together on the last weight step, so a reader never sees
  // the new gain with the old weight.

  logic result_clk;
  logic last_step;

  assign last_step = running && (cycle == WEIGHT_LAST_CYCLE);

  bru_clock_gate u_result_gate (
    .clk_i     (clk_i),
    .en_i      (last_step),
    .test_en_i (scan_en_i),
    .gclk_o    (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      g_i_o <= 16'sd16384;
      g_q_o <= '0;
      w_o   <= 16'h8000;
    end else begin
      g_i_o <= gain_i;
      g_q_o <= gain_q;
      w_o   <= quotient_i[15] ? 16'hFFFF : {quotient_i[14:0], take_i};
    end
  end

endmodule
