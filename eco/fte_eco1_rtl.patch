--- a/rtl/fte_lookup.sv
+++ b/rtl/fte_lookup.sv
@@ -74,6 +74,7 @@
     logic [CLIENTS-1:0][RATE_WIDTH-1:0]   table_rate;
     logic [CLIENTS-1:0][LENGTH_WIDTH-1:0] table_length;
     logic [CLIENTS-1:0]                   table_handled;
+    logic [CLIENTS-1:0][MODE_WIDTH-1:0]   table_mode_written;
     logic [CLIENTS-1:0]                   pending;
 
     // Handled bit after a client write
@@ -89,7 +90,7 @@
     // Mode 0 clears the bit only when leaving check, so a generator can finish its frame.
     always_comb begin
         if (client_write_mode == MODE_PASS) begin
-            written_handled_new = written_handled_old && (table_mode[client_write_id] != MODE_CHECK);
+            written_handled_new = written_handled_old && (table_mode_written[client_write_id] != MODE_CHECK);
         end else begin
             written_handled_new = 1'b1;
         end
@@ -153,6 +154,7 @@
         logic [RATE_WIDTH-1:0]   entry_rate;
         logic [LENGTH_WIDTH-1:0] entry_length;
         logic                    entry_handled;
+        logic                    entry_generated;
 
         always_ff @(posedge gated_clk) begin
             if (reset) begin
@@ -160,14 +162,23 @@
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
 
+        // A client that has been written to generate reads as out of check in the handled decision, so that it
+        // stays handled on a write to pass while its exit can still be pending. The low mode bit is changed where
+        // it leaves the entry, ahead of the write's selection, and is kept as a net of its own.
+        (* keep *) logic entry_mode_written_low;
+        assign entry_mode_written_low = entry_mode[0] && !entry_generated;
+        assign table_mode_written[k] = {entry_mode[1], entry_mode_written_low};
+
         assign table_mode[k] = entry_mode;
         assign table_rate[k] = entry_rate;
         assign table_length[k] = entry_length;
