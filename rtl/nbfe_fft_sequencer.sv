module nbfe_fft_sequencer #(
    parameter int NUM_CHANNELS = 2,
    parameter int CHANNEL_BITS = 1
) (
    input  logic                        clk,
    input  logic                        free_clk,
    input  logic                        unit_enable,
    input  logic                        rst_n,
    input  logic                        test_mode,
    input  logic                        scan_en,
    input  logic                        start,
    input  logic [CHANNEL_BITS-1:0]     start_channel,
    input  logic                        start_half,
    input  logic                        start_grid,
    output logic                        busy,
    output logic                        finish,
    output logic [CHANNEL_BITS-1:0]     job_channel,
    output logic                        job_half,
    output logic                        parity,
    output logic [2*NUM_CHANNELS-1:0]   rd_valid,
    output logic [8:0]                  rd_addr,
    output logic [CHANNEL_BITS:0]       read_macro,
    output logic [6:0]                  twiddle,
    output logic                        push,
    output logic [2*NUM_CHANNELS-1:0]   push_macro,
    output logic [8:0]                  push_addr,
    input  logic                        refused,
    input  logic                        queue_empty
);

    localparam int MACROS = 2 * NUM_CHANNELS;

    logic       job_grid;
    logic       issuing;
    logic       antenna;
    logic [2:0] position;
    logic [6:0] index;
    logic [1:0] skips;
    logic       issue;
    logic       skip;
    logic       last_index;
    logic       index_step;
    logic       stage_end;
    logic [7:0] first_addr;
    logic       tag_clk;
    logic       index_clk;
    logic       job_clk;

    // butterfly tags: valid, antenna, first address, stage bit position
    logic [3:0]      tag_valid;
    logic [3:0]      tag_antenna;
    logic [3:0][7:0] tag_addr;
    logic [3:0][2:0] tag_position;

    // the last two tags carry the second address
    logic [1:0]      late_valid;
    logic [1:0]      late_antenna;
    logic [1:0][7:0] late_addr;

    function automatic logic [7:0] low_mask(input logic [2:0] bit_position);
        return (8'h1 << bit_position) - 8'h1;
    endfunction

    function automatic logic [MACROS-1:0] macro_select(input logic [CHANNEL_BITS-1:0] channel,
                                                       input logic antenna_bit);
        return MACROS'(1) << {channel, antenna_bit};
    endfunction

    // the first address has a zero inserted into the index at the stage's bit position
    assign first_addr = (({1'b0, index} & ~low_mask(position)) << 1) | ({1'b0, index} & low_mask(position));
    assign last_index = index == (job_grid ? 7'd127 : 7'd63);

    // a refused write costs one butterfly slot, which frees a write cycle later
    assign skip  = busy & issuing & parity & (skips != 2'd0);
    assign issue = busy & issuing & parity & (skips == 2'd0);

    // butterfly index, then stage, then antenna
    assign index_step = busy & ~parity & tag_valid[0];
    assign stage_end  = index_step & last_index;

    // bank gates on the free-running clock, each also closed with the engine's gate
    nbfe_clock_gate u_tag_gate (
        .clk         (free_clk),
        .enable      (unit_enable & busy & parity),
        .test_enable (test_mode & scan_en),
        .gated_clk   (tag_clk)
    );

    nbfe_clock_gate u_index_gate (
        .clk         (free_clk),
        .enable      (unit_enable & (start | index_step)),
        .test_enable (test_mode & scan_en),
        .gated_clk   (index_clk)
    );

    nbfe_clock_gate u_job_gate (
        .clk         (free_clk),
        .enable      (unit_enable & (start | stage_end)),
        .test_enable (test_mode & scan_en),
        .gated_clk   (job_clk)
    );

    // job state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy   <= 1'b0;
            parity <= 1'b0;
            skips  <= 2'd0;
        end else if (start) begin
            busy   <= 1'b1;
            parity <= 1'b1;
            skips  <= 2'd0;
        end else if (busy) begin
            parity <= ~parity;
            if (finish) begin
                busy <= 1'b0;
            end

            if (refused && !skip && skips != 2'd3) begin
                skips <= skips + 2'd1;
            end else if (skip && !refused) begin
                skips <= skips - 2'd1;
            end
        end
    end

    always_ff @(posedge index_clk or negedge rst_n) begin
        if (!rst_n) begin
            index <= 7'd0;
        end else if (start || last_index) begin
            index <= 7'd0;
        end else begin
            index <= index + 7'd1;
        end
    end

    // loads at a job start and at the end of every stage
    always_ff @(posedge job_clk or negedge rst_n) begin
        if (!rst_n) begin
            issuing     <= 1'b0;
            job_channel <= '0;
            job_half    <= 1'b0;
            job_grid    <= 1'b0;
            antenna     <= 1'b0;
            position    <= 3'd0;
        end else if (start) begin
            issuing     <= 1'b1;
            job_channel <= start_channel;
            job_half    <= start_half;
            job_grid    <= start_grid;
            antenna     <= 1'b0;
            position    <= start_grid ? 3'd7 : 3'd6;
        end else if (position == 3'd0) begin
            position <= job_grid ? 3'd7 : 3'd6;
            antenna  <= 1'b1;
            issuing  <= ~antenna;
        end else begin
            position <= position - 3'd1;
        end
    end

    // reads: the first address in an even cycle, the second in the odd cycle after
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_addr <= 9'h0;
        end else if (busy && parity) begin
            rd_addr <= {job_half, first_addr};
        end else if (busy) begin
            rd_addr <= {job_half, tag_addr[0] | (8'h1 << tag_position[0])};
        end
    end

    // tags move on at the end of every odd cycle
    always_ff @(posedge tag_clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_valid   <= '0;
            tag_valid  <= '0;
            late_valid <= '0;
        end else begin
            rd_valid   <= issue ? macro_select(job_channel, antenna) : '0;
            tag_valid  <= {tag_valid[2:0], issue};
            late_valid <= {late_valid[0], tag_valid[3]};
        end
    end

    always_ff @(posedge tag_clk) begin
        tag_antenna  <= {tag_antenna[2:0], antenna};
        tag_addr     <= {tag_addr[2:0], first_addr};
        tag_position <= {tag_position[2:0], position};
        late_antenna <= {late_antenna[0], tag_antenna[3]};
        late_addr    <= {late_addr[0], tag_addr[3] | (8'h1 << tag_position[3])};
    end

    // read data of the first address returns in an odd cycle, of the second in an even one
    assign read_macro = {job_channel, parity ? tag_antenna[1] : tag_antenna[2]};

    assign twiddle = 7'((tag_addr[2] & low_mask(tag_position[2])) << (3'd7 - tag_position[2]));

    // results enter the write queue, the first in an odd cycle and the second in an even one
    always_comb begin
        if (parity) begin
            push       = tag_valid[3];
            push_macro = macro_select(job_channel, tag_antenna[3]);
            push_addr  = {job_half, tag_addr[3]};
        end else begin
            push       = late_valid[1];
            push_macro = macro_select(job_channel, late_antenna[1]);
            push_addr  = {job_half, late_addr[1]};
        end
    end

    assign finish = busy & ~issuing & ~|tag_valid & ~|late_valid & queue_empty;

endmodule
