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
 
