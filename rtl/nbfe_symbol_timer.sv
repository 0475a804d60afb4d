module nbfe_symbol_timer (
    input  logic        clk,
    input  logic        ungated_clk,
    input  logic        unit_enable,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        rst_n,
    input  logic        start,
    input  logic        enabled,
    input  logic        grid,
    input  logic        beat_valid,
    input  logic        beat_sf,
    input  logic [14:0] beat_count,
    output logic        beat,
    output logic        useful_start,
    output logic        cic_last,
    output logic        cic_odd,
    output logic        slot_tag,
    output logic        slot_start,
    output logic        guard
);

    localparam logic [8:0] FIRST_USEFUL_15K  = 9'd9;
    localparam logic [8:0] FIRST_USEFUL_3K75 = 9'd7;
    localparam logic [8:0] SYMBOL_15K        = 9'd136;
    localparam logic [8:0] SYMBOL_3K75       = 9'd263;

    // decimation blocks lag the symbol grid by these offsets, which centre every
    // output half a beat ahead of a symbol sample instant
    localparam logic [4:0] BLOCK_OFFSET_15K  = 5'd7;
    localparam logic [4:0] BLOCK_OFFSET_3K75 = 5'd15;

    // beat_count of the beat ahead of the first guard beat and of the last guard
    // beat, both in the second subframe of a 3.75 kHz slot
    localparam logic [14:0] GUARD_AHEAD = 15'd28415;
    localparam logic [14:0] GUARD_LAST  = 15'd30719;

    logic       synced;
    logic       mid_slot;
    logic       slot_seen;
    logic       first_block;
    logic [8:0] countdown;
    logic [2:0] symbol;
    logic       slot_first;
    logic       step_first;
    logic [4:0] position;
    logic       block_first;
    logic       guard_next;
    logic       step_clk;

    assign beat = beat_valid & enabled;

    // slot boundaries and the symbol grid of R beats from the slot start
    assign slot_first = grid ? beat & beat_sf & ~mid_slot : beat & (beat_sf | (beat_count == 15'd15360));
    assign step_first = grid ? beat_count[4:0] == 5'd0 : beat_count[3:0] == 4'd0;

    // decimation blocks
    assign position    = beat_count[4:0] - (grid ? BLOCK_OFFSET_3K75 : BLOCK_OFFSET_15K);
    assign block_first = grid ? position == 5'd0 : position[3:0] == 4'd0;
    assign cic_last    = grid ? position[3:0] == 4'd15 : position[2:0] == 3'd7;
    assign cic_odd     = grid ? position[4] : position[3];

    assign useful_start = beat & step_first & ~slot_first & synced & (symbol != 3'd7) & (countdown == 9'd0);
    assign slot_tag     = first_block;

    // the guard flag is registered one beat ahead so that the compare stays out of
    // the symbol accumulator's path, which relies on beat_count advancing by one a beat
    assign guard_next = grid & synced & ~mid_slot & (beat_count >= GUARD_AHEAD) & (beat_count != GUARD_LAST);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            synced      <= 1'b0;
            mid_slot    <= 1'b0;
            slot_seen   <= 1'b0;
            first_block <= 1'b0;
            slot_start  <= 1'b0;
            guard       <= 1'b0;
        end else begin
            slot_start <= slot_first;

            // guard period of a 3.75 kHz slot
            if (start) begin
                guard <= 1'b0;
            end else if (beat) begin
                guard <= guard_next;
            end

            if (start) begin
                synced   <= 1'b0;
                mid_slot <= 1'b0;
            end else if (beat & beat_sf & grid) begin
                mid_slot <= ~mid_slot;
            end

            if (slot_first) begin
                synced <= 1'b1;
            end

            // tag for the first decimation block that starts after the slot start
            if (start) begin
                slot_seen   <= 1'b0;
                first_block <= 1'b0;
            end else if (slot_first) begin
                slot_seen <= 1'b1;
            end else if (beat & block_first) begin
                first_block <= slot_seen;
                slot_seen   <= 1'b0;
            end
        end
    end

    // symbol countdown in steps of R beats
    nbfe_clock_gate u_step_gate (
        .clk         (ungated_clk),
        .enable      (unit_enable & beat & step_first),
        .test_enable (test_mode & scan_en),
        .gated_clk   (step_clk)
    );

    always_ff @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            countdown <= '0;
            symbol    <= '0;
        end else if (slot_first) begin
            symbol    <= '0;
            countdown <= grid ? FIRST_USEFUL_3K75 : FIRST_USEFUL_15K;
        end else if (useful_start) begin
            symbol    <= symbol + 3'd1;
            countdown <= grid ? SYMBOL_3K75 : SYMBOL_15K;
        end else if (countdown != 9'd0) begin
            countdown <= countdown - 9'd1;
        end
    end

endmodule
