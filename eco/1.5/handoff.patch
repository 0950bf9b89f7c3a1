--- a/handoff/sre_top.bsdl
+++ b/handoff/sre_top.bsdl
@@ -50,7 +50,7 @@
   attribute INSTRUCTION_CAPTURE of sre_top : entity is "0001";
 
   attribute IDCODE_REGISTER of sre_top : entity is
-    "0001" &                -- version
+    "0010" &                -- version
     "0101111000001110" &    -- part number
     "00000000000" &         -- manufacturer
     "1";                    -- required by IEEE 1149.1
