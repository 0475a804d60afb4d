module nbfe_fft #(
    parameter int NUM_CHANNELS = 2
) (
    input  logic                                clk,
    input  logic                                rst_n,
    input  logic                                test_mode,
    input  logic                                scan_en,
    input  logic [NUM_CHANNELS-1:0]             chan_grid,
    input  logic [NUM_CHANNELS-1:0]             sym_done,
    input  logic [NUM_CHANNELS-1:0]             sym_half,
    output logic [NUM_CHANNELS-1:0]             xf_done,
    output logic [NUM_CHANNELS-1:0]             xf_half,
    output logic [2*NUM_CHANNELS-1:0]           rd_valid,
    output logic [2*NUM_CHANNELS-1:0][8:0]      rd_addr,
    input  logic [2*NUM_CHANNELS-1:0][31:0]     rd_data,
    output logic [2*NUM_CHANNELS-1:0]           wr_valid,
    output logic [2*NUM_CHANNELS-1:0][8:0]      wr_addr,
    output logic [2*NUM_CHANNELS-1:0][31:0]     wr_data,
    input  logic [2*NUM_CHANNELS-1:0]           wr_ready
);

    localparam int MACROS       = 2 * NUM_CHANNELS;
    localparam int CHANNEL_BITS = NUM_CHANNELS > 2 ? 2 : 1;

    logic                    gated_clk;
    logic                    clock_enable;
    logic                    start;
    logic [CHANNEL_BITS-1:0] start_channel;
    logic                    start_half;
    logic                    start_grid;
    logic                    pending_any;
    logic                    busy;
    logic                    finish;
    logic [CHANNEL_BITS-1:0] job_channel;
    logic                    job_half;
    logic                    parity;
    logic [8:0]              read_addr;
    logic [CHANNEL_BITS:0]   read_macro;
    logic [31:0]             read_word;
    logic [6:0]              twiddle;
    logic [31:0]             first_word;
    logic [31:0]             second_word;
    logic                    push;
    logic [MACROS-1:0]       push_macro;
    logic [8:0]              push_addr;
    logic [8:0]              write_addr;
    logic [31:0]             write_data;
    logic                    refused;
    logic                    queue_empty;

    // job queue on the free-running clock
    nbfe_fft_scheduler #(
        .NUM_CHANNELS (NUM_CHANNELS),
        .CHANNEL_BITS (CHANNEL_BITS)
    ) u_scheduler (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .chan_grid     (chan_grid),
        .sym_done      (sym_done),
        .sym_half      (sym_half),
        .busy          (busy),
        .finish        (finish),
        .job_channel   (job_channel),
        .job_half      (job_half),
        .start         (start),
        .start_channel (start_channel),
        .start_half    (start_half),
        .start_grid    (start_grid),
        .pending_any   (pending_any),
        .xf_done       (xf_done),
        .xf_half       (xf_half)
    );

    // The engine stops while no job runs or waits. Its bank gates take the free-running clock and AND their
    // enables with this one, so no flip-flop sits behind two gates.
    assign clock_enable = busy | pending_any;

    nbfe_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (test_mode & scan_en),
        .gated_clk   (gated_clk)
    );

    nbfe_fft_sequencer #(
        .NUM_CHANNELS (NUM_CHANNELS),
        .CHANNEL_BITS (CHANNEL_BITS)
    ) u_sequencer (
        .clk           (gated_clk),
        .free_clk      (clk),
        .unit_enable   (clock_enable),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .start         (start),
        .start_channel (start_channel),
        .start_half    (start_half),
        .start_grid    (start_grid),
        .busy          (busy),
        .finish        (finish),
        .job_channel   (job_channel),
        .job_half      (job_half),
        .parity        (parity),
        .rd_valid      (rd_valid),
        .rd_addr       (read_addr),
        .read_macro    (read_macro),
        .twiddle       (twiddle),
        .push          (push),
        .push_macro    (push_macro),
        .push_addr     (push_addr),
        .refused       (refused),
        .queue_empty   (queue_empty)
    );

    assign read_word = rd_data[read_macro];

    nbfe_fft_butterfly u_butterfly (
        .clk         (gated_clk),
        .free_clk    (clk),
        .unit_enable (clock_enable),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .parity      (parity),
        .read_word   (read_word),
        .twiddle     (twiddle),
        .first_word  (first_word),
        .second_word (second_word)
    );

    nbfe_fft_write_queue #(
        .MACROS (MACROS)
    ) u_write_queue (
        .clk         (gated_clk),
        .free_clk    (clk),
        .unit_enable (clock_enable),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .push        (push),
        .push_macro  (push_macro),
        .push_addr   (push_addr),
        .push_data   (parity ? first_word : second_word),
        .wr_valid    (wr_valid),
        .wr_addr     (write_addr),
        .wr_data     (write_data),
        .wr_ready    (wr_ready),
        .refused     (refused),
        .empty       (queue_empty)
    );

    // one address and data register set serves every macro
    for (genvar m = 0; m < MACROS; m++) begin : g_macro
        assign rd_addr[m] = read_addr;
        assign wr_addr[m] = write_addr;
        assign wr_data[m] = write_data;
    end

endmodule
