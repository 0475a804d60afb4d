module nbfe_combiner_reader #(
    parameter int NUM_CHANNELS = 2
) (
    input  logic                                 clk,
    input  logic                                 core_clk,
    input  logic                                 clock_enable,
    input  logic                                 test_mode,
    input  logic                                 scan_en,
    input  logic                                 rst_n,
    input  logic                                 start,
    input  logic [6:0]                           job_tones_m1,
    input  logic                                 capture_enable,
    input  logic                                 entry_enable,
    input  logic [1:0]                           channel,
    input  logic                                 half,
    input  logic                                 grid,
    input  logic [7:0]                           first_bin,
    input  logic [6:0]                           tones_m1,
    output logic [2*NUM_CHANNELS-1:0]            rd_valid,
    output logic [2*NUM_CHANNELS-1:0][8:0]       rd_addr,
    input  logic [2*NUM_CHANNELS-1:0]            rd_ready,
    input  logic [2*NUM_CHANNELS-1:0][31:0]      rd_data,
    output logic                                 entry_request,
    output logic [7:0]                           entry_tone,
    input  logic                                 entry_grant,
    input  logic [NUM_CHANNELS-1:0]              acc_rvalid,
    input  logic [NUM_CHANNELS-1:0][63:0]        acc_rdata,
    input  logic [1:0]                           pop,
    output logic                                 available,
    output logic [1:0][31:0]                     head
);

    localparam int MACROS = 2 * NUM_CHANNELS;

    // two entries per antenna cover the read latency at one tone every four cycles
    localparam int DEPTH = 2;

    // ready is registered before use and a read is held off in the following
    // cycle, which keeps the long wires to the capture ports free of logic
    logic [MACROS-1:0] ready_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_seen <= '0;
        end else begin
            ready_seen <= rd_ready;
        end
    end

    // the job's channel
    logic [1:0]        channel_ready;
    logic [1:0][31:0]  channel_data;
    logic              entry_returned;
    logic [63:0]       entry_data;

    always_comb begin
        channel_ready  = '0;
        channel_data   = '0;
        entry_returned = 1'b0;
        entry_data     = '0;
        for (int c = 0; c < NUM_CHANNELS; c++) begin
            if (channel == 2'(c)) begin
                channel_ready  = ready_seen[2*c +: 2];
                channel_data   = {rd_data[2*c+1], rd_data[2*c]};
                entry_returned = acc_rvalid[c];
                entry_data     = acc_rdata[c];
            end
        end
    end

    logic       test_enable;
    logic [6:0] tones_next;

    assign test_enable = test_mode && scan_en;
    assign tones_next  = start ? job_tones_m1 : tones_m1;

    // entry reads take a queue place in both antennas
    logic [7:0] entry_count;
    logic [7:0] entry_count_next;
    logic       entry_left;
    logic [1:0] credit;

    // entry_left is entry_count <= tones_m1 a cycle early, to keep the
    // compare out of the request and count gate enables
    assign entry_tone       = entry_count;
    assign entry_request    = entry_enable && entry_left && credit[0] && credit[1];
    assign entry_count_next = start ? 8'd0 : entry_count + 8'(entry_grant);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_left <= 1'b1;
        end else begin
            entry_left <= (entry_count_next <= {1'b0, tones_next});
        end
    end

    logic entry_clk;

    nbfe_clock_gate u_entry_gate (
        .clk         (core_clk),
        .enable      (clock_enable && (start || entry_grant)),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_count <= '0;
        end else if (start) begin
            entry_count <= '0;
        end else begin
            entry_count <= entry_count + 8'd1;
        end
    end

    logic [1:0]      read_valid_next;
    logic [1:0][8:0] read_address;
    logic [1:0]      queue_not_empty;

    for (genvar a = 0; a < 2; a++) begin : g_antenna
        logic       read_valid;
        logic       read_waiting;
        logic [7:0] read_count;
        logic [8:0] read_addr;
        logic [1:0] outstanding;
        logic       accepted;
        logic       retry;
        logic [7:0] issue_tone;
        logic       issue;
        logic [1:0] arrival;
        logic        push;
        logic [31:0] push_data;

        // read_left and read_left_after are read_count <= tones_m1 and
        // read_count + 1 <= tones_m1 registered a cycle early, so that issue
        // and the address gate enable carry no adder or compare
        logic [7:0] read_count_next;
        logic       read_left;
        logic       read_left_after;

        assign credit[a]       = outstanding != 2'(DEPTH) || pop[a];
        assign accepted        = read_waiting && channel_ready[a];
        assign retry           = read_waiting && !channel_ready[a];
        assign issue_tone      = read_count + 8'(accepted);
        assign read_count_next = start ? 8'd0 : issue_tone;
        assign issue           = capture_enable && !read_valid && !retry
                              && (accepted ? read_left_after : read_left) && credit[a];

        assign read_valid_next[a] = issue || retry;

        // capture address of a tone
        logic [7:0] bin;
        logic [7:0] reversed;

        assign bin = first_bin + issue_tone;

        always_comb begin
            for (int b = 0; b < 8; b++) begin
                reversed[b] = grid ? bin[7-b] : (b < 7 ? bin[6-b] : 1'b0);
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                read_valid      <= 1'b0;
                read_waiting    <= 1'b0;
                outstanding     <= '0;
                arrival         <= '0;
                read_left       <= 1'b1;
                read_left_after <= 1'b0;
            end else begin
                if (start) begin
                    read_valid   <= 1'b0;
                    read_waiting <= 1'b0;
                    outstanding  <= '0;
                    arrival      <= '0;
                end else begin
                    read_valid   <= read_valid_next[a];
                    read_waiting <= read_valid;
                    outstanding  <= outstanding + 2'(issue || entry_grant) - 2'(pop[a]);
                    arrival      <= {arrival[0], accepted};
                end
                read_left       <= (read_count_next <= {1'b0, tones_next});
                read_left_after <= (read_count_next < {1'b0, tones_next});
            end
        end

        logic count_clk;
        logic address_clk;

        nbfe_clock_gate u_count_gate (
            .clk         (core_clk),
            .enable      (clock_enable && (start || accepted)),
            .test_enable (test_enable),
            .gated_clk   (count_clk)
        );

        always_ff @(posedge count_clk or negedge rst_n) begin
            if (!rst_n) begin
                read_count <= '0;
            end else if (start) begin
                read_count <= '0;
            end else begin
                read_count <= read_count + 8'd1;
            end
        end

        // a start leaves the address as it was
        nbfe_clock_gate u_address_gate (
            .clk         (core_clk),
            .enable      (clock_enable && !start && issue),
            .test_enable (test_enable),
            .gated_clk   (address_clk)
        );

        always_ff @(posedge address_clk or negedge rst_n) begin
            if (!rst_n) begin
                read_addr <= '0;
            end else begin
                read_addr <= {half, reversed};
            end
        end

        // capture data arrives three cycles after the accepted read
        assign push      = arrival[1] || (entry_enable && entry_returned);
        assign push_data = entry_enable ? entry_data[32*a +: 32] : channel_data[a];

        nbfe_combiner_fifo #(
            .WIDTH (32),
            .DEPTH (DEPTH)
        ) u_queue (
            .clk       (clk),
            .rst_n     (rst_n),
            .clear     (start),
            .push      (push),
            .push_data (push_data),
            .pop       (pop[a]),
            .not_empty (queue_not_empty[a]),
            .head      (head[a])
        );

        assign read_address[a] = read_addr;
    end

    // port registers per macro
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_valid <= '0;
        end else begin
            for (int m = 0; m < MACROS; m++) begin
                rd_valid[m] <= read_valid_next[m % 2] && !start && channel == 2'(m / 2);
            end
        end
    end

    for (genvar m = 0; m < MACROS; m++) begin : g_macro
        assign rd_addr[m] = read_address[m % 2];
    end

    assign available = &queue_not_empty;

endmodule
