--- a/rtl/pkd.sv
+++ b/rtl/pkd.sv
@@ -105,6 +105,7 @@
     wire         entry_valid;
     wire [3:0]   cfg_tile;
     wire         cfg_head;
+    wire         cfg_notch;
     wire [263:0] cfg_range_table;
     wire [263:0] cfg_doppler_table;
 
@@ -126,6 +127,7 @@
         .entry_valid       (entry_valid),
         .cfg_tile          (cfg_tile),
         .cfg_head          (cfg_head),
+        .cfg_notch         (cfg_notch),
         .cfg_range_table   (cfg_range_table),
         .cfg_doppler_table (cfg_doppler_table)
     );
@@ -324,6 +326,7 @@
         .clk                (clk),
         .rst_n_core         (rst_n_core),
         .scan_en            (scan_en),
+        .cfg_notch          (cfg_notch),
         .win_valid          (win_valid),
         .win_eof            (win_eof),
         .win_frame          (win_frame),
--- a/rtl/pkd_coord_ingress.sv
+++ b/rtl/pkd_coord_ingress.sv
@@ -1,7 +1,8 @@
 // Coordinate port: a port register with one skid entry behind it, word decode and the configuration registers.
 // Cells and end-of-frame words are handed to the gather. A header waits in the port register until every
 // token it has handed on has ended at the peak test or at entry assembly, so a new configuration applies
-// exactly to the cells behind it. Payload words load the two correction tables one point at a time.
+// exactly to the cells behind it, the static-target notch included. Payload words load the two correction tables
+// one point at a time.
 `default_nettype none
 
 module pkd_coord_ingress (
@@ -26,6 +27,7 @@
 
     output logic  [3:0]  cfg_tile,
     output logic         cfg_head,
+    output logic         cfg_notch,
     output logic [263:0] cfg_range_table,
     output logic [263:0] cfg_doppler_table
 );
@@ -130,12 +132,14 @@
         if (!rst_n_core) begin
             cfg_tile <= 4'd0;
             cfg_head <= 1'b1;
+            cfg_notch <= 1'b0;
             loading <= 1'b0;
             table_select <= 1'b0;
             point <= 6'd0;
         end else if (header_apply) begin
             cfg_tile <= port_data[3:0];
             cfg_head <= port_data[4];
+            cfg_notch <= port_data[5];
             loading <= port_data[6];
             table_select <= 1'b0;
             point <= 6'd0;
--- a/rtl/pkd_peak.sv
+++ b/rtl/pkd_peak.sv
@@ -3,13 +3,15 @@
 // A cell passes when it is strictly above the window's neighbours that come earlier in raster order and not below
 // the later ones. Bin 63 sits left of bin 0 in the window but comes later, so the two comparisons swap at the wrap.
 // For each axis we register |a - c|, the sign of c - a and |a - 2b + c|. Cells that fail, and every cell of a halo
-// row, end here with a peak_drop pulse, while end-of-frame tokens always pass.
+// row, end here with a peak_drop pulse, while end-of-frame tokens always pass. With the static-target notch set,
+// cells of Doppler bin 0 end here too, as halo cells do, and still serve as their neighbours' window.
 `default_nettype none
 
 module pkd_peak (
     input  wire          clk,
     input  wire          rst_n_core,
     input  wire          scan_en,
+    input  wire          cfg_notch,
 
     // window from the crossbar
     input  wire          win_valid,
@@ -61,6 +63,7 @@
     logic first_bin;
     logic last_bin;
     logic halo_row;
+    logic notch_cell;
     logic above_clear;
     logic below_clear;
     logic left_clear;
@@ -70,12 +73,13 @@
     assign first_bin = win_doppler == 6'd0;
     assign last_bin  = win_doppler == 6'd63;
     assign halo_row  = win_range == 6'd0 || win_range == 6'd63;
+    assign notch_cell = cfg_notch && first_bin;
 
     assign above_clear = centre > above_left && centre > above && centre > above_right;
     assign below_clear = centre >= below_left && centre >= below && centre >= below_right;
     assign left_clear  = first_bin ? centre >= left : centre > left;
     assign right_clear = last_bin ? centre > right : centre >= right;
-    assign is_peak     = above_clear && below_clear && left_clear && right_clear && !halo_row;
+    assign is_peak     = above_clear && below_clear && left_clear && right_clear && !halo_row && !notch_cell;
 
     // axis terms
     // At a peak 2b - a - c is never negative on either axis, so we keep it without a sign.
