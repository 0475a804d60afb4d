module nbfe_dfe_rx (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        dfe_tvalid,
    input  logic [63:0] dfe_tdata,
    input  logic        sf_strobe,
    output logic        beat_valid,
    output logic [63:0] beat_data,
    output logic        beat_sf,
    output logic [14:0] beat_count
);

    localparam logic [14:0] LAST_BEAT = 15'd30719;

    logic        pin_valid;
    logic [63:0] pin_data;
    logic        pin_strobe;
    logic [14:0] next_count;
    logic        timed;

    // pin registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_valid  <= 1'b0;
            pin_strobe <= 1'b0;
        end else begin
            pin_valid  <= dfe_tvalid;
            pin_strobe <= sf_strobe;
        end
    end

    always_ff @(posedge clk) begin
        pin_data <= dfe_tdata;
    end

    // beat index within the subframe
    // The count holds at its last beat from reset until the first strobe, because
    // the stream goes on through a core reset and a beat after it can fall anywhere
    // in the subframe. No slot, symbol step or decimation block starts until then.
    always_comb begin
        if (!timed && !pin_strobe) begin
            next_count = LAST_BEAT;
        end else if (pin_strobe || beat_count == LAST_BEAT) begin
            next_count = '0;
        end else begin
            next_count = beat_count + 15'd1;
        end
    end

    // Fan-out stage, data and count clocked only for a beat. The count's gate also
    // opens in reset, so that its reset value loads in two-state simulation where
    // reset has no edge.
    logic beat_clk;
    logic count_clk;

    nbfe_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (pin_valid),
        .test_enable (test_mode && scan_en),
        .gated_clk   (beat_clk)
    );

    nbfe_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (pin_valid || !rst_n),
        .test_enable (test_mode && scan_en),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_sf    <= 1'b0;
        end else begin
            beat_valid <= pin_valid;
            beat_sf    <= pin_valid && pin_strobe;
        end
    end

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_count <= LAST_BEAT;
            timed      <= 1'b0;
        end else begin
            beat_count <= next_count;
            timed      <= timed || pin_strobe;
        end
    end

    always_ff @(posedge beat_clk) begin
        beat_data <= pin_data;
    end

endmodule
