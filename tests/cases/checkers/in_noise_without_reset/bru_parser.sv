// -----------------------------------------------------------------------------
// bru_parser.sv  Parser whose in_noise flag has no reset
// -----------------------------------------------------------------------------

// Bad input of tests/test_checkers.py: the reset branch leaves in_noise
// unassigned, so it keeps its value through a reset.

module bru_parser #(
  parameter int LANES = 3
) (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        port_rst_ni,
  input  logic        scan_en_i,

  input  logic [31:0] s_axis_tdata_i,
  input  logic [3:0]  s_axis_tuser_i,
  input  logic        s_axis_tlast_i,
  input  logic        s_axis_tvalid_i,
  output logic        s_axis_tready_o,

  input  logic        slot_open_i,
  output logic        slot_start_o,
  output logic        slot_used_o,
  output logic        slot_long_o,
  output logic        slot_noise_o,
  output logic        slot_first_o,
  output logic        slot_first_signal_o,
  output logic [8:0]  slot_index_o,
  output logic [27:0] slot_sample_o,
  output logic        long_open_o,

  input  logic        out_pending_i,
  input  logic        out_sending_i,
  input  logic [8:0]  out_n_bins_i,
  input  logic [8:0]  next_n_bins_i,
  output logic        pri_start_o,
  output logic        pri_abandon_o,
  output logic        long_start_o,
  output logic        input_end_o,
  output logic        len_err_o,
  output logic        noise_miss_o,
  output logic        event_cfg_drop_o,
  output logic        event_read_drop_o,
  output logic        event_coef_refused_o,
  output logic        event_long_drop_o,

  input  logic [8:0]  n_bins_i,
  input  logic [1:0]  short_len_i,
  input  logic        range_mode_i,
  input  logic        coef_bank_i,

  output logic        reg_write_o,
  output logic [11:0] reg_write_addr_o,
  output logic [15:0] reg_write_data_o,
  output logic [11:0] reg_read_addr_o,
  input  logic [30:0] reg_read_data_i,
  input  logic        reg_read_hit_i,

  output logic        coef_req_o,
  output logic        coef_we_o,
  output logic        coef_bank_o,
  output logic [4:0]  coef_tap_o,
  output logic [1:0]  coef_lane_o,
  output logic [19:0] coef_wdata_o,
  input  logic [19:0] coef_rdata_i,
  input  logic        coef_rvalid_i,

  output logic        reply_valid_o,
  output logic [31:0] reply_data_o,
  output logic        reply_last_o,
  input  logic        reply_take_i
);

  localparam logic [8:0]  LONG_EXTRA      = 9'(28 * LANES - 2);
  localparam logic [6:0]  COEF_HOLD_SWEEP = 7'd92;
  localparam logic [6:0]  COEF_HOLD_DROP  = 7'd64;
  localparam logic [31:0] REPLY_BUSY      = 32'h8000_0001;
  localparam logic [31:0] REPLY_UNMAPPED  = 32'h8000_0002;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic        beat_valid;
  logic [29:0] beat_data;
  logic        beat_read;
  logic [3:0]  beat_user;
  logic        beat_last;
  logic        ready_q;
  logic        accept;
  logic        beat_consume;
  logic        beat_clk;
  logic        input_ctrl_en;
  logic        input_ctrl_clk;
  logic        sample_held_next;

  logic        unused_tdata;

  assign unused_tdata    = s_axis_tdata_i[30];
  assign accept          = s_axis_tvalid_i & ready_q;
  assign s_axis_tready_o = ready_q;

  bru_clock_gate u_beat_gate (
    .clk_i     (clk_i),
    .en_i      (accept),
    .test_en_i (scan_en_i),
    .gclk_o    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= s_axis_tdata_i[29:0];
    beat_read <= s_axis_tdata_i[31];
    beat_user <= s_axis_tuser_i;
    beat_last <= s_axis_tlast_i;
  end

  // A sample waiting for its slot holds tready low, a configuration beat never does
  assign sample_held_next = (accept & ~s_axis_tuser_i[3]) | (beat_valid & ~beat_user[3] & ~beat_consume);
  assign input_ctrl_en    = accept | beat_valid | ~ready_q;

  bru_clock_gate u_input_ctrl_gate (
    .clk_i     (clk_i),
    .en_i      (input_ctrl_en),
    .test_en_i (scan_en_i),
    .gclk_o    (input_ctrl_clk)
  );

  always_ff @(posedge input_ctrl_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept | (beat_valid & ~beat_consume);
    end
  end

  // tready falls with the reset pin, so that no beat is taken in reset
  always_ff @(posedge input_ctrl_clk or negedge port_rst_ni) begin
    if (!port_rst_ni) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~sample_held_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat decode
  // ---------------------------------------------------------------------------

  logic sample_beat;
  logic config_beat;
  logic beat_start;
  logic beat_long;
  logic beat_noise;

  assign sample_beat = beat_valid & ~beat_user[3];
  assign config_beat = beat_valid & beat_user[3];
  assign beat_start  = beat_user[0];
  assign beat_long   = beat_user[1];
  assign beat_noise  = beat_user[2];

  // ---------------------------------------------------------------------------
  // Sweep state
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    SWEEP_IDLE,
    SWEEP_OPEN,
    SWEEP_PAD,
    SWEEP_SKIP
  } sweep_state_t;

  sweep_state_t sweep_state;
  sweep_state_t sweep_state_next;
  logic         sweep_long;
  logic         sweep_claimed;
  logic         in_noise;
  logic         noise_seen;
  logic [8:0]   signal_count;
  logic         await_long;

  logic         new_sweep;
  logic         new_long;
  logic         new_claimed;
  logic         take_sample;
  logic         take_pad;
  logic         count_only;
  logic         current_long;
  logic         current_claimed;
  logic         current_in_noise;
  logic         current_noise_seen;
  logic [8:0]   current_count;
  logic [8:0]   expected_last;
  logic         noise_gate;
  logic         is_signal;
  logic         count_done;
  logic         close_sweep;
  logic         pri_wait;
  logic         processing;
  logic         sample_consume;

  assign pri_wait = out_pending_i | (out_sending_i & (out_n_bins_i > next_n_bins_i));

  // Slot, drop and sweep-start decisions for a sample beat at the head. Every
  // sample beat, dropped or not, waits for a slot, so samples are taken at
  // most once a slot. A sweep start is decided in the cycle in which it
  // reaches the head in every state that does not pad: idle, after a sweep
  // that reached its count without tlast, and in a dropped sweep, which the
  // start closes in the same cycle. A configuration beat is consumed in the
  // cycle it is processed.
  logic start_free;
  logic cut_close;

  assign start_free = (sweep_state == SWEEP_IDLE) | (sweep_state == SWEEP_SKIP) |
                      ((sweep_state == SWEEP_OPEN) & ~sweep_claimed);
  assign cut_close  = (sweep_state == SWEEP_OPEN) & ~sweep_claimed & sample_beat & beat_start;

  always_comb begin
    sample_consume    = 1'b0;
    new_sweep         = 1'b0;
    new_long          = 1'b0;
    new_claimed       = 1'b0;
    take_sample       = 1'b0;
    take_pad          = 1'b0;
    count_only        = 1'b0;
    pri_start_o       = 1'b0;
    pri_abandon_o     = 1'b0;
    long_start_o      = 1'b0;
    event_long_drop_o = 1'b0;
    if (sample_beat && beat_start) begin
      if (start_free) begin
        if (!beat_long) begin
          if (slot_open_i && !pri_wait) begin
            sample_consume = 1'b1;
            new_sweep      = 1'b1;
            new_claimed    = 1'b1;
            take_sample    = 1'b1;
            pri_start_o    = 1'b1;
            pri_abandon_o  = await_long;
          end
        end else if (await_long) begin
          if (slot_open_i) begin
            sample_consume = 1'b1;
            new_sweep      = 1'b1;
            new_long       = 1'b1;
            new_claimed    = 1'b1;
            take_sample    = 1'b1;
            long_start_o   = 1'b1;
          end
        end else if (slot_open_i) begin
          sample_consume    = 1'b1;
          new_sweep         = 1'b1;
          new_long          = 1'b1;
          count_only        = 1'b1;
          event_long_drop_o = 1'b1;
        end
      end
    end else if (sample_beat && slot_open_i) begin
      // A beat without a sweep start: dropped outside a sweep, taken or
      // counted in an open one, dropped in a padding slot
      sample_consume = 1'b1;
      if (sweep_state == SWEEP_OPEN) begin
        count_only  = ~sweep_claimed;
        take_sample = sweep_claimed;
      end
    end
    if (sweep_state == SWEEP_PAD) begin
      take_pad = slot_open_i;
    end
  end

  assign beat_consume = config_beat | sample_consume;

  // Next sweep state and length errors
  always_comb begin
    sweep_state_next = sweep_state;
    len_err_o        = 1'b0;
    if (processing) begin
      if (count_done && (beat_last || take_pad)) begin
        sweep_state_next = SWEEP_IDLE;
      end else if (count_done) begin
        sweep_state_next = SWEEP_SKIP;
        len_err_o        = current_claimed;
      end else if (beat_last && !take_pad && current_claimed) begin
        sweep_state_next = SWEEP_PAD;
        len_err_o        = 1'b1;
      end else if (beat_last && !take_pad) begin
        sweep_state_next = SWEEP_IDLE;
      end else if (new_sweep) begin
        sweep_state_next = SWEEP_OPEN;
      end
    end else if (sample_beat && beat_start) begin
      if ((sweep_state == SWEEP_OPEN) && sweep_claimed) begin
        sweep_state_next = SWEEP_PAD;
        len_err_o        = 1'b1;
      end else if (sweep_state != SWEEP_PAD) begin
        sweep_state_next = SWEEP_IDLE;
      end
    end else if (sample_consume && beat_last && (sweep_state == SWEEP_SKIP)) begin
      sweep_state_next = SWEEP_IDLE;
    end
  end

  // Values of the sweep that the processed sample belongs to
  assign current_long       = new_sweep ? new_long : sweep_long;
  assign current_claimed    = new_sweep ? new_claimed : sweep_claimed;
  assign current_in_noise   = new_sweep | in_noise;
  assign current_noise_seen = ~new_sweep & noise_seen;
  assign current_count      = new_sweep ? 9'd0 : signal_count;
  assign expected_last      = current_long ? (n_bins_i + LONG_EXTRA) : (n_bins_i + {7'd0, short_len_i} - 9'd1);
  assign processing         = take_sample | take_pad | count_only;
  assign noise_gate         = ~take_pad & current_in_noise & beat_noise;
  assign is_signal          = ~noise_gate;
  assign count_done         = is_signal & (current_count == expected_last);

  // The processed sweep closes on its last counted sample, or on the tlast of
  // a dropped sweep. A dropped sweep that a sweep start cuts closes with
  // cut_close, in the same cycle as the new sweep's first sample if that is
  // taken at once.
  assign close_sweep = processing & (count_done | (beat_last & ~take_pad & ~current_claimed));

  assign noise_miss_o = (take_sample | take_pad) & is_signal & ~current_noise_seen;
  assign input_end_o  = close_sweep & current_claimed & (current_long | range_mode_i);

  logic sweep_en;
  logic sweep_clk;

  assign sweep_en = processing | (sweep_state_next != sweep_state);

  bru_clock_gate u_sweep_gate (
    .clk_i     (clk_i),
    .en_i      (sweep_en),
    .test_en_i (scan_en_i),
    .gclk_o    (sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      sweep_state   <= SWEEP_IDLE;
      sweep_long    <= 1'b0;
      sweep_claimed <= 1'b0;
      noise_seen    <= 1'b0;
      signal_count  <= 9'd0;
      await_long    <= 1'b0;
    end else begin
      sweep_state <= sweep_state_next;
      if (new_sweep) begin
        sweep_long    <= new_long;
        sweep_claimed <= new_claimed;
      end
      if (processing) begin
        in_noise     <= current_in_noise & noise_gate;
        noise_seen   <= current_noise_seen | noise_gate;
        signal_count <= current_count + {8'd0, is_signal};
      end
      if (pri_start_o || long_start_o) begin
        await_long <= 1'b0;
      end else if (close_sweep && current_claimed && !current_long && !range_mode_i) begin
        await_long <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot outputs
  // ---------------------------------------------------------------------------

  assign slot_start_o        = take_sample | take_pad;
  assign slot_used_o         = sample_consume | take_pad;
  assign slot_long_o         = current_long;
  assign slot_noise_o        = noise_gate;
  assign slot_first_o        = new_sweep;
  assign slot_first_signal_o = is_signal & current_in_noise;
  assign slot_index_o        = current_count;
  assign slot_sample_o       = take_pad ? 28'd0 : {beat_data[29:16], beat_data[13:0]};
  assign long_open_o         = sweep_long & sweep_claimed & ((sweep_state == SWEEP_OPEN) | (sweep_state == SWEEP_PAD));

  // ---------------------------------------------------------------------------
  // Coefficient refusal window
  // ---------------------------------------------------------------------------

  logic       coef_open;
  logic [6:0] coef_hold;
  logic       coef_busy;
  logic       long_seen;
  logic       long_close;
  logic       coef_window_en;
  logic       coef_window_clk;

  logic       long_cut;
  logic       long_open;

  assign long_seen      = sample_beat & beat_start & beat_long;
  assign long_cut       = cut_close & sweep_long;
  assign long_close     = (close_sweep & current_long) | long_cut;
  assign long_open      = new_sweep & new_long & ~close_sweep;
  // The lanes read tap 0 in the cycle that accepts the long beat, so fetches
  // are refused from that cycle on, a cycle ahead of coef_open
  assign coef_busy      = long_seen | coef_open | (coef_hold != 7'd0);
  assign coef_window_en = long_seen | long_close | (coef_hold != 7'd0);

  bru_clock_gate u_coef_window_gate (
    .clk_i     (clk_i),
    .en_i      (coef_window_en),
    .test_en_i (scan_en_i),
    .gclk_o    (coef_window_clk)
  );

  always_ff @(posedge coef_window_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      coef_open <= 1'b0;
      coef_hold <= 7'd0;
    end else begin
      coef_open <= long_open | ((long_seen | coef_open) & ~long_close);
      if (long_close) begin
        coef_hold <= (close_sweep & current_claimed) ? COEF_HOLD_SWEEP : COEF_HOLD_DROP;
      end else if (coef_hold != 7'd0) begin
        coef_hold <= coef_hold - 7'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write packets
  // ---------------------------------------------------------------------------

  logic        header_beat;
  logic        data_beat;
  logic        header_read;
  logic        write_open;
  logic [11:0] write_addr;
  logic [7:0]  write_left;
  logic        write_beat;
  logic        write_coef;
  logic        write_coef_accept;
  logic        packet_clk;

  assign header_beat = config_beat & beat_start;
  assign data_beat   = config_beat & ~beat_start;
  assign header_read = beat_read;
  assign write_beat  = data_beat & write_open;

  bru_clock_gate u_packet_gate (
    .clk_i     (clk_i),
    .en_i      (config_beat),
    .test_en_i (scan_en_i),
    .gclk_o    (packet_clk)
  );

  always_ff @(posedge packet_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      write_open <= 1'b0;
      write_addr <= 12'd0;
      write_left <= 8'd0;
    end else if (header_beat) begin
      write_open <= ~header_read & ~beat_last;
      write_addr <= beat_data[11:0];
      write_left <= beat_data[23:16];
    end else if (write_open) begin
      write_open <= (write_left != 8'd0) & ~beat_last;
      write_addr <= write_addr + 12'd1;
      write_left <= write_left - 8'd1;
    end
  end

  // Address decode
  logic       write_is_reg;
  logic [1:0] write_lane;
  logic [4:0] write_tap;

  assign write_lane   = write_addr[6:5];
  assign write_tap    = write_addr[4:0];
  assign write_is_reg = write_addr <= 12'h009;
  assign write_coef   = (write_addr[11:7] == 5'b00010) & ({1'b0, write_lane} < 3'(LANES)) & (write_tap < 5'd28);

  assign reg_write_o       = write_beat & write_is_reg;
  assign reg_write_addr_o  = write_addr;
  assign reg_write_data_o  = beat_data[15:0];
  assign write_coef_accept = write_beat & write_coef & ~coef_busy;

  assign event_cfg_drop_o = data_beat & ~write_open;

  // ---------------------------------------------------------------------------
  // Reply engine
  // ---------------------------------------------------------------------------

  logic        reply_busy;
  logic [11:0] read_addr;
  logic [8:0]  read_left;
  logic [8:0]  push_left;
  logic [1:0]  in_flight;
  logic        read_bank;
  logic        read_start;
  logic        read_coef;
  logic        read_coef_accept;
  logic        read_immediate;
  logic        fetch_room;
  logic [1:0]  read_lane;
  logic [4:0]  read_tap;
  logic [31:0] immediate_word;
  logic        push;
  logic [31:0] push_word;
  logic        push_last;
  logic        pop;
  logic        pop_last;
  logic [2:0]  fifo_count;
  logic [1:0]  fifo_write;
  logic [1:0]  fifo_read;
  logic [31:0] fifo_data [4];
  logic [3:0]  fifo_last;
  logic        reply_en;
  logic        reply_clk;

  assign read_start        = header_beat & header_read & ~reply_busy;
  assign event_read_drop_o = header_beat & header_read & reply_busy;

  assign read_lane = read_addr[6:5];
  assign read_tap  = read_addr[4:0];
  assign read_coef = (read_addr[11:7] == 5'b00010) & ({1'b0, read_lane} < 3'(LANES)) & (read_tap < 5'd28);

  // Coefficient words are fetched up to two ahead, other words only with none in flight
  assign fetch_room       = ({1'b0, fifo_count} + {2'b00, in_flight}) < 4'd4;
  assign read_coef_accept = reply_busy & (read_left != 9'd0) & read_coef & ~coef_busy & fetch_room & (in_flight != 2'd2) & ~write_beat;
  assign read_immediate   = reply_busy & (read_left != 9'd0) & ~(read_coef & ~coef_busy) & (in_flight == 2'd0) & (fifo_count != 3'd4);

  always_comb begin
    if (read_coef) begin
      immediate_word = REPLY_BUSY;
    end else if (reg_read_hit_i) begin
      immediate_word = {1'b0, reg_read_data_i};
    end else begin
      immediate_word = REPLY_UNMAPPED;
    end
  end

  assign event_coef_refused_o = (write_beat & write_coef & coef_busy) | (read_immediate & read_coef);
  assign reg_read_addr_o      = read_addr;

  assign push      = read_immediate | coef_rvalid_i;
  assign push_word = coef_rvalid_i ? {12'd0, coef_rdata_i} : immediate_word;
  assign push_last = push_left == 9'd1;
  assign pop       = reply_take_i & (fifo_count != 3'd0);
  assign pop_last  = pop & fifo_last[fifo_read];
  assign reply_en  = header_beat | reply_busy;

  bru_clock_gate u_reply_gate (
    .clk_i     (clk_i),
    .en_i      (reply_en),
    .test_en_i (scan_en_i),
    .gclk_o    (reply_clk)
  );

  always_ff @(posedge reply_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      reply_busy <= 1'b0;
      read_addr  <= 12'd0;
      read_left  <= 9'd0;
      push_left  <= 9'd0;
      in_flight  <= 2'd0;
      read_bank  <= 1'b0;
      fifo_count <= 3'd0;
      fifo_write <= 2'd0;
      fifo_read  <= 2'd0;
    end else begin
      if (read_start) begin
        reply_busy <= 1'b1;
        read_addr  <= beat_data[11:0];
        read_left  <= {1'b0, beat_data[23:16]} + 9'd1;
        push_left  <= {1'b0, beat_data[23:16]} + 9'd1;
        read_bank  <= ~coef_bank_i;
      end else begin
        if (pop_last) begin
          reply_busy <= 1'b0;
        end
        if (read_coef_accept || read_immediate) begin
          read_addr <= read_addr + 12'd1;
          read_left <= read_left - 9'd1;
        end
        if (push) begin
          push_left <= push_left - 9'd1;
        end
      end
      in_flight  <= in_flight + {1'b0, read_coef_accept} - {1'b0, coef_rvalid_i};
      fifo_count <= fifo_count + {2'b00, push} - {2'b00, pop};
      if (push) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
    end
  end

  // Reply words
  for (genvar e = 0; e < 4; e++) begin : g_reply_entry
    logic entry_clk;

    bru_clock_gate u_entry_gate (
      .clk_i     (clk_i),
      .en_i      (push & (fifo_write == 2'(e))),
      .test_en_i (scan_en_i),
      .gclk_o    (entry_clk)
    );

    logic [31:0] entry_data;
    logic        entry_last;

    always_ff @(posedge entry_clk) begin
      entry_data <= push_word;
      entry_last <= push_last;
    end

    assign fifo_data[e] = entry_data;
    assign fifo_last[e] = entry_last;
  end

  assign reply_valid_o = fifo_count != 3'd0;
  assign reply_data_o  = fifo_data[fifo_read];
  assign reply_last_o  = fifo_last[fifo_read];

  // ---------------------------------------------------------------------------
  // Coefficient port
  // ---------------------------------------------------------------------------

  assign coef_req_o   = write_coef_accept | read_coef_accept;
  assign coef_we_o    = write_coef_accept;
  // A read keeps the inactive bank of its header across a bank swap
  assign coef_bank_o  = write_coef_accept ? ~coef_bank_i : read_bank;
  assign coef_tap_o   = write_coef_accept ? write_tap : read_tap;
  assign coef_lane_o  = write_coef_accept ? write_lane : read_lane;
  assign coef_wdata_o = beat_data[19:0];

endmodule
