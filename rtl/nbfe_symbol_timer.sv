module nbfe_symbol_timer (
    input  logic        clk,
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
    output logic        slot_start
);

    localparam logic [8:0] FIRST_USEFUL_15K  = 9'd9;
    localparam logic [8:0] FIRST_USEFUL_3K75 = 9'd7;
    localparam logic [8:0] SYMBOL_15K        = 9'd136;
    localparam logic [8:0] SYMBOL_3K75       = 9'd263;

    logic       synced;
    logic       mid_slot;
    logic       first_block;
    logic [8:0] countdown;
    logic [2:0] symbol;
    logic       slot_first;
    logic       block_first;

    assign beat = beat_valid & enabled;

    // slot and decimation block boundaries
    assign slot_first  = grid ? beat & beat_sf & ~mid_slot : beat & (beat_sf | (beat_count == 15'd15360));
    assign block_first = grid ? beat_count[4:0] == 5'd0 : beat_count[3:0] == 4'd0;
    assign cic_last    = grid ? beat_count[3:0] == 4'd15 : beat_count[2:0] == 3'd7;
    assign cic_odd     = grid ? beat_count[4] : beat_count[3];

    assign useful_start = beat & block_first & ~slot_first & synced & (symbol != 3'd7) & (countdown == 9'd0);
    assign slot_tag     = first_block;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            synced      <= 1'b0;
            mid_slot    <= 1'b0;
            first_block <= 1'b0;
            countdown   <= '0;
            symbol      <= '0;
            slot_start  <= 1'b0;
        end else begin
            slot_start <= slot_first;

            if (start) begin
                synced   <= 1'b0;
                mid_slot <= 1'b0;
            end else if (beat & beat_sf & grid) begin
                mid_slot <= ~mid_slot;
            end

            if (slot_first) begin
                synced <= 1'b1;
            end

            // symbol countdown in decimation blocks
            if (beat & block_first) begin
                first_block <= slot_first;
                if (slot_first) begin
                    symbol    <= '0;
                    countdown <= grid ? FIRST_USEFUL_3K75 : FIRST_USEFUL_15K;
                end else if (useful_start) begin
                    symbol    <= symbol + 3'd1;
                    countdown <= grid ? SYMBOL_3K75 : SYMBOL_15K;
                end else if (countdown != 9'd0) begin
                    countdown <= countdown - 9'd1;
                end
            end
        end
    end

endmodule
