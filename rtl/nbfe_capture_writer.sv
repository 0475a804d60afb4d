module nbfe_capture_writer (
    input  logic       clk,
    input  logic       ungated_clk,
    input  logic       unit_enable,
    input  logic       test_mode,
    input  logic       scan_en,
    input  logic       rst_n,
    input  logic       enabled,
    input  logic       grid,
    input  logic       sample_valid,
    input  logic       sample_tag,
    output logic       wr_valid,
    output logic [8:0] wr_addr,
    output logic       sym_done,
    output logic       sym_half,
    output logic [2:0] sym_index,
    output logic       busy
);

    // outputs skipped ahead of a useful part, the first count including the group delay
    localparam logic [6:0] FIRST_SKIP_15K  = 7'd10;
    localparam logic [6:0] FIRST_SKIP_3K75 = 7'd8;
    localparam logic [6:0] SKIP_15K        = 7'd9;
    localparam logic [6:0] SKIP_3K75       = 7'd8;
    localparam logic [6:0] SLOT_SKIP_15K   = 7'd10;
    localparam logic [6:0] SLOT_SKIP_3K75  = 7'd80;

    logic       synced;
    logic       writing;
    logic [6:0] skip;
    logic [7:0] position;
    logic [2:0] symbol;
    logic       half;
    logic       last;
    logic       finishing;
    logic       sample_clk;

    assign last = grid ? position == 8'd255 : position == 8'd127;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            synced    <= 1'b0;
            finishing <= 1'b0;
            wr_valid  <= 1'b0;
            sym_done  <= 1'b0;
        end else begin
            wr_valid  <= 1'b0;
            finishing <= 1'b0;
            sym_done  <= finishing & enabled;

            if (!enabled) begin
                synced <= 1'b0;
            end else if (sample_valid) begin
                if (!synced) begin
                    if (sample_tag) begin
                        synced <= 1'b1;
                    end
                end else if (!writing) begin
                    if (skip == 7'd0) begin
                        wr_valid <= 1'b1;
                    end
                end else begin
                    wr_valid <= 1'b1;
                    if (last) begin
                        finishing <= 1'b1;
                    end
                end
            end
        end
    end

    // counters and address, loaded with each decimator output while enabled
    nbfe_clock_gate u_sample_gate (
        .clk         (ungated_clk),
        .enable      (unit_enable & enabled & sample_valid),
        .test_enable (test_mode & scan_en),
        .gated_clk   (sample_clk)
    );

    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            writing   <= 1'b0;
            skip      <= '0;
            position  <= '0;
            symbol    <= '0;
            half      <= 1'b0;
            wr_addr   <= '0;
            sym_half  <= 1'b0;
            sym_index <= '0;
        end else if (!synced) begin
            // output 0 of the first slot after enable
            if (sample_tag) begin
                writing  <= 1'b0;
                skip     <= grid ? FIRST_SKIP_3K75 : FIRST_SKIP_15K;
                symbol   <= '0;
                position <= '0;
            end
        end else if (!writing) begin
            if (skip == 7'd0) begin
                writing  <= 1'b1;
                wr_addr  <= {half, 8'd0};
                position <= 8'd1;
            end else begin
                skip <= skip - 7'd1;
            end
        end else begin
            wr_addr  <= {half, position};
            position <= position + 8'd1;
            if (last) begin
                writing   <= 1'b0;
                half      <= ~half;
                symbol    <= symbol == 3'd6 ? 3'd0 : symbol + 3'd1;
                sym_half  <= half;
                sym_index <= symbol;
                if (symbol == 3'd6) begin
                    skip <= grid ? SLOT_SKIP_3K75 : SLOT_SKIP_15K;
                end else begin
                    skip <= grid ? SKIP_3K75 : SKIP_15K;
                end
            end
        end
    end

    assign busy = wr_valid | finishing | sym_done;

endmodule
