module correlator_tb;

  localparam int SAMPLE_DEPTH = 1 << 17;
  localparam int RING_DEPTH = 1 << 14;
  localparam int EXPECT_DEPTH = 1 << 16;
  localparam int ORDER_DEPTH = 1 << 12;
  localparam int CONFIG_DEPTH = 16;
  localparam int STREAMS = 64;
  localparam int RESPONSE_TIMEOUT = 400;
  localparam int POLL_LIMIT = 10000;

`ifdef CORRELATOR_LAGS
  localparam int BUILD_LAGS = `CORRELATOR_LAGS;
`else
  localparam int BUILD_LAGS = 16;
`endif

  // ring commands and status
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_BUSY = 3'd1;
  localparam logic [2:0] STATUS_ERROR = 3'd2;
  localparam logic [2:0] STATUS_BAD = 3'd3;
  localparam logic [2:0] STATUS_NONE = 3'd7;

  // registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_TRACK_ENABLE = 8'h02;
  localparam logic [7:0] REG_SEARCH_SETUP = 8'h03;
  localparam logic [7:0] REG_SEARCH_START = 8'h04;
  localparam logic [7:0] REG_CARRIER_GAIN_P = 8'h05;
  localparam logic [7:0] REG_CARRIER_GAIN_F = 8'h06;
  localparam logic [7:0] REG_DELAY_GAIN = 8'h07;
  localparam logic [7:0] REG_BEAM_DELAY = 8'h08;
  localparam logic [7:0] REG_BEAM_SLOT = 8'h18;
  localparam logic [7:0] REG_SPARE_SLOT = 8'h1C;
  localparam logic [7:0] REG_REPLICA_ADDR = 8'h20;
  localparam logic [7:0] REG_REPLICA_DATA = 8'h21;
  localparam logic [7:0] REG_CYCLE = 8'h28;

  // record kinds
  localparam logic [3:0] KIND_SEARCH = 4'd1;
  localparam logic [3:0] KIND_CONFIRM = 4'd2;
  localparam logic [3:0] KIND_TRACK = 4'd3;
  localparam logic [3:0] KIND_PEAKS = 4'd4;
  localparam logic [3:0] KIND_UPDATE = 4'd5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [63:0] s_axis_tdata = '0;
  logic [2:0] s_axis_tuser = '0;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_strobe = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_strobe;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  correlator dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_strobe(ring_in_strobe),
    .ring_out_data(ring_out_data),
    .ring_out_strobe(ring_out_strobe),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string case_name = "";
  string test_name = "";
  string case_path = "";
  int unsigned seed = 1;
  real period_ns = 1.0;
  real ring_half_ns = 5.0;
  bit settings_done = 1'b0;
  bit clocks_running = 1'b0;

  int error_count = 0;
  bit run_over = 1'b0;
  longint watchdog_cycles = 200000;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 60)
      $display("[%0.1f ns] ERROR %s", $realtime, message);
    else if (error_count == 61)
      $display("[%0.1f ns] ERROR further errors not printed", $realtime);
  endtask

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // clocks
  initial begin
    wait (clocks_running);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    wait (clocks_running);
    forever #(ring_half_ns) ring_clk = ~ring_clk;
  end

  // core cycle count: the value read at a clk edge is the index of that edge
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  longint ring_cycle = 0;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // reset windows seen at the ports
  // Both resets pass a two-flop synchronizer, so outputs must be quiet from the
  // third edge after a reset is asserted until the second edge after it is released.
  int core_low_edges = 0;
  int core_last_low_edges = 0;
  int core_high_edges = 0;
  bit core_released_once = 1'b0;
  bit core_held;
  bit core_quiet;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      if (core_high_edges == 0)
        core_last_low_edges <= core_low_edges;
      core_low_edges <= 0;
      if (core_high_edges < 1000000)
        core_high_edges <= core_high_edges + 1;
    end
  end

  always_comb begin
    if (!rst_n)
      core_held = (core_low_edges + 1 >= 4);
    else
      core_held = (core_high_edges + 1 <= 2) &&
                  (core_high_edges + 1 + ((core_high_edges == 0) ? core_low_edges : core_last_low_edges) >= 4);
    core_quiet = rst_n && core_released_once && (core_high_edges + 1 >= 3);
  end

  int ring_low_edges = 0;
  int ring_last_low_edges = 0;
  int ring_high_edges = 0;
  bit ring_released_once = 1'b0;
  bit ring_held;
  bit ring_quiet;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_low_edges <= ring_low_edges + 1;
      ring_high_edges <= 0;
    end else begin
      if (ring_high_edges == 0)
        ring_last_low_edges <= ring_low_edges;
      ring_low_edges <= 0;
      if (ring_high_edges < 1000000)
        ring_high_edges <= ring_high_edges + 1;
    end
  end

  always_comb begin
    if (!ring_rst_n)
      ring_held = (ring_low_edges + 1 >= 4);
    else
      ring_held = (ring_high_edges + 1 <= 2) &&
                  (ring_high_edges + 1 + ((ring_high_edges == 0) ? ring_low_edges : ring_last_low_edges) >= 4);
    ring_quiet = ring_rst_n && ring_released_once && (ring_high_edges + 1 >= 3);
  end

  // index of the first clk edge after the last rst_n release
  longint core_release_edge = 0;
  always @(posedge clk)
    if (rst_n && core_high_edges == 0)
      core_release_edge <= cycle;

  // The block's counter reads 0 in the first cycle after the synchronized reset
  // ends. With the two-flop synchronizer the first edge after release (k) loads
  // stage one and edge k+1 stage two, so the counter holds 0 between edges k+1
  // and k+2. A word whose handshake is sampled at edge q moved in the cycle
  // before q, when the counter read q - k - 2. Every case run reads CYCLE at its
  // end and checks the value against this mapping of its request and answer.
  function automatic longint block_cycle_at_edge(input longint edge_index);
    return edge_index - core_release_edge - 2;
  endfunction

  // port rules
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [63:0] previous_data = '0;
  logic previous_last = 1'b0;

  always @(posedge clk) begin
    if (core_quiet) begin
      if ($isunknown(s_axis_tready))
        fail("s_axis_tready is unknown");
      if ($isunknown(m_axis_tvalid))
        fail("m_axis_tvalid is unknown");
      if (m_axis_tvalid === 1'b1 && ($isunknown(m_axis_tdata) || $isunknown(m_axis_tlast)))
        fail("m_axis_tdata or m_axis_tlast unknown while m_axis_tvalid is high");
      if (core_high_edges >= 3 && previous_valid && !previous_ready) begin
        if (m_axis_tvalid !== 1'b1)
          fail("m_axis_tvalid fell before the word was taken");
        else if (m_axis_tdata !== previous_data || m_axis_tlast !== previous_last)
          fail($sformatf("m_axis word changed while not ready: %016h/%0b became %016h/%0b",
                         previous_data, previous_last, m_axis_tdata, m_axis_tlast));
      end
    end
    if (core_held) begin
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready is not low while the core is in reset");
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid is not low while the core is in reset");
    end
    if (rst_n && core_released_once && core_high_edges + 1 == 3 && core_last_low_edges >= 1 &&
        s_axis_tready !== 1'b1)
      fail("s_axis_tready is not high in the first cycle after a core reset");
    previous_valid <= (m_axis_tvalid === 1'b1);
    previous_ready <= m_axis_tready;
    previous_data <= m_axis_tdata;
    previous_last <= m_axis_tlast;
  end

  always @(posedge ring_clk) begin
    if (ring_quiet && $isunknown(ring_out_strobe))
      fail("ring_out_strobe is unknown");
    if (ring_quiet && ring_out_strobe === 1'b1 && $isunknown(ring_out_data))
      fail("ring_out_data is unknown while strobed");
    if (ring_held && ring_out_strobe !== 1'b0)
      fail("ring_out_strobe is high while the ring node is in reset");
  end

  m_axis_tvalid_known: assert property (@(posedge clk) core_quiet |-> !$isunknown(m_axis_tvalid));
  s_axis_tready_known: assert property (@(posedge clk) core_quiet |-> !$isunknown(s_axis_tready));
  ring_out_strobe_known: assert property (@(posedge ring_clk) ring_quiet |-> !$isunknown(ring_out_strobe));
  m_axis_held: assert property (@(posedge clk)
    core_quiet && m_axis_tvalid && !m_axis_tready |=> !core_quiet || (m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tlast)));
  m_axis_quiet_in_reset: assert property (@(posedge clk) core_held |-> !m_axis_tvalid && !s_axis_tready);

  // ring output frames
  logic [55:0] rx_frame = '0;
  int rx_count = 0;
  bit rx_just_completed = 1'b0;
  bit odd_runs_allowed = 1'b0;
  logic [55:0] ring_frames[$];
  longint ring_frame_edges[$];
  longint ring_frame_cycles[$];
  longint rx_first_edge = 0;

  always @(posedge ring_clk) begin
    rx_just_completed <= 1'b0;
    if (!ring_rst_n || !ring_quiet) begin
      rx_count <= 0;
    end else if (ring_out_strobe === 1'b1) begin
      if (rx_just_completed)
        fail("ring output frame longer than 7 bytes or without a gap");
      else begin
        if (rx_count == 0)
          rx_first_edge <= ring_cycle;
        rx_frame[8 * rx_count +: 8] <= ring_out_data;
        if (rx_count == 6) begin
          ring_frames.push_back({ring_out_data, rx_frame[47:0]});
          ring_frame_edges.push_back(rx_first_edge);
          ring_frame_cycles.push_back(cycle);
          rx_count <= 0;
          rx_just_completed <= 1'b1;
        end else
          rx_count <= rx_count + 1;
      end
    end else if (rx_count != 0) begin
      if (!odd_runs_allowed)
        fail($sformatf("ring output frame cut after %0d bytes", rx_count));
      rx_count <= 0;
    end
  end

  // ring master
  int busy_answers = 0;
  longint last_response_cycle = 0;
  longint last_frame_edge = 0;
  longint last_request_edge = 0;

  // Inputs change on the falling edge of their clock, because Verilator lets a
  // flop see a bench assignment made at the same rising edge, which would move
  // every transfer by one cycle. The edge noted here is the rising edge at which
  // the node takes the first byte.
  task automatic ring_send(input logic [55:0] frame, input int bytes = 7);
    for (int i = 0; i < bytes; i++) begin
      @(negedge ring_clk);
      if (i == 0)
        last_request_edge = ring_cycle;
      ring_in_strobe = 1'b1;
      ring_in_data = frame[8 * i +: 8];
    end
    @(negedge ring_clk);
    ring_in_strobe = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic ring_receive(output logic [55:0] frame, output bit received, input int timeout);
    int waited = 0;
    received = 1'b0;
    frame = '0;
    while (ring_frames.size() == 0 && waited < timeout) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_frames.size() != 0) begin
      frame = ring_frames.pop_front();
      last_frame_edge = ring_frame_edges.pop_front();
      last_response_cycle = ring_frame_cycles.pop_front();
      received = 1'b1;
    end
  endtask

  function automatic string status_name(input logic [2:0] status);
    case (status)
      STATUS_OK: return "OK";
      STATUS_BUSY: return "BUSY";
      STATUS_ERROR: return "ERROR";
      STATUS_BAD: return "BAD";
      STATUS_NONE: return "no answer";
      default: return $sformatf("status %0d", status);
    endcase
  endfunction

  // checks a response frame against its request and returns status and data
  task automatic check_response(input logic [55:0] frame, input logic [1:0] op, input logic [7:0] address,
                                input logic [31:0] write_data, output logic [2:0] status, output logic [31:0] data);
    logic [7:0] command;
    command = frame[15:8];
    status = command[6:4];
    data = frame[55:24];
    if (frame[7:0] !== 8'h00 || command[7] !== 1'b1 || command[3:2] !== 2'b00 || command[1:0] !== op ||
        frame[23:16] !== address || command[6] !== 1'b0) begin
      fail($sformatf("bad response frame %014h to op %0d at 0x%02h", frame, op, address));
      status = STATUS_NONE;
    end else if (op == OP_WRITE && data !== write_data)
      fail($sformatf("write response at 0x%02h echoes 0x%08h, written 0x%08h", address, data, write_data));
  endtask

  task automatic ring_access(input logic [1:0] op, input logic [7:0] address, input logic [31:0] write_data,
                             output logic [2:0] status, output logic [31:0] data);
    logic [55:0] frame;
    bit received;
    ring_send({write_data, address, 6'b0, op, 8'h00});
    ring_receive(frame, received, RESPONSE_TIMEOUT);
    if (!received) begin
      fail($sformatf("no response to op %0d at 0x%02h", op, address));
      status = STATUS_NONE;
      data = '0;
    end else
      check_response(frame, op, address, write_data, status, data);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [2:0] status;
    logic [31:0] echo;
    ring_access(OP_WRITE, address, data, status, echo);
    if (status != STATUS_OK && status != STATUS_NONE)
      fail($sformatf("write 0x%08h to 0x%02h answered %s", data, address, status_name(status)));
  endtask

  task automatic ring_write_retry(input logic [7:0] address, input logic [31:0] data);
    logic [2:0] status;
    logic [31:0] echo;
    int tries = 0;
    do begin
      ring_access(OP_WRITE, address, data, status, echo);
      if (status == STATUS_BUSY)
        busy_answers++;
      tries++;
    end while (status == STATUS_BUSY && tries < POLL_LIMIT);
    if (status != STATUS_OK && status != STATUS_NONE)
      fail($sformatf("write 0x%08h to 0x%02h answered %s after %0d tries", data, address, status_name(status), tries));
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    logic [2:0] status;
    ring_access(OP_READ, address, '0, status, data);
    if (status != STATUS_OK && status != STATUS_NONE)
      fail($sformatf("read of 0x%02h answered %s", address, status_name(status)));
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value,
                             input string what);
    logic [31:0] data;
    ring_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, data, value, mask));
  endtask

  // m_axis records
  logic [63:0] record_words[16];
  int record_length = 0;
  int record_expected = 0;
  int records_received = 0;
  int words_received = 0;

  function automatic int payload_words(input logic [3:0] kind);
    case (kind)
      KIND_SEARCH: return 1;
      KIND_CONFIRM: return 1;
      KIND_TRACK: return 4;
      KIND_PEAKS: return 8;
      KIND_UPDATE: return 3;
      default: return -1;
    endcase
  endfunction

  function automatic string kind_name(input logic [3:0] kind);
    case (kind)
      KIND_SEARCH: return "search pass";
      KIND_CONFIRM: return "confirmation pass";
      KIND_TRACK: return "tracking pass";
      KIND_PEAKS: return "peak list";
      KIND_UPDATE: return "tracker update";
      default: return $sformatf("kind %0d", kind);
    endcase
  endfunction

  function automatic int stream_key(input logic [63:0] header);
    return int'({header[62:60], header[55:54], (header[63:60] == KIND_CONFIRM) ? header[49] : 1'b0});
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      record_length <= 0;
    end else if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      if (core_held)
        fail("m_axis word taken while the core is in reset");
      take_word(m_axis_tdata, m_axis_tlast, cycle);
    end
  end

  task automatic take_word(input logic [63:0] word, input logic last, input longint edge_index);
    int length;
    words_received++;
    length = record_length;
    if (length == 0) begin
      record_expected = 1 + payload_words(word[63:60]);
      if (record_expected == 0) begin
        fail($sformatf("record header %016h has an unknown kind", word));
        record_expected = 1 + int'(word[59:56]);
      end else if (int'(word[59:56]) != record_expected - 1)
        fail($sformatf("%s header %016h gives %0d payload words, expected %0d",
                       kind_name(word[63:60]), word, word[59:56], record_expected - 1));
    end
    record_words[length] = word;
    length++;
    if (last !== (length == record_expected)) begin
      fail($sformatf("m_axis_tlast is %0b on word %0d of a %0d-word %s record",
                     last, length - 1, record_expected, kind_name(record_words[0][63:60])));
      if (last) begin
        record_length <= 0;
        return;
      end
    end
    if (length == record_expected || length == 16) begin
      record_length <= 0;
      finish_record(length, edge_index);
    end else
      record_length <= length;
  endtask

  // expected records, by stream
  logic [63:0] expect_words[EXPECT_DEPTH];
  int expect_queue[STREAMS][$];
  int expect_records = 0;
  int received_in_stream[STREAMS] = '{default: 0};
  bit compare_skipped = 1'b0;
  bit compare_records = 1'b0;

  function automatic logic [63:0] compare_mask(input logic [3:0] kind, input int index);
    if (index == 0)
      return compare_skipped ? 64'hFFFF_FFFF_0000_0000 : 64'hFFDF_FFFF_0000_0000;
    case (kind)
      KIND_SEARCH, KIND_CONFIRM: return 64'h0000_0000_FFFF_FFFF;
      KIND_TRACK: return (index == 4) ? 64'hFFFF_FFFF_0000_0000 : '1;
      default: return '1;
    endcase
  endfunction

  function automatic string field_text(input string name, input logic [63:0] expected, input logic [63:0] got,
                                       input logic [63:0] mask, input int high, input int low);
    logic [63:0] field_mask;
    field_mask = ((64'h1 << (high - low + 1)) - 1) << low;
    if (high - low + 1 == 64)
      field_mask = '1;
    if (((expected ^ got) & mask & field_mask) == 0)
      return "";
    return $sformatf(" %s expected %0d got %0d;", name, (expected & field_mask) >> low, (got & field_mask) >> low);
  endfunction

  function automatic string word_difference(input logic [3:0] kind, input int index, input logic [63:0] expected,
                                            input logic [63:0] got, input logic [63:0] mask);
    string text;
    text = "";
    if (index == 0) begin
      text = {text, field_text("kind", expected, got, mask, 63, 60)};
      text = {text, field_text("payload words", expected, got, mask, 59, 56)};
      text = {text, field_text("beam", expected, got, mask, 55, 54)};
      text = {text, field_text("skipped", expected, got, mask, 53, 53)};
      text = {text, field_text("slot", expected, got, mask, 52, 50)};
      text = {text, field_text("cell", expected, got, mask, 49, 49)};
      text = {text, field_text("lag base", expected, got, mask, 48, 38)};
      text = {text, field_text("bits 37:32", expected, got, mask, 37, 32)};
    end else
      case (kind)
        KIND_SEARCH: begin
          text = {text, field_text("magnitude", expected, got, mask, 15, 0)};
          text = {text, field_text("lag", expected, got, mask, 26, 16)};
          text = {text, field_text("bin", expected, got, mask, 29, 27)};
          text = {text, field_text("bits 31:30", expected, got, mask, 31, 30)};
        end
        KIND_CONFIRM: begin
          text = {text, field_text("bin value", expected, got, mask, 15, 0)};
          text = {text, field_text("row", expected, got, mask, 21, 16)};
          text = {text, field_text("bits 26:22", expected, got, mask, 26, 22)};
          text = {text, field_text("bin", expected, got, mask, 29, 27)};
          text = {text, field_text("bits 31:30", expected, got, mask, 31, 30)};
        end
        KIND_TRACK: begin
          if (index == 4)
            text = {text, field_text("bits 63:32", expected, got, mask, 63, 32)};
          else begin
            text = {text, field_text((index == 1) ? "early I" : (index == 2) ? "prompt I" : "late I",
                                     expected, got, mask, 31, 0)};
            text = {text, field_text((index == 1) ? "early Q" : (index == 2) ? "prompt Q" : "late Q",
                                     expected, got, mask, 63, 32)};
          end
        end
        KIND_PEAKS: begin
          text = {text, field_text("magnitude", expected, got, mask, 15, 0)};
          text = {text, field_text("lag", expected, got, mask, 26, 16)};
          text = {text, field_text("bin", expected, got, mask, 29, 27)};
          text = {text, field_text("replica", expected, got, mask, 31, 30)};
          text = {text, field_text("valid", expected, got, mask, 32, 32)};
          text = {text, field_text("bits 63:33", expected, got, mask, 63, 33)};
        end
        KIND_UPDATE: begin
          if (index == 1) begin
            text = {text, field_text("phase", expected, got, mask, 31, 0)};
            text = {text, field_text("freq", expected, got, mask, 63, 32)};
          end else if (index == 2) begin
            text = {text, field_text("delay", expected, got, mask, 31, 0)};
            text = {text, field_text("next window start", expected, got, mask, 51, 32)};
            text = {text, field_text("bits 63:52", expected, got, mask, 63, 52)};
          end else begin
            text = {text, field_text("e_c", expected, got, mask, 15, 0)};
            text = {text, field_text("e_d", expected, got, mask, 31, 16)};
            text = {text, field_text("rate", expected, got, mask, 63, 32)};
          end
        end
        default: ;
      endcase
    return text;
  endfunction

  // search results of the directed runs, kept for comparison between searches
  bit collect_searches = 1'b0;
  logic [29:0] collected_maxima[$];
  logic [32:0] collected_peaks[$];
  longint collected_first_start = -1;
  longint collected_accept = -1;

  // pass bookkeeping for the figures and the peak list check
  longint pass_starts[$];
  longint search_first_starts[$];
  longint search_last_starts[$];
  longint segment_first_start = -1;
  longint segment_last_start = -1;
  longint worst_latency = -1;
  longint worst_handover = -1;
  longint handover_accepts[$];
  bit stream_started[STREAMS] = '{default: 1'b0};
  longint stream_last_start[STREAMS] = '{default: 0};
  int tracks_without_update[4] = '{default: 0};
  logic [63:0] search_maxima[$];
  logic [2:0] search_slots[$];
  logic [1:0] search_beam = '0;
  int records_by_kind[8] = '{default: 0};

  // Cycles from a record's stamp to its first request at the result stream:
  // pass cycle 88 for pass records, and the cycle after the update was written
  // for tracker updates.
  localparam int PASS_RECORD_READY = 88;
  localparam int UPDATE_RECORD_READY = 1;

  logic [63:0] pass_log[$];
  longint pass_record_ready[$];
  int pass_record_words[$];
  longint update_record_ready[$];

  // Cycles of a measurement from its tracking pass's start and its update's
  // stamp: the values are held from pass cycle 88, and a step takes its start
  // cycle and 17 more, the last of which writes the stamp.
  localparam int MEASURE_HELD = 88;
  localparam int STEP_COMMIT = 17;
  longint track_start[4] = '{default: -1};
  longint measure_held[$];
  logic [1:0] measure_beam[$];
  longint measure_stamp[$];

  localparam int SEARCH_LATENCY = 77;
  localparam int CONFIRM_LATENCY = (BUILD_LAGS == 16) ? 83 : 79;

  function automatic longint pass_latency(input logic [3:0] kind);
    return (kind == KIND_CONFIRM) ? CONFIRM_LATENCY : SEARCH_LATENCY;
  endfunction

  function automatic bit record_zero_fields(input logic [63:0] words[16], input int length, output string text);
    logic [3:0] kind;
    kind = words[0][63:60];
    text = "";
    if (words[0][37:32] != 0)
      text = {text, " header bits 37:32 set;"};
    if (kind != KIND_CONFIRM && words[0][49])
      text = {text, " cell bit set;"};
    if ((kind == KIND_PEAKS || kind == KIND_UPDATE) && words[0][48:38] != 0)
      text = {text, " lag base set;"};
    if (kind == KIND_UPDATE && words[0][52:50] != 0)
      text = {text, " slot set;"};
    case (kind)
      KIND_SEARCH: if (words[1][31:30] != 0) text = {text, " payload bits 31:30 set;"};
      KIND_CONFIRM: if (words[1][31:30] != 0 || words[1][26:22] != 0) text = {text, " payload reserved bits set;"};
      KIND_TRACK: if (words[4][63:32] != 0) text = {text, " word 4 bits 63:32 set;"};
      KIND_PEAKS:
        for (int i = 1; i < 9; i++)
          if (words[i][63:33] != 0)
            text = {text, $sformatf(" entry %0d bits 63:33 set;", i - 1)};
      KIND_UPDATE: if (words[2][63:52] != 0) text = {text, " word 2 bits 63:52 set;"};
      default: ;
    endcase
    return text == "";
  endfunction

  task automatic finish_record(input int length, input longint edge_index);
    logic [3:0] kind;
    logic [63:0] header;
    longint start;
    longint last_write;
    string text;
    int key;
    int position;
    header = record_words[0];
    kind = header[63:60];
    records_received++;
    if (kind < 8)
      records_by_kind[int'(kind)]++;
    if (length != 1 + payload_words(kind))
      return;

    if (!record_zero_fields(record_words, length, text))
      fail($sformatf("record %0d (%s, beam %0d):%s", records_received - 1, kind_name(kind), header[55:54], text));

    // pass order and latency
    if (kind == KIND_SEARCH || kind == KIND_CONFIRM || kind == KIND_TRACK) begin
      start = longint'(header[31:0]);
      last_write = (kind == KIND_TRACK) ? longint'(record_words[4][31:0]) : longint'(record_words[1][63:32]);
      key = stream_key(header);
      if (stream_started[key] && start < stream_last_start[key] + 32)
        fail($sformatf("record %0d (%s, beam %0d) starts at cycle %0d, %0d cycles after the previous pass of its stream",
                       records_received - 1, kind_name(kind), header[55:54], start, start - stream_last_start[key]));
      stream_started[key] = 1'b1;
      stream_last_start[key] = start;
      if (last_write - start < 32 || last_write - start > 90)
        fail($sformatf("record %0d (%s) last bin write at cycle %0d for a pass started at %0d, a latency outside 32 to 90",
                       records_received - 1, kind_name(kind), last_write, start));

      // search and tracking passes end with the magnitude of their last FFT output,
      // confirmation passes with the bin write of their last valid lane
      if (last_write - start != pass_latency(kind))
        fail($sformatf("record %0d (%s, beam %0d) last bin write %0d cycles after its start, expected %0d",
                       records_received - 1, kind_name(kind), header[55:54], last_write - start,
                       pass_latency(kind)));
      if (last_write - start > worst_latency)
        worst_latency = last_write - start;
      pass_starts.push_back(start);
      pass_log.push_back({header[31:0], 25'd0, kind, header[55:54], (kind == KIND_CONFIRM) ? header[49] : 1'b0});
      pass_record_ready.push_back(start + PASS_RECORD_READY);
      pass_record_words.push_back(length);
    end

    // a tracker update follows the tracking pass record of its beam
    if (kind == KIND_TRACK) begin
      tracks_without_update[header[55:54]]++;
      track_start[header[55:54]] = start;
    end
    if (kind == KIND_UPDATE) begin
      update_record_ready.push_back(longint'(header[31:0]) + UPDATE_RECORD_READY);
      measure_held.push_back(track_start[header[55:54]] + MEASURE_HELD);
      measure_beam.push_back(header[55:54]);
      measure_stamp.push_back(longint'(header[31:0]));
      if (tracks_without_update[header[55:54]] == 0)
        fail($sformatf("record %0d: tracker update of beam %0d without a tracking pass record before it",
                       records_received - 1, header[55:54]));
      else
        tracks_without_update[header[55:54]]--;
    end

    // peak list against the search's own pass maxima
    if (kind == KIND_SEARCH) begin
      if (search_maxima.size() != 0 && header[55:54] != search_beam)
        fail($sformatf("record %0d: search pass of beam %0d within a search of beam %0d",
                       records_received - 1, header[55:54], search_beam));
      search_beam = header[55:54];
      search_maxima.push_back(record_words[1]);
      search_slots.push_back(header[52:50]);
      if (segment_first_start < 0)
        segment_first_start = start;
      segment_last_start = start;
    end
    if (kind == KIND_PEAKS) begin
      check_peak_list(header);
      if (segment_first_start >= 0) begin
        search_first_starts.push_back(segment_first_start);
        search_last_starts.push_back(segment_last_start);
      end
      segment_first_start = -1;
      segment_last_start = -1;
      search_maxima.delete();
      search_slots.delete();
      handover_accepts.push_back(longint'(header[31:0]));
      if (block_cycle_at_edge(edge_index) - longint'(header[31:0]) > worst_handover)
        worst_handover = block_cycle_at_edge(edge_index) - longint'(header[31:0]);
    end

    if (collect_searches && kind == KIND_SEARCH) begin
      if (collected_maxima.size() == 0)
        collected_first_start = start;
      collected_maxima.push_back(record_words[1][29:0]);
    end
    if (collect_searches && kind == KIND_PEAKS) begin
      collected_accept = longint'(header[31:0]);
      for (int i = 1; i < 9; i++)
        collected_peaks.push_back(record_words[i][32:0]);
    end

    // against the case's expected records
    if (compare_records) begin
      key = stream_key(header);
      position = received_in_stream[key];
      received_in_stream[key]++;
      if (expect_queue[key].size() == 0)
        fail($sformatf("record %0d (%s, beam %0d, cell %0d, number %0d of its stream) is not expected, header %016h",
                       records_received - 1, kind_name(kind), header[55:54], header[49], position, header));
      else begin
        int first;
        first = expect_queue[key].pop_front();
        for (int i = 0; i < length; i++) begin
          logic [63:0] mask;
          mask = compare_mask(kind, i);
          if (((expect_words[first + i] ^ record_words[i]) & mask) != 0)
            fail($sformatf("record %0d (%s, beam %0d, cell %0d, number %0d of its stream) word %0d: expected %016h got %016h:%s",
                           records_received - 1, kind_name(kind), header[55:54], header[49], position, i,
                           expect_words[first + i], record_words[i],
                           word_difference(kind, i, expect_words[first + i], record_words[i], mask)));
        end
      end
    end
  endtask

  task automatic check_peak_list(input logic [63:0] header);
    logic [63:0] sorted[$];
    logic [1:0] replica[$];
    logic [63:0] entry;
    int count;
    if (search_maxima.size() == 0)
      return;
    if (header[55:54] != search_beam)
      fail($sformatf("peak list of beam %0d follows search passes of beam %0d", header[55:54], search_beam));

    // stable insertion by magnitude, descending
    for (int i = 0; i < search_maxima.size(); i++) begin
      int place;
      place = sorted.size();
      for (int j = 0; j < sorted.size(); j++)
        if (search_maxima[i][15:0] > sorted[j][15:0]) begin
          place = j;
          break;
        end
      sorted.insert(place, search_maxima[i]);
      replica.insert(place, 2'(search_slots[i] - header[52:50]));
    end

    count = (sorted.size() < 8) ? sorted.size() : 8;
    for (int i = 0; i < 8; i++) begin
      entry = record_words[1 + i];
      if (i < count) begin
        if (entry[32] !== 1'b1 || entry[29:0] !== sorted[i][29:0] || entry[31:30] !== replica[i])
          fail($sformatf("peak list entry %0d is %016h, the search's pass maxima give magnitude %0d lag %0d bin %0d replica %0d",
                         i, entry, sorted[i][15:0], sorted[i][26:16], sorted[i][29:27], replica[i]));
      end else if (entry[32] !== 1'b0)
        fail($sformatf("peak list entry %0d is valid after only %0d search passes", i, count));
    end
  endtask

  always @(negedge rst_n) begin
    if (core_released_once) begin
      search_maxima.delete();
      search_slots.delete();
      segment_first_start = -1;
      segment_last_start = -1;
      pass_starts.delete();
      pass_log.delete();
      pass_record_ready.delete();
      pass_record_words.delete();
      update_record_ready.delete();
      measure_held.delete();
      measure_beam.delete();
      measure_stamp.delete();
      foreach (track_start[i]) track_start[i] = -1;
      search_first_starts.delete();
      search_last_starts.delete();
      foreach (stream_started[i]) stream_started[i] = 1'b0;
      foreach (tracks_without_update[i]) tracks_without_update[i] = 0;
    end
  end

  // resets
  task automatic core_reset_pulse(input real low_ns);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  task automatic release_resets();
    #(10.0 * period_ns + 0.25 * period_ns);
    @(negedge clk);
    rst_n = 1'b1;
    core_released_once = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_released_once = 1'b1;
    repeat (3) @(posedge ring_clk);
    repeat (3) @(posedge clk);
  endtask

  // sample driver from the case file
  logic [95:0] sample_entries[SAMPLE_DEPTH];
  bit samples_done = 1'b0;
  longint samples_sent = 0;
  // the power window opens at the first burst start, after the ring setup
  bit activity_started = 1'b0;

  // words placed on s_axis, counted by the input monitor
  longint input_words_meant = 0;

  task automatic drive_idle(input int cycles);
    if (cycles > 0) begin
      @(negedge clk);
      s_axis_tvalid = 1'b0;
      repeat (cycles - 1) @(negedge clk);
    end
  endtask

  task automatic drive_word(input logic [63:0] data, input logic [2:0] user);
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tuser = user;
    input_words_meant++;
    do
      @(posedge clk);
    while (s_axis_tready !== 1'b1);
    samples_sent++;
    if (user[2] && !activity_started) begin
      activity_started = 1'b1;
      $display("FIGURE activity_start_ns %0d", longint'($realtime));
    end
  endtask

  // an m_axis_tready entry takes the place of a word, in one cycle
  task automatic drive_ready(input logic ready);
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    m_axis_tready = ready;
    @(posedge clk);
  endtask

  task automatic run_samples();
    logic [95:0] entry;
    for (int i = 0; i < SAMPLE_DEPTH; i++) begin
      entry = sample_entries[i];
      if (entry[79:72] == 8'hFF)
        break;
      drive_idle(int'(entry[95:80]));
      case (entry[79:72])
        8'hF0, 8'hF1: begin
          if (random_ready)
            fail($sformatf("sample entry %0d sets m_axis_tready in a case that drives it at random", i));
          else
            drive_ready(entry[72]);
        end
        default: begin
          if (entry[79:75] != 0)
            fail($sformatf("sample entry %0d has unknown flags 0x%02h", i, entry[79:72]));
          drive_word(entry[63:0], entry[74:72]);
        end
      endcase
    end
    drive_idle(1);
    samples_done = 1'b1;
  endtask

  // ring script from the case file
  logic [127:0] ring_entries[RING_DEPTH];
  bit ring_done = 1'b0;
  longint marks[$];

  task automatic run_ring();
    logic [127:0] entry;
    logic [3:0] op;
    logic [2:0] expected;
    logic [7:0] address;
    logic [31:0] mask;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [2:0] status;
    int tries;
    for (int i = 0; i < RING_DEPTH; i++) begin
      entry = ring_entries[i];
      if (entry[111:104] == 8'hFF)
        break;
      op = entry[107:104];
      expected = entry[110:108];
      address = entry[103:96];
      mask = entry[95:64];
      value = entry[63:32];
      data = entry[31:0];
      repeat (int'(entry[127:112])) @(posedge ring_clk);
      case (op)
        4'd1: begin
          ring_access(OP_WRITE, address, data, status, read_data);
          if (status != expected)
            fail($sformatf("ring entry %0d: write 0x%08h to 0x%02h answered %s, expected %s", i, data, address,
                           status_name(status), status_name(expected)));
        end
        4'd2: begin
          tries = 0;
          do begin
            ring_access(OP_WRITE, address, data, status, read_data);
            if (status == STATUS_BUSY)
              busy_answers++;
            tries++;
          end while (status == STATUS_BUSY && tries < 100000);
          if (status != expected)
            fail($sformatf("ring entry %0d: write 0x%08h to 0x%02h answered %s, expected %s", i, data, address,
                           status_name(status), status_name(expected)));
        end
        4'd3: begin
          ring_access(OP_READ, address, '0, status, read_data);
          if (status != expected)
            fail($sformatf("ring entry %0d: read of 0x%02h answered %s, expected %s", i, address, status_name(status),
                           status_name(expected)));
          else if (status == STATUS_OK && (read_data & mask) !== value)
            fail($sformatf("ring entry %0d: 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                           i, address, read_data, value, mask));
        end
        4'd4: begin
          tries = 0;
          do begin
            ring_access(OP_READ, address, '0, status, read_data);
            tries++;
            if (status != STATUS_OK) begin
              fail($sformatf("ring entry %0d: poll of 0x%02h answered %s", i, address, status_name(status)));
              break;
            end
          end while ((read_data & mask) !== value && tries < POLL_LIMIT);
          if (status == STATUS_OK && (read_data & mask) !== value)
            fail($sformatf("ring entry %0d: 0x%02h still reads 0x%08h after %0d polls, waiting for 0x%08h under 0x%08h",
                           i, address, read_data, tries, value, mask));
        end
        4'd5: begin
          while (records_received < int'(data))
            @(posedge ring_clk);
        end
        4'd6: marks.push_back(last_response_cycle);

        // core reset held over the next accesses, once the sample file has ended
        4'd7: begin
          wait (samples_done);
          @(negedge clk);
          rst_n = 1'b0;
          repeat (4) @(posedge ring_clk);
        end

        // release, with the next access from the first ring cycle after
        4'd8: begin
          @(negedge ring_clk);
          @(negedge clk);
          rst_n = 1'b1;
        end
        4'd9: begin
          ring_reset_pulse(4);
          after_ring_release();
        end
        default: fail($sformatf("ring entry %0d has unknown op %0d", i, op));
      endcase
    end
    ring_done = 1'b1;
  endtask

  // m_axis_tready pattern
  bit random_ready = 1'b0;

  initial begin
    int unsigned state;
    int hold;
    wait (settings_done);
    state = seed * 32'h9E37_79B9 + 32'h6A09_E667;
    if (state == 0)
      state = 1;
    forever begin
      if (random_ready) begin
        hold = 1 + int'(next_random(state) % 64);
        @(negedge clk);
        m_axis_tready = next_random(state) % 2 == 0;
        repeat (hold - 1) @(negedge clk);
      end else
        @(negedge clk);
    end
  end

  // case files
  logic [31:0] case_config[CONFIG_DEPTH];
  logic [23:0] order_entries[ORDER_DEPTH];
  bit check_order = 1'b0;
  bit demand_collision = 1'b0;
  bit demand_waiting = 1'b0;
  logic [11:0] waiting_expected = '0;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // The cases are read from the tree that holds this file, so that a patched
  // copy of the project runs its own cases from the project's root.
  function automatic string case_folder();
    string file;
    string tail;
    file = `__FILE__;
    tail = "tb/correlator_tb.sv";
    if (file.len() > tail.len() && file.substr(file.len() - tail.len(), file.len() - 1) == tail)
      return {file.substr(0, file.len() - tail.len() - 1), "tests/cases/"};
    return "tests/cases/";
  endfunction

  task automatic load_case();
    int index;
    int length;
    logic [3:0] kind;
    case_path = {case_folder(), case_name, "/"};
    foreach (case_config[i]) case_config[i] = '0;
    foreach (expect_words[i]) expect_words[i] = '1;
    foreach (sample_entries[i]) sample_entries[i] = {16'h0, 8'hFF, 72'h0};
    foreach (ring_entries[i]) ring_entries[i] = {16'h0, 8'hFF, 104'h0};
    if (!file_exists({case_path, "case.cfg"}) || !file_exists({case_path, "samples.hex"}) ||
        !file_exists({case_path, "ring.hex"}) || !file_exists({case_path, "expect.hex"})) begin
      fail({"case files missing under ", case_path});
      return;
    end
    $readmemh({case_path, "case.cfg"}, case_config);
    $readmemh({case_path, "samples.hex"}, sample_entries);
    $readmemh({case_path, "ring.hex"}, ring_entries);
    $readmemh({case_path, "expect.hex"}, expect_words);

    index = 0;
    while (index < EXPECT_DEPTH && expect_words[index] !== '1) begin
      kind = expect_words[index][63:60];
      length = 1 + int'(expect_words[index][59:56]);
      if (payload_words(kind) < 0 || length != 1 + payload_words(kind) || index + length > EXPECT_DEPTH) begin
        fail($sformatf("expect.hex word %0d is not a record header: %016h", index, expect_words[index]));
        break;
      end
      expect_queue[stream_key(expect_words[index])].push_back(index);
      expect_records++;
      index += length;
    end
    if (expect_records != int'(case_config[0]))
      fail($sformatf("expect.hex holds %0d records, case.cfg says %0d", expect_records, case_config[0]));

    compare_skipped = case_config[1][0];
    random_ready = case_config[1][2];
    demand_collision = case_config[1][3];
    check_order = case_config[1][4];
    demand_waiting = case_config[1][5];
    if (demand_waiting) begin
      if (case_config[6] !== 32'hFFFF_FFFF || case_config[5][31:12] != 0)
        fail("case.cfg holds no waiting-state word before its end");
      else
        waiting_expected = case_config[5][11:0];
    end
    if (check_order) begin
      foreach (order_entries[i]) order_entries[i] = '1;
      if (!file_exists({case_path, "order.hex"}))
        fail({"pass order file missing under ", case_path});
      else
        $readmemh({case_path, "order.hex"}, order_entries);
    end
    if (case_config[2] != 0)
      ring_half_ns = real'(case_config[2]) / 1000.0;
    if (case_config[3] != 0)
      watchdog_cycles = longint'(case_config[3]) * 1024;
    compare_records = 1'b1;
  endtask

  // watchdog
  initial begin
    wait (clocks_running);
    while (cycle < watchdog_cycles && !run_over)
      @(posedge clk);
    if (!run_over) begin
      fail($sformatf("watchdog: run still going after %0d core cycles (samples done %0b, ring done %0b, %0d of %0d records)",
                     cycle, samples_done, ring_done, records_received, expect_records));
      end_run();
    end
  end

  task automatic end_run();
    run_over = 1'b1;
    $display("records %0d (search %0d, confirmation %0d, tracking %0d, peak list %0d, tracker update %0d), words %0d, samples %0d, busy answers %0d",
             records_received, records_by_kind[1], records_by_kind[2], records_by_kind[3], records_by_kind[4],
             records_by_kind[5], words_received, samples_sent, busy_answers);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  // one pass starts at most every 32 cycles
  task automatic check_pass_spacing();
    longint sorted[$];
    sorted = pass_starts;
    sorted.sort();
    for (int i = 1; i < sorted.size(); i++)
      if (sorted[i] - sorted[i - 1] < 32) begin
        fail($sformatf("passes start at cycles %0d and %0d", sorted[i - 1], sorted[i]));
        break;
      end
  endtask

  // tracker updates and pass records that asked for the result stream together
  task automatic check_collisions();
    int together;
    together = 0;
    foreach (update_record_ready[u])
      foreach (pass_record_ready[r])
        if (pass_record_ready[r] == update_record_ready[u])
          together++;
    $display("result stream: %0d cycles with a tracker update and a pass record ready together", together);
    if (demand_collision && together == 0)
      fail("no tracker update met a pass record at the result stream");
  endtask

  // measurements that waited in their holding register
  // A measurement held from cycle `held` whose step starts later is put down
  // to what ran when it was held: another beam's measurement step, or a step
  // that wrote no record and ended just before its own, which is a coast when
  // no beam register is written. It also counts as held behind the grant when
  // another beam's update record asked while a pass record was sent and so
  // waited for the result stream during the hold. A record that asks in the
  // same cycle as a pass record from an idle port is granted first.
  localparam int WAIT_MEASURE = 0;
  localparam int WAIT_GRANT = 1;
  localparam int WAIT_COAST = 2;
  localparam int UPDATE_STEP_SPAN = 23;

  task automatic check_waiting();
    logic [11:0] seen;
    int waited;
    seen = '0;
    waited = 0;
    foreach (measure_stamp[m]) begin
      longint held;
      longint step;
      string text;
      bit after_update;
      held = measure_held[m];
      step = measure_stamp[m] - STEP_COMMIT;
      if (step <= held)
        continue;
      waited++;
      text = "";
      after_update = 1'b0;
      foreach (measure_stamp[u])
        if (measure_beam[u] != measure_beam[m]) begin
          longint asked;
          asked = measure_stamp[u] + UPDATE_RECORD_READY;
          if (measure_stamp[u] - STEP_COMMIT < held && held <= measure_stamp[u]) begin
            seen[4 * WAIT_MEASURE + int'(measure_beam[m])] = 1'b1;
            text = {text, $sformatf(" measurement step of beam %0d runs (cycles %0d to %0d);", measure_beam[u],
                                    measure_stamp[u] - STEP_COMMIT, measure_stamp[u])};
          end
          if (measure_stamp[u] >= step - UPDATE_STEP_SPAN && measure_stamp[u] < step)
            after_update = 1'b1;
          foreach (pass_record_ready[r])
            if (pass_record_ready[r] < asked && asked <= pass_record_ready[r] + pass_record_words[r] &&
                asked < step && held <= pass_record_ready[r] + pass_record_words[r]) begin
              seen[4 * WAIT_GRANT + int'(measure_beam[m])] = 1'b1;
              text = {text, $sformatf(" update record of beam %0d waits for the grant (cycles %0d to %0d) behind a pass record ready at %0d;",
                                      measure_beam[u], asked, pass_record_ready[r] + pass_record_words[r],
                                      pass_record_ready[r])};
            end
        end
      if (!after_update && held >= step - STEP_COMMIT) begin
        seen[4 * WAIT_COAST + int'(measure_beam[m])] = 1'b1;
        text = {text, $sformatf(" coast step runs (cycles %0d to %0d);", step - STEP_COMMIT - 1, step - 1)};
      end
      if (text == "")
        text = " none of the three states;";
      $display("waiting measurement: beam %0d held at %0d, step at %0d, stamp %0d:%s",
               measure_beam[m], held, step, measure_stamp[m], text.substr(0, text.len() - 2));
    end
    $display("waiting measurements: %0d", waited);
    if (demand_waiting)
      for (int i = 0; i < 12; i++)
        if (waiting_expected[i] && !seen[i])
          fail($sformatf("no measurement of beam %0d waited behind %s", i % 4,
                         (i / 4 == WAIT_MEASURE) ? "another beam's measurement step" :
                         (i / 4 == WAIT_GRANT) ? "an update record waiting for the grant" : "another beam's coast step"));
  endtask

  // passes in start order against the model's order
  task automatic check_pass_order();
    logic [63:0] sorted[$];
    int count;
    string got;
    sorted = pass_log;
    sorted.sort();
    count = 0;
    while (count < ORDER_DEPTH && order_entries[count] !== '1)
      count++;
    for (int i = 0; i < count || i < sorted.size(); i++) begin
      if (i >= sorted.size() || i >= count || sorted[i][6:0] !== {order_entries[i][19:16], order_entries[i][9:8],
                                                                 order_entries[i][0]}) begin
        got = (i < sorted.size()) ? $sformatf("%s of beam %0d cell %0d at cycle %0d", kind_name(sorted[i][6:3]),
                                             sorted[i][2:1], sorted[i][0], sorted[i][63:32]) : "nothing";
        if (i < count)
          fail($sformatf("pass %0d in start order is %s, the model starts a %s of beam %0d cell %0d", i, got,
                         kind_name(order_entries[i][19:16]), order_entries[i][9:8], order_entries[i][0]));
        else
          fail($sformatf("pass %0d in start order is %s, beyond the model's %0d passes", i, got, count));
        return;
      end
    end
    $display("pass order: %0d passes in the model's order", sorted.size());
  endtask

  // case run
  task automatic run_case();
    logic [31:0] id;
    logic [31:0] counter;
    longint lower;
    longint upper;
    longint span;
    longint intervals;
    int last_count;

    fork
      run_samples();
      run_ring();
    join

    while (records_received < expect_records && cycle < watchdog_cycles)
      @(posedge clk);

    // let a late or extra record show
    last_count = -1;
    while (last_count != words_received) begin
      last_count = words_received;
      repeat (2000) @(posedge clk);
    end

    for (int key = 0; key < STREAMS; key++)
      if (expect_queue[key].size() != 0)
        fail($sformatf("%0d %s records of beam %0d cell %0d never arrived (%0d did)",
                       expect_queue[key].size(), kind_name(4'(key >> 3)), (key >> 1) & 3, key & 1,
                       received_in_stream[key]));
    if (records_received != expect_records)
      fail($sformatf("%0d records received, %0d expected", records_received, expect_records));

    ring_read(REG_ID, id);
    if (id !== 32'hC0AA_0000 + BUILD_LAGS)
      fail($sformatf("ID reads 0x%08h, expected 0x%08h for this build", id, 32'hC0AA_0000 + BUILD_LAGS));

    // the counter must lie between the request and its answer
    lower = block_cycle_at_edge(cycle);
    ring_read(REG_CYCLE, counter);
    upper = block_cycle_at_edge(last_response_cycle);
    if (longint'(counter) < lower || longint'(counter) > upper)
      fail($sformatf("CYCLE reads %0d, the bench expects %0d to %0d from the reset release", counter, lower, upper));

    check_pass_spacing();
    check_collisions();
    check_waiting();
    if (check_order)
      check_pass_order();

    // passes of any kind started while a search kept the scheduler busy
    span = 0;
    intervals = 0;
    for (int s = 0; s < search_first_starts.size(); s++) begin
      longint passes_inside;
      passes_inside = 0;
      foreach (pass_starts[i])
        if (pass_starts[i] >= search_first_starts[s] && pass_starts[i] <= search_last_starts[s])
          passes_inside++;
      if (passes_inside > 1) begin
        span += search_last_starts[s] - search_first_starts[s];
        intervals += passes_inside - 1;
      end
    end
    if (intervals != 0)
      $display("search pass spacing %0.2f cycles over %0d passes", real'(span) / real'(intervals), intervals + 1);

    if (case_config[1][1]) begin
      if (intervals == 0)
        fail("no back-to-back search passes to measure");
      else if (span % intervals == 0)
        $display("FIGURE pass_cycles %0d", span / intervals);
      else
        $display("FIGURE pass_cycles %0.2f", real'(span) / real'(intervals));
      if (worst_latency < 0)
        fail("no pass record to measure the latency");
      else
        $display("FIGURE pass_latency_cycles %0d", worst_latency);
      if (worst_handover < 0)
        fail("no peak list record to measure the handover");
      else begin
        $display("FIGURE handover_cycles %0d", worst_handover);
        if (marks.size() != 0)
          $display("handover: search start answered at block cycle %0d, accepted at %0d",
                   block_cycle_at_edge(marks[0]), handover_accepts[0]);
      end
      $display("FIGURE lags_per_pass %0d", id[15:0]);
    end
    end_run();
  endtask

  // capture traffic for the directed runs
  bit traffic_on = 1'b0;

  task automatic run_traffic();
    int unsigned state;
    int words[4];
    int beam;
    logic [63:0] data;
    bit sending;
    state = seed * 32'h2545_F491 + 32'h1234_5677;
    if (state == 0)
      state = 1;
    words = '{0, 0, 0, 0};
    beam = 0;
    sending = 1'b0;
    while (!run_over) begin
      if (!traffic_on) begin
        if (sending)
          drive_idle(1);
        sending = 1'b0;
        @(posedge clk);
        continue;
      end
      drive_idle(int'(next_random(state) % 3));
      data = {next_random(state), next_random(state)};
      drive_word(data, {words[beam] == 0, 2'(beam)});
      sending = 1'b1;
      words[beam] = (words[beam] == 399) ? 0 : words[beam] + 1;
      beam = (beam + 1) % 4;
    end
  endtask

  // input monitor
  // A transfer beyond the drivers' count takes a word again, which is what a
  // valid left high after the last word does. One error is given for each
  // such run of transfers, and the count starts again from the drivers'.
  longint input_words_taken = 0;
  longint input_words_reported = -1;

  always @(posedge clk)
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      input_words_taken++;
      if (input_words_taken > input_words_meant) begin
        if (input_words_reported != input_words_meant)
          fail($sformatf("s_axis_tvalid high after the last word sent: word %016h (tuser %0d) taken as transfer %0d of %0d words sent",
                         s_axis_tdata, s_axis_tuser, input_words_taken, input_words_meant));
        input_words_reported = input_words_meant;
        input_words_taken = input_words_meant;
      end
    end

  // directed runs
  task automatic check_reset_values();
    logic [31:0] id;
    ring_read(REG_ID, id);
    if (id !== 32'hC0AA_0000 + BUILD_LAGS)
      fail($sformatf("ID reads 0x%08h, expected 0x%08h", id, 32'hC0AA_0000 + BUILD_LAGS));
    for (int b = 0; b < 4; b++)
      expect_read(REG_BEAM_SLOT + 8'(b), 32'hFFFF_FFFF, 32'(3 + b), "reset value");
    expect_read(REG_SPARE_SLOT, 32'hFFFF_FFFF, 32'd7, "reset value");
    expect_read(REG_CARRIER_GAIN_P, 32'hFFFF_FFFF, 32'd0, "reset value");
    expect_read(REG_REPLICA_ADDR, 32'hFFFF_FFFF, 32'd0, "reset value");
    expect_read(REG_TRACK_ENABLE, 32'hFFFF_FFFF, 32'd0, "reset value");
    expect_read(REG_SEARCH_SETUP, 32'hFFFF_FFFF, 32'd0, "reset value");
  endtask

  // read-write registers and their fields
  localparam int RW_REGISTERS = 22;
  localparam logic [7:0] RW_ADDRESS[RW_REGISTERS] = '{
    8'h02, 8'h03, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D,
    8'h0E, 8'h0F, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17, 8'h20};
  localparam logic [31:0] RW_MASK[RW_REGISTERS] = '{
    32'h0000_000F, 32'h0000_7FFF, 32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_FFFF,
    32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
    32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
    32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_00FF};

  function automatic logic [31:0] register_pattern(input int index, input logic [31:0] key);
    return (32'(index + 1) * 32'h9E37_79B9) ^ key;
  endfunction

  // CELL_SETUP keeps its enable bit clear so that no pass is queued
  task automatic write_registers(input logic [31:0] key);
    for (int i = 0; i < RW_REGISTERS; i++)
      ring_write(RW_ADDRESS[i], register_pattern(i, key));
    for (int n = 0; n < 2; n++)
      ring_write(8'h24 + 8'(n), register_pattern(RW_REGISTERS + n, key) & ~32'h1);
  endtask

  task automatic check_registers(input logic [31:0] key, input bit cleared, input string what);
    for (int i = 0; i < RW_REGISTERS; i++)
      expect_read(RW_ADDRESS[i], 32'hFFFF_FFFF, cleared ? 32'h0 : register_pattern(i, key) & RW_MASK[i], what);
    for (int n = 0; n < 2; n++)
      expect_read(8'h24 + 8'(n), 32'hFFFF_FFFF, cleared ? 32'h0 : register_pattern(RW_REGISTERS + n, key) & 32'hFFFF_F07E,
                  what);
  endtask

  task automatic expect_status(input logic [1:0] op, input logic [7:0] address, input logic [31:0] data,
                               input logic [2:0] expected, input string what);
    logic [2:0] status;
    logic [31:0] answer;
    ring_access(op, address, data, status, answer);
    if (status != expected)
      fail($sformatf("%s: op %0d at 0x%02h answered %s, expected %s", what, op, address,
                     status_name(status), status_name(expected)));
    else if (op == OP_READ && status == STATUS_OK && answer !== data)
      fail($sformatf("%s: 0x%02h reads 0x%08h, expected 0x%08h", what, address, answer, data));
  endtask

  task automatic check_bad_accesses();
    expect_status(OP_READ, 8'h30, '0, STATUS_BAD, "unmapped address");
    expect_status(OP_WRITE, 8'hFF, 32'h1, STATUS_BAD, "unmapped address");
    expect_status(OP_WRITE, REG_ID, 32'h1, STATUS_BAD, "write to a read-only register");
    expect_status(OP_WRITE, REG_CYCLE, 32'h1, STATUS_BAD, "write to a read-only register");
    expect_status(2'd0, REG_CARRIER_GAIN_P, 32'h1, STATUS_BAD, "op 0");
    expect_status(2'd3, REG_CARRIER_GAIN_P, 32'h1, STATUS_BAD, "op 3");
    expect_status(OP_READ, REG_SEARCH_START, '0, STATUS_OK, "read of a write-only register");
    expect_read(REG_CARRIER_GAIN_P, 32'hFFFF_FFFF, 32'h0, "bad op applied");
  endtask

  // forwarding of frames for other nodes
  localparam int FORWARD_CYCLES = 2;

  task automatic check_forwarding(input logic [55:0] frame, input logic [55:0] forwarded);
    logic [55:0] seen;
    bit received;
    longint sent_edge;
    ring_send(frame);
    sent_edge = last_request_edge;
    ring_receive(seen, received, 40);
    if (!received)
      fail($sformatf("frame %014h was not forwarded", frame));
    else if (seen !== forwarded)
      fail($sformatf("frame %014h forwarded as %014h, expected %014h", frame, seen, forwarded));
    else if (last_frame_edge != sent_edge + FORWARD_CYCLES)
      fail($sformatf("frame %014h forwarded after %0d ring cycles, expected %0d", frame, last_frame_edge - sent_edge,
                     FORWARD_CYCLES));
  endtask

  task automatic ring_reset_now(input int low_cycles);
    ring_rst_n = 1'b0;
    repeat (low_cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(input int low_cycles);
    @(negedge ring_clk);
    ring_reset_now(low_cycles);
  endtask

  // The node leaves reset two ring_clk edges after the release, and ring_send
  // drives the first byte just before the third, the end of the first cycle after.
  task automatic after_ring_release();
    repeat (2) @(posedge ring_clk);
  endtask

  // frame with byte 0 in the synchronized ring reset
  // ring_rst_n rises at the falling edge that drives byte 0. The node takes the
  // byte at the next rising edge, one before the last edge of its synchronized
  // reset, and decides on it at that last edge, where byte 1 is taken. A frame
  // whose byte 0 comes one edge later is parsed.
  task automatic frame_at_ring_release(input logic [55:0] frame, input string what);
    int strobes;
    logic [55:0] seen;
    bit received;
    strobes = 0;
    @(negedge ring_clk);
    fork
      ring_reset_now(4);
      begin
        repeat (3) @(negedge ring_clk);
        ring_send(frame);
      end
      repeat (4 + RESPONSE_TIMEOUT) begin
        @(posedge ring_clk);
        if (ring_out_strobe !== 1'b0)
          strobes++;
      end
    join
    if (strobes != 0)
      fail($sformatf("%s: %0d bytes came out on ring_out", what, strobes));
    while (ring_frames.size() != 0) begin
      ring_receive(seen, received, 1);
      fail($sformatf("%s: frame %014h came out on ring_out", what, seen));
    end
  endtask

  task automatic run_ring_reset();
    logic [31:0] address;
    logic [31:0] previous;
    logic [31:0] data;
    logic [55:0] frame;
    logic [2:0] status;
    bit received;

    check_reset_values();
    check_bad_accesses();

    // with no capture traffic no window completes, so TRACK_ENABLE queues nothing
    write_registers(32'h5A5A_C3C3);
    check_registers(32'h5A5A_C3C3, 1'b0, "register write");
    ring_reset_pulse(5);
    after_ring_release();
    check_registers(32'h5A5A_C3C3, 1'b0, "register kept through a ring reset");
    ring_write(REG_TRACK_ENABLE, 32'h0);
    ring_write(REG_REPLICA_ADDR, 32'h0);

    traffic_on = 1'b1;
    ring_write(REG_CARRIER_GAIN_P, 32'h0000_1357);
    expect_read(REG_CARRIER_GAIN_P, 32'hFFFF_FFFF, 32'h0000_1357, "gain write");
    ring_write(REG_REPLICA_ADDR, 32'h0000_00E0);
    ring_write_retry(REG_REPLICA_DATA, 32'hA5A5_0000);
    expect_read(REG_REPLICA_ADDR, 32'hFF, 32'hE1, "replica word count");

    // a request while a response is owed is dropped
    ring_write(REG_CARRIER_GAIN_F, 32'h0000_0011);
    ring_send({32'h0000_0055, REG_DELAY_GAIN, 6'b0, OP_WRITE, 8'h00});
    ring_send({32'h0000_0066, REG_CARRIER_GAIN_F, 6'b0, OP_WRITE, 8'h00});
    ring_receive(frame, received, RESPONSE_TIMEOUT);
    if (!received)
      fail("no response to the first of two back-to-back requests");
    else begin
      check_response(frame, OP_WRITE, REG_DELAY_GAIN, 32'h0000_0055, status, data);
      if (status != STATUS_OK)
        fail($sformatf("first of two back-to-back requests answered %s", status_name(status)));
    end
    ring_receive(frame, received, 60);
    if (received)
      fail($sformatf("the second of two back-to-back requests was answered: %014h", frame));
    expect_read(REG_DELAY_GAIN, 32'hFFFF_FFFF, 32'h0000_0055, "first of two back-to-back requests");
    expect_read(REG_CARRIER_GAIN_F, 32'hFFFF_FFFF, 32'h0000_0011, "dropped request");

    // reset during a frame and during the handshake of a complete one
    for (int offset = -3; offset < 10; offset++) begin
      ring_read(REG_REPLICA_ADDR, previous);
      if (offset < 0) begin
        odd_runs_allowed = 1'b1;
        ring_send({32'hA5A5_0100 + 32'(offset + 16), REG_REPLICA_DATA, 6'b0, OP_WRITE, 8'h00}, 7 + offset);
        ring_reset_now(12);
      end else begin
        ring_send({32'hA5A5_0100 + 32'(offset), REG_REPLICA_DATA, 6'b0, OP_WRITE, 8'h00});
        repeat (offset) @(negedge ring_clk);
        fork
          ring_reset_now(22);
          begin
            // frames while the node is in reset are neither taken nor forwarded
            repeat (4) @(posedge ring_clk);
            ring_send({32'h0000_2468, REG_CARRIER_GAIN_P, 6'b0, OP_WRITE, 8'h00});
            ring_send({32'h0BAD_0BAD, 8'h01, 8'h02, 8'h02});
          end
        join
      end
      status = STATUS_NONE;
      while (ring_frames.size() != 0) begin
        ring_receive(frame, received, 1);
        if (status != STATUS_NONE)
          fail($sformatf("ring reset at offset %0d: more than one frame came out", offset));
        check_response(frame, OP_WRITE, REG_REPLICA_DATA, 32'hA5A5_0100 + 32'(offset), status, data);
      end
      after_ring_release();
      odd_runs_allowed = 1'b0;
      ring_read(REG_REPLICA_ADDR, address);
      if (offset < 0) begin
        if (address[7:0] != previous[7:0])
          fail($sformatf("ring reset during a frame of %0d bytes: replica address moved from 0x%02h to 0x%02h",
                         7 + offset, previous[7:0], address[7:0]));
      end else if (address[7:0] != previous[7:0] + 1)
        fail($sformatf("ring reset %0d cycles after a complete REPLICA_DATA frame (answered %s): replica address moved from 0x%02h to 0x%02h, expected one step",
                       offset, status_name(status), previous[7:0], address[7:0]));
      if (status != STATUS_NONE && status != STATUS_OK)
        fail($sformatf("ring reset at offset %0d: write answered %s", offset, status_name(status)));
      expect_read(REG_CARRIER_GAIN_P, 32'hFFFF_FFFF, 32'h0000_1357, "frame sent during a ring reset");
    end

    // reset right after a completed write, then an access at once
    for (int low = 1; low <= 4; low++) begin
      ring_read(REG_REPLICA_ADDR, previous);
      ring_write_retry(REG_REPLICA_DATA, 32'h5A5A_0000 + 32'(low));
      ring_reset_pulse(low);
      after_ring_release();
      ring_read(REG_REPLICA_ADDR, address);
      if (address[7:0] != previous[7:0] + 1)
        fail($sformatf("ring reset after a write: replica address went from 0x%02h to 0x%02h, expected one step",
                       previous[7:0], address[7:0]));
      ring_write(REG_DELAY_GAIN, 32'(low));
      ring_reset_pulse(low);
      after_ring_release();
      expect_read(REG_DELAY_GAIN, 32'hFFFF_FFFF, 32'(low), "write before a ring reset");
      ring_write(REG_CARRIER_GAIN_F, 32'h0000_0F00 + 32'(low));
      expect_read(REG_CARRIER_GAIN_F, 32'hFFFF_FFFF, 32'h0000_0F00 + 32'(low), "access after a ring reset");
    end

    check_forwarding({32'h0403_0201, 8'h05, 8'h01, 8'h02}, {32'h0403_0201, 8'h05, 8'h01, 8'h01});
    check_forwarding({32'h1122_3344, 8'h28, 8'hA2, 8'h00}, {32'h1122_3344, 8'h28, 8'hA2, 8'h00});
    expect_read(REG_CARRIER_GAIN_P, 32'hFFFF_FFFF, 32'h0000_1357, "core registers kept through ring resets");
    traffic_on = 1'b0;

    // frames that start in the synchronized ring reset and end after it
    ring_read(REG_CARRIER_GAIN_F, previous);
    frame_at_ring_release({previous ^ 32'h0000_A5A5, REG_CARRIER_GAIN_F, 6'b0, OP_WRITE, 8'h00},
                          "write for this node with byte 0 in the ring reset");
    expect_read(REG_CARRIER_GAIN_F, 32'hFFFF_FFFF, previous, "write for this node with byte 0 in the ring reset");
    ring_read(REG_DELAY_GAIN, previous);
    frame_at_ring_release({previous ^ 32'h0000_5A5A, REG_DELAY_GAIN, 6'b0, OP_WRITE, 8'h01},
                          "write for the next node with byte 0 in the ring reset");
    expect_read(REG_DELAY_GAIN, 32'hFFFF_FFFF, previous, "write for the next node with byte 0 in the ring reset");

    run_slow_core();
  endtask

  // With the core clock ten times slower than the ring clock, the acknowledge
  // of one access is still high when the next request has been received, so
  // the node holds that request until it falls. Every access must still be
  // applied exactly once.
  localparam real SLOW_CORE_PERIOD_NS = 100.0;

  task automatic run_slow_core();
    real core_period;
    logic [31:0] previous;
    logic [31:0] address;
    core_period = period_ns;
    @(negedge clk);
    period_ns = SLOW_CORE_PERIOD_NS;
    for (int n = 0; n < 3; n++) begin
      ring_read(REG_REPLICA_ADDR, previous);
      ring_write_retry(REG_REPLICA_DATA, 32'h3C3C_0000 + 32'(n));
      ring_read(REG_REPLICA_ADDR, address);
      if (address[7:0] != previous[7:0] + 8'd1)
        fail($sformatf("slow core clock: replica address went from 0x%02h to 0x%02h, expected one step",
                       previous[7:0], address[7:0]));
      ring_write(REG_DELAY_GAIN, 32'h0000_0A00 + 32'(n));
      expect_read(REG_DELAY_GAIN, 32'hFFFF_FFFF, 32'h0000_0A00 + 32'(n), "slow core clock");
    end

    @(negedge clk);
    period_ns = core_period;
    repeat (4) @(posedge clk);
  endtask

  task automatic core_reset_at(input real delay_ns, input real low_ns);
    #(delay_ns);
    core_reset_pulse(low_ns);
  endtask

  // A REPLICA_DATA write with a core reset laid over its handshake. ERROR means
  // not applied, OK at most once; a replay would leave the address at 2.
  task automatic core_reset_sweep(input real low_ns, input real first_ns, input real last_ns, input real step_ns,
                                  input real must_error_ns, output int errors_seen);
    logic [31:0] address;
    logic [31:0] data;
    logic [55:0] frame;
    logic [2:0] status;
    bit received;
    string outcomes;
    outcomes = "";
    errors_seen = 0;
    for (real at = first_ns; at <= last_ns; at += step_ns) begin
      ring_write(REG_REPLICA_ADDR, 32'h0000_00E0);

      // the node takes the last byte seven ring periods after this edge
      @(posedge ring_clk);
      fork
        ring_send({32'hC3C3_0000 + 32'(int'(at)), REG_REPLICA_DATA, 6'b0, OP_WRITE, 8'h00});
        core_reset_at(14.0 * ring_half_ns + at, low_ns);
      join
      ring_receive(frame, received, RESPONSE_TIMEOUT);
      if (!received) begin
        fail($sformatf("core reset of %0.0f ns at +%0.0f ns: the write got no answer", low_ns, at));
        continue;
      end
      check_response(frame, OP_WRITE, REG_REPLICA_DATA, 32'hC3C3_0000 + 32'(int'(at)), status, data);
      repeat (2) @(posedge ring_clk);
      ring_read(REG_REPLICA_ADDR, address);
      if (status == STATUS_ERROR)
        errors_seen++;
      if (status != STATUS_OK && status != STATUS_ERROR)
        fail($sformatf("core reset of %0.0f ns at +%0.0f ns: write answered %s", low_ns, at, status_name(status)));
      else if (status == STATUS_ERROR && address != 0)
        fail($sformatf("core reset of %0.0f ns at +%0.0f ns: write answered ERROR but replica address reads 0x%08h",
                       low_ns, at, address));
      else if (address != 0 && address != 1)
        fail($sformatf("core reset of %0.0f ns at +%0.0f ns: replica address reads 0x%08h after reset",
                       low_ns, at, address));
      if (at <= must_error_ns && status != STATUS_ERROR)
        fail($sformatf("core reset of %0.0f ns at +%0.0f ns after the request: write answered %s, expected ERROR",
                       low_ns, at, status_name(status)));
      ring_write(REG_CARRIER_GAIN_P, 32'h0000_7531);
      expect_read(REG_CARRIER_GAIN_P, 32'hFFFF_FFFF, 32'h0000_7531, "access after a core reset");
      outcomes = {outcomes, (status == STATUS_ERROR) ? "E" : (address == 1) ? "A" : "O"};
    end
    $display("core reset of %0.0f ns from %0.0f to %0.0f ns after the last byte, step %0.0f: %s (E error, O ok before reset, A ok after)",
             low_ns, first_ns, last_ns, step_ns, outcomes);
  endtask

  task automatic load_replica(input logic [2:0] slot);
    ring_write(REG_REPLICA_ADDR, {24'h0, slot, 5'h0});
    for (int word = 0; word < 32; word++)
      ring_write_retry(REG_REPLICA_DATA, {16'(word * 40503 + 7), 16'(word * 9973 + 3)});
    expect_read(REG_REPLICA_ADDR, 32'hFF, {24'h0, slot, 5'h0}, "replica load");
  endtask

  task automatic wait_search_done(input string what);
    logic [31:0] status;
    int polls = 0;
    do begin
      repeat (20) @(posedge ring_clk);
      ring_read(REG_STATUS, status);
      polls++;
    end while (status[9:8] != 0 && polls < 500);
    if (status[9:8] != 0)
      fail($sformatf("%s: search still waiting or running, STATUS 0x%08h", what, status));
  endtask

  // window realignment
  // Each beam captures the same window samples from a burst placed for a
  // window start of its own, one per value of W mod 8 over two rounds, so
  // every beam's search must report what beam 0's reported.
  localparam int ALIGNMENT_PASSES = 3;

  // With the window COMPLETE and no other work, a search's first pass starts
  // this many cycles after the accept cycle that its peak list carries.
  localparam longint SEARCH_FIRST_START = 4;

  function automatic logic [7:0] window_sample(input int index);
    logic [31:0] mixed;
    mixed = 32'(index) * 32'h9E37_79B1;
    mixed ^= mixed >> 15;
    mixed *= 32'h85EB_CA77;
    mixed ^= mixed >> 13;
    return mixed[7:0];
  endfunction

  task automatic send_placed_burst(input logic [1:0] beam, input int window_start);
    logic [63:0] data;
    int words;
    words = (window_start + 2047) / 8 + 1;
    for (int k = 0; k < words; k++) begin
      for (int j = 0; j < 8; j++)
        data[8 * j +: 8] = window_sample(8 * k + j - window_start);
      drive_word(data, {k == 0, beam});
    end
    drive_idle(1);
  endtask

  task automatic collected_search(input logic [1:0] beam, input string what);
    collected_maxima.delete();
    collected_peaks.delete();
    collected_first_start = -1;
    collected_accept = -1;
    ring_write(REG_SEARCH_SETUP, {17'h0, 8'(ALIGNMENT_PASSES), 2'd1, 3'd0, beam});
    ring_write(REG_SEARCH_START, 32'h1);
    wait_search_done(what);
    repeat (200) @(posedge clk);
    if (collected_maxima.size() != ALIGNMENT_PASSES || collected_peaks.size() != 8)
      fail($sformatf("%s: %0d search pass records and %0d peak list entries, expected %0d and 8", what,
                     collected_maxima.size(), collected_peaks.size(), ALIGNMENT_PASSES));
    else if (collected_first_start - collected_accept != SEARCH_FIRST_START)
      fail($sformatf("%s: first search pass starts %0d cycles after the accept cycle %0d of its peak list, expected %0d",
                     what, collected_first_start - collected_accept, collected_accept, SEARCH_FIRST_START));
  endtask

  task automatic run_alignment();
    logic [29:0] reference_maxima[$];
    logic [32:0] reference_peaks[$];
    int window_starts[4];
    string what;
    collect_searches = 1'b1;
    ring_write(REG_TRACK_ENABLE, 32'h0);
    for (int round = 0; round < 2; round++) begin
      for (int b = 0; b < 4; b++) begin
        window_starts[b] = 8 * (b + 1) + 4 * round + b;
        ring_write(REG_BEAM_DELAY + 8'(b), 32'(window_starts[b] + 1518) << 12);
      end
      for (int b = 0; b < 4; b++)
        send_placed_burst(2'(b), window_starts[b]);
      for (int b = 0; b < 4; b++) begin
        what = $sformatf("window start %0d on beam %0d", window_starts[b], b);
        collected_search(2'(b), what);
        if (b == 0) begin
          reference_maxima = collected_maxima;
          reference_peaks = collected_peaks;
        end else begin
          foreach (reference_maxima[i])
            if (i < collected_maxima.size() && collected_maxima[i] !== reference_maxima[i])
              fail($sformatf("%s: search pass %0d found magnitude %0d lag %0d bin %0d, with window start %0d on beam 0 magnitude %0d lag %0d bin %0d",
                             what, i, collected_maxima[i][15:0], collected_maxima[i][26:16], collected_maxima[i][29:27],
                             window_starts[0], reference_maxima[i][15:0], reference_maxima[i][26:16],
                             reference_maxima[i][29:27]));
          foreach (reference_peaks[i])
            if (i < collected_peaks.size() && collected_peaks[i] !== reference_peaks[i])
              fail($sformatf("%s: peak list entry %0d is %09h, with window start %0d on beam 0 %09h",
                             what, i, collected_peaks[i], window_starts[0], reference_peaks[i]));
        end
      end
    end
    collect_searches = 1'b0;
  endtask

  localparam int HELD_SEARCH_PASSES = 12;

  task automatic run_core_reset();
    logic [31:0] data;
    logic [31:0] address;
    logic [2:0] status;
    int errors_seen;
    int records_before;
    int polls;
    longint quiet_until;

    @(negedge clk);
    m_axis_tready = 1'b1;
    check_reset_values();
    write_registers(32'h0F1E_2D3C);
    check_registers(32'h0F1E_2D3C, 1'b0, "register write");
    @(negedge clk);
    core_reset_pulse(20.0);
    check_registers(32'h0, 1'b1, "register after a core reset");
    check_reset_values();

    traffic_on = 1'b1;
    check_forwarding({32'hDEAD_BEEF, 8'h03, 8'h02, 8'h03}, {32'hDEAD_BEEF, 8'h03, 8'h02, 8'h02});

    // a short search with the output open
    load_replica(3'd0);
    records_before = records_received;
    ring_write(REG_SEARCH_SETUP, {17'h0, 8'd4, 2'd1, 3'd0, 2'd0});
    expect_read(REG_SEARCH_SETUP, 32'hFFFF_FFFF, {17'h0, 8'd4, 2'd1, 3'd0, 2'd0}, "search setup");
    ring_write(REG_SEARCH_START, 32'h1);
    wait_search_done("open output");
    repeat (200) @(posedge clk);
    if (records_received - records_before != 5 || records_by_kind[4] != 1)
      fail($sformatf("a 4-pass search gave %0d records (%0d peak lists), expected 4 search passes and a peak list",
                     records_received - records_before, records_by_kind[4]));

    // a search held by the output stall, for the second SEARCH_START
    // No word leaves the 32-word result FIFO while m_axis_tready is low, so the
    // credit stays at 32 or below. Each pass before the last takes 2 words and
    // the last takes 11 with its peak list, so the last of 12 passes can never
    // start (10 words left) and the search runs until the output opens, however
    // long the ring accesses take. Eleven passes would fit in 31 words.
    @(negedge clk);
    m_axis_tready = 1'b0;
    records_before = records_received;
    ring_write(REG_SEARCH_SETUP, {17'h0, 8'(HELD_SEARCH_PASSES), 2'd1, 3'd0, 2'd0});
    ring_write(REG_SEARCH_START, 32'h1);
    polls = 0;
    do begin
      repeat (20) @(posedge ring_clk);
      ring_read(REG_STATUS, data);
      polls++;
    end while (data[9] && polls < 100);
    expect_read(REG_STATUS, 32'h0000_0300, 32'h0000_0100, "search running before the second SEARCH_START");
    expect_status(OP_WRITE, REG_SEARCH_START, 32'h1, STATUS_BUSY, "second SEARCH_START");
    expect_read(REG_STATUS, 32'h0000_0300, 32'h0000_0100, "search running after the second SEARCH_START");
    @(negedge clk);
    m_axis_tready = 1'b1;
    wait_search_done("search held by the output stall");
    repeat (200) @(posedge clk);
    if (records_received - records_before != HELD_SEARCH_PASSES + 1 || records_by_kind[4] != 2)
      fail($sformatf("search of %0d passes held by the output stall gave %0d records (%0d peak lists in the run), expected %0d search passes and a peak list",
                     HELD_SEARCH_PASSES, records_received - records_before, records_by_kind[4], HELD_SEARCH_PASSES));

    // reset over a write handshake: short pulses between ring edges, then long ones
    core_reset_sweep(3.0, 1.0, 37.0, 3.0, -100.0, errors_seen);
    if (errors_seen == 0)
      fail("no short core reset during a write handshake ended the write with ERROR");
    core_reset_sweep(60.0, -4.0, 26.0, 5.0, 6.0, errors_seen);

    // a long reset: frames for this node answered ERROR, others forwarded
    ring_write(REG_CARRIER_GAIN_P, 32'h0000_1111);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    ring_access(OP_READ, REG_ID, '0, status, data);
    if (status != STATUS_ERROR)
      fail($sformatf("read of ID during a core reset answered %s, expected ERROR", status_name(status)));
    ring_access(OP_WRITE, REG_CARRIER_GAIN_P, 32'h0000_2222, status, data);
    if (status != STATUS_ERROR)
      fail($sformatf("write during a core reset answered %s, expected ERROR", status_name(status)));
    check_forwarding({32'hCAFE_F00D, 8'h05, 8'h01, 8'h01}, {32'hCAFE_F00D, 8'h05, 8'h01, 8'h00});
    @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;

    // the frame of an access from the first ring cycle after the release ends
    // more than four cycles later, so it must be applied
    ring_access(OP_WRITE, REG_REPLICA_DATA, 32'h0F0F_0F0F, status, data);
    if (status != STATUS_OK)
      fail($sformatf("write in the first ring cycle after a core reset answered %s", status_name(status)));
    expect_read(REG_REPLICA_ADDR, 32'hFFFF_FFFF, 32'h1, "write right after a core reset");
    expect_read(REG_CARRIER_GAIN_P, 32'hFFFF_FFFF, 32'h0, "gain after a core reset");
    ring_write(REG_CARRIER_GAIN_P, 32'h0000_3333);
    expect_read(REG_CARRIER_GAIN_P, 32'hFFFF_FFFF, 32'h0000_3333, "access after a core reset");

    // reset right after a completed write: nothing replayed
    for (int low = 2; low <= 40; low += 19) begin
      ring_write(REG_REPLICA_ADDR, 32'h0000_00E0);
      ring_write_retry(REG_REPLICA_DATA, 32'h7777_0000 + 32'(low));
      ring_write(REG_CARRIER_GAIN_F, 32'h0000_4444);
      @(negedge clk);
      core_reset_pulse(real'(low));
      expect_read(REG_REPLICA_ADDR, 32'hFFFF_FFFF, 32'h0, "replica address after a core reset");
      expect_read(REG_CARRIER_GAIN_F, 32'hFFFF_FFFF, 32'h0, "gain cleared by a core reset");
      ring_write(REG_CARRIER_GAIN_F, 32'h0000_5555);
      expect_read(REG_CARRIER_GAIN_F, 32'hFFFF_FFFF, 32'h0000_5555, "access after a core reset");
    end

    // records waiting with the output stalled must not survive a reset
    @(negedge clk);
    m_axis_tready = 1'b0;
    ring_write(REG_SEARCH_SETUP, {17'h0, 8'd4, 2'd1, 3'd0, 2'd0});
    ring_write(REG_SEARCH_START, 32'h1);
    wait_search_done("stalled output");
    repeat (100) @(posedge clk);
    if (m_axis_tvalid !== 1'b1)
      fail("no record waiting at m_axis with tready low after a search");
    records_before = records_received;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    m_axis_tready = 1'b1;
    quiet_until = cycle + 3000;
    while (cycle < quiet_until) begin
      @(posedge clk);
      if (m_axis_tvalid !== 1'b0) begin
        fail("m_axis_tvalid rose after a core reset with no work queued");
        break;
      end
    end
    if (records_received != records_before || record_length != 0)
      fail("words left m_axis after the core reset");
    expect_read(REG_STATUS, 32'h0000_0F00, 32'h0, "status after a core reset");
    traffic_on = 1'b0;
    run_alignment();
  endtask

  // directed tests in the order given, each after a core reset but the first
  task automatic run_tests();
    string names[$];
    int from;
    from = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    foreach (names[n]) begin
      if (n != 0) begin
        @(negedge clk);
        core_reset_pulse(20.0);
        repeat (10) @(posedge clk);
      end
      case (names[n])
        "ring_reset": run_ring_reset();
        "core_reset": run_core_reset();
        default: fail({"unknown test ", names[n]});
      endcase
    end
  endtask

  // main
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 1.0;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (case_name != "")
      load_case();
    settings_done = 1'b1;
    clocks_running = 1'b1;
    $display("correlator_tb: case '%s' test '%s' seed %0d, clk %0.3f ns, ring_clk %0.3f ns, LAGS %0d",
             case_name, test_name, seed, period_ns, 2.0 * ring_half_ns, BUILD_LAGS);
    if (case_name != "")
      $display("correlator_tb: case files from %s", case_path);
    if (case_name == "" && test_name == "") begin
      fail("no +case or +test given");
      end_run();
    end
    if (error_count != 0)
      end_run();

    release_resets();

    if (case_name != "") begin
      @(negedge clk);
      m_axis_tready = !random_ready;
      run_case();
    end else begin
      watchdog_cycles = 400000;
      fork
        run_traffic();
      join_none
      run_tests();
      repeat (100) @(posedge clk);
      end_run();
    end
  end

endmodule
