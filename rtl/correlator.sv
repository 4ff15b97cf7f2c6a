module correlator
  import correlator_pkg::*;
#(
  parameter int LAGS = `CORRELATOR_LAGS
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [63:0] s_axis_tdata,
  input  logic [2:0]  s_axis_tuser,

  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_strobe,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_strobe,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  if (LAGS != 16 && LAGS != 12) begin : g_lags_check
    lags_must_be_12_or_16 u_unsupported_lags ();
  end

  // scan chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic rst;
  logic ring_rst;

  reset_sync u_core_reset (
    .clk(clk),
    .reset_n(rst_n),
    .rst(rst)
  );

  reset_sync u_ring_reset (
    .clk(ring_clk),
    .reset_n(ring_rst_n),
    .rst(ring_rst)
  );

  // ring crossing
  logic        ring_request;
  logic [1:0]  ring_op;
  logic [7:0]  ring_address;
  logic [31:0] ring_write_data;
  logic        ring_ack;
  logic [1:0]  ring_status;
  logic [31:0] ring_read_data;

  ring_node u_ring_node (
    .clk(ring_clk),
    .rst(ring_rst),
    .ring_in_data(ring_in_data),
    .ring_in_strobe(ring_in_strobe),
    .ring_out_data(ring_out_data),
    .ring_out_strobe(ring_out_strobe),
    .core_reset(rst),
    .request(ring_request),
    .request_op(ring_op),
    .request_address(ring_address),
    .request_data(ring_write_data),
    .ack(ring_ack),
    .ack_status(ring_status),
    .ack_data(ring_read_data)
  );

  // configuration and status
  logic [BEAMS-1:0]         track_enable;
  logic [1:0]               search_beam;
  logic [2:0]               search_first_slot;
  logic [1:0]               search_replica_count;
  logic [7:0]               search_passes;
  logic                     search_start;
  logic                     search_queued;
  logic                     search_waiting;
  logic                     search_accepted;
  logic [31:0]              search_accept_cycle;
  logic [15:0]              gain_p;
  logic [15:0]              gain_f;
  logic [15:0]              gain_d;
  logic                     beam_write_valid;
  logic [1:0]               beam_write_beam;
  logic [1:0]               beam_write_field;
  logic [31:0]              beam_write_data;
  logic [BEAMS-1:0][31:0]   beam_delay;
  logic [BEAMS-1:0][31:0]   beam_rate;
  logic [BEAMS-1:0][31:0]   beam_freq;
  logic [BEAMS-1:0][31:0]   beam_phase;
  logic [BEAMS-1:0][2:0]    beam_slot;
  logic [2:0]               spare_slot;
  logic                     replica_pending;
  logic [7:0]               replica_address;
  logic [31:0]              replica_data;
  logic                     replica_written;
  logic                     commit_request;
  logic [1:0]               commit_beam;
  logic                     commit_waiting;
  logic [CELLS-1:0]         cell_enable;
  logic [CELLS-1:0][1:0]    cell_beam;
  logic [CELLS-1:0][2:0]    cell_slot;
  logic [CELLS-1:0][19:0]   cell_delay;
  logic [CELLS-1:0]         cell_follow;
  logic [CELLS-1:0]         cell_write;
  logic [CELLS-1:0]         cell_out_of_window;
  logic [BEAMS-1:0]         window_ready;
  logic [BEAMS-1:0]         beam_locked;
  logic [31:0]              cycle_count;

  register_file #(
    .LAGS(LAGS)
  ) u_register_file (
    .clk(clk),
    .rst(rst),
    .ring_request(ring_request),
    .ring_op(ring_op),
    .ring_address(ring_address),
    .ring_write_data(ring_write_data),
    .ring_ack(ring_ack),
    .ring_status(ring_status),
    .ring_read_data(ring_read_data),
    .track_enable(track_enable),
    .search_beam(search_beam),
    .search_first_slot(search_first_slot),
    .search_replica_count(search_replica_count),
    .search_passes(search_passes),
    .search_start(search_start),
    .search_queued(search_queued),
    .search_waiting(search_waiting),
    .gain_p(gain_p),
    .gain_f(gain_f),
    .gain_d(gain_d),
    .beam_write_valid(beam_write_valid),
    .beam_write_beam(beam_write_beam),
    .beam_write_field(beam_write_field),
    .beam_write_data(beam_write_data),
    .beam_delay(beam_delay),
    .beam_rate(beam_rate),
    .beam_freq(beam_freq),
    .beam_phase(beam_phase),
    .beam_slot(beam_slot),
    .spare_slot(spare_slot),
    .replica_pending(replica_pending),
    .replica_address(replica_address),
    .replica_data(replica_data),
    .replica_written(replica_written),
    .commit_request(commit_request),
    .commit_beam(commit_beam),
    .commit_waiting(commit_waiting),
    .cell_enable(cell_enable),
    .cell_beam(cell_beam),
    .cell_slot(cell_slot),
    .cell_delay(cell_delay),
    .cell_follow(cell_follow),
    .cell_write(cell_write),
    .cell_out_of_window(cell_out_of_window),
    .window_ready(window_ready),
    .beam_locked(beam_locked),
    .cycle_count(cycle_count),
    .scan_en(scan_en)
  );

  // pass scheduling
  window_state_t [BEAMS-1:0] window_state;
  logic [BEAMS-1:0][19:0]    window_start;
  logic [BEAMS-1:0]          window_complete;
  logic [BEAMS-1:0]          burst_skipped;
  logic [BEAMS-1:0][19:0]    next_window_start;
  logic                      pass_start;
  pass_desc_t                pass_desc;
  logic                      pass_reads_done;
  logic [1:0]                pass_reads_done_beam;
  logic [BEAMS-1:0]          epl_full;
  logic                      word_sent;
  logic                      peak_list_done;

  scheduler #(
    .LAGS(LAGS)
  ) u_scheduler (
    .clk(clk),
    .rst(rst),
    .cycle_count(cycle_count),
    .window_complete(window_complete),
    .window_state(window_state),
    .window_start(window_start),
    .pass_reads_done(pass_reads_done),
    .pass_reads_done_beam(pass_reads_done_beam),
    .pass_start(pass_start),
    .pass_desc(pass_desc),
    .beam_locked(beam_locked),
    .track_enable(track_enable),
    .epl_full(epl_full),
    .cell_enable(cell_enable),
    .cell_beam(cell_beam),
    .cell_slot(cell_slot),
    .cell_delay(cell_delay),
    .cell_follow(cell_follow),
    .cell_write(cell_write),
    .cell_out_of_window(cell_out_of_window),
    .search_start(search_start),
    .search_beam(search_beam),
    .search_first_slot(search_first_slot),
    .search_replica_count(search_replica_count),
    .search_passes(search_passes),
    .search_accepted(search_accepted),
    .search_accept_cycle(search_accept_cycle),
    .search_waiting(search_waiting),
    .search_queued(search_queued),
    .commit_request(commit_request),
    .commit_beam(commit_beam),
    .replica_pending(replica_pending),
    .commit_waiting(commit_waiting),
    .beam_slot(beam_slot),
    .spare_slot(spare_slot),
    .word_sent(word_sent),
    .peak_list_done(peak_list_done),
    .scan_en(scan_en)
  );

  // capture
  logic                      window_valid;
  logic [4:0]                window_cycle;
  logic [LAGS/2+14:0][9:0]   window_low;
  logic [LAGS/2+14:0][9:0]   window_high;
  logic [31:0]               chips_low;
  logic [31:0]               chips_high;
  pass_desc_t                window_desc;

  capture #(
    .LAGS(LAGS)
  ) u_capture (
    .clk(clk),
    .rst(rst),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .next_window_start(next_window_start),
    .beam_locked(beam_locked),
    .window_state(window_state),
    .window_ready(window_ready),
    .window_start(window_start),
    .window_complete(window_complete),
    .burst_skipped(burst_skipped),
    .pass_start(pass_start),
    .pass_desc(pass_desc),
    .pass_reads_done(pass_reads_done),
    .pass_reads_done_beam(pass_reads_done_beam),
    .replica_valid(replica_pending),
    .replica_address(replica_address),
    .replica_data(replica_data),
    .replica_written(replica_written),
    .window_valid(window_valid),
    .window_cycle(window_cycle),
    .window_low(window_low),
    .window_high(window_high),
    .chips_low(chips_low),
    .chips_high(chips_high),
    .window_desc(window_desc),
    .scan_en(scan_en)
  );

  // lag array
  logic                  lag_clk;
  logic                  lag_active;
  logic                  sum_valid;
  logic [2:0]            sum_sub;
  pass_desc_t            sum_desc;
  logic [LAGS-1:0][23:0] sums;

  clock_gate u_gate_lag_array (
    .clk_in(clk),
    .enable(window_valid | lag_active),
    .test_enable(scan_en),
    .force_on(rst),
    .clk_out(lag_clk)
  );

  lag_array #(
    .LAGS(LAGS)
  ) u_lag_array (
    .clk(lag_clk),
    .rst(rst),
    .window_valid(window_valid),
    .window_cycle(window_cycle),
    .window_low(window_low),
    .window_high(window_high),
    .chips_low(chips_low),
    .chips_high(chips_high),
    .window_desc(window_desc),
    .sum_valid(sum_valid),
    .sum_sub(sum_sub),
    .sum_desc(sum_desc),
    .sums(sums),
    .active(lag_active),
    .free_clk(clk),
    .scan_en(scan_en)
  );

  // corner turn
  logic             ft_valid;
  logic             ft_first;
  logic [1:0]       ft_pair;
  logic [2:0]       ft_sub;
  logic [3:0]       ft_lane_valid;
  logic [3:0][23:0] ft_lane;
  pass_desc_t       ft_desc;

  corner_turn #(
    .LAGS(LAGS)
  ) u_corner_turn (
    .clk(clk),
    .rst(rst),
    .sum_valid(sum_valid),
    .sum_sub(sum_sub),
    .sum_desc(sum_desc),
    .sums(sums),
    .ft_valid(ft_valid),
    .ft_first(ft_first),
    .ft_pair(ft_pair),
    .ft_sub(ft_sub),
    .ft_lane_valid(ft_lane_valid),
    .ft_lane(ft_lane),
    .ft_desc(ft_desc),
    .scan_en(scan_en)
  );

  // doppler fft
  logic             fft_clk;
  logic             fft_active;
  logic             fo_valid;
  logic [2:0]       fo_bin;
  logic [1:0]       fo_pair;
  logic [3:0]       fo_lane_valid;
  logic [3:0][29:0] fo_lane;
  logic             fo_last;
  pass_desc_t       fo_desc;

  clock_gate u_gate_doppler_fft (
    .clk_in(clk),
    .enable(ft_valid | fft_active),
    .test_enable(scan_en),
    .force_on(rst),
    .clk_out(fft_clk)
  );

  doppler_fft u_doppler_fft (
    .clk(fft_clk),
    .rst(rst),
    .ft_valid(ft_valid),
    .ft_first(ft_first),
    .ft_pair(ft_pair),
    .ft_sub(ft_sub),
    .ft_lane_valid(ft_lane_valid),
    .ft_lane(ft_lane),
    .ft_desc(ft_desc),
    .fo_valid(fo_valid),
    .fo_bin(fo_bin),
    .fo_pair(fo_pair),
    .fo_lane_valid(fo_lane_valid),
    .fo_lane(fo_lane),
    .fo_last(fo_last),
    .fo_desc(fo_desc),
    .active(fft_active),
    .free_clk(clk),
    .scan_en(scan_en)
  );

  // detector
  logic        detector_clk;
  logic        detector_active;
  logic        epl_valid;
  logic [1:0]  epl_beam;
  logic [29:0] epl_early;
  logic [29:0] epl_prompt;
  logic [29:0] epl_late;
  logic        detector_rec_valid;
  logic        detector_rec_ready;
  logic [63:0] detector_rec_data;
  logic        detector_rec_last;

  clock_gate u_gate_detector (
    .clk_in(clk),
    .enable(fo_valid | search_accepted | detector_active),
    .test_enable(scan_en),
    .force_on(rst),
    .clk_out(detector_clk)
  );

  detector u_detector (
    .clk(detector_clk),
    .rst(rst),
    .fo_valid(fo_valid),
    .fo_bin(fo_bin),
    .fo_pair(fo_pair),
    .fo_lane_valid(fo_lane_valid),
    .fo_lane(fo_lane),
    .fo_last(fo_last),
    .fo_desc(fo_desc),
    .cycle_count(cycle_count),
    .search_accepted(search_accepted),
    .search_accept_cycle(search_accept_cycle),
    .epl_valid(epl_valid),
    .epl_beam(epl_beam),
    .epl_early(epl_early),
    .epl_prompt(epl_prompt),
    .epl_late(epl_late),
    .rec_valid(detector_rec_valid),
    .rec_ready(detector_rec_ready),
    .rec_data(detector_rec_data),
    .rec_last(detector_rec_last),
    .active(detector_active),
    .free_clk(clk),
    .scan_en(scan_en)
  );

  // tracker
  logic        tracker_clk;
  logic        tracker_active;
  logic        tracker_rec_valid;
  logic        tracker_rec_ready;
  logic [63:0] tracker_rec_data;
  logic        tracker_rec_last;

  clock_gate u_gate_tracker (
    .clk_in(clk),
    .enable(tracker_active | epl_valid | beam_write_valid | (|burst_skipped) | (|window_complete)),
    .test_enable(scan_en),
    .force_on(rst),
    .clk_out(tracker_clk)
  );

  tracker u_tracker (
    .clk(tracker_clk),
    .rst(rst),
    .active(tracker_active),
    .cycle_count(cycle_count),
    .window_complete(window_complete),
    .track_enable(track_enable),
    .burst_skipped(burst_skipped),
    .epl_valid(epl_valid),
    .epl_beam(epl_beam),
    .epl_early(epl_early),
    .epl_prompt(epl_prompt),
    .epl_late(epl_late),
    .epl_full(epl_full),
    .gain_p(gain_p),
    .gain_f(gain_f),
    .gain_d(gain_d),
    .beam_write_valid(beam_write_valid),
    .beam_write_beam(beam_write_beam),
    .beam_write_field(beam_write_field),
    .beam_write_data(beam_write_data),
    .beam_delay(beam_delay),
    .beam_rate(beam_rate),
    .beam_freq(beam_freq),
    .beam_phase(beam_phase),
    .next_window_start(next_window_start),
    .rec_valid(tracker_rec_valid),
    .rec_ready(tracker_rec_ready),
    .rec_data(tracker_rec_data),
    .rec_last(tracker_rec_last)
  );

  // result stream
  logic fifo_clk;
  logic fifo_write;

  clock_gate u_gate_result_fifo (
    .clk_in(clk),
    .enable(fifo_write),
    .test_enable(scan_en),
    .force_on(rst),
    .clk_out(fifo_clk)
  );

  result_stream u_result_stream (
    .clk(clk),
    .rst(rst),
    .fifo_clk(fifo_clk),
    .fifo_write(fifo_write),
    .detector_rec_valid(detector_rec_valid),
    .detector_rec_ready(detector_rec_ready),
    .detector_rec_data(detector_rec_data),
    .detector_rec_last(detector_rec_last),
    .tracker_rec_valid(tracker_rec_valid),
    .tracker_rec_ready(tracker_rec_ready),
    .tracker_rec_data(tracker_rec_data),
    .tracker_rec_last(tracker_rec_last),
    .burst_skipped(burst_skipped),
    .word_sent(word_sent),
    .peak_list_done(peak_list_done),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .scan_en(scan_en)
  );

endmodule
