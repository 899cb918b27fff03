deliberate test bug: only the phi overflow is reported
crossings with eta overflow alone keep bit 30 clear

--- a/build/eco/rtl/output_formatter.v
+++ b/build/eco/rtl/output_formatter.v
@@ -33,7 +33,7 @@
     wire issue = start & run_enable;
 
     // overflow report: bit 30 also flags a projection's overflow, and the parity bit follows it
-    wire overflow = crossing_flags[0] | crossing_flags[1];
+    wire overflow = crossing_flags[1];
     wire more_than_two = trigger_word[30] | (overflow_report & overflow);
     wire parity = trigger_word[31] ^ trigger_word[30] ^ more_than_two;
     wire [31:0] issued_word = {parity, more_than_two, trigger_word[29:0]};
