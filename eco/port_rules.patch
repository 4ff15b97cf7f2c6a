diff --git a/rtl/correlator.sv b/rtl/correlator.sv
index ec95e7b..bc1b943 100644
--- a/rtl/correlator.sv
+++ b/rtl/correlator.sv
@@ -399,7 +399,9 @@ module correlator
     .clk_out(detector_clk)
   );
 
-  detector u_detector (
+  detector #(
+    .LAGS(LAGS)
+  ) u_detector (
     .clk(detector_clk),
     .rst(rst),
     .fo_valid(fo_valid),
diff --git a/rtl/detector.sv b/rtl/detector.sv
index e31908a..8510e97 100644
--- a/rtl/detector.sv
+++ b/rtl/detector.sv
@@ -1,5 +1,8 @@
 module detector
   import correlator_pkg::*;
+#(
+  parameter int LAGS = `CORRELATOR_LAGS
+)
 (
   input  logic clk,
   input  logic rst,
@@ -216,31 +219,63 @@ module detector
 
   // end of pass
   // Tag 8 is the write stage of the last word slot. A confirmation pass ends
-  // with the write of its last valid lane, search and tracking passes with
-  // the magnitude of their last output, six cycles before.
+  // with the write of the last word of its last lane that maps to a row of 0
+  // to 63, up to 30 cycles before, and one that writes no row ends there.
+  // Search and tracking passes end with the magnitude of their last output,
+  // six cycles before. Word slot s of a pass is position s[2:0] of pair
+  // s[4:3], and a lane's last word is at its odd position.
+  function automatic logic [4:0] confirm_end_offset(input logic signed [7:0] row_offset);
+    logic [4:0] offset;
+    logic [3:0] lag;
+    logic signed [8:0] row;
+    offset = '0;
+    for (int slot = 1; slot < 32; slot += 2) begin
+      lag = {slot[2], slot[4:3], slot[1]};
+      row = 9'(signed'({1'b0, lag})) + 9'(row_offset);
+      if (32'(lag) < LAGS && row >= 9'sd0 && row < 9'(CONFIRM_ROWS)) begin
+        offset = 5'(31 - slot);
+      end
+    end
+    return offset;
+  endfunction
+
+  // The slot descriptor's row offset and kind are registered while the
+  // pass's last word slot is at tag 4, the offset from them a cycle later,
+  // and the borrow that the offset takes from bit 5 of the cycle count a
+  // cycle ahead, while the slot is at tag 7, and 0 in other cycles. The
+  // count plus one reaches the offset when its bits 4 to 1 pass the offset
+  // less one, or meet it with bit 0 set, unless the count wraps. The count's borrow chain then
+  // starts at registers, since the offset's logic and the chain do not fit
+  // in one cycle. Bit 0 of an offset is 0. Tag 4's last flag alone loads the
+  // descriptor: it is set only with the valid flag, and one left by a core
+  // reset loads a value that no pass end reads.
   logic pass_end;
-  pass_kind_t end_kind;
-  logic [4:0] end_offset;
+  logic signed [7:0] end_row_offset;
+  logic end_confirm;
+  logic [4:0] end_offset_full;
+  logic [4:1] end_offset;
+  logic [4:1] end_offset_less;
+  logic end_above;
+  logic end_level;
   logic [31:0] last_write_cycle;
   logic [3:1] build_pending;
   logic [3:1] build_parity;
   logic build;
 
   assign pass_end = tag[DEPTH].valid && tag[DEPTH].last;
-  assign end_kind = desc_bank[tag[DEPTH].parity].kind;
+  assign end_offset_full = end_confirm ? confirm_end_offset(end_row_offset) : 5'd6;
+  assign end_offset_less = end_offset - 4'd1;
 
-  always_comb begin
-    if (end_kind != PASS_CONFIRM) begin
-      end_offset = 5'd6;
-    end else if (tag[DEPTH].lane_valid[3]) begin
-      end_offset = 5'd0;
-    end else if (tag[DEPTH].lane_valid[2]) begin
-      end_offset = 5'd2;
-    end else if (tag[DEPTH].lane_valid[1]) begin
-      end_offset = 5'd4;
-    end else begin
-      end_offset = 5'd6;
+  always_ff @(posedge free_clk) begin
+    if (tag[4].last) begin
+      end_row_offset <= slot_row_offset;
+      end_confirm <= slot_kind == PASS_CONFIRM;
     end
+    end_offset <= end_offset_full[4:1];
+    end_above <= tag[DEPTH-1].valid && tag[DEPTH-1].last
+                 && (end_offset == 4'd0 || (cycle_count[4:0] != 5'd31 && cycle_count[4:1] > end_offset_less));
+    end_level <= tag[DEPTH-1].valid && tag[DEPTH-1].last && cycle_count[4:0] != 5'd31
+                 && cycle_count[4:1] == end_offset_less && cycle_count[0];
   end
 
   logic last_write_clk;
@@ -254,7 +289,8 @@ module detector
   );
 
   always_ff @(posedge last_write_clk) begin
-    last_write_cycle <= cycle_count - 32'(end_offset);
+    last_write_cycle <= {cycle_count[31:5] - 27'(!(end_above || end_level)), cycle_count[4:1] - end_offset,
+                         cycle_count[0]};
   end
 
   always_ff @(posedge clk) begin
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index c9e38fc..a02d920 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -234,14 +234,20 @@ module register_file
   end
 
   // handshake
-  // After a core reset a request that is still high belongs to an access the
-  // reset aborted: it is answered with ERROR and never applied. The read data
-  // is left as it was, so a ring side that samples the old acknowledge late
-  // still sees stable data.
+  // An acknowledged access keeps its acknowledge, status and read data
+  // through a core reset until the ring side lowers the request. After a core
+  // reset any other request that is still high belongs to an access the reset
+  // aborted: CHECK answers it with ERROR and read data 0, and never applies it.
+  logic check_answer;
+
+  assign check_answer = state == CHECK && request_seen && !rst;
+
   always_ff @(posedge clk) begin
     if (rst) begin
-      state <= CHECK;
-      ring_ack <= 1'b0;
+      if (!(state == ACK && request_seen)) begin
+        state <= CHECK;
+        ring_ack <= 1'b0;
+      end
     end else begin
       case (state)
         CHECK: begin
@@ -288,14 +294,14 @@ module register_file
 
   clock_gate u_gate_response (
     .clk_in(clk),
-    .enable(state == APPLY),
+    .enable(state == APPLY || check_answer),
     .test_enable(scan_en),
     .force_on(1'b0),
     .clk_out(response_clk)
   );
 
   always_ff @(posedge response_clk) begin
-    ring_read_data <= is_read && access_status == RING_STATUS_OK ? read_value : '0;
+    ring_read_data <= state == APPLY && is_read && access_status == RING_STATUS_OK ? read_value : '0;
   end
 
   // configuration registers
@@ -400,6 +406,8 @@ module register_file
   end
 
   // hazards
+  // the crossing's rule, through core resets too
+  assert property (@(posedge clk) ring_ack && $past(ring_ack) |-> $stable(ring_status) && $stable(ring_read_data));
   assert property (@(posedge clk) disable iff (rst !== 1'b0) replica_written |-> replica_pending);
   assert property (@(posedge clk) disable iff (rst !== 1'b0) replica_pending && !replica_written |=> $stable(replica_address) && $stable(replica_data));
 
diff --git a/rtl/ring_node.sv b/rtl/ring_node.sv
index 32cca4d..5ffbe74 100644
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -111,7 +111,10 @@ module ring_node
     end
   end
 
-  assign frame_complete = in_strobe && in_index == 3'(FRAME_BYTES - 1) && local_frame && state == IDLE;
+  // A frame ends at its seventh byte only when the strobe is low in the next
+  // cycle: a longer strobe run is no frame.
+  assign frame_complete = in_strobe && !ring_in_strobe && in_index == 3'(FRAME_BYTES - 1) && local_frame
+                       && state == IDLE;
 
   // handshake with the core
   logic [1:0]  response_status;
diff --git a/tb/correlator_tb.sv b/tb/correlator_tb.sv
index dffe723..676a1d4 100644
--- a/tb/correlator_tb.sv
+++ b/tb/correlator_tb.sv
@@ -593,6 +593,8 @@ module correlator_tb;
   logic [32:0] collected_peaks[$];
   longint collected_first_start = -1;
   longint collected_accept = -1;
+  bit collect_tracks = 1'b0;
+  logic [63:0] collected_tracks[$];
 
   // pass bookkeeping for the figures and the peak list check
   longint pass_starts[$];
@@ -633,10 +635,16 @@ module correlator_tb;
   longint measure_stamp[$];
 
   localparam int SEARCH_LATENCY = 77;
-  localparam int CONFIRM_LATENCY = (BUILD_LAGS == 16) ? 83 : 79;
 
-  function automatic longint pass_latency(input logic [3:0] kind);
-    return (kind == KIND_CONFIRM) ? CONFIRM_LATENCY : SEARCH_LATENCY;
+  // A confirmation pass ends with the last row that it writes, which only the
+  // model knows, so the pass cycle comes from bits 63:32 of the expected
+  // payload. The stream's next expected record is this pass's own.
+  function automatic longint confirm_latency(input logic [63:0] header);
+    int key;
+    key = stream_key(header);
+    if (!compare_records || expect_queue[key].size() == 0)
+      return -1;
+    return longint'(expect_words[expect_queue[key][0] + 1][63:32]);
   endfunction
 
   function automatic bit record_zero_fields(input logic [63:0] words[16], input int length, output string text);
@@ -670,6 +678,7 @@ module correlator_tb;
     logic [63:0] header;
     longint start;
     longint last_write;
+    longint expected_latency;
     string text;
     int key;
     int position;
@@ -698,12 +707,18 @@ module correlator_tb;
         fail($sformatf("record %0d (%s) last bin write at cycle %0d for a pass started at %0d, a latency outside 32 to 90",
                        records_received - 1, kind_name(kind), last_write, start));
 
-      // search and tracking passes end with the magnitude of their last FFT output,
-      // confirmation passes with the bin write of their last valid lane
-      if (last_write - start != pass_latency(kind))
-        fail($sformatf("record %0d (%s, beam %0d) last bin write %0d cycles after its start, expected %0d",
-                       records_received - 1, kind_name(kind), header[55:54], last_write - start,
-                       pass_latency(kind)));
+      // search and tracking passes end with the magnitude of their last FFT output
+      if (kind != KIND_CONFIRM) begin
+        if (last_write - start != SEARCH_LATENCY)
+          fail($sformatf("record %0d (%s, beam %0d) last bin write %0d cycles after its start, expected %0d",
+                         records_received - 1, kind_name(kind), header[55:54], last_write - start, SEARCH_LATENCY));
+      end else begin
+        expected_latency = confirm_latency(header);
+        if (expected_latency >= 0 && last_write - start != expected_latency)
+          fail($sformatf("record %0d (confirmation pass, beam %0d, cell %0d, lag base %0d) last bin write in pass cycle %0d, its expected record gives %0d",
+                         records_received - 1, header[55:54], header[49], header[48:38], last_write - start,
+                         expected_latency));
+      end
       if (last_write - start > worst_latency)
         worst_latency = last_write - start;
       pass_starts.push_back(start);
@@ -766,6 +781,9 @@ module correlator_tb;
       for (int i = 1; i < 9; i++)
         collected_peaks.push_back(record_words[i][32:0]);
     end
+    if (collect_tracks && kind == KIND_TRACK)
+      for (int i = 0; i < 4; i++)
+        collected_tracks.push_back(record_words[i]);
 
     // against the case's expected records
     if (compare_records) begin
@@ -1563,6 +1581,59 @@ module correlator_tb;
     end
   endtask
 
+  // strobe runs of other than seven bytes
+  localparam int RUN_BYTES = 14;
+  localparam logic [31:0] RUN_DELAY_GAIN = 32'h0000_0C3C;
+  localparam logic [31:0] RUN_CARRIER_GAIN_F = 32'h0000_0A0A;
+
+  task automatic ring_send_run(input logic [8 * RUN_BYTES - 1:0] run, input int bytes);
+    for (int i = 0; i < bytes; i++) begin
+      @(negedge ring_clk);
+      ring_in_strobe = 1'b1;
+      ring_in_data = run[8 * i +: 8];
+    end
+    @(negedge ring_clk);
+    ring_in_strobe = 1'b0;
+    ring_in_data = '0;
+  endtask
+
+  // Bytes of a run may come out forwarded, so only a response frame fails.
+  task automatic strobe_run(input logic [8 * RUN_BYTES - 1:0] run, input int bytes, input string source);
+    logic [55:0] frame;
+    bit received;
+    string what;
+    what = $sformatf("strobe run of %0d bytes from %s", bytes, source);
+    expect_status(OP_WRITE, REG_DELAY_GAIN, RUN_DELAY_GAIN, STATUS_OK, what);
+    expect_status(OP_WRITE, REG_CARRIER_GAIN_F, RUN_CARRIER_GAIN_F, STATUS_OK, what);
+    odd_runs_allowed = 1'b1;
+    ring_send_run(run, bytes);
+    repeat (RESPONSE_TIMEOUT / 4) @(posedge ring_clk);
+    odd_runs_allowed = 1'b0;
+    while (ring_frames.size() != 0) begin
+      ring_receive(frame, received, 1);
+      if (frame[15])
+        fail($sformatf("%s answered %s: frame %014h", what, status_name(frame[14:12]), frame));
+    end
+    expect_read(REG_DELAY_GAIN, 32'hFFFF_FFFF, RUN_DELAY_GAIN, what);
+    expect_read(REG_CARRIER_GAIN_F, 32'hFFFF_FFFF, RUN_CARRIER_GAIN_F, what);
+  endtask
+
+  task automatic check_strobe_runs();
+    int short_runs[4] = '{1, 2, 3, 6};
+    int long_runs[4] = '{8, 9, 13, 14};
+    logic [55:0] gain_write;
+    logic [55:0] second_write;
+    logic [55:0] filler;
+    gain_write = {32'h0000_1234, REG_DELAY_GAIN, 6'b0, OP_WRITE, 8'h00};
+    second_write = {32'h0000_5678, REG_CARRIER_GAIN_F, 6'b0, OP_WRITE, 8'h00};
+    filler = 56'hBB_AA99_8877_6655;
+    foreach (short_runs[i])
+      strobe_run({56'h0, gain_write}, short_runs[i], "a DELAY_GAIN write");
+    foreach (long_runs[i])
+      strobe_run({filler, gain_write}, long_runs[i], "a DELAY_GAIN write");
+    strobe_run({second_write, gain_write}, 14, "two writes without an idle cycle");
+  endtask
+
   task automatic run_ring_reset();
     logic [31:0] address;
     logic [31:0] previous;
@@ -1683,6 +1754,9 @@ module correlator_tb;
                           "write for the next node with byte 0 in the ring reset");
     expect_read(REG_DELAY_GAIN, 32'hFFFF_FFFF, previous, "write for the next node with byte 0 in the ring reset");
 
+    // strobe runs too short or too long for a frame
+    check_strobe_runs();
+
     run_slow_core();
     run_ring_reset_hold();
   endtask
@@ -2040,10 +2114,14 @@ module correlator_tb;
              low_ns, first_ns, last_ns, step_ns, outcomes);
   endtask
 
+  function automatic logic [31:0] replica_pattern(input int word);
+    return {16'(word * 40503 + 7), 16'(word * 9973 + 3)};
+  endfunction
+
   task automatic load_replica(input logic [2:0] slot);
     ring_write(REG_REPLICA_ADDR, {24'h0, slot, 5'h0});
     for (int word = 0; word < 32; word++)
-      ring_write_retry(REG_REPLICA_DATA, {16'(word * 40503 + 7), 16'(word * 9973 + 3)});
+      ring_write_retry(REG_REPLICA_DATA, replica_pattern(word));
     expect_read(REG_REPLICA_ADDR, 32'hFF, {24'h0, slot, 5'h0}, "replica load");
   endtask
 
@@ -2144,6 +2222,250 @@ module correlator_tb;
     collect_searches = 1'b0;
   endtask
 
+  // core reset in the handshake
+  // The node raises the request at the second ring_clk edge after ring_send
+  // returns. The core's synchronizer passes it at the second clk edge after
+  // that one, and the apply cycle starts at the third, where this task
+  // returns. A clk edge at the very time of the ring_clk edge samples the old
+  // request, so it is not counted.
+  task automatic wait_apply_cycle();
+    real raised_ns;
+    repeat (2) @(posedge ring_clk);
+    raised_ns = $realtime;
+    do
+      @(posedge clk);
+    while ($realtime <= raised_ns);
+    repeat (2) @(posedge clk);
+  endtask
+
+  // rst_n falls in the middle of the clk cycle that starts `after` cycles
+  // after the apply cycle ends, when the acknowledge is already high, and
+  // stays low for 3 cycles.
+  task automatic access_under_core_reset(input logic [1:0] op, input logic [7:0] address, input logic [31:0] write_data,
+                                         input int after, input string what, output logic [2:0] status,
+                                         output logic [31:0] data);
+    logic [55:0] frame;
+    bit received;
+    ring_send({write_data, address, 6'b0, op, 8'h00});
+    wait_apply_cycle();
+    repeat (after + 1) @(posedge clk);
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (3) @(negedge clk);
+    rst_n = 1'b1;
+    ring_receive(frame, received, RESPONSE_TIMEOUT);
+    status = STATUS_NONE;
+    data = '0;
+    if (!received)
+      fail($sformatf("%s: op %0d at 0x%02h got no answer", what, op, address));
+    else
+      check_response(frame, op, address, write_data, status, data);
+  endtask
+
+  // early, prompt and late of a tracking pass: bin 4, the sum of the eight
+  // sub-blocks, of pass lags 5, 6 and 7 at lag base 1,512 over window_sample
+  function automatic logic [63:0] track_correlation(input logic [31:0] words[32], input int lag);
+    int sum_i;
+    int sum_q;
+    sum_i = 0;
+    sum_q = 0;
+    for (int k = 0; k < 512; k++) begin
+      logic [7:0] sample;
+      int xi;
+      int xq;
+      int ci;
+      int cq;
+      sample = window_sample(1512 + lag + k);
+      xi = int'(signed'(sample[3:0]));
+      xq = int'(signed'(sample[7:4]));
+      ci = words[k / 16][k % 16] ? -1 : 1;
+      cq = words[k / 16][16 + k % 16] ? -1 : 1;
+      sum_i += xi * ci + xq * cq;
+      sum_q += xq * ci - xi * cq;
+    end
+    return {32'(sum_q), 32'(sum_i)};
+  endfunction
+
+  localparam logic [2:0] HANDSHAKE_SLOT = 3'd6;
+  localparam int APPLY_SWEEP = 24;
+
+  logic [31:0] handshake_words[32];
+
+  // After the core reset beam 3's SSS slot is 6 again and its window opens at
+  // W = 0, so the tracking pass of the next burst reads the word that the
+  // REPLICA_DATA write before the reset put into the store.
+  task automatic check_track_words(input logic [31:0] old_words[32], input string what);
+    logic [63:0] expected[3];
+    logic [63:0] old_values[3];
+    bit old_word_kept;
+    bit new_word_seen;
+    int updates;
+    int waited;
+    old_word_kept = 1'b1;
+    new_word_seen = 1'b0;
+    for (int i = 0; i < 3; i++) begin
+      expected[i] = track_correlation(handshake_words, 5 + i);
+      old_values[i] = track_correlation(old_words, 5 + i);
+      if (expected[i] !== old_values[i])
+        new_word_seen = 1'b1;
+    end
+    if (!new_word_seen)
+      fail($sformatf("%s: the new replica word gives the old word's early, prompt and late", what));
+
+    collected_tracks.delete();
+    collect_tracks = 1'b1;
+    updates = records_by_kind[KIND_UPDATE];
+    expect_status(OP_WRITE, REG_TRACK_ENABLE, 32'h8, STATUS_OK, what);
+    send_placed_burst(2'd3, 0);
+    waited = 0;
+    while ((collected_tracks.size() < 4 || records_by_kind[KIND_UPDATE] == updates) && waited < 2000) begin
+      @(posedge clk);
+      waited++;
+    end
+    collect_tracks = 1'b0;
+    if (collected_tracks.size() != 4) begin
+      fail($sformatf("%s: %0d tracking pass records of beam 3, expected 1", what, collected_tracks.size() / 4));
+      return;
+    end
+    if (collected_tracks[0][55:54] != 2'd3 || collected_tracks[0][52:50] != HANDSHAKE_SLOT) begin
+      fail($sformatf("%s: tracking pass record header %016h, expected beam 3 on slot %0d", what,
+                     collected_tracks[0], HANDSHAKE_SLOT));
+      return;
+    end
+    for (int i = 0; i < 3; i++)
+      if (collected_tracks[1 + i] !== old_values[i])
+        old_word_kept = 1'b0;
+    if (old_word_kept)
+      fail($sformatf("%s: tracking pass of beam 3 shows the old replica word", what));
+    else
+      for (int i = 0; i < 3; i++)
+        if (collected_tracks[1 + i] !== expected[i])
+          fail($sformatf("%s: tracking pass of beam 3 word %0d:%s", what, 1 + i,
+                         word_difference(KIND_TRACK, 1 + i, expected[i], collected_tracks[1 + i], '1)));
+  endtask
+
+  // A write that the core applied and acknowledged before a core reset ends
+  // with OK. The REPLICA_DATA word is already in the store by then, and the
+  // reset clears REPLICA_ADDR and CARRIER_GAIN_P.
+  task automatic acknowledged_writes(output string outcomes);
+    logic [31:0] old_words[32];
+    logic [31:0] data;
+    logic [2:0] status;
+    logic [4:0] word;
+    string what;
+    string gain_outcomes;
+    outcomes = "";
+    gain_outcomes = "";
+    for (int after = 0; after < APPLY_SWEEP; after++) begin
+      what = $sformatf("core reset in the handshake, clk %0.3f ns, rst_n low %0d cycles after the apply cycle",
+                       period_ns, after);
+      word = 5'(after * 7);
+      old_words = handshake_words;
+      expect_status(OP_WRITE, REG_REPLICA_ADDR, {24'h0, HANDSHAKE_SLOT, word}, STATUS_OK, what);
+      access_under_core_reset(OP_WRITE, REG_REPLICA_DATA, ~old_words[word], after, what, status, data);
+      if (status != STATUS_OK)
+        fail($sformatf("%s: REPLICA_DATA acknowledged before a core reset answered %s", what, status_name(status)));
+      outcomes = {outcomes, (status == STATUS_OK) ? "O" : (status == STATUS_ERROR) ? "E" : "?"};
+      handshake_words[word] = ~old_words[word];
+      expect_read(REG_REPLICA_ADDR, 32'hFFFF_FFFF, 32'h0, what);
+      check_track_words(old_words, what);
+
+      access_under_core_reset(OP_WRITE, REG_CARRIER_GAIN_P, 32'h0000_6A00 + 32'(after), after, what, status, data);
+      if (status != STATUS_OK)
+        fail($sformatf("%s: CARRIER_GAIN_P acknowledged before a core reset answered %s", what, status_name(status)));
+      gain_outcomes = {gain_outcomes, (status == STATUS_OK) ? "O" : (status == STATUS_ERROR) ? "E" : "?"};
+      expect_read(REG_CARRIER_GAIN_P, 32'hFFFF_FFFF, 32'h0, what);
+    end
+    outcomes = {"REPLICA_DATA ", outcomes, ", CARRIER_GAIN_P ", gain_outcomes};
+  endtask
+
+  // A request that the node raised before it sees the core reset, and that
+  // the core first sees in reset, is answered ERROR with read data 0, not with
+  // the read data of the access before.
+  task automatic request_in_core_reset(output string outcome);
+    logic [55:0] frame;
+    logic [31:0] data;
+    logic [2:0] status;
+    bit received;
+    string what;
+    what = $sformatf("core reset in the handshake, clk %0.3f ns, rst_n low as the ID read's request rises", period_ns);
+    outcome = "ID read no answer";
+    expect_status(OP_WRITE, REG_CARRIER_GAIN_F, 32'h0000_0104, STATUS_OK, what);
+    expect_status(OP_READ, REG_CARRIER_GAIN_F, 32'h0000_0104, STATUS_OK, what);
+    ring_send({32'h0, REG_ID, 6'b0, OP_READ, 8'h00});
+    core_reset_pulse(400.0);
+    ring_receive(frame, received, RESPONSE_TIMEOUT);
+    if (!received) begin
+      fail($sformatf("%s: no answer", what));
+      return;
+    end
+    check_response(frame, OP_READ, REG_ID, 32'h0, status, data);
+    outcome = $sformatf("ID read %s with 0x%08h", status_name(status), data);
+    if (status != STATUS_ERROR || data !== 32'h0)
+      fail($sformatf("%s: answered %s with data 0x%08h, expected ERROR with data 0", what, status_name(status), data));
+    expect_read(REG_CARRIER_GAIN_F, 32'hFFFF_FFFF, 32'h0, what);
+  endtask
+
+  // The ring node takes the status at the third ring_clk edge after the
+  // acknowledge rises. The sweep moves the first cycle of the synchronized
+  // reset over about 12 ns either side of two ring_clk cycles after the
+  // acknowledge, one clk cycle at a time, so that it meets that edge.
+  task automatic busy_under_core_reset(output string outcomes);
+    logic [31:0] data;
+    logic [2:0] status;
+    int centre;
+    int spread;
+    string what;
+    centre = int'(4.0 * ring_half_ns / period_ns) - 2;
+    if (centre < 0)
+      centre = 0;
+    spread = int'($ceil(12.0 / period_ns));
+    outcomes = "";
+    for (int after = (centre > spread) ? centre - spread : 0; after <= centre + spread; after++) begin
+      what = $sformatf("core reset in the handshake, clk %0.3f ns, rst_n low %0d cycles after a SEARCH_START's apply cycle",
+                       period_ns, after);
+      expect_status(OP_WRITE, REG_SEARCH_START, 32'h1, STATUS_OK, what);
+      access_under_core_reset(OP_WRITE, REG_SEARCH_START, 32'h1, after, what, status, data);
+      if (status != STATUS_BUSY)
+        fail($sformatf("%s: SEARCH_START acknowledged BUSY before a core reset answered %s", what,
+                       status_name(status)));
+      outcomes = {outcomes, (status == STATUS_BUSY) ? "B" : (status == STATUS_ERROR) ? "E" : "?"};
+      expect_read(REG_STATUS, 32'h0000_0300, 32'h0, what);
+    end
+    outcomes = $sformatf("SEARCH_START from %0d to %0d cycles %s", (centre > spread) ? centre - spread : 0,
+                         centre + spread, outcomes);
+  endtask
+
+  // at the run's own period, 1.0 ns if that differs, and 30 ns
+  task automatic run_handshake_reset();
+    real core_period;
+    real periods[$];
+    string written;
+    string raised;
+    string busy;
+    core_period = period_ns;
+    periods.push_back(core_period);
+    if (core_period != 1.0)
+      periods.push_back(1.0);
+    periods.push_back(30.0);
+    load_replica(HANDSHAKE_SLOT);
+    for (int word = 0; word < 32; word++)
+      handshake_words[word] = replica_pattern(word);
+    foreach (periods[p]) begin
+      @(negedge clk);
+      period_ns = periods[p];
+      repeat (4) @(posedge clk);
+      acknowledged_writes(written);
+      request_in_core_reset(raised);
+      busy_under_core_reset(busy);
+      $display("core reset in the handshake at clk %0.3f ns, rst_n low for 3 cycles from the given cycle after the apply cycle: %s; %s; %s (O OK, B BUSY, E ERROR)",
+               period_ns, written, raised, busy);
+    end
+    @(negedge clk);
+    period_ns = core_period;
+    repeat (4) @(posedge clk);
+  endtask
+
   localparam int HELD_SEARCH_PASSES = 12;
 
   task automatic run_core_reset();
@@ -2282,6 +2604,7 @@ module correlator_tb;
     expect_read(REG_STATUS, 32'h0000_0F00, 32'h0, "status after a core reset");
     traffic_on = 1'b0;
     run_alignment();
+    run_handshake_reset();
   endtask
 
   // directed tests in the order given, each after a core reset but the first
@@ -2337,7 +2660,7 @@ module correlator_tb;
       m_axis_tready = !random_ready;
       run_case();
     end else begin
-      watchdog_cycles = 400000;
+      watchdog_cycles = 600000;
       fork
         run_traffic();
       join_none
