module nbfe_dfe_rx (
    input  logic        clk,
    input  logic        rst_n,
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
    always_comb begin
        if (pin_strobe || beat_count == LAST_BEAT) begin
            next_count = '0;
        end else begin
            next_count = beat_count + 15'd1;
        end
    end

    // fan-out stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_sf    <= 1'b0;
            beat_count <= LAST_BEAT;
        end else begin
            beat_valid <= pin_valid;
            beat_sf    <= pin_valid && pin_strobe;
            if (pin_valid) begin
                beat_count <= next_count;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (pin_valid) begin
            beat_data <= pin_data;
        end
    end

endmodule
