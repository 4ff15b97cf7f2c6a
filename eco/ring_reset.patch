--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -126,42 +126,72 @@
     end
   end
 
+  // A ring reset hands an access whose frame is complete on to the core,
+  // unless the core is in reset too, because with a slow clk the core may not
+  // have sampled the request yet. The access then ends without a response.
+  logic hold_access;
+  logic response_dropped;
+
+  assign hold_access = (state == ISSUE || state == WAIT_ACK) && !core_in_reset;
+
   always_ff @(posedge clk) begin
     if (rst) begin
-      state <= IDLE;
-      request <= 1'b0;
-    end else begin
-      case (state)
-        IDLE: begin
-          if (frame_complete) begin
-            state <= ISSUE;
-          end
+      response_dropped <= hold_access;
+    end else if (state == IDLE) begin
+      response_dropped <= 1'b0;
+    end
+  end
+
+  node_state_t next_state;
+  logic        next_request;
+
+  always_comb begin
+    next_state = state;
+    next_request = request;
+    case (state)
+      IDLE: begin
+        if (frame_complete) begin
+          next_state = ISSUE;
         end
+      end
 
-        ISSUE: begin
-          if (core_in_reset) begin
-            state <= RESPOND;
-          end else if (!ack_seen) begin
-            request <= 1'b1;
-            state <= WAIT_ACK;
-          end
+      ISSUE: begin
+        if (core_in_reset) begin
+          next_state = RESPOND;
+        end else if (!ack_seen) begin
+          next_request = 1'b1;
+          next_state = WAIT_ACK;
         end
+      end
 
-        WAIT_ACK: begin
-          if (ack_seen) begin
-            request <= 1'b0;
-            state <= RESPOND;
-          end
+      WAIT_ACK: begin
+        if (ack_seen) begin
+          next_request = 1'b0;
+          next_state = RESPOND;
         end
+      end
 
-        RESPOND: begin
-          if (send_done) begin
-            state <= IDLE;
-          end
+      RESPOND: begin
+        if (send_done) begin
+          next_state = IDLE;
         end
+      end
+
+      default: next_state = IDLE;
+    endcase
+  end
 
-        default: state <= IDLE;
-      endcase
+  always_ff @(posedge clk) begin
+    if (rst && !hold_access) begin
+      state <= IDLE;
+      request <= 1'b0;
+    end else begin
+      request <= next_request;
+      if (next_state == RESPOND && (rst || response_dropped)) begin
+        state <= IDLE;
+      end else begin
+        state <= next_state;
+      end
     end
   end
 
--- a/tb/correlator_tb.sv
+++ b/tb/correlator_tb.sv
@@ -1684,6 +1684,7 @@
     expect_read(REG_DELAY_GAIN, 32'hFFFF_FFFF, previous, "write for the next node with byte 0 in the ring reset");
 
     run_slow_core();
+    run_ring_reset_hold();
   endtask
 
   // With the core clock ten times slower than the ring clock, the acknowledge
@@ -1713,6 +1714,275 @@
     @(negedge clk);
     period_ns = core_period;
     repeat (4) @(posedge clk);
+  endtask
+
+  // ring reset over an access that the core has not acknowledged
+  // The node holds such an access through the reset until the core
+  // acknowledges it, and drops its response. At 30 ns and 40 ns the core
+  // samples a request after a ring reset that follows its frame at once has
+  // acted, and 100 ns is the slow core clock.
+  function automatic real hold_period(input int index, input real own);
+    case (index)
+      0: return own;
+      1: return 30.0;
+      2: return 40.0;
+      default: return SLOW_CORE_PERIOD_NS;
+    endcase
+  endfunction
+
+  int ring_out_bytes = 0;
+  always @(posedge ring_clk)
+    if (ring_out_strobe !== 1'b0)
+      ring_out_bytes <= ring_out_bytes + 1;
+
+  real ring_release_ns = 0.0;
+  int bytes_at_reset = 0;
+
+  // ring_rst_n falls for the edge that samples byte fall_byte of the frame, 7
+  // being the edge after the last byte. The synchronized reset acts two edges
+  // later, and bytes_at_reset is taken once that edge has been sampled.
+  task automatic frame_under_ring_reset(input logic [55:0] frame, input int bytes, input int fall_byte,
+                                        input int low_cycles);
+    fork
+      ring_send(frame, bytes);
+      begin
+        repeat (fall_byte + 1) @(negedge ring_clk);
+        ring_rst_n = 1'b0;
+        fork
+          begin
+            repeat (3) @(posedge ring_clk);
+            @(negedge ring_clk);
+            bytes_at_reset = ring_out_bytes;
+          end
+          begin
+            repeat (low_cycles) @(negedge ring_clk);
+            ring_rst_n = 1'b1;
+            ring_release_ns = $realtime;
+          end
+        join
+      end
+    join
+  endtask
+
+  // A frame for this node is taken again from the first edge at least 8 clk
+  // and 10 ring_clk cycles after ring_rst_n rises. ring_send drives its first
+  // byte for the edge after the one waited for here.
+  task automatic wait_for_bound();
+    real bound_ns;
+    bound_ns = ring_release_ns + 8.0 * period_ns + 20.0 * ring_half_ns;
+    @(posedge ring_clk);
+    while ($realtime + 2.0 * ring_half_ns < bound_ns)
+      @(posedge ring_clk);
+  endtask
+
+  task automatic wait_past_bound();
+    repeat (int'(8.0 * period_ns / (2.0 * ring_half_ns)) + 10) @(posedge ring_clk);
+  endtask
+
+  // The old acknowledge has fallen, so a request is raised as soon as its frame ends.
+  task automatic wait_acknowledge_low();
+    repeat (4) @(posedge clk);
+    repeat (3) @(posedge ring_clk);
+  endtask
+
+  // A frame is complete when ring_rst_n is still high at the edge of its sixth
+  // byte. held marks the resets that act before the core can have answered.
+  task automatic ring_reset_write(input int bytes, input int fall_byte, input int low_cycles, input bit held,
+                                  input bit old_acknowledge, input bit knock, inout string outcomes);
+    logic [31:0] previous;
+    logic [31:0] expected;
+    logic [31:0] data;
+    logic [55:0] frame;
+    logic [2:0] status;
+    int bytes_before;
+    int answers;
+    bit complete;
+    bit received;
+    string what;
+    string outcome;
+
+    complete = bytes == 7 && fall_byte >= 6;
+    what = $sformatf("clk %0.3f ns, %0d-byte REPLICA_DATA frame, ring_rst_n low from byte %0d for %0d cycles",
+                     period_ns, bytes, fall_byte, low_cycles);
+    ring_read(REG_REPLICA_ADDR, previous);
+    if (!old_acknowledge)
+      wait_acknowledge_low();
+    bytes_before = ring_out_bytes;
+    odd_runs_allowed = 1'b1;
+    frame_under_ring_reset({32'h6B6B_0000 + 32'(fall_byte), REG_REPLICA_DATA, 6'b0, OP_WRITE, 8'h00}, bytes,
+                           fall_byte, low_cycles);
+
+    // a request for this node while the access is still held
+    if (knock)
+      ring_send({32'h0000_0BAD, REG_CARRIER_GAIN_P, 6'b0, OP_WRITE, 8'h00});
+
+    wait_for_bound();
+    odd_runs_allowed = 1'b0;
+    if (ring_out_bytes != bytes_at_reset)
+      fail($sformatf("%s: %0d bytes came out after the synchronized ring reset", what, ring_out_bytes - bytes_at_reset));
+    else if ((held || !complete) && ring_out_bytes != bytes_before)
+      fail($sformatf("%s: %0d bytes came out before the reset acted", what, ring_out_bytes - bytes_before));
+    answers = 0;
+    while (ring_frames.size() != 0) begin
+      ring_receive(frame, received, 1);
+      if (frame === {32'h6B6B_0000 + 32'(fall_byte), REG_REPLICA_DATA, 8'h81, 8'h00} && answers == 0)
+        answers++;
+      else
+        fail($sformatf("%s: frame %014h came out before the access at the bound", what, frame));
+    end
+
+    // the access at the bound
+    expected = complete ? {24'h0, previous[7:5], previous[4:0] + 5'd1} : {24'h0, previous[7:0]};
+    ring_access(OP_READ, REG_REPLICA_ADDR, '0, status, data);
+    if (status != STATUS_OK)
+      fail($sformatf("%s: read of REPLICA_ADDR at the bound answered %s", what, status_name(status)));
+    else if (data !== expected)
+      fail($sformatf("%s: replica address went from 0x%02h to 0x%02h, expected 0x%02h", what, previous[7:0],
+                     data[7:0], expected[7:0]));
+    if (status != STATUS_OK)
+      outcome = "?";
+    else if (data[7:0] == previous[7:0])
+      outcome = (answers != 0) ? "?" : "-";
+    else if (data[7:0] == expected[7:0])
+      outcome = (answers != 0) ? "A" : "H";
+    else
+      outcome = "?";
+
+    bytes_before = ring_out_bytes;
+    wait_past_bound();
+    if (ring_out_bytes != bytes_before)
+      fail($sformatf("%s: %0d bytes came out after the answer at the bound", what, ring_out_bytes - bytes_before));
+    while (ring_frames.size() != 0)
+      ring_receive(frame, received, 1);
+    if (knock)
+      expect_read(REG_CARRIER_GAIN_P, 32'hFFFF_FFFF, 32'h0000_1357, {what, ", request while held"});
+    outcomes = {outcomes, outcome};
+  endtask
+
+  // A ring reset while the node sees the core in reset clears the handshake:
+  // the request falls at once and the access ends without a response. The
+  // core reset ends after the ring reset (order 0), during it (order 1), or
+  // just before it acts, so that the core leaving reset still sees the request
+  // and answers it with ERROR after the node has let it fall (order 2).
+  task automatic ring_reset_in_core_reset(input int order);
+    logic [31:0] data;
+    logic [2:0] status;
+    int bytes_before;
+    int lead_cycles;
+    real release_ns;
+    string what;
+
+    what = $sformatf("clk %0.3f ns, ring reset during a core reset, %s", period_ns,
+                     order == 0 ? "ring released first" : order == 1 ? "core released first" :
+                     "core released as the ring reset acts");
+    ring_write(REG_REPLICA_ADDR, 32'h0000_00E0);
+    ring_write(REG_CARRIER_GAIN_P, 32'h0000_2B2B);
+    wait_acknowledge_low();
+    bytes_before = ring_out_bytes;
+
+    // the core reset falls between ISSUE and the raised request, so the core never applies it
+    ring_send({32'h4D4D_0000, REG_REPLICA_DATA, 6'b0, OP_WRITE, 8'h00});
+    @(negedge ring_clk);
+    rst_n = 1'b0;
+    repeat (2) @(posedge clk);
+    repeat (3) @(posedge ring_clk);
+
+    if (order == 0) begin
+      ring_reset_pulse(4);
+      after_ring_release();
+      if (ring_out_bytes != bytes_before)
+        fail($sformatf("%s: %0d bytes came out before the access after the ring reset", what,
+                       ring_out_bytes - bytes_before));
+      ring_access(OP_WRITE, REG_CARRIER_GAIN_F, 32'h0000_3C3C, status, data);
+      if (status != STATUS_ERROR)
+        fail($sformatf("%s: write in the first cycle after the ring reset answered %s, expected ERROR", what,
+                       status_name(status)));
+      @(negedge clk);
+      rst_n = 1'b1;
+      repeat (3) @(posedge clk);
+      repeat (6) @(posedge ring_clk);
+    end else begin
+      // The ring reset acts 2.5 ring_clk cycles after ring_rst_n falls. In
+      // order 2, rst_n rises at the first clk falling edge after that time less
+      // one ring_clk cycle and 1.5 clk cycles.
+      @(negedge ring_clk);
+      lead_cycles = (order == 1) ? 0 : int'($ceil((1.5 * period_ns - 3.0 * ring_half_ns) / (2.0 * ring_half_ns)));
+      if (lead_cycles < 0)
+        lead_cycles = 0;
+      release_ns = $realtime + 2.0 * ring_half_ns * real'(lead_cycles) + 3.0 * ring_half_ns - 1.5 * period_ns;
+      fork
+        if (order == 2) begin
+          #(release_ns - $realtime);
+          @(negedge clk);
+          rst_n = 1'b1;
+        end
+        begin
+          repeat (lead_cycles) @(negedge ring_clk);
+          ring_rst_n = 1'b0;
+          repeat (3) @(posedge ring_clk);
+          if (order == 1) begin
+            @(negedge clk);
+            rst_n = 1'b1;
+          end
+          repeat (3) @(negedge ring_clk);
+          ring_rst_n = 1'b1;
+          ring_release_ns = $realtime;
+        end
+      join
+      wait_for_bound();
+      if (ring_out_bytes != bytes_before)
+        fail($sformatf("%s: %0d bytes came out before the access at the bound", what, ring_out_bytes - bytes_before));
+    end
+
+    ring_access(OP_READ, REG_REPLICA_ADDR, '0, status, data);
+    if (status != STATUS_OK)
+      fail($sformatf("%s: read of REPLICA_ADDR answered %s", what, status_name(status)));
+    else if (data !== 32'h0)
+      fail($sformatf("%s: replica address reads 0x%08h, expected its reset value", what, data));
+    expect_read(REG_CARRIER_GAIN_P, 32'hFFFF_FFFF, 32'h0, what);
+    expect_read(REG_CARRIER_GAIN_F, 32'hFFFF_FFFF, 32'h0, what);
+    bytes_before = ring_out_bytes;
+    wait_past_bound();
+    if (ring_out_bytes != bytes_before || ring_frames.size() != 0)
+      fail($sformatf("%s: %0d bytes came out after the last access", what, ring_out_bytes - bytes_before));
+  endtask
+
+  task automatic run_ring_reset_hold();
+    real core_period;
+    int held_last;
+    int sweep_last;
+    string outcomes;
+    core_period = period_ns;
+    for (int p = 0; p < 4; p++) begin
+      @(negedge clk);
+      period_ns = hold_period(p, core_period);
+      repeat (4) @(posedge clk);
+      ring_write(REG_REPLICA_ADDR, 32'h0000_00E0);
+      ring_write(REG_CARRIER_GAIN_P, 32'h0000_1357);
+      held_last = 8 + int'($floor(3.0 * period_ns / (2.0 * ring_half_ns)));
+      sweep_last = 24 + int'($ceil(4.0 * period_ns / (2.0 * ring_half_ns)));
+
+      // frames cut short or without their sixth byte before the reset
+      outcomes = "";
+      ring_reset_write(6, 6, 1, 1'b0, 1'b0, 1'b0, outcomes);
+      ring_reset_write(4, 4, 12, 1'b0, 1'b0, 1'b0, outcomes);
+      ring_reset_write(7, 5, 1, 1'b0, 1'b0, 1'b0, outcomes);
+      ring_reset_write(7, 5, 60, 1'b0, 1'b0, 1'b0, outcomes);
+
+      // complete frames, the first two behind the acknowledge of the read before
+      for (int fall = 6; fall <= sweep_last; fall++)
+        ring_reset_write(7, fall, 1, fall <= held_last, fall <= 7, p != 0 && fall <= 7, outcomes);
+      ring_reset_write(7, 6, 60, 1'b1, 1'b1, 1'b0, outcomes);
+      ring_reset_write(7, 7, 60, 1'b1, 1'b0, 1'b0, outcomes);
+      $display("ring reset over a REPLICA_DATA write at clk %0.3f ns, cut frames, then ring_rst_n low from byte 6 to %0d, then two long resets: %s (- not applied, H applied once without an answer, A applied once and answered, ? neither)",
+               period_ns, sweep_last, outcomes);
+
+      for (int order = 0; order < 3; order++)
+        ring_reset_in_core_reset(order);
+    end
+    @(negedge clk);
+    period_ns = core_period;
+    repeat (4) @(posedge clk);
   endtask
 
   task automatic core_reset_at(input real delay_ns, input real low_ns);
