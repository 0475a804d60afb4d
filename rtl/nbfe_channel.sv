module nbfe_channel (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic             scan_en,
    input  logic             beat_valid,
    input  logic [63:0]      beat_data,
    input  logic             beat_sf,
    input  logic [14:0]      beat_count,
    input  logic             cfg_enable,
    input  logic             cfg_grid,
    input  logic [31:0]      cfg_mix_word,
    input  logic [31:0]      cfg_sym_word,
    output logic             cap_wr_valid,
    output logic [8:0]       cap_wr_addr,
    output logic [1:0][31:0] cap_wr_data,
    output logic             slot_start,
    output logic             sym_done,
    output logic             sym_half,
    output logic [2:0]       sym_index,
    output logic [15:0]      sym_theta,
    output logic             enabled,
    output logic             grid
);

    logic               gated_clk;
    logic               unit_enable;
    logic               start;
    logic               busy;
    logic               beat;
    logic               useful_start;
    logic               cic_last;
    logic               cic_odd;
    logic               slot_tag;
    logic               guard;
    logic               nco_valid;
    logic signed [15:0] sine;
    logic signed [15:0] cosine;
    logic               mix_valid;
    logic signed [15:0] mix_i;
    logic signed [15:0] mix_q;
    logic               decimated_valid;
    logic               decimated_tag;
    logic [3:0][15:0]   decimated;
    logic               decimator_busy;
    logic               writer_busy;
    logic [5:0]         front_pipe;

    // the clock runs while enabled and until the pipeline has drained
    // the units' bank gates take the ungated clk with unit_enable in their enables, so that no flip-flop sits
    // behind two gates
    assign unit_enable = cfg_enable | enabled | busy;

    nbfe_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (test_mode & scan_en),
        .gated_clk   (gated_clk)
    );

    // a new enable waits for the drain, then clears the accumulators
    assign start = cfg_enable & ~enabled & ~busy;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            enabled <= 1'b0;
            grid    <= 1'b0;
        end else if (start) begin
            enabled <= 1'b1;
            grid    <= cfg_grid;
        end else if (!cfg_enable) begin
            enabled <= 1'b0;
        end
    end

    nbfe_symbol_timer u_symbol_timer (
        .clk          (gated_clk),
        .ungated_clk  (clk),
        .unit_enable  (unit_enable),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .rst_n        (rst_n),
        .start        (start),
        .enabled      (enabled),
        .grid         (grid),
        .beat_valid   (beat_valid),
        .beat_sf      (beat_sf),
        .beat_count   (beat_count),
        .beat         (beat),
        .useful_start (useful_start),
        .cic_last     (cic_last),
        .cic_odd      (cic_odd),
        .slot_tag     (slot_tag),
        .slot_start   (slot_start),
        .guard        (guard)
    );

    nbfe_nco u_nco (
        .clk          (gated_clk),
        .ungated_clk  (clk),
        .unit_enable  (unit_enable),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .rst_n        (rst_n),
        .start        (start),
        .beat         (beat),
        .useful_start (useful_start),
        .guard        (guard),
        .mix_word     (cfg_mix_word),
        .sym_word     (cfg_sym_word),
        .valid        (nco_valid),
        .sine         (sine),
        .cosine       (cosine),
        .theta        (sym_theta)
    );

    nbfe_mixer u_mixer (
        .clk         (gated_clk),
        .ungated_clk (clk),
        .unit_enable (unit_enable),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .rst_n       (rst_n),
        .beat        (beat),
        .beat_data   (beat_data),
        .nco_valid   (nco_valid),
        .sine        (sine),
        .cosine      (cosine),
        .out_valid   (mix_valid),
        .out_i       (mix_i),
        .out_q       (mix_q)
    );

    nbfe_decimator u_decimator (
        .clk         (gated_clk),
        .ungated_clk (clk),
        .unit_enable (unit_enable),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .rst_n       (rst_n),
        .clear       (start),
        .grid        (grid),
        .beat        (beat),
        .cic_last    (cic_last),
        .cic_odd     (cic_odd),
        .slot_tag    (slot_tag),
        .mix_valid   (mix_valid),
        .mix_i       (mix_i),
        .mix_q       (mix_q),
        .out_valid   (decimated_valid),
        .out_tag     (decimated_tag),
        .out_data    (decimated),
        .busy        (decimator_busy)
    );

    nbfe_capture_writer u_capture_writer (
        .clk          (gated_clk),
        .ungated_clk  (clk),
        .unit_enable  (unit_enable),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .rst_n        (rst_n),
        .enabled      (enabled),
        .grid         (grid),
        .sample_valid (decimated_valid),
        .sample_tag   (decimated_tag),
        .wr_valid     (cap_wr_valid),
        .wr_addr      (cap_wr_addr),
        .sym_done     (sym_done),
        .sym_half     (sym_half),
        .sym_index    (sym_index),
        .busy         (writer_busy)
    );

    // both antennas in one write, {Q, I} each
    assign cap_wr_data[0] = {decimated[1], decimated[0]};
    assign cap_wr_data[1] = {decimated[3], decimated[2]};

    // beats still in the NCO and mixer
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            front_pipe <= '0;
        end else begin
            front_pipe <= {front_pipe[4:0], beat};
        end
    end

    assign busy = |front_pipe | mix_valid | decimator_busy | writer_busy | slot_start;

endmodule
