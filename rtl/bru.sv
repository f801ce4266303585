// -----------------------------------------------------------------------------
// bru.sv  Blind-range recovery unit, top level
// -----------------------------------------------------------------------------

module bru
  import bru_pkg::*;
#(
  parameter int LANES = LANES_DEFAULT
) (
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

  // ---------------------------------------------------------------------------
  // Reset and scan
  // ---------------------------------------------------------------------------

  logic rst_n;
  logic rst_edge_n;
  logic gates_open;
  logic unused_scan_in;

  // rst_n falls with rst_ni and resets the registers that drive
  // s_axis_tready_o and m_axis_tvalid_o, so that no port takes a transfer in
  // reset. rst_edge_n is asserted and released at a rising edge of clk_i, one
  // edge after rst_n, and resets every other register, so that no SRAM pin
  // moves between clock edges when rst_ni falls: a coefficient write or a
  // long sweep's read is never cut in a macro's setup or hold window.
  bru_reset_sync u_reset_sync (
    .clk_i       (clk_i),
    .rst_ni      (rst_ni),
    .test_mode_i (test_mode_i),
    .rst_no      (rst_n),
    .rst_edge_no (rst_edge_n)
  );

  // Every clock gate also opens while reset is asserted, so that each gated
  // flip-flop sees clock edges and takes its reset value even in a simulation
  // that starts with the reset pin already low and gives it no falling edge.
  // The SRAM wrappers take the same signal, so their enables fall at a clock
  // edge too.
  assign gates_open = scan_en_i | ~rst_edge_n;

  // Chains are stitched after placement
  assign scan_out_o     = 8'd0;
  assign unused_scan_in = ^scan_in_i;

  // ---------------------------------------------------------------------------
  // Nets
  // ---------------------------------------------------------------------------

  // Slots and PRI events
  logic        slot_open;
  logic [4:0]  phase;
  logic        slot_start;
  logic        slot_used;
  logic        slot_long;
  logic        slot_noise;
  logic        slot_first;
  logic        slot_first_signal;
  logic [8:0]  slot_index;
  logic [27:0] slot_sample;
  logic        long_open;
  logic        pri_start;
  logic        pri_abandon;
  logic        long_start;
  logic        input_end;
  logic        len_err;
  logic        noise_miss;
  logic        event_cfg_drop;
  logic        event_read_drop;
  logic        event_coef_refused;
  logic        event_long_drop;

  // Registers
  logic        reg_write;
  logic [11:0] reg_write_addr;
  logic [15:0] reg_write_data;
  logic [11:0] reg_read_addr;
  logic [30:0] reg_read_data;
  logic        reg_read_hit;
  logic        take_ok;
  logic        next_range_mode;
  logic        next_fresh;
  logic [8:0]  next_n_bins;
  logic        fresh;
  logic        fresh_clear;
  logic        range_mode;
  logic        coef_bank;
  logic [8:0]  n_bins;
  logic [7:0]  ov_start;
  logic [7:0]  ov_end;
  logic [1:0]  short_len;
  logic [1:0]  short_shift;
  logic [4:0]  long_shift;
  logic [3:0]  stats_shift;
  logic [2:0]  smooth_k;
  logic [2:0]  out_shift;
  logic [15:0] gain_s;
  logic [15:0] gain_l;

  // Coefficient access and replies
  logic        coef_req;
  logic        coef_we;
  logic        coef_access_bank;
  logic [4:0]  coef_tap;
  logic [1:0]  coef_lane;
  logic [19:0] coef_wdata;
  logic [19:0] coef_rdata;
  logic        coef_rvalid;
  logic        reply_valid;
  logic [31:0] reply_data;
  logic        reply_last;
  logic        reply_take;

  // Compressors
  logic        short_start;
  logic [31:0] short_bin;
  logic        long_slot;
  logic        long_run;
  logic        long_bank;
  logic [4:0]  long_bin_shift;
  logic [31:0] long_bin;
  logic        long_valid;

  // Statistics and solver
  logic        stats_run;
  logic        gate;
  logic        gate_first;
  logic        gate_last;
  logic        noise_start;
  logic        noise;
  logic [27:0] noise_sample;
  logic        noise_end;
  logic        noise_long;
  logic [63:0] entry;
  logic        entry_valid;
  logic signed [29:0] sum_xi;
  logic signed [29:0] sum_xq;
  logic [27:0] sum_p;
  logic        sums_valid;
  logic [15:0] noise_s;
  logic [15:0] noise_l;
  logic        stats_noise_miss;
  logic        noise_busy;
  logic        solve_start;
  logic        solve_done;
  logic        sp_zero;
  logic signed [15:0] gain_i;
  logic signed [15:0] gain_q;
  logic [15:0] weight;

  // Memories
  logic        short_cs;
  logic        short_we;
  logic [7:0]  short_addr;
  logic [31:0] short_rdata;
  logic        delay_cs;
  logic        delay_we;
  logic [7:0]  delay_addr;
  logic [31:0] delay_rdata;
  logic        stats_cs;
  logic        stats_we;
  logic [7:0]  stats_addr;
  logic [63:0] stats_rdata;

  // Output stage
  logic        out_read;
  logic [7:0]  out_addr;
  logic        out_merged;
  logic        out_busy;
  logic        out_start;
  logic        out_sending;
  logic [7:0]  out_seq;
  logic [8:0]  out_n_bins;
  logic        out_pending;
  logic [7:0]  pending_seq;
  logic [17:0] out_record;
  logic [8:0]  short_written;
  logic [7:0]  short_seq;
  logic [8:0]  long_written;
  logic [7:0]  long_seq;
  logic        blend_run;
  logic        blend_bin;
  logic [1:0]  blend_region;
  logic [15:0] blend_gain_i;
  logic [15:0] blend_gain_q;
  logic [15:0] blend_weight;
  logic [2:0]  blend_shift;
  logic [31:0] blend_word;
  logic        blend_word_valid;

  // ---------------------------------------------------------------------------
  // Parser and registers
  // ---------------------------------------------------------------------------

  bru_parser #(
    .LANES (LANES)
  ) u_parser (
    .clk_i                (clk_i),
    .rst_ni               (rst_edge_n),
    .port_rst_ni          (rst_n),
    .scan_en_i            (gates_open),
    .s_axis_tdata_i       (s_axis_tdata_i),
    .s_axis_tuser_i       (s_axis_tuser_i),
    .s_axis_tlast_i       (s_axis_tlast_i),
    .s_axis_tvalid_i      (s_axis_tvalid_i),
    .s_axis_tready_o      (s_axis_tready_o),
    .slot_open_i          (slot_open),
    .slot_start_o         (slot_start),
    .slot_used_o          (slot_used),
    .slot_long_o          (slot_long),
    .slot_noise_o         (slot_noise),
    .slot_first_o         (slot_first),
    .slot_first_signal_o  (slot_first_signal),
    .slot_index_o         (slot_index),
    .slot_sample_o        (slot_sample),
    .long_open_o          (long_open),
    .out_pending_i        (out_pending),
    .out_sending_i        (out_sending),
    .out_n_bins_i         (out_n_bins),
    .next_n_bins_i        (next_n_bins),
    .pri_start_o          (pri_start),
    .pri_abandon_o        (pri_abandon),
    .long_start_o         (long_start),
    .input_end_o          (input_end),
    .len_err_o            (len_err),
    .noise_miss_o         (noise_miss),
    .event_cfg_drop_o     (event_cfg_drop),
    .event_read_drop_o    (event_read_drop),
    .event_coef_refused_o (event_coef_refused),
    .event_long_drop_o    (event_long_drop),
    .n_bins_i             (n_bins),
    .short_len_i          (short_len),
    .range_mode_i         (range_mode),
    .coef_bank_i          (coef_bank),
    .reg_write_o          (reg_write),
    .reg_write_addr_o     (reg_write_addr),
    .reg_write_data_o     (reg_write_data),
    .reg_read_addr_o      (reg_read_addr),
    .reg_read_data_i      (reg_read_data),
    .reg_read_hit_i       (reg_read_hit),
    .coef_req_o           (coef_req),
    .coef_we_o            (coef_we),
    .coef_bank_o          (coef_access_bank),
    .coef_tap_o           (coef_tap),
    .coef_lane_o          (coef_lane),
    .coef_wdata_o         (coef_wdata),
    .coef_rdata_i         (coef_rdata),
    .coef_rvalid_i        (coef_rvalid),
    .reply_valid_o        (reply_valid),
    .reply_data_o         (reply_data),
    .reply_last_o         (reply_last),
    .reply_take_i         (reply_take)
  );

  bru_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk_i             (clk_i),
    .rst_ni            (rst_edge_n),
    .scan_en_i         (gates_open),
    .write_i           (reg_write),
    .write_addr_i      (reg_write_addr),
    .write_data_i      (reg_write_data),
    .read_addr_i       (reg_read_addr),
    .read_data_o       (reg_read_data),
    .read_hit_o        (reg_read_hit),
    .take_i            (pri_start),
    .take_ok_o         (take_ok),
    .next_range_mode_o (next_range_mode),
    .next_fresh_o      (next_fresh),
    .next_n_bins_o     (next_n_bins),
    .fresh_clear_i     (fresh_clear),
    .fresh_o           (fresh),
    .range_mode_o      (range_mode),
    .coef_bank_o       (coef_bank),
    .n_bins_o          (n_bins),
    .ov_start_o        (ov_start),
    .ov_end_o          (ov_end),
    .short_len_o       (short_len),
    .short_shift_o     (short_shift),
    .long_shift_o      (long_shift),
    .stats_shift_o     (stats_shift),
    .smooth_k_o        (smooth_k),
    .out_shift_o       (out_shift),
    .gain_s_o          (gain_s),
    .gain_l_o          (gain_l),
    .gain_i_i          (gain_i),
    .gain_q_i          (gain_q),
    .weight_i          (weight),
    .noise_s_i         (noise_s),
    .noise_l_i         (noise_l)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  bru_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk_i                (clk_i),
    .rst_ni               (rst_edge_n),
    .scan_en_i            (gates_open),
    .slot_open_o          (slot_open),
    .phase_o              (phase),
    .slot_start_i         (slot_start),
    .slot_used_i          (slot_used),
    .slot_long_i          (slot_long),
    .slot_noise_i         (slot_noise),
    .slot_first_i         (slot_first),
    .slot_first_signal_i  (slot_first_signal),
    .slot_index_i         (slot_index),
    .slot_sample_i        (slot_sample),
    .long_open_i          (long_open),
    .pri_start_i          (pri_start),
    .pri_abandon_i        (pri_abandon),
    .long_start_i         (long_start),
    .input_end_i          (input_end),
    .len_err_i            (len_err),
    .noise_miss_i         (noise_miss),
    .event_cfg_drop_i     (event_cfg_drop),
    .event_read_drop_i    (event_read_drop),
    .event_coef_refused_i (event_coef_refused),
    .event_long_drop_i    (event_long_drop),
    .take_ok_i            (take_ok),
    .next_range_mode_i    (next_range_mode),
    .next_fresh_i         (next_fresh),
    .ov_start_i           (ov_start),
    .ov_end_i             (ov_end),
    .short_len_i          (short_len),
    .fresh_clear_o        (fresh_clear),
    .short_start_o        (short_start),
    .long_slot_o          (long_slot),
    .long_run_o           (long_run),
    .long_valid_i         (long_valid),
    .coef_bank_i          (coef_bank),
    .long_shift_i         (long_shift),
    .long_bank_o          (long_bank),
    .long_shift_o         (long_bin_shift),
    .stats_run_o          (stats_run),
    .gate_o               (gate),
    .gate_first_o         (gate_first),
    .gate_last_o          (gate_last),
    .noise_start_o        (noise_start),
    .noise_o              (noise),
    .noise_sample_o       (noise_sample),
    .noise_end_o          (noise_end),
    .noise_long_o         (noise_long),
    .entry_valid_i        (entry_valid),
    .sums_valid_i         (sums_valid),
    .noise_busy_i         (noise_busy),
    .stats_noise_miss_i   (stats_noise_miss),
    .solve_o              (solve_start),
    .solve_done_i         (solve_done),
    .sp_zero_i            (sp_zero),
    .short_cs_o           (short_cs),
    .short_we_o           (short_we),
    .short_addr_o         (short_addr),
    .delay_cs_o           (delay_cs),
    .delay_we_o           (delay_we),
    .delay_addr_o         (delay_addr),
    .stats_cs_o           (stats_cs),
    .stats_we_o           (stats_we),
    .stats_addr_o         (stats_addr),
    .out_read_i           (out_read),
    .out_addr_i           (out_addr),
    .out_merged_i         (out_merged),
    .out_busy_i           (out_busy),
    .out_start_i          (out_start),
    .out_seq_i            (out_seq),
    .out_pending_o        (out_pending),
    .pending_seq_o        (pending_seq),
    .out_record_o         (out_record),
    .short_written_o      (short_written),
    .short_seq_o          (short_seq),
    .long_written_o       (long_written),
    .long_seq_o           (long_seq)
  );

  // ---------------------------------------------------------------------------
  // Compressors
  // ---------------------------------------------------------------------------

  bru_short_comp u_short_comp (
    .clk_i     (clk_i),
    .rst_ni    (rst_edge_n),
    .scan_en_i (gates_open),
    .start_i   (short_start),
    .sample_i  (slot_sample),
    .len_i     (short_len),
    .shift_i   (short_shift),
    .bin_o     (short_bin)
  );

  bru_long_comp #(
    .LANES (LANES)
  ) u_long_comp (
    .clk_i         (clk_i),
    .rst_ni        (rst_edge_n),
    .scan_en_i     (gates_open),
    .slot_start_i  (long_slot),
    .sample_i      (slot_sample),
    .run_i         (long_run),
    .bank_i        (long_bank),
    .shift_i       (long_bin_shift),
    .bin_o         (long_bin),
    .bin_valid_o   (long_valid),
    .coef_req_i    (coef_req),
    .coef_we_i     (coef_we),
    .coef_bank_i   (coef_access_bank),
    .coef_tap_i    (coef_tap),
    .coef_lane_i   (coef_lane),
    .coef_wdata_i  (coef_wdata),
    .coef_rdata_o  (coef_rdata),
    .coef_rvalid_o (coef_rvalid)
  );

  // ---------------------------------------------------------------------------
  // Statistics and solver
  // ---------------------------------------------------------------------------

  bru_stats u_stats (
    .clk_i          (clk_i),
    .rst_ni         (rst_edge_n),
    .scan_en_i      (gates_open),
    .run_i          (stats_run),
    .stats_shift_i  (stats_shift),
    .smooth_k_i     (smooth_k),
    .gate_i         (gate),
    .fresh_i        (fresh),
    .first_i        (gate_first),
    .last_i         (gate_last),
    .long_i         (long_bin),
    .short_i        (short_rdata),
    .entry_i        (stats_rdata),
    .entry_o        (entry),
    .entry_valid_o  (entry_valid),
    .sum_xi_o       (sum_xi),
    .sum_xq_o       (sum_xq),
    .sum_p_o        (sum_p),
    .sums_valid_o   (sums_valid),
    .noise_start_i  (noise_start),
    .noise_i        (noise),
    .noise_sample_i (noise_sample),
    .noise_end_i    (noise_end),
    .noise_long_i   (noise_long),
    .noise_s_o      (noise_s),
    .noise_l_o      (noise_l),
    .noise_miss_o   (stats_noise_miss),
    .noise_busy_o   (noise_busy)
  );

  bru_solver u_solver (
    .clk_i     (clk_i),
    .rst_ni    (rst_edge_n),
    .scan_en_i (gates_open),
    .start_i   (solve_start),
    .sum_xi_i  (sum_xi),
    .sum_xq_i  (sum_xq),
    .sum_p_i   (sum_p),
    .noise_s_i (noise_s),
    .noise_l_i (noise_l),
    .gain_s_i  (gain_s),
    .gain_l_i  (gain_l),
    .g_i_o     (gain_i),
    .g_q_o     (gain_q),
    .w_o       (weight),
    .sp_zero_o (sp_zero),
    .done_o    (solve_done)
  );

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------

  bru_sram_256x32 u_short_ram (
    .clk_i     (clk_i),
    .scan_en_i (gates_open),
    .cs_i      (short_cs),
    .we_i      (short_we),
    .addr_i    (short_addr),
    .wdata_i   (short_bin),
    .wmask_i   ('1),
    .rdata_o   (short_rdata)
  );

  bru_sram_256x32 u_delay_ram (
    .clk_i     (clk_i),
    .scan_en_i (gates_open),
    .cs_i      (delay_cs),
    .we_i      (delay_we),
    .addr_i    (delay_addr),
    .wdata_i   (long_bin),
    .wmask_i   ('1),
    .rdata_o   (delay_rdata)
  );

  bru_sram_256x64 u_stats_ram (
    .clk_i     (clk_i),
    .scan_en_i (gates_open),
    .cs_i      (stats_cs),
    .we_i      (stats_we),
    .addr_i    (stats_addr),
    .wdata_i   (entry),
    .wmask_i   ('1),
    .rdata_o   (stats_rdata)
  );

  // ---------------------------------------------------------------------------
  // Blend and output
  // ---------------------------------------------------------------------------

  bru_blend u_blend (
    .clk_i        (clk_i),
    .rst_ni       (rst_edge_n),
    .scan_en_i    (gates_open),
    .run_i        (blend_run),
    .bin_i        (blend_bin),
    .region_i     (blend_region),
    .short_i      (short_rdata),
    .long_i       (delay_rdata),
    .g_i_i        (blend_gain_i),
    .g_q_i        (blend_gain_q),
    .w_i          (blend_weight),
    .out_shift_i  (blend_shift),
    .word_o       (blend_word),
    .word_valid_o (blend_word_valid)
  );

  bru_out u_out (
    .clk_i           (clk_i),
    .rst_ni          (rst_edge_n),
    .port_rst_ni     (rst_n),
    .scan_en_i       (gates_open),
    .phase_i         (phase),
    .pending_i       (out_pending),
    .pending_seq_i   (pending_seq),
    .start_o         (out_start),
    .sending_o       (out_sending),
    .busy_o          (out_busy),
    .seq_o           (out_seq),
    .n_bins_o        (out_n_bins),
    .range_mode_i    (range_mode),
    .n_bins_i        (n_bins),
    .ov_start_i      (ov_start),
    .ov_end_i        (ov_end),
    .out_shift_i     (out_shift),
    .gain_i_i        (gain_i),
    .gain_q_i        (gain_q),
    .weight_i        (weight),
    .record_i        (out_record),
    .short_written_i (short_written),
    .short_seq_i     (short_seq),
    .long_written_i  (long_written),
    .long_seq_i      (long_seq),
    .read_o          (out_read),
    .read_addr_o     (out_addr),
    .merged_o        (out_merged),
    .blend_run_o     (blend_run),
    .bin_o           (blend_bin),
    .region_o        (blend_region),
    .gain_i_o        (blend_gain_i),
    .gain_q_o        (blend_gain_q),
    .weight_o        (blend_weight),
    .out_shift_o     (blend_shift),
    .word_i          (blend_word),
    .word_valid_i    (blend_word_valid),
    .reply_valid_i   (reply_valid),
    .reply_data_i    (reply_data),
    .reply_last_i    (reply_last),
    .reply_take_o    (reply_take),
    .m_axis_tdata_o  (m_axis_tdata_o),
    .m_axis_tuser_o  (m_axis_tuser_o),
    .m_axis_tlast_o  (m_axis_tlast_o),
    .m_axis_tvalid_o (m_axis_tvalid_o),
    .m_axis_tready_i (m_axis_tready_i)
  );

  // ---------------------------------------------------------------------------
  // Memory order checks
  // ---------------------------------------------------------------------------

  // One pending bit per address marks a bin written and not yet read by the
  // output stage. Only assertions read these bits, so synthesis removes them.
  logic         check_on;
  logic [255:0] short_pending;
  logic [255:0] delay_pending;
  logic         short_write;
  logic         delay_write;
  logic         out_read_delay;

  assign short_write    = short_cs & short_we;
  assign delay_write    = delay_cs & delay_we;
  assign out_read_delay = out_read & out_merged;

  always_ff @(posedge clk_i or negedge rst_edge_n) begin
    if (!rst_edge_n) begin
      check_on      <= 1'b0;
      short_pending <= '0;
      delay_pending <= '0;
    end else begin
      check_on <= 1'b1;
      for (int a = 0; a < 256; a++) begin
        if (pri_start && pri_abandon && a < int'(n_bins)) begin
          short_pending[a] <= 1'b0;
        end
      end
      if (out_read) begin
        short_pending[out_addr] <= 1'b0;
      end
      if (out_read_delay) begin
        delay_pending[out_addr] <= 1'b0;
      end
      if (short_write) begin
        short_pending[short_addr] <= 1'b1;
      end
      if (delay_write) begin
        delay_pending[delay_addr] <= 1'b1;
      end
    end
  end

  short_read_before_write : assert property (@(posedge clk_i) disable iff (!check_on) !short_write || !short_pending[short_addr]);
  delay_read_before_write : assert property (@(posedge clk_i) disable iff (!check_on) !delay_write || !delay_pending[delay_addr]);
  short_read_written      : assert property (@(posedge clk_i) disable iff (!check_on) !out_read || short_pending[out_addr]);
  delay_read_written      : assert property (@(posedge clk_i) disable iff (!check_on) !out_read_delay || delay_pending[out_addr]);
  stats_entry_known       : assert property (@(posedge clk_i) disable iff (!check_on) !gate || fresh || ((^stats_rdata) !== 1'bx));

endmodule
