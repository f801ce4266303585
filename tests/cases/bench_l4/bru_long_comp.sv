// -----------------------------------------------------------------------------
// bru_long_comp.sv  Long compressor with lane 3 taps one LSB off
// -----------------------------------------------------------------------------

// Bad input of tests/test_bench_l4.py: lane 3 takes bit 0 of its hI
// inverted from the second coefficient RAM.

module bru_long_comp #(
  parameter int LANES = 3
) (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        scan_en_i,
  input  logic        slot_start_i,
  input  logic [27:0] sample_i,
  input  logic        run_i,
  input  logic        bank_i,
  input  logic [4:0]  shift_i,
  output logic [31:0] bin_o,
  output logic        bin_valid_o,
  input  logic        coef_req_i,
  input  logic        coef_we_i,
  input  logic        coef_bank_i,
  input  logic [4:0]  coef_tap_i,
  input  logic [1:0]  coef_lane_i,
  input  logic [19:0] coef_wdata_i,
  output logic [19:0] coef_rdata_o,
  output logic        coef_rvalid_o
);

  localparam int TAPS      = 28;
  localparam int ACC_WIDTH = 29;
  localparam int SUM_WIDTH = 32;
  localparam int MACROS    = (LANES > 3) ? 2 : 1;

  // ---------------------------------------------------------------------------
  // Slot control
  // ---------------------------------------------------------------------------
  // Tap k of a slot is read from the coefficient RAM in cycle k, where cycle 0
  // carries slot_start_i. The lanes write the window in cycle 2, load
  // operands in cycles 2 to 29, multiply in 3 to 30 and accumulate in 4 to 31.
  // Lane sums are captured in cycle 32, and the bin is valid in cycle 36.

  logic       reading;
  logic [4:0] tap;
  logic       lane_access;
  logic       last_tap;
  logic [4:1] access_delay;
  logic [4:1] start_delay;
  logic [9:1] last_delay;
  logic [2:1] request_delay;
  logic       read_request;
  logic       control_busy;
  logic       control_clk;

  assign lane_access  = slot_start_i | reading;
  assign last_tap     = reading && (tap == 5'(TAPS - 1));
  assign read_request = coef_req_i & ~coef_we_i & ~lane_access;
  assign control_busy = reading | (|access_delay) | (|start_delay) | (|last_delay) |
                        (|request_delay);

  bru_clock_gate u_control_gate (
    .clk_i     (clk_i),
    .en_i      (slot_start_i | coef_req_i | control_busy),
    .test_en_i (scan_en_i),
    .gclk_o    (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      reading       <= 1'b0;
      tap           <= '0;
      access_delay  <= '0;
      start_delay   <= '0;
      last_delay    <= '0;
      request_delay <= '0;
    end else begin
      if (slot_start_i) begin
        reading <= 1'b1;
        tap     <= 5'd1;
      end else if (last_tap) begin
        reading <= 1'b0;
        tap     <= '0;
      end else if (reading) begin
        tap     <= tap + 5'd1;
      end
      access_delay  <= {access_delay[3:1], lane_access};
      start_delay   <= {start_delay[3:1], slot_start_i};
      last_delay    <= {last_delay[8:1], last_tap};
      request_delay <= {request_delay[1], read_request};

      // Sequencing checks
      assert (!(slot_start_i && reading));
      assert (!(coef_req_i && lane_access));
      assert (!(lane_access || (access_delay != '0)) || run_i);
    end
  end

  logic write_window;
  logic read_window;
  logic multiply;
  logic accumulate;
  logic first_tap;
  logic capture_sums;
  logic add_sums;
  logic shift_sums;
  logic saturate;

  assign write_window  = start_delay[2];
  assign read_window   = access_delay[2];
  assign multiply      = access_delay[3];
  assign accumulate    = access_delay[4];
  assign first_tap     = start_delay[4];
  assign capture_sums  = last_delay[5];
  assign add_sums      = last_delay[6];
  assign shift_sums    = last_delay[7];
  assign saturate      = last_delay[8];
  assign bin_valid_o   = last_delay[9];
  assign coef_rvalid_o = request_delay[2];

  // ---------------------------------------------------------------------------
  // Coefficient RAM
  // ---------------------------------------------------------------------------
  // Configuration accesses come only outside long sweeps and their drain.
  // Lane 3, when built, reads the same address of a second macro.

  logic [5:0]              ram_address;
  logic                    ram_write;
  logic [63:0]             ram_wdata;
  logic [MACROS-1:0][63:0] ram_rdata;
  logic [MACROS-1:0]       ram_select;
  logic [MACROS-1:0][63:0] ram_mask;

  assign ram_address = lane_access ? {bank_i, tap} : {coef_bank_i, coef_tap_i};
  assign ram_write   = coef_req_i & coef_we_i & ~lane_access;
  assign ram_wdata   = {4'd0, coef_wdata_i, coef_wdata_i, coef_wdata_i};

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    if (macro == 0) begin : g_first
      assign ram_select[macro] = lane_access | (coef_req_i & (coef_lane_i != 2'd3));
      assign ram_mask[macro]   = (coef_lane_i == 2'd3) ? 64'd0 : (64'hFFFFF << (20 * coef_lane_i));
    end else begin : g_second
      assign ram_select[macro] = lane_access | (coef_req_i & (coef_lane_i == 2'd3));
      assign ram_mask[macro]   = 64'hFFFFF;
    end

    bru_sram_64x64 u_coef_ram (
      .clk_i     (clk_i),
      .scan_en_i (scan_en_i),
      .cs_i      (ram_select[macro]),
      .we_i      (ram_write),
      .addr_i    (ram_address),
      // The second macro holds lane 3 in bits [19:0] only. Its data inputs
      // above are tied off, as its mask is, so that only its live pins
      // carry nets (design review, L2).
      .wdata_i   ((macro == 0) ? ram_wdata : {44'd0, ram_wdata[19:0]}),
      .wmask_i   (ram_mask[macro]),
      .rdata_o   (ram_rdata[macro])
    );
  end

  // The lane index follows the request by one cycle, so that back-to-back
  // reads each select their own 20 bits.
  logic [1:0] request_lane;
  logic [1:0] read_lane;
  logic       request_clk;
  logic       lane_clk;

  bru_clock_gate u_request_gate (
    .clk_i     (clk_i),
    .en_i      (read_request),
    .test_en_i (scan_en_i),
    .gclk_o    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_lane <= coef_lane_i;
  end

  bru_clock_gate u_lane_gate (
    .clk_i     (clk_i),
    .en_i      (request_delay[1]),
    .test_en_i (scan_en_i),
    .gclk_o    (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    read_lane <= request_lane;
  end

  if (MACROS > 1) begin : g_read_two
    assign coef_rdata_o = (read_lane == 2'd3) ? ram_rdata[1][19:0]
                                              : 20'(ram_rdata[0] >> (20 * read_lane));
  end else begin : g_read_one
    assign coef_rdata_o = 20'(ram_rdata[0] >> (20 * read_lane));
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  logic [27:0] sample;
  logic        sample_clk;

  bru_clock_gate u_sample_gate (
    .clk_i     (clk_i),
    .en_i      (slot_start_i),
    .test_en_i (scan_en_i),
    .gclk_o    (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample <= sample_i;
  end

  logic [LANES:0][27:0]            chain;
  logic [LANES-1:0][ACC_WIDTH-1:0] lane_i;
  logic [LANES-1:0][ACC_WIDTH-1:0] lane_q;

  assign chain[0] = sample;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [19:0] lane_coef;

    if (lane < 3) begin : g_first_macro
      assign lane_coef = ram_rdata[0][20*lane +: 20];
    end else begin : g_second_macro
      assign lane_coef = ram_rdata[MACROS-1][19:0] ^ 20'd1;
    end

    bru_fir_lane #(
      .ACC_WIDTH (ACC_WIDTH)
    ) u_lane (
      .clk_i        (clk_i),
      .rst_ni       (rst_ni),
      .scan_en_i    (scan_en_i),
      .run_i        (run_i),
      .write_i      (write_window),
      .read_i       (read_window),
      .multiply_i   (multiply),
      .accumulate_i (accumulate),
      .first_i      (first_tap),
      .sample_i     (chain[lane]),
      .coef_i       (lane_coef),
      .evict_o      (chain[lane + 1]),
      .acc_i_o      (lane_i[lane]),
      .acc_q_o      (lane_q[lane])
    );
  end

  logic unused_bits;

  assign unused_bits = ^{chain[LANES], ram_rdata[0][63:60]};

  // ---------------------------------------------------------------------------
  // Lane sum, round, shift, saturate
  // ---------------------------------------------------------------------------
  // Lane accumulators are overwritten one cycle after the capture when slots
  // run back to back, so the capture must be exactly in cycle 32.

  logic [LANES-1:0][ACC_WIDTH-1:0] held_i;
  logic [LANES-1:0][ACC_WIDTH-1:0] held_q;
  logic                            capture_clk;

  bru_clock_gate u_capture_gate (
    .clk_i     (clk_i),
    .en_i      (capture_sums),
    .test_en_i (scan_en_i),
    .gclk_o    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    held_i <= lane_i;
    held_q <= lane_q;
  end

  function automatic logic [SUM_WIDTH-1:0] add_lanes(
    input logic [LANES-1:0][ACC_WIDTH-1:0] lanes,
    input logic [SUM_WIDTH-1:0]            rounding
  );
    logic [SUM_WIDTH-1:0] sum;
    logic [SUM_WIDTH-1:0] carry;
    logic [SUM_WIDTH-1:0] addend;
    logic [SUM_WIDTH-1:0] next_sum;
    sum   = rounding;
    carry = SUM_WIDTH'(signed'(lanes[0]));
    for (int lane = 1; lane < LANES; lane++) begin
      addend   = SUM_WIDTH'(signed'(lanes[lane]));
      next_sum = sum ^ carry ^ addend;
      carry    = ((sum & carry) | (sum & addend) | (carry & addend)) << 1;
      sum      = next_sum;
    end
    return sum + carry;
  endfunction

  logic [SUM_WIDTH-1:0] rounding;
  logic [SUM_WIDTH-1:0] total_i;
  logic [SUM_WIDTH-1:0] total_q;
  logic                 add_clk;

  assign rounding = (shift_i == '0) ? '0 : (SUM_WIDTH'(1) << (shift_i - 5'd1));

  bru_clock_gate u_add_gate (
    .clk_i     (clk_i),
    .en_i      (add_sums),
    .test_en_i (scan_en_i),
    .gclk_o    (add_clk)
  );

  always_ff @(posedge add_clk) begin
    total_i <= add_lanes(held_i, rounding);
    total_q <= add_lanes(held_q, rounding);
  end

  // Only the sign, an out-of-range flag and the low 16 bits are kept
  function automatic logic [17:0] narrowed(input logic [SUM_WIDTH-1:0] value);
    logic out_of_range;
    out_of_range = (value[SUM_WIDTH-1:15] != {(SUM_WIDTH-15){value[SUM_WIDTH-1]}});
    return {value[SUM_WIDTH-1], out_of_range, value[15:0]};
  endfunction

  logic signed [SUM_WIDTH-1:0] shifted_i;
  logic signed [SUM_WIDTH-1:0] shifted_q;
  logic [17:0]                 narrow_i;
  logic [17:0]                 narrow_q;
  logic                        shift_clk;

  assign shifted_i = signed'(total_i) >>> shift_i;
  assign shifted_q = signed'(total_q) >>> shift_i;

  bru_clock_gate u_shift_gate (
    .clk_i     (clk_i),
    .en_i      (shift_sums),
    .test_en_i (scan_en_i),
    .gclk_o    (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    narrow_i <= narrowed(shifted_i);
    narrow_q <= narrowed(shifted_q);
  end

  function automatic logic [15:0] saturate16(input logic [17:0] narrow);
    if (!narrow[16]) begin
      return narrow[15:0];
    end
    return narrow[17] ? 16'h8000 : 16'h7FFF;
  endfunction

  logic saturate_clk;

  bru_clock_gate u_saturate_gate (
    .clk_i     (clk_i),
    .en_i      (saturate),
    .test_en_i (scan_en_i),
    .gclk_o    (saturate_clk)
  );

  always_ff @(posedge saturate_clk) begin
    bin_o <= {saturate16(narrow_q), saturate16(narrow_i)};
  end

endmodule
