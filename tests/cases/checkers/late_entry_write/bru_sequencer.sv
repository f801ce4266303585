// -----------------------------------------------------------------------------
// bru_sequencer.sv  Sequencer writing statistics entries one phase late
// -----------------------------------------------------------------------------

// Bad input of tests/test_checkers.py: the statistics entry is written at
// phase 15 instead of 14.

module bru_sequencer
  import bru_pkg::*;
#(
  parameter int LANES = LANES_DEFAULT
) (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        scan_en_i,

  output logic        slot_open_o,
  output logic [4:0]  phase_o,
  input  logic        slot_start_i,
  input  logic        slot_used_i,
  input  logic        slot_long_i,
  input  logic        slot_noise_i,
  input  logic        slot_first_i,
  input  logic        slot_first_signal_i,
  input  logic [8:0]  slot_index_i,
  input  logic [27:0] slot_sample_i,
  input  logic        long_open_i,

  input  logic        pri_start_i,
  input  logic        pri_abandon_i,
  input  logic        long_start_i,
  input  logic        input_end_i,
  input  logic        len_err_i,
  input  logic        noise_miss_i,
  input  logic        event_cfg_drop_i,
  input  logic        event_read_drop_i,
  input  logic        event_coef_refused_i,
  input  logic        event_long_drop_i,

  input  logic        take_ok_i,
  input  logic        next_range_mode_i,
  input  logic        next_fresh_i,
  input  logic [7:0]  ov_start_i,
  input  logic [7:0]  ov_end_i,
  input  logic [1:0]  short_len_i,
  output logic        fresh_clear_o,

  output logic        short_start_o,
  output logic        long_slot_o,
  output logic        long_run_o,
  input  logic        long_valid_i,
  input  logic        coef_bank_i,
  input  logic [4:0]  long_shift_i,
  output logic        long_bank_o,
  output logic [4:0]  long_shift_o,

  output logic        stats_run_o,
  output logic        gate_o,
  output logic        gate_first_o,
  output logic        gate_last_o,
  output logic        noise_start_o,
  output logic        noise_o,
  output logic [27:0] noise_sample_o,
  output logic        noise_end_o,
  output logic        noise_long_o,
  input  logic        entry_valid_i,
  input  logic        sums_valid_i,
  input  logic        noise_busy_i,
  input  logic        stats_noise_miss_i,

  output logic        solve_o,
  input  logic        solve_done_i,
  input  logic        sp_zero_i,

  output logic        short_cs_o,
  output logic        short_we_o,
  output logic [7:0]  short_addr_o,
  output logic        delay_cs_o,
  output logic        delay_we_o,
  output logic [7:0]  delay_addr_o,
  output logic        stats_cs_o,
  output logic        stats_we_o,
  output logic [7:0]  stats_addr_o,

  input  logic        out_read_i,
  input  logic [7:0]  out_addr_i,
  input  logic        out_merged_i,
  input  logic        out_busy_i,
  input  logic        out_start_i,
  input  logic [7:0]  out_seq_i,
  output logic        out_pending_o,
  output logic [7:0]  pending_seq_o,
  output logic [17:0] out_record_o,
  output logic [8:0]  short_written_o,
  output logic [7:0]  short_seq_o,
  output logic [8:0]  long_written_o,
  output logic [7:0]  long_seq_o
);

  localparam logic [8:0] FIRST_LONG_BIN = 9'(28 * LANES - 1);

  // Phases of the slot schedule
  localparam logic [4:0] PHASE_LAST        = 5'(SLOT_CYCLES - 1);
  localparam logic [4:0] PHASE_NOISE_START = 5'd1;
  localparam logic [4:0] PHASE_NOISE       = 5'd2;
  localparam logic [4:0] PHASE_NOISE_END   = 5'd3;
  localparam logic [4:0] PHASE_GATE_READ   = 5'd4;
  localparam logic [4:0] PHASE_SHORT_WRITE = PHASE_LAST;
  localparam logic [4:0] PHASE_BIN         = 5'(LONG_LAT - SLOT_CYCLES);
  localparam logic [4:0] PHASE_ENTRY       = PHASE_BIN + 5'(STATS_LAT);
  localparam logic [4:0] PHASE_SUMS        = PHASE_BIN + 5'(SUMS_LAT);

  // ---------------------------------------------------------------------------
  // Slot counter
  // ---------------------------------------------------------------------------

  logic [4:0] phase;
  logic       advance;
  logic       bin_due;
  logic       phase_clk;

  assign slot_open_o = phase == 5'd0;
  assign phase_o     = phase;
  assign advance     = (phase != 5'd0) | slot_used_i | bin_due | out_busy_i;

  bru_clock_gate u_phase_gate (
    .clk_i     (clk_i),
    .en_i      (advance),
    .test_en_i (scan_en_i),
    .gclk_o    (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      phase <= 5'd0;
    end else if (phase == PHASE_LAST) begin
      phase <= 5'd0;
    end else begin
      phase <= phase + 5'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot tags
  // ---------------------------------------------------------------------------

  // Tag 0 describes the slot that started this frame, tag 1 the long slot of the
  // frame before, whose bin arrives in this frame
  logic       tag0_valid;
  logic       tag0_long;
  logic       tag0_noise;
  logic       tag0_first;
  logic       tag0_first_signal;
  logic [8:0] tag0_index;
  logic       tag1_long;
  logic       tag1_bin;
  logic       tag1_gate;
  logic       tag1_first;
  logic       tag1_last;
  logic [7:0] tag1_addr;
  logic [7:0] next_addr;
  logic       next_bin;
  logic       tag_en;
  logic       tag_clk;

  assign bin_due     = tag0_valid & tag0_long & ~tag0_noise;
  assign next_addr   = 8'(tag0_index - FIRST_LONG_BIN);
  assign next_bin    = bin_due & (tag0_index >= FIRST_LONG_BIN);
  assign tag_en      = slot_open_o & (advance | tag0_valid | tag1_long);

  bru_clock_gate u_tag_gate (
    .clk_i     (clk_i),
    .en_i      (tag_en),
    .test_en_i (scan_en_i),
    .gclk_o    (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      tag0_valid        <= 1'b0;
      tag0_long         <= 1'b0;
      tag0_noise        <= 1'b0;
      tag0_first        <= 1'b0;
      tag0_first_signal <= 1'b0;
      tag0_index        <= 9'd0;
      tag1_long         <= 1'b0;
      tag1_bin          <= 1'b0;
      tag1_gate         <= 1'b0;
      tag1_first        <= 1'b0;
      tag1_last         <= 1'b0;
      tag1_addr         <= 8'd0;
    end else begin
      tag0_valid        <= slot_start_i;
      tag0_long         <= slot_long_i;
      tag0_noise        <= slot_noise_i;
      tag0_first        <= slot_first_i;
      tag0_first_signal <= slot_first_signal_i;
      tag0_index        <= slot_index_i;
      tag1_long         <= bin_due;
      tag1_bin          <= next_bin;
      tag1_gate         <= next_bin & (next_addr >= ov_start_i) & (next_addr <= ov_end_i);
      tag1_first        <= next_addr == ov_start_i;
      tag1_last         <= next_addr == ov_end_i;
      tag1_addr         <= next_addr;
    end
  end

  // ---------------------------------------------------------------------------
  // Unit events
  // ---------------------------------------------------------------------------

  logic noise_sample_clk;

  assign short_start_o = slot_start_i & ~slot_long_i & ~slot_noise_i;
  assign long_slot_o   = slot_start_i & slot_long_i & ~slot_noise_i;

  bru_clock_gate u_noise_sample_gate (
    .clk_i     (clk_i),
    .en_i      (slot_start_i & slot_noise_i),
    .test_en_i (scan_en_i),
    .gclk_o    (noise_sample_clk)
  );

  always_ff @(posedge noise_sample_clk) begin
    noise_sample_o <= slot_sample_i;
  end

  assign noise_start_o = (phase == PHASE_NOISE_START) & tag0_valid & tag0_first;
  assign noise_o       = (phase == PHASE_NOISE) & tag0_valid & tag0_noise;
  assign noise_end_o   = (phase == PHASE_NOISE_END) & tag0_valid & tag0_first_signal;
  assign noise_long_o  = tag0_long;

  assign gate_o        = (phase == PHASE_BIN) & tag1_gate;
  assign gate_first_o  = tag1_first;
  assign gate_last_o   = tag1_last;
  assign fresh_clear_o = gate_o & tag1_last;
  assign solve_o       = sums_valid_i;

  assign long_run_o  = long_open_i | long_slot_o | bin_due | tag1_long;
  assign stats_run_o = (tag0_valid & (tag0_first | tag0_noise | tag0_first_signal)) | tag1_gate | noise_busy_i;

  // ---------------------------------------------------------------------------
  // Long compressor settings
  // ---------------------------------------------------------------------------

  // The working set changes at PRI start, while the previous long sweep may still
  // drain, so the compressor takes bank and shift only while it is stopped
  logic long_settings_en;
  logic long_settings_clk;

  assign long_settings_en = ~long_run_o & ((coef_bank_i != long_bank_o) | (long_shift_i != long_shift_o));

  bru_clock_gate u_long_settings_gate (
    .clk_i     (clk_i),
    .en_i      (long_settings_en),
    .test_en_i (scan_en_i),
    .gclk_o    (long_settings_clk)
  );

  always_ff @(posedge long_settings_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      long_bank_o  <= 1'b0;
      long_shift_o <= 5'd8;
    end else begin
      long_bank_o  <= coef_bank_i;
      long_shift_o <= long_shift_i;
    end
  end

  // ---------------------------------------------------------------------------
  // Memory accesses
  // ---------------------------------------------------------------------------

  // Each access is decided one cycle ahead so that the macro pins are driven
  // straight from flip-flops
  logic       short_write_due;
  logic [7:0] short_offset;
  logic       short_cs_next;
  logic       short_we_next;
  logic [7:0] short_addr_next;
  logic       delay_cs_next;
  logic       delay_we_next;
  logic [7:0] delay_addr_next;
  logic       stats_cs_next;
  logic       stats_we_next;
  logic       access_en;
  logic       access_clk;

  assign short_offset    = 8'(tag0_index - {7'd0, short_len_i});
  assign short_write_due = tag0_valid & ~tag0_long & ~tag0_noise & (tag0_index >= {7'd0, short_len_i});

  // Output reads come at the phase that the output stage chose for its PRI,
  // which is never one of the fixed phases below
  always_comb begin
    short_cs_next   = 1'b0;
    short_we_next   = 1'b0;
    short_addr_next = tag1_addr;
    delay_cs_next   = 1'b0;
    delay_we_next   = 1'b0;
    delay_addr_next = tag1_addr;
    stats_cs_next   = 1'b0;
    stats_we_next   = 1'b0;
    if (out_read_i) begin
      short_cs_next   = 1'b1;
      short_addr_next = out_addr_i;
      delay_cs_next   = out_merged_i;
      delay_addr_next = out_addr_i;
    end
    case (phase)
      PHASE_SHORT_WRITE - 5'd1: begin
        short_cs_next   = short_write_due;
        short_we_next   = 1'b1;
        short_addr_next = short_offset;
      end
      PHASE_GATE_READ - 5'd1: begin
        short_cs_next = tag1_gate;
        stats_cs_next = tag1_gate;
      end
      PHASE_BIN - 5'd1: begin
        delay_cs_next = tag1_bin;
        delay_we_next = 1'b1;
      end
      PHASE_ENTRY: begin
        stats_cs_next = tag1_gate;
        stats_we_next = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign access_en = short_cs_next | delay_cs_next | stats_cs_next | short_cs_o | delay_cs_o | stats_cs_o;

  bru_clock_gate u_access_gate (
    .clk_i     (clk_i),
    .en_i      (access_en),
    .test_en_i (scan_en_i),
    .gclk_o    (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      short_cs_o   <= 1'b0;
      short_we_o   <= 1'b0;
      short_addr_o <= 8'd0;
      delay_cs_o   <= 1'b0;
      delay_we_o   <= 1'b0;
      delay_addr_o <= 8'd0;
      stats_cs_o   <= 1'b0;
      stats_we_o   <= 1'b0;
      stats_addr_o <= 8'd0;
    end else begin
      short_cs_o   <= short_cs_next;
      short_we_o   <= short_we_next;
      short_addr_o <= short_addr_next;
      delay_cs_o   <= delay_cs_next;
      delay_we_o   <= delay_we_next;
      delay_addr_o <= delay_addr_next;
      stats_cs_o   <= stats_cs_next;
      stats_we_o   <= stats_we_next;
      stats_addr_o <= tag1_addr;
    end
  end

  // ---------------------------------------------------------------------------
  // PRI records
  // ---------------------------------------------------------------------------

  // Record layout: sequence number in [17:10], status flags 17:8 in [9:0]
  logic [17:0] record_in;
  logic [17:0] record_closed;
  logic [7:0]  sequence_count;
  logic [3:0]  events;
  logic [3:0]  new_events;
  logic [9:0]  start_flags;
  logic        record_en;
  logic        record_clk;
  logic        events_en;
  logic        events_clk;
  logic        closed_clk;

  assign new_events  = {event_read_drop_i, event_long_drop_i, event_cfg_drop_i, event_coef_refused_i};
  assign start_flags = {1'b0, pri_abandon_i, noise_miss_i, len_err_i, 2'b00, ~take_ok_i, 1'b0, ~next_range_mode_i & next_fresh_i, next_range_mode_i};
  assign record_en   = pri_start_i | len_err_i | noise_miss_i | solve_done_i | input_end_i;
  assign events_en   = (new_events != 4'd0) | input_end_i;

  bru_clock_gate u_record_gate (
    .clk_i     (clk_i),
    .en_i      (record_en),
    .test_en_i (scan_en_i),
    .gclk_o    (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      record_in      <= 18'd0;
      sequence_count <= 8'd0;
    end else if (pri_start_i) begin
      record_in      <= {sequence_count, start_flags};
      sequence_count <= sequence_count + 8'd1;
    end else begin
      record_in[6] <= record_in[6] | len_err_i;
      record_in[7] <= record_in[7] | noise_miss_i;
      record_in[2] <= record_in[2] | (solve_done_i & sp_zero_i);
      if (input_end_i) begin
        record_in[4] <= record_in[4] | events[0];
        record_in[5] <= record_in[5] | events[1];
        record_in[8] <= record_in[8] | events[2];
        record_in[9] <= record_in[9] | events[3];
      end
    end
  end

  // Events in the capture cycle itself go to the next PRI
  bru_clock_gate u_events_gate (
    .clk_i     (clk_i),
    .en_i      (events_en),
    .test_en_i (scan_en_i),
    .gclk_o    (events_clk)
  );

  always_ff @(posedge events_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      events <= 4'd0;
    end else if (input_end_i) begin
      events <= new_events;
    end else begin
      events <= events | new_events;
    end
  end

  // An abandoned PRI never reaches the output, so its record is not kept
  bru_clock_gate u_closed_gate (
    .clk_i     (clk_i),
    .en_i      (pri_start_i & ~pri_abandon_i),
    .test_en_i (scan_en_i),
    .gclk_o    (closed_clk)
  );

  always_ff @(posedge closed_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      record_closed <= 18'd0;
    end else begin
      record_closed <= record_in;
    end
  end

  assign out_record_o = (out_seq_i == record_in[17:10]) ? record_in : record_closed;

  // ---------------------------------------------------------------------------
  // Write progress for the output read guard
  // ---------------------------------------------------------------------------

  logic short_write;
  logic delay_write;
  logic progress_en;
  logic progress_clk;

  assign short_write = short_cs_o & short_we_o;
  assign delay_write = delay_cs_o & delay_we_o;
  assign progress_en = pri_start_i | long_start_i | short_write | delay_write;

  bru_clock_gate u_progress_gate (
    .clk_i     (clk_i),
    .en_i      (progress_en),
    .test_en_i (scan_en_i),
    .gclk_o    (progress_clk)
  );

  always_ff @(posedge progress_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      short_written_o <= 9'd0;
      short_seq_o     <= 8'd0;
      long_written_o  <= 9'd0;
      long_seq_o      <= 8'd0;
    end else begin
      if (pri_start_i) begin
        short_written_o <= 9'd0;
        short_seq_o     <= sequence_count;
      end else if (short_write) begin
        short_written_o <= {1'b0, short_addr_o} + 9'd1;
      end
      if (long_start_i) begin
        long_written_o <= 9'd0;
        long_seq_o     <= record_in[17:10];
      end else if (delay_write) begin
        long_written_o <= {1'b0, delay_addr_o} + 9'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output queue
  // ---------------------------------------------------------------------------

  logic queue_set;
  logic queue_clk;

  assign queue_set = (pri_start_i & next_range_mode_i) | solve_done_i;

  bru_clock_gate u_queue_gate (
    .clk_i     (clk_i),
    .en_i      (queue_set | out_start_i),
    .test_en_i (scan_en_i),
    .gclk_o    (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      out_pending_o <= 1'b0;
      pending_seq_o <= 8'd0;
    end else begin
      out_pending_o <= queue_set | (out_pending_o & ~out_start_i);
      if (queue_set) begin
        pending_seq_o <= pri_start_i ? sequence_count : record_in[17:10];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Schedule checks
  // ---------------------------------------------------------------------------

  // Only assertions read these, so synthesis removes them with the assertions
  logic check_on;
  logic bin_expected;
  logic entry_expected;
  logic sums_expected;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      check_on <= 1'b0;
    end else begin
      check_on <= 1'b1;
    end
  end

  assign bin_expected   = (phase == PHASE_BIN) & tag1_long;
  assign entry_expected = (phase == PHASE_ENTRY) & tag1_gate;
  assign sums_expected  = (phase == PHASE_SUMS) & tag1_gate & tag1_last;

  long_bin_on_schedule : assert property (@(posedge clk_i) disable iff (!check_on) long_valid_i == bin_expected);
  entry_on_schedule    : assert property (@(posedge clk_i) disable iff (!check_on) entry_valid_i == entry_expected);
  sums_on_schedule     : assert property (@(posedge clk_i) disable iff (!check_on) sums_valid_i == sums_expected);
  noise_miss_agrees     : assert property (@(posedge clk_i) disable iff (!check_on) stats_noise_miss_i == (noise_end_o & tag0_first));
  read_phase_free       : assert property (@(posedge clk_i) disable iff (!check_on) !out_read_i || ((phase != PHASE_SHORT_WRITE - 5'd1) && (phase != PHASE_GATE_READ - 5'd1) && (phase != PHASE_BIN - 5'd1)));
  one_pri_queued       : assert property (@(posedge clk_i) disable iff (!check_on) !queue_set || !out_pending_o || out_start_i);

endmodule
