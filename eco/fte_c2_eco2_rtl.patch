--- a/rtl/fte.sv
+++ b/rtl/fte.sv
@@ -212,7 +212,8 @@
     logic [LANES-1:0]                          s3_lane_pending;
     logic [LANES-1:0]                          s3_lane_served;
     logic [LANES-1:0]                          s3_lane_waiting;
-    logic [LANES-1:0]                          s3_lane_error;
+    logic [LANES-1:0]                          s3_lane_dropped;
+    logic [LANES-1:0][CLIENT_WIDTH-1:0]        s3_lane_client;
     logic [1:0]                                s3_dropped;
     logic [LANES-1:0][COLUMN_BITS-1:0]         s4_lane_column;
     logic [COLUMNS-1:0]                        s3_column_active;
@@ -269,7 +270,8 @@
         .s3_lane_pending       (s3_lane_pending),
         .s3_lane_served        (s3_lane_served),
         .s3_lane_waiting       (s3_lane_waiting),
-        .s3_lane_error         (s3_lane_error),
+        .s3_lane_dropped       (s3_lane_dropped),
+        .s3_lane_client        (s3_lane_client),
         .s3_dropped            (s3_dropped),
         .s4_lane_column        (s4_lane_column),
         .s3_column_active      (s3_column_active),
@@ -288,25 +290,33 @@
         .s5_blocks             (s5_blocks)
     );
 
-    // carry each lane's handling and column to the output
+    // carry each lane's handling, client and column to the output
+    // A dropped lane is replaced when its client's generator is in force after the cycle that serves the lanes
+    // waiting in front of it, so the choice is read from the context store at stage 8.
+    logic [CLIENTS-1:0]                 generating;
+    logic [LANES-1:0][CLIENT_WIDTH-1:0] s4_lane_client;
+    logic [LANES-1:0][CLIENT_WIDTH-1:0] s5_lane_client;
+    logic [LANES-1:0][CLIENT_WIDTH-1:0] s6_lane_client;
+    logic [LANES-1:0][CLIENT_WIDTH-1:0] s7_lane_client;
+    logic [LANES-1:0][CLIENT_WIDTH-1:0] s8_lane_client;
     logic [LANES-1:0]                   s4_lane_served;
     logic [LANES-1:0]                   s4_lane_waited;
-    logic [LANES-1:0]                   s4_lane_error;
+    logic [LANES-1:0]                   s4_lane_dropped;
     logic [LANES-1:0]                   s5_lane_served;
     logic [LANES-1:0]                   s5_lane_waited;
-    logic [LANES-1:0]                   s5_lane_error;
+    logic [LANES-1:0]                   s5_lane_dropped;
     logic [LANES-1:0][COLUMN_BITS-1:0]  s5_lane_column;
     logic [LANES-1:0]                   s6_lane_served;
     logic [LANES-1:0]                   s6_lane_waited;
-    logic [LANES-1:0]                   s6_lane_error;
+    logic [LANES-1:0]                   s6_lane_dropped;
     logic [LANES-1:0][COLUMN_BITS-1:0]  s6_lane_column;
     logic [LANES-1:0]                   s7_lane_served;
     logic [LANES-1:0]                   s7_lane_waited;
-    logic [LANES-1:0]                   s7_lane_error;
+    logic [LANES-1:0]                   s7_lane_dropped;
     logic [LANES-1:0][COLUMN_BITS-1:0]  s7_lane_column;
     logic [LANES-1:0]                   s8_lane_served;
     logic [LANES-1:0]                   s8_lane_waited;
-    logic [LANES-1:0]                   s8_lane_error;
+    logic [LANES-1:0]                   s8_lane_dropped;
     logic [LANES-1:0][COLUMN_BITS-1:0]  s8_lane_column;
     logic [LANES-1:0]                   s9_lane_served;
     logic [LANES-1:0]                   s9_lane_waited;
@@ -317,45 +327,55 @@
         if (reset) begin
             s4_lane_served <= '0;
             s4_lane_waited <= '0;
-            s4_lane_error <= '0;
+            s4_lane_dropped <= '0;
             s5_lane_served <= '0;
             s5_lane_waited <= '0;
-            s5_lane_error <= '0;
+            s5_lane_dropped <= '0;
             s6_lane_served <= '0;
             s6_lane_waited <= '0;
-            s6_lane_error <= '0;
+            s6_lane_dropped <= '0;
             s7_lane_served <= '0;
             s7_lane_waited <= '0;
-            s7_lane_error <= '0;
+            s7_lane_dropped <= '0;
             s8_lane_served <= '0;
             s8_lane_waited <= '0;
-            s8_lane_error <= '0;
+            s8_lane_dropped <= '0;
             s9_lane_served <= '0;
             s9_lane_waited <= '0;
             s9_lane_error <= '0;
         end else begin
             s4_lane_served <= s3_lane_served;
             s4_lane_waited <= s3_lane_waiting;
-            s4_lane_error <= s3_lane_error;
+            s4_lane_dropped <= s3_lane_dropped;
             s5_lane_served <= s4_lane_served;
             s5_lane_waited <= s4_lane_waited;
-            s5_lane_error <= s4_lane_error;
+            s5_lane_dropped <= s4_lane_dropped;
             s6_lane_served <= s5_lane_served;
             s6_lane_waited <= s5_lane_waited;
-            s6_lane_error <= s5_lane_error;
+            s6_lane_dropped <= s5_lane_dropped;
             s7_lane_served <= s6_lane_served;
             s7_lane_waited <= s6_lane_waited;
-            s7_lane_error <= s6_lane_error;
+            s7_lane_dropped <= s6_lane_dropped;
             s8_lane_served <= s7_lane_served;
             s8_lane_waited <= s7_lane_waited;
-            s8_lane_error <= s7_lane_error;
+            s8_lane_dropped <= s7_lane_dropped;
             s9_lane_served <= s8_lane_served;
             s9_lane_waited <= s8_lane_waited;
-            s9_lane_error <= s8_lane_error;
+            for (int j = 0; j < LANES; j++) begin
+                s9_lane_error[j] <= s8_lane_dropped[j] && generating[s8_lane_client[j]];
+            end
         end
     end
 
     always_ff @(posedge clk) begin
+        s4_lane_client <= s3_lane_client;
+        s5_lane_client <= s4_lane_client;
+        s6_lane_client <= s5_lane_client;
+        s7_lane_client <= s6_lane_client;
+        s8_lane_client <= s7_lane_client;
+    end
+
+    always_ff @(posedge clk) begin
         s5_lane_column <= s4_lane_column;
         s6_lane_column <= s5_lane_column;
         s7_lane_column <= s6_lane_column;
@@ -455,7 +475,8 @@
         .s3_last    (s3_column_last),
         .s6_write   (s6_write),
         .s6_context (s6_context),
-        .ctx_in     (ctx_in)
+        .ctx_in     (ctx_in),
+        .generating (generating)
     );
 
     for (genvar w = 0; w < COLUMNS; w++) begin : g_column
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
@@ -179,8 +179,6 @@
     // Check
     logic [30:0] history_after;
     logic        history_valid_after;
-    logic        locked_after;
-    logic [1:0]  run_after;
     logic        s6_check;
     logic        s6_check_data;
     logic        s6_errored;
@@ -193,14 +191,10 @@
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
@@ -227,8 +221,6 @@
         checker_after = '0;
         checker_after.incoming_frame = incoming_after;
         checker_after.mode = mode_after;
-        checker_after.run = run_after;
-        checker_after.locked = locked_after;
         checker_after.history_valid = history_valid_after;
         checker_after.history = history_after;
     end
--- a/rtl/fte_context.sv
+++ b/rtl/fte_context.sv
@@ -18,7 +18,10 @@
     input  logic [COLUMNS-1:0][63:0]              s6_context,
 
     // Context of each column's client before this cycle
-    output logic [COLUMNS-1:0][63:0]              ctx_in
+    output logic [COLUMNS-1:0][63:0]              ctx_in,
+
+    // Clients whose generator is in force after their last written context
+    output logic [CLIENTS-1:0]                    generating
 );
 
     // ------------------------------------------------------------------
@@ -85,6 +88,27 @@
                 end
             end
         end
+    end
+
+    // Generator in force, written with the macros at edge 7
+    // A core reset clears it, because the contexts themselves are not reset and a client's lanes can be dropped
+    // before its first write.
+    generator_context_t [COLUMNS-1:0] s6_generator;
+
+    assign s6_generator = s6_context;
+
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            generating <= '0;
+        end else begin
+            for (int k = 0; k < CLIENTS; k++) begin
+                for (int w = 0; w < COLUMNS; w++) begin
+                    if (s6_write[w] && (s6_client[w] == 6'(k))) begin
+                        generating[k] <= s6_generator[w].mode == MODE_GENERATE;
+                    end
+                end
+            end
+        end
     end
 
     // ------------------------------------------------------------------
--- a/rtl/fte_lookup.sv
+++ b/rtl/fte_lookup.sv
@@ -43,7 +43,8 @@
     output logic [LANES-1:0]                            s3_lane_pending,
     output logic [LANES-1:0]                            s3_lane_served,
     output logic [LANES-1:0]                            s3_lane_waiting,
-    output logic [LANES-1:0]                            s3_lane_error,
+    output logic [LANES-1:0]                            s3_lane_dropped,
+    output logic [LANES-1:0][CLIENT_WIDTH-1:0]          s3_lane_client,
     output logic [1:0]                                  s3_dropped,
 
     // Column of each lane, including the lanes served a cycle late
@@ -82,14 +83,13 @@
     // Calendar A (0) and B (1), entries 60 to 63 read as zero
     logic [1:0][CLIENTS-1:0][CLIENT_WIDTH-1:0] calendar_client;
     logic [1:0][CLIENTS-1:0]                   calendar_handled;
-    logic [1:0][CLIENTS-1:0]                   calendar_generated;
+    logic [1:0][CLIENTS-1:0]                   calendar_generate;
 
     // Client table
     logic [CLIENTS-1:0][MODE_WIDTH-1:0]   table_mode;
     logic [CLIENTS-1:0][RATE_WIDTH-1:0]   table_rate;
     logic [CLIENTS-1:0][LENGTH_WIDTH-1:0] table_length;
     logic [CLIENTS-1:0]                   table_handled;
-    logic [CLIENTS-1:0]                   table_generated;
     logic [CLIENTS-1:0][MODE_WIDTH-1:0]   table_mode_written;
     logic [CLIENTS-1:0]                   pending;
 
@@ -98,14 +98,14 @@
     logic written_handled_new;
     logic written_generate;
     logic copied_handled;
-    logic copied_generated;
+    logic copied_generate;
     logic [CLIENTS-1:0] pending_set;
     logic [CLIENTS-1:0] pending_clear;
 
     assign written_handled_old = table_handled[client_write_id];
     assign written_generate = client_write_mode == MODE_GENERATE;
     assign copied_handled = table_handled[calendar_write_client];
-    assign copied_generated = table_generated[calendar_write_client];
+    assign copied_generate = table_mode[calendar_write_client] == MODE_GENERATE;
 
     // Mode 0 clears the bit only when leaving check, so a generator can finish its frame.
     always_comb begin
@@ -136,31 +136,30 @@
 
                 logic [CLIENT_WIDTH-1:0] entry_client;
                 logic                    entry_handled;
-                logic                    entry_generated;
+                logic                    entry_generate;
 
-                // The generated copy equals the client's table bit, so a rewrite only has to add a write to generate.
                 always_ff @(posedge gated_clk) begin
                     if (reset) begin
                         entry_client <= 6'(s);
                         entry_handled <= 1'b0;
-                        entry_generated <= 1'b0;
+                        entry_generate <= 1'b0;
                     end else if (entry_write) begin
                         entry_client <= calendar_write_client;
                         entry_handled <= copied_handled;
-                        entry_generated <= copied_generated;
+                        entry_generate <= copied_generate;
                     end else begin
                         entry_handled <= written_handled_new;
-                        entry_generated <= entry_generated || written_generate;
+                        entry_generate <= written_generate;
                     end
                 end
 
                 assign calendar_client[c][s] = entry_client;
                 assign calendar_handled[c][s] = entry_handled;
-                assign calendar_generated[c][s] = entry_generated;
+                assign calendar_generate[c][s] = entry_generate;
             end else begin : g_unused
                 assign calendar_client[c][s] = '0;
                 assign calendar_handled[c][s] = 1'b0;
-                assign calendar_generated[c][s] = 1'b0;
+                assign calendar_generate[c][s] = 1'b0;
             end
         end
     end
@@ -209,7 +208,6 @@
         assign table_rate[k] = entry_rate;
         assign table_length[k] = entry_length;
         assign table_handled[k] = entry_handled;
-        assign table_generated[k] = entry_generated;
     end
 
     // Initialization marks
@@ -241,7 +239,7 @@
 
     logic [LANES-1:0][CLIENT_WIDTH-1:0] s2_client;
     logic [LANES-1:0]                   s2_tested;
-    logic [LANES-1:0]                   s2_generated;
+    logic [LANES-1:0]                   s2_generate;
 
     always_ff @(posedge clk) begin
         for (int j = 0; j < LANES; j++) begin
@@ -252,11 +250,11 @@
     always_ff @(posedge clk) begin
         if (reset) begin
             s2_tested <= '0;
-            s2_generated <= '0;
+            s2_generate <= '0;
         end else begin
             for (int j = 0; j < LANES; j++) begin
                 s2_tested[j] <= s1_valid[j] && (s1_slot[j] < 6'(CALENDAR_SLOTS)) && calendar_handled[s1_calendar[j]][s1_slot[j]];
-                s2_generated[j] <= calendar_generated[s1_calendar[j]][s1_slot[j]];
+                s2_generate[j] <= calendar_generate[s1_calendar[j]][s1_slot[j]];
             end
         end
     end
@@ -323,7 +321,7 @@
         waiting_count = 2'(wait_valid[0]) + 2'(wait_valid[1]);
         generate_total = '0;
         for (int j = 0; j < LANES; j++) begin
-            generate_lane[j] = s2_tested[j] && s2_generated[j];
+            generate_lane[j] = s2_tested[j] && s2_generate[j];
             generate_total = generate_total + 3'(generate_lane[j]);
         end
         generate_seen = '0;
@@ -331,7 +329,7 @@
         for (int j = 0; j < LANES; j++) begin
             position[j] = 3'(waiting_count) + (generate_lane[j] ? generate_seen : generate_total + check_seen);
             generate_seen = generate_seen + 3'(generate_lane[j]);
-            check_seen = check_seen + 3'(s2_tested[j] && !s2_generated[j]);
+            check_seen = check_seen + 3'(s2_tested[j] && !s2_generate[j]);
         end
     end
 
@@ -540,6 +538,7 @@
     always_ff @(posedge clk) begin
         for (int j = 0; j < LANES; j++) begin
             s3_lane_init[j] <= pending[s2_client[j]];
+            s3_lane_client[j] <= s2_client[j];
             s3_lane_mark[j] <= lane_mark[j];
             s3_lane_column[j] <= '0;
             for (int p = 0; p < COLUMNS; p++) begin
@@ -554,12 +553,12 @@
         if (reset) begin
             s3_lane_served <= '0;
             s3_lane_waiting <= '0;
-            s3_lane_error <= '0;
+            s3_lane_dropped <= '0;
             s3_dropped <= '0;
         end else begin
             s3_lane_served <= served;
             s3_lane_waiting <= waiting;
-            s3_lane_error <= dropped & s2_generated;
+            s3_lane_dropped <= dropped;
             s3_dropped <= 2'(dropped[0]) + 2'(dropped[1]) + 2'(dropped[2]) + 2'(dropped[3]);
         end
     end
--- a/rtl/fte_pkg.sv
+++ b/rtl/fte_pkg.sv
@@ -49,9 +49,7 @@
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
