deliberate test bug: the overflow report is taken one crossing late
the first word issued by a RUN write that sets both bits lacks the report

--- a/build/eco/rtl/output_formatter.v
+++ b/build/eco/rtl/output_formatter.v
@@ -34,7 +34,17 @@
 
     // overflow report: bit 30 also flags a projection's overflow, and the parity bit follows it
     wire overflow = crossing_flags[0] | crossing_flags[1];
-    wire more_than_two = trigger_word[30] | (overflow_report & overflow);
+    reg report_q;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            report_q <= 1'b0;
+        end else if (start) begin
+            report_q <= overflow_report;
+        end
+    end
+
+    wire more_than_two = trigger_word[30] | (report_q & overflow);
     wire parity = trigger_word[31] ^ trigger_word[30] ^ more_than_two;
     wire [31:0] issued_word = {parity, more_than_two, trigger_word[29:0]};
 
