--- a/model/correlator_model.py
+++ b/model/correlator_model.py
@@ -59,6 +59,7 @@
 BIN_LIMIT = 0xFFFF
 COUNTER_LIMIT = (1 << 20) - 1
 CELL_LAG_LIMIT = 1440
+SEARCH_LAG_LIMIT = 1536
 MASK32 = 0xFFFFFFFF
 MASK64 = (1 << 64) - 1
 
@@ -178,6 +179,7 @@
         self.bin_memory = [[0] * 128 for _ in range(CELLS)]
         self.records = []
         self.pass_order = []
+        self.in_reset = False
         self.reset()
 
     # core reset: memories keep their contents
@@ -205,9 +207,19 @@
         self.reading_beam = None
         self._window_cache = {}
 
+    # a core reset held over ring accesses, which the ring node answers with ERROR
+    def hold_reset(self):
+        self.reset()
+        self.in_reset = True
+
+    def release_reset(self):
+        self.in_reset = False
+
     # register ring
     def write(self, address, data):
         data &= MASK32
+        if self.in_reset:
+            return ERROR
         if address in (ID, STATUS, CYCLE, SPARE_SLOT) or BEAM_SLOT <= address < BEAM_SLOT + BEAMS:
             return BAD
         if address == TRACK_ENABLE:
@@ -250,6 +262,8 @@
         return OK
 
     def read(self, address):
+        if self.in_reset:
+            return ERROR, 0
         if address == ID:
             return OK, 0xC0AA0000 + self.lags
         if address == STATUS:
@@ -307,18 +321,17 @@
         return value
 
     def _search_start(self):
-        if self.search is not None:
-            return BUSY
         setup = self.search_setup
         # R = 0 acts as R = 1 and P = 0 as P = 1
         request = SearchRequest(beam=setup & 0x3, first_slot=(setup >> 2) & 0x7,
                                 replicas=max(1, (setup >> 5) & 0x3),
                                 passes=max(1, (setup >> 7) & 0xFF))
-        if request.first_slot + request.replicas > SLOTS:
-            raise UsageError("search slots run past slot 7")
-        last_base = (request.passes - 1) * self.lags
-        if last_base + self.lags - 1 + dp.CHIPS > dp.WINDOW_SAMPLES:
-            raise UsageError("search lag bases run past the window")
+
+        # a setup past the lag range or the last slot is refused, ahead of BUSY
+        if request.passes * self.lags > SEARCH_LAG_LIMIT or request.first_slot + request.replicas > SLOTS:
+            return BAD
+        if self.search is not None:
+            return BUSY
         self.search = request
         self.peak_list = []
         if self.windows[request.beam].state == COMPLETE:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -339,3 +339,40 @@
     assert cm.confirm_pass_count(12) == 6
     assert cm.record_words(cm.SEARCH, search_last=True) == 11
     assert cm.record_words(cm.TRACK) == 9
+
+
+def test_search_setup_refused():
+    def setup(beam, first_slot, replicas, passes):
+        return beam | (first_slot << 2) | (replicas << 5) | (passes << 7)
+
+    for lags, last in ((16, 96), (12, 128)):
+        model = cm.Correlator(lags)
+        for refused in (setup(0, 0, 1, last + 1), setup(1, 0, 3, 255), setup(0, 7, 2, 1),
+                        setup(0, 6, 3, 1), setup(0, 5, 3, last + 1)):
+            model.write(cm.SEARCH_SETUP, refused)
+            assert model.write(cm.SEARCH_START, 1) == cm.BAD
+            assert model.read(cm.SEARCH_SETUP) == (cm.OK, refused)
+            assert model.read(cm.STATUS) == (cm.OK, 0)
+            assert model.search is None
+        for accepted in (setup(2, 0, 3, last), setup(0, 7, 0, 0), setup(0, 7, 1, 1),
+                         setup(0, 6, 2, 1), setup(0, 5, 3, 1)):
+            model.write(cm.SEARCH_SETUP, accepted)
+            assert model.write(cm.SEARCH_START, 1) == cm.OK
+            assert model.read(cm.STATUS)[1] == cm.STATUS_SEARCH_WAITING
+            model.search = None
+
+    # BAD ahead of BUSY, ERROR ahead of both
+    model = cm.Correlator()
+    model.write(cm.SEARCH_SETUP, setup(0, 0, 1, 4))
+    assert model.write(cm.SEARCH_START, 1) == cm.OK
+    assert model.write(cm.SEARCH_START, 1) == cm.BUSY
+    model.write(cm.SEARCH_SETUP, setup(0, 0, 1, 97))
+    assert model.write(cm.SEARCH_START, 1) == cm.BAD
+    assert model.search.passes == 4
+    model.hold_reset()
+    assert model.write(cm.SEARCH_START, 1) == cm.ERROR
+    assert model.read(cm.SEARCH_SETUP) == (cm.ERROR, 0)
+    model.release_reset()
+    assert model.read(cm.SEARCH_SETUP) == (cm.OK, 0)
+    assert model.write(cm.SEARCH_START, 1) == cm.OK
+    assert model.search.passes == 1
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
--- a/tb/correlator_tb.sv
+++ b/tb/correlator_tb.sv
@@ -895,7 +895,8 @@
 
   task automatic run_ring();
     logic [127:0] entry;
-    logic [7:0] op;
+    logic [3:0] op;
+    logic [2:0] expected;
     logic [7:0] address;
     logic [31:0] mask;
     logic [31:0] value;
@@ -905,21 +906,23 @@
     int tries;
     for (int i = 0; i < RING_DEPTH; i++) begin
       entry = ring_entries[i];
-      op = entry[111:104];
-      if (op == 8'hFF)
+      if (entry[111:104] == 8'hFF)
         break;
+      op = entry[107:104];
+      expected = entry[110:108];
       address = entry[103:96];
       mask = entry[95:64];
       value = entry[63:32];
       data = entry[31:0];
       repeat (int'(entry[127:112])) @(posedge ring_clk);
       case (op)
-        8'd1: begin
+        4'd1: begin
           ring_access(OP_WRITE, address, data, status, read_data);
-          if (status != STATUS_OK)
-            fail($sformatf("ring entry %0d: write 0x%08h to 0x%02h answered %s", i, data, address, status_name(status)));
+          if (status != expected)
+            fail($sformatf("ring entry %0d: write 0x%08h to 0x%02h answered %s, expected %s", i, data, address,
+                           status_name(status), status_name(expected)));
         end
-        8'd2: begin
+        4'd2: begin
           tries = 0;
           do begin
             ring_access(OP_WRITE, address, data, status, read_data);
@@ -927,18 +930,20 @@
               busy_answers++;
             tries++;
           end while (status == STATUS_BUSY && tries < 100000);
-          if (status != STATUS_OK)
-            fail($sformatf("ring entry %0d: write 0x%08h to 0x%02h answered %s", i, data, address, status_name(status)));
+          if (status != expected)
+            fail($sformatf("ring entry %0d: write 0x%08h to 0x%02h answered %s, expected %s", i, data, address,
+                           status_name(status), status_name(expected)));
         end
-        8'd3: begin
+        4'd3: begin
           ring_access(OP_READ, address, '0, status, read_data);
-          if (status != STATUS_OK)
-            fail($sformatf("ring entry %0d: read of 0x%02h answered %s", i, address, status_name(status)));
-          else if ((read_data & mask) !== value)
+          if (status != expected)
+            fail($sformatf("ring entry %0d: read of 0x%02h answered %s, expected %s", i, address, status_name(status),
+                           status_name(expected)));
+          else if (status == STATUS_OK && (read_data & mask) !== value)
             fail($sformatf("ring entry %0d: 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                            i, address, read_data, value, mask));
         end
-        8'd4: begin
+        4'd4: begin
           tries = 0;
           do begin
             ring_access(OP_READ, address, '0, status, read_data);
@@ -952,11 +957,30 @@
             fail($sformatf("ring entry %0d: 0x%02h still reads 0x%08h after %0d polls, waiting for 0x%08h under 0x%08h",
                            i, address, read_data, tries, value, mask));
         end
-        8'd5: begin
+        4'd5: begin
           while (records_received < int'(data))
             @(posedge ring_clk);
         end
-        8'd6: marks.push_back(last_response_cycle);
+        4'd6: marks.push_back(last_response_cycle);
+
+        // core reset held over the next accesses, once the sample file has ended
+        4'd7: begin
+          wait (samples_done);
+          @(negedge clk);
+          rst_n = 1'b0;
+          repeat (4) @(posedge ring_clk);
+        end
+
+        // release, with the next access from the first ring cycle after
+        4'd8: begin
+          @(negedge ring_clk);
+          @(negedge clk);
+          rst_n = 1'b1;
+        end
+        4'd9: begin
+          ring_reset_pulse(4);
+          after_ring_release();
+        end
         default: fail($sformatf("ring entry %0d has unknown op %0d", i, op));
       endcase
     end
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -74,7 +74,9 @@
    * - ``workload12``
      - 12
      - 500 MHz
-     - The same on a LAGS 12 build (P = 128).
+     - The same on a LAGS 12 build (P = 128). At the end a SEARCH_START
+       with P = 129 is answered BAD, and SEARCH_SETUP and STATUS read back
+       unchanged.
      - 395
    * - ``power``
      - 16
@@ -165,8 +167,17 @@
        word is window word 0. Cell 1 lies beyond the last lag base and is out
        of window (STATUS bit 13) until it is moved into the window for an
        eighteenth burst. A search with R = 0 and P = 0 then runs one pass,
-       which finds a PSS at window sample 4.
-     - 97
+       which finds a PSS at window sample 4. Then the search setup range:
+       SEARCH_START answered BAD for P = 97, P = 255, s0 = 7 with R = 2 and
+       s0 = 6 with R = 3, each with SEARCH_SETUP and STATUS read back
+       unchanged; a start with P = 96 accepted at once, and during that
+       search a start with P = 97 answered BAD and a valid one BUSY; starts
+       with s0 + R = 8 (R = 3, R = 2, and R = 0 at s0 = 7) accepted; a
+       start in the first cycle after a ring reset, with a refused setup
+       written before it, answered BAD; a start during a core reset
+       answered ERROR, and one in the first cycle after it, with the setup
+       at its reset value, accepted and left waiting for beam 0's window.
+     - 205
 
 Files
 =====
@@ -185,8 +196,9 @@
        [63:0] TDATA. The word is held until accepted.
    * - ``ring.hex``
      - 128 bits per ring access, run in order: [127:112] idle ``ring_clk``
-       cycles, [111:104] op, [103:96] address, [95:64] mask, [63:32] compare
-       value, [31:0] write data.
+       cycles, [111:108] expected status (0 OK, 1 BUSY, 2 ERROR, 3 BAD),
+       [107:104] op, [103:96] address, [95:64] mask, [63:32] compare value,
+       [31:0] write data. [111:104] is 0xFF in the end entry.
    * - ``expect.hex``
      - 64 bits per record word, each record a header and its payload, then
        0xFFFFFFFFFFFFFFFF. The order is exact within each stream of one kind,
@@ -206,11 +218,13 @@
    * - Ring op
      - Action
    * - 1
-     - write, answered OK
+     - write, answered with the expected status
    * - 2
-     - write, repeated while answered BUSY, then OK
+     - write, repeated while answered BUSY, then answered with the expected
+       status
    * - 3
-     - read, answered OK, with (data & mask) equal to the compare value
+     - read, answered with the expected status, and if that is OK with
+       (data & mask) equal to the compare value
    * - 4
      - read until (data & mask) equals the compare value (at most 10,000
        reads)
@@ -219,6 +233,15 @@
        data gives
    * - 6
      - mark the core cycle of the previous response (start of the handover)
+   * - 7
+     - wait for the end of the sample file, then hold ``rst_n`` low, with
+       four ``ring_clk`` cycles before the next access
+   * - 8
+     - release ``rst_n``, so that the next access starts in the first
+       ``ring_clk`` cycle after the release
+   * - 9
+     - a ring reset of four ``ring_clk`` cycles, with the next access from
+       the first cycle after it
    * - 0xFF
      - end
 
--- a/tests/cases/generate_cases.py
+++ b/tests/cases/generate_cases.py
@@ -98,21 +98,21 @@
         self.ring_early += count * TRANSACTION_MIN * self.ring_period
         self.ring_late += count * TRANSACTION_MAX * self.ring_period
 
-    def _entry(self, op, address=0, mask=0, compare=0, data=0):
-        self.ring.append((0, op, address, mask & MASK32, compare & MASK32, data & MASK32))
+    def _entry(self, op, address=0, mask=0, compare=0, data=0, status=cm.OK):
+        self.ring.append((0, (status << 4) | op, address, mask & MASK32, compare & MASK32, data & MASK32))
 
-    def write(self, address, data, retry=False):
-        status = self.model.write(address, data)
-        if status != cm.OK:
-            raise RuntimeError(f"{self.name}: write {address:#x} answers {status} in the model")
-        self._entry(2 if retry else 1, address, data=data)
+    def write(self, address, data, retry=False, status=cm.OK):
+        answer = self.model.write(address, data)
+        if answer != status:
+            raise RuntimeError(f"{self.name}: write {address:#x} answers {answer} in the model, not {status}")
+        self._entry(2 if retry else 1, address, data=data, status=status)
         self._transactions()
 
-    def read(self, address, mask=MASK32):
-        status, value = self.model.read(address)
-        if status != cm.OK:
-            raise RuntimeError(f"{self.name}: read {address:#x} answers {status} in the model")
-        self._entry(3, address, mask, value & mask)
+    def read(self, address, mask=MASK32, status=cm.OK):
+        answer, value = self.model.read(address)
+        if answer != status:
+            raise RuntimeError(f"{self.name}: read {address:#x} answers {answer} in the model, not {status}")
+        self._entry(3, address, mask, value & mask, status=status)
         self._transactions()
 
     def poll(self, address, mask, compare, event):
@@ -134,6 +134,26 @@
     def mark(self):
         self._entry(6)
 
+    # Resets from the ring script. The core reset waits for the end of the
+    # sample file, and the access after either release starts in the first
+    # ring cycle after it.
+    def hold_core_reset(self):
+        self.model.hold_reset()
+        self._entry(7)
+        self.ring_early = max(self.ring_early, self.clock) + 4 * self.ring_period
+        self.ring_late = max(self.ring_late, self.clock + 1000) + 8 * self.ring_period
+
+    def release_core_reset(self):
+        self.model.release_reset()
+        self._entry(8)
+        self.ring_early += self.ring_period
+        self.ring_late += 2 * self.ring_period
+
+    def ring_reset(self):
+        self._entry(9)
+        self.ring_early += 6 * self.ring_period
+        self.ring_late += 8 * self.ring_period
+
     def load_replica(self, slot, replica, words=range(dp.REPLICA_WORDS)):
         self.write(cm.REPLICA_ADDR, (slot << 5) | words[0])
         for word in words:
@@ -240,6 +260,15 @@
     return beam | (first_slot << 2) | (replicas << 5) | (passes << 7)
 
 
+def refuse_search(case, setup):
+    """A refused SEARCH_START, with SEARCH_SETUP and STATUS read back unchanged."""
+    case.write(cm.SEARCH_SETUP, setup)
+    case.read(cm.STATUS, 0x3FFF)
+    case.write(cm.SEARCH_START, 1, status=cm.BAD)
+    case.read(cm.SEARCH_SETUP)
+    case.read(cm.STATUS, 0x3FFF)
+
+
 def cell_setup(beam, slot, reference, enable=True, follow=False):
     return int(enable) | (beam << 1) | (slot << 3) | (int(follow) << 6) | (reference << 12)
 
@@ -404,7 +433,12 @@
 
 
 def workload(lags):
-    return handover_case(Case(f"workload{lags}", lags=lags, flags=FLAG_WORKLOAD))
+    case = handover_case(Case(f"workload{lags}", lags=lags, flags=FLAG_WORKLOAD))
+
+    # one pass more than the handover search reaches past the 1,536 lags
+    if lags == 12:
+        refuse_search(case, search_setup(0, 0, 3, cm.SEARCH_LAG_LIMIT // lags + 1))
+    return case
 
 
 def power():
@@ -763,9 +797,64 @@
     case.wait_records((case.ring_early, case.ring_late + 400))
     case.read(cm.CELL_SETUP + 1)
     case.read(cm.STATUS, 0x3FFF)
+    search_setup_range(case)
     return case
 
 
+def search_setup_range(case):
+    """SEARCH_START refused for setups past 1,536 lags or past slot 7, on beam 0's COMPLETE window."""
+    passes = cm.SEARCH_LAG_LIMIT // case.lags
+    for slot, replica in ((5, PSS[2]), (6, SSS[0]), (7, SSS[1])):
+        case.load_replica(slot, replica)
+
+    for refused in (search_setup(0, 0, 1, passes + 1), search_setup(0, 0, 1, 255),
+                    search_setup(0, 7, 2, 1), search_setup(0, 6, 3, 1)):
+        refuse_search(case, refused)
+
+    # a read of SEARCH_START is no start, and is answered OK
+    case.read(cm.SEARCH_START)
+
+    # a valid start is accepted at once, and a refused one while it runs is
+    # answered BAD, not BUSY
+    case.write(cm.SEARCH_SETUP, search_setup(0, 0, 1, passes))
+    case.write(cm.SEARCH_START, 1)
+    accept_early, accept_late = case.ring_early, case.ring_late
+    refuse_search(case, search_setup(0, 0, 1, passes + 1))
+    case.write(cm.SEARCH_SETUP, search_setup(0, 5, 3, 1))
+    case.write(cm.SEARCH_START, 1, status=cm.BUSY)
+    if case.ring_late - accept_late > passes * PASS_CYCLES - 500:
+        raise RuntimeError("the refused start may come after the search")
+    case.model.run()
+    case.wait_records((accept_early + passes * PASS_CYCLES, accept_late + (passes + 2) * PASS_CYCLES + 400))
+
+    # s0 + R = 8, with R = 3, R = 2 and R = 0
+    case.write(cm.SEARCH_START, 1)
+    case.model.run()
+    case.wait_records((case.ring_early, case.ring_late + 4 * PASS_CYCLES + 400))
+    for setup in (search_setup(0, 6, 2, 2), search_setup(0, 7, 0, 0)):
+        case.write(cm.SEARCH_SETUP, setup)
+        case.write(cm.SEARCH_START, 1)
+        case.model.run()
+        case.wait_records((case.ring_early, case.ring_late + 5 * PASS_CYCLES + 400))
+    case.read(cm.STATUS, 0x3FFF)
+
+    # a start in the first cycle after a ring reset, with a refused setup kept
+    case.write(cm.SEARCH_SETUP, search_setup(1, 3, 1, 200))
+    case.ring_reset()
+    case.write(cm.SEARCH_START, 1, status=cm.BAD)
+    case.read(cm.SEARCH_SETUP)
+    case.read(cm.STATUS, 0x3FFF)
+
+    # a start during a core reset, and one in the first cycle after it with
+    # the setup at its reset value, which waits for beam 0's next window
+    case.hold_core_reset()
+    case.write(cm.SEARCH_START, 1, status=cm.ERROR)
+    case.release_core_reset()
+    case.write(cm.SEARCH_START, 1)
+    case.read(cm.SEARCH_SETUP)
+    case.read(cm.STATUS, 0x3FFF)
+
+
 def collision(offsets=range(114, 121)):
     case = Case("collision", flags=FLAG_COLLISION | FLAG_PASS_ORDER | FLAG_COMPARE_SKIPPED)
     window_starts = {1: 24, 2: 40, 3: 9}
--- a/tests/cases/saturate/case.cfg
+++ b/tests/cases/saturate/case.cfg
@@ -1,6 +1,6 @@
-00000061
+000000cd
 00000000
 000003e8
-0000003f
+0000005f
 00000010
 ffffffff
--- a/tests/cases/saturate/expect.hex
+++ b/tests/cases/saturate/expect.hex
@@ -199,4 +199,248 @@
 0000000000000000
 0000000000000000
 0000000000000000
+1100000000000000
+0000000020040c8d
+1100040000000000
+0000000000130175
+1100080000000000
+00000000002c0173
+11000c0000000000
+0000000038300157
+1100100000000000
+00000000304d0179
+1100140000000000
+00000000385e016b
+1100180000000000
+0000000020610168
+11001c0000000000
+00000000387d01aa
+1100200000000000
+000000002085018b
+1100240000000000
+00000000289301ca
+1100280000000000
+0000000010a201bc
+11002c0000000000
+0000000018b501bb
+1100300000000000
+0000000000c20203
+1100340000000000
+0000000038d201cb
+1100380000000000
+0000000030e8019d
+11003c0000000000
+0000000020f7029c
+1100400000000000
+00000000290f01c6
+1100440000000000
+000000002915029d
+1100480000000000
+0000000019220205
+11004c0000000000
+0000000009320215
+1100500000000000
+000000001947024f
+1100540000000000
+0000000029590254
+1100580000000000
+0000000029610259
+11005c0000000000
+0000000031770219
+1100600000000000
+000000003988029c
+1100640000000000
+00000000019f023a
+1100680000000000
+0000000009aa0261
+11006c0000000000
+0000000039b30253
+1100700000000000
+0000000039cd0241
+1100740000000000
+0000000011de0255
+1100780000000000
+0000000039ee0258
+11007c0000000000
+0000000019f00273
+1100800000000000
+000000001205028c
+1100840000000000
+000000001a110250
+1100880000000000
+0000000032270273
+11008c0000000000
+000000002a310251
+1100900000000000
+00000000024d0274
+1100940000000000
+000000001a580fdc
+1100980000000000
+000000001264024c
+11009c0000000000
+0000000032730272
+1100a00000000000
+000000000a8902db
+1100a40000000000
+000000002a910202
+1100a80000000000
+000000002aa80233
+1100ac0000000000
+000000001ab502e5
+1100b00000000000
+000000002ac801a8
+1100b40000000000
+0000000022da020d
+1100b80000000000
+000000002ae401cd
+1100bc0000000000
+000000001af1022a
+1100c00000000000
+000000000b0601e7
+1100c40000000000
+000000003b1101d3
+1100c80000000000
+000000002b22022e
+1100cc0000000000
+000000002b3001af
+1100d00000000000
+000000000b4b01dc
+1100d40000000000
+000000002b510177
+1100d80000000000
+000000000b6501bc
+1100dc0000000000
+00000000037d01a2
+1100e00000000000
+000000002b80017a
+1100e40000000000
+00000000139b0174
+1100e80000000000
+0000000033a20180
+1100ec0000000000
+0000000013b9016f
+1100f00000000000
+0000000023c601b1
+1100f40000000000
+000000001bd2011f
+1100f80000000000
+0000000023e800f6
+1100fc0000000000
+0000000003fe0107
+1101000000000000
+00000000040c00e0
+1101040000000000
+00000000141600f1
+1101080000000000
+00000000242500c6
+11010c0000000000
+000000002c38009b
+1101100000000000
+0000000024430088
+1101140000000000
+000000001c510039
+1101180000000000
+00000000246c0037
+11011c0000000000
+000000001c7c0027
+1101200000000000
+000000002c870033
+1101240000000000
+000000003c9e0033
+1101280000000000
+000000000cac0036
+11012c0000000000
+0000000024b9002f
+1101300000000000
+0000000004c90037
+1101340000000000
+000000003cdc0031
+1101380000000000
+0000000014eb0032
+11013c0000000000
+000000002cf20034
+1101400000000000
+000000001d04002f
+1101440000000000
+00000000251f002c
+1101480000000000
+000000001d280039
+11014c0000000000
+00000000053b0035
+1101500000000000
+0000000005450031
+1101540000000000
+000000000d590033
+1101580000000000
+000000000d67002d
+11015c0000000000
+000000000d7f0035
+1101600000000000
+000000003d830036
+1101640000000000
+000000003d9a003b
+1101680000000000
+000000002da70039
+11016c0000000000
+000000000db5002c
+1101700000000000
+0000000015c3002e
+1101740000000000
+0000000025df0033
+1101780000000000
+000000000de4003c
+11017c0000000000
+000000000df50033
+4800000000000000
+000000011a580fdc
+0000000120040c8d
+000000011ab502e5
+000000010a8902db
+000000012915029d
+0000000120f7029c
+000000013988029c
+000000011205028c
+1114000000000000
+00000000300001c5
+1118000000000000
+000000000006016f
+111c000000000000
+0000000018040150
+4814000000000000
+00000001300001c5
+000000014006016f
+0000000198040150
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+1118000000000000
+000000000006016f
+1118040000000000
+00000000101d01a5
+111c000000000000
+0000000018040150
+111c040000000000
+0000000038170175
+4818000000000000
+00000001101d01a5
+0000000178170175
+000000010006016f
+0000000158040150
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+111c000000000000
+0000000018040150
+481c000000000000
+0000000118040150
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
 ffffffffffffffff
--- a/tests/cases/saturate/ring.hex
+++ b/tests/cases/saturate/ring.hex
@@ -80,4 +80,154 @@
 00000500000000000000000000000061
 00000325ffffffff0014000900000000
 0000030100003fff0000000100000000
+000001200000000000000000000000a0
+0000012100000000000000006133e544
+0000012100000000000000005c1b9a4c
+0000012100000000000000000217ed75
+000001210000000000000000bd3f1703
+0000012100000000000000002a1c3db6
+0000012100000000000000009f34ba25
+00000121000000000000000013a9ddc0
+000001210000000000000000c0da4f31
+0000012100000000000000007068dffb
+00000121000000000000000063f5e8cf
+000001210000000000000000b3419dcd
+0000012100000000000000002a33bff7
+000001210000000000000000f8f328a1
+0000012100000000000000003b4b3e44
+000001210000000000000000e3e41018
+00000121000000000000000052fe1214
+000001210000000000000000118e34ef
+0000012100000000000000007c669d21
+0000012100000000000000002a8af887
+0000012100000000000000006c9f8d4f
+000001210000000000000000be740d03
+0000012100000000000000009b4cf885
+00000121000000000000000042a84a8f
+000001210000000000000000601ad0a2
+0000012100000000000000005fa346b1
+000001210000000000000000acc450dc
+00000121000000000000000018810d8e
+00000121000000000000000095ee6a04
+00000121000000000000000032334f49
+0000012100000000000000005362e215
+00000121000000000000000042301ef6
+00000121000000000000000030c91efb
+000001200000000000000000000000c0
+000001210000000000000000d6ca2e4b
+000001210000000000000000b543ee28
+0000012100000000000000000aad1768
+00000121000000000000000098ec705f
+000001210000000000000000782268e6
+0000012100000000000000007b82beea
+000001210000000000000000fe659786
+0000012100000000000000007eb7d4fa
+000001210000000000000000667940f2
+000001210000000000000000f1f50041
+00000121000000000000000085f9a093
+000001210000000000000000d891a884
+0000012100000000000000004a3f6645
+0000012100000000000000007135cd69
+000001210000000000000000f53bc20a
+000001210000000000000000d42a1694
+00000121000000000000000006afe3e3
+0000012100000000000000008ee53f3a
+000001210000000000000000c27f2dbb
+000001210000000000000000ef6b8beb
+000001210000000000000000ac143b0f
+000001210000000000000000a0e3d6c3
+0000012100000000000000008a74aaf9
+000001210000000000000000f6ca7eaa
+000001210000000000000000be583b7f
+0000012100000000000000005c6a7274
+00000121000000000000000050cf54af
+000001210000000000000000afe6c015
+0000012100000000000000001d133af8
+0000012100000000000000001fdbe353
+0000012100000000000000001d5ee372
+000001210000000000000000eef561b9
+000001200000000000000000000000e0
+000001210000000000000000e939b19c
+000001210000000000000000321cb596
+00000121000000000000000070ae2c8b
+0000012100000000000000001420d04c
+000001210000000000000000c4460254
+000001210000000000000000aeab62f3
+000001210000000000000000efdd9bd9
+0000012100000000000000007cd9a3e2
+000001210000000000000000280a0d0f
+00000121000000000000000034b819d9
+0000012100000000000000004654ddbb
+00000121000000000000000052b65308
+00000121000000000000000074b408b0
+0000012100000000000000006e9609f7
+00000121000000000000000040a9eab9
+00000121000000000000000050d63f84
+000001210000000000000000fbde7d93
+0000012100000000000000000436bb5b
+000001210000000000000000bd013466
+00000121000000000000000093caee42
+000001210000000000000000f6a05c12
+000001210000000000000000ac4d403e
+000001210000000000000000181ae3b2
+000001210000000000000000154608de
+00000121000000000000000085a6aad0
+0000012100000000000000001a8bf7bf
+000001210000000000000000e7aa876e
+000001210000000000000000d2308576
+000001210000000000000000800e28aa
+00000121000000000000000076dfe36e
+000001210000000000000000535ee10a
+00000121000000000000000090cd1daa
+000001030000000000000000000030a0
+0000030100003fff0000000100000000
+00003104000000000000000000000001
+00000303ffffffff000030a000000000
+0000030100003fff0000000100000000
+00000103000000000000000000007fa0
+0000030100003fff0000000100000000
+00003104000000000000000000000001
+00000303ffffffff00007fa000000000
+0000030100003fff0000000100000000
+000001030000000000000000000000dc
+0000030100003fff0000000100000000
+00003104000000000000000000000001
+00000303ffffffff000000dc00000000
+0000030100003fff0000000100000000
+000001030000000000000000000000f8
+0000030100003fff0000000100000000
+00003104000000000000000000000001
+00000303ffffffff000000f800000000
+0000030100003fff0000000100000000
+00000304ffffffff0000000000000000
+00000103000000000000000000003020
+00000104000000000000000000000001
+000001030000000000000000000030a0
+0000030100003fff0000011100000000
+00003104000000000000000000000001
+00000303ffffffff000030a000000000
+0000030100003fff0000011100000000
+000001030000000000000000000000f4
+00001104000000000000000000000001
+000005000000000000000000000000c2
+00000104000000000000000000000001
+000005000000000000000000000000c6
+00000103000000000000000000000158
+00000104000000000000000000000001
+000005000000000000000000000000cb
+0000010300000000000000000000001c
+00000104000000000000000000000001
+000005000000000000000000000000cd
+0000030100003fff0000000100000000
+0000010300000000000000000000642d
+00000900000000000000000000000000
+00003104000000000000000000000001
+00000303ffffffff0000642d00000000
+0000030100003fff0000000100000000
+00000700000000000000000000000000
+00002104000000000000000000000001
+00000800000000000000000000000000
+00000104000000000000000000000001
+00000303ffffffff0000000000000000
+0000030100003fff0000020000000000
 0000ff00000000000000000000000000
--- a/tests/cases/workload12/case.cfg
+++ b/tests/cases/workload12/case.cfg
@@ -1,6 +1,6 @@
 0000018b
 00000002
 000003e8
-0000005b
+0000005c
 0000000c
 ffffffff
--- a/tests/cases/workload12/ring.hex
+++ b/tests/cases/workload12/ring.hex
@@ -266,4 +266,9 @@
 0000030bffffffff005f9dc000000000
 0000031bffffffff0000000600000000
 0000030100003fff0000000f00000000
+000001030000000000000000000040e0
+0000030100003fff0000000f00000000
+00003104000000000000000000000001
+00000303ffffffff000040e000000000
+0000030100003fff0000000f00000000
 0000ff00000000000000000000000000
