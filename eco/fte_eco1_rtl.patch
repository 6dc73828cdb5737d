--- a/rtl/fte_lookup.sv
+++ b/rtl/fte_lookup.sv
@@ -74,6 +74,7 @@
     logic [CLIENTS-1:0][RATE_WIDTH-1:0]   table_rate;
     logic [CLIENTS-1:0][LENGTH_WIDTH-1:0] table_length;
     logic [CLIENTS-1:0]                   table_handled;
+    logic [CLIENTS-1:0]                   table_generated;
     logic [CLIENTS-1:0]                   pending;
 
     // Handled bit after a client write
@@ -86,10 +87,11 @@
     assign written_handled_old = table_handled[client_write_id];
     assign copied_handled = table_handled[calendar_write_client];
 
-    // Mode 0 clears the bit only when leaving check, so a generator can finish its frame.
+    // Mode 0 clears the bit only when leaving check, and never for a client that has been written to generate,
+    // since its exit from generate can still be pending and its generator must finish the frame.
     always_comb begin
         if (client_write_mode == MODE_PASS) begin
-            written_handled_new = written_handled_old && (table_mode[client_write_id] != MODE_CHECK);
+            written_handled_new = written_handled_old && ((table_mode[client_write_id] != MODE_CHECK) || table_generated[client_write_id]);
         end else begin
             written_handled_new = 1'b1;
         end
@@ -153,6 +155,7 @@
         logic [RATE_WIDTH-1:0]   entry_rate;
         logic [LENGTH_WIDTH-1:0] entry_length;
         logic                    entry_handled;
+        logic                    entry_generated;
 
         always_ff @(posedge gated_clk) begin
             if (reset) begin
@@ -160,11 +163,13 @@
                 entry_rate <= '0;
                 entry_length <= '0;
                 entry_handled <= 1'b0;
+                entry_generated <= 1'b0;
             end else begin
                 entry_mode <= client_write_mode;
                 entry_rate <= client_write_rate;
                 entry_length <= client_write_length;
                 entry_handled <= written_handled_new;
+                entry_generated <= entry_generated || (client_write_mode == MODE_GENERATE);
             end
         end
 
@@ -172,6 +177,7 @@
         assign table_rate[k] = entry_rate;
         assign table_length[k] = entry_length;
         assign table_handled[k] = entry_handled;
+        assign table_generated[k] = entry_generated;
     end
 
     // Initialization marks
