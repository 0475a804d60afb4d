`timescale 1ns/1ps

module ring_xcheck_tb;

    localparam int NUM_CHANNELS = 2;

    logic ring_clk = 1'b0;
    logic core_clk = 1'b0;
    logic ring_rst_n = 1'b1;
    logic core_rst_n = 1'b1;
    logic core_rst_sync_n;
    logic ring_in_valid = 1'b0;
    logic [7:0] ring_in_data = 8'h00;
    logic ring_out_valid;
    logic [7:0] ring_out_data;

    logic [NUM_CHANNELS-1:0]       cfg_enable;
    logic [NUM_CHANNELS-1:0]       cfg_grid;
    logic [NUM_CHANNELS-1:0][31:0] cfg_mix_word;
    logic [NUM_CHANNELS-1:0][31:0] cfg_sym_word;
    logic [NUM_CHANNELS-1:0][23:0] cfg_dmrs_ref;
    logic [NUM_CHANNELS-1:0][3:0]  cfg_phase_shift;
    logic [NUM_CHANNELS-1:0][3:0]  cfg_freq_shift;

    int passed = 0;
    int failed = 0;

    always #4.255 core_clk = !core_clk;

    initial begin
        #1.3;
        forever #20.0 ring_clk = !ring_clk;
    end

    nbfe_reset_sync u_core_reset_sync (
        .clk         (core_clk),
        .rst_async_n (core_rst_n),
        .test_mode   (1'b0),
        .rst_n       (core_rst_sync_n)
    );

    nbfe_ring_node #(
        .NUM_CHANNELS (NUM_CHANNELS)
    ) u_node (
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .core_rst_sync_n (core_rst_sync_n),
        .test_mode       (1'b0),
        .scan_en         (1'b0),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .cfg_enable      (cfg_enable),
        .cfg_grid        (cfg_grid),
        .cfg_mix_word    (cfg_mix_word),
        .cfg_sym_word    (cfg_sym_word),
        .cfg_dmrs_ref    (cfg_dmrs_ref),
        .cfg_phase_shift (cfg_phase_shift),
        .cfg_freq_shift  (cfg_freq_shift),
        .set_complete    ('0),
        .set_dropped     ('0),
        .grant_refused   (1'b0)
    );

    task automatic expect_known(input string name, input logic [255:0] value);
        if ($isunknown(value)) begin
            failed++;
            $display("FAIL %s is unknown after reset: %h", name, value);
        end else begin
            passed++;
        end
    endtask

    task automatic send(input logic [7:0] header, input logic [7:0] address, input logic [31:0] data);
        logic [7:0] bytes [7];
        bytes[0] = header;
        bytes[1] = address;
        bytes[2] = data[7:0];
        bytes[3] = data[15:8];
        bytes[4] = data[23:16];
        bytes[5] = data[31:24];
        bytes[6] = 8'h00;
        for (int i = 0; i < 7; i++) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data  = bytes[i];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
    endtask

    logic [7:0] returned [$];

    always @(posedge ring_clk) begin
        if (ring_out_valid === 1'b1) returned.push_back(ring_out_data);
    end

    // every flip-flop starts unknown
    initial begin
        #0.5;
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #300.0;
        core_rst_n = 1'b1;
        #20.0;
        ring_rst_n = 1'b1;
        repeat (2) @(posedge ring_clk);
        #1.0;

        expect_known("ring_out_valid", 256'(ring_out_valid));
        expect_known("cfg_enable", 256'(cfg_enable));
        expect_known("cfg_grid", 256'(cfg_grid));
        expect_known("cfg_mix_word", 256'(cfg_mix_word));
        expect_known("cfg_sym_word", 256'(cfg_sym_word));
        expect_known("cfg_dmrs_ref", 256'(cfg_dmrs_ref));
        expect_known("cfg_phase_shift", 256'(cfg_phase_shift));
        expect_known("cfg_freq_shift", 256'(cfg_freq_shift));
        expect_known("req", 256'(u_node.req));
        expect_known("ack", 256'(u_node.ack));
        expect_known("address", 256'(u_node.address));
        expect_known("write", 256'(u_node.write));
        expect_known("write_data", 256'(u_node.write_data));
        expect_known("core read data", 256'({u_node.core_mapped, u_node.core_read_data}));
        expect_known("synchronized views", 256'({u_node.core_up_at_ring, u_node.ring_up_at_core,
                                                  u_node.core_open_at_ring, u_node.ring_open_at_core,
                                                  u_node.req_at_core, u_node.ack_at_ring}));

        // a write and a read back come out complete and known
        repeat (6) @(posedge ring_clk);
        send(8'h40, 8'h11, 32'h1234_5678);
        repeat (4) @(negedge ring_clk);
        send(8'h20, 8'h11, 32'h0);
        repeat (16) @(posedge ring_clk);
        if (returned.size() != 14) begin
            failed++;
            $display("FAIL %0d bytes returned, expected 14", returned.size());
        end else begin
            expect_known("returned frames", 256'({returned[0], returned[1], returned[2], returned[3], returned[4],
                                                   returned[5], returned[6], returned[7], returned[8], returned[9],
                                                   returned[10], returned[11], returned[12], returned[13]}));
            if ({returned[12], returned[11], returned[10], returned[9]} !== 32'h1234_5678 || returned[13] !== 8'h00) begin
                failed++;
                $display("FAIL read back %h status %h", {returned[12], returned[11], returned[10], returned[9]}, returned[13]);
            end else begin
                passed++;
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
