module search_maximum (
  input  logic clk,
  input  logic rst,
  input  logic in_valid,
  input  logic in_first,
  input  logic in_last,
  input  logic [1:0] in_pair,
  input  logic [2:0] in_bin,
  input  logic [3:0] in_lane_valid,
  input  logic [3:0][15:0] in_magnitude,
  output logic [15:0] best_magnitude,
  output logic [3:0] best_lag,
  output logic [2:0] best_bin,
  output logic active
);

  // The four lanes of one cycle share a bin and their lags rise with the
  // lane, so inside a cycle a later lane wins only when strictly larger.

  // lane pairs
  logic pair_valid;
  logic pair_first;
  logic pair_last;
  logic [1:0] pair_pair;
  logic [2:0] pair_bin;
  logic low_valid;
  logic low_lane;
  logic [15:0] low_magnitude;
  logic high_valid;
  logic high_lane;
  logic [15:0] high_magnitude;

  logic low_take_second;
  logic high_take_second;

  assign low_take_second = in_lane_valid[1] && (!in_lane_valid[0] || in_magnitude[1] > in_magnitude[0]);
  assign high_take_second = in_lane_valid[3] && (!in_lane_valid[2] || in_magnitude[3] > in_magnitude[2]);

  always_ff @(posedge clk) begin
    pair_first <= in_first;
    pair_last <= in_last;
    pair_pair <= in_pair;
    pair_bin <= in_bin;
    low_valid <= |in_lane_valid[1:0];
    low_lane <= low_take_second;
    low_magnitude <= low_take_second ? in_magnitude[1] : in_magnitude[0];
    high_valid <= |in_lane_valid[3:2];
    high_lane <= high_take_second;
    high_magnitude <= high_take_second ? in_magnitude[3] : in_magnitude[2];
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= in_valid;
    end
  end

  // cycle winner
  logic cycle_valid;
  logic cycle_first;
  logic cycle_last;
  logic cycle_found;
  logic [15:0] cycle_magnitude;
  logic [3:0] cycle_lag;
  logic [2:0] cycle_bin;

  logic take_high;

  assign take_high = high_valid && (!low_valid || high_magnitude > low_magnitude);

  always_ff @(posedge clk) begin
    cycle_first <= pair_first;
    cycle_last <= pair_last;
    cycle_found <= low_valid || high_valid;
    cycle_magnitude <= take_high ? high_magnitude : low_magnitude;
    cycle_lag <= take_high ? {1'b1, pair_pair, high_lane} : {1'b0, pair_pair, low_lane};
    cycle_bin <= pair_bin;
    if (rst) begin
      cycle_valid <= 1'b0;
    end else begin
      cycle_valid <= pair_valid;
    end
  end

  // running maximum of the pass
  logic running_found;
  logic [15:0] running_magnitude;
  logic [3:0] running_lag;
  logic [2:0] running_bin;

  logic cycle_wins;
  logic next_found;
  logic [15:0] next_magnitude;
  logic [3:0] next_lag;
  logic [2:0] next_bin;

  always_comb begin
    cycle_wins = cycle_found;
    if (!cycle_first && running_found) begin
      if (cycle_magnitude != running_magnitude) begin
        cycle_wins = cycle_found && cycle_magnitude > running_magnitude;
      end else if (cycle_lag != running_lag) begin
        cycle_wins = cycle_found && cycle_lag < running_lag;
      end else begin
        cycle_wins = cycle_found && cycle_bin < running_bin;
      end
    end
    if (cycle_wins) begin
      next_found = 1'b1;
      next_magnitude = cycle_magnitude;
      next_lag = cycle_lag;
      next_bin = cycle_bin;
    end else if (cycle_first) begin
      next_found = 1'b0;
      next_magnitude = '0;
      next_lag = '0;
      next_bin = '0;
    end else begin
      next_found = running_found;
      next_magnitude = running_magnitude;
      next_lag = running_lag;
      next_bin = running_bin;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running_found <= 1'b0;
      running_magnitude <= '0;
      running_lag <= '0;
      running_bin <= '0;
      best_magnitude <= '0;
      best_lag <= '0;
      best_bin <= '0;
    end else if (cycle_valid) begin
      running_found <= next_found;
      running_magnitude <= next_magnitude;
      running_lag <= next_lag;
      running_bin <= next_bin;
      if (cycle_last) begin
        best_magnitude <= next_magnitude;
        best_lag <= next_lag;
        best_bin <= next_bin;
      end
    end
  end

  assign active = pair_valid || cycle_valid;

endmodule
