module reset_check_tb;

  localparam realtime CLOCK_PERIOD = 1ns;
  localparam realtime RING_CLOCK_PERIOD = 10ns;
  localparam realtime CORE_RESET_END = 60ns;
  localparam realtime RING_RESET_END = 120ns;
  localparam realtime RUN_END = 400ns;
  // Checks start six cycles into each reset, once the two synchronizer
  // stages and the registers behind them have taken it.
  localparam int SETTLE_CYCLES = 6;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic s_axis_tready;
  logic m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic [7:0] ring_out_data;
  logic ring_out_strobe;
  logic [7:0] scan_out;

  always #(CLOCK_PERIOD / 2) clk = !clk;
  always #(RING_CLOCK_PERIOD / 2) ring_clk = !ring_clk;

  initial begin
    #(CORE_RESET_END) rst_n = 1'b1;
  end

  initial begin
    #(RING_RESET_END) ring_rst_n = 1'b1;
  end

  // Data inputs stay unknown while their valid or strobe is low, so no
  // control output may depend on them.
  correlator dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(64'bx),
    .s_axis_tuser(3'bx),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b0),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(8'bx),
    .ring_in_strobe(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_strobe(ring_out_strobe),
    .scan_en(1'b0),
    .scan_in(8'bx),
    .scan_out(scan_out)
  );

  // control outputs
  localparam int OUTPUTS = 6;
  localparam string NAMES [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "scan_out[6:0]",
                                        "ring_out_strobe", "scan_out[7]"};
  int samples [OUTPUTS] = '{default: 0};
  int faults [OUTPUTS] = '{default: 0};
  realtime first_fault [OUTPUTS];
  string first_reason [OUTPUTS];
  bit [1:0] finished = '0;

  function automatic void sample(int index, logic value, bit low_expected);
    samples[index]++;
    if ($isunknown(value) || (low_expected && value)) begin
      if (faults[index] == 0) begin
        first_fault[index] = $realtime;
        first_reason[index] = $isunknown(value) ? "unknown" : "high";
      end
      faults[index]++;
    end
  endfunction

  initial begin
    repeat (SETTLE_CYCLES) @(negedge clk);
    while ($realtime < RUN_END) begin
      sample(0, s_axis_tready, !rst_n);
      sample(1, m_axis_tvalid, 1'b1);
      sample(2, m_axis_tlast, 1'b0);
      sample(3, ^scan_out[6:0], 1'b0);
      @(negedge clk);
    end
    finished[0] = 1'b1;
  end

  initial begin
    repeat (SETTLE_CYCLES) @(negedge ring_clk);
    while ($realtime < RUN_END) begin
      sample(4, ring_out_strobe, 1'b1);
      sample(5, scan_out[7], 1'b0);
      @(negedge ring_clk);
    end
    finished[1] = 1'b1;
  end

  // results
  initial begin
    int failed;

    wait (&finished);
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (faults[index] == 0) begin
        $display("reset check: %s pass (%0d samples)", NAMES[index], samples[index]);
      end else begin
        $display("reset check: %s FAIL, %s in %0d of %0d samples, first at %0.1f ns", NAMES[index],
                 first_reason[index], faults[index], samples[index], first_fault[index] / 1ns);
        failed++;
      end
    end
    if (failed != 0) begin
      $display("RESET FAIL: %0d of %0d control outputs", failed, OUTPUTS);
      $fatal(1, "reset check failed");
    end
    $display("RESET PASS: %0d control outputs", OUTPUTS);
    $finish;
  end

endmodule
