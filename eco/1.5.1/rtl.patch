diff --git a/rtl/slice/sre_result_format.sv b/rtl/slice/sre_result_format.sv
index 00af542..dde74c2 100644
--- a/rtl/slice/sre_result_format.sv
+++ b/rtl/slice/sre_result_format.sv
@@ -38,7 +38,12 @@ module sre_result_format (
   assign punted_word = {in_punt, 2'd3, 58'd0};
 
   // result flops
-  // Data and tag load every cycle, so they are zero whenever res_valid is low.
+  // Data and tag load every cycle and take reset as res_valid does, so they
+  // are zero whenever res_valid is low.
+  logic take;
+
+  assign take = rst_n & in_valid;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       res_valid <= 1'b0;
@@ -48,14 +53,14 @@ module sre_result_format (
   end
 
   always_ff @(posedge clk) begin
-    if (!in_valid) begin
+    if (!take) begin
       res_data <= 64'd0;
     end else if (in_punt != 4'd0) begin
       res_data <= punted_word;
     end else begin
       res_data <= forwarded_word;
     end
-    res_tag <= in_valid ? tag : 16'd0;
+    res_tag <= take ? tag : 16'd0;
   end
 
   assign busy = res_valid;
diff --git a/rtl/slice/sre_ring_node.sv b/rtl/slice/sre_ring_node.sv
index 34b8837..8cf8ec6 100644
--- a/rtl/slice/sre_ring_node.sv
+++ b/rtl/slice/sre_ring_node.sv
@@ -124,10 +124,12 @@ module sre_ring_node (
     end
   end
 
+  // The frame takes reset as ring_out_valid does, so it is zero whenever
+  // ring_out_valid is low.
   always_ff @(posedge ring_clk) begin
-    if (frame_forwarded) begin
+    if (rst_n && frame_forwarded) begin
       ring_out_data <= {ring_in_data[79:78], frame_response ? frame_hops : frame_hops - 3'd1, ring_in_data[74:0]};
-    end else if (response_sent) begin
+    end else if (rst_n && response_sent) begin
       ring_out_data <= {1'b1, response_error_q, 3'd0, mailbox_table, mailbox_address, response_data_q};
     end else begin
       ring_out_data <= 80'd0;
--- a/rtl/slice/sre_slice.sv
+++ b/rtl/slice/sre_slice.sv
@@ -381,4 +381,37 @@
     end
   end
 
+  // output rules
+  // Each domain's checks start once its logic reset has been seen low, since
+  // from a random start the output flops hold random state until then. They
+  // stay on in reset, because a data flop that loads at the reset edge shows
+  // only in the cycle after it. Synthesis drops the assertions and with them
+  // the two arming flops.
+  logic core_asserts_armed = 1'b0;
+  logic ring_asserts_armed = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      core_asserts_armed <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge ring_clk) begin
+    if (!ring_logic_rst_n) begin
+      ring_asserts_armed <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (core_asserts_armed && !res_valid) begin
+      result_zero_while_invalid: assert (res_data == 64'd0 && res_tag == 16'd0);
+    end
+  end
+
+  always_ff @(posedge ring_clk) begin
+    if (ring_asserts_armed && !ring_out_valid) begin
+      ring_frame_zero_while_invalid: assert (ring_out_data == 80'd0);
+    end
+  end
+
 endmodule
