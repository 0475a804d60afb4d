module nbfe_ctrl #(
    parameter int NUM_CHANNELS = 2,
    parameter int HEADERS      = 8
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          test_mode,
    input  logic                          scan_en,

    input  logic                          grant_valid,
    input  logic [31:0]                   grant_data,
    output logic                          grant_ready,

    input  logic [NUM_CHANNELS-1:0]       chan_enabled,

    output logic [NUM_CHANNELS-1:0]       set_valid,
    input  logic [NUM_CHANNELS-1:0]       set_ready,
    output logic [NUM_CHANNELS-1:0][7:0]  set_first_bin,
    output logic [NUM_CHANNELS-1:0][6:0]  set_tones_m1,
    output logic [NUM_CHANNELS-1:0][3:0]  set_slots_m1,
    output logic [NUM_CHANNELS-1:0][8:0]  set_block_m1,
    output logic [NUM_CHANNELS-1:0][7:0]  set_tag,

    output logic                          refused_valid,
    input  logic                          refused_ready,
    output logic [63:0]                   refused_header,
    output logic                          grant_refused,
    input  logic                          set_header_taken
);

    localparam int DEPTH      = 4;
    localparam int WORDS      = 2 * DEPTH;
    localparam int MAX_TONES  = 72;
    localparam int MAX_RES    = 512;

    typedef enum logic [2:0] {
        HEAD_IDLE,
        HEAD_PRODUCT,
        HEAD_COUNT,
        HEAD_OFFER,
        HEAD_REFUSE
    } head_state_t;

    logic test_enable;

    assign test_enable = test_mode && scan_en;

    // pin registers
    logic        pin_valid;
    logic        pin_ready;
    // bit 23 is reserved in both words
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] pin_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        word_taken;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_valid <= 1'b0;
            pin_ready <= 1'b0;
        end else begin
            pin_valid <= grant_valid;
            pin_ready <= grant_ready;
        end
    end

    always_ff @(posedge clk) begin
        pin_data <= grant_data;
    end

    assign word_taken = pin_valid && pin_ready;

    // grant queue
    logic [DEPTH-1:0][1:0] queue_channel;
    logic [DEPTH-1:0][7:0] queue_first_bin;
    logic [DEPTH-1:0][6:0] queue_tones_m1;
    logic [DEPTH-1:0][3:0] queue_slots_m1;
    logic [DEPTH-1:0][7:0] queue_tag;
    logic [DEPTH-1:0][8:0] queue_block_m1;
    logic [1:0]            tail;
    logic [1:0]            head;
    logic                  second_word;
    logic [2:0]            grants;
    logic [3:0]            words;
    logic [3:0]            words_next;
    logic                  pop;
    logic [4:0]            held;
    logic [4:0]            held_next;
    logic                  header_taken;

    // each entry takes its first word and its block word under a gate of its own
    logic [DEPTH-1:0] queue_load;
    logic [DEPTH-1:0] block_load;
    logic [DEPTH-1:0] queue_clk;
    logic [DEPTH-1:0] block_clk;

    for (genvar t = 0; t < DEPTH; t++) begin : g_entry
        assign queue_load[t] = word_taken && !second_word && tail == 2'(t);
        assign block_load[t] = word_taken && second_word && tail == 2'(t);

        nbfe_clock_gate u_queue_gate (
            .clk         (clk),
            .enable      (queue_load[t]),
            .test_enable (test_enable),
            .gated_clk   (queue_clk[t])
        );

        nbfe_clock_gate u_block_gate (
            .clk         (clk),
            .enable      (block_load[t]),
            .test_enable (test_enable),
            .gated_clk   (block_clk[t])
        );

        always_ff @(posedge queue_clk[t]) begin
            queue_channel[t]   <= pin_data[1:0];
            queue_first_bin[t] <= pin_data[11:4];
            queue_tones_m1[t]  <= pin_data[18:12];
            queue_slots_m1[t]  <= pin_data[22:19];
            queue_tag[t]       <= pin_data[31:24];
        end

        always_ff @(posedge block_clk[t]) begin
            queue_block_m1[t] <= pin_data[8:0];
        end
    end

    always_comb begin
        words_next = words;
        if (word_taken) begin
            words_next = words_next + 4'd1;
        end
        if (pop) begin
            words_next = words_next - 4'd2;
        end
    end

    // grants that have left the queue and whose header has not been sent
    assign header_taken = (refused_valid && refused_ready) || set_header_taken;
    assign held_next    = held + 5'(pop) - 5'(header_taken);

    // Ready leaves room for a word taken in this cycle and one in the next. The
    // block holds at most HEADERS grants from word 0 until the header has been
    // sent, so every header queue has room whatever the demodulator stream does.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail        <= '0;
            head        <= '0;
            second_word <= 1'b0;
            grants      <= '0;
            words       <= '0;
            held        <= '0;
            grant_ready <= 1'b0;
        end else begin
            if (word_taken) begin
                second_word <= !second_word;
                if (second_word) begin
                    tail <= tail + 2'd1;
                end
            end
            if (pop) begin
                head <= head + 2'd1;
            end
            grants      <= grants + 3'(word_taken && second_word) - 3'(pop);
            words       <= words_next;
            held        <= held_next;
            grant_ready <= ({1'b0, words_next} + 5'(grant_ready) + 5'd1) <= 5'(WORDS)
                        && ({2'b0, words_next} + 6'(grant_ready) + 6'd1 + {held_next, 1'b0}) <= 6'(2 * HEADERS);
        end
    end

    // head decode, RE count and refusal
    head_state_t head_state;
    logic [1:0]  head_channel;
    logic [7:0]  head_first_bin;
    logic [6:0]  head_tones_m1;
    logic [3:0]  head_slots_m1;
    logic [8:0]  head_block_m1;
    logic [7:0]  head_tag;
    logic [7:0]  head_tones;
    logic [4:0]  head_slots;
    logic [11:0] head_product;
    logic [13:0] head_res;
    logic        head_oversize;
    logic        head_out_of_range;
    logic        head_enabled;
    logic        head_refuse;
    logic        head_taken;
    logic [12:0] header_count;

    // The head copies the queue entry at head in every idle cycle. It is loaded only
    // while head_stale is set, which a queue write or a pop sets and an idle load
    // clears, so it holds exactly the value that a copy in every idle cycle would give.
    // In reset it loads in every cycle, as it did with the copy.
    logic head_stale;
    logic head_clk;
    logic product_clk;
    logic count_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_stale <= 1'b1;
        end else begin
            head_stale <= word_taken || pop || (head_stale && head_state != HEAD_IDLE);
        end
    end

    nbfe_clock_gate u_head_gate (
        .clk         (clk),
        .enable      ((head_state == HEAD_IDLE && head_stale) || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (head_clk)
    );

    nbfe_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (head_state == HEAD_PRODUCT),
        .test_enable (test_enable),
        .gated_clk   (product_clk)
    );

    nbfe_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (head_state == HEAD_COUNT),
        .test_enable (test_enable),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge head_clk) begin
        head_channel   <= queue_channel[head];
        head_first_bin <= queue_first_bin[head];
        head_tones_m1  <= queue_tones_m1[head];
        head_slots_m1  <= queue_slots_m1[head];
        head_block_m1  <= queue_block_m1[head];
        head_tag       <= queue_tag[head];
        head_tones     <= {1'b0, queue_tones_m1[head]} + 8'd1;
        head_slots     <= {1'b0, queue_slots_m1[head]} + 5'd1;
    end

    always_ff @(posedge product_clk) begin
        head_product <= head_tones * 12'(head_slots);
    end

    always_ff @(posedge count_clk) begin
        head_res          <= {head_product, 2'b00} + {1'b0, head_product, 1'b0};
        head_oversize     <= head_tones > 8'(MAX_TONES);
        head_out_of_range <= 32'(head_channel) >= NUM_CHANNELS;
    end

    always_comb begin
        head_enabled = 1'b0;
        for (int c = 0; c < NUM_CHANNELS; c++) begin
            if (32'(head_channel) == c) begin
                head_enabled = chan_enabled[c];
            end
        end
    end

    assign head_refuse  = head_oversize || head_out_of_range || !head_enabled || head_res > 14'(MAX_RES);
    assign head_taken   = |(set_valid & set_ready);
    assign header_count = head_res > 14'h1fff ? 13'h1fff : head_res[12:0];

    // dispatch
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_state    <= HEAD_IDLE;
            set_valid     <= '0;
            grant_refused <= 1'b0;
            pop           <= 1'b0;
        end else begin
            grant_refused <= 1'b0;
            pop           <= 1'b0;
            case (head_state)
                HEAD_IDLE: begin
                    if (grants != '0 && !pop) begin
                        head_state <= HEAD_PRODUCT;
                    end
                end
                HEAD_PRODUCT: begin
                    head_state <= HEAD_COUNT;
                end
                HEAD_COUNT: begin
                    head_state <= HEAD_OFFER;
                end
                HEAD_OFFER: begin
                    if (head_taken) begin
                        set_valid  <= '0;
                        pop        <= 1'b1;
                        head_state <= HEAD_IDLE;
                    end else if (head_refuse) begin
                        set_valid  <= '0;
                        head_state <= HEAD_REFUSE;
                    end else begin
                        for (int c = 0; c < NUM_CHANNELS; c++) begin
                            set_valid[c] <= 32'(head_channel) == c;
                        end
                    end
                end
                HEAD_REFUSE: begin
                    grant_refused <= 1'b1;
                    pop           <= 1'b1;
                    head_state    <= HEAD_IDLE;
                end
                default: begin
                    head_state <= HEAD_IDLE;
                end
            endcase
        end
    end

    // refused headers, queued as each refusal leaves the head
    logic [22:0] refused_entry;

    nbfe_header_queue #(
        .DEPTH (HEADERS),
        .WIDTH (23)
    ) u_refused_queue (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .push        (head_state == HEAD_REFUSE),
        .push_data   ({head_tag, head_channel, header_count}),
        .full        (),
        .valid       (refused_valid),
        .pop         (refused_valid && refused_ready),
        .data        (refused_entry)
    );

    assign refused_header = {32'h0, refused_entry[22:15], 4'h0, refused_entry[14:13], 2'd2, 3'h0, refused_entry[12:0]};

    // fields go to every channel, qualified by its own set_valid
    for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_set_fields
        assign set_first_bin[c] = head_first_bin;
        assign set_tones_m1[c]  = head_tones_m1;
        assign set_slots_m1[c]  = head_slots_m1;
        assign set_block_m1[c]  = head_block_m1;
        assign set_tag[c]       = head_tag;
    end

endmodule
