diff -ruN a/tb/fte_model.sv b/tb/fte_model.sv
--- a/tb/fte_model.sv
+++ b/tb/fte_model.sv
@@ -569,6 +569,7 @@
         bit            handled [CLIENTS];
         bit            mark [CLIENTS];
         int            mark_taken [CLIENTS];
+        bit            generate_written [CLIENTS];
 
         // tables after each of the last three cycles, as blocks see them
         bit [5:0]      seen_cal_client [3][2][CALENDAR_SLOTS];
@@ -608,6 +609,7 @@
                 handled[c] = 0;
                 mark[c] = 0;
                 mark_taken[c] = -1000000;
+                generate_written[c] = 0;
             end
             for (int i = 0; i < 3; i++) begin
                 keep_tables(i);
@@ -829,9 +831,12 @@
                     new_handled = handled[client];
                     if (new_mode == MODE_CHECK || new_mode == MODE_GENERATE) begin
                         new_handled = 1;
-                    end else if (mode[client] == MODE_CHECK) begin
+                    end else if (mode[client] == MODE_CHECK && !generate_written[client]) begin
                         new_handled = 0;
                     end
+                    if (new_mode == MODE_GENERATE) begin
+                        generate_written[client] = 1;
+                    end
                     if (!handled[client] && new_handled) begin
                         mark[client] = 1;
                     end
diff -ruN a/tb/fte_tb.sv b/tb/fte_tb.sv
--- a/tb/fte_tb.sv
+++ b/tb/fte_tb.sv
@@ -11,9 +11,11 @@
     localparam int  FIRST_ACCEPTED_EDGE = 9;
 
     string        test_name = "workload";
+    string        next_test = "";
     real          period_ns = 0.68965;
     int           seed = 1;
     real          watchdog_ns = 60000.0;
+    real          deadline_ns;
 
     logic         clk = 1'b0;
     logic         tb_clk = 1'b0;
@@ -86,6 +88,10 @@
     int            mirror_client [2][CALENDAR_SLOTS];
     int            loop_target [CLIENTS];
 
+    // egress of clients whose frames a test walks
+    int            record_from [CLIENTS];
+    fte_expect     records [CLIENTS][$];
+
     // management commands the driver adds by itself
     int            poll_period = 0;
     int            read_period = 0;
@@ -509,6 +515,9 @@
                 if (loop_target[client] >= 0) begin
                     sources[loop_target[client]].loop.push_back(actual);
                 end
+                if (record_from[client] >= 0 && e.cycle >= record_from[client]) begin
+                    records[client].push_back(e);
+                end
             end
         end
 
@@ -711,7 +720,8 @@
     endfunction
 
     // hold rst_n low for some rising edges, switching it a fraction of a period after an edge
-    task automatic core_reset(int edges, real assert_fraction, real release_fraction, bit with_time_base = 0);
+    task automatic core_reset(int edges, real assert_fraction, real release_fraction, bit with_time_base = 0,
+                              bit new_test = 0);
         @(posedge clk);
         #(assert_fraction * period_ns);
         rst_n = 1'b0;
@@ -720,6 +730,10 @@
             model.statistics.demote_pending();
         end
         core_reset_taken();
+        if (new_test) begin
+            test_mode = 1'b0;
+            clear_bench();
+        end
         #(0.01);
         if (egr_valid !== 4'b0000) begin
             report($sformatf("egress valid %b 10 ps after rst_n fell", egr_valid));
@@ -749,6 +763,13 @@
     endtask
 
     task automatic bring_up();
+        // a second test starts from the core reset that ended the first
+        if (rst_n === 1'b1) begin
+            wait_accepting();
+            traffic_on = 1;
+            return;
+        end
+
         phase("reset");
         repeat (24) @(posedge clk);
         @(posedge tb_clk);
@@ -769,7 +790,8 @@
         monitors[client] = new(client);
     endfunction
 
-    task automatic finish_run();
+    // stop the traffic, let every block leave and sum up the test
+    task automatic drain();
         poll_period = 0;
         read_period = 0;
         traffic_on = 0;
@@ -786,6 +808,10 @@
         if (blocks_checked == 0) begin
             report("no block was checked");
         end
+    endtask
+
+    task automatic finish_run();
+        drain();
         if (errors == 0) begin
             $display("BENCH PASS");
         end else begin
@@ -1034,7 +1060,9 @@
         follow('{11}, 60);
         expect_lock(11, 1, "after its second initialization");
 
-        phase("a generate client leaves, is cleared and is initialized again");
+        // Client 10 has been written to generate, so the write to pass keeps it handled,
+        // and the return to generate restarts its generator without a new initialization.
+        phase("a generate client leaves through check to pass, stays handled and generates again");
         client_write(10, MODE_CHECK, 0, 0);
         for (int i = 0; i < 100 && model.contexts[10].run != RUN_CHECK; i++) begin
             follow('{10}, 1);
@@ -2102,23 +2130,354 @@
     endtask
 
 
-    // Start
+    // Exits from generate through several writes
 
-    initial begin
-        int value;
-        void'($value$plusargs("test=%s", test_name));
-        void'($value$plusargs("period_ns=%f", period_ns));
-        if ($value$plusargs("seed=%d", value)) begin
-            seed = value;
+    // Write a client, read it in the next cycle and compare its mode and handled bit.
+    // The first write to generate starts the record of the client's egress.
+    task automatic write_and_read(int client, int mode, int rate, int length, bit handled, output int write_cycle);
+        fte_cycle_plan plan = new();
+        bit [31:0] data;
+
+        plan.command(0, client_write_block(client, mode, rate, length));
+        send(plan);
+        intend(plan, 0, STATUS_DONE, $sformatf("client write of client %0d", client));
+        write_cycle = plan.cycle;
+
+        // record from the first block that carries the handled bit
+        if (mode == MODE_GENERATE && record_from[client] < 0) begin
+            record_from[client] = write_cycle + 2;
+        end
+
+        read_client(client, data);
+        if (data[1:0] != mode[1:0] || data[31] != handled) begin
+            report($sformatf("client %0d reads mode %0d handled %0d after a write of mode %0d in cycle %0d, expected handled %0d",
+                             client, data[1:0], data[31], mode, write_cycle, handled));
+        end
+    endtask
+
+    // start a generator and wait until it is well inside a frame after its first one
+    task automatic generate_until_frame(int client, int rate, int length, int ahead);
+        int write_cycle;
+
+        write_and_read(client, MODE_GENERATE, rate, length, 1, write_cycle);
+        wait_run(client, RUN_GENERATE, "start generating");
+        wait_cycles(150);
+        wait_generated_frame(client, ahead);
+    endtask
+
+    // wait until the generator is between frames and the incoming stream has data blocks ahead
+    task automatic wait_between_frames(int client, int ahead);
+        for (int i = 0; i < 600; i++) begin
+            if (!model.contexts[client].generator_in_frame && sources[client].data_ahead(ahead)) begin
+                return;
+            end
+            @(driven);
+        end
+        report($sformatf("bench: client %0d never had its generator between frames inside an incoming frame", client));
+    endtask
+
+    // report a fault of a walk, and show it even after the printed mismatches run out
+    function automatic void walk_fault(string text);
+        report(text);
+        if (errors > 40) begin
+            phase(text);
+        end
+    endfunction
+
+    // report a scenario that the model did not reach as a fault of the bench
+    function automatic void expect_pending(int client, bit in_frame, string where);
+        if (model.contexts[client].run != RUN_GENERATE || model.mode[client] == MODE_GENERATE) begin
+            report($sformatf("bench: the exit of client %0d is not pending in the model %s", client, where));
+        end else if (in_frame && !model.contexts[client].generator_in_frame) begin
+            report($sformatf("bench: the generator of client %0d is between frames in the model %s", client, where));
+        end
+    endfunction
+
+    // Return the last start block on the east edge among the blocks presented up to a cycle.
+    function automatic int last_start(int client, int write_cycle);
+        int position = -1;
+        foreach (records[client][i]) begin
+            if (records[client][i].cycle <= write_cycle && block_kind(records[client][i].actual) == KIND_START) begin
+                position = i;
+            end
+        end
+        if (position < 0) begin
+            walk_fault($sformatf("client %0d: no frame started on the east edge up to cycle %0d", client, write_cycle));
+        end
+        return position;
+    endfunction
+
+    // take the sequence from the data block before a frame, or the initial state for a first frame
+    function automatic bit [30:0] history_before(int client, int position);
+        bit [30:0] history = '1;
+        for (int i = position - 1; i >= 0; i--) begin
+            if (block_kind(records[client][i].actual) == KIND_DATA) begin
+                void'(prbs_errors(history, records[client][i].actual[63:0]));
+                break;
+            end
+        end
+        return history;
+    endfunction
+
+    // Tell whether the incoming stream is inside a frame before a block, as the engine
+    // tracks it from the client's initialization.
+    function automatic bit incoming_in_frame(int client, int position);
+        kind_e kind;
+        for (int i = position - 1; i >= 0; i--) begin
+            kind = block_kind(records[client][i].ingress);
+            if (kind != KIND_DATA) begin
+                return kind == KIND_START;
+            end
+        end
+        return 1;
+    endfunction
+
+    // Check a generated frame from its start: length data blocks that continue the
+    // sequence, then a terminate block. Return the position after the frame, -1 for a
+    // broken frame and -2 when the record ends inside the frame.
+    function automatic int whole_frame(int client, int position, int length, inout bit [30:0] history);
+        fte_expect first = records[client][position];
+        fte_expect e;
+
+        if (first.actual !== start_block()) begin
+            walk_fault($sformatf("client %0d: %h presented in cycle %0d where a generated frame should start",
+                                 client, first.actual, first.cycle));
+            return -1;
+        end
+        for (int k = 1; k <= length + 1; k++) begin
+            if (position + k >= records[client].size()) begin
+                return -2;
+            end
+            e = records[client][position + k];
+            if (k <= length) begin
+                if (block_kind(e.actual) != KIND_DATA || prbs_errors(history, e.actual[63:0]) != 0) begin
+                    walk_fault($sformatf("client %0d: generated frame started in cycle %0d cut at data block %0d of %0d (cycle %0d): %h",
+                                         client, first.cycle, k, length, e.cycle, e.actual));
+                    return -1;
+                end
+            end else if (e.actual !== terminate_block()) begin
+                walk_fault($sformatf("client %0d: generated frame started in cycle %0d ends with %h in cycle %0d, expected a terminate block",
+                                     client, first.cycle, e.actual, e.cycle));
+                return -1;
+            end
+        end
+        return position + length + 2;
+    endfunction
+
+    // Walk the egress of a client written out of generate in a cycle: the frame in progress
+    // leaves whole, idles follow until the incoming stream is outside a frame, and every
+    // later block leaves unchanged. Return the number of idles sent while the exit was pending.
+    function automatic int check_exit(int client, int write_cycle, int length);
+        int position = last_start(client, write_cycle);
+        int exit_position = -1;
+        int idles = 0;
+        bit [30:0] history;
+        fte_expect e;
+
+        if (position < 0) begin
+            return -1;
+        end
+        history = history_before(client, position);
+        position = whole_frame(client, position, length, history);
+        if (position == -2) begin
+            walk_fault($sformatf("client %0d: the record ends inside its last generated frame", client));
+        end
+        if (position < 0) begin
+            return -1;
+        end
+
+        for (int i = position; i < records[client].size(); i++) begin
+            e = records[client][i];
+            if (exit_position < 0 && e.cycle > write_cycle && !incoming_in_frame(client, i)) begin
+                exit_position = i;
+            end
+            if (exit_position < 0) begin
+                if (e.actual !== idle_block()) begin
+                    walk_fault($sformatf("client %0d: %h presented in cycle %0d while its exit is pending, expected an idle block",
+                                         client, e.actual, e.cycle));
+                    return -1;
+                end
+                idles++;
+            end else if (e.actual !== e.ingress) begin
+                walk_fault($sformatf("client %0d: block presented in cycle %0d after the exit left as %h, expected it unchanged (%h)",
+                                     client, e.cycle, e.actual, e.ingress));
+                return -1;
+            end
+        end
+
+        if (exit_position < 0 || records[client].size() - exit_position < 8) begin
+            walk_fault($sformatf("client %0d: too few blocks after its exit to judge it", client));
+            return -1;
+        end
+        phase($sformatf("client %0d: last frame whole, %0d idles, exit at the block presented in cycle %0d, %0d blocks unchanged after it",
+                        client, idles, records[client][exit_position].cycle, records[client].size() - exit_position));
+        return idles;
+    endfunction
+
+    // Walk the egress of a client written back to generate before its exit: whole frames
+    // of one sequence with idles between them, the last two back to back at rate 256.
+    function automatic void check_no_exit(int client, int write_cycle, int return_cycle, int length);
+        int position = last_start(client, write_cycle);
+        int next;
+        int frames_after = 0;
+        int gap = 0;
+        int last_gap = -1;
+        bit [30:0] history;
+
+        if (position < 0) begin
+            return;
+        end
+        history = history_before(client, position);
+        while (position < records[client].size()) begin
+            if (records[client][position].actual === idle_block()) begin
+                gap++;
+                position++;
+                continue;
+            end
+            next = whole_frame(client, position, length, history);
+            if (next == -2) begin
+                break;
+            end
+            if (next < 0) begin
+                return;
+            end
+            if (records[client][position].cycle > return_cycle) begin
+                frames_after++;
+                last_gap = gap;
+            end
+            gap = 0;
+            position = next;
+        end
+
+        if (frames_after < 3) begin
+            walk_fault($sformatf("client %0d: %0d whole frames after its return to generate, expected at least 3", client, frames_after));
+        end else if (last_gap != 0) begin
+            walk_fault($sformatf("client %0d: %0d idles before its last frame at rate 256", client, last_gap));
+        end else begin
+            phase($sformatf("client %0d: one unbroken sequence, %0d whole frames after the return to generate", client, frames_after));
+        end
+    endfunction
+
+    task automatic test_exit_through_check();
+        int length = 40;
+        int exit_write;
+        int return_write;
+        int write_cycle;
+        int idles;
+        int other_slots [$];
+        int all_slots [$];
+
+        for (int s = 0; s < CALENDAR_SLOTS; s++) begin
+            all_slots.push_back(s);
+            if (s < 50) begin
+                other_slots.push_back(s);
+            end
+        end
+        for (int c = 50; c <= 54; c++) begin
+            sources[c].frames(0, 20, 50, 0, 3);
+            watch(c);
+        end
+        sources[51].frames(0, 30, 60, 0, 2);
+        sources[52].frames(1, 20, 50, 0, 3);
+        sources[52].lfsr = 31'h2468_ACE1;
+        sources[55].frames(1, 8, 30, 0, 3);
+        sources[56].frames(0, 4, 20, 0, 3);
+        sources[57].frames(1, 8, 40, 0, 3);
+        watch(56);
+
+        bring_up();
+        gap_percent = 10;
+        set_sequence(other_slots);
+        client_write(56, MODE_GENERATE, 200, 5);
+        client_write(57, MODE_CHECK, 0, 0);
+
+        phase("client 50: generate, then check and pass inside a generated frame");
+        generate_until_frame(50, 256, length, 25);
+        write_and_read(50, MODE_CHECK, 0, length, 1, exit_write);
+        write_and_read(50, MODE_PASS, 0, length, 1, write_cycle);
+        expect_pending(50, 1, "after the write to pass");
+        wait_run(50, RUN_PASS, "leave generate");
+        wait_cycles(60);
+
+        phase("client 50: check and pass again after its exit");
+        write_and_read(50, MODE_CHECK, 0, length, 1, write_cycle);
+        write_and_read(50, MODE_PASS, 0, length, 1, write_cycle);
+        wait_cycles(40);
+        void'(check_exit(50, exit_write, length));
+
+        phase("client 51: generate, then check and pass between generated frames, inside an incoming frame");
+        write_and_read(51, MODE_GENERATE, 64, 3, 1, write_cycle);
+        wait_run(51, RUN_GENERATE, "start generating");
+        wait_cycles(100);
+        wait_between_frames(51, 25);
+        write_and_read(51, MODE_CHECK, 0, 3, 1, exit_write);
+        write_and_read(51, MODE_PASS, 0, 3, 1, write_cycle);
+        expect_pending(51, 0, "after the write to pass");
+        wait_run(51, RUN_PASS, "leave generate");
+        wait_cycles(60);
+        idles = check_exit(51, exit_write, 3);
+        if (idles >= 0 && idles < 4) begin
+            report($sformatf("bench: the incoming stream of client 51 held its exit for only %0d idles", idles));
         end
 
+        phase("client 52: generate, then pass and check inside a generated frame");
+        generate_until_frame(52, 256, length, 25);
+        write_and_read(52, MODE_PASS, 0, length, 1, exit_write);
+        write_and_read(52, MODE_CHECK, 0, length, 1, write_cycle);
+        expect_pending(52, 1, "after the write to check");
+        wait_run(52, RUN_CHECK, "start its checker");
+        wait_cycles(150);
+        void'(check_exit(52, exit_write, length));
+        expect_lock(52, 1, "after its exit to check");
+
+        phase("client 53: generate, then check and generate at rate 256 inside a generated frame");
+        generate_until_frame(53, 128, length, 25);
+        write_and_read(53, MODE_CHECK, 0, length, 1, exit_write);
+        expect_pending(53, 1, "before the write back to generate");
+        write_and_read(53, MODE_GENERATE, 256, length, 1, return_write);
+        wait_cycles(500);
+        check_no_exit(53, exit_write, return_write, length);
+
+        phase("client 54: generate, then pass and generate at rate 256 inside a generated frame");
+        generate_until_frame(54, 128, length, 25);
+        write_and_read(54, MODE_PASS, 0, length, 1, exit_write);
+        expect_pending(54, 1, "before the write back to generate");
+        write_and_read(54, MODE_GENERATE, 256, length, 1, return_write);
+        wait_cycles(500);
+        check_no_exit(54, exit_write, return_write, length);
+
+        phase("client 55, never in generate: check, then pass clears its handled bit");
+        write_and_read(55, MODE_CHECK, 0, 0, 1, write_cycle);
+        wait_cycles(40);
+        write_and_read(55, MODE_PASS, 0, 0, 0, write_cycle);
+
+        phase("counts of the checked and generated clients");
+        quiet_snapshot('{}, all_slots);
+        expect_counters(50);
+        expect_counters(52);
+        expect_counters(55);
+        expect_counters(57);
+        expect_counter(53, COUNTER_DATA, model.statistics.total[53][COUNTER_DATA]);
+        expect_counter(56, COUNTER_DATA, model.statistics.total[56][COUNTER_DATA]);
+
+        phase("after a core reset, check then pass clears the handled bit of client 50 again");
+        core_reset(RESET_CYCLES, 0.3, 0.25);
+        wait_accepting();
+        write_and_read(50, MODE_CHECK, 0, length, 1, write_cycle);
+        write_and_read(50, MODE_PASS, 0, length, 0, write_cycle);
+    endtask
+
+
+    // Bench state as a test finds it at time 0, the time base aside
+    function automatic void clear_bench();
         random = new(seed);
-        model = new(period_ns);
         reserved_source = new(SOURCE_RANDOM, seed * 7919 + 63);
         for (int c = 0; c < CLIENTS; c++) begin
             sources[c] = new(SOURCE_RANDOM, seed * 7919 + c);
             monitors[c] = null;
             loop_target[c] = -1;
+            record_from[c] = -1;
+            records[c].delete();
         end
         for (int which = 0; which < 2; which++) begin
             for (int s = 0; s < CALENDAR_SLOTS; s++) begin
@@ -2126,20 +2485,43 @@
             end
         end
         use_every_slot();
-        running = 1;
-        $display("%s: clk period %0.5f ns, seed %0d", test_name, period_ns, seed);
+        traffic_on = 0;
+        gap_percent = 0;
+        calendar_in_use = 0;
 
-        fork
-            run_clock();
-            run_time_base_clock();
-            begin
-                #(watchdog_ns);
-                $display("BENCH FAIL watchdog: %s did not end by %0.0f ns (cycle %0d)", test_name, watchdog_ns, cycle);
-                $finish;
-            end
-        join_none
+        poll_period = 0;
+        read_period = 0;
+        read_status_lane = 0;
+        read_counter_lane = 1;
+        read_mix = 0;
+        read_clients.delete();
+        read_counters.delete();
+        read_position = 0;
+
+        strobe_requests = 0;
+        strobe_spacing = 12;
+        next_strobe_ignored = 0;
+        strobes_issued = 0;
+        strobes_ignored = 0;
+
+        blocks_checked = 0;
+        latency_min = 1000;
+        latency_max = -1;
+        measure_from = -1;
+        measure_to = -1;
+        measured_blocks = 0;
+        model.statistics.snapshots_seen = 0;
+
+        // The engine keeps its contexts through a core reset and initializes a client's
+        // context when the client is next handled. Start the model's afresh, so that no
+        // wait of the next test sees a context of the last one.
+        for (int c = 0; c < CLIENTS; c++) begin
+            model.contexts[c].initialize();
+        end
+    endfunction
 
-        case (test_name)
+    task automatic run_test(string name);
+        case (name)
             "workload": test_workload();
             "config_race": test_config_race();
             "mode_change": test_mode_change();
@@ -2151,11 +2533,59 @@
             "reset_handshake": test_reset_handshake();
             "tables": test_tables();
             "columns": test_columns();
+            "exit_through_check": test_exit_through_check();
             default: begin
-                $display("BENCH FAIL unknown test %s", test_name);
+                $display("BENCH FAIL unknown test %s", name);
                 $finish;
             end
         endcase
+    endtask
+
+    // Hold the core in reset for 8.05 periods and 8 rising edges after the first test's
+    // last checks, and run the next test from that reset, with the time base still running.
+    task automatic start_next_test();
+        phase($sformatf("done with %0d mismatches so far, core reset of %0d cycles before %s", errors, RESET_CYCLES, next_test));
+        core_reset(RESET_CYCLES, 0.2, 0.25, 0, 1);
+        test_name = next_test;
+        deadline_ns = $realtime + watchdog_ns;
+        phase("second test, from the core reset");
+    endtask
+
+    // Start
+
+    initial begin
+        int value;
+        void'($value$plusargs("test=%s", test_name));
+        void'($value$plusargs("then=%s", next_test));
+        void'($value$plusargs("period_ns=%f", period_ns));
+        if ($value$plusargs("seed=%d", value)) begin
+            seed = value;
+        end
+
+        model = new(period_ns);
+        clear_bench();
+        deadline_ns = watchdog_ns;
+        running = 1;
+        $display("%s: clk period %0.5f ns, seed %0d", test_name, period_ns, seed);
+
+        fork
+            run_clock();
+            run_time_base_clock();
+            begin
+                while ($realtime < deadline_ns) begin
+                    #(deadline_ns - $realtime);
+                end
+                $display("BENCH FAIL watchdog: %s did not end by %0.0f ns (cycle %0d)", test_name, deadline_ns, cycle);
+                $finish;
+            end
+        join_none
+
+        run_test(test_name);
+        if (next_test != "") begin
+            drain();
+            start_next_test();
+            run_test(test_name);
+        end
         finish_run();
     end
 
