// Four-state reset testbench

`timescale 1ps/1ps

module fte_reset_tb;

    localparam int LANES = 4;
    localparam int BLOCK_WIDTH = 66;
    localparam int SLOT_WIDTH = 6;
    localparam int CHAINS = 17;

    // The core period in whole ps comes from the check's file list, 690 when it names none
`ifdef CLK_PERIOD_PS
    localparam int CLK_PERIOD = `CLK_PERIOD_PS;
`else
    localparam int CLK_PERIOD = 690;
`endif
    localparam int TB_CLK_PERIOD = 3200;

    localparam int CORE_RESET_CYCLES = 8;
    localparam int TB_RESET_CYCLES = 4;
    localparam int CLOSED_CYCLES = 8;
    localparam int LATENCY = 11;
    localparam int TRAFFIC_CYCLES = 64;

    logic clk = 1'b0;
    logic tb_clk = 1'b0;
    logic rst_n;
    logic tb_rst_n;
    logic tb_strobe;
    logic test_mode;
    logic scan_en;
    logic [CHAINS-1:0] scan_in;
    logic [CHAINS-1:0] scan_out;

    logic [LANES*BLOCK_WIDTH-1:0] ing_block;
    logic [LANES-1:0] ing_valid;
    logic [LANES*SLOT_WIDTH-1:0] ing_slot;
    logic [LANES-1:0] ing_cal;
    logic [LANES*BLOCK_WIDTH-1:0] egr_block;
    logic [LANES-1:0] egr_valid;
    logic [LANES*SLOT_WIDTH-1:0] egr_slot;
    logic [LANES-1:0] egr_cal;

    fte u_fte (
        .ing_block (ing_block),
        .ing_valid (ing_valid),
        .ing_slot  (ing_slot),
        .ing_cal   (ing_cal),
        .egr_block (egr_block),
        .egr_valid (egr_valid),
        .egr_slot  (egr_slot),
        .egr_cal   (egr_cal),
        .clk       (clk),
        .rst_n     (rst_n),
        .tb_clk    (tb_clk),
        .tb_rst_n  (tb_rst_n),
        .tb_strobe (tb_strobe),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // Clocks

    int tb_clk_phase;

    initial begin
        forever #(CLK_PERIOD / 2) clk = !clk;
    end

    initial begin
        tb_clk_phase = $urandom_range(TB_CLK_PERIOD - 1);
        #(tb_clk_phase);
        forever #(TB_CLK_PERIOD / 2) tb_clk = !tb_clk;
    end

    // Checks

    int errors = 0;
    int cycle = 0;
    int checked_cycles = 0;
    int accepted_blocks = 0;
    int left_blocks = 0;
    int first_accepted = -1;
    int first_left = -1;
    bit check_egress = 1'b0;
    bit check_scan = 1'b0;
    bit expect_idle = 1'b0;

    typedef struct {
        logic [LANES-1:0] valid;
        logic [LANES*BLOCK_WIDTH-1:0] block;
        logic [LANES*SLOT_WIDTH-1:0] slot;
        logic [LANES-1:0] cal;
    } lanes_t;

    lanes_t expected [$];

    function automatic void fail(string what);
        errors++;
        $error("four-state: cycle %0d: %s", cycle, what);
    endfunction

    function automatic void check_outputs(string when);
        if (check_egress && $isunknown(egr_valid)) begin
            fail($sformatf("%s: egr_valid is %b", when, egr_valid));
        end else if (expect_idle && egr_valid != '0) begin
            fail($sformatf("%s: egr_valid is %b before any block was accepted", when, egr_valid));
        end
        if (check_scan && $isunknown(scan_out)) begin
            fail($sformatf("%s: scan_out is %b", when, scan_out));
        end
    endfunction

    // compare the egress lanes with the block presented LATENCY cycles before
    function automatic void check_egress_lanes();
        lanes_t due;
        due = expected.pop_front();
        if (egr_valid !== due.valid) begin
            fail($sformatf("egr_valid is %b, expected %b", egr_valid, due.valid));
            return;
        end
        for (int j = 0; j < LANES; j++) begin
            if (!due.valid[j]) begin
                continue;
            end
            left_blocks++;
            if (first_left < 0) begin
                first_left = cycle;
                $display("four-state: cycle %0d: first accepted block leaves on lane %0d", cycle, j);
            end
            if (egr_block[j*BLOCK_WIDTH +: BLOCK_WIDTH] !== due.block[j*BLOCK_WIDTH +: BLOCK_WIDTH]
                || egr_slot[j*SLOT_WIDTH +: SLOT_WIDTH] !== due.slot[j*SLOT_WIDTH +: SLOT_WIDTH]
                || egr_cal[j] !== due.cal[j]) begin
                fail($sformatf("lane %0d leaves slot %0d block %h, expected slot %0d block %h", j,
                    egr_slot[j*SLOT_WIDTH +: SLOT_WIDTH], egr_block[j*BLOCK_WIDTH +: BLOCK_WIDTH],
                    due.slot[j*SLOT_WIDTH +: SLOT_WIDTH], due.block[j*BLOCK_WIDTH +: BLOCK_WIDTH]));
            end
        end
    endfunction

    // Stimulus
    //
    // Inputs change a quarter period after the rising edge of clk, and outputs are read three quarters after it,
    // so that neither races the edge in a netlist of zero-delay cells.

    task automatic next_cycle();
        @(posedge clk);
        cycle++;
        #(CLK_PERIOD / 4);
    endtask

    task automatic read_outputs();
        #(CLK_PERIOD / 2);
        check_outputs("mid-cycle");
        checked_cycles++;
    endtask

    task automatic present(lanes_t lanes);
        ing_valid = lanes.valid;
        ing_block = lanes.block;
        ing_slot = lanes.slot;
        ing_cal = lanes.cal;
    endtask

    // Ingress is closed: ing_valid stays unknown, so that a block taken too early shows as X at the east edge.
    task automatic present_closed();
        present(random_lanes(1'b0, 1'b1));
        ing_valid = 'x;
    endtask

    function automatic lanes_t random_lanes(bit any_valid, bit none_valid);
        lanes_t lanes;
        lanes.valid = none_valid ? '0 : LANES'($urandom);
        if (any_valid && lanes.valid == '0) begin
            lanes.valid[$urandom_range(LANES - 1)] = 1'b1;
        end
        for (int j = 0; j < LANES; j++) begin
            lanes.block[j*BLOCK_WIDTH +: BLOCK_WIDTH] = {$urandom, $urandom, $urandom};
            lanes.slot[j*SLOT_WIDTH +: SLOT_WIDTH] = SLOT_WIDTH'($urandom_range(62));
            lanes.cal[j] = 1'($urandom);
        end
        return lanes;
    endfunction

    // Time-base reset
    //
    // tb_rst_n falls with rst_n, at a random phase of tb_clk, and is held low for exactly TB_RESET_CYCLES periods.

    event core_reset_asserted;

    initial begin
        tb_rst_n = 1'bx;
        @(core_reset_asserted);
        tb_rst_n = 1'b0;
        #(TB_RESET_CYCLES * TB_CLK_PERIOD);
        tb_rst_n = 1'b1;
        $display("four-state: tb_rst_n released after %0d tb_clk periods", TB_RESET_CYCLES);
    end

    // Sequence

    initial begin
        lanes_t lanes;
        int x_cycles;
        int quiet_cycles;

        // start every input and register unknown, with the test ports at their normal values
        rst_n = 1'bx;
        tb_strobe = 1'bx;
        ing_valid = 'x;
        ing_block = 'x;
        ing_slot = 'x;
        ing_cal = 'x;
        scan_in = 'x;
        test_mode = 1'b0;
        scan_en = 1'b0;
        x_cycles = $urandom_range(2, 5);
        quiet_cycles = $urandom_range(0, 3);
        $display("four-state: clk %0d ps, tb_clk %0d ps at phase %0d ps, %0d cycles from X", CLK_PERIOD,
            TB_CLK_PERIOD, tb_clk_phase, x_cycles);

        repeat (x_cycles) begin
            next_cycle();
        end

        // check that the start is unknown, or the run proves nothing
        if (!$isunknown(egr_valid)) begin
            fail($sformatf("egr_valid is %b before any reset, so the start is not unknown", egr_valid));
        end
        $display("four-state: cycle %0d: egr_valid %b before the resets", cycle, egr_valid);

        // assert both resets at once
        rst_n = 1'b0;
        -> core_reset_asserted;
        present_closed();
        #(CLK_PERIOD / 8);
        check_egress = 1'b1;
        expect_idle = 1'b1;
        check_outputs("rst_n asserted");
        $display("four-state: cycle %0d: rst_n asserted, egr_valid %b", cycle, egr_valid);
        #(CLK_PERIOD / 2 - CLK_PERIOD / 8);
        check_outputs("mid-cycle");

        // hold rst_n low for exactly CORE_RESET_CYCLES periods
        tb_strobe = 1'b0;
        repeat (CORE_RESET_CYCLES - 1) begin
            next_cycle();
            present_closed();
            read_outputs();
        end
        next_cycle();
        rst_n = 1'b1;
        present_closed();
        $display("four-state: cycle %0d: rst_n released after %0d clk periods", cycle, CORE_RESET_CYCLES);
        read_outputs();

        // keep ing_valid unknown while ingress is closed
        repeat (CLOSED_CYCLES - 1) begin
            next_cycle();
            present_closed();
            read_outputs();
        end
        check_scan = 1'b1;

        // present blocks from the first cycle that is accepted
        expect_idle = 1'b0;
        repeat (LATENCY) begin
            expected.push_back(random_lanes(1'b0, 1'b1));
        end
        $display("four-state: cycle %0d: ingress opens at edge %0d, first block %0d cycles later", cycle, cycle + 2,
            quiet_cycles);
        for (int t = 0; t < TRAFFIC_CYCLES + LATENCY; t++) begin
            next_cycle();
            lanes = random_lanes(t == quiet_cycles, t < quiet_cycles || t >= TRAFFIC_CYCLES);
            if (t == quiet_cycles) begin
                first_accepted = cycle + 1;
            end
            accepted_blocks += $countones(lanes.valid);
            present(lanes);
            expected.push_back(lanes);
            read_outputs();
            check_egress_lanes();
        end

        // summary
        if (first_left != first_accepted + LATENCY - 1) begin
            fail($sformatf("first block taken at edge %0d left after edge %0d", first_accepted, first_left));
        end
        if (left_blocks != accepted_blocks) begin
            fail($sformatf("%0d blocks presented, %0d left", accepted_blocks, left_blocks));
        end
        $display("four-state: %0d cycles checked, %0d blocks left, first block taken at edge %0d and out after edge %0d",
            checked_cycles, left_blocks, first_accepted, first_left);
        if (errors == 0) begin
            $display("four-state reset: PASS");
        end else begin
            $display("four-state reset: FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
