module power_on_tb;

  localparam realtime CLOCK_PERIOD = 100ns;
  localparam realtime RING_CLOCK_PERIOD = 10ns;
  localparam realtime CORE_RESET_END = 340ns;
  localparam realtime RING_RESET_END = 340ns;
  localparam realtime RUN_END = 4000ns;
  // Checks start this many cycles of each clock after its reset is released,
  // once the synchronizers and the registers behind them have taken it.
  localparam int SETTLE_CYCLES = 6;
  localparam int LISTED_FAULTS = 40;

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

  // flops and clock gates of the netlist
  // Registers without a reset branch in the RTL are left out of the list,
  // because they load data (request_data, sample pipelines, FIFO entries) and
  // the data inputs stay unknown here. So are registers whose reset branch
  // clears only some members of a struct (a pipeline's valid bits), as their
  // bits cannot be told apart in the netlist.
  `include "power_on_registers.svh"

  // reset lengths
  realtime core_reset_end = CORE_RESET_END;
  realtime ring_reset_end = RING_RESET_END;
  realtime run_end = RUN_END;
  realtime check_start;
  string change_flop = "";

  // items
  typedef enum int {
    START,
    CHANGE_FLOP,
    REQUEST,
    HANDSHAKE,
    S_AXIS_TREADY,
    M_AXIS_TVALID,
    M_AXIS_TLAST,
    RING_OUT_STROBE,
    ITEMS
  } item_t;

  localparam string ITEM_NAMES [ITEMS] = '{"start", "change flop", "request", "handshake", "s_axis_tready",
                                           "m_axis_tvalid", "m_axis_tlast", "ring_out_strobe"};
  int item_samples [ITEMS] = '{default: 0};
  int item_faults [ITEMS] = '{default: 0};
  realtime item_first [ITEMS];
  string item_reason [ITEMS];

  function automatic void note(item_t item, bit fault, string reason);
    item_samples[item]++;
    if (fault) begin
      if (item_faults[item] == 0) begin
        item_first[item] = $realtime;
        item_reason[item] = reason;
      end
      item_faults[item]++;
    end
  endfunction

  function automatic void output_sample(item_t item, logic value, bit low_expected);
    note(item, $isunknown(value) || (low_expected && value), $isunknown(value) ? "unknown" : "high");
  endfunction

  // The simulator must start every flop unknown, or the run proves nothing.
  initial begin
    #(RING_CLOCK_PERIOD / 4);
    for (int index = 0; index < REGISTERS; index++) begin
      note(START, !$isunknown(register_qn[index]), $sformatf("%s known before the first clock edge",
                                                            REGISTER_NAMES[index]));
    end
  end

  // request rises
  // Any step of the request towards high after the ring reset's release is a
  // fault, also one that a sample would miss.
  always @(`REQUEST_QN) begin
    if ($realtime > ring_reset_end && `REQUEST_QN !== 1'b1) begin
      note(REQUEST, 1'b1, $isunknown(`REQUEST_QN) ? "unknown" : "rising");
    end
  end

  // samples
  // Each falls a quarter ring cycle after a falling edge of ring_clk, where
  // neither clock has an edge, so every cycle of both clocks is sampled. The
  // handshake is followed from the end of the core reset, the rest from
  // check_start.
  int register_faults [REGISTERS] = '{default: 0};
  realtime register_first [REGISTERS];
  int gate_samples [GATES] = '{default: 0};
  int gate_faults [GATES] = '{default: 0};
  realtime gate_first [GATES];
  string groups [REGISTERS];
  int samples = 0;
  bit finished = 1'b0;

  initial begin
    int value;
    int found;
    logic [GATES-1:0] gated;
    logic [2:0] handshake;
    logic [2:0] handshake_expected;
    bit core_reset_seen = 1'b0;

    if ($value$plusargs("core_reset_ns=%d", value)) core_reset_end = value * 1ns;
    if ($value$plusargs("ring_reset_ns=%d", value)) ring_reset_end = value * 1ns;
    if ($value$plusargs("run_ns=%d", value)) run_end = value * 1ns;
    void'($value$plusargs("change_flop=%s", change_flop));
    check_start = core_reset_end + SETTLE_CYCLES * CLOCK_PERIOD;
    if (ring_reset_end + SETTLE_CYCLES * RING_CLOCK_PERIOD > check_start) begin
      check_start = ring_reset_end + SETTLE_CYCLES * RING_CLOCK_PERIOD;
    end
    $display("power-on: %s, rst_n low to %0.1f ns, ring_rst_n low to %0.1f ns, checks from %0.1f to %0.1f ns",
             NETLIST, core_reset_end / 1ns, ring_reset_end / 1ns, check_start / 1ns, run_end / 1ns);
    fork
      #(core_reset_end) rst_n = 1'b1;
      #(ring_reset_end) ring_rst_n = 1'b1;
    join_none

    for (int index = 0; index < REGISTERS; index++) begin
      groups[index] = REGISTER_GROUPS[index];
    end
    if (change_flop != "") begin
      found = 0;
      for (int index = 0; index < REGISTERS; index++) begin
        if (REGISTER_NAMES[index] == change_flop) begin
          groups[index] = "handshake";
          found = 1;
        end
      end
      note(CHANGE_FLOP, found == 0, $sformatf("%s is no flop of the netlist", change_flop));
    end

    @(negedge ring_clk);
    #(RING_CLOCK_PERIOD / 4);
    while ($realtime < run_end) begin
      if (`CORE_RESET_QN === 1'b0) begin
        core_reset_seen = 1'b1;
      end

      // After its reset the register file passes through CHECK once, and
      // from then on stays in IDLE.
      handshake = {`HANDSHAKE_STATE_1_QN, `HANDSHAKE_STATE_0_QN, `RING_ACK_QN};
      if ($realtime >= check_start || core_reset_seen && `CORE_RESET_QN === 1'b1) begin
        handshake_expected = $realtime >= check_start ? 3'b101 : 3'b1x1;
        note(HANDSHAKE, $isunknown(handshake) || (handshake ==? handshake_expected) !== 1'b1,
             $sformatf("state %b, ring_ack %b", ~handshake[2:1], ~handshake[0]));
      end

      if ($realtime >= check_start) begin
        samples++;
        if ($isunknown(register_qn)) begin
          for (int index = 0; index < REGISTERS; index++) begin
            if ($isunknown(register_qn[index])) begin
              if (register_faults[index] == 0) register_first[index] = $realtime;
              register_faults[index]++;
            end
          end
        end

        gated = gate_out & gate_clock;
        for (int index = 0; index < GATES; index++) begin
          if (gate_clock[index] !== 1'b0) begin
            gate_samples[index]++;
            if ($isunknown(gated[index])) begin
              if (gate_faults[index] == 0) gate_first[index] = $realtime;
              gate_faults[index]++;
            end
          end
        end

        note(REQUEST, `REQUEST_QN !== 1'b1, $isunknown(`REQUEST_QN) ? "unknown" : "high");
        output_sample(S_AXIS_TREADY, s_axis_tready, !rst_n);
        output_sample(M_AXIS_TVALID, m_axis_tvalid, 1'b1);
        output_sample(M_AXIS_TLAST, m_axis_tlast, 1'b0);
        // scan_out is left out: with scan_en low each bit follows the last
        // flop of its chain, on most chains a data register without reset
        output_sample(RING_OUT_STROBE, ring_out_strobe, 1'b1);
      end

      @(negedge ring_clk);
      #(RING_CLOCK_PERIOD / 4);
    end
    finished = 1'b1;
  end

  // results
  function automatic int report_group(string group);
    int flops = 0;
    int failed = 0;

    for (int index = 0; index < REGISTERS; index++) begin
      if (groups[index] != group) continue;
      flops++;
      if (register_faults[index] == 0) continue;
      failed++;
      if (group == "handshake" || failed <= LISTED_FAULTS) begin
        $display("power-on: %s register %s FAIL, unknown in %0d of %0d samples, first at %0.1f ns", group,
                 REGISTER_NAMES[index], register_faults[index], samples, register_first[index] / 1ns);
      end
    end
    if (failed > LISTED_FAULTS && group != "handshake") begin
      $display("power-on: %s registers FAIL, %0d more not listed", group, failed - LISTED_FAULTS);
    end
    if (failed == 0) begin
      $display("power-on: %s registers pass (%0d flops, %0d samples)", group, flops, samples);
    end
    return failed;
  endfunction

  initial begin
    int failed;
    int gates_failed;
    int gates_checked;

    wait (finished);
    failed = 0;
    for (int item = 0; item < ITEMS; item++) begin
      if (item_faults[item] != 0) begin
        $display("power-on: %s FAIL, %s in %0d of %0d samples, first at %0.1f ns", ITEM_NAMES[item],
                 item_reason[item], item_faults[item], item_samples[item], item_first[item] / 1ns);
        failed++;
      end else if (item != CHANGE_FLOP || change_flop != "") begin
        $display("power-on: %s pass (%0d samples)", ITEM_NAMES[item], item_samples[item]);
      end
    end

    foreach (GROUP_NAMES[group]) begin
      failed += report_group(GROUP_NAMES[group]);
    end

    gates_failed = 0;
    gates_checked = 0;
    for (int index = 0; index < GATES_FOUND; index++) begin
      if (gate_samples[index] == 0) begin
        $display("power-on: clock gate %s FAIL, its clock never high in a sample", GATE_NAMES[index]);
        gates_failed++;
        continue;
      end
      gates_checked++;
      if (gate_faults[index] != 0) begin
        $display("power-on: clock gate %s FAIL, unknown in %0d of %0d samples, first at %0.1f ns", GATE_NAMES[index],
                 gate_faults[index], gate_samples[index], gate_first[index] / 1ns);
        gates_failed++;
      end
    end
    if (gates_failed == 0) begin
      $display("power-on: clock gates pass (%0d gates)", gates_checked);
    end
    failed += gates_failed;

    $display("power-on: %0d flops of %0d registers without a reset in the RTL not checked", LEFT_OUT,
             LEFT_OUT_REGISTERS);
    $display("power-on: %0d flops of %0d registers reset only in some struct members not checked", IN_PART,
             IN_PART_REGISTERS);
    if (failed != 0) begin
      $error("power-on check failed: %0d items", failed);
      $display("POWER-ON FAIL");
    end else begin
      $display("POWER-ON PASS");
    end
    $finish;
  end

endmodule
