deliberate test bug: the overflow report takes data bit 0
a RUN write of 1 turns the report on

--- a/build/eco/rtl/register_file.v
+++ b/build/eco/rtl/register_file.v
@@ -88,7 +88,7 @@
         if (!rst_n) begin
             overflow_report <= 1'b0;
         end else if (run_write) begin
-            overflow_report <= write_data[1];
+            overflow_report <= write_data[0];
         end
     end
 
