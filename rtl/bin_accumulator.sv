module bin_accumulator
  import correlator_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [3:0][15:0] magnitude,
  input  logic [14:0] lane0_larger,
  input  logic [13:0] lane0_half_smaller,
  input  logic slot_valid,
  input  logic slot_first,
  input  logic slot_last,
  input  logic [2:0] slot,
  input  logic [1:0] slot_pair,
  input  logic [3:0] slot_lane_valid,
  input  logic slot_confirm,
  input  logic slot_cell,
  input  logic slot_fresh,
  input  logic signed [7:0] slot_row_offset,
  output logic [15:0] best_value,
  output logic [5:0] best_row,
  output logic [2:0] best_bin,
  output logic active,

  input  logic free_clk,
  input  logic scan_en
);

  // One output position of the FFT is one word slot: slot s updates half
  // ~s[0] of the lag in lane s[2:1]. Lane 0 writes as soon as its last bin
  // is known and each further lane two cycles later, so the memory takes
  // one word per cycle and each lane keeps only a short magnitude history.

  typedef struct packed {
    logic valid;
    logic first;
    logic last;
    logic write;
    logic cell_index;
    logic fresh;
    logic [1:0] lane;
    logic [6:0] address;
  } word_t;

  // magnitude history per lane
  // Field i of the word comes from bin 4 x half + i, which the lane produced
  // 2L + 5, 2L + 1, 2L + 3 and 2L - 1 cycles before the sum stage. Lane 0's
  // last bin has no magnitude yet, so its sum adds max + min / 2 itself.
  logic [3:0][3:0][14:0] tap;

  for (genvar lane = 0; lane < 4; lane++) begin : g_history
    localparam int DEPTH = 2 * lane + 5;
    logic [DEPTH:1][14:0] history;

    always_ff @(posedge clk) begin
      history <= {history[DEPTH-1:1], magnitude[lane][14:0]};
    end

    assign tap[lane][0] = history[DEPTH];
    assign tap[lane][1] = history[DEPTH-4];
    assign tap[lane][2] = history[DEPTH-2];
    if (lane == 0) begin : g_merged
      assign tap[lane][3] = '0;
    end else begin : g_tapped
      assign tap[lane][3] = history[DEPTH-6];
    end
  end

  // address stage: row, range and read
  word_t slot_word;
  logic [3:0] lag;
  logic signed [8:0] row;
  logic in_range;

  assign lag = {slot[2], slot_pair, slot[1]};
  assign row = 9'(signed'({1'b0, lag})) + 9'(slot_row_offset);
  assign in_range = row >= 9'sd0 && row < 9'(CONFIRM_ROWS);

  always_comb begin
    slot_word.valid = slot_valid;
    slot_word.first = slot_first;
    slot_word.last = slot_last;
    slot_word.write = slot_valid && slot_confirm && slot_lane_valid[slot[2:1]] && in_range;
    slot_word.cell_index = slot_cell;
    slot_word.fresh = slot_fresh;
    slot_word.lane = slot[2:1];
    slot_word.address = {row[5:0], ~slot[0]};
  end

  word_t read_word;
  word_t wait_word;
  word_t sum_word;
  logic [1:0] read_enable;
  logic [6:0] read_address;
  logic [1:0][63:0] read_data;

  always_ff @(posedge clk) begin
    read_word <= slot_word;
    wait_word <= read_word;
    sum_word <= wait_word;
    read_address <= slot_word.address;
    if (rst) begin
      read_word.valid <= 1'b0;
      read_word.write <= 1'b0;
      wait_word.valid <= 1'b0;
      wait_word.write <= 1'b0;
      sum_word.valid <= 1'b0;
      sum_word.write <= 1'b0;
      read_enable <= '0;
    end else begin
      read_enable[0] <= slot_word.write && !slot_word.fresh && !slot_word.cell_index;
      read_enable[1] <= slot_word.write && !slot_word.fresh && slot_word.cell_index;
    end
  end

  // sum stage: saturating add, or the magnitude alone for a fresh cell
  logic [63:0] old_word;
  logic [3:0][15:0] old_bin;
  logic [3:0][14:0] addend;
  logic [14:0] extra;
  logic [3:0][16:0] total;
  logic [63:0] new_word;

  assign old_word = sum_word.cell_index ? read_data[1] : read_data[0];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      old_bin[i] = sum_word.fresh ? 16'd0 : old_word[16*i +: 16];
      addend[i] = tap[sum_word.lane][i];
    end
    extra = '0;
    if (sum_word.lane == 2'd0) begin
      addend[3] = lane0_larger;
      extra = {1'b0, lane0_half_smaller};
    end
    for (int i = 0; i < 3; i++) begin
      total[i] = 17'(old_bin[i]) + 17'(addend[i]);
    end
    total[3] = 17'(old_bin[3]) + 17'(addend[3]) + 17'(extra);
    for (int i = 0; i < 4; i++) begin
      new_word[16*i +: 16] = total[i][16] ? 16'hffff : total[i][15:0];
    end
  end

  // write stage
  logic [1:0] write_enable;
  logic [6:0] write_address;
  logic [63:0] write_data;
  logic write_valid;
  logic write_first;
  logic write_last;
  logic write_word;

  always_ff @(posedge clk) begin
    write_address <= sum_word.address;
    write_data <= new_word;
    write_first <= sum_word.first;
    write_last <= sum_word.last;
    if (rst) begin
      write_enable <= '0;
      write_valid <= 1'b0;
      write_word <= 1'b0;
    end else begin
      write_enable[0] <= sum_word.write && !sum_word.cell_index;
      write_enable[1] <= sum_word.write && sum_word.cell_index;
      write_valid <= sum_word.valid;
      write_word <= sum_word.write;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_memory
    bin_memory u_memory (
      .clk(clk),
      .free_clk(free_clk),
      .scan_en(scan_en),
      .rst(rst),
      .read_enable(read_enable[index]),
      .read_address(read_address),
      .read_data(read_data[index]),
      .write_enable(write_enable[index]),
      .write_address(write_address),
      .write_data(write_data)
    );
  end

  // The memories' gates take the ungated clock, so every access must fall in
  // a cycle that the detector's own gate passes.
  always_ff @(posedge free_clk) begin
    if (!rst) begin
      assert (!(|read_enable || |write_enable) || active);
    end
  end

  // largest updated bin: pairs of bins
  logic pair_valid;
  logic pair_first;
  logic pair_last;
  logic pair_word;
  logic [5:0] pair_row;
  logic pair_half;
  logic [15:0] low_value;
  logic low_index;
  logic [15:0] high_value;
  logic high_index;

  always_ff @(posedge clk) begin
    pair_first <= write_first;
    pair_last <= write_last;
    pair_word <= write_word;
    pair_row <= write_address[6:1];
    pair_half <= write_address[0];
    low_index <= write_data[31:16] > write_data[15:0];
    low_value <= write_data[31:16] > write_data[15:0] ? write_data[31:16] : write_data[15:0];
    high_index <= write_data[63:48] > write_data[47:32];
    high_value <= write_data[63:48] > write_data[47:32] ? write_data[63:48] : write_data[47:32];
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= write_valid;
    end
  end

  // largest bin of the word
  logic word_valid;
  logic word_first;
  logic word_last;
  logic word_found;
  logic [15:0] word_value;
  logic [5:0] word_row;
  logic [2:0] word_bin;

  always_ff @(posedge clk) begin
    word_first <= pair_first;
    word_last <= pair_last;
    word_found <= pair_word;
    word_row <= pair_row;
    if (high_value > low_value) begin
      word_value <= high_value;
      word_bin <= {pair_half, 1'b1, high_index};
    end else begin
      word_value <= low_value;
      word_bin <= {pair_half, 1'b0, low_index};
    end
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= pair_valid;
    end
  end

  // largest of the pass
  logic running_found;
  logic [15:0] running_value;
  logic [5:0] running_row;
  logic [2:0] running_bin;

  logic word_wins;
  logic next_found;
  logic [15:0] next_value;
  logic [5:0] next_row;
  logic [2:0] next_bin;

  always_comb begin
    word_wins = word_found;
    if (!word_first && running_found) begin
      if (word_value != running_value) begin
        word_wins = word_found && word_value > running_value;
      end else if (word_row != running_row) begin
        word_wins = word_found && word_row < running_row;
      end else begin
        word_wins = word_found && word_bin < running_bin;
      end
    end
    if (word_wins) begin
      next_found = 1'b1;
      next_value = word_value;
      next_row = word_row;
      next_bin = word_bin;
    end else if (word_first) begin
      next_found = 1'b0;
      next_value = '0;
      next_row = '0;
      next_bin = '0;
    end else begin
      next_found = running_found;
      next_value = running_value;
      next_row = running_row;
      next_bin = running_bin;
    end
  end

  // gated from the free-running clock, word_valid implies the unit enable
  logic running_clk;
  logic best_clk;

  clock_gate u_gate_running (
    .clk_in(free_clk),
    .enable(word_valid),
    .test_enable(scan_en),
    .force_on(rst),
    .clk_out(running_clk)
  );

  clock_gate u_gate_best (
    .clk_in(free_clk),
    .enable(word_valid && word_last),
    .test_enable(scan_en),
    .force_on(rst),
    .clk_out(best_clk)
  );

  always_ff @(posedge running_clk) begin
    if (rst) begin
      running_found <= 1'b0;
      running_value <= '0;
      running_row <= '0;
      running_bin <= '0;
    end else begin
      running_found <= next_found;
      running_value <= next_value;
      running_row <= next_row;
      running_bin <= next_bin;
    end
  end

  always_ff @(posedge best_clk) begin
    if (rst) begin
      best_value <= '0;
      best_row <= '0;
      best_bin <= '0;
    end else begin
      best_value <= next_value;
      best_row <= next_row;
      best_bin <= next_bin;
    end
  end

  assign active = read_word.valid || wait_word.valid || sum_word.valid || write_valid || pair_valid || word_valid;

endmodule
