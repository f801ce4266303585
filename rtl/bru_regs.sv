// -----------------------------------------------------------------------------
// bru_regs.sv  Shadow and working configuration registers
// -----------------------------------------------------------------------------

module bru_regs #(
  parameter int LANES = 3
) (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        scan_en_i,

  input  logic        write_i,
  input  logic [11:0] write_addr_i,
  input  logic [15:0] write_data_i,

  input  logic [11:0] read_addr_i,
  output logic [30:0] read_data_o,
  output logic        read_hit_o,

  input  logic        take_i,
  output logic        take_ok_o,
  output logic        next_range_mode_o,
  output logic        next_fresh_o,
  output logic [8:0]  next_n_bins_o,

  input  logic        fresh_clear_i,
  output logic        fresh_o,

  output logic        range_mode_o,
  output logic        coef_bank_o,
  output logic [8:0]  n_bins_o,
  output logic [7:0]  ov_start_o,
  output logic [7:0]  ov_end_o,
  output logic [1:0]  short_len_o,
  output logic [1:0]  short_shift_o,
  output logic [4:0]  long_shift_o,
  output logic [3:0]  stats_shift_o,
  output logic [2:0]  smooth_k_o,
  output logic [2:0]  out_shift_o,
  output logic [15:0] gain_s_o,
  output logic [15:0] gain_l_o,

  input  logic [15:0] gain_i_i,
  input  logic [15:0] gain_q_i,
  input  logic [15:0] weight_i,
  input  logic [15:0] noise_s_i,
  input  logic [15:0] noise_l_i
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [11:0] ADDR_CTRL         = 12'h000;
  localparam logic [11:0] ADDR_N_BINS       = 12'h001;
  localparam logic [11:0] ADDR_OV_START     = 12'h002;
  localparam logic [11:0] ADDR_OV_END       = 12'h003;
  localparam logic [11:0] ADDR_SHORT_CFG    = 12'h004;
  localparam logic [11:0] ADDR_LONG_SHIFT   = 12'h005;
  localparam logic [11:0] ADDR_STATS_CFG    = 12'h006;
  localparam logic [11:0] ADDR_OUT_SHIFT    = 12'h007;
  localparam logic [11:0] ADDR_NOISE_GAIN_S = 12'h008;
  localparam logic [11:0] ADDR_NOISE_GAIN_L = 12'h009;
  localparam logic [11:0] ADDR_GAIN_I       = 12'h010;
  localparam logic [11:0] ADDR_GAIN_Q       = 12'h011;
  localparam logic [11:0] ADDR_WEIGHT       = 12'h012;
  localparam logic [11:0] ADDR_NOISE_S      = 12'h013;
  localparam logic [11:0] ADDR_NOISE_L      = 12'h014;
  localparam logic [11:0] ADDR_ID           = 12'h015;

  localparam logic [30:0] ID_VALUE = 31'h0042_5255 | (31'(LANES) << 24);

  // ---------------------------------------------------------------------------
  // Shadow registers
  // ---------------------------------------------------------------------------

  logic [1:0]  shadow_ctrl;
  logic [8:0]  shadow_n_bins;
  logic [7:0]  shadow_ov_start;
  logic [7:0]  shadow_ov_end;
  logic [1:0]  shadow_short_len;
  logic [1:0]  shadow_short_shift;
  logic [4:0]  shadow_long_shift;
  logic [6:0]  shadow_stats_cfg;
  logic [2:0]  shadow_out_shift;
  logic [15:0] shadow_gain_s;
  logic [15:0] shadow_gain_l;

  logic [9:0]  shadow_write;
  logic [9:0]  shadow_clk;

  assign shadow_write[0] = write_i & (write_addr_i == ADDR_CTRL);
  assign shadow_write[1] = write_i & (write_addr_i == ADDR_N_BINS);
  assign shadow_write[2] = write_i & (write_addr_i == ADDR_OV_START);
  assign shadow_write[3] = write_i & (write_addr_i == ADDR_OV_END);
  assign shadow_write[4] = write_i & (write_addr_i == ADDR_SHORT_CFG);
  assign shadow_write[5] = write_i & (write_addr_i == ADDR_LONG_SHIFT);
  assign shadow_write[6] = write_i & (write_addr_i == ADDR_STATS_CFG);
  assign shadow_write[7] = write_i & (write_addr_i == ADDR_OUT_SHIFT);
  assign shadow_write[8] = write_i & (write_addr_i == ADDR_NOISE_GAIN_S);
  assign shadow_write[9] = write_i & (write_addr_i == ADDR_NOISE_GAIN_L);

  for (genvar r = 0; r < 10; r++) begin : g_shadow_gate
    bru_clock_gate u_gate (
      .clk_i     (clk_i),
      .en_i      (shadow_write[r]),
      .test_en_i (scan_en_i),
      .gclk_o    (shadow_clk[r])
    );
  end

  always_ff @(posedge shadow_clk[0] or negedge rst_ni) begin
    if (!rst_ni) begin
      shadow_ctrl <= 2'd0;
    end else begin
      shadow_ctrl <= write_data_i[1:0];
    end
  end

  always_ff @(posedge shadow_clk[1] or negedge rst_ni) begin
    if (!rst_ni) begin
      shadow_n_bins <= 9'd256;
    end else begin
      shadow_n_bins <= write_data_i[8:0];
    end
  end

  always_ff @(posedge shadow_clk[2] or negedge rst_ni) begin
    if (!rst_ni) begin
      shadow_ov_start <= 8'd32;
    end else begin
      shadow_ov_start <= write_data_i[7:0];
    end
  end

  always_ff @(posedge shadow_clk[3] or negedge rst_ni) begin
    if (!rst_ni) begin
      shadow_ov_end <= 8'd223;
    end else begin
      shadow_ov_end <= write_data_i[7:0];
    end
  end

  always_ff @(posedge shadow_clk[4] or negedge rst_ni) begin
    if (!rst_ni) begin
      shadow_short_len   <= 2'd3;
      shadow_short_shift <= 2'd0;
    end else begin
      shadow_short_len   <= write_data_i[1:0];
      shadow_short_shift <= write_data_i[5:4];
    end
  end

  always_ff @(posedge shadow_clk[5] or negedge rst_ni) begin
    if (!rst_ni) begin
      shadow_long_shift <= 5'd8;
    end else begin
      shadow_long_shift <= write_data_i[4:0];
    end
  end

  always_ff @(posedge shadow_clk[6] or negedge rst_ni) begin
    if (!rst_ni) begin
      shadow_stats_cfg <= 7'h38;
    end else begin
      shadow_stats_cfg <= write_data_i[6:0];
    end
  end

  always_ff @(posedge shadow_clk[7] or negedge rst_ni) begin
    if (!rst_ni) begin
      shadow_out_shift <= 3'd0;
    end else begin
      shadow_out_shift <= write_data_i[2:0];
    end
  end

  always_ff @(posedge shadow_clk[8] or negedge rst_ni) begin
    if (!rst_ni) begin
      shadow_gain_s <= 16'h0100;
    end else begin
      shadow_gain_s <= write_data_i[15:0];
    end
  end

  always_ff @(posedge shadow_clk[9] or negedge rst_ni) begin
    if (!rst_ni) begin
      shadow_gain_l <= 16'h0100;
    end else begin
      shadow_gain_l <= write_data_i[15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Rule check and statistics key
  // ---------------------------------------------------------------------------

  // The rules are checked on the value that a write leaves in the shadow set
  // and the result is registered with it, so the check is off the path from
  // the PRI start to the PRI record.
  logic       rule_ok;
  logic       rule_short_only;
  logic [8:0] rule_n_bins;
  logic [7:0] rule_ov_start;
  logic [7:0] rule_ov_end;
  logic [8:0] window_limit;
  logic       n_bins_legal;
  logic       window_legal;
  logic       rule_clk;
  logic       key_changed;

  assign rule_short_only = shadow_write[0] ? write_data_i[0] : shadow_ctrl[0];
  assign rule_n_bins     = shadow_write[1] ? write_data_i[8:0] : shadow_n_bins;
  assign rule_ov_start   = shadow_write[2] ? write_data_i[7:0] : shadow_ov_start;
  assign rule_ov_end     = shadow_write[3] ? write_data_i[7:0] : shadow_ov_end;
  assign window_limit    = rule_n_bins - 9'd33;
  assign n_bins_legal    = (rule_n_bins >= 9'd64) & (rule_n_bins <= 9'd256);
  assign window_legal    = (rule_ov_start >= 8'd32) & (rule_ov_start <= rule_ov_end) & ({1'b0, rule_ov_end} <= window_limit);

  bru_clock_gate u_rule_gate (
    .clk_i     (clk_i),
    .en_i      (shadow_write[0] | shadow_write[1] | shadow_write[2] | shadow_write[3]),
    .test_en_i (scan_en_i),
    .gclk_o    (rule_clk)
  );

  always_ff @(posedge rule_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      rule_ok <= 1'b1;
    end else begin
      rule_ok <= n_bins_legal & (rule_short_only | window_legal);
    end
  end

  assign take_ok_o   = rule_ok;
  assign key_changed = (shadow_ov_start != ov_start_o)
                     | (shadow_ov_end != ov_end_o)
                     | (shadow_n_bins != n_bins_o)
                     | (shadow_short_len != short_len_o)
                     | (shadow_short_shift != short_shift_o)
                     | (shadow_long_shift != long_shift_o)
                     | (shadow_stats_cfg[3:0] != stats_shift_o)
                     | (shadow_ctrl[1] != coef_bank_o);

  assign next_range_mode_o = take_ok_o ? shadow_ctrl[0] : range_mode_o;
  assign next_n_bins_o     = take_ok_o ? shadow_n_bins : n_bins_o;
  assign next_fresh_o      = fresh_o | (take_ok_o & key_changed);

  // ---------------------------------------------------------------------------
  // Working set
  // ---------------------------------------------------------------------------

  logic take_accept;
  logic working_clk;

  assign take_accept = take_i & take_ok_o;

  bru_clock_gate u_working_gate (
    .clk_i     (clk_i),
    .en_i      (take_accept),
    .test_en_i (scan_en_i),
    .gclk_o    (working_clk)
  );

  always_ff @(posedge working_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      range_mode_o  <= 1'b0;
      coef_bank_o   <= 1'b0;
      n_bins_o      <= 9'd256;
      ov_start_o    <= 8'd32;
      ov_end_o      <= 8'd223;
      short_len_o   <= 2'd3;
      short_shift_o <= 2'd0;
      long_shift_o  <= 5'd8;
      stats_shift_o <= 4'd8;
      smooth_k_o    <= 3'd3;
      out_shift_o   <= 3'd0;
      gain_s_o      <= 16'h0100;
      gain_l_o      <= 16'h0100;
    end else begin
      range_mode_o  <= shadow_ctrl[0];
      coef_bank_o   <= shadow_ctrl[1];
      n_bins_o      <= shadow_n_bins;
      ov_start_o    <= shadow_ov_start;
      ov_end_o      <= shadow_ov_end;
      short_len_o   <= shadow_short_len;
      short_shift_o <= shadow_short_shift;
      long_shift_o  <= shadow_long_shift;
      stats_shift_o <= shadow_stats_cfg[3:0];
      smooth_k_o    <= shadow_stats_cfg[6:4];
      out_shift_o   <= shadow_out_shift;
      gain_s_o      <= shadow_gain_s;
      gain_l_o      <= shadow_gain_l;
    end
  end

  // ---------------------------------------------------------------------------
  // Statistics freshness
  // ---------------------------------------------------------------------------

  logic fresh_update;
  logic fresh_clk;

  assign fresh_update = take_accept | fresh_clear_i;

  bru_clock_gate u_fresh_gate (
    .clk_i     (clk_i),
    .en_i      (fresh_update),
    .test_en_i (scan_en_i),
    .gclk_o    (fresh_clk)
  );

  always_ff @(posedge fresh_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      fresh_o <= 1'b1;
    end else begin
      fresh_o <= take_accept ? next_fresh_o : 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Read port
  // ---------------------------------------------------------------------------

  always_comb begin
    read_data_o = 31'd0;
    read_hit_o  = 1'b1;
    case (read_addr_i)
      ADDR_CTRL:         read_data_o[1:0]  = shadow_ctrl;
      ADDR_N_BINS:       read_data_o[8:0]  = shadow_n_bins;
      ADDR_OV_START:     read_data_o[7:0]  = shadow_ov_start;
      ADDR_OV_END:       read_data_o[7:0]  = shadow_ov_end;
      ADDR_SHORT_CFG:    read_data_o[5:0]  = {shadow_short_shift, 2'b00, shadow_short_len};
      ADDR_LONG_SHIFT:   read_data_o[4:0]  = shadow_long_shift;
      ADDR_STATS_CFG:    read_data_o[6:0]  = shadow_stats_cfg;
      ADDR_OUT_SHIFT:    read_data_o[2:0]  = shadow_out_shift;
      ADDR_NOISE_GAIN_S: read_data_o[15:0] = shadow_gain_s;
      ADDR_NOISE_GAIN_L: read_data_o[15:0] = shadow_gain_l;
      ADDR_GAIN_I:       read_data_o       = {{15{gain_i_i[15]}}, gain_i_i};
      ADDR_GAIN_Q:       read_data_o       = {{15{gain_q_i[15]}}, gain_q_i};
      ADDR_WEIGHT:       read_data_o[15:0] = weight_i;
      ADDR_NOISE_S:      read_data_o[15:0] = noise_s_i;
      ADDR_NOISE_L:      read_data_o[15:0] = noise_l_i;
      ADDR_ID:           read_data_o       = ID_VALUE;
      default:           read_hit_o        = 1'b0;
    endcase
  end

endmodule
