module nbfe_decimator_integrator (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               clear,
    input  logic               grid,
    input  logic               enable,
    input  logic signed [15:0] sample,
    output logic [22:0]        antenna0,
    output logic [22:0]        antenna1
);

    // the register pair of each stage holds the two antennas and swaps on every update
    logic [28:0] head1;
    logic [28:0] tail1;
    logic [25:0] head2;
    logic [25:0] tail2;
    logic [22:0] head3;
    logic [22:0] tail3;
    logic        enable2;
    logic        enable3;
    logic [28:0] input1;

    assign input1 = grid ? 29'(sample) : 29'(sample) <<< 3;

    assign antenna0 = head3;
    assign antenna1 = tail3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable2 <= 1'b0;
            enable3 <= 1'b0;
        end else begin
            enable2 <= enable;
            enable3 <= enable2;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head1 <= '0;
            tail1 <= '0;
            head2 <= '0;
            tail2 <= '0;
            head3 <= '0;
            tail3 <= '0;
        end else if (clear) begin
            head1 <= '0;
            tail1 <= '0;
            head2 <= '0;
            tail2 <= '0;
            head3 <= '0;
            tail3 <= '0;
        end else begin
            if (enable) begin
                head1 <= tail1;
                tail1 <= head1 + input1;
            end
            if (enable2) begin
                head2 <= tail2;
                tail2 <= head2 + tail1[28:3];
            end
            if (enable3) begin
                head3 <= tail3;
                tail3 <= head3 + tail2[25:3];
            end
        end
    end

endmodule
