module tracker
  import correlator_pkg::*;
(
  input  logic clk,
  input  logic rst,
  output logic active,

  input  logic [31:0] cycle_count,
  input  logic [BEAMS-1:0] window_complete,
  input  logic [BEAMS-1:0] track_enable,
  input  logic [BEAMS-1:0] burst_skipped,

  input  logic epl_valid,
  input  logic [1:0] epl_beam,
  input  logic [29:0] epl_early,
  input  logic [29:0] epl_prompt,
  input  logic [29:0] epl_late,
  output logic [BEAMS-1:0] epl_full,

  input  logic [15:0] gain_p,
  input  logic [15:0] gain_f,
  input  logic [15:0] gain_d,

  input  logic beam_write_valid,
  input  logic [1:0] beam_write_beam,
  input  logic [1:0] beam_write_field,
  input  logic [31:0] beam_write_data,
  output logic [BEAMS-1:0][31:0] beam_delay,
  output logic [BEAMS-1:0][31:0] beam_rate,
  output logic [BEAMS-1:0][31:0] beam_freq,
  output logic [BEAMS-1:0][31:0] beam_phase,
  output logic [BEAMS-1:0][19:0] next_window_start,

  output logic rec_valid,
  input  logic rec_ready,
  output logic [63:0] rec_data,
  output logic rec_last
);

  localparam logic [1:0] FIELD_DELAY = 2'd0;
  localparam logic [1:0] FIELD_RATE = 2'd1;
  localparam logic [1:0] FIELD_FREQ = 2'd2;
  localparam logic [1:0] FIELD_PHASE = 2'd3;

  // step schedule
  // the multiplier returns its product four steps after its operands are
  // loaded and the adder its sum three steps after
  localparam logic [4:0] STEP_MULTIPLY_F = 5'd1;
  localparam logic [4:0] STEP_MULTIPLY_P = 5'd2;
  localparam logic [4:0] STEP_ADD_RATE = 5'd3;
  localparam logic [4:0] STEP_MULTIPLY_D = 5'd4;
  localparam logic [4:0] STEP_ADD_FREQ = 5'd5;
  localparam logic [4:0] STEP_TAKE_P = 5'd6;
  localparam logic [4:0] STEP_ADD_DELAY = 5'd8;
  localparam logic [4:0] STEP_ADD_PHASE = 5'd9;
  localparam logic [4:0] STEP_TAKE_DELAY = 5'd11;
  localparam logic [4:0] STEP_ADD_PHASE_P = 5'd12;
  localparam logic [4:0] STEP_ADD_WINDOW = 5'd13;
  localparam logic [4:0] STEP_TAKE_PHASE = 5'd15;
  localparam logic [4:0] STEP_COMMIT = 5'd16;
  localparam logic [4:0] STEP_IDLE = 5'd31;

  typedef enum logic [1:0] {
    JOB_MEASURE,
    JOB_COAST,
    JOB_DELAY
  } job_t;

  // holding registers
  logic [BEAMS-1:0][29:0] held_early;
  logic [BEAMS-1:0][29:0] held_prompt;
  logic [BEAMS-1:0][29:0] held_late;
  logic [BEAMS-1:0] expect_measure;
  logic [BEAMS-1:0][3:0] coast_count;

  logic busy;
  logic record_busy;
  logic job_start;
  job_t job_next;
  logic [1:0] beam_next;
  logic [1:0] round_robin;
  logic write_pending;
  logic [1:0] write_beam;
  logic [1:0] write_field;
  logic [31:0] write_data;
  logic write_now;

  always_ff @(posedge clk) begin
    if (epl_valid) begin
      held_early[epl_beam] <= epl_early;
      held_prompt[epl_beam] <= epl_prompt;
      held_late[epl_beam] <= epl_late;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      epl_full <= '0;
      expect_measure <= '0;
      coast_count <= '0;
    end else begin
      for (int b = 0; b < BEAMS; b++) begin
        if (epl_valid && epl_beam == 2'(b)) begin
          epl_full[b] <= 1'b1;
        end else if (job_start && job_next == JOB_MEASURE && beam_next == 2'(b)) begin
          epl_full[b] <= 1'b0;
        end

        if (window_complete[b] && track_enable[b]) begin
          expect_measure[b] <= 1'b1;
        end else if (epl_valid && epl_beam == 2'(b)) begin
          expect_measure[b] <= 1'b0;
        end

        if (burst_skipped[b] && track_enable[b] && coast_count[b] != 4'hf) begin
          coast_count[b] <= coast_count[b] + 4'd1
                            - {3'd0, job_start && job_next == JOB_COAST && beam_next == 2'(b)};
        end else if (job_start && job_next == JOB_COAST && beam_next == 2'(b)) begin
          coast_count[b] <= coast_count[b] - 4'd1;
        end
      end
    end
  end

  // register writes wait for an idle sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else if (beam_write_valid) begin
      write_pending <= 1'b1;
    end else if (write_now) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beam_write_valid) begin
      write_beam <= beam_write_beam;
      write_field <= beam_write_field;
      write_data <= beam_write_data;
    end
  end

  // job choice
  // a measurement goes before the coasts of its beam, and a coast waits while
  // a measurement of the beam is still expected, so steps keep burst order
  logic [BEAMS-1:0] measure_ready;
  logic [BEAMS-1:0] coast_ready;
  logic job_found;
  logic [1:0] candidate;

  always_comb begin
    measure_ready = epl_full;
    for (int b = 0; b < BEAMS; b++) begin
      coast_ready[b] = (coast_count[b] != 4'd0) && !expect_measure[b] && !epl_full[b];
    end
  end

  always_comb begin
    job_found = 1'b0;
    job_next = JOB_MEASURE;
    beam_next = round_robin;
    candidate = round_robin;
    if (write_pending) begin
      job_found = 1'b1;
      job_next = JOB_DELAY;
      beam_next = write_beam;
    end else begin
      for (int k = 0; k < BEAMS; k++) begin
        candidate = round_robin + 2'(k);
        if (!job_found && (measure_ready[candidate] || coast_ready[candidate])) begin
          job_found = 1'b1;
          job_next = measure_ready[candidate] ? JOB_MEASURE : JOB_COAST;
          beam_next = candidate;
        end
      end
    end
  end

  assign write_now = write_pending && !busy && !record_busy;
  assign job_start = job_found && !busy && !record_busy
                     && !(write_pending && write_field != FIELD_DELAY);

  always_ff @(posedge clk) begin
    if (rst) begin
      round_robin <= '0;
    end else if (job_start && job_next != JOB_DELAY) begin
      round_robin <= beam_next + 2'd1;
    end
  end

  // sequencer
  logic [4:0] step;
  job_t job;
  logic [1:0] beam;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= STEP_IDLE;
      job <= JOB_MEASURE;
      beam <= '0;
    end else if (job_start) begin
      busy <= 1'b1;
      job <= job_next;
      beam <= beam_next;
      step <= (job_next == JOB_DELAY) ? STEP_ADD_WINDOW : 5'd0;
    end else if (busy) begin
      if (step == STEP_COMMIT) begin
        busy <= 1'b0;
        step <= STEP_IDLE;
      end else begin
        step <= step + 5'd1;
      end
    end
  end

  // discriminator inputs
  logic signed [14:0] early_i;
  logic signed [14:0] early_q;
  logic prompt_negative;
  logic signed [14:0] prompt_q;
  logic signed [14:0] late_i;
  logic signed [14:0] late_q;

  always_ff @(posedge clk) begin
    if (job_start) begin
      if (job_next == JOB_MEASURE) begin
        early_i <= held_early[beam_next][14:0];
        early_q <= held_early[beam_next][29:15];
        prompt_negative <= held_prompt[beam_next][14];
        prompt_q <= held_prompt[beam_next][29:15];
        late_i <= held_late[beam_next][14:0];
        late_q <= held_late[beam_next][29:15];
      end else begin
        early_i <= '0;
        early_q <= '0;
        prompt_negative <= 1'b0;
        prompt_q <= '0;
        late_i <= '0;
        late_q <= '0;
      end
    end
  end

  // discriminators
  logic [14:0] early_abs_i;
  logic [14:0] early_abs_q;
  logic [14:0] late_abs_i;
  logic [14:0] late_abs_q;
  logic signed [15:0] error_carrier;
  logic [14:0] early_max;
  logic [13:0] early_half_min;
  logic [14:0] late_max;
  logic [13:0] late_half_min;
  logic [15:0] early_mag;
  logic [15:0] late_mag;
  logic signed [15:0] error_delay;

  function automatic logic [14:0] magnitude_part(input logic signed [14:0] value);
    return value[14] ? 15'(-value) : 15'(value);
  endfunction

  always_ff @(posedge clk) begin
    early_abs_i <= magnitude_part(early_i);
    early_abs_q <= magnitude_part(early_q);
    late_abs_i <= magnitude_part(late_i);
    late_abs_q <= magnitude_part(late_q);
    if (step == 5'd0) begin
      error_carrier <= prompt_negative ? -16'(prompt_q) : 16'(prompt_q);
    end

    early_max <= (early_abs_i >= early_abs_q) ? early_abs_i : early_abs_q;
    early_half_min <= (early_abs_i >= early_abs_q) ? early_abs_q[14:1] : early_abs_i[14:1];
    late_max <= (late_abs_i >= late_abs_q) ? late_abs_i : late_abs_q;
    late_half_min <= (late_abs_i >= late_abs_q) ? late_abs_q[14:1] : late_abs_i[14:1];

    early_mag <= {1'b0, early_max} + {2'b00, early_half_min};
    late_mag <= {1'b0, late_max} + {2'b00, late_half_min};

    if (step == 5'd3) begin
      error_delay <= late_mag - early_mag;
    end
  end

  // shared multiplier, 16-bit signed by 16-bit unsigned
  logic signed [15:0] multiply_a;
  logic [15:0] multiply_b;
  logic signed [23:0] part_low;
  logic signed [23:0] part_high;
  logic [7:0] sum_byte;
  logic [12:0] sum_middle;
  logic [3:0] part_low_top;
  logic [11:0] part_high_top;
  logic [31:0] product;

  always_ff @(posedge clk) begin
    case (step)
      STEP_MULTIPLY_F: begin
        multiply_a <= error_carrier;
        multiply_b <= gain_f;
      end
      STEP_MULTIPLY_P: begin
        multiply_a <= error_carrier;
        multiply_b <= gain_p;
      end
      STEP_MULTIPLY_D: begin
        multiply_a <= error_delay;
        multiply_b <= gain_d;
      end
      default: begin
      end
    endcase

    part_low <= multiply_a * $signed({1'b0, multiply_b[7:0]});
    part_high <= multiply_a * $signed({1'b0, multiply_b[15:8]});

    sum_byte <= part_low[7:0];
    sum_middle <= {1'b0, part_low[19:8]} + {1'b0, part_high[11:0]};
    part_low_top <= part_low[23:20];
    part_high_top <= part_high[23:12];

    product <= {part_high_top + {{8{part_low_top[3]}}, part_low_top} + {11'd0, sum_middle[12]},
                sum_middle[11:0], sum_byte};
  end

  // shared 32-bit adder, two halves
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic [16:0] add_low;
  logic [15:0] add_a_high;
  logic [15:0] add_b_high;
  logic [31:0] sum;

  logic [31:0] freq_new;
  logic [31:0] phase_new;
  logic [31:0] delay_new;
  logic [31:0] delay_rate;
  logic [31:0] product_p;

  always_ff @(posedge clk) begin
    case (step)
      STEP_ADD_RATE: begin
        add_a <= beam_delay[beam];
        add_b <= beam_rate[beam];
      end
      STEP_ADD_FREQ: begin
        add_a <= beam_freq[beam];
        add_b <= product;
      end
      STEP_ADD_DELAY: begin
        add_a <= delay_rate;
        add_b <= product;
      end
      STEP_ADD_PHASE: begin
        add_a <= beam_phase[beam];
        add_b <= freq_new;
      end
      STEP_ADD_PHASE_P: begin
        add_a <= sum;
        add_b <= product_p;
      end
      STEP_ADD_WINDOW: begin
        add_a <= {12'd0, delay_new[31:12]};
        add_b <= -32'(WINDOW_LEAD);
      end
      default: begin
      end
    endcase

    add_low <= {1'b0, add_a[15:0]} + {1'b0, add_b[15:0]};
    add_a_high <= add_a[31:16];
    add_b_high <= add_b[31:16];
    sum <= {add_a_high + add_b_high + {15'd0, add_low[16]}, add_low[15:0]};
  end

  always_ff @(posedge clk) begin
    if (job_start && job_next == JOB_DELAY) begin
      delay_new <= write_data;
    end

    case (step)
      STEP_TAKE_P: begin
        product_p <= product;
        delay_rate <= sum;
      end
      STEP_ADD_DELAY: begin
        freq_new <= sum;
      end
      STEP_TAKE_DELAY: begin
        delay_new <= sum;
      end
      STEP_TAKE_PHASE: begin
        phase_new <= sum;
      end
      default: begin
      end
    endcase
  end

  // beam state
  logic commit;

  assign commit = busy && step == STEP_COMMIT;

  always_ff @(posedge clk) begin
    if (rst) begin
      beam_delay <= '0;
      beam_rate <= '0;
      beam_freq <= '0;
      beam_phase <= '0;
      next_window_start <= '0;
    end else begin
      if (write_now && write_field == FIELD_RATE) begin
        beam_rate[write_beam] <= write_data;
      end
      if (write_now && write_field == FIELD_FREQ) begin
        beam_freq[write_beam] <= write_data;
      end
      if (write_now && write_field == FIELD_PHASE) begin
        beam_phase[write_beam] <= write_data;
      end

      if (commit) begin
        beam_delay[beam] <= delay_new;
        next_window_start[beam] <= sum[31] ? 20'd0 : sum[19:0];
        if (job != JOB_DELAY) begin
          beam_freq[beam] <= freq_new;
          beam_phase[beam] <= phase_new;
        end
      end
    end
  end

  // tracker update record
  logic [1:0] record_word;
  logic [1:0] record_beam;
  logic [15:0] record_error_carrier;
  logic [15:0] record_error_delay;
  logic [63:0] record_next;

  always_comb begin
    case (record_word)
      2'd0: begin
        record_next = {beam_freq[record_beam], beam_phase[record_beam]};
      end
      2'd1: begin
        record_next = {12'd0, next_window_start[record_beam], beam_delay[record_beam]};
      end
      default: begin
        record_next = {beam_rate[record_beam], record_error_delay, record_error_carrier};
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
      rec_last <= 1'b0;
      record_busy <= 1'b0;
      record_word <= '0;
    end else if (commit && job == JOB_MEASURE) begin
      rec_valid <= 1'b1;
      rec_last <= 1'b0;
      record_busy <= 1'b1;
      record_word <= '0;
    end else if (rec_valid && rec_ready) begin
      if (rec_last) begin
        rec_valid <= 1'b0;
        rec_last <= 1'b0;
        record_busy <= 1'b0;
      end else begin
        rec_last <= (record_word == 2'd2);
        record_word <= record_word + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit && job == JOB_MEASURE) begin
      rec_data <= {RECORD_UPDATE, 4'd3, beam, 22'd0, cycle_count};
      record_beam <= beam;
      record_error_carrier <= error_carrier;
      record_error_delay <= error_delay;
    end else if (rec_valid && rec_ready && !rec_last) begin
      rec_data <= record_next;
    end
  end

  assign active = busy || record_busy || write_pending || (|measure_ready) || (|coast_ready);

  // hazards
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(epl_valid && epl_full[epl_beam]));
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(beam_write_valid && write_pending));
  for (genvar b = 0; b < BEAMS; b++) begin : g_coast_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(burst_skipped[b] && track_enable[b] && coast_count[b] == 4'hf));
  end

endmodule
