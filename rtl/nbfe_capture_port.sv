module nbfe_capture_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cw_valid,
    input  logic [8:0]  cw_addr,
    input  logic [31:0] cw_data,
    input  logic        fw_valid,
    input  logic [8:0]  fw_addr,
    input  logic [31:0] fw_data,
    output logic        fw_ready,
    input  logic        fr_valid,
    input  logic [8:0]  fr_addr,
    input  logic        cr_valid,
    input  logic [8:0]  cr_addr,
    output logic        cr_ready,
    output logic [31:0] rd_data
);

    // capture writes win port B, FFT reads win port A
    assign fw_ready = ~cw_valid;
    assign cr_ready = ~fr_valid;

    nbfe_capture_ram u_ram (
        .clk       (clk),
        .rst_n     (rst_n),
        .rd_enable (fr_valid | cr_valid),
        .rd_addr   (fr_valid ? fr_addr : cr_addr),
        .rd_data   (rd_data),
        .wr_enable (cw_valid | fw_valid),
        .wr_addr   (cw_valid ? cw_addr : fw_addr),
        .wr_data   (cw_valid ? cw_data : fw_data)
    );

endmodule
