--- a/tb/bre_tb.sv
+++ b/tb/bre_tb.sv
@@ -15,6 +15,7 @@
   localparam int HELD_RECORDS = 24;
   localparam int SWEEP_STEPS = 10;
   localparam int WRITE_LEAD = 20;           // read window opens this many cycles before the record would end
+  localparam int MARGIN_WRITE_CYCLES [3] = '{278, 288, 298};  // margin writes, cycles after a last beat
 
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CONTROL = 12'h004;
@@ -164,6 +165,11 @@
     end
   end
 
+  string case_folder = "tests/cases";
+
+  initial
+    void'($value$plusargs("cases=%s", case_folder));
+
   // Cases loaded one after another share one slot sequence, so the header
   // slot of each later case is moved on by the records loaded before it.
   task automatic load_case(input string name);
@@ -172,7 +178,7 @@
     int records;
     int slot_base;
 
-    prefix = {"tests/cases/", name};
+    prefix = {case_folder, "/", name};
     load_count[0] = '1;
     load_count[1] = '1;
     $readmemh({prefix, ".count.hex"}, load_count);
@@ -1525,6 +1531,68 @@
     check_counters(0);
   endtask
 
+  // The search takes the margin with a snapshot's last coarse power, so a
+  // write that lands while the peak rule compares must leave the record
+  // alone. Single snapshots go into an idle engine, where the last coarse
+  // power reaches the search 279 cycles after the last beat and a write
+  // issued at a falling edge reaches the margin pin 4 or 5 cycles later.
+  // Cases margin0 and margin7 hold pairs that the two margins decide apart.
+  task automatic margin_writes();
+    int first;
+    int records_first;
+    int old_margin;
+    int new_margin;
+    int records_before;
+
+    for (int point = 0; point < 3; point++)
+      for (int index = 0; index < 2; index++) begin
+        old_margin = 7 * index;
+        new_margin = 7 - old_margin;
+        first = beat_total;
+        records_first = result_total / RECORD_BEATS;
+        load_case($sformatf("margin%0d", old_margin));
+        start_source(first, GAP_NONE, READY_ALWAYS);
+        source_end = first;
+
+        while (source_end < beat_total) begin
+          write_expect(ADDR_CONTROL, {25'd0, 3'(old_margin), 4'b0001}, 4'hF, 0, 0);
+          records_before = records_seen;
+          send_snapshots(1);
+          while (cycle < last_beat_cycle + MARGIN_WRITE_CYCLES[point])
+            @(negedge clk);
+          write_expect(ADDR_CONTROL, {25'd0, 3'(new_margin), 4'b0001}, 4'hF, 0, 0);
+          if (records_seen != records_before)
+            fail("the margin write came after the record");
+          wait_records(records_before + 1, 2000, "margin write");
+        end
+        $display("margin writes: %0d records at margin %0d, margin %0d written %0d cycles after each last beat",
+                 result_total / RECORD_BEATS - records_first, old_margin, new_margin, MARGIN_WRITE_CYCLES[point]);
+      end
+  endtask
+
+  // Each case runs at its own peak margin, written while the block is idle
+  // and without background writes, since the drop decision depends on it.
+  task automatic test_revision();
+    string name;
+    int first;
+    int records;
+
+    watchdog_cycles = cycle + 200000;
+    for (int index = 0; index <= 8; index++) begin
+      name = index < 8 ? $sformatf("margin%0d", index) : "rounding";
+      write_expect(ADDR_CONTROL, {25'd0, 3'(index % 8), 4'b0001}, 4'hF, 0, 0);
+      read_expect(ADDR_CONTROL, {25'd0, 3'(index % 8), 4'b0001});
+      first = beat_total;
+      load_case(name);
+      records = result_total / RECORD_BEATS;
+      start_source(first, GAP_RANDOM, READY_RANDOM);
+      wait_records(records, 600 * (records - records_seen) + 10000, name);
+      drain(2000, name);
+    end
+    margin_writes();
+    check_counters(0);
+  endtask
+
   // TEST SELECTION
   initial begin
     string test;
@@ -1552,6 +1620,7 @@
       @(posedge clk);
 
     case (test)
+      "revision":     test_revision();
       "workload":     test_workload();
       "ring":         test_ring();
       "backpressure": test_backpressure();
--- a/tests/bench/bre_slice_port_tb.sv
+++ b/tests/bench/bre_slice_port_tb.sv
@@ -71,20 +71,17 @@
     logic [55:0]  expected [PARTIALS];
     int           seed = 1;
     int           slice_index = 0;
+    string        folder = "tests/cases";
 
     initial begin
         void'($value$plusargs("seed=%d", seed));
         void'($value$plusargs("slice=%d", slice_index));
+        void'($value$plusargs("cases=%s", folder));
         void'($urandom(seed));
         slice_id = 2'(slice_index);
-        $readmemh("tests/cases/slice_setup.hex", setup);
-        $readmemh("tests/cases/slice_beats.hex", beats);
-        case (slice_index)
-            0: $readmemh("tests/cases/slice0_partials.hex", expected);
-            1: $readmemh("tests/cases/slice1_partials.hex", expected);
-            2: $readmemh("tests/cases/slice2_partials.hex", expected);
-            default: $readmemh("tests/cases/slice3_partials.hex", expected);
-        endcase
+        $readmemh({folder, "/slice_setup.hex"}, setup);
+        $readmemh({folder, "/slice_beats.hex"}, beats);
+        $readmemh({folder, $sformatf("/slice%0d_partials.hex", slice_index % 4)}, expected);
     end
 
     // STATE SHARED BY THE PROCESSES
--- a/tests/bench/bre_top_test_mode_tb.sv
+++ b/tests/bench/bre_top_test_mode_tb.sv
@@ -100,9 +100,12 @@
     logic [515:0] beats [64];
     logic [127:0] record [64];
 
+    string folder = "tests/cases";
+
     initial begin
-        $readmemh("tests/cases/ones.snap.hex", beats);
-        $readmemh("tests/cases/ones.res.hex", record);
+        void'($value$plusargs("cases=%s", folder));
+        $readmemh({folder, "/ones.snap.hex"}, beats);
+        $readmemh({folder, "/ones.res.hex"}, record);
     end
 
     // In test mode the divider passes clk straight through, so every clk
