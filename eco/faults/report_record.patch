deliberate test bug: the record keeps release 1.1's trigger word
the record's bits 31:0 differ from trig_data while the report sets bit 30

--- a/build/eco/rtl/output_formatter.v
+++ b/build/eco/rtl/output_formatter.v
@@ -49,7 +49,7 @@
             rdo_valid <= issue;
             if (issue) begin
                 trig_data <= issued_word;
-                rdo_data <= {crossing_number, dropped_count, crossing_flags, phi_code, eta_code, issued_word};
+                rdo_data <= {crossing_number, dropped_count, crossing_flags, phi_code, eta_code, trigger_word};
             end
         end
     end
