module scheduler
  import correlator_pkg::*;
#(
  parameter int LAGS = `CORRELATOR_LAGS
) (
  input  logic clk,
  input  logic rst,

  output logic [31:0] cycle_count,

  input  logic [BEAMS-1:0] window_complete,
  input  window_state_t [BEAMS-1:0] window_state,
  input  logic [BEAMS-1:0][19:0] window_start,
  input  logic pass_reads_done,
  input  logic [1:0] pass_reads_done_beam,

  output logic pass_start,
  output pass_desc_t pass_desc,
  output logic [BEAMS-1:0] beam_locked,

  input  logic [BEAMS-1:0] track_enable,
  input  logic [BEAMS-1:0] epl_full,

  input  logic [CELLS-1:0] cell_enable,
  input  logic [CELLS-1:0][1:0] cell_beam,
  input  logic [CELLS-1:0][2:0] cell_slot,
  input  logic [CELLS-1:0][19:0] cell_delay,
  input  logic [CELLS-1:0] cell_follow,
  input  logic [CELLS-1:0] cell_write,
  output logic [CELLS-1:0] cell_out_of_window,

  input  logic search_start,
  input  logic [1:0] search_beam,
  input  logic [2:0] search_first_slot,
  input  logic [1:0] search_replica_count,
  input  logic [7:0] search_passes,
  output logic search_accepted,
  output logic [31:0] search_accept_cycle,
  output logic search_waiting,
  output logic search_queued,

  input  logic commit_request,
  input  logic [1:0] commit_beam,
  input  logic replica_pending,
  output logic commit_waiting,
  output logic [BEAMS-1:0][2:0] beam_slot,
  output logic [2:0] spare_slot,

  input  logic word_sent,
  input  logic peak_list_done,

  input  logic scan_en
);

  localparam int CONFIRM_PASSES = (LAGS == 12) ? 6 : 5;
  localparam int TRACK_WORDS = 9;
  localparam int CONFIRM_WORDS = 2;
  localparam int SEARCH_WORDS = 2;
  localparam int SEARCH_LAST_WORDS = 11;
  localparam int READING_DEPTH = 4;

  // cycle counter
  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
    end
  end

  // cell setup view
  // the cell registers, the write pulse and the offset d go through the same
  // two stages, so a window completion sees one consistent setup. A cell in
  // follow mode takes d = D, so its rows move with the window.
  logic [CELLS-1:0] cell_enable_a;
  logic [CELLS-1:0][1:0] cell_beam_a;
  logic [CELLS-1:0][2:0] cell_slot_a;
  logic [CELLS-1:0] cell_write_a;
  logic [CELLS-1:0][10:0] offset_low_a;
  logic [CELLS-1:0] offset_borrow_a;
  logic [CELLS-1:0][8:0] delay_high_a;
  logic [CELLS-1:0][8:0] start_high_a;

  logic [CELLS-1:0] cell_enable_b;
  logic [CELLS-1:0][1:0] cell_beam_b;
  logic [CELLS-1:0][2:0] cell_slot_b;
  logic [CELLS-1:0] cell_write_b;
  logic [CELLS-1:0] cell_in_window_b;
  logic [CELLS-1:0][7:0] cell_base_b;
  logic [CELLS-1:0][2:0] cell_fine_b;

  always_ff @(posedge clk) begin
    for (int n = 0; n < CELLS; n++) begin
      logic [19:0] start;
      logic [11:0] low;
      start = cell_follow[n] ? 20'd0 : window_start[cell_beam[n]];
      low = {1'b0, cell_delay[n][10:0]} - {1'b0, start[10:0]};
      cell_beam_a[n] <= cell_beam[n];
      cell_slot_a[n] <= cell_slot[n];
      offset_low_a[n] <= low[10:0];
      offset_borrow_a[n] <= low[11];
      delay_high_a[n] <= cell_delay[n][19:11];
      start_high_a[n] <= start[19:11];
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < CELLS; n++) begin
      logic [9:0] high;
      high = {1'b0, delay_high_a[n]} - {1'b0, start_high_a[n]} - {9'd0, offset_borrow_a[n]};
      cell_beam_b[n] <= cell_beam_a[n];
      cell_slot_b[n] <= cell_slot_a[n];
      cell_in_window_b[n] <= (high == 10'd0) && (offset_low_a[n][10:3] <= 8'(CONFIRM_BASE_MAX / 8));
      cell_base_b[n] <= offset_low_a[n][10:3];
      cell_fine_b[n] <= offset_low_a[n][2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cell_enable_a <= '0;
      cell_enable_b <= '0;
      cell_write_a <= '0;
      cell_write_b <= '0;
    end else begin
      cell_enable_a <= cell_enable;
      cell_enable_b <= cell_enable_a;
      cell_write_a <= cell_write;
      cell_write_b <= cell_write_a;
    end
  end

  // pass choice
  logic [4:0] gap;
  logic [5:0] credit;
  logic start_now;
  logic [5:0] start_words;
  pass_desc_t start_desc;

  logic [BEAMS-1:0] track_pending;
  logic [CELLS-1:0] confirm_pending;
  logic [CELLS-1:0][1:0] confirm_beam;
  logic [CELLS-1:0][2:0] confirm_slot;
  logic [CELLS-1:0][10:0] confirm_base;
  logic [CELLS-1:0][7:0] confirm_row_offset;
  logic [CELLS-1:0] confirm_fresh;
  logic [CELLS-1:0] cell_fresh;
  logic [CELLS-1:0][2:0] confirm_left;

  typedef enum logic [1:0] {
    SEARCH_IDLE,
    SEARCH_WAITING,
    SEARCH_RUNNING,
    SEARCH_DRAIN
  } search_state_t;

  search_state_t search_state;
  logic [1:0] search_beam_q;
  logic [2:0] search_slot_q;
  logic [1:0] search_last_replica;
  logic [7:0] search_last_pass;
  logic [1:0] search_replica;
  logic [7:0] search_pass;
  logic [11:0] search_lag_base;
  logic search_final;

  logic commit_pending;
  logic [1:0] commit_beam_q;
  logic commit_swap;
  logic pass_running;
  logic [BEAMS-1:0][2:0] slot_after_swap;

  logic track_chosen;
  logic [1:0] track_beam;
  logic confirm_chosen;
  logic confirm_cell;

  assign search_final = (search_replica == search_last_replica) && (search_pass == search_last_pass);

  always_comb begin
    track_chosen = 1'b0;
    track_beam = 2'd0;
    for (int b = BEAMS - 1; b >= 0; b--) begin
      if (track_pending[b] && !epl_full[b]) begin
        track_chosen = 1'b1;
        track_beam = 2'(b);
      end
    end
    confirm_chosen = |confirm_pending;
    confirm_cell = !confirm_pending[0];
  end

  // the commit swaps in a cycle that chooses a pass or has none running,
  // and a pass chosen in that cycle already uses the new pointers
  always_comb begin
    commit_swap = commit_pending && !replica_pending && (start_now || !pass_running);
    slot_after_swap = beam_slot;
    if (commit_swap) begin
      slot_after_swap[commit_beam_q] = spare_slot;
    end
  end

  always_comb begin
    if (track_chosen) begin
      start_words = 6'(TRACK_WORDS);
    end else if (confirm_chosen) begin
      start_words = 6'(CONFIRM_WORDS);
    end else if (search_final) begin
      start_words = 6'(SEARCH_LAST_WORDS);
    end else begin
      start_words = 6'(SEARCH_WORDS);
    end
  end

  // pass_desc_t is filled by position because its cell field name is a
  // reserved word that some tools reject in a member select
  logic [31:0] start_cycle;

  assign start_cycle = cycle_count + 32'd2;

  always_comb begin
    if (track_chosen) begin
      start_desc = '{PASS_TRACK, track_beam, slot_after_swap[track_beam], 11'(TRACK_LAG_BASE),
                     1'b0, 1'b0, 8'sd0, 2'd0, 1'b0, start_cycle};
    end else if (confirm_chosen) begin
      start_desc = '{PASS_CONFIRM, confirm_beam[confirm_cell], confirm_slot[confirm_cell],
                     confirm_base[confirm_cell], confirm_cell, confirm_fresh[confirm_cell],
                     confirm_row_offset[confirm_cell], 2'd0, 1'b0, start_cycle};
    end else begin
      start_desc = '{PASS_SEARCH, search_beam_q, search_slot_q + 3'(search_replica),
                     search_lag_base[10:0], 1'b0, 1'b0, 8'sd0, search_replica, search_final,
                     start_cycle};
    end
  end

  assign start_now = (gap == 5'd0)
                     && (track_chosen || confirm_chosen || (search_state == SEARCH_RUNNING))
                     && (credit >= start_words);

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_start <= 1'b0;
      gap <= '0;
    end else begin
      pass_start <= start_now;
      if (start_now) begin
        gap <= 5'(PASS_CYCLES - 1);
      end else if (gap != 5'd0) begin
        gap <= gap - 5'd1;
      end
    end
  end

  logic pass_desc_clk;

  clock_gate u_gate_pass_desc (
    .clk_in(clk),
    .enable(start_now),
    .test_enable(scan_en),
    .force_on(rst),
    .clk_out(pass_desc_clk)
  );

  always_ff @(posedge pass_desc_clk) begin
    if (rst) begin
      pass_desc <= '0;
    end else begin
      pass_desc <= start_desc;
    end
  end

  // result credit
  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= 6'(RESULT_FIFO_WORDS);
    end else begin
      credit <= credit - (start_now ? start_words : 6'd0) + {5'd0, word_sent};
    end
  end

  // tracking requests
  always_ff @(posedge clk) begin
    if (rst) begin
      track_pending <= '0;
    end else begin
      for (int b = 0; b < BEAMS; b++) begin
        if (window_complete[b] && track_enable[b]) begin
          track_pending[b] <= 1'b1;
        end else if (start_now && track_chosen && (track_beam == 2'(b))) begin
          track_pending[b] <= 1'b0;
        end
      end
    end
  end

  // confirmation requests
  // a cell whose passes of the previous window are still queued ignores the
  // new window, which can only happen after its beam field was rewritten
  logic [CELLS-1:0] confirm_queue;
  logic [CELLS-1:0] confirm_reject;
  logic [CELLS-1:0] confirm_advance;

  always_comb begin
    for (int n = 0; n < CELLS; n++) begin
      logic hit;
      hit = cell_enable_b[n] && window_complete[cell_beam_b[n]] && !confirm_pending[n];
      confirm_queue[n] = hit && cell_in_window_b[n];
      confirm_reject[n] = hit && !cell_in_window_b[n];
      confirm_advance[n] = start_now && !track_chosen && confirm_chosen && (confirm_cell == 1'(n));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      confirm_pending <= '0;
      cell_fresh <= '0;
      cell_out_of_window <= '0;
    end else begin
      for (int n = 0; n < CELLS; n++) begin
        if (confirm_queue[n]) begin
          confirm_pending[n] <= 1'b1;
        end else if (confirm_advance[n] && (confirm_left[n] == 3'd1)) begin
          confirm_pending[n] <= 1'b0;
        end

        if (confirm_queue[n]) begin
          cell_fresh[n] <= 1'b0;
        end else if (cell_write_b[n]) begin
          cell_fresh[n] <= 1'b1;
        end

        if (confirm_reject[n]) begin
          cell_out_of_window[n] <= 1'b1;
        end else if (confirm_queue[n]) begin
          cell_out_of_window[n] <= 1'b0;
        end
      end
    end
  end

  for (genvar n = 0; n < CELLS; n++) begin : g_confirm
    logic [1:0]  beam;
    logic [2:0]  slot;
    logic        fresh;
    logic [10:0] base;
    logic [7:0]  row_offset;
    logic [2:0]  left;
    logic        confirm_clk;

    clock_gate u_gate_confirm (
      .clk_in(clk),
      .enable(confirm_queue[n] || confirm_advance[n]),
      .test_enable(scan_en),
      .force_on(1'b0),
      .clk_out(confirm_clk)
    );

    always_ff @(posedge confirm_clk) begin
      if (confirm_queue[n]) begin
        beam <= cell_beam_b[n];
        slot <= cell_slot_b[n];
        fresh <= cell_fresh[n] || cell_write_b[n];
        base <= {cell_base_b[n], 3'b000};
        row_offset <= 8'd0 - {5'd0, cell_fine_b[n]};
        left <= 3'(CONFIRM_PASSES);
      end else begin
        base <= base + 11'(LAGS);
        row_offset <= row_offset + 8'(LAGS);
        left <= left - 3'd1;
      end
    end

    assign confirm_beam[n] = beam;
    assign confirm_slot[n] = slot;
    assign confirm_fresh[n] = fresh;
    assign confirm_base[n] = base;
    assign confirm_row_offset[n] = row_offset;
    assign confirm_left[n] = left;
  end

  // search
  logic search_chosen;
  logic search_queue;

  assign search_chosen = start_now && !track_chosen && !confirm_chosen;
  assign search_queue = (search_state == SEARCH_WAITING)
                        && (window_state[search_beam_q] == WINDOW_COMPLETE);

  logic search_load;

  assign search_load = search_state == SEARCH_IDLE && search_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      search_state <= SEARCH_IDLE;
      search_accepted <= 1'b0;
    end else begin
      search_accepted <= 1'b0;
      case (search_state)
        SEARCH_IDLE: begin
          if (search_start) begin
            search_state <= SEARCH_WAITING;
            search_accepted <= 1'b1;
          end
        end
        SEARCH_WAITING: begin
          if (search_queue) begin
            search_state <= SEARCH_RUNNING;
          end
        end
        SEARCH_RUNNING: begin
          if (search_chosen && search_final) begin
            search_state <= SEARCH_DRAIN;
          end
        end
        SEARCH_DRAIN: begin
          if (peak_list_done) begin
            search_state <= SEARCH_IDLE;
          end
        end
        default: begin
          search_state <= SEARCH_IDLE;
        end
      endcase
    end
  end

  logic accept_cycle_clk;

  clock_gate u_gate_accept_cycle (
    .clk_in(clk),
    .enable(search_load),
    .test_enable(scan_en),
    .force_on(rst),
    .clk_out(accept_cycle_clk)
  );

  always_ff @(posedge accept_cycle_clk) begin
    if (rst) begin
      search_accept_cycle <= '0;
    end else begin
      search_accept_cycle <= cycle_count;
    end
  end

  logic search_clk;

  clock_gate u_gate_search (
    .clk_in(clk),
    .enable(search_load || search_chosen),
    .test_enable(scan_en),
    .force_on(1'b0),
    .clk_out(search_clk)
  );

  always_ff @(posedge search_clk) begin
    if (search_load) begin
      search_beam_q <= search_beam;
      search_slot_q <= search_first_slot;
      search_last_replica <= (search_replica_count == 2'd0) ? 2'd0 : search_replica_count - 2'd1;
      search_last_pass <= (search_passes == 8'd0) ? 8'd0 : search_passes - 8'd1;
      search_replica <= '0;
      search_pass <= '0;
      search_lag_base <= '0;
    end else begin
      if (search_pass == search_last_pass) begin
        search_pass <= '0;
        search_lag_base <= '0;
        search_replica <= search_replica + 2'd1;
      end else begin
        search_pass <= search_pass + 8'd1;
        search_lag_base <= search_lag_base + 12'(LAGS);
      end
    end
  end

  assign search_waiting = search_state == SEARCH_WAITING;
  assign search_queued = (search_state == SEARCH_RUNNING) || (search_state == SEARCH_DRAIN);

  // passes between their choice and their last capture read
  logic [READING_DEPTH-1:0][1:0] reading_beam;
  logic [2:0] reading_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading_count <= '0;
    end else begin
      reading_count <= reading_count + {2'd0, start_now} - {2'd0, pass_reads_done};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < READING_DEPTH; i++) begin
      logic [2:0] slot_index;
      slot_index = reading_count - {2'd0, pass_reads_done};
      if (pass_reads_done && i < READING_DEPTH - 1) begin
        reading_beam[i] <= reading_beam[i + 1];
      end
      if (start_now && slot_index == 3'(i)) begin
        reading_beam[i] <= start_desc.beam;
      end
    end
  end

  assign pass_running = reading_count != 3'd0;

  // beam locks
  // capture tests the lock in the cycle it takes a burst start, which can be
  // the cycle of window_complete, so work queued in this cycle locks at once
  always_comb begin
    for (int b = 0; b < BEAMS; b++) begin
      beam_locked[b] = track_pending[b] || (window_complete[b] && track_enable[b]);
      for (int n = 0; n < CELLS; n++) begin
        if ((confirm_pending[n] && confirm_beam[n] == 2'(b))
            || (confirm_queue[n] && cell_beam_b[n] == 2'(b))) begin
          beam_locked[b] = 1'b1;
        end
      end
      if ((search_queue || search_state == SEARCH_RUNNING) && search_beam_q == 2'(b)) begin
        beam_locked[b] = 1'b1;
      end
      for (int i = 0; i < READING_DEPTH; i++) begin
        if (3'(i) < reading_count && reading_beam[i] == 2'(b)) begin
          beam_locked[b] = 1'b1;
        end
      end
    end
  end

  // replica slot commit
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_pending <= 1'b0;
      commit_beam_q <= '0;
      for (int b = 0; b < BEAMS; b++) begin
        beam_slot[b] <= 3'(3 + b);
      end
      spare_slot <= 3'd7;
    end else begin
      if (commit_request && !commit_pending) begin
        commit_pending <= 1'b1;
        commit_beam_q <= commit_beam;
      end else if (commit_swap) begin
        commit_pending <= 1'b0;
        beam_slot[commit_beam_q] <= spare_slot;
        spare_slot <= beam_slot[commit_beam_q];
      end
    end
  end

  assign commit_waiting = commit_pending;

  // hazards
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    credit <= 6'(RESULT_FIFO_WORDS));
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(word_sent && credit == 6'(RESULT_FIFO_WORDS)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(pass_reads_done && reading_count == 3'd0));
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(pass_reads_done && reading_beam[0] != pass_reads_done_beam));
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    reading_count <= 3'(READING_DEPTH));
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(search_start && search_state != SEARCH_IDLE));
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(peak_list_done && search_state != SEARCH_DRAIN));
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(commit_request && commit_pending));

endmodule
