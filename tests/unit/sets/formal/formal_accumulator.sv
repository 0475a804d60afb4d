module formal_accumulator (
    input logic        clk,
    input logic        acc_valid,
    input logic [1:0]  acc_op,
    input logic [8:0]  acc_addr,
    input logic [63:0] acc_data,
    input logic        drain_valid,
    input logic [8:0]  drain_addr
);

    logic        acc_rvalid;
    logic [63:0] acc_rdata;
    logic        drain_ready;
    logic        drain_rvalid;
    logic [63:0] drain_rdata;

    logic starting = 1'b1;
    logic rst_n;

    always_ff @(posedge clk) begin
        starting <= 1'b0;
    end

    assign rst_n = !starting;

    // The buffer entries run on clock gates, so the proof steps the global clock twice a cycle and clk toggles
    // at each step. Inputs are sampled in the step before a rising edge, as the gates sample their enables.
    formal_clock u_clock (
        .clk (clk)
    );

    nbfe_accumulator dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .acc_valid    (acc_valid),
        .acc_op       (acc_op),
        .acc_addr     (acc_addr),
        .acc_data     (acc_data),
        .acc_rvalid   (acc_rvalid),
        .acc_rdata    (acc_rdata),
        .drain_valid  (drain_valid),
        .drain_addr   (drain_addr),
        .drain_ready  (drain_ready),
        .drain_rvalid (drain_rvalid),
        .drain_rdata  (drain_rdata)
    );

    // request stream: no request in reset, and at most two writes and four
    // port accesses (an ADD counts two) in any four cycles
    logic [2:0] writes_seen = '0;
    logic [2:0] reads_seen = '0;
    logic       is_write;
    logic       is_read;

    assign is_write = acc_valid && (acc_op == 2'd0 || acc_op == 2'd1);
    assign is_read  = acc_valid && (acc_op == 2'd1 || acc_op == 2'd2);

    always_ff @(posedge clk) begin
        if (starting) begin
            writes_seen <= '0;
            reads_seen  <= '0;
        end else begin
            writes_seen <= {writes_seen[1:0], is_write};
            reads_seen  <= {reads_seen[1:0], is_read};
        end
    end

    always_comb begin
        assume (!(acc_valid && acc_op == 2'd3));
        assume (!(starting && acc_valid));
        assume (3'(writes_seen[0]) + 3'(writes_seen[1]) + 3'(writes_seen[2]) + 3'(is_write) <= 3'd2);
        assume (3'(writes_seen[0]) + 3'(writes_seen[1]) + 3'(writes_seen[2]) + 3'(is_write)
                + 3'(reads_seen[0]) + 3'(reads_seen[1]) + 3'(reads_seen[2]) + 3'(is_read) <= 3'd4);
    end

    // reference value of entry 0, in request order
    logic [63:0] shadow = 64'd0;

    always_ff @(posedge clk) begin
        if (acc_valid && acc_addr == 9'd0 && rst_n) begin
            if (acc_op == 2'd0) begin
                shadow <= acc_data;
            end else if (acc_op == 2'd1) begin
                shadow <= {shadow[63:32] + acc_data[63:32], shadow[31:0] + acc_data[31:0]};
            end
        end
    end

    // expected READ and drain data, three cycles on
    logic [3:1]       read_expected = '0;
    logic [3:1]       drain_expected = '0;
    logic [3:1][63:0] value_expected = '0;

    always_ff @(posedge clk) begin
        if (starting) begin
            read_expected  <= '0;
            drain_expected <= '0;
        end else begin
            read_expected  <= {read_expected[2:1], acc_valid && acc_op == 2'd2 && acc_addr == 9'd0};
            drain_expected <= {drain_expected[2:1], drain_valid && drain_ready && drain_addr == 9'd0};
        end
        value_expected <= {value_expected[2:1], shadow};
    end

    always_comb begin
        if (read_expected[3]) begin
            assert (acc_rvalid && acc_rdata == value_expected[3]);
        end
        if (drain_expected[3]) begin
            assert (drain_rvalid && drain_rdata == value_expected[3]);
        end
    end

    // induction invariants

    // Entry 0 as the port will leave it: the youngest buffered write to it, else the write in the wrapper's
    // registers, else the macro's entry. The reference equals it with the requests in stages 3 to 1 applied, and
    // each expected value equals it with the stages older than its request applied.
    function automatic logic [63:0] apply(logic [63:0] value, logic read, logic write, logic [8:0] addr,
                                          logic [63:0] data);
        if (!write || addr != 9'd0) begin
            return value;
        end
        if (read) begin
            return {value[63:32] + data[63:32], value[31:0] + data[31:0]};
        end
        return data;
    endfunction

    logic [63:0] committed;
    logic [63:0] after_stage3;
    logic [63:0] after_stage2;
    logic [63:0] after_stage1;

    always_comb begin
        if (dut.buffer_valid[1] && dut.buffer_addr[1] == 9'd0) begin
            committed = dut.buffer_data[1];
        end else if (dut.buffer_valid[0] && dut.buffer_addr[0] == 9'd0) begin
            committed = dut.buffer_data[0];
        end else if (dut.u_ram.write_q && dut.u_ram.addr_q == 9'd0) begin
            committed = dut.u_ram.write_data_q;
        end else begin
            committed = dut.u_ram.u_sram.entry_zero;
        end
        after_stage3 = apply(committed, dut.stage_read[3], dut.stage_write[3], dut.stage_addr[3], dut.stage_data[3]);
        after_stage2 = apply(after_stage3, dut.stage_read[2], dut.stage_write[2], dut.stage_addr[2], dut.stage_data[2]);
        after_stage1 = apply(after_stage2, dut.stage_read[1], dut.stage_write[1], dut.stage_addr[1], dut.stage_data[1]);
    end

    // The buffer's fill is bounded by the last three requests, 2 fill + w1 + 2 w3 <= 4 + r1 + r3 with rk and wk
    // the read and write flags of stage k. All 110 reachable states of the port schedule meet the bound, and with
    // it six cycles (twelve steps) of induction exclude a push into a full buffer.
    logic [2:0] fill;

    assign fill = 3'(dut.buffer_valid[0]) + 3'(dut.buffer_valid[1]);

    always_comb begin
        assert (writes_seen == dut.stage_write);
        assert (reads_seen == dut.stage_read);
        assert (dut.buffer_valid[0] || !dut.buffer_valid[1]);
        assert (3'd2 * fill + 3'(dut.stage_write[1]) + 3'd2 * 3'(dut.stage_write[3])
                <= 3'd4 + 3'(dut.stage_read[1]) + 3'(dut.stage_read[3]));
        assert (shadow == after_stage1);
        assert (value_expected[1] == after_stage2);
        assert (value_expected[2] == after_stage3);
        assert (value_expected[3] == committed);
    end

endmodule
