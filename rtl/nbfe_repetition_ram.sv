module nbfe_repetition_ram (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        read,
    input  logic        write,
    input  logic [8:0]  addr,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    // input registers
    logic        enable_q;
    logic        write_q;
    logic        read_q;
    logic [8:0]  addr_q;
    logic [63:0] write_data_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q <= 1'b0;
            write_q  <= 1'b0;
            read_q   <= 1'b0;
        end else begin
            enable_q <= read || write;
            write_q  <= write;
            read_q   <= read && !write;
        end
    end

    // no reset or enable: the macro ignores these while A_MEN is low
    always_ff @(posedge clk) begin
        addr_q       <= addr;
        write_data_q <= write_data;
    end

    // macro
    logic [63:0] macro_data;

    RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (enable_q),
        .A_WEN       (write_q),
        .A_REN       (read_q),
        .A_ADDR      (addr_q),
        .A_DIN       (write_data_q),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ('0),
        .A_BIST_DIN  ('0),
        .A_BIST_BM   ('0)
    );

    // output register beside the macro, A_DOUT holds between reads
    always_ff @(posedge clk) begin
        read_data <= macro_data;
    end

endmodule
