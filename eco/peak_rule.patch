--- a/rtl/bre_search_peaks.sv
+++ b/rtl/bre_search_peaks.sv
@@ -6,9 +6,13 @@
     input  logic        power_zoom,
     input  logic [4:0]  power_beam,
     input  logic [30:0] power,
+    input  logic [2:0]  peak_margin,
     output logic        peak_valid,
     output logic [4:0]  peak0_beam,
     output logic [4:0]  peak1_beam,
+    output logic        coarse_last,
+    output logic        peak_drop,
+    output logic        peak_decided,
     output logic        zoom_valid,
     output logic [2:0]  zoom_peak0_h,
     output logic [1:0]  zoom_peak0_v,
@@ -29,6 +33,7 @@
     logic        coarse_done;
 
     assign coarse = power_valid && !power_zoom;
+    assign coarse_last = coarse && power_beam == 5'd31;
     assign above_top0 = power > top0_power;
     assign above_top1 = power > top1_power;
 
@@ -53,7 +58,7 @@
         if (!rst_n) begin
             coarse_done <= 1'b0;
         end else begin
-            coarse_done <= coarse && power_beam == 5'd31;
+            coarse_done <= coarse_last;
         end
     end
 
@@ -73,6 +78,80 @@
         end
     end
 
+    // PEAK RULE
+    // P1 * 2^k < P0 is decided one bit of P1 per cycle from the least
+    // significant, so the last difference wins. P0 bits below the margin meet
+    // zeros of the shifted P1 and set the starting value.
+    logic [4:0]  compare_bit;      // P1 bit under compare, 31 when idle
+    logic        compare_weaker;
+    logic        compare_busy;
+    logic [5:0]  p0_index;
+    logic [6:0]  low_mask;
+    logic        low_bits;
+    logic        p0_bit;
+    logic        p1_bit;
+
+    // P1 is read only while the compare runs, so index 31 needs no guard.
+    assign compare_busy = compare_bit != 5'd31;
+    assign p0_index = {1'b0, compare_bit} + {3'b0, peak_margin};
+    assign p0_bit = p0_index < 6'd31 && top0_power[p0_index[4:0]];
+    assign p1_bit = top1_power[compare_bit];
+    assign low_mask = ~(7'h7f << peak_margin);
+    assign low_bits = (top0_power[6:0] & low_mask) != 7'd0;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            compare_bit <= 5'd31;
+        end else if (coarse_done) begin
+            compare_bit <= 5'd0;
+        end else if (compare_busy) begin
+            compare_bit <= compare_bit + 5'd1;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (coarse_done) begin
+            compare_weaker <= low_bits;
+        end else if (compare_busy && p0_bit != p1_bit) begin
+            compare_weaker <= p0_bit;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            peak_decided <= 1'b0;
+        end else begin
+            peak_decided <= compare_bit == 5'd30;
+        end
+    end
+
+    // ADJACENCY
+    logic [2:0] h_distance;
+    logic [1:0] v_distance;
+    logic       adjacent;
+
+    assign h_distance = peak0_beam[2:0] - peak1_beam[2:0];
+    assign v_distance = peak0_beam[4:3] - peak1_beam[4:3];
+    assign adjacent = (h_distance == 3'd0 || h_distance == 3'd1 || h_distance == 3'd7) && v_distance != 2'd2;
+    assign peak_drop = adjacent || compare_weaker;
+
+    // The drop decision is read by the header write at peak_decided and by
+    // the refined powers of region 1. Both must come after the compare, and
+    // the top-two powers must hold still while it runs. The check waits for
+    // the first reset, as a random power-up state can show a running compare
+    // before the reset arrives.
+    logic check_armed = 1'b0;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            check_armed <= 1'b1;
+        end
+        if (check_armed && rst_n && power_valid) begin
+            assert (!compare_busy || (power_zoom && !power_beam[4]))
+                else $error("peak rule compare still running at beam %0d, zoom %0d", power_beam, power_zoom);
+        end
+    end
+
     // ZOOM OUTPUT
     // H0 = 8h - 3 and V0 = 16v - 6 modulo 64 reduce to a decrement of h or v
     // above a constant low part.
--- a/rtl/bre_search.sv
+++ b/rtl/bre_search.sv
@@ -78,15 +78,16 @@
         input_im <= {part3_im, part2_im, part1_im, part0_im};
     end
 
-    // RESERVED PEAK MARGIN
-    // Kept without loads so that the peak-rule revision finds its register in place.
-    (* keep *)
+    // PEAK MARGIN
+    // The margin is taken with the last coarse power and then held, because
+    // the peak rule reads it for 32 cycles after the peaks are known.
     logic [2:0] peak_margin;
+    logic       coarse_last;
 
     always_ff @(posedge clk) begin
         if (!reset_n) begin
             peak_margin <= '0;
-        end else begin
+        end else if (coarse_last) begin
             peak_margin <= cfg_peak_margin;
         end
     end
@@ -171,6 +172,8 @@
     logic       peak_valid;
     logic [4:0] peak0_beam;
     logic [4:0] peak1_beam;
+    logic       peak_drop;
+    logic       peak_decided;
 
     bre_search_peaks u_peaks (
         .clk          (clk),
@@ -179,9 +182,13 @@
         .power_zoom   (power_zoom),
         .power_beam   (power_beam),
         .power        (power),
+        .peak_margin  (peak_margin),
         .peak_valid   (peak_valid),
         .peak0_beam   (peak0_beam),
         .peak1_beam   (peak1_beam),
+        .coarse_last  (coarse_last),
+        .peak_drop    (peak_drop),
+        .peak_decided (peak_decided),
         .zoom_valid   (zoom_valid),
         .zoom_peak0_h (zoom_peak0_h),
         .zoom_peak0_v (zoom_peak0_v),
@@ -214,16 +221,20 @@
 
     // POWER WORDS
     logic         refined;
+    logic [15:0]  refined_power;
     logic [127:0] word_data;
     logic         write_valid;
     logic [1:0]   write_bank;
 
     assign refined = power_valid && power_zoom;
 
+    // A dropped region reports refined beams 16 to 31 as zero.
+    assign refined_power = (peak_drop && power_beam[4]) ? 16'd0 : power[30:15];
+
     for (genvar lane = 0; lane < 8; lane++) begin : gen_word
         always_ff @(posedge clk) begin
             if (refined && power_beam[2:0] == lane) begin
-                word_data[16 * lane +: 16] <= power[30:15];
+                word_data[16 * lane +: 16] <= refined_power;
             end
         end
     end
@@ -241,34 +252,28 @@
     end
 
     // HEADER STORE
-    // The flag column is written from a kept tie cell so that its rows and the
-    // read bit survive synthesis for the peak-rule revision.
-    logic       flag_source;
     logic [7:0] header_slot;
     logic       header_match;
     logic [4:0] header_peak0;
     logic [4:0] header_peak1;
     logic       header_flag;
 
-    (* keep *)
-    TIELOx1_ASAP7_75t_R u_flag_tie (
-        .L (flag_source)
-    );
-
-    // The resizer leaves a tie's net alone, so a kept buffer takes the 256
-    // column loads and the placement flow can build a tree behind it.
+    // A kept buffer takes the 256 column loads, so the placement flow can
+    // build a tree behind it.
     logic flag_write;
 
     (* keep *)
     BUFx2_ASAP7_75t_R u_flag_buffer (
-        .A (flag_source),
+        .A (peak_drop),
         .Y (flag_write)
     );
 
+    // A row is written once the peak rule has decided, because its flag is
+    // stored with the beams. The record is read long after.
     bre_search_header u_header (
         .clk          (clk),
         .scan_en      (scan_en),
-        .write_enable (peak_valid),
+        .write_enable (peak_decided),
         .write_slot   (active_slot),
         .write_peak0  (peak0_beam),
         .write_peak1  (peak1_beam),
