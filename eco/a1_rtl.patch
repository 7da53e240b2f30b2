diff -ru a/rtl/combiner.sv b/rtl/combiner.sv
--- a/rtl/combiner.sv
+++ b/rtl/combiner.sv
@@ -172,8 +172,8 @@
     scale_upper_1 <= scale_term[1][4] + scale_term[1][5] + scale_term[1][6] + scale_term[1][7];
   end
 
-  // Bit 15 of both products is unread in A0 but must survive synthesis, because revision A1
-  // ORs it into the stream's scale byte from spare gates.
+  // Bit 15 of each product saturates its own scale byte. The product registers stay whole
+  // because revision A1 builds this OR from spare gates on A0's layout.
   (* keep *) logic [15:0] scale_product_0;
   (* keep *) logic [15:0] scale_product_1;
 
@@ -206,11 +206,18 @@
     .result (result_im[1])
   );
 
+  // scale bytes, saturated at 255
+  logic [7:0] scale_byte_0;
+  logic [7:0] scale_byte_1;
+
+  assign scale_byte_0 = scale_product_0[14:7] | {8{scale_product_0[15]}};
+  assign scale_byte_1 = scale_product_1[14:7] | {8{scale_product_1[15]}};
+
   // output queue
   logic [76:0] result;
   logic [76:0] dmp_word;
 
-  assign result = {tag_5, scale_product_1[14:7], scale_product_0[14:7], result_im[1], result_re[1], result_im[0], result_re[0]};
+  assign result = {tag_5, scale_byte_1, scale_byte_0, result_im[1], result_re[1], result_im[0], result_re[0]};
 
   combiner_queue #(
     .WIDTH (77)
diff -ru a/rtl/config_sequencer.sv b/rtl/config_sequencer.sv
--- a/rtl/config_sequencer.sv
+++ b/rtl/config_sequencer.sv
@@ -159,6 +159,7 @@
   logic [1:0]  completed_slot;
   logic [15:0] completed_cycles;
   logic [15:0] completed_longest;
+  logic        overrun;
 
   slot_sequencer u_sequencer (
     .clk               (clk_core),
@@ -181,22 +182,15 @@
     .completed         (completed),
     .completed_slot    (completed_slot),
     .completed_cycles  (completed_cycles),
-    .completed_longest (completed_longest)
+    .completed_longest (completed_longest),
+    .overrun           (overrun)
   );
 
   // status words
   logic [31:0] status_word1;
   logic [31:0] status_word2;
 
-  // Bit 31 is held for the revision A1 overrun flag. A tie cell drives it, not a constant, so
-  // that synthesis keeps its path through the transmit FIFO apart from the first-word flag.
-  logic overrun_reserved;
-
-  sg13g2_tielo u_overrun_reserved (
-    .L_LO (overrun_reserved)
-  );
-
-  assign status_word1 = {overrun_reserved, auto_feedback, tracking_enable, completed_slot, tracked_slot,
+  assign status_word1 = {overrun, auto_feedback, tracking_enable, completed_slot, tracked_slot,
                          running, pending, slot_valid, completed_cycles};
   assign status_word2 = {8'd0, error_count, completed_longest};
 
diff -ru a/rtl/slot_sequencer.sv b/rtl/slot_sequencer.sv
--- a/rtl/slot_sequencer.sv
+++ b/rtl/slot_sequencer.sv
@@ -27,7 +27,8 @@
   output logic        completed,
   output logic [1:0]  completed_slot,
   output logic [15:0] completed_cycles,
-  output logic [15:0] completed_longest
+  output logic [15:0] completed_longest,
+  output logic        overrun
 );
 
   // Revision A1 builds its overrun flag from these two nets, so they must survive synthesis.
@@ -135,6 +136,16 @@
     end
   end
 
+  // A slot start while the engines still track a slot sets the overrun flag. Only the core
+  // reset clears it, so that a report lost to a MAC reset cannot lose the flag as well.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      overrun <= 1'b0;
+    end else begin
+      overrun <= overrun | (slot_start & jobs_running);
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       slot_valid        <= 4'b0000;
