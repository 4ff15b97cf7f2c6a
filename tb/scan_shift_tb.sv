module scan_shift_tb;
  import scan_chains::*;

  localparam realtime CLOCK_PERIOD = 10ns;
  localparam realtime RING_CLOCK_OFFSET = 3ns;
  localparam int PATTERN_BITS = LONGEST + 256;
  localparam int REPORTED_ERRORS = 4;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [63:0] m_axis_tdata;
  logic [7:0] ring_out_data;
  logic s_axis_tready;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic ring_out_strobe;

  // shift mode: both clocks at 100 MHz, functional inputs idle
  always #(CLOCK_PERIOD / 2) clk = !clk;

  initial begin
    #(RING_CLOCK_OFFSET);
    forever #(CLOCK_PERIOD / 2) ring_clk = !ring_clk;
  end

  correlator dut (
    .clk(clk),
    .rst_n(1'b1),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(64'd0),
    .s_axis_tuser(3'd0),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_in_data(8'd0),
    .ring_in_strobe(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_strobe(ring_out_strobe),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // one shift process per chain, on its own clock
  // The pattern is a 31-bit LFSR sequence with a different start for each
  // chain, so a chain that is one flop short or long cannot match it.
  bit [CHAINS-1:0] finished = '0;
  int errors [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    logic chain_clock;
    assign chain_clock = ON_RING_CLOCK[chain] ? ring_clk : clk;

    initial begin
      bit pattern [PATTERN_BITS];
      bit [30:0] lfsr;
      logic expected;

      lfsr = 31'h2545F491 ^ (31'(chain + 1) * 31'h01357BD9);
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        pattern[bit_index] = lfsr[0];
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
      end

      errors[chain] = 0;
      for (int cycle = 0; cycle < PATTERN_BITS + LENGTH[chain]; cycle++) begin
        @(negedge chain_clock);
        if (cycle >= LENGTH[chain]) begin
          expected = pattern[cycle - LENGTH[chain]] ^ INVERTS[chain];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < REPORTED_ERRORS) begin
              $display("scan shift: chain %0d, shift cycle %0d: scan_out is %b, %b expected (bit %0d of the pattern)",
                       chain, cycle, scan_out[chain], expected, cycle - LENGTH[chain]);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = (cycle < PATTERN_BITS) ? pattern[cycle] : 1'b0;
      end
      finished[chain] = 1'b1;
    end
  end

  // results
  initial begin
    int failed;

    wait (&finished);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d on %s, %0d flops, %0d bits, output %s: %s (%0d errors)",
               chain, ON_RING_CLOCK[chain] ? "ring_clk" : "clk", LENGTH[chain], PATTERN_BITS,
               INVERTS[chain] ? "inverted" : "true", errors[chain] == 0 ? "pass" : "FAIL", errors[chain]);
      if (errors[chain] != 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

  initial begin
    #((2 * LONGEST + PATTERN_BITS + 16) * CLOCK_PERIOD);
    $display("SCAN FAIL: the shift did not finish");
    $fatal(1, "scan shift timed out");
  end

endmodule
