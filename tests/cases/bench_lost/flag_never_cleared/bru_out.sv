// -----------------------------------------------------------------------------
// bru_out.sv  Output stage whose STATUS_LOST is never cleared
// -----------------------------------------------------------------------------

// Bad input of tests/test_bench_lost.py: STATUS_LOST is set by a lost status
// word and kept when the next status word enters the FIFO, so every later
// status word carries it.

module bru_out
  import bru_pkg::*;
(
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        port_rst_ni,
  input  logic        scan_en_i,

  input  logic [4:0]  phase_i,

  input  logic        pending_i,
  input  logic [7:0]  pending_seq_i,
  output logic        start_o,
  output logic        sending_o,
  output logic        busy_o,
  output logic [7:0]  seq_o,
  output logic [8:0]  n_bins_o,

  input  logic        range_mode_i,
  input  logic [8:0]  n_bins_i,
  input  logic [7:0]  ov_start_i,
  input  logic [7:0]  ov_end_i,
  input  logic [2:0]  out_shift_i,
  input  logic [15:0] gain_i_i,
  input  logic [15:0] gain_q_i,
  input  logic [15:0] weight_i,
  input  logic [17:0] record_i,

  input  logic [8:0]  short_written_i,
  input  logic [7:0]  short_seq_i,
  input  logic [8:0]  long_written_i,
  input  logic [7:0]  long_seq_i,

  output logic        read_o,
  output logic [7:0]  read_addr_o,
  output logic        merged_o,

  output logic        blend_run_o,
  output logic        bin_o,
  output logic [1:0]  region_o,
  output logic [15:0] gain_i_o,
  output logic [15:0] gain_q_o,
  output logic [15:0] weight_o,
  output logic [2:0]  out_shift_o,
  input  logic [31:0] word_i,
  input  logic        word_valid_i,

  input  logic        reply_valid_i,
  input  logic [31:0] reply_data_i,
  input  logic        reply_last_i,
  output logic        reply_take_o,

  output logic [31:0] m_axis_tdata_o,
  output logic [1:0]  m_axis_tuser_o,
  output logic        m_axis_tlast_o,
  output logic        m_axis_tvalid_o,
  input  logic        m_axis_tready_i
);

  // ---------------------------------------------------------------------------
  // PRI settings, latched when the PRI starts
  // ---------------------------------------------------------------------------

  logic       short_only;
  logic [7:0] ov_start;
  logic [7:0] ov_end;
  logic       settings_clk;

  assign start_o = pending_i & ~sending_o;

  bru_clock_gate u_settings_gate (
    .clk_i     (clk_i),
    .en_i      (start_o),
    .test_en_i (scan_en_i),
    .gclk_o    (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      seq_o       <= 8'd0;
      short_only  <= 1'b0;
      n_bins_o    <= 9'd0;
      ov_start    <= 8'd0;
      ov_end      <= 8'd0;
      out_shift_o <= 3'd0;
      gain_i_o    <= 16'd0;
      gain_q_o    <= 16'd0;
      weight_o    <= 16'd0;
    end else begin
      seq_o       <= pending_seq_i;
      short_only  <= range_mode_i;
      n_bins_o    <= n_bins_i;
      ov_start    <= ov_start_i;
      ov_end      <= ov_end_i;
      out_shift_o <= out_shift_i;
      gain_i_o    <= gain_i_i;
      gain_q_o    <= gain_q_i;
      weight_o    <= weight_i;
    end
  end

  assign merged_o = ~short_only;

  // ---------------------------------------------------------------------------
  // Bin reads
  // ---------------------------------------------------------------------------

  // A bin is read only after both of its words have been written. Each PRI
  // reads at its own phase, the first free one after it starts, to shorten
  // the time from the solver to the first bin.
  localparam logic [4:0] READ_FIRST = 5'd9;
  localparam logic [4:0] READ_LAST  = 5'd25;

  logic [8:0] next_bin;
  logic       reads_left;
  logic       short_ready;
  logic       long_ready;
  logic       last_read;
  logic [1:0] read_stage;
  logic       status_due;
  logic [1:0] next_region;
  logic [4:0] read_phase;
  logic [4:0] start_phase;
  logic       pri_en;
  logic       pri_clk;

  always_comb begin
    start_phase = phase_i + 5'd2;
    if ((phase_i + 5'd2 < READ_FIRST) || (phase_i + 5'd2 > READ_LAST)) begin
      start_phase = READ_FIRST;
    end
  end

  assign reads_left  = next_bin < n_bins_o;
  assign short_ready = (seq_o != short_seq_i) | (next_bin < short_written_i);
  assign long_ready  = short_only | (seq_o != long_seq_i) | (next_bin < long_written_i);
  assign read_o      = (phase_i + 5'd1 == read_phase) & sending_o & reads_left & short_ready & long_ready;
  assign read_addr_o = next_bin[7:0];
  assign busy_o      = sending_o & reads_left;
  assign blend_run_o = (read_stage != 2'd0) | bin_o;

  always_comb begin
    if (short_only) begin
      next_region = 2'd3;
    end else if (next_bin < {1'b0, ov_start}) begin
      next_region = 2'd0;
    end else if (next_bin <= {1'b0, ov_end}) begin
      next_region = 2'd1;
    end else begin
      next_region = 2'd2;
    end
  end

  assign pri_en = start_o | read_o | (read_stage != 2'd0) | bin_o | word_valid_i | status_due;

  bru_clock_gate u_pri_gate (
    .clk_i     (clk_i),
    .en_i      (pri_en),
    .test_en_i (scan_en_i),
    .gclk_o    (pri_clk)
  );

  always_ff @(posedge pri_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      sending_o  <= 1'b0;
      next_bin   <= 9'd0;
      read_phase <= READ_FIRST;
      read_stage <= 2'd0;
      bin_o      <= 1'b0;
      region_o   <= 2'd0;
      last_read  <= 1'b0;
      status_due <= 1'b0;
    end else begin
      read_stage <= {read_stage[0], read_o};
      bin_o      <= read_stage[1];
      status_due <= word_valid_i & last_read;
      if (start_o) begin
        sending_o  <= 1'b1;
        next_bin   <= 9'd0;
        read_phase <= start_phase;
      end else if (status_due) begin
        sending_o <= 1'b0;
        last_read <= 1'b0;
      end else if (read_o) begin
        next_bin  <= next_bin + 9'd1;
        region_o  <= next_region;
        last_read <= next_bin == (n_bins_o - 9'd1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Word FIFO
  // ---------------------------------------------------------------------------

  // Five places for four bins and the status word, behind the port register
  logic [2:0]  fifo_count;
  logic [2:0]  bin_count;
  logic [2:0]  fifo_write;
  logic [2:0]  fifo_read;
  logic [32:0] fifo_word [5];
  logic        bin_accept;
  logic        bin_drop;
  logic        status_push;
  logic        push;
  logic [32:0] push_word;
  logic        pop;
  logic        head_status;
  logic [7:0]  dropped;
  logic        port_free;
  logic        status_lost;
  logic        fifo_en;
  logic        fifo_clk;

  assign bin_accept  = word_valid_i & (bin_count < 3'd4) & (fifo_count < 3'd5);
  assign bin_drop    = word_valid_i & ~bin_accept;
  assign status_push = status_due & (fifo_count < 3'd5);
  assign push        = bin_accept | status_push;
  assign push_word   = status_due ? {1'b1, record_i[17:10], 5'd0, status_lost, record_i[9:0], dropped}
                                  : {1'b0, word_i};
  assign port_free   = ~m_axis_tvalid_o | m_axis_tready_i;
  assign pop         = port_free & (fifo_count != 3'd0);
  assign head_status = fifo_word[fifo_read][32];
  assign fifo_en     = push | pop | bin_drop | start_o;

  bru_clock_gate u_fifo_gate (
    .clk_i     (clk_i),
    .en_i      (fifo_en),
    .test_en_i (scan_en_i),
    .gclk_o    (fifo_clk)
  );

  always_ff @(posedge fifo_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      fifo_count <= 3'd0;
      bin_count  <= 3'd0;
      fifo_write <= 3'd0;
      fifo_read  <= 3'd0;
      dropped    <= 8'd0;
    end else begin
      fifo_count <= fifo_count + {2'b00, push} - {2'b00, pop};
      bin_count  <= bin_count + {2'b00, bin_accept} - {2'b00, pop & ~head_status};
      if (push) begin
        fifo_write <= (fifo_write == 3'd4) ? 3'd0 : fifo_write + 3'd1;
      end
      if (pop) begin
        fifo_read <= (fifo_read == 3'd4) ? 3'd0 : fifo_read + 3'd1;
      end
      if (start_o) begin
        dropped <= 8'd0;
      end else if (bin_drop && dropped != 8'd255) begin
        dropped <= dropped + 8'd1;
      end
    end
  end

  // STATUS_LOST: a status word that finds all five places taken is lost, and
  // the next status word that enters the FIFO carries the flag and clears it.
  // One status word is due at a time, so a loss and an entry never fall in
  // the same cycle. The PRI gate runs in every cycle with a status word due.
  always_ff @(posedge pri_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      status_lost <= 1'b0;
    end else if (status_due) begin
      status_lost <= status_lost | ~status_push;
    end
  end

  for (genvar e = 0; e < 5; e++) begin : g_fifo_entry
    logic        entry_clk;
    logic [32:0] entry_word;

    bru_clock_gate u_entry_gate (
      .clk_i     (clk_i),
      .en_i      (push & (fifo_write == 3'(e))),
      .test_en_i (scan_en_i),
      .gclk_o    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= push_word;
    end

    assign fifo_word[e] = entry_word;
  end

  // ---------------------------------------------------------------------------
  // Stream port
  // ---------------------------------------------------------------------------

  // Bins and status words go first, replies take the port only when none waits
  logic port_load;
  logic port_en;
  logic port_clk;
  logic valid_clk;

  assign reply_take_o = port_free & (fifo_count == 3'd0) & reply_valid_i;
  assign port_load    = pop | reply_take_o;
  assign port_en      = port_free & (m_axis_tvalid_o | port_load);

  bru_clock_gate u_port_gate (
    .clk_i     (clk_i),
    .en_i      (port_load),
    .test_en_i (scan_en_i),
    .gclk_o    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (pop) begin
      m_axis_tdata_o <= fifo_word[fifo_read][31:0];
    end else begin
      m_axis_tdata_o <= reply_data_i;
    end
  end

  always_ff @(posedge port_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      m_axis_tuser_o <= 2'd0;
      m_axis_tlast_o <= 1'b0;
    end else if (pop) begin
      m_axis_tuser_o <= {1'b0, head_status};
      m_axis_tlast_o <= head_status;
    end else begin
      m_axis_tuser_o <= 2'd2;
      m_axis_tlast_o <= reply_last_i;
    end
  end

  bru_clock_gate u_valid_gate (
    .clk_i     (clk_i),
    .en_i      (port_en),
    .test_en_i (scan_en_i),
    .gclk_o    (valid_clk)
  );

  // tvalid falls with the reset pin, so that no word goes out in reset
  always_ff @(posedge valid_clk or negedge port_rst_ni) begin
    if (!port_rst_ni) begin
      m_axis_tvalid_o <= 1'b0;
    end else begin
      m_axis_tvalid_o <= port_load;
    end
  end

  // ---------------------------------------------------------------------------
  // Blend latency check
  // ---------------------------------------------------------------------------

  // Only the assertion reads these, so synthesis removes them with it
  logic                 check_on;
  logic [BLEND_LAT-1:0] bin_history;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      check_on    <= 1'b0;
      bin_history <= '0;
    end else begin
      check_on    <= 1'b1;
      bin_history <= {bin_history[BLEND_LAT-2:0], bin_o};
    end
  end

  word_on_schedule : assert property (@(posedge clk_i) disable iff (!check_on) word_valid_i == bin_history[BLEND_LAT-1]);

endmodule
