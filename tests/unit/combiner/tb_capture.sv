module tb_capture #(
    parameter int MACROS = 4
) (
    input  logic                   clk,
    input  logic [MACROS-1:0]      rd_valid,
    input  logic [MACROS-1:0][8:0] rd_addr,
    output logic [MACROS-1:0]      rd_ready,
    output logic [MACROS-1:0][31:0] rd_data,
    output int                     outstanding
);

    logic [31:0] memory [MACROS][512];

    logic [MACROS-1:0]       first_stage;
    logic [MACROS-1:0][8:0]  first_addr;
    logic [MACROS-1:0]       second_stage;
    logic [MACROS-1:0][31:0] second_data;
    int                      busy_left [MACROS];
    int                      in_flight;

    initial begin
        rd_ready     = '1;
        first_stage  = '0;
        second_stage = '0;
        for (int m = 0; m < MACROS; m++) begin
            busy_left[m] = 0;
        end
    end

    // the FFT takes port A in bursts, and a read waits while rd_ready is low
    always @(posedge clk) begin
        for (int m = 0; m < MACROS; m++) begin
            if (busy_left[m] > 0) begin
                busy_left[m] = busy_left[m] - 1;
            end else if ($urandom_range(99) < 8) begin
                busy_left[m] = $urandom_range(24, 1);
            end
            rd_ready[m] <= busy_left[m] == 0 && $urandom_range(99) >= 15;
        end
    end

    // data three cycles after the accepted read, noise otherwise
    always @(posedge clk) begin
        in_flight = 0;
        for (int m = 0; m < MACROS; m++) begin
            rd_data[m]      <= second_stage[m] ? second_data[m] : $urandom;
            second_stage[m] <= first_stage[m];
            second_data[m]  <= memory[m][first_addr[m]];
            first_stage[m]  <= rd_valid[m] && rd_ready[m];
            first_addr[m]   <= rd_addr[m];
            in_flight = in_flight + int'(rd_valid[m] && rd_ready[m]) + int'(first_stage[m])
                      + int'(second_stage[m]);
        end
        outstanding <= in_flight;
    end

endmodule
