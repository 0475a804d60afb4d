module nbfe_ring_node #(
    parameter int NUM_CHANNELS = 2
) (
    input  logic                          ring_clk,
    // both raw resets also feed a synchronizer as data
    /* verilator lint_off SYNCASYNCNET */
    input  logic                          ring_rst_n,
    input  logic                          core_clk,
    input  logic                          core_rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic                          core_rst_sync_n,
    input  logic                          test_mode,
    input  logic                          scan_en,

    input  logic                          ring_in_valid,
    input  logic [7:0]                    ring_in_data,
    output logic                          ring_out_valid,
    output logic [7:0]                    ring_out_data,

    output logic [NUM_CHANNELS-1:0]       cfg_enable,
    output logic [NUM_CHANNELS-1:0]       cfg_grid,
    output logic [NUM_CHANNELS-1:0][31:0] cfg_mix_word,
    output logic [NUM_CHANNELS-1:0][31:0] cfg_sym_word,
    output logic [NUM_CHANNELS-1:0][23:0] cfg_dmrs_ref,
    output logic [NUM_CHANNELS-1:0][3:0]  cfg_phase_shift,
    output logic [NUM_CHANNELS-1:0][3:0]  cfg_freq_shift,

    input  logic [NUM_CHANNELS-1:0]       set_complete,
    input  logic [NUM_CHANNELS-1:0]       set_dropped,
    input  logic                          grant_refused
);

    // ring reset
    logic ring_rst_sync_n;

    nbfe_reset_sync u_ring_reset_sync (
        .clk         (ring_clk),
        .rst_async_n (ring_rst_n),
        .test_mode   (test_mode),
        .rst_n       (ring_rst_sync_n)
    );

    // each reset seen from the other domain
    logic core_up_at_ring;
    logic ring_up_at_core;


    nbfe_sync u_core_reset_at_ring (
        .clk   (ring_clk),
        .rst_n (ring_rst_sync_n),
        .d     (core_rst_n),
        .q     (core_up_at_ring)
    );

    nbfe_sync u_ring_reset_at_core (
        .clk   (core_clk),
        .rst_n (core_rst_sync_n),
        .d     (ring_rst_n),
        .q     (ring_up_at_core)
    );

    // each side returns its view, and a side clears its half of the handshake only
    // once the returned view shows that the other side has blocked. These two have
    // no reset because they must keep running through both resets.
    logic core_open_at_ring;
    logic ring_open_at_core;

    nbfe_sync u_core_open_at_ring (
        .clk   (ring_clk),
        .rst_n (1'b1),
        .d     (ring_up_at_core),
        .q     (core_open_at_ring)
    );

    nbfe_sync u_ring_open_at_core (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (core_up_at_ring),
        .q     (ring_open_at_core)
    );

    // toggle handshake
    logic        req;
    logic        ack;
    logic        req_at_core;
    logic        ack_at_ring;
    logic [7:0]  address;
    logic [31:0] write_data;
    logic        write;
    logic [31:0] core_read_data;
    logic        core_mapped;
    logic        core_open;
    logic        execute;
    logic        write_enable;
    logic [31:0] read_value;
    logic        read_mapped;

    // the toggle synchronizers have no reset either, so that a reset never fakes a
    // change. Each follows its toggle, which is cleared only after both sides block.
    nbfe_sync u_req_sync (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (req),
        .q     (req_at_core)
    );

    nbfe_sync u_ack_sync (
        .clk   (ring_clk),
        .rst_n (1'b1),
        .d     (ack),
        .q     (ack_at_ring)
    );

    nbfe_ring_frame u_frame (
        .clk             (ring_clk),
        .rst_n           (ring_rst_sync_n),
        .test_enable     (test_mode && scan_en),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .core_blocked    (!core_up_at_ring || !core_open_at_ring),
        .handshake_clear (!core_open_at_ring),
        .ack             (ack_at_ring),
        .core_read_data  (core_read_data),
        .core_mapped     (core_mapped),
        .req             (req),
        .address         (address),
        .write_data      (write_data),
        .write           (write)
    );

    assign core_open = core_rst_sync_n && ring_up_at_core && ring_open_at_core;

    nbfe_ring_access u_access (
        .clk             (core_clk),
        .test_enable     (test_mode && scan_en),
        .core_open       (core_open),
        .handshake_clear (!ring_open_at_core),
        .req             (req_at_core),
        .write           (write),
        .read_value      (read_value),
        .read_mapped     (read_mapped),
        .execute         (execute),
        .write_enable    (write_enable),
        .ack             (ack),
        .read_data       (core_read_data),
        .mapped          (core_mapped)
    );

    // register file
    nbfe_register_file #(
        .NUM_CHANNELS (NUM_CHANNELS)
    ) u_register_file (
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
        .test_enable     (test_mode && scan_en),
        .address         (address),
        .write_data      (write_data),
        .execute         (execute),
        .write_enable    (write_enable),
        .read_value      (read_value),
        .read_mapped     (read_mapped),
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

endmodule
