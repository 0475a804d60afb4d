module nbfe #(
    parameter int NUM_CHANNELS = 2,
    parameter int SCAN_CHAINS  = 12
) (
    input  logic                   core_clk,
    input  logic                   core_rst_n,
    input  logic                   ring_clk,
    input  logic                   ring_rst_n,

    input  logic                   dfe_tvalid,
    input  logic [63:0]            dfe_tdata,

    input  logic [128:0]           pt_in,
    output logic [128:0]           pt_out,

    output logic                   demod_tvalid,
    output logic                   demod_tlast,
    output logic [63:0]            demod_tdata,
    input  logic                   demod_tready,

    input  logic                   grant_valid,
    input  logic [31:0]            grant_data,
    output logic                   grant_ready,

    input  logic                   sf_strobe,

    input  logic                   ring_in_valid,
    input  logic [7:0]             ring_in_data,
    output logic                   ring_out_valid,
    output logic [7:0]             ring_out_data,

    input  logic                   test_mode,
    input  logic                   scan_en,
    input  logic [SCAN_CHAINS-1:0] scan_in,
    output logic [SCAN_CHAINS-1:0] scan_out
);

    localparam int MACROS = 2 * NUM_CHANNELS;

    // chains are stitched after placement
    assign scan_out = '0;

    // resets
    logic core_rst_sync_n;

    nbfe_reset_sync u_core_reset_sync (
        .clk         (core_clk),
        .rst_async_n (core_rst_n),
        .test_mode   (test_mode),
        .rst_n       (core_rst_sync_n)
    );

    // pass-through bus
    nbfe_pt_pipe u_pt_pipe (
        .clk    (core_clk),
        .pt_in  (pt_in),
        .pt_out (pt_out)
    );

    // register ring and register file
    logic [NUM_CHANNELS-1:0]        cfg_enable;
    logic [NUM_CHANNELS-1:0]        cfg_grid;
    logic [NUM_CHANNELS-1:0][31:0]  cfg_mix_word;
    logic [NUM_CHANNELS-1:0][31:0]  cfg_sym_word;
    logic [NUM_CHANNELS-1:0][23:0]  cfg_dmrs_ref;
    logic [NUM_CHANNELS-1:0][3:0]   cfg_phase_shift;
    logic [NUM_CHANNELS-1:0][3:0]   cfg_freq_shift;
    logic [NUM_CHANNELS-1:0]        set_complete;
    logic [NUM_CHANNELS-1:0]        set_dropped;
    logic                           grant_refused;

    nbfe_ring_node #(
        .NUM_CHANNELS (NUM_CHANNELS)
    ) u_ring_node (
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .core_rst_sync_n (core_rst_sync_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .cfg_enable      (cfg_enable),
        .cfg_grid        (cfg_grid),
        .cfg_mix_word    (cfg_mix_word),
        .cfg_sym_word    (cfg_sym_word),
        .cfg_dmrs_ref    (cfg_dmrs_ref),
        .cfg_phase_shift (cfg_phase_shift),
        .cfg_freq_shift  (cfg_freq_shift),
        .set_complete    (set_complete),
        .set_dropped     (set_dropped),
        .grant_refused   (grant_refused)
    );

    // DFE input
    logic        beat_valid;
    logic [63:0] beat_data;
    logic        beat_sf;
    logic [14:0] beat_count;

    nbfe_dfe_rx u_dfe_rx (
        .clk        (core_clk),
        .rst_n      (core_rst_sync_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .dfe_tvalid (dfe_tvalid),
        .dfe_tdata  (dfe_tdata),
        .sf_strobe  (sf_strobe),
        .beat_valid (beat_valid),
        .beat_data  (beat_data),
        .beat_sf    (beat_sf),
        .beat_count (beat_count)
    );

    // extraction channels
    logic [NUM_CHANNELS-1:0]             cap_wr_valid;
    logic [NUM_CHANNELS-1:0][8:0]        cap_wr_addr;
    logic [NUM_CHANNELS-1:0][1:0][31:0]  cap_wr_data;
    logic [NUM_CHANNELS-1:0]             slot_start;
    logic [NUM_CHANNELS-1:0]             sym_done;
    logic [NUM_CHANNELS-1:0]             sym_half;
    logic [NUM_CHANNELS-1:0][2:0]        sym_index;
    logic [NUM_CHANNELS-1:0][15:0]       sym_theta;
    logic [NUM_CHANNELS-1:0]             chan_enabled;
    logic [NUM_CHANNELS-1:0]             chan_grid;

    for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
        nbfe_channel u_channel (
            .clk          (core_clk),
            .rst_n        (core_rst_sync_n),
            .test_mode    (test_mode),
            .scan_en      (scan_en),
            .beat_valid   (beat_valid),
            .beat_data    (beat_data),
            .beat_sf      (beat_sf),
            .beat_count   (beat_count),
            .cfg_enable   (cfg_enable[c]),
            .cfg_grid     (cfg_grid[c]),
            .cfg_mix_word (cfg_mix_word[c]),
            .cfg_sym_word (cfg_sym_word[c]),
            .cap_wr_valid (cap_wr_valid[c]),
            .cap_wr_addr  (cap_wr_addr[c]),
            .cap_wr_data  (cap_wr_data[c]),
            .slot_start   (slot_start[c]),
            .sym_done     (sym_done[c]),
            .sym_half     (sym_half[c]),
            .sym_index    (sym_index[c]),
            .sym_theta    (sym_theta[c]),
            .enabled      (chan_enabled[c]),
            .grid         (chan_grid[c])
        );
    end

    // capture buffers, macro m = 2 c + antenna
    logic [MACROS-1:0]        fft_rd_valid;
    logic [MACROS-1:0][8:0]   fft_rd_addr;
    logic [MACROS-1:0]        fft_wr_valid;
    logic [MACROS-1:0][8:0]   fft_wr_addr;
    logic [MACROS-1:0][31:0]  fft_wr_data;
    logic [MACROS-1:0]        fft_wr_ready;
    logic [MACROS-1:0]        comb_rd_valid;
    logic [MACROS-1:0][8:0]   comb_rd_addr;
    logic [MACROS-1:0]        comb_rd_ready;
    logic [MACROS-1:0][31:0]  cap_rd_data;

    for (genvar m = 0; m < MACROS; m++) begin : g_capture
        nbfe_capture_port u_port (
            .clk      (core_clk),
            .rst_n    (core_rst_sync_n),
            .cw_valid (cap_wr_valid[m / 2]),
            .cw_addr  (cap_wr_addr[m / 2]),
            .cw_data  (cap_wr_data[m / 2][m % 2]),
            .fw_valid (fft_wr_valid[m]),
            .fw_addr  (fft_wr_addr[m]),
            .fw_data  (fft_wr_data[m]),
            .fw_ready (fft_wr_ready[m]),
            .fr_valid (fft_rd_valid[m]),
            .fr_addr  (fft_rd_addr[m]),
            .cr_valid (comb_rd_valid[m]),
            .cr_addr  (comb_rd_addr[m]),
            .cr_ready (comb_rd_ready[m]),
            .rd_data  (cap_rd_data[m])
        );
    end

    // shared FFT
    logic [NUM_CHANNELS-1:0] xf_done;
    logic [NUM_CHANNELS-1:0] xf_half;

    nbfe_fft #(
        .NUM_CHANNELS (NUM_CHANNELS)
    ) u_fft (
        .clk       (core_clk),
        .rst_n     (core_rst_sync_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .chan_grid (chan_grid),
        .sym_done  (sym_done),
        .sym_half  (sym_half),
        .xf_done   (xf_done),
        .xf_half   (xf_half),
        .rd_valid  (fft_rd_valid),
        .rd_addr   (fft_rd_addr),
        .rd_data   (cap_rd_data),
        .wr_valid  (fft_wr_valid),
        .wr_addr   (fft_wr_addr),
        .wr_data   (fft_wr_data),
        .wr_ready  (fft_wr_ready)
    );

    // grant queue and dispatch
    logic [NUM_CHANNELS-1:0]       set_valid;
    logic [NUM_CHANNELS-1:0]       set_ready;
    logic [NUM_CHANNELS-1:0][7:0]  set_first_bin;
    logic [NUM_CHANNELS-1:0][6:0]  set_tones_m1;
    logic [NUM_CHANNELS-1:0][3:0]  set_slots_m1;
    logic [NUM_CHANNELS-1:0][8:0]  set_block_m1;
    logic [NUM_CHANNELS-1:0][7:0]  set_tag;
    logic                          refused_valid;
    logic                          refused_ready;
    logic [63:0]                   refused_header;
    logic                          set_header_taken;

    // grants held from word 0 until their header is sent, four queued and two sets a channel
    localparam int HEADERS = 4 + 2 * NUM_CHANNELS;

    nbfe_ctrl #(
        .NUM_CHANNELS (NUM_CHANNELS),
        .HEADERS      (HEADERS)
    ) u_ctrl (
        .clk            (core_clk),
        .rst_n          (core_rst_sync_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .grant_valid    (grant_valid),
        .grant_data     (grant_data),
        .grant_ready    (grant_ready),
        .chan_enabled   (chan_enabled),
        .set_valid      (set_valid),
        .set_ready      (set_ready),
        .set_first_bin  (set_first_bin),
        .set_tones_m1   (set_tones_m1),
        .set_slots_m1   (set_slots_m1),
        .set_block_m1   (set_block_m1),
        .set_tag        (set_tag),
        .refused_valid  (refused_valid),
        .refused_ready  (refused_ready),
        .refused_header (refused_header),
        .grant_refused    (grant_refused),
        .set_header_taken (set_header_taken)
    );

    // set sequencing
    logic                          job_valid;
    logic                          job_ready;
    logic [1:0]                    job_channel;
    logic                          job_half;
    logic [1:0]                    job_op;
    logic                          job_grid;
    logic [7:0]                    job_first_bin;
    logic [6:0]                    job_tones_m1;
    logic [8:0]                    job_entry;
    logic [15:0]                   job_theta;
    logic signed [4:0]             job_distance;
    logic                          job_first;
    logic                          job_done;
    logic [NUM_CHANNELS-1:0]       hdr_valid;
    logic [NUM_CHANNELS-1:0]       hdr_ready;
    logic [NUM_CHANNELS-1:0][63:0] hdr_data;
    logic [NUM_CHANNELS-1:0]       drain_done;

    assign set_header_taken = |(hdr_valid & hdr_ready);

    nbfe_set_control #(
        .NUM_CHANNELS (NUM_CHANNELS),
        .HEADERS      (HEADERS)
    ) u_set_control (
        .clk           (core_clk),
        .rst_n         (core_rst_sync_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .chan_enabled  (chan_enabled),
        .chan_grid     (chan_grid),
        .set_valid     (set_valid),
        .set_ready     (set_ready),
        .set_first_bin (set_first_bin),
        .set_tones_m1  (set_tones_m1),
        .set_slots_m1  (set_slots_m1),
        .set_block_m1  (set_block_m1),
        .set_tag       (set_tag),
        .slot_start    (slot_start),
        .sym_done      (sym_done),
        .sym_half      (sym_half),
        .sym_index     (sym_index),
        .sym_theta     (sym_theta),
        .xf_done       (xf_done),
        .xf_half       (xf_half),
        .job_valid     (job_valid),
        .job_ready     (job_ready),
        .job_channel   (job_channel),
        .job_half      (job_half),
        .job_op        (job_op),
        .job_grid      (job_grid),
        .job_first_bin (job_first_bin),
        .job_tones_m1  (job_tones_m1),
        .job_entry     (job_entry),
        .job_theta     (job_theta),
        .job_distance  (job_distance),
        .job_first     (job_first),
        .job_done      (job_done),
        .hdr_valid     (hdr_valid),
        .hdr_ready     (hdr_ready),
        .hdr_data      (hdr_data),
        .drain_done    (drain_done),
        .set_complete  (set_complete),
        .set_dropped   (set_dropped)
    );

    // dmrs and combiner
    logic [NUM_CHANNELS-1:0]       acc_valid;
    logic [NUM_CHANNELS-1:0][1:0]  acc_op;
    logic [NUM_CHANNELS-1:0][8:0]  acc_addr;
    logic [NUM_CHANNELS-1:0][63:0] acc_data;
    logic [NUM_CHANNELS-1:0]       acc_rvalid;
    logic [NUM_CHANNELS-1:0][63:0] acc_rdata;

    nbfe_combiner #(
        .NUM_CHANNELS (NUM_CHANNELS)
    ) u_combiner (
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .cfg_dmrs_ref    (cfg_dmrs_ref),
        .cfg_phase_shift (cfg_phase_shift),
        .cfg_freq_shift  (cfg_freq_shift),
        .job_valid       (job_valid),
        .job_ready       (job_ready),
        .job_channel     (job_channel),
        .job_half        (job_half),
        .job_op          (job_op),
        .job_grid        (job_grid),
        .job_first_bin   (job_first_bin),
        .job_tones_m1    (job_tones_m1),
        .job_entry       (job_entry),
        .job_theta       (job_theta),
        .job_distance    (job_distance),
        .job_first       (job_first),
        .job_done        (job_done),
        .rd_valid        (comb_rd_valid),
        .rd_addr         (comb_rd_addr),
        .rd_ready        (comb_rd_ready),
        .rd_data         (cap_rd_data),
        .acc_valid       (acc_valid),
        .acc_op          (acc_op),
        .acc_addr        (acc_addr),
        .acc_data        (acc_data),
        .acc_rvalid      (acc_rvalid),
        .acc_rdata       (acc_rdata)
    );

    // repetition buffers
    logic [NUM_CHANNELS-1:0]       drain_valid;
    logic [NUM_CHANNELS-1:0][8:0]  drain_addr;
    logic [NUM_CHANNELS-1:0]       drain_ready;
    logic [NUM_CHANNELS-1:0]       drain_rvalid;
    logic [NUM_CHANNELS-1:0][63:0] drain_rdata;

    for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_accumulator
        nbfe_accumulator u_accumulator (
            .clk          (core_clk),
            .rst_n        (core_rst_sync_n),
            .test_mode    (test_mode),
            .scan_en      (scan_en),
            .acc_valid    (acc_valid[c]),
            .acc_op       (acc_op[c]),
            .acc_addr     (acc_addr[c]),
            .acc_data     (acc_data[c]),
            .acc_rvalid   (acc_rvalid[c]),
            .acc_rdata    (acc_rdata[c]),
            .drain_valid  (drain_valid[c]),
            .drain_addr   (drain_addr[c]),
            .drain_ready  (drain_ready[c]),
            .drain_rvalid (drain_rvalid[c]),
            .drain_rdata  (drain_rdata[c])
        );
    end

    // demodulator stream
    nbfe_demod_tx #(
        .NUM_CHANNELS (NUM_CHANNELS)
    ) u_demod_tx (
        .clk            (core_clk),
        .rst_n          (core_rst_sync_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .hdr_valid      (hdr_valid),
        .hdr_ready      (hdr_ready),
        .hdr_data       (hdr_data),
        .refused_valid  (refused_valid),
        .refused_ready  (refused_ready),
        .refused_header (refused_header),
        .drain_valid    (drain_valid),
        .drain_addr     (drain_addr),
        .drain_ready    (drain_ready),
        .drain_rvalid   (drain_rvalid),
        .drain_rdata    (drain_rdata),
        .drain_done     (drain_done),
        .demod_tvalid   (demod_tvalid),
        .demod_tlast    (demod_tlast),
        .demod_tdata    (demod_tdata),
        .demod_tready   (demod_tready)
    );

endmodule
