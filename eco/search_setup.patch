--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -76,6 +76,7 @@
   localparam logic [7:0] ADDR_REPLICA_COMMIT = 8'h22;
   localparam logic [7:0] ADDR_CYCLE = 8'h28;
   localparam logic [31:0] ID_VALUE = 32'hC0AA_0000 + 32'(LAGS);
+  localparam int SEARCH_LAG_LIMIT = 1536;
 
   typedef enum logic [1:0] {
     CHECK,
@@ -163,8 +164,25 @@
     endcase
   end
 
+  // search setup range
+  // P and R of 0 count as 1. A start whose passes reach past the lag range,
+  // or whose replicas reach past the last slot, is refused.
+  logic [7:0] passes_used;
+  logic [1:0] replicas_used;
+  logic       passes_out_of_range;
+  logic       slots_out_of_range;
+  logic       start_refused;
+
+  assign passes_used = search_passes == 8'd0 ? 8'd1 : search_passes;
+  assign replicas_used = search_replica_count == 2'd0 ? 2'd1 : search_replica_count;
+  assign passes_out_of_range = 32'(passes_used) * 32'(LAGS) > 32'(SEARCH_LAG_LIMIT);
+  assign slots_out_of_range = 4'(search_first_slot) + 4'(replicas_used) > 4'd8;
+  assign start_refused = is_write
+                      && access_address == ADDR_SEARCH_START
+                      && (passes_out_of_range || slots_out_of_range);
+
   always_comb begin
-    if (!(is_write || is_read) || !is_mapped || (is_write && is_read_only)) begin
+    if (!(is_write || is_read) || !is_mapped || (is_write && is_read_only) || start_refused) begin
       access_status = RING_STATUS_BAD;
     end else if (is_write && write_busy) begin
       access_status = RING_STATUS_BUSY;
