--- a/rtl/tnr_blend.sv
+++ b/rtl/tnr_blend.sv
@@ -90,7 +90,7 @@
 
   logic unused_descriptor;
 
-  assign unused_descriptor = ^{tile_linear, tile_store, tile_spare, tile_wr_base};
+  assign unused_descriptor = ^{tile_linear, tile_store, tile_spare[15:11], tile_wr_base};
 
   // ==========================================================================
   // Tile descriptors by slot
@@ -98,14 +98,16 @@
 
   logic [39:0] slot_weight [2];
   logic [15:0] slot_bound [2];
+  logic [10:0] slot_threshold [2];
   logic [1:0]  slot_use_ref;
   logic [1:0]  slot_drop;
 
   always_ff @(posedge clk) begin
     if (tile_start) begin
-      slot_weight[tile_slot]  <= tile_weight;
-      slot_bound[tile_slot]   <= tile_bound;
-      slot_use_ref[tile_slot] <= tile_use_ref;
+      slot_weight[tile_slot]    <= tile_weight;
+      slot_bound[tile_slot]     <= tile_bound;
+      slot_threshold[tile_slot] <= tile_spare[10:0];
+      slot_use_ref[tile_slot]   <= tile_use_ref;
     end
   end
 
@@ -332,6 +334,7 @@
     .scan_mode        (scan_mode),
     .slot_weight      ({slot_weight[1][7:0], slot_weight[0][7:0]}),
     .slot_bound       ({slot_bound[1][3:0], slot_bound[0][3:0]}),
+    .slot_threshold   ({slot_threshold[1], slot_threshold[0]}),
     .slot_use_ref     (slot_use_ref),
     .g1_valid         (g1_valid),
     .g1_data          (g1_data),
--- a/rtl/tnr_blend_fine.sv
+++ b/rtl/tnr_blend_fine.sv
@@ -12,6 +12,7 @@
   // Descriptor fields of both slots
   input  logic [15:0]  slot_weight,
   input  logic [7:0]   slot_bound,
+  input  logic [21:0]  slot_threshold,
   input  logic [1:0]   slot_use_ref,
 
   // Level 1 rows of the fine lane's own buffer
@@ -173,13 +174,15 @@
   // The descriptor of each slot is read in place. The tile two later starts
   // only after the level 1 rows of the next tile have released this tile's
   // last rows, which is long after its last sample has left the lane.
-  logic [8:0] lane_weight [2];
-  logic [3:0] lane_bound [2];
+  logic [8:0]  lane_weight [2];
+  logic [3:0]  lane_bound [2];
+  logic [10:0] lane_threshold [2];
 
   always_comb begin
     for (int b = 0; b < 2; b++) begin
-      lane_weight[b] = slot_use_ref[b] ? {1'b0, slot_weight[8*b +: 8]} : 9'd256;
-      lane_bound[b]  = slot_bound[4*b +: 4];
+      lane_weight[b]    = slot_use_ref[b] ? {1'b0, slot_weight[8*b +: 8]} : 9'd256;
+      lane_bound[b]     = slot_bound[4*b +: 4];
+      lane_threshold[b] = slot_threshold[11*b +: 11];
     end
   end
 
@@ -199,36 +202,51 @@
   // Datapath
   // ==========================================================================
 
+  logic               lead_valid;
+  logic               lead_slot;
   logic [DEPTH:0]     stage_valid;
   logic [DEPTH:0]     stage_slot;
   logic [9:0]         sample_1;
   logic signed [11:0] reference_1;
   logic signed [11:0] reference_2;
+  logic signed [11:0] reference_3;
   logic signed [14:0] difference;
   logic signed [11:0] detail;
+  logic [10:0]        threshold;
+  logic signed [12:0] detail_less;
+  logic signed [12:0] detail_more;
+  logic signed [11:0] cored;
   logic signed [13:0] blended;
   logic signed [11:0] quantized;
   logic [3:0]         width;
 
+  // The coring stage adds one cycle to the lane. It is taken up by a lead
+  // stage ahead of stage_valid and stage_slot, so that stage k of the
+  // blend keeps its frozen index: stage 0 holds the detail register's
+  // sample, stage 1 the cored one.
   always_ff @(posedge clk) begin
     if (reset) begin
+      lead_valid  <= 1'b0;
       stage_valid <= '0;
     end else begin
-      stage_valid <= {stage_valid[DEPTH-1:0], go};
+      lead_valid  <= go;
+      stage_valid <= {stage_valid[DEPTH-1:0], lead_valid};
     end
   end
 
   always_ff @(posedge clk) begin
-    stage_slot <= {stage_slot[DEPTH-1:0], issue_seq[0]};
+    lead_slot  <= issue_seq[0];
+    stage_slot <= {stage_slot[DEPTH-1:0], lead_slot};
   end
 
   always_ff @(posedge clk) begin
     sample_1    <= g0_sample;
     reference_1 <= $signed(r0_data);
     reference_2 <= reference_1;
+    reference_3 <= reference_2;
   end
 
-  // Detail L0 (its register is where the coring change goes)
+  // Detail L0
   assign difference = $signed({2'b00, sample_1, 3'b000}) - $signed({2'b00, expanded}) + 15'sd2;
 
   always_ff @(posedge clk) begin
@@ -241,10 +259,27 @@
     end
   end
 
+  // Soft coring of L0, in a stage of its own because the blend's difference
+  // stage after it has no room for a 13-bit add and select. Only the signs
+  // are tested, because L0 - T = 0 already gives the cored-off value.
+  assign threshold   = lane_threshold[stage_slot[0]];
+  assign detail_less = 13'(detail) - $signed({2'b00, threshold});
+  assign detail_more = 13'(detail) + $signed({2'b00, threshold});
+
+  always_ff @(posedge clk) begin
+    if (!detail_less[12]) begin
+      cored <= 12'(detail_less);
+    end else if (detail_more[12]) begin
+      cored <= 12'(detail_more);
+    end else begin
+      cored <= 12'sd0;
+    end
+  end
+
   tnr_blend_mix u_mix (
     .clk       (clk),
-    .current   (14'(detail)),
-    .reference (14'(reference_2)),
+    .current   (14'(cored)),
+    .reference (14'(reference_3)),
     .weight    (lane_weight[stage_slot[1]]),
     .blended   (blended)
   );
