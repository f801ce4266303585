// -----------------------------------------------------------------------------
// bru_checks.sv  Bindings of the white-box checkers
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

`ifndef DUT
`define DUT bru
`endif

module bru_check_summary (
  input logic clk_i
);

  final begin
    $display("CHECK SUMMARY %0d failures", bru_check_pkg::failures);
  end

endmodule

// -----------------------------------------------------------------------------
// Block level
// -----------------------------------------------------------------------------

bind `DUT bru_check_summary u_check_summary (
  .clk_i (clk_i)
);

// The parser, sequencer and RAM enables are reset by rst_edge_n, one edge
// after rst_n, which resets only the registers behind tready and tvalid
bind `DUT bru_sweep_check u_sweep_check (
  .clk_i         (clk_i),
  .rst_ni        (rst_edge_n),
  .long_start_i  (long_start),
  .input_end_i   (input_end),
  .long_open_i   (long_open),
  .short_start_i (short_start),
  .in_noise_i    (u_parser.in_noise)
);

bind `DUT bru_schedule_check u_schedule_check (
  .clk_i          (clk_i),
  .rst_ni         (rst_edge_n),
  .phase_i        (phase),
  .short_enable_i (u_short_ram.macro_enable),
  .short_write_i  (u_short_ram.we_i),
  .delay_enable_i (u_delay_ram.macro_enable),
  .delay_write_i  (u_delay_ram.we_i),
  .stats_enable_i (u_stats_ram.macro_enable),
  .stats_write_i  (u_stats_ram.we_i)
);

bind bru_sequencer bru_delay_check u_delay_check (
  .clk_i          (clk_i),
  .rst_ni         (rst_ni),
  .phase_i        (phase),
  .read_request_i (out_read_i & out_merged_i),
  .read_addr_i    (out_addr_i),
  .write_slot_i   (delay_we_next),
  .write_due_i    (delay_cs_next & delay_we_next)
);

// -----------------------------------------------------------------------------
// SRAM wrappers
// -----------------------------------------------------------------------------

bind bru_sram_256x32 bru_sram_check u_sram_check (
  .clk_i        (clk_i),
  .macro_clk_i  (u_macro.A_CLK),
  .enable_i     (u_macro.A_MEN),
  .read_i       (u_macro.A_REN),
  .write_i      (u_macro.A_WEN),
  .capture_en_i (u_capture_gate.en_i)
);

bind bru_sram_256x64 bru_sram_check u_sram_check (
  .clk_i        (clk_i),
  .macro_clk_i  (u_macro.A_CLK),
  .enable_i     (u_macro.A_MEN),
  .read_i       (u_macro.A_REN),
  .write_i      (u_macro.A_WEN),
  .capture_en_i (u_capture_gate.en_i)
);

bind bru_sram_64x64 bru_sram_check u_sram_check (
  .clk_i        (clk_i),
  .macro_clk_i  (u_macro.A_CLK),
  .enable_i     (u_macro.A_MEN),
  .read_i       (u_macro.A_REN),
  .write_i      (u_macro.A_WEN),
  .capture_en_i (u_capture_gate.en_i)
);

// Pins of each coefficient RAM. test_mode_i comes from the top by an upward
// name, because a test reset bypasses the synchronizer by design.
bind bru_sram_64x64 bru_pin_check u_pin_check (
  .clk_i       (clk_i),
  .test_mode_i (`DUT.test_mode_i),
  .enable_i    (u_macro.A_MEN),
  .write_i     (u_macro.A_WEN),
  .read_i      (u_macro.A_REN),
  .address_i   (u_macro.A_ADDR),
  .mask_i      (u_macro.A_BM),
  .data_i      (u_macro.A_DIN)
);

// -----------------------------------------------------------------------------
// Multipliers
// -----------------------------------------------------------------------------

// A window gate uses the tree in its cycles 0 to 2, and a noise gate waits
// at most three cycles for it, so six cycles cover both
bind bru_stats bru_operand_check #(
  .NAME      ("statistics"),
  .WIDTH     (64),
  .SPAN      (6),
  .GATES     (10),
  .GATE_SPAN (8)
) u_operand_check (
  .clk_i          (clk_i),
  .rst_ni         (rst_ni),
  .event_i        (gate_i | noise_i),
  .operands_i     ({multiplier_1, multiplier_2, multiplicand_1, multiplicand_2}),
  .gate_enables_i ({u_operand_gate.en_i, u_mean_gate.en_i, u_tree_gate.en_i, u_scale_gate.en_i,
                    u_new_xi_gate.en_i, u_new_xq_gate.en_i, u_new_p_gate.en_i,
                    u_sum_xi_gate.en_i, u_sum_xq_gate.en_i, u_sum_p_gate.en_i})
);

bind bru_blend bru_operand_check #(
  .NAME      ("blend gain"),
  .WIDTH     (64),
  .SPAN      (2),
  .GATES     (9),
  .GATE_SPAN (8)
) u_gain_check (
  .clk_i          (clk_i),
  .rst_ni         (rst_ni),
  .event_i        (bin_i),
  .operands_i     ({multiplier_1, multiplier_2, multiplicand_1, multiplicand_2}),
  .gate_enables_i ({u_operand_gate.en_i, u_swap_gate.en_i, u_gain_tree_gate.en_i, u_difference_gate.en_i,
                    u_mix_tree_gate.en_i, u_mix_gate.en_i, u_shift_gate.en_i,
                    u_word_real_gate.en_i, u_word_imag_gate.en_i})
);

bind bru_blend bru_operand_check #(
  .NAME      ("blend weight"),
  .WIDTH     (50),
  .SPAN      (4),
  .GATES     (1),
  .GATE_SPAN (8)
) u_weight_check (
  .clk_i          (clk_i),
  .rst_ni         (rst_ni),
  .event_i        (bin_i),
  .operands_i     ({difference, weight}),
  .gate_enables_i (1'b0)
);
