--- a/rtl/fte_lookup.sv
+++ b/rtl/fte_lookup.sv
@@ -74,11 +74,13 @@
     logic [CLIENTS-1:0][RATE_WIDTH-1:0]   table_rate;
     logic [CLIENTS-1:0][LENGTH_WIDTH-1:0] table_length;
     logic [CLIENTS-1:0]                   table_handled;
+    logic [CLIENTS-1:0]                   table_generated;
     logic [CLIENTS-1:0]                   pending;
 
     // Handled bit after a client write
     logic written_handled_old;
     logic written_handled_new;
+    logic written_handled_kept;
     logic copied_handled;
     logic [CLIENTS-1:0] pending_set;
     logic [CLIENTS-1:0] pending_clear;
@@ -86,10 +88,14 @@
     assign written_handled_old = table_handled[client_write_id];
     assign copied_handled = table_handled[calendar_write_client];
 
+    // A client that has been written to generate keeps the bit on every write, since its exit from generate can
+    // still be pending. The term joins the write's decision last, so that it adds one gate to that path.
+    assign written_handled_kept = written_handled_old && table_generated[client_write_id];
+
     // Mode 0 clears the bit only when leaving check, so a generator can finish its frame.
     always_comb begin
         if (client_write_mode == MODE_PASS) begin
-            written_handled_new = written_handled_old && (table_mode[client_write_id] != MODE_CHECK);
+            written_handled_new = (written_handled_old && (table_mode[client_write_id] != MODE_CHECK)) || written_handled_kept;
         end else begin
             written_handled_new = 1'b1;
         end
@@ -153,6 +159,7 @@
         logic [RATE_WIDTH-1:0]   entry_rate;
         logic [LENGTH_WIDTH-1:0] entry_length;
         logic                    entry_handled;
+        logic                    entry_generated;
 
         always_ff @(posedge gated_clk) begin
             if (reset) begin
@@ -160,11 +167,13 @@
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
 
@@ -172,6 +181,7 @@
         assign table_rate[k] = entry_rate;
         assign table_length[k] = entry_length;
         assign table_handled[k] = entry_handled;
+        assign table_generated[k] = entry_generated;
     end
 
     // Initialization marks
