module doppler_fft
  import correlator_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic ft_valid,
  input  logic ft_first,
  input  logic [1:0] ft_pair,
  input  logic [2:0] ft_sub,
  input  logic [3:0] ft_lane_valid,
  input  logic [3:0][23:0] ft_lane,
  input  pass_desc_t ft_desc,
  output logic fo_valid,
  output logic [2:0] fo_bin,
  output logic [1:0] fo_pair,
  output logic [3:0] fo_lane_valid,
  output logic [3:0][29:0] fo_lane,
  output logic fo_last,
  output pass_desc_t fo_desc,
  output logic active,

  input  logic free_clk,
  input  logic scan_en
);

  localparam int LATENCY = 10;

  typedef struct packed {
    logic valid;
    logic first;
    logic [1:0] pair;
    logic [2:0] position;
    logic [3:0] lane_valid;
  } tag_t;

  // input tags, delayed alongside the data
  // Every lag leaves each stage in the same fixed time, so stage k is
  // steered by the tag of the input k cycles back.
  tag_t input_tag;
  tag_t [LATENCY:1] tag;

  assign input_tag = '{ft_valid, ft_first, ft_pair, ft_sub, ft_lane_valid};

  always_ff @(posedge clk) begin
    tag <= {tag[LATENCY-1:1], input_tag};
    if (rst) begin
      for (int k = 1; k <= LATENCY; k++) begin
        tag[k].valid <= 1'b0;
      end
    end
  end

  // stage controls
  logic stage1_butterfly;
  logic stage1_times_minus_j;
  logic rotate_first;
  logic rotate_third;
  logic twiddle_scale;
  logic twiddle_round;
  logic stage2_butterfly;
  logic stage2_times_minus_j;
  logic stage3_butterfly;

  assign stage1_butterfly = input_tag.valid && input_tag.position[2];
  assign stage1_times_minus_j = input_tag.position[1:0] == 2'd2;
  assign rotate_first = tag[1].valid && tag[1].position == 3'd5;
  assign rotate_third = tag[1].valid && tag[1].position == 3'd7;
  assign twiddle_scale = tag[2].valid && tag[2].position[2] && tag[2].position[0];
  assign twiddle_round = tag[3].valid && tag[3].position[2] && tag[3].position[0];
  assign stage2_butterfly = tag[5].valid && tag[5].position[1];
  assign stage2_times_minus_j = tag[5].position[0];
  assign stage3_butterfly = tag[8].valid && tag[8].position[0];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    fft_datapath u_datapath (
      .clk(clk),
      .in_data(ft_lane[lane]),
      .stage1_butterfly(stage1_butterfly),
      .stage1_times_minus_j(stage1_times_minus_j),
      .rotate_first(rotate_first),
      .rotate_third(rotate_third),
      .twiddle_scale(twiddle_scale),
      .twiddle_round(twiddle_round),
      .stage2_butterfly(stage2_butterfly),
      .stage2_times_minus_j(stage2_times_minus_j),
      .stage3_butterfly(stage3_butterfly),
      .out_data(fo_lane[lane])
    );
  end

  // outputs leave in bit-reversed order, bin b = (k + 4) mod 8
  assign fo_valid = tag[LATENCY].valid;
  assign fo_bin = {~tag[LATENCY].position[0], tag[LATENCY].position[1], tag[LATENCY].position[2]};
  assign fo_pair = tag[LATENCY].pair;
  assign fo_lane_valid = tag[LATENCY].lane_valid;
  assign fo_last = tag[LATENCY].valid && tag[LATENCY].pair == 2'd3 && tag[LATENCY].position == 3'd7;

  // gated from the free-running clock, a valid tag implies the unit enable
  logic fo_desc_clk;

  clock_gate u_gate_fo_desc (
    .clk_in(free_clk),
    .enable(tag[LATENCY-1].valid && tag[LATENCY-1].first),
    .test_enable(scan_en),
    .force_on(1'b0),
    .clk_out(fo_desc_clk)
  );

  always_ff @(posedge fo_desc_clk) begin
    fo_desc <= ft_desc;
  end

  always_comb begin
    active = 1'b0;
    for (int k = 1; k <= LATENCY; k++) begin
      active = active || tag[k].valid;
    end
  end

  // a lag's eight sub-blocks come in consecutive cycles
  sub_block_order: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    input_tag.valid && input_tag.position != 3'd0
    |-> tag[1].valid && tag[1].position == input_tag.position - 3'd1 && tag[1].pair == input_tag.pair);

endmodule
