diff -ruN a/rtl/config_path.v b/rtl/config_path.v
--- a/rtl/config_path.v
+++ b/rtl/config_path.v
@@ -14,6 +14,7 @@
     output wire [639:0] noise_mask,
     output wire [7:0]   layer_delay,
     output wire         run_enable,
+    output wire         overflow_report,
     output wire [6:0]   decluster_distance,
     output wire [27:0]  overlap_zones,
     output wire         tables_differ,
@@ -145,6 +146,7 @@
         .noise_mask(noise_mask),
         .layer_delay(layer_delay),
         .run_enable(run_enable),
+        .overflow_report(overflow_report),
         .decluster_distance(decluster_distance),
         .overlap_zones(overlap_zones),
         .tables_differ(tables_differ)
diff -ruN a/rtl/hoopoe_cm.v b/rtl/hoopoe_cm.v
--- a/rtl/hoopoe_cm.v
+++ b/rtl/hoopoe_cm.v
@@ -38,6 +38,7 @@
     wire [639:0] noise_mask;
     wire [7:0]   layer_delay;
     wire         run_enable;
+    wire         overflow_report;
     wire [6:0]   decluster_distance;
     wire [27:0]  overlap_zones;
     wire         tables_differ;
@@ -64,6 +65,7 @@
         .noise_mask(noise_mask),
         .layer_delay(layer_delay),
         .run_enable(run_enable),
+        .overflow_report(overflow_report),
         .decluster_distance(decluster_distance),
         .overlap_zones(overlap_zones),
         .tables_differ(tables_differ),
@@ -337,6 +339,7 @@
         .rst_n(main_rst_n),
         .start(sorter_ready),
         .run_enable(run_enable),
+        .overflow_report(overflow_report),
         .trigger_word(trigger_word),
         .eta_code(eta_record_code),
         .phi_code(phi_record_code),
diff -ruN a/rtl/output_formatter.v b/rtl/output_formatter.v
--- a/rtl/output_formatter.v
+++ b/rtl/output_formatter.v
@@ -5,6 +5,7 @@
     input  wire                   rst_n,
     input  wire                   start,
     input  wire                   run_enable,
+    input  wire                   overflow_report,
     input  wire [31:0]            trigger_word,
     input  wire [NUM_SLOTS*2-1:0] eta_code,
     input  wire [NUM_SLOTS*2-1:0] phi_code,
@@ -31,6 +32,12 @@
 
     wire issue = start & run_enable;
 
+    // overflow report: bit 30 also flags a projection's overflow, and the parity bit follows it
+    wire overflow = crossing_flags[0] | crossing_flags[1];
+    wire more_than_two = trigger_word[30] | (overflow_report & overflow);
+    wire parity = trigger_word[31] ^ trigger_word[30] ^ more_than_two;
+    wire [31:0] issued_word = {parity, more_than_two, trigger_word[29:0]};
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             trig_valid <= 1'b0;
@@ -41,8 +48,8 @@
             trig_valid <= issue;
             rdo_valid <= issue;
             if (issue) begin
-                trig_data <= trigger_word;
-                rdo_data <= {crossing_number, dropped_count, crossing_flags, phi_code, eta_code, trigger_word};
+                trig_data <= issued_word;
+                rdo_data <= {crossing_number, dropped_count, crossing_flags, phi_code, eta_code, issued_word};
             end
         end
     end
diff -ruN a/rtl/register_file.v b/rtl/register_file.v
--- a/rtl/register_file.v
+++ b/rtl/register_file.v
@@ -12,6 +12,7 @@
     output wire [639:0] noise_mask,
     output reg  [7:0]   layer_delay,
     output reg          run_enable,
+    output reg          overflow_report,
     output reg  [6:0]   decluster_distance,
     output reg  [27:0]  overlap_zones,
     output reg          tables_differ
@@ -82,6 +83,15 @@
         end
     end
 
+    // overflow report
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            overflow_report <= 1'b0;
+        end else if (run_write) begin
+            overflow_report <= write_data[1];
+        end
+    end
+
     // tables flag
     // a main reset may stop a mask write between slots, so the reset sets the flag and only a command clears it
     always @(posedge clk or negedge rst_n) begin
