--- a/rtl/fte_checker.sv
+++ b/rtl/fte_checker.sv
@@ -14,8 +14,6 @@
     // checker context before the cycle
     input  logic [30:0]       history_in,
     input  logic              history_valid_in,
-    input  logic              locked_in,
-    input  logic [1:0]        run_in,
 
     // mode control from the column
     input  logic [3:0]        restart,
@@ -24,8 +22,6 @@
     // checker context after the cycle
     output logic [30:0]       history_out,
     output logic              history_valid_out,
-    output logic              locked_out,
-    output logic [1:0]        run_out,
 
     // own block
     output logic              s6_check,
@@ -34,26 +30,6 @@
     output logic [6:0]        s7_bit_errors
 );
 
-    // Step the lock state on one data block
-    typedef struct packed {
-        logic       locked;
-        logic [1:0] run;
-    } lock_t;
-
-    function automatic lock_t lock_step(input lock_t state, input logic errored);
-        lock_t next;
-        next = state;
-        if (state.locked == errored) begin
-            next.run = state.run + 2'd1;
-            if (state.run == 2'd3) begin
-                next.locked = !state.locked;
-            end
-        end else begin
-            next.run = 2'd0;
-        end
-        return next;
-    endfunction
-
     // Compare with the prediction r[n-31] xor r[n-28]
     // The history holds the oldest bit in bit 0, unlike the generator state.
     function automatic logic [63:0] bit_errors(input logic [63:0] payload, input logic [30:0] history);
@@ -67,7 +43,6 @@
     endfunction
 
     // Find the data blocks ahead of each block
-    logic [3:0]        earlier_data;
     logic [3:0][30:0]  earlier_history;
     logic [3:0]        first_data;
 
@@ -77,7 +52,6 @@
         seen = 1'b0;
         last = '0;
         for (int i = 0; i < 4; i++) begin
-            earlier_data[i] = seen;
             earlier_history[i] = last;
             first_data[i] = s5_data[i] && !seen;
             seen = seen || s5_data[i];
@@ -111,36 +85,8 @@
     assign first_errors = bit_errors(first_block, history_in);
     assign first_errored = |first_errors;
 
-    // Step the context lock state on the first data block
-    lock_t context_lock;
-    lock_t after_first;
-
-    assign context_lock = '{locked: locked_in, run: run_in};
-    assign after_first = history_valid_in ? lock_step(context_lock, first_errored) : lock_t'('0);
-
-    // Tabulate the later data blocks before block m
-    // Only the first data block depends on the context history, so the steps of the
-    // later ones are folded into a table of the eight lock states ahead of the context.
-    lock_t table_after [5][8];
-
-    always_comb begin
-        for (int m = 0; m < 5; m++) begin
-            for (int s = 0; s < 8; s++) begin
-                lock_t state;
-                state = lock_t'(s);
-                for (int j = 0; j < 4; j++) begin
-                    if ((j < m) && s5_data[j] && earlier_data[j]) begin
-                        state = lock_step(state, early_errored[j]);
-                    end
-                end
-                table_after[m][s] = state;
-            end
-        end
-    end
-
-    // Continue from the context
+    // Find a full history before block m, from the context or a data block of the cycle
     logic [4:0] continued_valid;
-    lock_t      continued [5];
 
     always_comb begin
         for (int m = 0; m < 5; m++) begin
@@ -149,54 +95,33 @@
             for (int j = 0; j < 4; j++) begin
                 reached = reached || ((j < m) && first_data[j]);
             end
-            continued[m] = '0;
-            for (int s = 0; s < 8; s++) begin
-                if (after_first == lock_t'(s)) begin
-                    continued[m] = table_after[m][s];
-                end
-            end
             continued_valid[m] = reached || history_valid_in;
-            if (!reached) begin
-                continued[m] = context_lock;
-            end
         end
     end
 
     // Restart before block t
     logic [3:0][4:0] restarted_valid;
-    lock_t           restarted [4][5];
 
     always_comb begin
         for (int t = 0; t < 4; t++) begin
-            logic  valid;
-            lock_t state;
+            logic valid;
             valid = 1'b0;
-            state = '0;
             for (int i = 0; i < 4; i++) begin
                 restarted_valid[t][i] = valid;
-                restarted[t][i] = state;
                 if ((i >= t) && s5_data[i]) begin
-                    if (valid) begin
-                        state = lock_step(state, early_errored[i]);
-                    end
                     valid = 1'b1;
                 end
             end
             restarted_valid[t][4] = valid;
-            restarted[t][4] = state;
         end
     end
 
     // Assemble the context after the cycle
     always_comb begin
         history_valid_out = continued_valid[4];
-        locked_out = continued[4].locked;
-        run_out = continued[4].run;
         for (int t = 0; t < 4; t++) begin
             if (restart[t]) begin
                 history_valid_out = restarted_valid[t][4];
-                locked_out = restarted[t][4].locked;
-                run_out = restarted[t][4].run;
             end
         end
     end
@@ -214,7 +139,6 @@
     logic        own_data;
     logic        own_first;
     logic        own_valid;
-    logic        own_locked;
     logic [63:0] own_errors;
     logic        own_errored;
 
@@ -225,11 +149,9 @@
 
     always_comb begin
         own_valid = continued_valid[3'(s5_offset)];
-        own_locked = continued[3'(s5_offset)].locked;
         for (int t = 0; t < 4; t++) begin
             if (restart[t] && (t <= 32'(s5_offset))) begin
                 own_valid = restarted_valid[t][3'(s5_offset)];
-                own_locked = restarted[t][3'(s5_offset)].locked;
             end
         end
     end
@@ -247,8 +169,8 @@
         end else begin
             s6_check <= own_check;
             s6_check_data <= own_check && own_data;
-            s6_errored <= own_check && own_data && own_valid && own_locked && own_errored;
-            s6_counted <= own_check && own_data && own_valid && own_locked;
+            s6_errored <= own_check && own_data && own_valid && own_errored;
+            s6_counted <= own_check && own_data && own_valid;
         end
     end
 
--- a/rtl/fte_column.sv
+++ b/rtl/fte_column.sv
@@ -173,8 +173,6 @@
     // Check
     logic [30:0] history_after;
     logic        history_valid_after;
-    logic        locked_after;
-    logic [1:0]  run_after;
     logic        s6_check;
     logic        s6_check_data;
     logic        s6_errored;
@@ -187,14 +185,10 @@
         .s5_offset          (s5_offset),
         .history_in         (checker_before.history),
         .history_valid_in   (checker_before.history_valid),
-        .locked_in          (checker_before.locked),
-        .run_in             (checker_before.run),
         .restart            (restart),
         .own_check          (s5_active && check_block[s5_offset]),
         .history_out        (history_after),
         .history_valid_out  (history_valid_after),
-        .locked_out         (locked_after),
-        .run_out            (run_after),
         .s6_check           (s6_check),
         .s6_check_data      (s6_check_data),
         .s6_errored         (s6_errored),
@@ -221,8 +215,6 @@
         checker_after = '0;
         checker_after.incoming_frame = incoming_after;
         checker_after.mode = mode_after;
-        checker_after.run = run_after;
-        checker_after.locked = locked_after;
         checker_after.history_valid = history_valid_after;
         checker_after.history = history_after;
     end
--- a/rtl/fte_pkg.sv
+++ b/rtl/fte_pkg.sv
@@ -45,9 +45,7 @@
         logic [2:0]  spare;
         logic        incoming_frame;
         logic [1:0]  mode;
-        logic [22:0] reserved;
-        logic [1:0]  run;
-        logic        locked;
+        logic [25:0] reserved;
         logic        history_valid;
         logic [30:0] history;
     } checker_context_t;
