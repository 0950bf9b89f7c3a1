--- a/rtl/slice/sre_sid_table.sv
+++ b/rtl/slice/sre_sid_table.sv
@@ -3,8 +3,9 @@
 // Both ways are read with the hash addresses of the packet's locator and
 // function, one cycle after the ending beat's slot is formed. In the cycle after
 // the read each way is compared with the key, way 0 wins when both hold it, and
-// the entry's behavior is checked against the inner header type. Ring accesses
-// use a way only in cycles in which no packet reads it.
+// the entry's behavior is checked against the inner header type. A key held
+// only with behavior 3 is a disabled entry and punts sidoff rather than
+// sidmiss. Ring accesses use a way only in cycles in which no packet reads it.
 module sre_sid_table (
   input  logic        clk,
   input  logic        rst_n,
@@ -141,18 +142,24 @@
   end
 
   // compare
+  logic        way0_match;
+  logic        way1_match;
   logic        way0_hit;
   logic        way1_hit;
   logic [1:0]  found_behavior;
   logic [7:0]  found_vrf;
   logic        sid_miss;
+  logic        sid_off;
   logic        behavior_bad;
 
+  assign way0_match = way0_read_data[63] & (way0_read_data[62:59] == read_locator)
+                    & (way0_read_data[58:43] == read_function);
+  assign way1_match = way1_read_data[63] & (way1_read_data[62:59] == read_locator)
+                    & (way1_read_data[58:43] == read_function);
+
   // An entry of behavior 3 is no hit, so the other way can still answer
-  assign way0_hit = way0_read_data[63] & (way0_read_data[62:59] == read_locator) & (way0_read_data[58:43] == read_function)
-                  & (way0_read_data[42:41] != BEHAVIOR_NONE);
-  assign way1_hit = way1_read_data[63] & (way1_read_data[62:59] == read_locator) & (way1_read_data[58:43] == read_function)
-                  & (way1_read_data[42:41] != BEHAVIOR_NONE);
+  assign way0_hit = way0_match & (way0_read_data[42:41] != BEHAVIOR_NONE);
+  assign way1_hit = way1_match & (way1_read_data[42:41] != BEHAVIOR_NONE);
   assign found_behavior = way0_hit ? way0_read_data[42:41] : way1_read_data[42:41];
   assign found_vrf = way0_hit ? way0_read_data[40:33] : way1_read_data[40:33];
   assign sid_miss = !(way0_hit | way1_hit);
@@ -160,6 +167,9 @@
                       | ((found_behavior == BEHAVIOR_DT6) & (read_inner != INNER_IPV6))
                       | ((found_behavior == BEHAVIOR_DX2) & (read_inner != INNER_ETHERNET));
 
+  // With no hit, a matching key can only hold behavior 3
+  assign sid_off = sid_miss & (way0_match | way1_match);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       out_valid <= 1'b0;
@@ -172,6 +182,8 @@
   always_ff @(posedge clk) begin
     if (read_punt != 4'd0) begin
       out_punt <= read_punt;
+    end else if (sid_off) begin
+      out_punt <= 4'd13;
     end else if (sid_miss) begin
       out_punt <= 4'd9;
     end else if (behavior_bad) begin
--- a/rtl/top/sre_tap.sv
+++ b/rtl/top/sre_tap.sv
@@ -18,7 +18,7 @@
   input  logic [431:0] mbist_status
 );
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h15E0_E001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h25E0_E001;
   localparam int          STATUS_BITS  = 434;
 
   localparam logic [3:0] IDCODE       = 4'b0001;
