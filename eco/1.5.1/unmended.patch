deliberate test bug: metal revision 2.1's mend taken out of its sources, so that the result word and ring frame
keep their data at reset entry and the slice's output assertions must fail the bench (reset_all, reset_core).

diff --git a/build/rev2_1_sources/rtl/slice/sre_result_format.sv b/build/rev2_1_sources/rtl/slice/sre_result_format.sv
index dde74c2..00af542 100644
--- a/build/rev2_1_sources/rtl/slice/sre_result_format.sv
+++ b/build/rev2_1_sources/rtl/slice/sre_result_format.sv
@@ -38,12 +38,7 @@ module sre_result_format (
   assign punted_word = {in_punt, 2'd3, 58'd0};
 
   // result flops
-  // Data and tag load every cycle and take reset as res_valid does, so they
-  // are zero whenever res_valid is low.
-  logic take;
-
-  assign take = rst_n & in_valid;
-
+  // Data and tag load every cycle, so they are zero whenever res_valid is low.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       res_valid <= 1'b0;
@@ -53,14 +48,14 @@ module sre_result_format (
   end
 
   always_ff @(posedge clk) begin
-    if (!take) begin
+    if (!in_valid) begin
       res_data <= 64'd0;
     end else if (in_punt != 4'd0) begin
       res_data <= punted_word;
     end else begin
       res_data <= forwarded_word;
     end
-    res_tag <= take ? tag : 16'd0;
+    res_tag <= in_valid ? tag : 16'd0;
   end
 
   assign busy = res_valid;
diff --git a/build/rev2_1_sources/rtl/slice/sre_ring_node.sv b/build/rev2_1_sources/rtl/slice/sre_ring_node.sv
index 8cf8ec6..34b8837 100644
--- a/build/rev2_1_sources/rtl/slice/sre_ring_node.sv
+++ b/build/rev2_1_sources/rtl/slice/sre_ring_node.sv
@@ -124,12 +124,10 @@ module sre_ring_node (
     end
   end
 
-  // The frame takes reset as ring_out_valid does, so it is zero whenever
-  // ring_out_valid is low.
   always_ff @(posedge ring_clk) begin
-    if (rst_n && frame_forwarded) begin
+    if (frame_forwarded) begin
       ring_out_data <= {ring_in_data[79:78], frame_response ? frame_hops : frame_hops - 3'd1, ring_in_data[74:0]};
-    end else if (rst_n && response_sent) begin
+    end else if (response_sent) begin
       ring_out_data <= {1'b1, response_error_q, 3'd0, mailbox_table, mailbox_address, response_data_q};
     end else begin
       ring_out_data <= 80'd0;
