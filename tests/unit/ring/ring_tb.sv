`timescale 1ns/1ps

module ring_tb;

    localparam int NUM_CHANNELS = 2;

    // run settings
    real ring_period;
    real core_period;
    real core_reset_ns;
    real ring_reset_ns;
    int  sweep_step_ps;
    int  random_frames;
    int  wrap_test;
    int  ring_ps;
    int  core_ps;

    logic ring_clk = 1'b0;
    logic core_clk = 1'b0;
    logic ring_rst_n = 1'b1;
    logic core_rst_n = 1'b1;
    logic downstream_ring_rst_n = 1'b1;
    logic downstream_core_rst_n = 1'b1;
    logic core_rst_sync_n;
    logic downstream_core_rst_sync_n;

    logic       ring_in_valid = 1'b0;
    logic [7:0] ring_in_data = '0;
    logic       middle_valid;
    logic [7:0] middle_data;
    logic       ring_out_valid;
    logic [7:0] ring_out_data;

    logic [NUM_CHANNELS-1:0] set_complete = '0;
    logic [NUM_CHANNELS-1:0] set_dropped = '0;
    logic                    grant_refused = 1'b0;
    bit                      events_on = 1'b0;
    bit                      wrap_on = 1'b0;

    logic [1:0][NUM_CHANNELS-1:0]       cfg_enable;
    logic [1:0][NUM_CHANNELS-1:0]       cfg_grid;
    logic [1:0][NUM_CHANNELS-1:0][31:0] cfg_mix_word;
    logic [1:0][NUM_CHANNELS-1:0][31:0] cfg_sym_word;
    logic [1:0][NUM_CHANNELS-1:0][23:0] cfg_dmrs_ref;
    logic [1:0][NUM_CHANNELS-1:0][3:0]  cfg_phase_shift;
    logic [1:0][NUM_CHANNELS-1:0][3:0]  cfg_freq_shift;

    int tb_passed = 0;
    int tb_failed = 0;

    // test inputs of both nodes, low except in the scan trials at the end
    logic test_mode = 1'b0;
    logic scan_en   = 1'b0;

    // clocks with a random phase between them
    initial begin
        ring_ps = 40000;
        core_ps = 8510;
        void'($value$plusargs("ring_ps=%d", ring_ps));
        void'($value$plusargs("core_ps=%d", core_ps));
        ring_period = real'(ring_ps) / 1000.0;
        core_period = real'(core_ps) / 1000.0;
        #(real'($urandom_range(1000, 1)) / 1000.0 * core_period);
        forever #(core_period / 2.0) core_clk = !core_clk;
    end

    initial begin
        #(1.0 + real'($urandom_range(1000, 1)) / 1000.0 * ring_period);
        forever #(ring_period / 2.0) ring_clk = !ring_clk;
    end

    // core reset synchronizers, as at the top level
    nbfe_reset_sync u_core_reset_sync (
        .clk         (core_clk),
        .rst_async_n (core_rst_n),
        .test_mode   (1'b0),
        .rst_n       (core_rst_sync_n)
    );

    nbfe_reset_sync u_downstream_core_reset_sync (
        .clk         (core_clk),
        .rst_async_n (downstream_core_rst_n),
        .test_mode   (1'b0),
        .rst_n       (downstream_core_rst_sync_n)
    );

    // two nodes in a row, the first one takes the reset tests
    nbfe_ring_node #(
        .NUM_CHANNELS (NUM_CHANNELS)
    ) u_node (
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .core_rst_sync_n (core_rst_sync_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (middle_valid),
        .ring_out_data   (middle_data),
        .cfg_enable      (cfg_enable[0]),
        .cfg_grid        (cfg_grid[0]),
        .cfg_mix_word    (cfg_mix_word[0]),
        .cfg_sym_word    (cfg_sym_word[0]),
        .cfg_dmrs_ref    (cfg_dmrs_ref[0]),
        .cfg_phase_shift (cfg_phase_shift[0]),
        .cfg_freq_shift  (cfg_freq_shift[0]),
        .set_complete    (set_complete),
        .set_dropped     (set_dropped),
        .grant_refused   (grant_refused)
    );

    nbfe_ring_node #(
        .NUM_CHANNELS (NUM_CHANNELS)
    ) u_downstream (
        .ring_clk        (ring_clk),
        .ring_rst_n      (downstream_ring_rst_n),
        .core_clk        (core_clk),
        .core_rst_n      (downstream_core_rst_n),
        .core_rst_sync_n (downstream_core_rst_sync_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .ring_in_valid   (middle_valid),
        .ring_in_data    (middle_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .cfg_enable      (cfg_enable[1]),
        .cfg_grid        (cfg_grid[1]),
        .cfg_mix_word    (cfg_mix_word[1]),
        .cfg_sym_word    (cfg_sym_word[1]),
        .cfg_dmrs_ref    (cfg_dmrs_ref[1]),
        .cfg_phase_shift (cfg_phase_shift[1]),
        .cfg_freq_shift  (cfg_freq_shift[1]),
        .set_complete    (set_complete),
        .set_dropped     (set_dropped),
        .grant_refused   (grant_refused)
    );

    ring_checker #(
        .NUM_CHANNELS (NUM_CHANNELS),
        .NAME         ("node")
    ) u_check (
        .ring_clk        (ring_clk),
        .core_clk        (core_clk),
        .ring_rst_n      (ring_rst_n),
        .ring_rst_sync_n (u_node.ring_rst_sync_n),
        .core_rst_n      (core_rst_n),
        .core_rst_sync_n (core_rst_sync_n),
        .ring_period     (ring_period),
        .core_period     (core_period),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (middle_valid),
        .ring_out_data   (middle_data),
        .execute         (u_node.u_access.execute),
        .address         (u_node.address),
        .write           (u_node.write),
        .write_data      (u_node.write_data),
        .read_value      (u_node.u_access.staged_value),
        .read_mapped     (u_node.u_access.staged_mapped),
        .cfg_enable      (cfg_enable[0]),
        .cfg_grid        (cfg_grid[0]),
        .cfg_mix_word    (cfg_mix_word[0]),
        .cfg_sym_word    (cfg_sym_word[0]),
        .cfg_dmrs_ref    (cfg_dmrs_ref[0]),
        .cfg_phase_shift (cfg_phase_shift[0]),
        .cfg_freq_shift  (cfg_freq_shift[0]),
        .set_complete    (set_complete),
        .set_dropped     (set_dropped),
        .grant_refused   (grant_refused)
    );

    ring_checker #(
        .NUM_CHANNELS (NUM_CHANNELS),
        .NAME         ("downstream")
    ) u_downstream_check (
        .ring_clk        (ring_clk),
        .core_clk        (core_clk),
        .ring_rst_n      (downstream_ring_rst_n),
        .ring_rst_sync_n (u_downstream.ring_rst_sync_n),
        .core_rst_n      (downstream_core_rst_n),
        .core_rst_sync_n (downstream_core_rst_sync_n),
        .ring_period     (ring_period),
        .core_period     (core_period),
        .ring_in_valid   (middle_valid),
        .ring_in_data    (middle_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .execute         (u_downstream.u_access.execute),
        .address         (u_downstream.address),
        .write           (u_downstream.write),
        .write_data      (u_downstream.write_data),
        .read_value      (u_downstream.u_access.staged_value),
        .read_mapped     (u_downstream.u_access.staged_mapped),
        .cfg_enable      (cfg_enable[1]),
        .cfg_grid        (cfg_grid[1]),
        .cfg_mix_word    (cfg_mix_word[1]),
        .cfg_sym_word    (cfg_sym_word[1]),
        .cfg_dmrs_ref    (cfg_dmrs_ref[1]),
        .cfg_phase_shift (cfg_phase_shift[1]),
        .cfg_freq_shift  (cfg_freq_shift[1]),
        .set_complete    (set_complete),
        .set_dropped     (set_dropped),
        .grant_refused   (grant_refused)
    );

    // status events from the core side
    always @(negedge core_clk) begin
        if (events_on) begin
            grant_refused <= $urandom_range(99) < 2;
            for (int c = 0; c < NUM_CHANNELS; c++) begin
                set_complete[c] <= $urandom_range(99) < 3;
                set_dropped[c]  <= $urandom_range(99) < 2;
            end
        end else begin
            grant_refused <= 1'b0;
            set_complete  <= NUM_CHANNELS'(wrap_on);
            set_dropped   <= NUM_CHANNELS'(wrap_on) << 1;
        end
    end

    // ring master
    task automatic drive(input logic valid, input logic [7:0] data);
        @(negedge ring_clk);
        ring_in_valid = valid;
        ring_in_data  = data;
    endtask

    task automatic idle(input int cycles);
        for (int i = 0; i < cycles; i++) drive(1'b0, 8'($urandom));
    endtask

    task automatic frame(input logic done, input logic [1:0] op, input logic [4:0] hop, input logic [7:0] address,
                         input logic [31:0] data, input int length = 7, input int gap = 4);
        logic [7:0] bytes [7];
        bytes[0] = {done, op, hop};
        bytes[1] = address;
        bytes[2] = data[7:0];
        bytes[3] = data[15:8];
        bytes[4] = data[23:16];
        bytes[5] = data[31:24];
        bytes[6] = 8'($urandom);
        for (int i = 0; i < length; i++) drive(1'b1, bytes[i]);
        idle(gap);
    endtask

    task automatic write_register(input logic [7:0] address, input logic [31:0] data, input int gap = 4);
        frame(1'b0, 2'd2, 5'd0, address, data, 7, gap);
    endtask

    task automatic read_register(input logic [7:0] address, input int gap = 4);
        frame(1'b0, 2'd1, 5'd0, address, 32'($urandom), 7, gap);
    endtask

    function automatic logic [7:0] mapped_address(input int index);
        logic [7:0] table_values [14] = '{8'h00, 8'h01, 8'h02, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15,
                                          8'h20, 8'h21, 8'h22, 8'h23, 8'h24};
        if (index < 14) return table_values[index];
        return 8'h25;
    endfunction

    function automatic logic [7:0] writable_address(input int index);
        logic [7:0] table_values [11] = '{8'h02, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h20, 8'h21, 8'h22, 8'h23, 8'h24};
        return table_values[index];
    endfunction

    task automatic read_back();
        for (int i = 0; i < 15; i++) read_register(mapped_address(i));
    endtask

    task automatic fill_registers();
        for (int i = 1; i < 11; i++) write_register(writable_address(i), $urandom);
    endtask

    // the clocks run with the resets released first, so that the reset synchronizers
    // leave their random start state and the reset arrives as an edge
    task automatic power_up();
        #(3.0 * ring_period + 0.5);
        core_rst_n            = 1'b0;
        ring_rst_n            = 1'b0;
        downstream_core_rst_n = 1'b0;
        downstream_ring_rst_n = 1'b0;
        fork
            begin
                #(core_reset_ns);
                core_rst_n            = 1'b1;
                downstream_core_rst_n = 1'b1;
            end
            begin
                #(ring_reset_ns);
                ring_rst_n            = 1'b1;
                downstream_ring_rst_n = 1'b1;
            end
        join
    endtask

    // reset kinds: 0 core alone, 1 ring alone, 2 both with a random skew
    task automatic pulse_reset(input int kind, input real delay);
        real skew;
        skew = real'($urandom_range(400)) - 200.0;
        fork
            if (kind == 0 || kind == 2) begin
                #(delay);
                core_rst_n = 1'b0;
                #(core_reset_ns);
                core_rst_n = 1'b1;
            end
            if (kind == 1 || kind == 2) begin
                #(kind == 2 ? (delay + skew > 0.0 ? delay + skew : 0.1) : delay);
                ring_rst_n = 1'b0;
                #(ring_reset_ns);
                ring_rst_n = 1'b1;
            end
        join_none
    endtask

    // an access with a reset starting at the given offset from its first byte, a
    // frame in the first cycle after the reset ends, then a read-back
    task automatic reset_trial(input int kind, input bit write, input real offset);
        logic [7:0] target;
        real start;
        target = writable_address(1 + $urandom_range(9));
        fill_registers();
        @(negedge ring_clk);
        start = $realtime + 3.0 * ring_period;
        pulse_reset(kind, 3.0 * ring_period + offset);
        idle(2);
        if (write) write_register(target, $urandom, 0);
        else read_register(target, 0);
        if (start + offset + 0.5 > $realtime) #(start + offset + 0.5 - $realtime);
        wait (core_rst_n === 1'b1 && ring_rst_n === 1'b1);
        read_register(target, 16);
        read_back();
        write_register(target, $urandom);
        read_register(target, 8);
    endtask

    // bank gates of both nodes, each counted against its own clock in a window that opens
    // and closes on that clock's falling edge
    localparam int GATES = 8;
    localparam int SCAN_CYCLES = 24;

    string gate_name [GATES] = '{"node address", "node write data", "node result", "node register file",
                                 "downstream address", "downstream write data", "downstream result",
                                 "downstream register file"};
    bit    [GATES-1:0] gate_on_ring = 8'b0011_0011;
    logic  [GATES-1:0] gate_clk;
    int    gate_edges [GATES];
    bit    ring_window = 1'b0;
    bit    core_window = 1'b0;
    int    ring_window_edges;
    int    core_window_edges;

    assign gate_clk = {u_downstream.u_register_file.gated_clk, u_downstream.u_access.result_clk,
                       u_downstream.u_frame.write_data_clk, u_downstream.u_frame.address_clk,
                       u_node.u_register_file.gated_clk, u_node.u_access.result_clk,
                       u_node.u_frame.write_data_clk, u_node.u_frame.address_clk};

    always @(posedge ring_clk) if (ring_window) ring_window_edges++;
    always @(posedge core_clk) if (core_window) core_window_edges++;

    for (genvar g = 0; g < GATES; g++) begin : g_gate
        always @(posedge gate_clk[g]) begin
            if (gate_on_ring[g] ? ring_window : core_window) gate_edges[g]++;
        end
    end

    // with the ring idle and no status events every gate is closed, so each gate must pass
    // every edge of its clock exactly when test_mode and scan_en are both high
    task automatic scan_trial(input logic mode, input logic enable);
        bit open;
        int expected;
        open = mode && enable;
        @(negedge ring_clk);
        test_mode = mode;
        scan_en   = enable;
        repeat (4) @(negedge ring_clk);
        ring_window_edges = 0;
        core_window_edges = 0;
        for (int g = 0; g < GATES; g++) gate_edges[g] = 0;
        fork
            begin
                ring_window = 1'b1;
                repeat (SCAN_CYCLES) @(negedge ring_clk);
                ring_window = 1'b0;
            end
            begin
                @(negedge core_clk);
                core_window = 1'b1;
                repeat (SCAN_CYCLES) @(negedge core_clk);
                core_window = 1'b0;
            end
        join
        for (int g = 0; g < GATES; g++) begin
            expected = open ? (gate_on_ring[g] ? ring_window_edges : core_window_edges) : 0;
            if (gate_edges[g] == expected && ring_window_edges == SCAN_CYCLES && core_window_edges == SCAN_CYCLES) begin
                tb_passed++;
            end else begin
                tb_failed++;
                $display("FAIL test_mode %b scan_en %b: %s gate passed %0d edges, expected %0d", mode, enable,
                         gate_name[g], gate_edges[g], expected);
            end
        end
        @(negedge ring_clk);
        test_mode = 1'b0;
        scan_en   = 1'b0;
        repeat (4) @(negedge ring_clk);
    endtask

    // the specification's reset lengths, stretched by the same derivation for slower
    // ring clocks
    initial begin
        int seed_frames;
        int reset_ps;
        real sweep_from;
        real sweep_to;

        sweep_step_ps = 0;
        random_frames = 2000;
        wrap_test     = 1;
        void'($value$plusargs("sweep_step_ps=%d", sweep_step_ps));
        void'($value$plusargs("random_frames=%d", random_frames));
        void'($value$plusargs("wrap_test=%d", wrap_test));
        #0;
        core_reset_ns = 300.0;
        ring_reset_ns = 320.0;
        if (7.0 * ring_period + core_period > core_reset_ns) core_reset_ns = 7.0 * ring_period + core_period;
        if (8.0 * ring_period > ring_reset_ns) ring_reset_ns = 8.0 * ring_period;
        if ($value$plusargs("core_reset_ps=%d", reset_ps)) core_reset_ns = real'(reset_ps) / 1000.0;
        if ($value$plusargs("ring_reset_ps=%d", reset_ps)) ring_reset_ns = real'(reset_ps) / 1000.0;
        $display("ring %0.2f ns, core %0.2f ns, core reset %0.1f ns, ring reset %0.1f ns",
                 ring_period, core_period, core_reset_ns, ring_reset_ns);

        power_up();
        idle(12);

        // every address, read, written and read again
        for (int a = 0; a < 256; a++) read_register(8'(a));
        for (int a = 0; a < 256; a++) write_register(8'(a), $urandom);
        for (int a = 0; a < 256; a++) read_register(8'(a));

        // field masks and reset values of the writable registers
        for (int i = 0; i < 11; i++) begin
            write_register(writable_address(i), 32'hffff_ffff);
            read_register(writable_address(i));
            write_register(writable_address(i), 32'h0);
            read_register(writable_address(i));
        end

        // bad op codes and headers that are not for this node
        for (int op = 0; op < 4; op++) begin
            for (int hop = 0; hop < 3; hop++) begin
                frame(1'b0, 2'(op), 5'(hop), 8'h11, $urandom);
                frame(1'b1, 2'(op), 5'(hop), 8'h11, $urandom);
            end
            frame(1'b0, 2'(op), 5'd31, 8'h12, $urandom);
        end

        // status events, write-1-to-clear and counters
        events_on = 1'b1;
        for (int i = 0; i < 200; i++) begin
            case ($urandom_range(3))
                0: write_register(8'h02, $urandom);
                1: read_register(8'h02);
                2: read_register(8'h15 + 8'($urandom_range(1)) * 8'h10);
                default: write_register(writable_address($urandom_range(10)), $urandom);
            endcase
        end
        events_on = 1'b0;
        idle(4);

        if (wrap_test != 0) begin
            wrap_on = 1'b1;
            repeat (65536 + 3) @(negedge core_clk);
            wrap_on = 1'b0;
            idle(2);
            read_register(8'h15);
            read_register(8'h25);
            read_register(8'h02);
        end

        // short gaps and cut frames
        for (int gap = 0; gap < 7; gap++) begin
            for (int i = 0; i < 6; i++) begin
                if ($urandom_range(1)) write_register(writable_address($urandom_range(10)), $urandom, gap);
                else read_register(mapped_address($urandom_range(14)), gap);
            end
        end
        for (int length = 1; length < 7; length++) begin
            for (int op = 1; op < 3; op++) begin
                frame(1'b0, 2'(op), 5'd0, writable_address(1 + $urandom_range(9)), $urandom, length, 4);
                frame(1'b0, 2'(op), 5'd1, writable_address(1 + $urandom_range(9)), $urandom, length, 4);
            end
            read_back();
        end

        // random traffic for both nodes
        seed_frames = 0;
        events_on = 1'b1;
        while (seed_frames < random_frames) begin
            int length;
            length = $urandom_range(99) < 8 ? 1 + $urandom_range(5) : 7;
            frame($urandom_range(9) == 0, $urandom_range(99) < 5 ? 2'($urandom) : 2'(1 + $urandom_range(1)),
                  $urandom_range(9) < 6 ? 5'($urandom_range(1)) : 5'($urandom_range(31)),
                  $urandom_range(3) == 0 ? 8'($urandom) : mapped_address($urandom_range(14)),
                  $urandom, length, $urandom_range(9) < 7 ? 4 + $urandom_range(3) : $urandom_range(3));
            seed_frames++;
        end
        events_on = 1'b0;
        idle(8);

        // each reset alone and both, swept over the core cycles of a read and a write
        if (sweep_step_ps > 0) begin
            sweep_from = -2.0 * ring_period;
            sweep_to   = 18.0 * ring_period;
            for (int kind = 0; kind < 3; kind++) begin
                for (int write = 0; write < 2; write++) begin
                    for (real offset = sweep_from; offset < sweep_to; offset += real'(sweep_step_ps) / 1000.0) begin
                        reset_trial(kind, write[0], offset + 0.137);
                    end
                end
            end
        end

        idle(40);

        // scan shift opens every bank gate, either test input alone opens none
        scan_trial(1'b1, 1'b1);
        scan_trial(1'b1, 1'b0);
        scan_trial(1'b0, 1'b1);

        u_check.finish();
        u_downstream_check.finish();
        if (u_check.executions < 100 || u_downstream_check.executions < 20) begin
            tb_failed++;
            $display("FAIL too few executions to judge");
        end else begin
            tb_passed++;
        end
        if (sweep_step_ps > 0 && (u_check.reset_answers == 0 || u_check.busy_answers == 0)) begin
            tb_failed++;
            $display("FAIL the sweep produced no reset or busy answers");
        end else begin
            tb_passed++;
        end
        $display("%0d passed, %0d failed",
                 u_check.passed + u_downstream_check.passed + tb_passed,
                 u_check.failed + u_downstream_check.failed + tb_failed);
        $finish;
    end

endmodule
