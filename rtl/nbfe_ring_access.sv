module nbfe_ring_access (
    input  logic        clk,
    input  logic        test_enable,
    input  logic        core_open,
    input  logic        handshake_clear,
    input  logic        req,
    input  logic        write,
    input  logic [31:0] read_value,
    input  logic        read_mapped,
    output logic        execute,
    output logic        write_enable,
    output logic        ack,
    output logic [31:0] read_data,
    output logic        mapped
);

    logic [31:0] staged_value;
    logic        staged_mapped;

    assign execute      = core_open && req != ack;
    assign write_enable = execute && write;

    // the result is taken from the cycle before the access and loaded whenever a
    // request is open, without the reset term, so a core reset on the access edge
    // may stop the toggle but never leaves a torn result behind it. There is no
    // asynchronous reset because the ring must block before this half is cleared.
    always_ff @(posedge clk) begin
        if (handshake_clear) begin
            ack           <= 1'b0;
            staged_value  <= '0;
            staged_mapped <= 1'b0;
        end else begin
            staged_value  <= read_value;
            staged_mapped <= read_mapped;
            if (execute) begin
                ack <= !ack;
            end
        end
    end

    // result bank, its enable from core_clk registers that no reset clears
    // asynchronously (both synchronizer outputs and ack)
    logic result_clk;

    nbfe_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (handshake_clear || req != ack),
        .test_enable (test_enable),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
        if (handshake_clear) begin
            read_data <= '0;
            mapped    <= 1'b0;
        end else begin
            read_data <= staged_value;
            mapped    <= staged_mapped;
        end
    end

endmodule
