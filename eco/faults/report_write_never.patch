deliberate test bug: the overflow report is never written
the report stays off

--- a/build/eco/rtl/register_file.v
+++ b/build/eco/rtl/register_file.v
@@ -87,7 +87,7 @@
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             overflow_report <= 1'b0;
-        end else if (run_write) begin
+        end else if (1'b0) begin
             overflow_report <= write_data[1];
         end
     end
