deliberate test bug: the parity bit is not corrected for the overflow report
words whose bit 30 the report sets have odd parity

--- a/build/eco/rtl/output_formatter.v
+++ b/build/eco/rtl/output_formatter.v
@@ -36,7 +36,7 @@
     wire overflow = crossing_flags[0] | crossing_flags[1];
     wire more_than_two = trigger_word[30] | (overflow_report & overflow);
     wire parity = trigger_word[31] ^ trigger_word[30] ^ more_than_two;
-    wire [31:0] issued_word = {parity, more_than_two, trigger_word[29:0]};
+    wire [31:0] issued_word = {trigger_word[31], more_than_two, trigger_word[29:0]};
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
