diff -ruN a/tb/fte_model.sv b/tb/fte_model.sv
--- a/tb/fte_model.sv
+++ b/tb/fte_model.sv
@@ -180,8 +180,6 @@
         int        frame_left;
         bit [30:0] history;
         bit        history_filled;
-        bit        locked;
-        int        streak;
 
         function new();
             initialize();
@@ -204,8 +202,6 @@
         function void start_checker();
             history = '0;
             history_filled = 0;
-            locked = 0;
-            streak = 0;
         endfunction
 
         // send the next block, starting no frame and taking the rate as 0 while leaving generate
@@ -232,7 +228,6 @@
         endfunction
 
         function void check_data(bit [63:0] payload, output int bit_errors, output bit errored);
-            int errors;
             bit_errors = 0;
             errored = 0;
             if (!history_filled) begin
@@ -240,24 +235,8 @@
                 history_filled = 1;
                 return;
             end
-            errors = prbs_errors(history, payload);
-
-            // count while locked, judged before the block
-            if (locked) begin
-                bit_errors = errors;
-                errored = (errors != 0);
-                streak = (errors != 0) ? streak + 1 : 0;
-                if (streak == 4) begin
-                    locked = 0;
-                    streak = 0;
-                end
-            end else begin
-                streak = (errors == 0) ? streak + 1 : 0;
-                if (streak == 4) begin
-                    locked = 1;
-                    streak = 0;
-                end
-            end
+            bit_errors = prbs_errors(history, payload);
+            errored = (bit_errors != 0);
         endfunction
     endclass
 
diff -ruN a/tb/fte_saturation_tb.sv b/tb/fte_saturation_tb.sv
--- a/tb/fte_saturation_tb.sv
+++ b/tb/fte_saturation_tb.sv
@@ -119,9 +119,6 @@
     // checker model and counts of each client
     bit [30:0]    history [ROLES];
     bit           started [ROLES];
-    bit           locked [ROLES];
-    int           clean_row [ROLES];
-    int           errored_row [ROLES];
     int           last_block [ROLES];
     longint       blocks_sent [2][ROLES];
     longint       raw [2][ROLES][3][LANES];
@@ -327,9 +324,6 @@
     function automatic void start_client(int role);
         history[role] = '1;
         started[role] = 0;
-        locked[role] = 0;
-        clean_row[role] = 0;
-        errored_row[role] = 0;
         last_block[role] = -1000;
         crossing_cycle[role] = -1;
         gap_before[role] = 0;
@@ -353,14 +347,14 @@
         return saturate(total, k);
     endfunction
 
-    // Put errors only into blocks that the locked checker counts, and never a fourth in a row
+    // Put errors only into blocks that the checker counts, every one after the first
     function automatic bit [63:0] choose_flips(int role, int lane);
         int     count;
         longint room;
         bit [63:0] mask;
         int     turn;
 
-        if (counter == DATA || !started[role] || !locked[role] || errored_row[role] == 3) begin
+        if (counter == DATA || !started[role]) begin
             return '0;
         end
 
@@ -415,7 +409,7 @@
         adds[DATA] = 1;
         adds[ERRORED] = 0;
         adds[BITS] = 0;
-        if (started[role] && locked[role]) begin
+        if (started[role]) begin
             adds[ERRORED] = (errors > 0) ? 1 : 0;
             adds[BITS] = errors;
         end
@@ -424,23 +418,7 @@
             raw[interval][role][k][lane] += adds[k];
         end
 
-        // follow the lock state
-        if (!started[role]) begin
-            started[role] = 1;
-        end else if (locked[role]) begin
-            errored_row[role] = (errors > 0) ? errored_row[role] + 1 : 0;
-            if (errored_row[role] == 4) begin
-                locked[role] = 0;
-                clean_row[role] = 0;
-            end
-        end else begin
-            clean_row[role] = (errors == 0) ? clean_row[role] + 1 : 0;
-            if (clean_row[role] == 4) begin
-                locked[role] = 1;
-                errored_row[role] = 0;
-            end
-        end
-
+        started[role] = 1;
         last_block[role] = cycle + 1;
         blocks_sent[interval][role]++;
         return {2'b01, payload};
diff -ruN a/tb/fte_tb.sv b/tb/fte_tb.sv
--- a/tb/fte_tb.sv
+++ b/tb/fte_tb.sv
@@ -912,13 +912,28 @@
         end
     endtask
 
-    function automatic void expect_lock(int client, bit locked, string where);
-        if (model.contexts[client].locked != locked) begin
-            report($sformatf("bench: the model's checker of client %0d is %s %s", client,
-                             model.contexts[client].locked ? "locked" : "unlocked", where));
+    // hold the model's counts of a stream that the bench sent clean
+    function automatic void expect_clean(int client, string where);
+        if (model.statistics.total[client][COUNTER_BITS] != 0 || model.statistics.total[client][COUNTER_ERRORED] != 0) begin
+            report($sformatf("bench: the model counts %0d bit errors in %0d blocks of clean client %0d %s",
+                             model.statistics.total[client][COUNTER_BITS], model.statistics.total[client][COUNTER_ERRORED],
+                             client, where));
         end
     endfunction
 
+    // Start the checkers of looped streams once the loops carry generated blocks alone, because
+    // the blocks passed before a generator takes over are no test stream and count as errors.
+    task automatic check_looped(int generators [$], int looped [$]);
+        phase("check the looped streams once they carry generated blocks alone");
+        foreach (generators[i]) begin
+            wait_run(generators[i], RUN_GENERATE, "start generating");
+        end
+        wait_cycles(4 * LATENCY);
+        foreach (looped[i]) begin
+            client_write(looped[i], MODE_CHECK, 0, 0);
+        end
+    endtask
+
     task automatic expect_counters(int client);
         for (int k = 0; k < 3; k++) begin
             expect_counter(client, k, model.statistics.total[client][k]);
@@ -967,8 +982,6 @@
         foreach (generators[i]) begin
             client_write(generators[i], MODE_GENERATE, rates[i], lengths[i]);
         end
-        client_write(4, MODE_CHECK, 0, 0);
-        client_write(14, MODE_CHECK, 0, 0);
         for (int c = 28; c <= 41; c++) begin
             client_write(c, MODE_CHECK, 0, 0);
         end
@@ -981,6 +994,8 @@
             watch(generators[i]);
         end
 
+        check_looped('{0, 12}, '{4, 14});
+
         phase("sustained traffic, management on slot 63 in lanes 2 and 3");
         for (int s = 60; s < MANAGEMENT_SLOT; s++) begin
             slot_sequence.push_back(s);
@@ -1002,8 +1017,6 @@
         end
 
         phase("looped streams");
-        expect_lock(4, 1, "at the end of the workload");
-        expect_lock(14, 1, "at the end of the workload");
         for (int k = COUNTER_ERRORED; k <= COUNTER_BITS; k++) begin
             if (model.statistics.total[4][k] != 0 || model.statistics.total[14][k] != 0) begin
                 report("bench: the model counts errors on a looped stream");
@@ -1048,7 +1061,7 @@
         phase("pass to check with blocks in flight");
         race(11, MODE_CHECK, 0, 0, 2, '{-4, -3, -2, -1, 0, 1, 2, 3, 4});
         follow('{11}, 60);
-        expect_lock(11, 1, "after its first initialization");
+        expect_clean(11, "after its first initialization");
 
         phase("check to pass with blocks in the same cycle and the next ones");
         race(11, MODE_PASS, 0, 0, 0, '{0, 1, 2, 3});
@@ -1058,7 +1071,7 @@
         sources[11].lfsr = 31'h1234_5678;
         race(11, MODE_CHECK, 0, 0, 3, '{-4, -3, -2, -1, 0, 1, 2, 3, 4});
         follow('{11}, 60);
-        expect_lock(11, 1, "after its second initialization");
+        expect_clean(11, "after its second initialization");
 
         // Client 10 has been written to generate, so the write to pass keeps it handled,
         // and the return to generate restarts its generator without a new initialization.
@@ -1219,7 +1232,7 @@
         client_write(28, MODE_CHECK, 0, 0);
         wait_run(28, RUN_CHECK, "return to check");
         wait_cycles(150);
-        expect_lock(28, 1, "after it returned to check");
+        expect_clean(28, "after it returned to check");
 
         phase("counts of the client that changed modes");
         quiet_snapshot('{20, 28}, '{20, 21, 22, 23, 28, 29});
@@ -1245,8 +1258,8 @@
         client_write(32, MODE_CHECK, 0, 0);
         client_write(30, MODE_CHECK, 0, 0);
         wait_cycles(120);
-        expect_lock(32, 1, "before any error");
-        expect_lock(30, 1, "before any error");
+        expect_clean(32, "before any error");
+        expect_clean(30, "before any error");
 
         phase("one bit error inside a block: 3 bit errors, 1 errored block");
         inject(32, 32, '{64'h1 << 5, 64'h0, 64'h0, 64'h0});
@@ -1271,21 +1284,19 @@
         bits += 6;
         blocks += 2;
         wait_cycles(30);
-        expect_lock(32, 1, "after two errored blocks");
 
-        phase("four errored blocks in a row unlock the checker");
+        phase("four errored blocks in a row: 12 bit errors, 4 errored blocks");
         inject(32, 32, '{64'h2, 64'h2, 64'h2, 64'h2});
         bits += 12;
         blocks += 4;
-        expect_lock(32, 0, "after four errored blocks");
 
-        phase("errors while unlocked are not counted");
+        phase("two errored blocks with a clean one between: 6 bit errors, 2 errored blocks");
         inject(32, 32, '{64'h8, 64'h0, 64'h8, 64'h0});
-        expect_lock(32, 0, "after errors while unlocked");
+        bits += 6;
+        blocks += 2;
         wait_cycles(60);
-        expect_lock(32, 1, "after four clean blocks");
 
-        phase("errors after the checker locks again are counted");
+        phase("one more bit error after clean blocks: 3 bit errors, 1 errored block");
         inject(32, 32, '{64'h0, 64'h1 << 20, 64'h0, 64'h0});
         bits += 3;
         blocks += 1;
@@ -1311,6 +1322,147 @@
         expect_counter(30, COUNTER_DATA, model.statistics.total[30][COUNTER_DATA]);
     endtask
 
+    // Streams that the checker must tell apart
+
+    // read a counter of the last snapshot and hold it to a count made by hand
+    task automatic expect_count(int client, int counter, longint expected);
+        longint value;
+        bit [7:0] status;
+        for (int attempt = 0; attempt < 8; attempt++) begin
+            read_counter(client, counter, value, status);
+            if (status == STATUS_DONE) begin
+                break;
+            end
+            wait_cycles(8);
+        end
+        if (status != STATUS_DONE) begin
+            report($sformatf("counter %0d of client %0d stays unanswered (%h)", counter, client, status));
+        end else if (value != expected) begin
+            report($sformatf("counter %0d of client %0d reads %0d, expected %0d", counter, client, value, expected));
+        end else begin
+            phase($sformatf("counter %0d of client %0d reads %0d", counter, client, value));
+        end
+    endtask
+
+    // Clients 40 to 42 on calendar B each take a data block a cycle: the PRBS31 sequence
+    // from its start, random payloads and the complement of the sequence. With fewer than
+    // three columns lanes 0 and 2 take turns, so that no lane waits. Client 43 then gets
+    // 20 clean blocks and 380 with the payload stuck at all ones.
+    task automatic test_checker_streams();
+        int            clients [4] = '{40, 41, 42, 43};
+        int            cycles = 1000;
+        int            clean_blocks = 20;
+        int            stuck_blocks = 380;
+        fte_tally      tallies [4];
+        bit [30:0]     clean_state = '1;
+        bit [30:0]     inverted_state = '1;
+        bit [30:0]     stuck_state = '1;
+        bit [63:0]     payload;
+        bit [31:0]     data;
+        fte_cycle_plan plan;
+        int            errors;
+        int            first_stuck = 0;
+
+        bring_up();
+        traffic_on = 0;
+        foreach (tallies[k]) begin
+            tallies[k] = new();
+        end
+
+        phase("calendar B slots 0 to 3 carry check clients 40 to 43");
+        foreach (clients[k]) begin
+            calendar_write(1, k, clients[k]);
+            client_write(clients[k], MODE_CHECK, 0, 0);
+        end
+        switch_calendar();
+
+        phase("a strobe before the streams");
+        quiet_snapshot('{}, '{});
+
+        phase($sformatf("%0d cycles of the clean, random and inverted streams", cycles));
+        for (int i = 0; i < cycles; i++) begin
+            plan = new();
+            if (COLUMNS >= 3 || i % 2 == 0) begin
+                payload = prbs_payload(clean_state);
+                void'(tallies[0].add(payload));
+                plan.put_block(0, 0, data_block(payload));
+            end
+            payload = random.next();
+            void'(tallies[1].add(payload));
+            plan.put_block(1, 1, data_block(payload));
+            if (COLUMNS >= 3 || i % 2 == 1) begin
+                payload = prbs_payload(inverted_state);
+                payload = ~payload;
+                errors = tallies[2].add(payload);
+                if (tallies[2].data > 1 && errors != 64) begin
+                    report($sformatf("bench: an inverted block gives %0d bit errors by hand", errors));
+                end
+                plan.put_block(2, 2, data_block(payload));
+            end
+            send(plan);
+            if (i % 250 == 249) begin
+                phase($sformatf("%0d cycles of the three streams", i + 1));
+            end
+        end
+
+        // hold the counts by hand to the rules of the checker
+        if (tallies[0].bits != 0 || tallies[0].errored != 0) begin
+            report($sformatf("bench: the clean stream gives %0d bit errors by hand", tallies[0].bits));
+        end
+        if (tallies[2].bits != 64 * (tallies[2].data - 1) || tallies[2].errored != tallies[2].data - 1) begin
+            report($sformatf("bench: the inverted stream gives %0d bit errors in %0d blocks by hand", tallies[2].bits, tallies[2].errored));
+        end
+        phase($sformatf("by hand: %0d clean blocks, %0d random blocks with %0d bit errors in %0d, %0d inverted blocks with %0d in %0d",
+                        tallies[0].data, tallies[1].data, tallies[1].bits, tallies[1].errored,
+                        tallies[2].data, tallies[2].bits, tallies[2].errored));
+
+        phase("a strobe after the streams, then the counter reads");
+        quiet_snapshot('{}, '{});
+        for (int k = 0; k < 3; k++) begin
+            expect_count(clients[k], COUNTER_DATA, tallies[k].data);
+            expect_count(clients[k], COUNTER_ERRORED, tallies[k].errored);
+            expect_count(clients[k], COUNTER_BITS, tallies[k].bits);
+        end
+
+        phase($sformatf("client 43: %0d clean blocks, then %0d with the payload stuck at all ones", clean_blocks, stuck_blocks));
+        for (int i = 0; i < clean_blocks + stuck_blocks; i++) begin
+            plan = new();
+            payload = '1;
+            if (i < clean_blocks) begin
+                payload = prbs_payload(stuck_state);
+            end
+            errors = tallies[3].add(payload);
+
+            // The first stuck block is still predicted from the clean blocks before it.
+            if (i == clean_blocks) begin
+                first_stuck = errors;
+            end else if (i > clean_blocks && errors != 64) begin
+                report($sformatf("bench: a stuck block gives %0d bit errors by hand", errors));
+            end
+            plan.put_block(3, 3, data_block(payload));
+            send(plan);
+        end
+        if (tallies[3].errored != stuck_blocks || tallies[3].bits != first_stuck + 64 * (stuck_blocks - 1)) begin
+            report($sformatf("bench: the stuck stream gives %0d bit errors in %0d blocks by hand", tallies[3].bits, tallies[3].errored));
+        end
+        phase($sformatf("by hand: %0d bit errors in %0d blocks, %0d in the first stuck block and 64 in each later one",
+                        tallies[3].bits, tallies[3].errored, first_stuck));
+
+        phase("a strobe after the stuck stream, then the counter reads");
+        quiet_snapshot('{}, '{});
+        expect_count(clients[3], COUNTER_DATA, tallies[3].data);
+        expect_count(clients[3], COUNTER_ERRORED, tallies[3].errored);
+        expect_count(clients[3], COUNTER_BITS, tallies[3].bits);
+
+        // check mode, handled and no initialization pending
+        foreach (clients[k]) begin
+            read_client(clients[k], data);
+            if (data != 32'h8000_0001) begin
+                report($sformatf("client %0d reads %h, expected 80000001", clients[k], data));
+            end
+        end
+    endtask
+
     // Statistics
 
     task automatic test_statistics();
@@ -2059,8 +2211,8 @@
             send(plan);
         end
 
-        // Scattered errored blocks keep a locked checker locked and put errored and clean
-        // blocks in every order within a cycle. Bursts move it through both lock changes.
+        // Scattered errored blocks and bursts put errored and clean blocks in every order
+        // within a cycle.
         phase("one check client in four blocks a cycle, with scattered errors or error bursts, in every column");
         for (int k = 3; k < 35; k += 4) begin
             sources[k].frames(1, 24, 80, 0, 1);
@@ -2428,7 +2580,7 @@
         wait_run(52, RUN_CHECK, "start its checker");
         wait_cycles(150);
         void'(check_exit(52, exit_write, length));
-        expect_lock(52, 1, "after its exit to check");
+        expect_clean(52, "after its exit to check");
 
         phase("client 53: generate, then check and generate at rate 256 inside a generated frame");
         generate_until_frame(53, 128, length, 25);
@@ -2534,6 +2686,7 @@
             "tables": test_tables();
             "columns": test_columns();
             "exit_through_check": test_exit_through_check();
+            "checker_streams": test_checker_streams();
             default: begin
                 $display("BENCH FAIL unknown test %s", name);
                 $finish;
diff -ruN a/tb/fte_traffic.sv b/tb/fte_traffic.sv
--- a/tb/fte_traffic.sv
+++ b/tb/fte_traffic.sv
@@ -202,6 +202,12 @@
             kind[lane] = LANE_NONE;
         endfunction
 
+        function void put_block(int lane, int slot, bit [65:0] block);
+            kind[lane] = LANE_BLOCK;
+            this.slot[lane] = slot;
+            this.block[lane] = block;
+        endfunction
+
         function void calendar(int lane, bit which);
             cal[lane] = which;
             cal_given[lane] = 1;
@@ -216,6 +222,38 @@
         endfunction
     endclass
 
+    // Checker counts of one stream of data blocks, the first one only filling the history
+    class fte_tally;
+        bit [30:0] history;
+        bit        filled;
+        longint    data;
+        longint    bits;
+        longint    errored;
+
+        function new();
+            history = '0;
+            filled = 0;
+            data = 0;
+            bits = 0;
+            errored = 0;
+        endfunction
+
+        // count a block and return its bit errors
+        function int add(bit [63:0] payload);
+            int errors = prbs_errors(history, payload);
+            data++;
+            if (!filled) begin
+                filled = 1;
+                return 0;
+            end
+            bits += errors;
+            if (errors != 0) begin
+                errored++;
+            end
+            return errors;
+        endfunction
+    endclass
+
     // Whole frames and an unbroken PRBS31 in one client's egress stream
     class fte_monitor;
         int        client;
