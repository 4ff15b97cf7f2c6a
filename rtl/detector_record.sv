module detector_record
  import correlator_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic build,
  /* verilator lint_off UNUSEDSIGNAL */
  input  pass_desc_t desc,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] last_write_cycle,
  input  logic [15:0] search_magnitude,
  input  logic [3:0] search_lag,
  input  logic [2:0] search_bin,
  input  logic [15:0] confirm_value,
  input  logic [5:0] confirm_row,
  input  logic [2:0] confirm_bin,
  input  logic [29:0] early,
  input  logic [29:0] prompt,
  input  logic [29:0] late,
  input  logic search_accepted,
  input  logic [31:0] search_accept_cycle,
  output logic epl_valid,
  output logic [1:0] epl_beam,
  output logic [29:0] epl_early,
  output logic [29:0] epl_prompt,
  output logic [29:0] epl_late,
  output logic rec_valid,
  input  logic rec_ready,
  output logic [63:0] rec_data,
  output logic rec_last,
  output logic active,

  input  logic free_clk,
  input  logic scan_en
);

  // record of the finished pass
  pass_kind_t kind;
  logic [1:0] beam;
  logic [2:0] slot;
  logic cell_index;
  logic [10:0] lag_base;
  logic [31:0] start_cycle;
  logic [31:0] write_cycle;
  logic [15:0] value;
  logic [10:0] position;
  logic [2:0] bin;
  logic [2:0] first_slot;
  logic with_peaks;
  logic [10:0] search_position;

  assign search_position = desc.lag_base + 11'(search_lag);

  // gated from the free-running clock, build and load imply the unit enable
  logic build_clk;
  logic track_clk;

  clock_gate u_gate_build (
    .clk_in(free_clk),
    .enable(build),
    .test_enable(scan_en),
    .force_on(1'b0),
    .clk_out(build_clk)
  );

  clock_gate u_gate_track (
    .clk_in(free_clk),
    .enable(build && desc.kind == PASS_TRACK),
    .test_enable(scan_en),
    .force_on(1'b0),
    .clk_out(track_clk)
  );

  always_ff @(posedge build_clk) begin
    kind <= desc.kind;
    beam <= desc.beam;
    slot <= desc.slot;
    cell_index <= desc.kind == PASS_CONFIRM && desc.cell_index;
    lag_base <= desc.lag_base;
    start_cycle <= desc.start_cycle;
    write_cycle <= last_write_cycle;
    first_slot <= desc.slot - 3'(desc.replica_index);
    if (desc.kind == PASS_CONFIRM) begin
      value <= confirm_value;
      position <= 11'(confirm_row);
      bin <= confirm_bin;
    end else begin
      value <= search_magnitude;
      position <= search_position;
      bin <= search_bin;
    end
  end

  always_ff @(posedge track_clk) begin
    epl_beam <= desc.beam;
    epl_early <= early;
    epl_prompt <= prompt;
    epl_late <= late;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      epl_valid <= 1'b0;
      with_peaks <= 1'b0;
    end else begin
      epl_valid <= build && desc.kind == PASS_TRACK;
      if (build) begin
        with_peaks <= desc.kind == PASS_SEARCH && desc.search_last;
      end
    end
  end

  // peak list of the running search
  // It runs on the free-running clock behind its own gate, because clear and
  // insert both imply the unit enable.
  logic [2:0] peak_index;
  logic [32:0] peak_entry;

  peak_list u_peak_list (
    .clk(free_clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear(search_accepted),
    .insert(build && desc.kind == PASS_SEARCH),
    .insert_magnitude(search_magnitude),
    .insert_lag(search_position),
    .insert_bin(search_bin),
    .insert_replica(desc.replica_index),
    .read_index(peak_index),
    .read_entry(peak_entry)
  );

  // words
  logic [3:0] pass_words;
  logic [3:0] total_words;
  logic [3:0] word_index;
  logic [3:0] peak_word;
  logic [63:0] next_data;
  logic next_last;

  assign pass_words = kind == PASS_TRACK ? 4'd5 : 4'd2;
  assign total_words = with_peaks ? pass_words + 4'd9 : pass_words;
  assign peak_word = word_index - pass_words;
  assign peak_index = 3'(peak_word - 4'd1);

  function automatic logic [63:0] complex_word(logic [29:0] sample);
    return {{17{sample[29]}}, sample[29:15], {17{sample[14]}}, sample[14:0]};
  endfunction

  logic [3:0] record_kind;
  logic [3:0] payload_words;

  always_comb begin
    case (kind)
      PASS_SEARCH: record_kind = RECORD_SEARCH;
      PASS_CONFIRM: record_kind = RECORD_CONFIRM;
      default: record_kind = RECORD_TRACK;
    endcase
    payload_words = pass_words - 4'd1;

    if (word_index >= pass_words) begin
      if (peak_word == 4'd0) begin
        next_data = {RECORD_PEAKS, 4'd8, beam, 1'b0, first_slot, 1'b0, 11'd0, 6'd0, search_accept_cycle};
      end else begin
        next_data = {31'd0, peak_entry};
      end
    end else if (word_index == 4'd0) begin
      next_data = {record_kind, payload_words, beam, 1'b0, slot, cell_index, lag_base, 6'd0, start_cycle};
    end else if (kind == PASS_TRACK) begin
      case (word_index)
        4'd1: next_data = complex_word(epl_early);
        4'd2: next_data = complex_word(epl_prompt);
        4'd3: next_data = complex_word(epl_late);
        default: next_data = {32'd0, write_cycle};
      endcase
    end else if (kind == PASS_CONFIRM) begin
      next_data = {write_cycle, 2'd0, bin, 5'd0, position[5:0], value};
    end else begin
      next_data = {write_cycle, 2'd0, bin, position, value};
    end

    next_last = word_index == pass_words - 4'd1 || word_index == total_words - 4'd1;
  end

  // output register
  logic sending;
  logic load;

  assign load = sending && (!rec_valid || rec_ready);

  logic load_clk;

  clock_gate u_gate_load (
    .clk_in(free_clk),
    .enable(load),
    .test_enable(scan_en),
    .force_on(1'b0),
    .clk_out(load_clk)
  );

  always_ff @(posedge load_clk) begin
    rec_data <= next_data;
    rec_last <= next_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sending <= 1'b0;
      word_index <= '0;
      rec_valid <= 1'b0;
    end else begin
      if (build) begin
        sending <= 1'b1;
        word_index <= '0;
      end else if (load) begin
        word_index <= word_index + 4'd1;
        if (word_index == total_words - 4'd1) begin
          sending <= 1'b0;
        end
      end
      if (load) begin
        rec_valid <= 1'b1;
      end else if (rec_ready) begin
        rec_valid <= 1'b0;
      end
    end
  end

  assign active = sending || rec_valid || epl_valid;

  // a record is sent within the 32 cycles before the next pass ends
  record_taken_in_time: assert property (@(posedge clk) disable iff (rst !== 1'b0) build |-> !sending);

endmodule
