module nbfe_capture_ram (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rd_enable,
    input  logic [8:0]  rd_addr,
    output logic [31:0] rd_data,
    input  logic        wr_enable,
    input  logic [8:0]  wr_addr,
    input  logic [31:0] wr_data
);

    logic        rd_enable_q;
    logic [8:0]  rd_addr_q;
    logic        wr_enable_q;
    logic [8:0]  wr_addr_q;
    logic [31:0] wr_data_q;
    logic [31:0] macro_rd_data;

    // interface registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_enable_q <= 1'b0;
            wr_enable_q <= 1'b0;
        end else begin
            rd_enable_q <= rd_enable;
            wr_enable_q <= wr_enable;
        end
    end

    // no reset: the macro ignores these while its enables are low
    always_ff @(posedge clk) begin
        rd_addr_q <= rd_addr;
        wr_addr_q <= wr_addr;
        wr_data_q <= wr_data;
    end

    // port A reads, port B writes
    /* verilator lint_off PINCONNECTEMPTY */
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (rd_enable_q),
        .A_WEN       (1'b0),
        .A_REN       (rd_enable_q),
        .A_ADDR      (rd_addr_q),
        .A_DIN       (32'h0),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_rd_data),
        .A_BM        (32'hffff_ffff),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'h0),
        .A_BIST_DIN  (32'h0),
        .A_BIST_BM   (32'h0),
        .B_CLK       (clk),
        .B_MEN       (wr_enable_q),
        .B_WEN       (wr_enable_q),
        .B_REN       (1'b0),
        .B_ADDR      (wr_addr_q),
        .B_DIN       (wr_data_q),
        .B_DLY       (1'b1),
        .B_DOUT      (),
        .B_BM        (32'hffff_ffff),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'h0),
        .B_BIST_DIN  (32'h0),
        .B_BIST_BM   (32'h0)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // read data register beside the macro
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_data <= 32'h0;
        end else begin
            rd_data <= macro_rd_data;
        end
    end

endmodule
