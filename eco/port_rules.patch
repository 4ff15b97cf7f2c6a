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
index e31908a..47f12b0 100644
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
@@ -216,30 +219,55 @@ module detector
 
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
+  // The offset is registered from the pass at tag 7, and the borrow that it
+  // takes from bit 5 of the cycle count is registered a cycle ahead, while
+  // the last word slot is at tag 7. The count's borrow chain then starts at
+  // registers, since the offset's logic and the chain do not fit in one
+  // cycle. Bit 0 of an offset is 0.
   logic pass_end;
-  pass_kind_t end_kind;
-  logic [4:0] end_offset;
+  pass_kind_t early_kind;
+  logic signed [7:0] early_row_offset;
+  logic [4:0] early_end_offset;
+  logic [4:1] end_offset;
+  logic [4:0] next_cycle_low;
+  logic end_above;
+  logic end_level;
   logic [31:0] last_write_cycle;
   logic [3:1] build_pending;
   logic [3:1] build_parity;
   logic build;
 
   assign pass_end = tag[DEPTH].valid && tag[DEPTH].last;
-  assign end_kind = desc_bank[tag[DEPTH].parity].kind;
-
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
+  assign early_kind = desc_bank[tag[DEPTH-1].parity].kind;
+  assign early_row_offset = desc_bank[tag[DEPTH-1].parity].row_offset;
+  assign early_end_offset = early_kind == PASS_CONFIRM ? confirm_end_offset(early_row_offset) : 5'd6;
+  assign next_cycle_low = cycle_count[4:0] + 5'd1;
+
+  always_ff @(posedge free_clk) begin
+    end_offset <= early_end_offset[4:1];
+    if (tag[DEPTH-1].valid && tag[DEPTH-1].last) begin
+      end_above <= next_cycle_low[4] && !end_offset[4];
+      end_level <= next_cycle_low[4] == end_offset[4] && next_cycle_low[3:1] >= end_offset[3:1];
     end
   end
 
@@ -254,7 +282,8 @@ module detector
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
index dffe723..9707a4d 100644
--- a/tb/correlator_tb.sv
+++ b/tb/correlator_tb.sv
@@ -633,10 +633,16 @@ module correlator_tb;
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
@@ -670,6 +676,7 @@ module correlator_tb;
     logic [63:0] header;
     longint start;
     longint last_write;
+    longint expected_latency;
     string text;
     int key;
     int position;
@@ -698,12 +705,18 @@ module correlator_tb;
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
