module capture
  import correlator_pkg::*;
#(
  parameter int LAGS = 16
) (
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

  input  logic                          pass_start,
  input  pass_desc_t                    pass_desc,
  output logic                          pass_reads_done,
  output logic [1:0]                    pass_reads_done_beam,

  input  logic                          replica_valid,
  input  logic [7:0]                    replica_address,
  input  logic [31:0]                   replica_data,
  output logic                          replica_written,

  output logic                          window_valid,
  output logic [4:0]                    window_cycle,
  output logic [LAGS/2+14:0][9:0]       window_low,
  output logic [LAGS/2+14:0][9:0]       window_high,
  output logic [31:0]                   chips_low,
  output logic [31:0]                   chips_high,
  output pass_desc_t                    window_desc,

  input  logic                          scan_en
);

  logic              queue_valid;
  logic [1:0]        queue_bank;
  logic [7:0]        queue_address;
  logic [63:0]       queue_data;
  logic              queue_pop;
  logic [3:0]        bank_read;
  logic [3:0][7:0]   bank_read_address;
  logic [3:0][63:0]  bank_read_data;

  capture_write u_write (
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
    .queue_valid(queue_valid),
    .queue_bank(queue_bank),
    .queue_address(queue_address),
    .queue_data(queue_data),
    .queue_pop(queue_pop),
    .scan_en(scan_en)
  );

  capture_read #(
    .LAGS(LAGS)
  ) u_read (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .pass_start(pass_start),
    .pass_desc(pass_desc),
    .pass_reads_done(pass_reads_done),
    .pass_reads_done_beam(pass_reads_done_beam),
    .replica_valid(replica_valid),
    .replica_address(replica_address),
    .replica_data(replica_data),
    .replica_written(replica_written),
    .bank_read(bank_read),
    .bank_read_address(bank_read_address),
    .bank_read_data(bank_read_data),
    .window_valid(window_valid),
    .window_cycle(window_cycle),
    .window_low(window_low),
    .window_high(window_high),
    .chips_low(chips_low),
    .chips_high(chips_high),
    .window_desc(window_desc)
  );

  // a queued word goes to its bank when no pass read holds that bank
  assign queue_pop = queue_valid & ~bank_read[queue_bank];

  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0][7:0]  bank_address;
  logic [1:0][63:0] side_write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_enable <= '0;
      bank_write <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        bank_enable[q] <= bank_read[q] | (queue_pop & queue_bank == 2'(q));
        bank_write[q] <= ~bank_read[q] & queue_pop & queue_bank == 2'(q);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      bank_address[q] <= bank_read[q] ? bank_read_address[q] : queue_address;
    end
  end

  // write data is held once per bank column (banks 0 and 1, banks 2 and 3)
  for (genvar side = 0; side < 2; side++) begin : g_side
    logic [63:0] data;
    logic        side_clk;

    clock_gate u_gate_side (
      .clk_in(clk),
      .enable(queue_pop && queue_bank[1] == 1'(side)),
      .test_enable(scan_en),
      .force_on(1'b0),
      .clk_out(side_clk)
    );

    always_ff @(posedge side_clk) begin
      data <= queue_data;
    end

    assign side_write_data[side] = data;
  end

  for (genvar q = 0; q < 4; q++) begin : g_bank
    capture_bank u_bank (
      .clk(clk),
      .scan_en(scan_en),
      .enable(bank_enable[q]),
      .write(bank_write[q]),
      .address(bank_address[q]),
      .write_data(side_write_data[q / 2]),
      .read_data(bank_read_data[q])
    );
  end

  // a write never takes a bank from a pass read
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(queue_pop && bank_read[queue_bank]));
    end
  end

endmodule
