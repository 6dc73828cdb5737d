// Statistics saturation testbench

module fte_saturation_tb;

    localparam int  LANES = 4;
    localparam int  LATENCY = 11;
    localparam int  MANAGEMENT_SLOT = 63;
    localparam real TB_PERIOD_NS = 3.2;
    localparam int  PROGRESS_CYCLES = 1000000;
    localparam int  READ_ATTEMPTS = 8;

    // Keep counted traffic this far from a strobe, well past its 40-cycle boundary.
    localparam int  QUIET_CYCLES = 150;

    // Space the blocks of a client around its crossing wider than the read-modify-write
    // distance of the statistics, so that the add reads the stored sum and not a forwarded one.
    localparam int  GAP_CYCLES = 8;

    localparam int  EXACT_BLOCKS = 1200;

    localparam bit [7:0] OPCODE_CALENDAR_WRITE = 8'h01;
    localparam bit [7:0] OPCODE_CALENDAR_READ = 8'h02;
    localparam bit [7:0] OPCODE_CLIENT_WRITE = 8'h03;
    localparam bit [7:0] OPCODE_CLIENT_READ = 8'h04;
    localparam bit [7:0] OPCODE_COUNTER_READ = 8'h05;
    localparam bit [7:0] OPCODE_STATUS_READ = 8'h06;
    localparam bit [7:0] STATUS_DONE = 8'h80;
    localparam bit [7:0] STATUS_NOT_READY = 8'h82;

    // counters
    localparam int  DATA = 0;
    localparam int  ERRORED = 1;
    localparam int  BITS = 2;

    // clients by role
    localparam int  FIRST = 0;
    localparam int  CROSSING = 1;
    localparam int  HOLDING = 2;
    localparam int  SPREAD = 3;
    localparam int  FILLER = 4;
    localparam int  ROLES = 5;

    // lane duties
    localparam int  DUTY_NONE = 0;
    localparam int  DUTY_FIRST = 1;
    localparam int  DUTY_CROSSING = 2;
    localparam int  DUTY_HOLDING = 3;
    localparam int  DUTY_SHARE = 4;
    localparam int  DUTY_SPREAD = 5;
    localparam int  DUTY_EXACT = 6;

    string        test_name = "bit_errors";
    real          period_ns = 0.68965;
    int           seed = 1;

    logic         clk = 1'b0;
    logic         tb_clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         tb_rst_n = 1'b0;
    logic         tb_strobe = 1'b0;
    logic         test_mode = 1'b0;
    logic [263:0] ing_block = '0;
    logic [3:0]   ing_valid = '0;
    logic [23:0]  ing_slot = '0;
    logic [3:0]   ing_cal = '0;
    wire  [263:0] egr_block;
    wire  [3:0]   egr_valid;
    wire  [23:0]  egr_slot;
    wire  [3:0]   egr_cal;
    wire  [16:0]  scan_out;

    fte dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .tb_clk    (tb_clk),
        .tb_rst_n  (tb_rst_n),
        .tb_strobe (tb_strobe),
        .test_mode (test_mode),
        .scan_en   (1'b0),
        .scan_in   (17'h0),
        .scan_out  (scan_out),
        .ing_block (ing_block),
        .ing_valid (ing_valid),
        .ing_slot  (ing_slot),
        .ing_cal   (ing_cal),
        .egr_block (egr_block),
        .egr_valid (egr_valid),
        .egr_slot  (egr_slot),
        .egr_cal   (egr_cal)
    );

    // Run settings

    int           counter = BITS;
    longint       largest = 0;
    longint       step_size = 1;
    longint       margin_below = 0;
    longint       margin_above = 0;
    longint       over = 0;
    longint       share = 0;
    int           columns = 0;
    bit           together = 0;

    // snapshot that holds the counts of the holding and spread clients
    int           holding_snapshot = 1;

    // Bench state

    int           cycle = 0;
    int           last_traffic = 0;
    int           watchdog_cycles = 20000;
    int           next_progress = PROGRESS_CYCLES;
    string        phase_name = "reset";
    bit [63:0]    random_state = 64'h0;
    int           interval = 0;
    int           checks = 0;
    int           mismatches = 0;

    // checker model and counts of each client
    bit [30:0]    history [ROLES];
    bit           started [ROLES];
    bit           locked [ROLES];
    int           clean_row [ROLES];
    int           errored_row [ROLES];
    int           last_block [ROLES];
    longint       blocks_sent [2][ROLES];
    longint       raw [2][ROLES][3][LANES];

    // crossings of the largest value
    int           crossing_cycle [ROLES];
    int           gap_before [ROLES];
    int           gap_after [ROLES];

    // Names and numbers

    function automatic int client_number(int role);
        case (role)
            FIRST: return 5;
            CROSSING: return 9;
            HOLDING: return 12;
            SPREAD: return 33;
            default: return 46;
        endcase
    endfunction

    function automatic int slot_of(int role, int lane);
        case (role)
            FIRST: return 3;
            CROSSING: return 7;
            HOLDING: return 13;
            SPREAD: return 20 + lane;
            default: return 50 + lane;
        endcase
    endfunction

    function automatic string counter_name(int k);
        case (k)
            DATA: return "data blocks";
            ERRORED: return "errored blocks";
            default: return "bit errors";
        endcase
    endfunction

    function automatic longint top_of(int k);
        return (longint'(1) << ((k == DATA) ? 24 : 20)) - 1;
    endfunction

    function automatic longint saturate(longint value, int k);
        return (value > top_of(k)) ? top_of(k) : value;
    endfunction

    // Reports

    // Flush each progress line, so that a log written to a file shows it at once
    function automatic void phase(string text);
        phase_name = text;
        $display("[cycle %0d] %s: %s", cycle, test_name, text);
        $fflush();
    endfunction

    function automatic void mismatch(string text);
        mismatches++;
        $display("MISMATCH %s", text);
    endfunction

    function automatic void compare(string what, longint value, longint expected);
        checks++;
        if (value == expected) begin
            $display("saturation: %s reads %0d, expected %0d", what, value, expected);
        end else begin
            mismatch($sformatf("%s reads %0d, expected %0d", what, value, expected));
        end
    endfunction

    // Report a plan that missed its aim as a fault of the bench
    function automatic void confirm(bit reached, string what);
        if (reached) begin
            $display("saturation: reached %s", what);
        end else begin
            mismatch($sformatf("bench: %s not reached", what));
        end
    endfunction

    function automatic void show_progress();
        string text = "";
        for (int role = FIRST; role < FILLER; role++) begin
            text = {text, $sformatf(", client %0d at %0d", client_number(role), lane_sum(interval, role, counter))};
        end
        $display("[cycle %0d] %s: %s, %s%s", cycle, test_name, phase_name, counter_name(counter), text);
        $fflush();
    endfunction

    // Random draws

    function automatic bit [63:0] random_next();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return random_state;
    endfunction

    function automatic int random_below(int limit);
        bit [63:0] value;
        value = random_next();
        return int'(value[31:0] % limit);
    endfunction

    // Clocks

    task automatic run_clock();
        realtime next_edge = period_ns / 2.0;
        forever begin
            #(next_edge - $realtime);
            clk = ~clk;
            next_edge += period_ns / 2.0;
        end
    endtask

    task automatic run_time_base_clock();
        #(0.1);
        forever begin
            #(TB_PERIOD_NS / 2.0);
            tb_clk = ~tb_clk;
        end
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic run_watchdog();
        forever begin
            #(10000.0 * period_ns);
            if (cycle > watchdog_cycles) begin
                mismatch($sformatf("watchdog: %s did not end by cycle %0d, in %s", test_name, watchdog_cycles, phase_name));
                $display("BENCH FAIL %0d mismatches", mismatches);
                $finish;
            end
        end
    endtask

    // wait for the falling edge, where the lanes of the next cycle are driven
    task automatic next_cycle();
        @(negedge clk);
        if (cycle >= next_progress) begin
            next_progress += PROGRESS_CYCLES;
            show_progress();
        end
    endtask

    // Blocks

    function automatic bit [65:0] idle_block();
        return {2'b10, 56'h0, 8'h1E};
    endfunction

    function automatic bit [65:0] command_block(bit [7:0] opcode, bit [7:0] index, bit [31:0] data);
        return {2'b01, data, 8'h00, index, 8'h00, opcode};
    endfunction

    // Extend the received stream by 64 bits, each equal to its prediction from the 31 bits
    // before it unless its flip bit is set. History bit 0 is the oldest bit.
    function automatic bit [63:0] build_payload(inout bit [30:0] stream_history, input bit [63:0] flips);
        bit [127:0] stream = {97'h0, stream_history};
        bit [127:0] wide_flips = {64'h0, flips};
        for (int base = 0; base < 64; base += 28) begin
            stream[base + 31 +: 28] = stream[base +: 28] ^ stream[base + 3 +: 28] ^ wide_flips[base +: 28];
        end
        stream_history = stream[94:64];
        return stream[94:31];
    endfunction

    // count bit errors one bit at a time, as the checker does
    function automatic int predicted_errors(bit [30:0] stream_history, bit [63:0] payload);
        int errors = 0;
        for (int i = 0; i < 64; i++) begin
            if ((stream_history[0] ^ stream_history[3]) != payload[i]) begin
                errors++;
            end
            stream_history = {payload[i], stream_history[30:1]};
        end
        return errors;
    endfunction

    function automatic void check_builder();
        bit [30:0] stream_history;
        bit [30:0] start;
        bit [63:0] flips;
        bit [63:0] payload;
        for (int i = 0; i < 64; i++) begin
            start = 31'(random_next());
            stream_history = start;
            flips = random_next();
            if (i < 2) begin
                flips = (i == 0) ? 64'h0 : '1;
            end
            payload = build_payload(stream_history, flips);
            if (predicted_errors(start, payload) != $countones(flips)) begin
                mismatch($sformatf("bench: block built with %0d flips has %0d bit errors",
                                   $countones(flips), predicted_errors(start, payload)));
            end
        end
    endfunction

    // Checker model

    function automatic void start_client(int role);
        history[role] = '1;
        started[role] = 0;
        locked[role] = 0;
        clean_row[role] = 0;
        errored_row[role] = 0;
        last_block[role] = -1000;
        crossing_cycle[role] = -1;
        gap_before[role] = 0;
        gap_after[role] = 0;
    endfunction

    function automatic longint lane_sum(int which, int role, int k);
        longint total = 0;
        for (int j = 0; j < LANES; j++) begin
            total += raw[which][role][k][j];
        end
        return total;
    endfunction

    // the counter summed over the columns, each column and the sum saturated
    function automatic longint expected_read(int which, int role, int k);
        longint total = 0;
        for (int j = 0; j < LANES; j++) begin
            total += saturate(raw[which][role][k][j], k);
        end
        return saturate(total, k);
    endfunction

    // Put errors only into blocks that the locked checker counts, and never a fourth in a row
    function automatic bit [63:0] choose_flips(int role, int lane);
        int     count;
        longint room;
        bit [63:0] mask;
        int     turn;

        if (counter == DATA || !started[role] || !locked[role] || errored_row[role] == 3) begin
            return '0;
        end

        // Add clean blocks at random to the spread client, so that the clean ones move over its lanes.
        if (role == SPREAD && random_below(4) == 0) begin
            return '0;
        end

        count = 1 + random_below(64);
        if (role == HOLDING && counter == BITS) begin
            room = largest - 1 - raw[interval][HOLDING][BITS][lane];
            if (room < count) begin
                count = int'(room);
            end
        end
        if (count <= 0) begin
            return '0;
        end
        mask = (count == 64) ? '1 : ((64'h1 << count) - 1);
        turn = random_below(64);
        return (mask << turn) | (mask >> (64 - turn));
    endfunction

    // Note the add that first takes a lane's count past the largest value, and the gaps around it
    function automatic void note_crossing(int role, int lane, longint add);
        longint value = raw[interval][role][counter][lane];
        if (crossing_cycle[role] >= 0 && gap_after[role] == 0) begin
            gap_after[role] = cycle + 1 - crossing_cycle[role];
        end
        if (crossing_cycle[role] < 0 && value <= largest && value + add > largest) begin
            crossing_cycle[role] = cycle + 1;
            gap_before[role] = cycle + 1 - last_block[role];
        end
    endfunction

    // Build the next data block of a client and count it
    function automatic bit [65:0] data_block(int role, int lane);
        bit [63:0] flips;
        bit [63:0] payload;
        bit [30:0] stream_history;
        int        errors;
        longint    adds [3];

        // Pass a local copy of the history, because the simulator does not read in an array
        // element with a variable index that is given to an inout argument.
        flips = choose_flips(role, lane);
        stream_history = history[role];
        payload = build_payload(stream_history, flips);
        history[role] = stream_history;
        errors = $countones(flips);

        adds[DATA] = 1;
        adds[ERRORED] = 0;
        adds[BITS] = 0;
        if (started[role] && locked[role]) begin
            adds[ERRORED] = (errors > 0) ? 1 : 0;
            adds[BITS] = errors;
        end
        note_crossing(role, lane, adds[counter]);
        for (int k = 0; k < 3; k++) begin
            raw[interval][role][k][lane] += adds[k];
        end

        // follow the lock state
        if (!started[role]) begin
            started[role] = 1;
        end else if (locked[role]) begin
            errored_row[role] = (errors > 0) ? errored_row[role] + 1 : 0;
            if (errored_row[role] == 4) begin
                locked[role] = 0;
                clean_row[role] = 0;
            end
        end else begin
            clean_row[role] = (errors == 0) ? clean_row[role] + 1 : 0;
            if (clean_row[role] == 4) begin
                locked[role] = 1;
                errored_row[role] = 0;
            end
        end

        last_block[role] = cycle + 1;
        blocks_sent[interval][role]++;
        return {2'b01, payload};
    endfunction

    // Lanes

    function automatic void present_nothing();
        ing_valid = '0;
        ing_block = '0;
        ing_slot = '0;
        ing_cal = '0;
    endfunction

    // Tell whether a lane's duty has work left, and whether this cycle sends the client's block
    function automatic void decide(int duty, int lane, output int role, output bit send, output bit active);
        longint value;
        bit     spaced;

        role = FILLER;
        send = 0;
        active = 0;
        case (duty)
            DUTY_FIRST: begin
                value = raw[interval][FIRST][counter][lane];
                active = value < largest + over;
                spaced = value >= largest - margin_below && value < largest + margin_above;
                send = active && (!spaced || cycle + 1 - last_block[FIRST] >= GAP_CYCLES);
                role = FIRST;
            end
            DUTY_CROSSING: begin
                value = raw[interval][CROSSING][counter][lane];
                active = value < largest + over;
                spaced = value >= largest + margin_above;
                send = active && (!spaced || cycle + 1 - last_block[CROSSING] >= GAP_CYCLES);
                role = CROSSING;
            end
            DUTY_HOLDING: begin
                active = raw[interval][HOLDING][counter][lane] < largest - 1;
                send = active;
                role = HOLDING;
            end
            DUTY_SHARE: begin
                active = raw[interval][SPREAD][counter][lane] < share;
                send = active;
                role = SPREAD;
            end
            DUTY_SPREAD: begin
                active = lane_sum(interval, SPREAD, counter) < largest + over;
                send = active;
                role = SPREAD;
            end
            DUTY_EXACT: begin
                active = blocks_sent[interval][FIRST] < EXACT_BLOCKS;
                send = active;
                role = FIRST;
            end
            default: begin
            end
        endcase
        if (!send) begin
            role = FILLER;
        end
    endfunction

    // Present one cycle of counted traffic on the tested lanes, or nothing once every duty is done.
    // Every counted cycle carries exactly one tested lane per column, so each lane keeps its column.
    function automatic bit present_traffic(int duties [LANES]);
        logic [263:0] blocks = '0;
        logic [3:0]   valid = '0;
        logic [23:0]  slots = '0;
        int           role [LANES];
        bit           send [LANES];
        bit           active [LANES];
        bit           any = 0;

        for (int j = 0; j < columns; j++) begin
            decide(duties[j], j, role[j], send[j], active[j]);
            any |= active[j];
        end
        if (!any) begin
            present_nothing();
            return 0;
        end

        // tested lanes in lane order, then pass lanes
        for (int j = 0; j < LANES; j++) begin
            valid[j] = 1'b1;
            if (j < columns) begin
                // Build in a branch of its own, because the simulator can evaluate both sides of ?:.
                if (send[j]) begin
                    blocks[66*j +: 66] = data_block(role[j], j);
                end else begin
                    blocks[66*j +: 66] = idle_block();
                end
                slots[6*j +: 6] = 6'(slot_of(role[j], j));
            end else begin
                blocks[66*j +: 66] = {2'b01, 32'(cycle), 32'(j)};
                slots[6*j +: 6] = 6'(56 + j);
            end
        end
        ing_valid = valid;
        ing_block = blocks;
        ing_slot = slots;
        ing_cal = 4'b1111;
        last_traffic = cycle;
        return 1;
    endfunction

    task automatic run_phase(string name, int duties [LANES]);
        phase(name);
        do begin
            next_cycle();
        end while (present_traffic(duties));
    endtask

    task automatic stay_quiet(int count);
        repeat (count) begin
            next_cycle();
            present_nothing();
        end
    endtask

    // Commands

    // Present one command on lane 0 with calendar A named, and take its response 11 cycles later
    task automatic command(bit [7:0] opcode, bit [7:0] index, bit [31:0] data, output bit [65:0] response);
        bit [65:0] request = command_block(opcode, index, data);
        next_cycle();
        present_nothing();
        ing_valid = 4'b0001;
        ing_block[65:0] = request;
        ing_slot[5:0] = 6'(MANAGEMENT_SLOT);
        stay_quiet(LATENCY);
        response = egr_block[65:0];
        if (egr_valid[0] !== 1'b1 || egr_slot[5:0] !== 6'(MANAGEMENT_SLOT) || $isunknown(egr_block[65:0])) begin
            mismatch($sformatf("command %h: no response on lane 0 after %0d cycles (valid %b slot %0d block %h)",
                               request, LATENCY, egr_valid[0], egr_slot[5:0], egr_block[65:0]));
            response = '0;
        end else if (response[65:64] != 2'b01 || response[7:0] != opcode || response[31:16] != request[31:16]) begin
            mismatch($sformatf("command %h: response %h changed the opcode, index or header", request, response));
        end
    endtask

    task automatic setup_command(bit [7:0] opcode, bit [7:0] index, bit [31:0] data, string what);
        bit [65:0] response;
        command(opcode, index, data, response);
        if (response[15:8] != STATUS_DONE || response[63:32] != data) begin
            mismatch($sformatf("%s answered %h with data %h, expected 80 with %h", what, response[15:8], response[63:32], data));
        end
    endtask

    task automatic read_status(output int count, output bit ready, output int reported_columns);
        bit [65:0] response;
        command(OPCODE_STATUS_READ, 8'h00, 32'h0, response);
        count = int'(response[63:48]);
        ready = response[40];
        reported_columns = int'(response[39:32]);
        if (response[15:8] != STATUS_DONE || response[47:41] != 0) begin
            mismatch($sformatf("status read answered %h", response));
        end
    endtask

    // Read a counter, again while it is not ready, and compare it
    task automatic check_counter(int role, int k, longint expected, string label, int snapshot);
        bit [65:0] response;
        string     what;
        what = $sformatf("%s%s of client %0d in snapshot %0d", (label == "") ? "" : {label, " "},
                         counter_name(k), client_number(role), snapshot);
        for (int attempt = 0; attempt < READ_ATTEMPTS; attempt++) begin
            command(OPCODE_COUNTER_READ, {2'(k), 6'(client_number(role))}, 32'h0, response);
            if (response[15:8] != STATUS_NOT_READY) begin
                break;
            end
            stay_quiet(8);
        end
        if (response[15:8] != STATUS_DONE) begin
            mismatch($sformatf("%s answered %h, expected 80", what, response[15:8]));
            return;
        end
        compare(what, longint'(response[63:32]), expected);
    endtask

    function automatic string label_of(int snapshot, int role, int k);
        if (k != counter) begin
            return "";
        end
        case (role)
            FIRST: return (snapshot == 1) ? "T1" : "T4";
            CROSSING: return (snapshot == 1) ? "T3" : "T4";
            HOLDING: return (snapshot == holding_snapshot) ? "T5" : "";
            SPREAD: return (snapshot == holding_snapshot) ? "T2" : "";
            default: return "";
        endcase
    endfunction

    task automatic check_snapshot(int snapshot);
        phase($sformatf("reading snapshot %0d", snapshot));
        for (int role = FIRST; role < ROLES; role++) begin
            for (int k = 0; k < 3; k++) begin
                check_counter(role, k, expected_read(snapshot - 1, role, k), label_of(snapshot, role, k), snapshot);
            end
        end
    endtask

    // Snapshots

    // Strobe with the lanes quiet on both sides, and wait until the status word counts it
    task automatic take_snapshot(int number);
        int count = 0;
        bit ready = 0;
        int reported_columns;
        int edge_cycle;

        phase($sformatf("strobe %0d", number));
        stay_quiet((last_traffic + QUIET_CYCLES > cycle) ? last_traffic + QUIET_CYCLES - cycle : 1);
        @(negedge tb_clk);
        tb_strobe = 1'b1;
        @(negedge tb_clk);
        tb_strobe = 1'b0;
        edge_cycle = cycle;

        for (int poll = 0; poll < 40 && !(count == number && ready); poll++) begin
            read_status(count, ready, reported_columns);
        end
        if (count != number || !ready) begin
            mismatch($sformatf("strobe %0d: snapshot count %0d, counters ready %b", number, count, ready));
        end
        stay_quiet((cycle < edge_cycle + QUIET_CYCLES) ? edge_cycle + QUIET_CYCLES - cycle : 1);
    endtask

    // Reset and configuration

    task automatic bring_up();
        int count;
        bit ready;

        phase("reset");
        repeat (24) @(posedge clk);
        @(posedge tb_clk);
        #(0.4);
        tb_rst_n = 1'b1;
        @(posedge clk);
        #(0.2 * period_ns);
        rst_n = 1'b1;
        stay_quiet(16);
        read_status(count, ready, columns);
        $display("saturation: status reads %0d columns, snapshot count %0d", columns, count);
        if (count != 0) begin
            mismatch($sformatf("snapshot count %0d after reset, expected 0", count));
        end
    endtask

    task automatic configure();
        bit [65:0] response;
        int        slots [$];

        phase("configuring calendar B and the check clients");
        slots = '{3, 7, 13, 20, 21, 22, 23, 50, 51, 52, 53};
        foreach (slots[i]) begin
            setup_command(OPCODE_CALENDAR_WRITE, {1'b1, 1'b0, 6'(slots[i])}, 32'(client_of_slot(slots[i])),
                          $sformatf("calendar write of slot %0d", slots[i]));
        end
        for (int role = FIRST; role < ROLES; role++) begin
            setup_command(OPCODE_CLIENT_WRITE, 8'(client_number(role)), 32'h1,
                          $sformatf("client write of client %0d", client_number(role)));
            start_client(role);
        end

        // read the tables back
        for (int role = FIRST; role < ROLES; role++) begin
            command(OPCODE_CLIENT_READ, 8'(client_number(role)), 32'h0, response);
            if (response[15:8] != STATUS_DONE || response[33:32] != 2'd1 || response[63] != 1'b1) begin
                mismatch($sformatf("client %0d reads %h, expected check mode and handled", client_number(role), response));
            end
        end
        foreach (slots[i]) begin
            command(OPCODE_CALENDAR_READ, {1'b1, 1'b0, 6'(slots[i])}, 32'h0, response);
            if (response[15:8] != STATUS_DONE || response[63:32] != {23'h0, 1'b1, 2'b00, 6'(client_of_slot(slots[i]))}) begin
                mismatch($sformatf("calendar B slot %0d reads %h, expected client %0d handled", slots[i], response,
                                   client_of_slot(slots[i])));
            end
        end
        stay_quiet(16);
    endtask

    function automatic int client_of_slot(int slot);
        for (int role = FIRST; role < ROLES; role++) begin
            for (int j = 0; j < LANES; j++) begin
                if (slot_of(role, j) == slot) begin
                    return client_number(role);
                end
            end
        end
        return slot;
    endfunction

    // Settings of each run

    function automatic void choose_run();
        case (test_name)
            "data_blocks": counter = DATA;
            "errored_blocks": counter = ERRORED;
            default: counter = BITS;
        endcase
        largest = top_of(counter);
        step_size = (counter == BITS) ? 64 : 1;
        margin_below = 16 * step_size;
        margin_above = 16 * step_size;
        over = 48 * step_size;
        share = largest / 64;
    endfunction

    // allow twice the cycles that the plan needs
    function automatic void size_watchdog();
        longint crossing;
        case (counter)
            DATA: crossing = largest;
            ERRORED: crossing = largest * 4 / 3;
            default: crossing = largest / 24;
        endcase
        watchdog_cycles = cycle + int'(2 * ((together ? 1 : 2) * crossing + crossing / 8) + 200000);
        $display("saturation: watchdog at cycle %0d", watchdog_cycles);
    endfunction

    // Plan checks

    function automatic void show_counts(int which);
        string lanes;
        for (int role = FIRST; role < FILLER; role++) begin
            lanes = "";
            for (int j = 0; j < columns; j++) begin
                lanes = {lanes, $sformatf(" %0d", raw[which][role][counter][j])};
            end
            $display("saturation: interval %0d %s of client %0d per lane (one column each):%s, sum %0d, read %0d",
                     which + 1, counter_name(counter), client_number(role), lanes, lane_sum(which, role, counter),
                     expected_read(which, role, counter));
        end
    endfunction

    function automatic bit one_lane_at(int which, int role, int lane, longint low, longint high);
        for (int j = 0; j < LANES; j++) begin
            if (j == lane && (raw[which][role][counter][j] < low || raw[which][role][counter][j] > high)) begin
                return 0;
            end
            if (j != lane && raw[which][role][counter][j] != 0) begin
                return 0;
            end
        end
        return 1;
    endfunction

    function automatic void confirm_interval(int which);
        bit spread_ok = lane_sum(which, SPREAD, counter) > largest;
        int spread_lanes = 0;

        show_counts(which);
        if (which == 0) begin
            confirm(one_lane_at(0, FIRST, 0, largest + 1, largest + 2 * over) && gap_before[FIRST] >= GAP_CYCLES
                    && gap_after[FIRST] >= GAP_CYCLES,
                    $sformatf("T1: client %0d past %0d in one column, crossing in cycle %0d, %0d cycles after its last block and %0d before its next",
                              client_number(FIRST), largest, crossing_cycle[FIRST], gap_before[FIRST], gap_after[FIRST]));
            confirm(one_lane_at(0, CROSSING, 1, largest + 1, largest + 2 * over) && gap_before[CROSSING] == 1
                    && gap_after[CROSSING] == 1,
                    $sformatf("T3: client %0d past %0d in one column, crossing in cycle %0d with its blocks in the cycles before and after",
                              client_number(CROSSING), largest, crossing_cycle[CROSSING]));
        end
        if (which == holding_snapshot - 1) begin
            confirm(one_lane_at(which, HOLDING, together ? 2 : 0, largest - 1, largest - 1),
                    $sformatf("T5: client %0d at %0d in one column and in the sum", client_number(HOLDING), largest - 1));
        end
        if (which == holding_snapshot - 1) begin
            for (int j = 0; j < LANES; j++) begin
                if (j < columns && raw[which][SPREAD][counter][j] > 0 && raw[which][SPREAD][counter][j] < largest) begin
                    spread_lanes++;
                end else if (raw[which][SPREAD][counter][j] != 0) begin
                    spread_ok = 0;
                end
            end
            confirm(spread_ok && spread_lanes == columns,
                    $sformatf("T2: client %0d in all %0d columns, each below %0d, sum %0d", client_number(SPREAD), columns,
                              largest, lane_sum(which, SPREAD, counter)));
        end
    endfunction

    // Intervals

    // With four columns the four clients run side by side in the first interval. With fewer, the
    // holding and spread clients take the second interval, because the spread client needs every lane.
    task automatic first_interval();
        int duties [LANES];
        interval = 0;
        if (together) begin
            duties = '{DUTY_SHARE, DUTY_SHARE, DUTY_SHARE, DUTY_SHARE};
            run_phase("interval 1: spread client on every lane", duties);
            duties = '{DUTY_FIRST, DUTY_CROSSING, DUTY_HOLDING, DUTY_SPREAD};
            run_phase("interval 1: four clients side by side", duties);
        end else begin
            duties = '{DUTY_FIRST, DUTY_CROSSING, DUTY_NONE, DUTY_NONE};
            run_phase("interval 1: clients past the largest value", duties);
        end
        confirm_interval(0);
    endtask

    task automatic second_interval();
        int duties [LANES];
        interval = 1;
        duties = '{DUTY_EXACT, DUTY_NONE, DUTY_NONE, DUTY_NONE};
        run_phase("interval 2: exact count of a saturated client", duties);
        if (!together) begin
            for (int j = 0; j < LANES; j++) begin
                duties[j] = DUTY_SHARE;
            end
            run_phase("interval 2: spread client on every lane", duties);
            duties = '{DUTY_NONE, DUTY_NONE, DUTY_NONE, DUTY_NONE};
            duties[0] = DUTY_HOLDING;
            duties[columns - 1] = DUTY_SPREAD;
            run_phase("interval 2: holding and spread clients", duties);
        end
        confirm_interval(1);
    endtask

    // Start

    initial begin
        int value;

        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("period_ns=%f", period_ns));
        if ($value$plusargs("seed=%d", value)) begin
            seed = value;
        end
        random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed};
        void'(random_next());
        for (int which = 0; which < 2; which++) begin
            for (int role = 0; role < ROLES; role++) begin
                blocks_sent[which][role] = 0;
                for (int k = 0; k < 3; k++) begin
                    for (int j = 0; j < LANES; j++) begin
                        raw[which][role][k][j] = 0;
                    end
                end
            end
        end
        for (int role = 0; role < ROLES; role++) begin
            start_client(role);
        end

        if (test_name != "bit_errors" && test_name != "errored_blocks" && test_name != "data_blocks") begin
            $display("MISMATCH unknown test %s", test_name);
            $display("BENCH FAIL 1 mismatches");
            $finish;
        end
        choose_run();
        $display("saturation: %s, clk period %0.5f ns, seed %0d, largest value %0d", test_name, period_ns, seed, largest);

        fork
            run_clock();
            run_time_base_clock();
            run_watchdog();
        join_none

        bring_up();
        if (columns < 2 || columns > LANES) begin
            mismatch($sformatf("status reads %0d columns, expected 2 to 4", columns));
            $display("BENCH FAIL %0d mismatches", mismatches);
            $finish;
        end
        together = columns == LANES;
        holding_snapshot = together ? 1 : 2;
        size_watchdog();
        check_builder();
        configure();

        first_interval();

        // read the frozen interval before the first strobe
        phase("reading the frozen interval before the first strobe");
        for (int k = 0; k < 3; k++) begin
            check_counter(FIRST, k, 0, "", 0);
            check_counter(CROSSING, k, 0, "", 0);
        end
        take_snapshot(1);
        check_snapshot(1);

        second_interval();

        // read the frozen interval again after new counts
        phase("reading snapshot 1 after counts of the next interval");
        check_counter(FIRST, counter, expected_read(0, FIRST, counter), "T4", 1);
        check_counter(CROSSING, counter, expected_read(0, CROSSING, counter), "T4", 1);
        take_snapshot(2);
        check_snapshot(2);

        $display("saturation: %s ended after %0d cycles with %0d columns, %0d checks, %0d mismatches",
                 test_name, cycle, columns, checks, mismatches);
        if (mismatches == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d mismatches", mismatches);
        end
        $finish;
    end

endmodule
