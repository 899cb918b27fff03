deliberate test bug: every overflow sets bit 30
the report is on whatever RUN bit 1 holds

--- a/build/eco/rtl/output_formatter.v
+++ b/build/eco/rtl/output_formatter.v
@@ -34,7 +34,7 @@
 
     // overflow report: bit 30 also flags a projection's overflow, and the parity bit follows it
     wire overflow = crossing_flags[0] | crossing_flags[1];
-    wire more_than_two = trigger_word[30] | (overflow_report & overflow);
+    wire more_than_two = trigger_word[30] | overflow;
     wire parity = trigger_word[31] ^ trigger_word[30] ^ more_than_two;
     wire [31:0] issued_word = {parity, more_than_two, trigger_word[29:0]};
 
