module nbfe_pt_pipe (
    input  logic         clk,
    input  logic [128:0] pt_in,
    output logic [128:0] pt_out
);

    logic [128:0] west_stage;

    // no reset, so the bus keeps passing data through either reset
    always_ff @(posedge clk) begin
        west_stage <= pt_in;
        pt_out     <= west_stage;
    end

endmodule
