// -----------------------------------------------------------------------------
// bru_tb.sv  Self-checking testbench of the recovery unit
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// Level under test and its case folder
`ifndef DUT
`define DUT bru
`endif
`ifndef CASES
`define CASES "tests/cases"
`endif

module bru_tb;

  // ---------------------------------------------------------------------------
  // Case files and limits
  // ---------------------------------------------------------------------------

  localparam int STIM_DEPTH    = 8192;
  localparam int EXPECT_DEPTH  = 8192;
  localparam int RECEIVE_DEPTH = 8192;
  localparam int MARK_DEPTH    = 256;
  localparam int STALL_DEPTH   = 64;

  localparam logic [7:0] CONTROL_COMMAND = 8'hff;
  localparam logic [7:0] COMMAND_STALL   = 8'h01;
  localparam logic [7:0] COMMAND_RESET   = 8'h02;
  localparam logic [7:0] COMMAND_WAIT    = 8'h03;
  localparam logic [7:0] COMMAND_OPEN    = 8'h04;
  localparam logic [7:0] COMMAND_CLOSE   = 8'h05;
  localparam logic [7:0] COMMAND_TEST    = 8'h06;
  localparam logic [7:0] COMMAND_HOLD    = 8'h07;
  localparam logic [7:0] COMMAND_PLACE   = 8'h08;

  localparam logic [3:0] KIND_BIN    = 4'h0;
  localparam logic [3:0] KIND_STATUS = 4'h1;
  localparam logic [3:0] KIND_REPLY  = 4'h2;
  localparam logic [3:0] KIND_RESET  = 4'h8;
  localparam logic [3:0] KIND_LOSSY  = 4'h9;
  localparam logic [3:0] KIND_LOST   = 4'ha;
  localparam logic [3:0] KIND_END    = 4'hf;

  localparam int MAX_CYCLES_PER_SAMPLE = 28;
  localparam int MAX_CYCLES_PER_BIN    = 28;
  localparam int MAX_LATENCY_CYCLES    = 320;
  localparam int SYNC_STAGES           = 2;
  localparam int STATUS_LOST_BIT       = 18;

  localparam int RUN_CYCLES        = 50000;
  localparam int RESET_CYCLES      = 16;
  localparam int ACCEPT_TIMEOUT    = 12000;
  localparam int CONFIG_WAIT_LIMIT = 32;
  localparam int DRAIN_TIMEOUT     = 4000;
  localparam int SETTLE_CYCLES     = 300;
  localparam int REPORT_LIMIT      = 20;

  // ---------------------------------------------------------------------------
  // Clock and ports
  // ---------------------------------------------------------------------------

  real period_ns = 7.142;

  logic        clk_i = 1'b0;
  logic        rst_ni = 1'b1;
  logic [31:0] s_axis_tdata_i = '0;
  logic [3:0]  s_axis_tuser_i = '0;
  logic        s_axis_tlast_i = 1'b0;
  logic        s_axis_tvalid_i = 1'b0;
  logic        s_axis_tready_o;
  logic [31:0] m_axis_tdata_o;
  logic [1:0]  m_axis_tuser_o;
  logic        m_axis_tlast_o;
  logic        m_axis_tvalid_o;
  logic        m_axis_tready_i = 1'b1;
  logic        test_mode_i = 1'b0;
  logic [7:0]  scan_out_o;

  `DUT dut (
    .clk_i           (clk_i),
    .rst_ni          (rst_ni),
    .s_axis_tdata_i  (s_axis_tdata_i),
    .s_axis_tuser_i  (s_axis_tuser_i),
    .s_axis_tlast_i  (s_axis_tlast_i),
    .s_axis_tvalid_i (s_axis_tvalid_i),
    .s_axis_tready_o (s_axis_tready_o),
    .m_axis_tdata_o  (m_axis_tdata_o),
    .m_axis_tuser_o  (m_axis_tuser_o),
    .m_axis_tlast_o  (m_axis_tlast_o),
    .m_axis_tvalid_o (m_axis_tvalid_o),
    .m_axis_tready_i (m_axis_tready_i),
    .scan_en_i       (1'b0),
    .test_mode_i     (test_mode_i),
    .scan_in_i       (8'h00),
    .scan_out_o      (scan_out_o)
  );

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) begin
        period_ns = 7.142;
      end
    end
    forever begin
      #(period_ns / 2.0);
      clk_i = ~clk_i;
    end
  end

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  string       test_name = "";
  logic [51:0] stim_memory [STIM_DEPTH];
  logic [39:0] expect_memory [EXPECT_DEPTH];
  int          stim_count = 0;
  int          expect_count = 0;

  int          cycle = 0;
  int          segment = 0;
  int          failures = 0;
  bit          reset_applied = 1'b0;
  bit          stimulus_done = 1'b0;
  int          stall_until = 0;

  int          mark_count = 0;
  int          mark_cycle [MARK_DEPTH];
  int          mark_segment [MARK_DEPTH];

  int          stall_count = 0;
  int          stall_first [STALL_DEPTH];
  int          stall_last [STALL_DEPTH];

  int          worst_sample_interval = 0;
  int          window_open_ns = -1;
  int          window_close_ns = -1;

  int          main_count = 0;
  logic [3:0]  main_kind [RECEIVE_DEPTH];
  logic        main_last [RECEIVE_DEPTH];
  logic [31:0] main_data [RECEIVE_DEPTH];
  int          main_since [RECEIVE_DEPTH];
  int          main_segment [RECEIVE_DEPTH];

  int          status_per_segment [MARK_DEPTH];
  int          replies_per_segment [MARK_DEPTH];

  int          reply_count = 0;
  logic        reply_last [RECEIVE_DEPTH];
  logic [31:0] reply_data [RECEIVE_DEPTH];
  int          reply_segment [RECEIVE_DEPTH];

  task automatic report_failure(input string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("BENCH FAIL %s", message);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Detector ready
  // ---------------------------------------------------------------------------

  // A stall command sets stall_until, and tready stays low up to that cycle.
  always @(posedge clk_i) begin
    m_axis_tready_i <= (cycle + 1 >= stall_until);
  end

  // ---------------------------------------------------------------------------
  // Output monitor and assertions
  // ---------------------------------------------------------------------------

  logic        reset_previous = 1'b0;
  logic        hold_previous = 1'b0;
  logic        valid_previous = 1'b0;
  logic        handshake_previous = 1'b0;
  logic [34:0] word_previous = '0;
  int          present_since = 0;
  int          released_cycles = 0;
  bit          release_pending = 1'b0;
  bit          release_test = 1'b0;
  bit          release_mixed = 1'b0;
  int          release_edges = 0;
  int          release_reference = -1;

  always @(posedge clk_i) begin
    cycle <= cycle + 1;

    if (reset_applied) begin

      // Reset, and two cycles of synchronizer after its release unless test mode bypasses it
      if (!rst_ni || (released_cycles < 2 && !test_mode_i)) begin
        assert (!s_axis_tready_o && !m_axis_tvalid_o)
        else report_failure($sformatf("cycle %0d: tready or tvalid high during reset", cycle));
      end

      // Control outputs known after reset
      if (rst_ni && released_cycles >= 2) begin
        assert (!$isunknown({s_axis_tready_o, m_axis_tvalid_o}))
        else report_failure($sformatf("cycle %0d: unknown handshake output", cycle));
        if (m_axis_tvalid_o) begin
          assert (!$isunknown({m_axis_tuser_o, m_axis_tlast_o}))
          else report_failure($sformatf("cycle %0d: unknown tuser or tlast", cycle));
        end
      end

      // Output held while not taken
      if (hold_previous && rst_ni && reset_previous) begin
        assert (m_axis_tvalid_o && {m_axis_tuser_o, m_axis_tlast_o, m_axis_tdata_o} == word_previous)
        else report_failure($sformatf("cycle %0d: output word changed while tvalid and not tready", cycle));
      end

      // Word capture
      if (rst_ni && m_axis_tvalid_o) begin
        if (!valid_previous || handshake_previous) begin
          present_since = cycle;
        end
        if (m_axis_tready_i) begin
          if (m_axis_tuser_o == 2'd2) begin
            if (reply_count < RECEIVE_DEPTH) begin
              reply_last[reply_count] = m_axis_tlast_o;
              reply_data[reply_count] = m_axis_tdata_o;
              reply_segment[reply_count] = segment;
            end
            reply_count++;
            replies_per_segment[segment]++;
          end else if (m_axis_tuser_o == 2'd3) begin
            report_failure($sformatf("cycle %0d: undefined tuser 3 on the output", cycle));
          end else begin
            if (main_count < RECEIVE_DEPTH) begin
              main_kind[main_count] = {2'b00, m_axis_tuser_o};
              main_last[main_count] = m_axis_tlast_o;
              main_data[main_count] = m_axis_tdata_o;
              main_since[main_count] = present_since;
              main_segment[main_count] = segment;
            end
            main_count++;
            if (m_axis_tuser_o == 2'd1) begin
              status_per_segment[segment]++;
            end
          end
        end
      end
    end

    // Edges from the release to tready. Test mode bypasses the synchronizer,
    // so tready rises SYNC_STAGES edges sooner than after a release in func
    // mode. A release during which test mode changed is not judged.
    if (!rst_ni) begin
      release_pending <= reset_applied;
      release_mixed <= release_pending && (test_mode_i != release_test);
      release_test <= test_mode_i;
      release_edges <= 0;
    end else if (release_pending && !s_axis_tready_o) begin
      release_mixed <= release_mixed || (test_mode_i != release_test);
      release_edges <= release_edges + 1;
    end else if (release_pending) begin
      release_pending <= 1'b0;
      if (!release_mixed && test_mode_i == release_test) begin
        if (!release_test && release_reference < 0) begin
          release_reference <= release_edges;
        end else if (release_reference < 0
                     || release_edges != release_reference - (release_test ? SYNC_STAGES : 0)) begin
          report_failure($sformatf("cycle %0d: tready rose %0d edges after a release with test_mode_i at %0d, %0d after the first in func mode",
                                   cycle, release_edges, release_test, release_reference));
        end
      end
    end

    reset_previous <= rst_ni;
    hold_previous <= rst_ni && m_axis_tvalid_o && !m_axis_tready_i;
    valid_previous <= rst_ni && m_axis_tvalid_o;
    handshake_previous <= m_axis_tvalid_o && m_axis_tready_i;
    word_previous <= {m_axis_tuser_o, m_axis_tlast_o, m_axis_tdata_o};
    released_cycles <= rst_ni ? released_cycles + 1 : 0;

    if (cycle >= RUN_CYCLES) begin
      report_failure($sformatf("watchdog: run reached %0d cycles", RUN_CYCLES));
      finish_run();
    end
  end

  // ---------------------------------------------------------------------------
  // Input hold after a checked beat
  // ---------------------------------------------------------------------------

  // A hold command names the number of cycles that s_axis_tready_o stays low
  // after the next beat is accepted, which fixes the cycle of its slot start.
  // The count starts at the first falling edge after the accepting edge.
  int hold_armed = -1;
  int hold_target = -1;
  int hold_line = 0;
  int hold_from = 0;
  int hold_low = 0;

  always @(negedge clk_i) begin
    if (hold_target >= 0 && cycle > hold_from) begin
      if (!s_axis_tready_o) begin
        hold_low++;
      end else begin
        if (hold_low != hold_target) begin
          report_failure($sformatf("stimulus line %0d: tready low for %0d cycles after the beat was accepted in cycle %0d, %0d expected",
                                   hold_line, hold_low, hold_from, hold_target));
        end
        hold_target = -1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  // Reset placed against the edge that accepts a beat. A reset command
  // follows the beat and holds the reset from the placed time on.
  int place_edges = 0;
  int place_offset_ps = 0;
  bit place_armed = 1'b0;
  bit place_pending = 1'b0;

  task automatic place_reset();
    fork
      begin
        @(posedge clk_i);
        #(place_edges * period_ns + place_offset_ps / 1000.0);
        rst_ni = 1'b0;
      end
    join_none
  endtask

  // Inputs change a quarter period after the rising edge and tready is sampled
  // at the falling edge, so bench and design never race on an edge.
  task automatic advance(input int cycles);
    if (cycles > 0) begin
      repeat (cycles) @(posedge clk_i);
      #(period_ns / 4.0);
    end
  endtask

  initial begin : stimulus
    logic [51:0] line_word;
    logic [11:0] gap;
    logic [7:0]  control;
    logic [31:0] data;
    int          argument;
    int          waited;
    int          accept_cycle;
    bit          accepted;
    bit          previous_sample;
    bit          previous_start;
    int          previous_accept;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "(none)";
    end

    // Case files
    for (int index = 0; index < STIM_DEPTH; index++) begin
      stim_memory[index] = '1;
    end
    for (int index = 0; index < EXPECT_DEPTH; index++) begin
      expect_memory[index] = '1;
    end
    $readmemh($sformatf("%s/%s/stim.hex", `CASES, test_name), stim_memory);
    $readmemh($sformatf("%s/%s/expect.hex", `CASES, test_name), expect_memory);
    while (stim_count < STIM_DEPTH && stim_memory[stim_count] != '1) begin
      stim_count++;
    end
    while (expect_count < EXPECT_DEPTH && expect_memory[expect_count][39:36] != KIND_END) begin
      expect_count++;
    end
    if (stim_count == 0 || expect_count == 0 || stim_count == STIM_DEPTH || expect_count == EXPECT_DEPTH) begin
      $display("BENCH FAIL case files of %s missing, empty or too long (%0d stimulus lines, %0d expected lines)",
               test_name, stim_count, expect_count);
      $finish;
      wait (1'b0);
    end
    $display("run %s: %0d stimulus lines, %0d expected lines, clock period %0.3f ns",
             test_name, stim_count, expect_count, period_ns);

    // Power-on reset
    #1;
    rst_ni = 1'b0;
    reset_applied = 1'b1;
    advance(RESET_CYCLES);
    rst_ni = 1'b1;

    previous_sample = 1'b0;
    previous_start = 1'b0;
    previous_accept = 0;
    for (int line = 0; line < stim_count; line++) begin
      line_word = stim_memory[line];
      gap = line_word[51:40];
      control = line_word[39:32];
      data = line_word[31:0];
      argument = int'(data[31:8]);
      advance(int'(gap));

      // Bench commands
      if (control == CONTROL_COMMAND) begin
        previous_sample = 1'b0;
        case (data[7:0])
          COMMAND_STALL: begin
            stall_until = cycle + 1 + argument;
            if (stall_count < STALL_DEPTH) begin
              stall_first[stall_count] = cycle + 1;
              stall_last[stall_count] = cycle + argument;
              stall_count++;
            end
          end
          COMMAND_RESET: begin
            if (place_pending) begin
              wait (!rst_ni);
              place_pending = 1'b0;
            end
            rst_ni = 1'b0;
            segment++;
            advance(argument);
            rst_ni = 1'b1;
          end
          COMMAND_WAIT: begin
            advance(argument);
          end
          COMMAND_OPEN: begin
            window_open_ns = int'($realtime);
          end
          COMMAND_CLOSE: begin
            window_close_ns = int'($realtime);
          end
          COMMAND_TEST: begin
            test_mode_i = data[8];
          end
          COMMAND_HOLD: begin
            hold_armed = argument;
          end
          COMMAND_PLACE: begin
            place_edges = int'(data[31:24]);
            place_offset_ps = int'(signed'(data[23:8]));
            place_armed = 1'b1;
          end
          default: begin
            report_failure($sformatf("stimulus line %0d: unknown command %02x", line, data[7:0]));
          end
        endcase
        continue;
      end

      // Beat offer and handshake
      s_axis_tdata_i = data;
      s_axis_tuser_i = control[3:0];
      s_axis_tlast_i = control[4];
      s_axis_tvalid_i = 1'b1;
      waited = 0;
      do begin
        @(negedge clk_i);
        accepted = rst_ni && s_axis_tready_o;
        if (accepted && hold_armed >= 0) begin
          hold_target = hold_armed;
          hold_line = line;
          hold_from = cycle;
          hold_low = 0;
          hold_armed = -1;
        end
        if (accepted && place_armed) begin
          place_armed = 1'b0;
          place_pending = 1'b1;
          place_reset();
        end
        advance(1);
        waited++;
        if (waited > ACCEPT_TIMEOUT) begin
          report_failure($sformatf("stimulus line %0d not accepted within %0d cycles", line, ACCEPT_TIMEOUT));
          finish_run();
        end
      end while (!accepted);
      s_axis_tvalid_i = 1'b0;
      accept_cycle = cycle - 1;

      // Configuration never held off beyond one slot
      if (control[3] && !previous_start && waited > CONFIG_WAIT_LIMIT) begin
        report_failure($sformatf("stimulus line %0d: configuration beat waited %0d cycles", line, waited));
      end

      // Sample spacing within a sweep, leaving out the beat after a sweep start
      // because a new PRI may wait for the output stage there
      if (!control[3]) begin
        if (previous_sample && !previous_start && gap == 0 && !control[0]) begin
          if (accept_cycle - previous_accept > worst_sample_interval) begin
            worst_sample_interval = accept_cycle - previous_accept;
          end
        end
        previous_sample = 1'b1;
        previous_accept = accept_cycle;
      end else begin
        previous_sample = 1'b0;
      end

      previous_start = !control[3] && control[0];

      // Last overlap gate of a merged PRI
      if (control[5] && mark_count < MARK_DEPTH) begin
        mark_cycle[mark_count] = accept_cycle;
        mark_segment[mark_count] = segment;
        mark_count++;
      end
    end
    stimulus_done = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // End of run
  // ---------------------------------------------------------------------------

  initial begin : drain
    int expected_status;
    int expected_replies;
    int level;
    int quiet;
    int settle;
    int seen;

    for (int index = 0; index < MARK_DEPTH; index++) begin
      status_per_segment[index] = 0;
      replies_per_segment[index] = 0;
    end
    wait (stimulus_done);

    // Words due after the last reset
    expected_status = 0;
    expected_replies = 0;
    level = 0;
    for (int index = 0; index < expect_count; index++) begin
      case (expect_memory[index][39:36])
        KIND_RESET: begin
          level++;
          expected_status = 0;
          expected_replies = 0;
        end
        KIND_STATUS: expected_status++;
        KIND_REPLY: expected_replies++;
        default: ;
      endcase
    end

    quiet = 0;
    settle = 0;
    seen = main_count + reply_count;
    while (settle < SETTLE_CYCLES && quiet < DRAIN_TIMEOUT) begin
      @(posedge clk_i);
      if (main_count + reply_count != seen) begin
        seen = main_count + reply_count;
        quiet = 0;
      end else begin
        quiet++;
      end
      if (status_per_segment[segment] >= expected_status && replies_per_segment[segment] >= expected_replies
          && cycle >= stall_until) begin
        settle++;
      end
    end
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // Comparison against the expected streams
  // ---------------------------------------------------------------------------

  int worst_latency = -1;
  int worst_bin_interval = -1;
  int status_lost_count = 0;
  int status_flag_count = 0;

  function automatic string word_text(input logic [3:0] kind, input logic last, input logic [31:0] data);
    return $sformatf("%0d/%0d/%08x", kind, last, data);
  endfunction

  function automatic bit stalled_between(input int first, input int last);
    for (int index = 0; index < stall_count; index++) begin
      if (stall_first[index] <= last && stall_last[index] >= first) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic check_segment(input int level, input bit final_level);
    int expect_index [EXPECT_DEPTH];
    int expect_total;
    int receive_index [RECEIVE_DEPTH];
    int receive_total;
    int level_marks [MARK_DEPTH];
    int level_mark_total;
    int merged_seen;
    int pri;
    int ei;
    int ri;
    int es;
    int rs;
    int expected_bins;
    int received_bins;
    int removed;
    int common;
    bit lossy;
    logic [31:0] expected_status;
    logic [31:0] received_status;
    logic [7:0]  dropped;
    int latency;
    int interval;
    int reply_expected [RECEIVE_DEPTH];
    int reply_expected_total;
    int reply_received_total;
    int reply_position;
    int segment_marker;
    bit lost_before;

    // Expected main stream of this segment
    expect_total = 0;
    reply_expected_total = 0;
    segment_marker = 0;
    for (int index = 0; index < expect_count; index++) begin
      if (expect_memory[index][39:36] == KIND_RESET) begin
        segment_marker++;
      end else if (segment_marker == level) begin
        if (expect_memory[index][39:36] == KIND_REPLY) begin
          reply_expected[reply_expected_total] = index;
          reply_expected_total++;
        end else if (expect_memory[index][39:36] == KIND_BIN || expect_memory[index][39:36] == KIND_STATUS
                     || expect_memory[index][39:36] == KIND_LOSSY || expect_memory[index][39:36] == KIND_LOST) begin
          expect_index[expect_total] = index;
          expect_total++;
        end else begin
          report_failure($sformatf("expected line %0d: unknown kind %0x", index, expect_memory[index][39:36]));
        end
      end
    end

    // Received main stream of this segment
    receive_total = 0;
    for (int index = 0; index < main_count && index < RECEIVE_DEPTH; index++) begin
      if (main_segment[index] == level) begin
        receive_index[receive_total] = index;
        receive_total++;
      end
    end

    level_mark_total = 0;
    for (int index = 0; index < mark_count; index++) begin
      if (mark_segment[index] == level) begin
        level_marks[level_mark_total] = mark_cycle[index];
        level_mark_total++;
      end
    end

    // PRI by PRI
    ei = 0;
    ri = 0;
    pri = 0;
    merged_seen = 0;
    lost_before = 1'b0;
    while (ei < expect_total) begin
      lossy = 1'b0;
      while (ei < expect_total && expect_memory[expect_index[ei]][39:36] == KIND_LOSSY) begin
        lossy = 1'b1;
        ei++;
      end
      if (ei >= expect_total) begin
        break;
      end
      es = ei;
      while (es < expect_total && expect_memory[expect_index[es]][39:36] != KIND_STATUS
             && expect_memory[expect_index[es]][39:36] != KIND_LOST) begin
        es++;
      end
      // PRI whose input a reset cut short
      if (es >= expect_total) begin
        if (final_level) begin
          report_failure($sformatf("segment %0d PRI %0d: expected stream has bins without a status word", level, pri));
        end else begin
          for (int k = 0; ri + k < receive_total; k++) begin
            if (k >= es - ei) begin
              break;
            end
            if (!same_word(expect_index[ei + k], receive_index[ri + k])) begin
              report_mismatch(level, pri, k, expect_index[ei + k], receive_index[ri + k]);
              break;
            end
          end
          ri = (receive_total - ri > es - ei) ? ri + es - ei : receive_total;
        end
        break;
      end

      // PRI whose status word the FIFO lost: the bins that got through, and
      // the flag is due in the next status word received
      if (expect_memory[expect_index[es]][39:36] == KIND_LOST) begin
        if (lossy) begin
          report_failure($sformatf("segment %0d PRI %0d: expected stream marks a lost PRI as lossy", level, pri));
        end
        for (int k = 0; k < es - ei; k++) begin
          if (ri + k >= receive_total) begin
            report_failure($sformatf("segment %0d PRI %0d: %0d of %0d bins before the lost status word received",
                                     level, pri, k, es - ei));
            break;
          end
          if (!same_word(expect_index[ei + k], receive_index[ri + k])) begin
            report_mismatch(level, pri, k, expect_index[ei + k], receive_index[ri + k]);
            break;
          end
        end
        ri = (receive_total - ri > es - ei) ? ri + es - ei : receive_total;
        if (!expect_memory[expect_index[es]][8]) begin
          merged_seen++;
        end
        lost_before = 1'b1;
        status_lost_count++;
        ei = es + 1;
        pri++;
        continue;
      end

      rs = ri;
      while (rs < receive_total && main_kind[receive_index[rs]] != KIND_STATUS) begin
        rs++;
      end
      expected_bins = es - ei;
      received_bins = rs - ri;
      expected_status = expect_memory[expect_index[es]][31:0];

      // Calibration latency
      if (!expected_status[8]) begin
        if (merged_seen < level_mark_total && received_bins > 0) begin
          latency = main_since[receive_index[ri]] - level_marks[merged_seen];
          if (latency <= 0) begin
            report_failure($sformatf("segment %0d PRI %0d: bin 0 seen %0d cycles after its last gate sample",
                                     level, pri, latency));
          end
          if (latency > worst_latency) begin
            worst_latency = latency;
          end
        end else if (final_level && merged_seen >= level_mark_total) begin
          report_failure($sformatf("segment %0d PRI %0d: merged PRI without a last-gate mark", level, pri));
        end
        merged_seen++;
      end

      // PRI cut off by a reset
      if (rs >= receive_total) begin
        if (final_level) begin
          report_failure($sformatf("segment %0d PRI %0d: status word missing, %0d of %0d bins received",
                                   level, pri, received_bins, expected_bins));
        end
        if (received_bins > expected_bins) begin
          report_failure($sformatf("segment %0d PRI %0d: %0d bins received, %0d expected",
                                   level, pri, received_bins, expected_bins));
        end
        for (int k = 0; k < received_bins && k < expected_bins; k++) begin
          if (!same_word(expect_index[ei + k], receive_index[ri + k])) begin
            report_mismatch(level, pri, k, expect_index[ei + k], receive_index[ri + k]);
            break;
          end
        end
        ri = rs;
        break;
      end

      // Bins
      if (!lossy) begin
        if (received_bins != expected_bins) begin
          report_failure($sformatf("segment %0d PRI %0d: %0d bins received, %0d expected",
                                   level, pri, received_bins, expected_bins));
        end
        for (int k = 0; k < received_bins && k < expected_bins; k++) begin
          if (!same_word(expect_index[ei + k], receive_index[ri + k])) begin
            report_mismatch(level, pri, k, expect_index[ei + k], receive_index[ri + k]);
            break;
          end
        end
        removed = 0;
      end else begin
        removed = expected_bins - received_bins;
        if (removed < 0) begin
          report_failure($sformatf("segment %0d PRI %0d: %0d bins received, at most %0d expected",
                                   level, pri, received_bins, expected_bins));
          removed = 0;
        end else begin
          common = 0;
          while (common < received_bins && same_word(expect_index[ei + common], receive_index[ri + common])) begin
            common++;
          end
          for (int k = common; k < received_bins; k++) begin
            if (!same_word(expect_index[ei + k + removed], receive_index[ri + k])) begin
              report_mismatch(level, pri, k, expect_index[ei + k + removed], receive_index[ri + k]);
              break;
            end
          end
        end
      end

      // Status word, with the dropped count checked against the bins lost
      received_status = main_data[receive_index[rs]];
      dropped = (int'(expected_status[7:0]) + removed > 255) ? 8'hff : 8'(int'(expected_status[7:0]) + removed);
      if (received_status[31:8] != expected_status[31:8] || received_status[7:0] != dropped
          || main_last[receive_index[rs]] != expect_memory[expect_index[es]][32]) begin
        report_failure($sformatf("segment %0d PRI %0d: status word %08x (tlast %0d), expected %08x with %0d dropped",
                                 level, pri, received_status, main_last[receive_index[rs]],
                                 {expected_status[31:8], dropped}, dropped));
      end

      // STATUS_LOST in the first status word after a loss and in no other
      if (received_status[STATUS_LOST_BIT] != lost_before) begin
        report_failure($sformatf("segment %0d PRI %0d: STATUS_LOST is %0d in status word %08x, but %0s",
                                 level, pri, received_status[STATUS_LOST_BIT], received_status,
                                 lost_before ? "a status word was lost before it" : "none was lost since the last"));
      end
      if (received_status[STATUS_LOST_BIT]) begin
        status_flag_count++;
      end
      lost_before = 1'b0;

      // Bin spacing with the detector ready
      if (received_bins >= 2 && !expected_status[8]) begin
        if (!stalled_between(main_since[receive_index[ri]], main_since[receive_index[rs - 1]])) begin
          interval = (main_since[receive_index[rs - 1]] - main_since[receive_index[ri]] + received_bins - 2)
                     / (received_bins - 1);
          if (interval > worst_bin_interval) begin
            worst_bin_interval = interval;
          end
        end
      end

      ei = es + 1;
      ri = rs + 1;
      pri++;
    end
    if (ri < receive_total) begin
      report_failure($sformatf("segment %0d: %0d words after the expected stream, first %s",
                               level, receive_total - ri,
                               word_text(main_kind[receive_index[ri]], main_last[receive_index[ri]],
                                         main_data[receive_index[ri]])));
    end
    if (final_level && ei < expect_total) begin
      report_failure($sformatf("segment %0d: %0d expected words never received", level, expect_total - ei));
    end

    // Replies in their own order. Every run ends with a register read, so a
    // reply engine that stopped answering leaves reply words due at the end,
    // which is reported ahead of the word comparisons.
    reply_received_total = 0;
    for (int index = 0; index < reply_count && index < RECEIVE_DEPTH; index++) begin
      if (reply_segment[index] == level) begin
        reply_received_total++;
      end
    end
    if (final_level && reply_received_total < reply_expected_total) begin
      report_failure($sformatf("segment %0d: %0d of %0d reply words received, reply word %0d (%s) never arrived",
                               level, reply_received_total, reply_expected_total, reply_received_total,
                               word_text(KIND_REPLY, expect_memory[reply_expected[reply_received_total]][32],
                                         expect_memory[reply_expected[reply_received_total]][31:0])));
    end

    reply_position = 0;
    for (int index = 0; index < reply_count && index < RECEIVE_DEPTH; index++) begin
      if (reply_segment[index] == level) begin
        if (reply_position >= reply_expected_total) begin
          report_failure($sformatf("segment %0d: unexpected reply %08x", level, reply_data[index]));
        end else if (reply_data[index] != expect_memory[reply_expected[reply_position]][31:0]
                     || reply_last[index] != expect_memory[reply_expected[reply_position]][32]) begin
          report_failure($sformatf("segment %0d reply %0d: received %0d/%08x, expected %0d/%08x",
                                   level, reply_position, reply_last[index], reply_data[index],
                                   expect_memory[reply_expected[reply_position]][32],
                                   expect_memory[reply_expected[reply_position]][31:0]));
        end
        reply_position++;
      end
    end
  endtask

  function automatic bit same_word(input int expect_line, input int receive_line);
    return expect_memory[expect_line][39:36] == main_kind[receive_line]
           && expect_memory[expect_line][32] == main_last[receive_line]
           && expect_memory[expect_line][31:0] == main_data[receive_line];
  endfunction

  task automatic report_mismatch(input int level, input int pri, input int position,
                                 input int expect_line, input int receive_line);
    report_failure($sformatf("segment %0d PRI %0d word %0d: received %s, expected %s (expected word %0d)",
                             level, pri, position,
                             word_text(main_kind[receive_line], main_last[receive_line], main_data[receive_line]),
                             word_text(expect_memory[expect_line][39:36], expect_memory[expect_line][32],
                                       expect_memory[expect_line][31:0]),
                             expect_line));
  endtask

  // ---------------------------------------------------------------------------
  // Verdict and figures
  // ---------------------------------------------------------------------------

  bit finishing = 1'b0;

  task automatic finish_run();
    int resets;
    if (finishing) begin
      return;
    end
    finishing = 1'b1;

    resets = 0;
    for (int index = 0; index < expect_count; index++) begin
      if (expect_memory[index][39:36] == KIND_RESET) begin
        resets++;
      end
    end
    if (hold_target >= 0) begin
      report_failure($sformatf("stimulus line %0d: tready still low %0d cycles after the beat was accepted", hold_line, hold_low));
    end
    if (hold_armed >= 0 || place_armed || place_pending) begin
      report_failure("a hold or reset placement was left without its beat or reset");
    end
    if (resets != segment) begin
      report_failure($sformatf("%0d reset markers expected, %0d resets applied", resets, segment));
    end
    if (main_count > RECEIVE_DEPTH || reply_count > RECEIVE_DEPTH) begin
      report_failure($sformatf("%0d words and %0d replies overflow the receive buffers", main_count, reply_count));
    end
    for (int level = 0; level <= segment; level++) begin
      check_segment(level, level == segment);
    end

    $display("run %s: %0d words and %0d replies received in %0d cycles", test_name, main_count, reply_count, cycle);
    if (status_lost_count > 0 || status_flag_count > 0) begin
      $display("run %s: %0d status words lost at the output FIFO, %0d received with STATUS_LOST",
               test_name, status_lost_count, status_flag_count);
    end
    $display("FIGURE cycles %0d", cycle);

    // Throughput
    if (worst_sample_interval > MAX_CYCLES_PER_SAMPLE) begin
      report_failure($sformatf("samples offered back to back were accepted %0d cycles apart", worst_sample_interval));
    end
    if (test_name == "workload") begin
      if (worst_sample_interval <= 0 || worst_bin_interval <= 0) begin
        report_failure("workload gave no sample or bin spacing to measure");
      end
      $display("FIGURE cycles_per_sample %0d", worst_sample_interval);
      $display("FIGURE cycles_per_bin %0d", worst_bin_interval);
      if (worst_bin_interval > MAX_CYCLES_PER_BIN) begin
        report_failure($sformatf("merged bins left %0d cycles apart", worst_bin_interval));
      end
    end

    // Calibration latency
    if (worst_latency >= 0) begin
      $display("FIGURE calibration_latency_cycles %0d", worst_latency);
      if (worst_latency > MAX_LATENCY_CYCLES) begin
        report_failure($sformatf("calibration latency of %0d cycles", worst_latency));
      end
    end

    // Power window
    if (window_open_ns >= 0) begin
      $display("FIGURE window_start_ns %0d", window_open_ns);
    end
    if (window_close_ns >= 0) begin
      $display("FIGURE window_end_ns %0d", window_close_ns);
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", failures);
    end
    $finish;
  endtask

endmodule
