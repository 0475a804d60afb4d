module nbfe_demod_tx #(
    parameter int NUM_CHANNELS = 2
) (
    input  logic                           clk,
    input  logic                           rst_n,
    input  logic                           test_mode,
    input  logic                           scan_en,
    input  logic [NUM_CHANNELS-1:0]        hdr_valid,
    output logic [NUM_CHANNELS-1:0]        hdr_ready,
    input  logic [NUM_CHANNELS-1:0][63:0]  hdr_data,
    input  logic                           refused_valid,
    output logic                           refused_ready,
    input  logic [63:0]                    refused_header,
    output logic [NUM_CHANNELS-1:0]        drain_valid,
    output logic [NUM_CHANNELS-1:0][8:0]   drain_addr,
    input  logic [NUM_CHANNELS-1:0]        drain_ready,
    input  logic [NUM_CHANNELS-1:0]        drain_rvalid,
    input  logic [NUM_CHANNELS-1:0][63:0]  drain_rdata,
    output logic [NUM_CHANNELS-1:0]        drain_done,
    output logic                           demod_tvalid,
    output logic                           demod_tlast,
    output logic [63:0]                    demod_tdata,
    input  logic                           demod_tready
);

    // output slice, the head drives the port
    logic        head_valid;
    logic        head_last;
    logic [63:0] head_data;
    logic        skid_valid;
    logic        skid_last;
    logic [63:0] skid_data;
    logic        slice_ready;
    logic        head_load;

    logic        in_valid;
    logic        in_last;
    logic [63:0] in_data;

    assign slice_ready = !skid_valid;
    assign head_load   = !head_valid || demod_tready;

    // drain state
    logic                    draining;
    logic [1:0]              channel;
    logic [9:0]              count;
    logic [9:0]              read_pointer;
    logic [9:0]              accept_pointer;
    logic [3:1]              flight_live;
    logic [3:1][8:0]         flight_addr;

    // next set, a refused header before the lowest channel
    logic                    pick_refused;
    logic [NUM_CHANNELS-1:0] pick_channel;
    logic [63:0]             picked_header;
    logic                    picked_alone;
    logic [9:0]              picked_count;

    always_comb begin
        pick_refused  = !draining && refused_valid;
        pick_channel  = '0;
        picked_header = refused_header;
        for (int c = NUM_CHANNELS - 1; c >= 0; c--) begin
            if (!draining && !refused_valid && hdr_valid[c]) begin
                pick_channel    = '0;
                pick_channel[c] = 1'b1;
                picked_header   = hdr_data[c];
            end
        end
    end

    assign picked_count  = picked_header[9:0];
    assign picked_alone  = pick_refused || picked_header[17:16] != 2'd0 || picked_count == 10'd0;
    assign refused_ready = pick_refused && slice_ready;
    assign hdr_ready     = slice_ready ? pick_channel : '0;

    // reads run ahead while the slice takes data
    logic       issue;
    logic       issued;
    logic       returned;
    logic       take;
    logic       refuse;
    logic       final_entry;
    logic [63:0] return_data;

    assign issue = draining && read_pointer != count && slice_ready;

    always_comb begin
        drain_valid = '0;
        issued      = 1'b0;
        returned    = 1'b0;
        return_data = '0;
        for (int c = 0; c < NUM_CHANNELS; c++) begin
            drain_addr[c] = read_pointer[8:0];
            if (channel == 2'(c)) begin
                drain_valid[c] = issue;
                issued         = issue && drain_ready[c];
                returned       = drain_rvalid[c] && flight_live[3];
                return_data    = drain_rdata[c];
            end
        end
    end

    // A return that finds the skid entry full is dropped and read again from
    // the buffer. This replaces a return queue, so reads stay in flight while
    // the slice moves and nothing is lost when demod_tready drops.
    assign take        = returned && {1'b0, flight_addr[3]} == accept_pointer && slice_ready;
    assign refuse      = returned && {1'b0, flight_addr[3]} == accept_pointer && !slice_ready;
    assign final_entry = accept_pointer == count - 10'd1;

    always_comb begin
        if (draining) begin
            in_valid = take;
            in_last  = final_entry;
            in_data  = return_data;
        end else begin
            in_valid = (pick_refused || pick_channel != '0) && slice_ready;
            in_last  = picked_alone;
            in_data  = picked_header;
        end
    end

    // Pointers and count change only in a drain or as one starts. Their clock runs
    // in a drain, while a header waits and in reset, so the start's own decode stays
    // off the enable and the hold multiplexers stay.
    logic drain_clk;

    nbfe_clock_gate u_drain_gate (
        .clk         (clk),
        .enable      (draining || (!refused_valid && hdr_valid != '0) || !rst_n),
        .test_enable (test_mode && scan_en),
        .gated_clk   (drain_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            draining    <= 1'b0;
            flight_live <= '0;
            drain_done  <= '0;
        end else begin
            drain_done  <= '0;
            flight_live <= {flight_live[2:1], issued};

            if (!draining) begin
                if (pick_channel != '0 && slice_ready && !picked_alone) begin
                    draining <= 1'b1;
                end
            end else if (take && final_entry) begin
                draining    <= 1'b0;
                flight_live <= '0;
                for (int c = 0; c < NUM_CHANNELS; c++) begin
                    drain_done[c] <= channel == 2'(c);
                end
            end
        end
    end

    always_ff @(posedge drain_clk or negedge rst_n) begin
        if (!rst_n) begin
            channel        <= '0;
            count          <= '0;
            read_pointer   <= '0;
            accept_pointer <= '0;
        end else begin
            if (!draining) begin
                if (pick_channel != '0 && slice_ready && !picked_alone) begin
                    count          <= picked_count;
                    read_pointer   <= '0;
                    accept_pointer <= '0;
                    for (int c = 0; c < NUM_CHANNELS; c++) begin
                        if (pick_channel[c]) begin
                            channel <= 2'(c);
                        end
                    end
                end
            end else begin
                if (refuse) begin
                    read_pointer <= accept_pointer;
                end else if (issued) begin
                    read_pointer <= read_pointer + 10'd1;
                end
                if (take) begin
                    accept_pointer <= accept_pointer + 10'd1;
                end
            end
        end
    end

    always_ff @(posedge drain_clk) begin
        if (issued) begin
            flight_addr[1] <= read_pointer[8:0];
        end
    end

    always_ff @(posedge clk) begin
        flight_addr[3:2] <= flight_addr[2:1];
    end

    // slice registers, loaded by demod_tready directly
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            head_last  <= 1'b0;
            head_data  <= '0;
            skid_valid <= 1'b0;
        end else if (head_load) begin
            if (skid_valid) begin
                head_valid <= 1'b1;
                head_last  <= skid_last;
                head_data  <= skid_data;
                skid_valid <= 1'b0;
            end else begin
                head_valid <= in_valid;
                if (in_valid) begin
                    head_last <= in_last;
                    head_data <= in_data;
                end
            end
        end else if (in_valid) begin
            skid_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!head_load && in_valid) begin
            skid_last <= in_last;
            skid_data <= in_data;
        end
    end

    assign demod_tvalid = head_valid;
    assign demod_tlast  = head_last;
    assign demod_tdata  = head_data;

endmodule
