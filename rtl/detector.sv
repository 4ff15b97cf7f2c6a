module detector
  import correlator_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic fo_valid,
  input  logic [2:0] fo_bin,
  input  logic [1:0] fo_pair,
  input  logic [3:0] fo_lane_valid,
  input  logic [3:0][29:0] fo_lane,
  input  logic fo_last,
  input  pass_desc_t fo_desc,
  input  logic [31:0] cycle_count,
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

  localparam int DEPTH = 8;

  typedef struct packed {
    logic valid;
    logic first;
    logic last;
    logic parity;
    logic [1:0] pair;
    logic [2:0] position;
    logic [2:0] bin;
    logic [3:0] lane_valid;
  } tag_t;

  // output tags, delayed alongside the magnitudes
  // Passes overlap by a few cycles here, so each tag carries the parity of
  // its pass and the descriptors of two passes are kept.
  tag_t input_tag;
  tag_t [DEPTH:1] tag;
  logic [2:0] fo_position;
  logic fo_first;
  logic parity;
  pass_desc_t [1:0] desc_bank;

  assign fo_position = {fo_bin[0], fo_bin[1], ~fo_bin[2]};
  assign fo_first = fo_valid && fo_pair == 2'd0 && fo_position == 3'd0;
  assign input_tag = '{fo_valid, fo_first, fo_last, parity ^ fo_first, fo_pair, fo_position, fo_bin, fo_lane_valid};

  // The groups below are gated from the free-running clock. Each enable
  // implies the unit enable, so they load exactly as on the unit's clock.
  for (genvar b = 0; b < 2; b++) begin : g_desc_bank
    pass_desc_t desc;
    logic       desc_clk;

    clock_gate u_gate_desc (
      .clk_in(free_clk),
      .enable(fo_first && parity != 1'(b)),
      .test_enable(scan_en),
      .force_on(1'b0),
      .clk_out(desc_clk)
    );

    always_ff @(posedge desc_clk) begin
      desc <= fo_desc;
    end

    assign desc_bank[b] = desc;
  end

  always_ff @(posedge clk) begin
    tag <= {tag[DEPTH-1:1], input_tag};
    if (rst) begin
      for (int k = 1; k <= DEPTH; k++) begin
        tag[k].valid <= 1'b0;
      end
      parity <= 1'b0;
    end else if (fo_first) begin
      parity <= !parity;
    end
  end

  // early, prompt and late at bin 4
  localparam logic [3:0] EARLY_LAG = 4'(PROMPT_LAG - 1);
  localparam logic [3:0] PROMPT_LAG_BITS = 4'(PROMPT_LAG);
  localparam logic [3:0] LATE_LAG = 4'(PROMPT_LAG + 1);

  logic [29:0] early;
  logic [29:0] prompt;
  logic [29:0] late;
  logic at_prompt_bin;

  assign at_prompt_bin = fo_valid && fo_desc.kind == PASS_TRACK && fo_bin == 3'(PROMPT_BIN);

  // prompt and late share one gate, which needs an even prompt lag
  if (PROMPT_LAG % 2 != 0) begin : g_prompt_check
    prompt_lag_must_be_even u_odd_prompt_lag ();
  end

  logic early_clk;
  logic prompt_clk;

  clock_gate u_gate_early (
    .clk_in(free_clk),
    .enable(at_prompt_bin && fo_pair == EARLY_LAG[2:1]),
    .test_enable(scan_en),
    .force_on(1'b0),
    .clk_out(early_clk)
  );

  clock_gate u_gate_prompt (
    .clk_in(free_clk),
    .enable(at_prompt_bin && fo_pair == PROMPT_LAG_BITS[2:1]),
    .test_enable(scan_en),
    .force_on(1'b0),
    .clk_out(prompt_clk)
  );

  always_ff @(posedge early_clk) begin
    early <= fo_lane[{EARLY_LAG[3], EARLY_LAG[0]}];
  end

  always_ff @(posedge prompt_clk) begin
    prompt <= fo_lane[{PROMPT_LAG_BITS[3], PROMPT_LAG_BITS[0]}];
    late <= fo_lane[{LATE_LAG[3], LATE_LAG[0]}];
  end

  // magnitudes
  // only lane 0 uses the ordered absolute values
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][14:0] larger;
  logic [3:0][14:0] smaller;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][15:0] lane_magnitude;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    magnitude u_magnitude (
      .clk(clk),
      .value(fo_lane[lane]),
      .larger(larger[lane]),
      .smaller(smaller[lane]),
      .magnitude(lane_magnitude[lane])
    );
  end

  // search maximum
  logic search_active;
  logic [15:0] search_magnitude;
  logic [3:0] search_lag;
  logic [2:0] search_bin;

  search_maximum u_search_maximum (
    .clk(clk),
    .rst(rst),
    .in_valid(tag[2].valid),
    .in_first(tag[2].first),
    .in_last(tag[2].last),
    .in_pair(tag[2].pair),
    .in_bin(tag[2].bin),
    .in_lane_valid(tag[2].lane_valid),
    .in_magnitude(lane_magnitude),
    .best_magnitude(search_magnitude),
    .best_lag(search_lag),
    .best_bin(search_bin),
    .active(search_active)
  );

  // confirmation bins
  logic slot_parity;
  pass_kind_t slot_kind;
  logic slot_cell;
  logic slot_fresh;
  logic signed [7:0] slot_row_offset;
  logic bins_active;
  logic [15:0] confirm_value;
  logic [5:0] confirm_row;
  logic [2:0] confirm_bin;

  assign slot_parity = tag[4].parity;
  assign slot_kind = desc_bank[slot_parity].kind;
  assign slot_cell = desc_bank[slot_parity].cell_index;
  assign slot_fresh = desc_bank[slot_parity].fresh;
  assign slot_row_offset = desc_bank[slot_parity].row_offset;

  bin_accumulator u_bin_accumulator (
    .clk(clk),
    .rst(rst),
    .free_clk(free_clk),
    .scan_en(scan_en),
    .magnitude(lane_magnitude),
    .lane0_larger(larger[0]),
    .lane0_half_smaller(smaller[0][14:1]),
    .slot_valid(tag[4].valid),
    .slot_first(tag[4].first),
    .slot_last(tag[4].last),
    .slot(tag[4].position),
    .slot_pair(tag[4].pair),
    .slot_lane_valid(tag[4].lane_valid),
    .slot_confirm(slot_kind == PASS_CONFIRM),
    .slot_cell(slot_cell),
    .slot_fresh(slot_fresh),
    .slot_row_offset(slot_row_offset),
    .best_value(confirm_value),
    .best_row(confirm_row),
    .best_bin(confirm_bin),
    .active(bins_active)
  );

  // end of pass
  // Tag 8 is the write stage of the last word slot. A confirmation pass ends
  // with the write of its last valid lane, search and tracking passes with
  // the magnitude of their last output, six cycles before.
  logic pass_end;
  pass_kind_t end_kind;
  logic [4:0] end_offset;
  logic [31:0] last_write_cycle;
  logic [3:1] build_pending;
  logic [3:1] build_parity;
  logic build;

  assign pass_end = tag[DEPTH].valid && tag[DEPTH].last;
  assign end_kind = desc_bank[tag[DEPTH].parity].kind;

  always_comb begin
    if (end_kind != PASS_CONFIRM) begin
      end_offset = 5'd6;
    end else if (tag[DEPTH].lane_valid[3]) begin
      end_offset = 5'd0;
    end else if (tag[DEPTH].lane_valid[2]) begin
      end_offset = 5'd2;
    end else if (tag[DEPTH].lane_valid[1]) begin
      end_offset = 5'd4;
    end else begin
      end_offset = 5'd6;
    end
  end

  logic last_write_clk;

  clock_gate u_gate_last_write (
    .clk_in(free_clk),
    .enable(pass_end),
    .test_enable(scan_en),
    .force_on(1'b0),
    .clk_out(last_write_clk)
  );

  always_ff @(posedge last_write_clk) begin
    last_write_cycle <= cycle_count - 32'(end_offset);
  end

  always_ff @(posedge clk) begin
    build_parity <= {build_parity[2:1], tag[DEPTH].parity};
    if (rst) begin
      build_pending <= '0;
    end else begin
      build_pending <= {build_pending[2:1], pass_end};
    end
  end

  assign build = build_pending[3];

  // records
  logic record_active;

  detector_record u_record (
    .clk(clk),
    .rst(rst),
    .free_clk(free_clk),
    .scan_en(scan_en),
    .build(build),
    .desc(desc_bank[build_parity[3]]),
    .last_write_cycle(last_write_cycle),
    .search_magnitude(search_magnitude),
    .search_lag(search_lag),
    .search_bin(search_bin),
    .confirm_value(confirm_value),
    .confirm_row(confirm_row),
    .confirm_bin(confirm_bin),
    .early(early),
    .prompt(prompt),
    .late(late),
    .search_accepted(search_accepted),
    .search_accept_cycle(search_accept_cycle),
    .epl_valid(epl_valid),
    .epl_beam(epl_beam),
    .epl_early(epl_early),
    .epl_prompt(epl_prompt),
    .epl_late(epl_late),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .rec_last(rec_last),
    .active(record_active)
  );

  always_comb begin
    active = search_active || bins_active || record_active || |build_pending;
    for (int k = 1; k <= DEPTH; k++) begin
      active = active || tag[k].valid;
    end
  end

endmodule
