module nbfe_fft_write_queue #(
    parameter int MACROS = 4
) (
    input  logic              clk,
    input  logic              free_clk,
    input  logic              unit_enable,
    input  logic              rst_n,
    input  logic              test_mode,
    input  logic              scan_en,
    input  logic              push,
    input  logic [MACROS-1:0] push_macro,
    input  logic [8:0]        push_addr,
    input  logic [31:0]       push_data,
    output logic [MACROS-1:0] wr_valid,
    output logic [8:0]        wr_addr,
    output logic [31:0]       wr_data,
    input  logic [MACROS-1:0] wr_ready,
    output logic              refused,
    output logic              empty
);

    logic [MACROS-1:0] spare_macro;
    logic [8:0]        spare_addr;
    logic [31:0]       spare_data;
    logic              spare_valid;
    logic              presented;
    logic              accepted;
    logic              advance;
    logic              spare_clk;

    assign presented = |wr_valid;
    assign accepted  = |(wr_valid & wr_ready);
    assign refused   = presented & ~accepted;
    assign advance   = ~presented | accepted;
    assign empty     = ~presented & ~spare_valid;

    // presented write
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_valid <= '0;
            wr_addr  <= 9'h0;
            wr_data  <= 32'h0;
        end else if (advance) begin
            if (spare_valid) begin
                wr_valid <= spare_macro;
                wr_addr  <= spare_addr;
                wr_data  <= spare_data;
            end else begin
                wr_valid <= push ? push_macro : '0;
                wr_addr  <= push_addr;
                wr_data  <= push_data;
            end
        end
    end

    // spare entry for the result that arrives behind a refused write
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spare_valid <= 1'b0;
        end else if (advance) begin
            spare_valid <= spare_valid & push;
        end else if (push) begin
            spare_valid <= 1'b1;
        end
    end

    nbfe_clock_gate u_spare_gate (
        .clk         (free_clk),
        .enable      (unit_enable & push & (spare_valid | ~advance)),
        .test_enable (test_mode & scan_en),
        .gated_clk   (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
        spare_macro <= push_macro;
        spare_addr  <= push_addr;
        spare_data  <= push_data;
    end

endmodule
