module activity_check;

  correlator_tb bench ();

  `include "activity_registers.svh"

  // ports
  wire clk = bench.dut.clk;
  wire ring_clk = bench.dut.ring_clk;
  wire rst_n = bench.dut.rst_n;
  wire ring_rst_n = bench.dut.ring_rst_n;
  wire s_axis_tvalid = bench.dut.s_axis_tvalid;
  wire m_axis_tvalid = bench.dut.m_axis_tvalid;
  wire ring_in_strobe = bench.dut.ring_in_strobe;
  wire ring_out_strobe = bench.dut.ring_out_strobe;

  // pass starts and the gated units' input strobes
  wire pass_start = bench.dut.u_scheduler.pass_start;
  wire [1:0] pass_kind = bench.dut.u_scheduler.pass_desc.kind;
  wire pass_last = bench.dut.u_scheduler.pass_desc.search_last;
  wire search_accepted = bench.dut.search_accepted;
  wire [3:0] window_complete = bench.dut.window_complete;
  wire [3:0] burst_skipped = bench.dut.burst_skipped;
  wire [3:0] track_enable = bench.dut.track_enable;
  wire epl_valid = bench.dut.epl_valid;
  wire [1:0] epl_beam = bench.dut.epl_beam;
  wire [29:0] epl_late = bench.dut.epl_late;
  wire beam_write_valid = bench.dut.beam_write_valid;
  wire [1:0] beam_write_field = bench.dut.beam_write_field;
  wire [31:0] beam_write_data = bench.dut.beam_write_data;
  wire fifo_write = bench.dut.fifo_write;

  // clock gate enables
  wire lag_gate = bench.dut.u_gate_lag_array.enable;
  wire fft_gate = bench.dut.u_gate_doppler_fft.enable;
  wire detector_gate = bench.dut.u_gate_detector.enable;
  wire tracker_gate = bench.dut.u_gate_tracker.enable;
  wire fifo_gate = bench.dut.u_gate_result_fifo.enable;
  wire lower_read_gate = bench.dut.u_corner_turn.u_lower.u_read_gate.enable;
  wire lower_write_gate = bench.dut.u_corner_turn.u_lower.u_write_gate.enable;
  wire upper_read_gate = bench.dut.u_corner_turn.u_upper.u_read_gate.enable;
  wire upper_write_gate = bench.dut.u_corner_turn.u_upper.u_write_gate.enable;
  wire [3:0] bank_gate = {bench.dut.u_capture.g_bank[3].u_bank.u_gate.enable,
                          bench.dut.u_capture.g_bank[2].u_bank.u_gate.enable,
                          bench.dut.u_capture.g_bank[1].u_bank.u_gate.enable,
                          bench.dut.u_capture.g_bank[0].u_bank.u_gate.enable};
  wire [3:0] bank_write = {bench.dut.u_capture.g_bank[3].u_bank.write,
                           bench.dut.u_capture.g_bank[2].u_bank.write,
                           bench.dut.u_capture.g_bank[1].u_bank.write,
                           bench.dut.u_capture.g_bank[0].u_bank.write};
  wire [3:0] bank_read = bank_gate & ~bank_write;

  // access enables of the nine macros
  wire [17:0] macro_enables = {
    bench.dut.u_capture.g_bank[0].u_bank.u_ram.ce_in, bench.dut.u_capture.g_bank[0].u_bank.u_ram.we_in,
    bench.dut.u_capture.g_bank[1].u_bank.u_ram.ce_in, bench.dut.u_capture.g_bank[1].u_bank.u_ram.we_in,
    bench.dut.u_capture.g_bank[2].u_bank.u_ram.ce_in, bench.dut.u_capture.g_bank[2].u_bank.u_ram.we_in,
    bench.dut.u_capture.g_bank[3].u_bank.u_ram.ce_in, bench.dut.u_capture.g_bank[3].u_bank.u_ram.we_in,
    bench.dut.u_capture.u_read.u_replica_store.u_ram.ce_in, bench.dut.u_capture.u_read.u_replica_store.u_ram.we_in,
    bench.dut.u_corner_turn.u_lower.u_ram.ren_in, bench.dut.u_corner_turn.u_lower.u_ram.wen_in,
    bench.dut.u_corner_turn.u_upper.u_ram.ren_in, bench.dut.u_corner_turn.u_upper.u_ram.wen_in,
    bench.dut.u_detector.u_bin_accumulator.g_memory[0].u_memory.u_macro.ren_in,
    bench.dut.u_detector.u_bin_accumulator.g_memory[0].u_memory.u_macro.wen_in,
    bench.dut.u_detector.u_bin_accumulator.g_memory[1].u_memory.u_macro.ren_in,
    bench.dut.u_detector.u_bin_accumulator.g_memory[1].u_memory.u_macro.wen_in
  };
  string macro_pins [18] = '{
    "bank 0 ce_in", "bank 0 we_in", "bank 1 ce_in", "bank 1 we_in", "bank 2 ce_in", "bank 2 we_in",
    "bank 3 ce_in", "bank 3 we_in", "replica store ce_in", "replica store we_in",
    "corner turn lower ren_in", "corner turn lower wen_in", "corner turn upper ren_in", "corner turn upper wen_in",
    "bin memory 0 ren_in", "bin memory 0 wen_in", "bin memory 1 ren_in", "bin memory 1 wen_in"
  };

  // state that the standing survivors' reasons speak of
  wire [2:0] reading_count = bench.dut.u_scheduler.reading_count;
  wire tracker_busy = bench.dut.u_tracker.busy;
  wire [4:0] tracker_step = bench.dut.u_tracker.step;
  wire stream_granted = bench.dut.u_result_stream.granted;
  wire stream_grant_tracker = bench.dut.u_result_stream.grant_tracker;
  wire detector_record_valid = bench.dut.detector_rec_valid;
  wire tracker_record_valid = bench.dut.tracker_rec_valid;
  wire detector_record_ready = bench.dut.detector_rec_ready;
  wire window_valid = bench.dut.window_valid;
  wire core_reset = bench.dut.rst;

  // tracker write buffer and discriminator input, with the strobes that use them
  wire write_now = bench.dut.u_tracker.write_now;
  wire job_start = bench.dut.u_tracker.job_start;
  wire [1:0] job_next = bench.dut.u_tracker.job_next;
  wire [1:0] beam_next = bench.dut.u_tracker.beam_next;
  wire [31:0] write_data = bench.dut.u_tracker.write_data;
  wire [14:0] late_i = bench.dut.u_tracker.late_i;

  // beam registers and the sum that the delay update adds at step 8
  wire [3:0][31:0] beam_delay = bench.dut.beam_delay;
  wire [3:0][31:0] beam_rate = bench.dut.beam_rate;
  wire [31:0] delay_rate = bench.dut.u_tracker.delay_rate;

  // pass schedule, in pass cycles after the pass_start pulse
  int lags;
  int upper_pairs;
  initial begin
    lags = bench.dut.LAGS;
    upper_pairs = (lags - 8) / 2;
  end

  function automatic bit corner_write_cycle(input int cycle, input int pairs);
    return cycle >= 10 && cycle <= 41 && (cycle - 10) % 4 < pairs;
  endfunction

  function automatic int record_end(input logic [1:0] kind, input logic last);
    if (kind == 2'd2) return 93;
    if (last) return 100;
    return 90;
  endfunction

  // tracker steps, one at a time: a measurement after epl_valid, a coast after
  // a skipped burst of a tracked beam (held while a measurement of the beam is
  // still expected), and a beam register write
  localparam int MEASURE_STEP = 24;
  localparam int COAST_STEP = 19;
  localparam int DELAY_WRITE_STEP = 6;
  localparam int FIELD_WRITE_STEP = 2;
  localparam int QUEUED_STEP = 1;

  // job kinds as the tracker encodes them
  localparam logic [1:0] MEASURE_JOB = 2'd0;
  localparam logic [1:0] DELAY_JOB = 2'd2;

  // ring accesses: the window stays open for RING_TAIL ring_clk edges after
  // the last byte either way, then CORE_TAIL clk edges
  localparam int RING_TAIL = 8;
  localparam int CORE_TAIL = 8;

  localparam int CAPTURE_DRAIN = 12;
  localparam int RESULT_TAIL = 2;
  localparam int RESET_TAIL = 4;
  localparam int MAX_PASSES = 8;
  localparam int REPORTED = 5;

  longint cycle = 0;
  longint pass_at [MAX_PASSES];
  logic [1:0] pass_kind_at [MAX_PASSES];
  logic pass_last_at [MAX_PASSES];
  int passes = 0;

  longint tracker_until = -1;
  bit [3:0] measure_expected = '0;
  int coasts_waiting [4] = '{0, 0, 0, 0};

  logic [31:0] posted_data;
  bit posted = 1'b0;
  logic [14:0] measured_late [4];
  bit [3:0] measured = '0;
  logic [14:0] job_late;
  bit job_known = 1'b0;
  longint writes_taken = 0;
  longint late_reads = 0;
  logic [31:0] job_rate_sum;
  bit rate_known = 1'b0;
  longint rate_reads = 0;

  int ring_quiet = 1000;
  int core_tail = 0;
  int reset_tail = 0;
  longint capture_until = -1;
  longint result_until = -1;

  bit idle = 1'b0;
  bit started = 1'b0;
  longint idle_cycles = 0;
  longint checked_cycles = 0;

  typedef enum int {
    LAG_OUTSIDE, LAG_CORE, FFT_OUTSIDE, FFT_CORE,
    LOWER_READ_OUTSIDE, LOWER_READ_CORE, LOWER_WRITE_OUTSIDE, LOWER_WRITE_CORE,
    UPPER_READ_OUTSIDE, UPPER_READ_CORE, UPPER_WRITE_OUTSIDE, UPPER_WRITE_CORE,
    BANK_READ_OUTSIDE, BANK_READ_CORE, DETECTOR_OUTSIDE, TRACKER_OUTSIDE, FIFO_OUTSIDE,
    MACRO_IN_RESET, READING_ENTRY_2, TRACKER_STEP_IDLE, GRANT_WITHOUT_VALID, WINDOW_VALID_GAP,
    WRITE_DATA_TAKEN, LATE_AT_STEP_0, RATE_AT_STEP_8, READING_TWO_LATE, FINDINGS
  } finding_t;

  string finding_names [FINDINGS] = '{
    "A1 lag array gate open outside its window", "A1 lag array gate closed in its window",
    "A1 Doppler FFT gate open outside its window", "A1 Doppler FFT gate closed in its window",
    "A1 corner turn lower read gate open outside its window", "A1 corner turn lower read gate closed in its window",
    "A1 corner turn lower write gate open outside its window", "A1 corner turn lower write gate closed in its window",
    "A1 corner turn upper read gate open outside its window", "A1 corner turn upper read gate closed in its window",
    "A1 corner turn upper write gate open outside its window", "A1 corner turn upper write gate closed in its window",
    "A1 capture bank read gate open outside its window", "A1 capture bank read gates not as scheduled in a window",
    "A1 detector gate open outside its windows", "A1 tracker gate open outside its windows",
    "A1 result FIFO gate open without a FIFO write",
    "A2 macro access while the core is held in reset",
    "S1 entry 2 of the scheduler reading list valid",
    "S2 tracker step not 31 while its sequencer is idle",
    "S3 result stream grant without a valid record word",
    "S4 lag array window valid low inside a pass",
    "S5 tracker write data taken other than the last posted",
    "S6 tracker late_i in step 0 other than loaded at its job start",
    "S7 tracker delay_rate in step 8 other than BEAM_DELAY + BEAM_RATE of its beam",
    "S8 two passes on the scheduler reading list other than at a pass start"
  };
  longint counts [FINDINGS];

  task automatic report(input finding_t finding, input string detail);
    if (counts[finding] < REPORTED) begin
      $display("ACTIVITY FINDING %s: %s at %0t ns (cycle %0d)", finding_names[finding], detail, $realtime, cycle);
    end
    counts[finding]++;
  endtask

  // ring side: quiet ring_clk edges since the last byte, ring reset, core
  // reset or handshake change
  // The handshake and the ring node's copy of the core reset cross into
  // ring_clk, so they are counted on this side like the bytes.
  wire ring_request = bench.dut.u_ring_node.request;
  wire ring_ack = bench.dut.u_register_file.ring_ack;
  logic request_before = 1'b0;
  logic ack_before = 1'b0;

  always @(posedge ring_clk) begin
    request_before <= ring_request;
    ack_before <= ring_ack;
    if (ring_in_strobe === 1'b1 || ring_out_strobe === 1'b1 || ring_rst_n !== 1'b1 || core_reset !== 1'b0
        || ring_request !== request_before || ring_ack !== ack_before) begin
      ring_quiet <= 0;
    end else if (ring_quiet < 1000) begin
      ring_quiet <= ring_quiet + 1;
    end
  end

  always @(posedge clk) begin
    bit held;
    bit ring_busy;
    bit in_pass;
    bit lag_window;
    bit fft_window;
    bit lower_read_window;
    bit upper_read_window;
    bit lower_write_window;
    bit upper_write_window;
    bit bank_window;
    bit bank_first;
    bit detector_window;
    bit tracker_window;
    bit valid_core;
    int offset;
    int steps;
    int kept;

    cycle <= cycle + 1;
    held = bench.core_held;

    // a core reset ends every pass and step in flight
    if (rst_n !== 1'b1 || core_reset !== 1'b0) begin
      passes = 0;
      tracker_until = -1;
      measure_expected = '0;
      coasts_waiting = '{0, 0, 0, 0};
      job_known = 1'b0;
      rate_known = 1'b0;
      reset_tail = RESET_TAIL;
      started = 1'b1;
    end else if (reset_tail > 0) begin
      reset_tail--;
    end

    if (pass_start === 1'b1) begin
      if (passes == MAX_PASSES) begin
        $fatal(1, "activity check: more than %0d passes in flight", MAX_PASSES);
      end
      pass_at[passes] = cycle;
      pass_kind_at[passes] = pass_kind;
      pass_last_at[passes] = pass_last;
      passes++;
    end

    // windows of the passes in flight at this cycle
    in_pass = 1'b0;
    lag_window = 1'b0;
    fft_window = 1'b0;
    lower_read_window = 1'b0;
    upper_read_window = 1'b0;
    lower_write_window = 1'b0;
    upper_write_window = 1'b0;
    bank_window = 1'b0;
    bank_first = 1'b0;
    detector_window = 1'b0;
    valid_core = 1'b0;
    kept = 0;
    for (int p = 0; p < passes; p++) begin
      offset = int'(cycle - pass_at[p]) - 1;
      if (offset >= 0) begin
        if (offset <= 31) bank_window = 1'b1;
        if (offset == 0) bank_first = 1'b1;
        if (offset >= 3 && offset <= 37) lag_window = 1'b1;
        if (offset >= 3 && offset <= 34) valid_core = 1'b1;
        if (corner_write_cycle(offset, 4)) lower_write_window = 1'b1;
        if (corner_write_cycle(offset, upper_pairs)) upper_write_window = 1'b1;
        if (offset >= 32 && offset <= 63) lower_read_window = 1'b1;
        if (offset >= 32 && offset <= 31 + 8 * upper_pairs) upper_read_window = 1'b1;
        if (offset >= 34 && offset <= 75) fft_window = 1'b1;
        if (offset >= 44 && offset <= record_end(pass_kind_at[p], pass_last_at[p])) detector_window = 1'b1;
      end
      if (offset <= record_end(pass_kind_at[p], pass_last_at[p]) + 1) begin
        in_pass = 1'b1;
        pass_at[kept] = pass_at[p];
        pass_kind_at[kept] = pass_kind_at[p];
        pass_last_at[kept] = pass_last_at[p];
        kept++;
      end
    end
    passes = kept;

    // tracker steps
    steps = 0;
    if (beam_write_valid === 1'b1) begin
      steps += (beam_write_field == 2'd0) ? DELAY_WRITE_STEP : FIELD_WRITE_STEP;
    end
    for (int b = 0; b < 4; b++) begin
      if (burst_skipped[b] === 1'b1 && track_enable[b] === 1'b1) begin
        if (measure_expected[b]) begin
          coasts_waiting[b]++;
        end else begin
          steps += COAST_STEP;
        end
      end
    end
    if (epl_valid === 1'b1) begin
      measure_expected[epl_beam] = 1'b0;
      steps += MEASURE_STEP + COAST_STEP * coasts_waiting[epl_beam];
      coasts_waiting[epl_beam] = 0;
    end
    for (int b = 0; b < 4; b++) begin
      if (window_complete[b] === 1'b1 && track_enable[b] === 1'b1) begin
        measure_expected[b] = 1'b1;
      end
    end
    // an update record held behind a pass record's grant delays the rest of
    // the tracker's work by one cycle for each cycle it waits
    if (tracker_until >= cycle && tracker_record_valid === 1'b1 && detector_record_ready === 1'b1) begin
      tracker_until++;
    end
    if (steps > 0) begin
      tracker_until = (tracker_until >= cycle) ? tracker_until + steps + QUEUED_STEP : cycle + steps - 1;
    end
    tracker_window = tracker_until >= cycle || epl_valid === 1'b1 || beam_write_valid === 1'b1
                     || (|burst_skipped) || (|window_complete);

    // ring accesses, in both clocks
    ring_busy = ring_quiet < RING_TAIL;
    if (ring_busy) begin
      core_tail = CORE_TAIL;
    end else if (core_tail > 0) begin
      core_tail--;
    end

    // capture words with the queue's drain, and result words to their credit
    if (s_axis_tvalid === 1'b1) capture_until = cycle + CAPTURE_DRAIN + 1;
    if (m_axis_tvalid === 1'b1) result_until = cycle + RESULT_TAIL;

    // A1, clock gates, outside reset
    if (!held && rst_n === 1'b1 && core_reset === 1'b0 && reset_tail == 0 && started) begin
      checked_cycles++;
      if (lag_gate !== 1'b0 && !lag_window) report(LAG_OUTSIDE, "");
      if (lag_gate !== 1'b1 && lag_window) report(LAG_CORE, "");
      if (fft_gate !== 1'b0 && !fft_window) report(FFT_OUTSIDE, "");
      if (fft_gate !== 1'b1 && fft_window) report(FFT_CORE, "");
      if (lower_read_gate !== 1'b0 && !lower_read_window) report(LOWER_READ_OUTSIDE, "");
      if (lower_read_gate !== 1'b1 && lower_read_window) report(LOWER_READ_CORE, "");
      if (upper_read_gate !== 1'b0 && !upper_read_window) report(UPPER_READ_OUTSIDE, "");
      if (upper_read_gate !== 1'b1 && upper_read_window) report(UPPER_READ_CORE, "");
      if (lower_write_gate !== 1'b0 && !lower_write_window) report(LOWER_WRITE_OUTSIDE, "");
      if (lower_write_gate !== 1'b1 && lower_write_window) report(LOWER_WRITE_CORE, "");
      if (upper_write_gate !== 1'b0 && !upper_write_window) report(UPPER_WRITE_OUTSIDE, "");
      if (upper_write_gate !== 1'b1 && upper_write_window) report(UPPER_WRITE_CORE, "");
      if (bank_read !== 4'b0000 && !bank_window) report(BANK_READ_OUTSIDE, $sformatf("banks %b", bank_read));
      if (bank_window && $countones(bank_read) != (bank_first ? 4 : 2)) begin
        report(BANK_READ_CORE, $sformatf("banks %b", bank_read));
      end
      if (detector_gate !== 1'b0 && !detector_window && search_accepted !== 1'b1) report(DETECTOR_OUTSIDE, "");
      if (tracker_gate !== 1'b0 && !tracker_window) report(TRACKER_OUTSIDE, "");
      if (fifo_gate !== 1'b0 && fifo_write !== 1'b1) report(FIFO_OUTSIDE, "");

      // the standing survivors' reasons
      if (reading_count > 3'd2) report(READING_ENTRY_2, $sformatf("%0d passes reading", reading_count));
      if (reading_count == 3'd2 && pass_start !== 1'b1) report(READING_TWO_LATE, "");
      if (tracker_busy === 1'b0 && tracker_step !== 5'd31) report(TRACKER_STEP_IDLE, $sformatf("step %0d", tracker_step));
      if (stream_granted === 1'b1 && (stream_grant_tracker ? tracker_record_valid : detector_record_valid) !== 1'b1) begin
        report(GRANT_WITHOUT_VALID, stream_grant_tracker ? "tracker" : "detector");
      end
      if (valid_core && window_valid !== 1'b1) report(WINDOW_VALID_GAP, "");

      // the tracker is clocked at the edges where its gate enable is high
      if (tracker_gate === 1'b1 && (write_now === 1'b1 || (job_start === 1'b1 && job_next === DELAY_JOB))) begin
        writes_taken++;
        if (!posted) begin
          report(WRITE_DATA_TAKEN, $sformatf("%h taken, no write posted", write_data));
        end else if (write_data !== posted_data) begin
          report(WRITE_DATA_TAKEN, $sformatf("%h taken, %h posted", write_data, posted_data));
        end
      end
      if (tracker_gate === 1'b1 && tracker_busy === 1'b1 && tracker_step === 5'd0) begin
        late_reads++;
        if (!job_known) begin
          report(LATE_AT_STEP_0, $sformatf("%h read, no job start or measurement before it", late_i));
        end else if (late_i !== job_late) begin
          report(LATE_AT_STEP_0, $sformatf("%h read, %h loaded at the job start", late_i, job_late));
        end
      end
      if (tracker_gate === 1'b1 && tracker_busy === 1'b1 && tracker_step === 5'd8) begin
        rate_reads++;
        if (!rate_known) begin
          report(RATE_AT_STEP_8, $sformatf("%h read, no measurement or coast start before it", delay_rate));
        end else if (delay_rate !== job_rate_sum) begin
          report(RATE_AT_STEP_8, $sformatf("%h read, %h from the beam registers", delay_rate, job_rate_sum));
        end
      end
    end

    // tracker write buffer and holding registers, as loaded at this edge
    if (core_reset === 1'b0 && tracker_gate === 1'b1 && job_start === 1'b1) begin
      job_known = job_next !== MEASURE_JOB || measured[beam_next];
      job_late = (job_next === MEASURE_JOB) ? measured_late[beam_next] : '0;
      rate_known = job_next !== DELAY_JOB;
      job_rate_sum = beam_delay[beam_next] + beam_rate[beam_next];
    end
    if (epl_valid === 1'b1) begin
      measured_late[epl_beam] = epl_late[14:0];
      measured[epl_beam] = 1'b1;
    end
    if (beam_write_valid === 1'b1) begin
      posted_data = beam_write_data;
      posted = 1'b1;
    end

    // A2, memory accesses while the bench holds the core in reset
    if (held) begin
      for (int pin = 0; pin < 18; pin++) begin
        if (macro_enables[17 - pin] !== 1'b0) report(MACRO_IN_RESET, macro_pins[pin]);
      end
    end

    // A3, idle stretches
    idle = started && rst_n === 1'b1 && reset_tail == 0 && !held && !in_pass && !ring_busy && core_tail == 0
           && capture_until < cycle && result_until < cycle && tracker_until + 1 < cycle && !tracker_window;
    if (idle) idle_cycles++;
    sample_registers(idle);
  end

  final begin
    $display("ACTIVITY LAGS %0d", lags);
    $display("ACTIVITY CHECKED %0d cycles, IDLE %0d cycles", checked_cycles, idle_cycles);
    $display("ACTIVITY TRACKER %0d writes taken, %0d step 0 reads, %0d step 8 reads", writes_taken, late_reads, rate_reads);
    for (int finding = 0; finding < FINDINGS; finding++) begin
      $display("ACTIVITY COUNT %s: %0d", finding_names[finding], counts[finding]);
    end
    $display("ACTIVITY END");
  end

endmodule
