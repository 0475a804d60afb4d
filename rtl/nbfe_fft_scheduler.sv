module nbfe_fft_scheduler #(
    parameter int NUM_CHANNELS = 2,
    parameter int CHANNEL_BITS = 1
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    test_mode,
    input  logic                    scan_en,
    input  logic [NUM_CHANNELS-1:0] chan_grid,
    input  logic [NUM_CHANNELS-1:0] sym_done,
    input  logic [NUM_CHANNELS-1:0] sym_half,
    input  logic                    busy,
    input  logic                    finish,
    input  logic [CHANNEL_BITS-1:0] job_channel,
    input  logic                    job_half,
    output logic                    start,
    output logic [CHANNEL_BITS-1:0] start_channel,
    output logic                    start_half,
    output logic                    start_grid,
    output logic                    pending_any,
    output logic [NUM_CHANNELS-1:0] xf_done,
    output logic [NUM_CHANNELS-1:0] xf_half
);

    // symbol periods in core_clk cycles
    localparam logic [15:0] PERIOD_15KHZ   = 16'd8384;
    localparam logic [15:0] PERIOD_3P75KHZ = 16'd33540;

    logic [NUM_CHANNELS-1:0]       pending;
    logic [NUM_CHANNELS-1:0]       pending_half;
    logic [NUM_CHANNELS-1:0]       pending_grid;
    logic [NUM_CHANNELS-1:0][15:0] remaining;
    logic [15:0]                   earliest;

    // earliest deadline among the waiting jobs, the lower channel on a tie
    always_comb begin
        start_channel = '0;
        earliest      = 16'hffff;
        pending_any   = 1'b0;
        for (int c = 0; c < NUM_CHANNELS; c++) begin
            if (pending[c] && (!pending_any || remaining[c] < earliest)) begin
                start_channel = CHANNEL_BITS'(c);
                earliest      = remaining[c];
            end
            pending_any = pending_any | pending[c];
        end
    end

    assign start      = pending_any & ~busy;
    assign start_half = pending_half[start_channel];
    assign start_grid = pending_grid[start_channel];

    // one waiting job per channel, the time to its deadline counts down
    for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
        logic entry_clk;

        nbfe_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (sym_done[c] | pending[c]),
            .test_enable (test_mode & scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                pending[c] <= 1'b0;
            end else if (sym_done[c]) begin
                pending[c] <= 1'b1;
            end else if (start && start_channel == CHANNEL_BITS'(c)) begin
                pending[c] <= 1'b0;
            end
        end

        // the count holds in the cycle its job starts and stops at 0
        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                pending_half[c] <= 1'b0;
                pending_grid[c] <= 1'b0;
                remaining[c]    <= 16'h0;
            end else if (sym_done[c]) begin
                pending_half[c] <= sym_half[c];
                pending_grid[c] <= chan_grid[c];
                remaining[c]    <= chan_grid[c] ? PERIOD_3P75KHZ : PERIOD_15KHZ;
            end else if (!(start && start_channel == CHANNEL_BITS'(c)) && remaining[c] != 16'h0) begin
                remaining[c] <= remaining[c] - 16'd1;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                xf_done[c] <= 1'b0;
                xf_half[c] <= 1'b0;
            end else begin
                xf_done[c] <= finish && job_channel == CHANNEL_BITS'(c);
                if (finish && job_channel == CHANNEL_BITS'(c)) begin
                    xf_half[c] <= job_half;
                end
            end
        end
    end

endmodule
