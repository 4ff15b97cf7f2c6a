module capture_write
  import correlator_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          s_axis_tvalid,
  output logic                          s_axis_tready,
  input  logic [63:0]                   s_axis_tdata,
  input  logic [2:0]                    s_axis_tuser,

  input  logic [BEAMS-1:0][19:0]        next_window_start,
  input  logic [BEAMS-1:0]              beam_locked,
  output window_state_t [BEAMS-1:0]     window_state,
  output logic [BEAMS-1:0]              window_ready,
  output logic [BEAMS-1:0][19:0]        window_start,
  output logic [BEAMS-1:0]              window_complete,
  output logic [BEAMS-1:0]              burst_skipped,

  output logic                          queue_valid,
  output logic [1:0]                    queue_bank,
  output logic [7:0]                    queue_address,
  output logic [63:0]                   queue_data,
  input  logic                          queue_pop,

  input  logic                          scan_en
);

  localparam int QUEUE_DEPTH = 4;

  // the last window sample must stay within the 20-bit burst sample count
  localparam logic [19:0] LAST_WINDOW_START = 20'(2 ** 20 - WINDOW_WORDS * 8);

  // input register
  logic        tready_q;
  logic        in_valid;
  logic [63:0] in_data;
  logic [1:0]  in_beam;
  logic        in_burst_start;

  logic accept;

  assign s_axis_tready = tready_q & ~rst;
  assign accept = s_axis_tvalid & s_axis_tready;

  // a burst start that meets the window_complete pulse of its own beam waits one
  // cycle, so that it sees the lock the scheduler raises in answer to that pulse
  logic hold;

  assign hold = in_valid & in_burst_start & window_complete[in_beam];

  logic input_clk;

  clock_gate u_gate_input (
    .clk_in(clk),
    .enable(accept),
    .test_enable(scan_en),
    .force_on(1'b0),
    .clk_out(input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_data <= s_axis_tdata;
    in_beam <= s_axis_tuser[1:0];
    in_burst_start <= s_axis_tuser[2];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept | hold;
    end
  end

  // per-beam placement state
  logic [63:8]        previous_word [BEAMS];
  logic signed [18:0] word_offset [BEAMS];
  logic               out_of_range [BEAMS];

  logic [63:8]        beam_previous;
  logic signed [18:0] beam_offset;
  logic [2:0]         beam_shift;
  window_state_t      beam_state;

  assign beam_previous = previous_word[in_beam];
  assign beam_offset = word_offset[in_beam];
  assign beam_shift = window_start[in_beam][2:0];
  assign beam_state = window_state[in_beam];

  // burst start
  logic        start_accepted;
  logic        start_skipped;
  logic [19:0] start_position;
  logic [17:0] first_word;

  logic taken;

  assign taken = in_valid & ~hold;
  assign start_accepted = taken & in_burst_start & ~beam_locked[in_beam];
  assign start_skipped = taken & in_burst_start & beam_locked[in_beam];
  assign start_position = next_window_start[in_beam];
  assign first_word = {1'b0, start_position[19:3]} + 18'(start_position[2:0] != 3'd0);

  // window word of this input word
  logic signed [18:0] word_index;
  logic               filling;
  logic               reachable;
  logic               store;
  logic               last_word;

  assign word_index = start_accepted ? -19'(first_word) : beam_offset;
  assign filling = start_accepted | (~in_burst_start & beam_state == WINDOW_FILLING);
  assign reachable = start_accepted ? start_position <= LAST_WINDOW_START : ~out_of_range[in_beam];
  assign store = taken & filling & reachable & word_index >= 0 & word_index < 19'(WINDOW_WORDS);
  assign last_word = word_index[7:0] == 8'(WINDOW_WORDS - 1);

  // realignment by W mod 8 with the previous word
  logic [63:0] aligned;

  always_comb begin
    case (in_burst_start ? 3'd0 : beam_shift)
      3'd1: aligned = {in_data[7:0], beam_previous[63:8]};
      3'd2: aligned = {in_data[15:0], beam_previous[63:16]};
      3'd3: aligned = {in_data[23:0], beam_previous[63:24]};
      3'd4: aligned = {in_data[31:0], beam_previous[63:32]};
      3'd5: aligned = {in_data[39:0], beam_previous[63:40]};
      3'd6: aligned = {in_data[47:0], beam_previous[63:48]};
      3'd7: aligned = {in_data[55:0], beam_previous[63:56]};
      default: aligned = in_data;
    endcase
  end

  // offset stops at the window end so it never wraps back into range
  logic signed [18:0] next_offset;

  assign next_offset = start_accepted ? 19'sd1 - 19'(first_word)
                     : (beam_offset >= 19'(WINDOW_WORDS)) ? beam_offset : beam_offset + 19'sd1;

  always_ff @(posedge clk) begin
    if (start_accepted) begin
      out_of_range[in_beam] <= start_position > LAST_WINDOW_START;
    end
  end

  // per-beam gates, one for the placement state and one for the window start
  for (genvar b = 0; b < BEAMS; b++) begin : g_beam
    logic [63:8]        previous;
    logic signed [18:0] offset;
    logic [19:0]        start;
    logic               placement_clk;
    logic               start_clk;

    clock_gate u_gate_placement (
      .clk_in(clk),
      .enable(taken && in_beam == 2'(b)),
      .test_enable(scan_en),
      .force_on(1'b0),
      .clk_out(placement_clk)
    );

    always_ff @(posedge placement_clk) begin
      previous <= in_data[63:8];
      offset <= next_offset;
    end

    clock_gate u_gate_start (
      .clk_in(clk),
      .enable(start_accepted && in_beam == 2'(b)),
      .test_enable(scan_en),
      .force_on(rst),
      .clk_out(start_clk)
    );

    always_ff @(posedge start_clk) begin
      if (rst) begin
        start <= '0;
      end else begin
        start <= start_position;
      end
    end

    assign previous_word[b] = previous;
    assign word_offset[b] = offset;
    assign window_start[b] = start;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < BEAMS; b++) begin
        window_state[b] <= WINDOW_EMPTY;
      end
      window_complete <= '0;
      burst_skipped <= '0;
    end else begin
      window_complete <= '0;
      burst_skipped <= '0;
      if (start_accepted) begin
        window_state[in_beam] <= WINDOW_FILLING;
      end
      if (start_skipped) begin
        burst_skipped[in_beam] <= 1'b1;
        if (beam_state == WINDOW_FILLING) begin
          window_state[in_beam] <= WINDOW_EMPTY;
        end
      end
      if (store && last_word) begin
        window_state[in_beam] <= WINDOW_COMPLETE;
        window_complete[in_beam] <= 1'b1;
      end
    end
  end

  // bank write queue
  logic [1:0]  entry_bank [QUEUE_DEPTH];
  logic [7:0]  entry_address [QUEUE_DEPTH];
  logic [63:0] entry_data [QUEUE_DEPTH];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  count;
  logic [2:0]  next_count;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic [1:0]  bank;
    logic [7:0]  address;
    logic [63:0] data;
    logic        entry_clk;

    clock_gate u_gate_entry (
      .clk_in(clk),
      .enable(store && tail == 2'(i)),
      .test_enable(scan_en),
      .force_on(1'b0),
      .clk_out(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      bank <= word_index[1:0];
      address <= {in_beam, word_index[7:2]};
      data <= aligned;
    end

    assign entry_bank[i] = bank;
    assign entry_address[i] = address;
    assign entry_data[i] = data;
  end

  assign next_count = count + 3'(store) - 3'(queue_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      tready_q <= 1'b1;
    end else begin
      if (store) begin
        tail <= tail + 2'd1;
      end
      if (queue_pop) begin
        head <= head + 2'd1;
      end
      count <= next_count;
      tready_q <= next_count + 3'(accept | hold) < 3'(QUEUE_DEPTH) && !(store && last_word);
    end
  end

  for (genvar b = 0; b < BEAMS; b++) begin : g_ready
    assign window_ready[b] = window_state[b] == WINDOW_COMPLETE;
  end

  assign queue_valid = count != 3'd0;
  assign queue_bank = entry_bank[head];
  assign queue_address = entry_address[head];
  assign queue_data = entry_data[head];

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!queue_pop || queue_valid);
      assert (!store || count < 3'(QUEUE_DEPTH) || queue_pop);
    end
  end

endmodule
