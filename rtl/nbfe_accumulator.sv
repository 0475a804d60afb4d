module nbfe_accumulator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        acc_valid,
    input  logic [1:0]  acc_op,
    input  logic [8:0]  acc_addr,
    input  logic [63:0] acc_data,
    output logic        acc_rvalid,
    output logic [63:0] acc_rdata,
    input  logic        drain_valid,
    input  logic [8:0]  drain_addr,
    output logic        drain_ready,
    output logic        drain_rvalid,
    output logic [63:0] drain_rdata
);

    localparam logic [1:0] OP_WRITE = 2'd0;
    localparam logic [1:0] OP_ADD   = 2'd1;
    localparam logic [1:0] OP_READ  = 2'd2;

    // request classes
    logic request_read;
    logic request_write;

    assign request_read  = acc_valid && (acc_op == OP_READ || acc_op == OP_ADD);
    assign request_write = acc_valid && (acc_op == OP_WRITE || acc_op == OP_ADD);

    // request stages 1 to 3, aligned with the read latency
    logic [3:1]       stage_read;
    logic [3:1]       stage_write;
    logic [3:1]       stage_drain;
    logic [3:1][8:0]  stage_addr;
    logic [3:1][63:0] stage_data;

    // write buffer, entry 0 is the oldest
    logic [1:0]       buffer_valid;
    logic [1:0][8:0]  buffer_addr;
    logic [1:0][63:0] buffer_data;

    // writes that reached the macro one and two cycles ago
    logic [2:1]       history_valid;
    logic [2:1][8:0]  history_addr;
    logic [2:1][63:0] history_data;

    // port order, reads before the oldest buffered write before the drain
    logic        port_write;
    logic        port_drain;
    logic        ram_read;
    logic [8:0]  ram_addr;
    logic [63:0] ram_data;

    assign port_write  = !request_read && buffer_valid[0];
    assign drain_ready = !request_read && !buffer_valid[0] && stage_write == '0;
    assign port_drain  = drain_valid && drain_ready;
    assign ram_read    = request_read || port_drain;

    always_comb begin
        if (request_read) begin
            ram_addr = acc_addr;
        end else if (port_write) begin
            ram_addr = buffer_addr[0];
        end else begin
            ram_addr = drain_addr;
        end
    end

    nbfe_repetition_ram u_ram (
        .clk        (clk),
        .rst_n      (rst_n),
        .read       (ram_read),
        .write      (port_write),
        .addr       (ram_addr),
        .write_data (buffer_data[0]),
        .read_data  (ram_data)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_read  <= '0;
            stage_write <= '0;
            stage_drain <= '0;
        end else begin
            stage_read  <= {stage_read[2:1], request_read};
            stage_write <= {stage_write[2:1], request_write};
            stage_drain <= {stage_drain[2:1], port_drain};
        end
    end

    // no enables: the stage flags qualify these
    always_ff @(posedge clk) begin
        stage_addr <= {stage_addr[2:1], acc_addr};
        stage_data <= {stage_data[2:1], acc_data};
    end

    // A read in stage 3 misses the writes that reached the macro in the two
    // cycles after it, and it misses every write still buffered. It takes
    // the youngest of these for its entry, in the order buffer, history.
    logic        match_young;
    logic        match_old;
    logic        match_recent;
    logic        match_earlier;
    logic [63:0] base;
    logic [31:0] sum_i;
    logic [31:0] sum_q;
    logic        push;
    logic [63:0] push_data;
    logic [1:0]  buffer_valid_next;
    logic        load_old;
    logic        load_young;

    // The address compares are made a cycle ahead, in stage 2, against the
    // entries as the updates below leave them for stage 3, so that the add
    // into the buffer starts from registered match flags. Stage 2's address
    // is stage 3's next, since the stages have no enable.
    logic same_young;
    logic same_old;
    logic same_stage;
    logic same_recent;
    logic next_young;
    logic next_old;
    logic next_recent;
    logic next_earlier;

    assign same_young  = buffer_addr[1] == stage_addr[2];
    assign same_old    = buffer_addr[0] == stage_addr[2];
    assign same_stage  = stage_addr[3] == stage_addr[2];
    assign same_recent = history_addr[1] == stage_addr[2];

    // young entry: loaded from stage 3 or kept; old entry: kept, moved up
    // from the young one or loaded from stage 3; history: shifted from the
    // oldest entry as it reaches the macro
    assign next_young   = buffer_valid_next[1] && (load_young ? same_stage : same_young);
    assign next_old     = buffer_valid_next[0] && (!load_old ? same_old :
                          (port_write && buffer_valid[1]) ? same_young : same_stage);
    assign next_recent  = port_write && same_old;
    assign next_earlier = history_valid[1] && same_recent;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            match_young   <= 1'b0;
            match_old     <= 1'b0;
            match_recent  <= 1'b0;
            match_earlier <= 1'b0;
        end else begin
            match_young   <= next_young;
            match_old     <= next_old;
            match_recent  <= next_recent;
            match_earlier <= next_earlier;
        end
    end

    always_comb begin
        if (match_young) begin
            base = buffer_data[1];
        end else if (match_old) begin
            base = buffer_data[0];
        end else if (match_recent) begin
            base = history_data[1];
        end else if (match_earlier) begin
            base = history_data[2];
        end else begin
            base = ram_data;
        end
    end

    assign sum_i     = base[31:0] + stage_data[3][31:0];
    assign sum_q     = base[63:32] + stage_data[3][63:32];
    assign push      = stage_write[3];
    assign push_data = stage_read[3] ? {sum_q, sum_i} : stage_data[3];

    // write buffer update
    always_comb begin
        if (port_write) begin
            buffer_valid_next[0] = buffer_valid[1] || push;
            buffer_valid_next[1] = buffer_valid[1] && push;
        end else if (push) begin
            buffer_valid_next[0] = 1'b1;
            buffer_valid_next[1] = buffer_valid[0];
        end else begin
            buffer_valid_next = buffer_valid;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_valid <= '0;
        end else begin
            buffer_valid <= buffer_valid_next;
        end
    end

    // entry gates
    logic old_clk;
    logic young_clk;

    assign load_old   = port_write ? (buffer_valid[1] || push) : (push && !buffer_valid[0]);
    assign load_young = push && (port_write ? buffer_valid[1] : buffer_valid[0]);

    nbfe_clock_gate u_old_gate (
        .clk         (clk),
        .enable      (load_old),
        .test_enable (test_mode & scan_en),
        .gated_clk   (old_clk)
    );

    nbfe_clock_gate u_young_gate (
        .clk         (clk),
        .enable      (load_young),
        .test_enable (test_mode & scan_en),
        .gated_clk   (young_clk)
    );

    // the oldest entry takes the younger one as it drains
    always_ff @(posedge old_clk) begin
        if (port_write && buffer_valid[1]) begin
            buffer_addr[0] <= buffer_addr[1];
            buffer_data[0] <= buffer_data[1];
        end else begin
            buffer_addr[0] <= stage_addr[3];
            buffer_data[0] <= push_data;
        end
    end

    always_ff @(posedge young_clk) begin
        buffer_addr[1] <= stage_addr[3];
        buffer_data[1] <= push_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history_valid <= '0;
        end else begin
            history_valid <= {history_valid[1], port_write};
        end
    end

    always_ff @(posedge clk) begin
        history_addr <= {history_addr[1], buffer_addr[0]};
        history_data <= {history_data[1], buffer_data[0]};
    end

    // responses
    assign acc_rvalid   = stage_read[3] && !stage_write[3];
    assign acc_rdata    = base;
    assign drain_rvalid = stage_drain[3];
    assign drain_rdata  = ram_data;

    // checks on the combiner's request stream
    // the disable condition is not a synchronous reset
    /* verilator lint_off SYNCASYNCNET */
    a_buffer_room : assert property (@(posedge clk) disable iff (!rst_n)
        !(push && !port_write && buffer_valid[1]));

    a_known_op : assert property (@(posedge clk) disable iff (!rst_n)
        !(acc_valid && acc_op == 2'd3));

    // the match flags made in stage 2 equal the compares in stage 3
    a_match_young : assert property (@(posedge clk) disable iff (!rst_n)
        match_young == (buffer_valid[1] && buffer_addr[1] == stage_addr[3]));

    a_match_old : assert property (@(posedge clk) disable iff (!rst_n)
        match_old == (buffer_valid[0] && buffer_addr[0] == stage_addr[3]));

    a_match_recent : assert property (@(posedge clk) disable iff (!rst_n)
        match_recent == (history_valid[1] && history_addr[1] == stage_addr[3]));

    a_match_earlier : assert property (@(posedge clk) disable iff (!rst_n)
        match_earlier == (history_valid[2] && history_addr[2] == stage_addr[3]));
    /* verilator lint_on SYNCASYNCNET */

endmodule
