module lag_array
  import correlator_pkg::*;
#(
  parameter int LAGS = 16
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  window_valid,
  input  logic [4:0]            window_cycle,
  input  logic [LAGS/2+14:0][9:0] window_low,
  input  logic [LAGS/2+14:0][9:0] window_high,
  input  logic [31:0]           chips_low,
  input  logic [31:0]           chips_high,
  input  pass_desc_t            window_desc,

  output logic                  sum_valid,
  output logic [2:0]            sum_sub,
  output pass_desc_t            sum_desc,
  output logic [LAGS-1:0][23:0] sums,
  output logic                  active,

  input  logic                  free_clk,
  input  logic                  scan_en
);

  // only 16 and 12 lags fit the 32-sample window at every lag base, and for any
  // other value the missing module stops elaboration in every tool
  if (LAGS != 16 && LAGS != 12) begin : g_lags_check
    lags_must_be_12_or_16 u_unsupported_lags ();
  end

  localparam int HALF = LAGS / 2;

  // pipeline control
  logic       tree_valid;
  logic [4:0] tree_cycle;
  logic       total_valid;
  logic [4:0] total_cycle;
  logic       sum_held;
  logic [4:0] sum_cycle;

  always_ff @(posedge clk) begin
    if (rst) begin
      tree_valid <= 1'b0;
      tree_cycle <= '0;
      total_valid <= 1'b0;
      total_cycle <= '0;
      sum_held <= 1'b0;
      sum_cycle <= '0;
    end else begin
      tree_valid <= window_valid;
      tree_cycle <= window_cycle;
      total_valid <= tree_valid;
      total_cycle <= tree_cycle;
      sum_held <= total_valid;
      sum_cycle <= total_cycle;
    end
  end

  // gated from the free-running clock, total_valid implies the unit enable
  logic sum_desc_clk;

  clock_gate u_gate_sum_desc (
    .clk_in(free_clk),
    .enable(total_valid && total_cycle == 5'd0),
    .test_enable(scan_en),
    .force_on(1'b0),
    .clk_out(sum_desc_clk)
  );

  always_ff @(posedge sum_desc_clk) begin
    sum_desc <= window_desc;
  end

  assign sum_valid = sum_held & sum_cycle[1:0] == 2'd3;
  assign sum_sub = sum_cycle[4:2];
  assign active = tree_valid | total_valid | sum_held;

  // negation carries, shared by every lag
  logic [4:0] real_correction;
  logic [4:0] imag_correction;

  logic [4:0] real_count;
  logic [4:0] imag_count;

  always_comb begin
    real_count = '0;
    imag_count = '0;
    for (int k = 0; k < 16; k++) begin
      real_count = real_count + 5'(chips_low[16 + k]);
      imag_count = imag_count + 5'(chips_low[k]);
    end
  end

  always_ff @(posedge clk) begin
    real_correction <= real_count;
    imag_correction <= imag_count;
  end

  // chip swaps per half
  logic [15:0] swap_low;
  logic [15:0] swap_high;

  assign swap_low = chips_low[15:0] ^ chips_low[31:16];
  assign swap_high = chips_high[15:0] ^ chips_high[31:16];

  for (genvar l = 0; l < LAGS; l++) begin : g_lag
    if (l < HALF) begin : g_low
      lag_slice u_slice (
        .clk(clk),
        .samples(window_low[l +: 16]),
        .chip_i(chips_low[15:0]),
        .chip_q(chips_low[31:16]),
        .swap(swap_low),
        .real_correction(real_correction),
        .imag_correction(imag_correction),
        .block_first(total_cycle[1:0] == 2'd0),
        .sum(sums[l])
      );
    end else begin : g_high
      lag_slice u_slice (
        .clk(clk),
        .samples(window_high[l - HALF +: 16]),
        .chip_i(chips_high[15:0]),
        .chip_q(chips_high[31:16]),
        .swap(swap_high),
        .real_correction(real_correction),
        .imag_correction(imag_correction),
        .block_first(total_cycle[1:0] == 2'd0),
        .sum(sums[l])
      );
    end
  end

endmodule
