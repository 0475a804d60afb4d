module nbfe_set_sequencer #(
    parameter logic [1:0] CHANNEL = 2'd0,
    parameter int         HEADERS = 8
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_enable,
    input  logic              enabled,
    input  logic              grid,
    input  logic              set_valid,
    output logic              set_ready,
    input  logic [7:0]        set_first_bin,
    input  logic [6:0]        set_tones_m1,
    input  logic [3:0]        set_slots_m1,
    input  logic [8:0]        set_block_m1,
    input  logic [7:0]        set_tag,
    input  logic              slot_start,
    input  logic              sym_done,
    input  logic              sym_half,
    input  logic [2:0]        sym_index,
    input  logic [15:0]       sym_theta,
    input  logic              xf_done,
    input  logic              xf_half,
    output logic              job_request,
    output logic [1:0]        job_op,
    output logic              job_half,
    output logic              job_grid,
    output logic [7:0]        job_first_bin,
    output logic [6:0]        job_tones_m1,
    output logic [8:0]        job_entry,
    output logic [15:0]       job_theta,
    output logic signed [4:0] job_distance,
    output logic              job_first,
    input  logic              job_grant,
    input  logic              job_finished,
    output logic              hdr_valid,
    input  logic              hdr_ready,
    output logic [63:0]       hdr_data,
    input  logic              drain_done,
    output logic              set_complete,
    output logic              set_dropped
);

    localparam logic [1:0] OP_STORE   = 2'd0;
    localparam logic [1:0] OP_ADD     = 2'd1;
    localparam logic [1:0] OP_DMRS    = 2'd2;
    localparam logic [1:0] OP_REWRITE = 2'd3;

    typedef enum logic [2:0] {
        REC_FREE,
        REC_ARMED,
        REC_WAIT,
        REC_RUN,
        REC_FINISH,
        REC_DONE
    } record_state_t;

    // rewrites that follow a symbol of the first transmission
    typedef enum logic [2:0] {
        FOLLOW_NONE,
        FOLLOW_FIRST_PAIR,
        FOLLOW_DMRS,
        FOLLOW_END_SINGLE,
        FOLLOW_END_MULTI
    } follow_t;

    // two set records, the older one leaves first
    record_state_t    record_state [2];
    logic [1:0][7:0]  record_first_bin;
    logic [1:0][6:0]  record_tones_m1;
    logic [1:0][3:0]  record_slots_m1;
    logic [1:0][8:0]  record_block_m1;
    logic [1:0][7:0]  record_tag;
    logic [1:0]       record_grid;
    logic [1:0]       record_overrun;
    logic [1:0][12:0] record_count;
    logic [1:0][4:0]  record_sizing;
    logic             older;

    logic [1:0] is_free;
    logic [1:0] is_armed;
    logic [1:0] is_waiting;
    logic [1:0] is_running;
    logic [1:0] is_active;

    always_comb begin
        for (int r = 0; r < 2; r++) begin
            is_free[r]    = record_state[r] == REC_FREE;
            is_armed[r]   = record_state[r] == REC_ARMED;
            is_waiting[r] = record_state[r] == REC_WAIT;
            is_running[r] = record_state[r] == REC_RUN;
            is_active[r]  = record_state[r] == REC_ARMED || record_state[r] == REC_WAIT
                         || record_state[r] == REC_RUN || record_state[r] == REC_FINISH;
        end
    end

    // symbol position of the running set
    logic [8:0] position_trans;
    logic [3:0] position_slot;
    logic [8:0] position_entry;
    logic [8:0] position_base;

    logic run_index;
    logic wait_index;
    logic in_last_slot;

    assign run_index    = is_running[1];
    assign wait_index   = is_waiting[1];
    assign in_last_slot = position_slot == record_slots_m1[run_index]
                       && position_trans == record_block_m1[run_index];

    // take a set
    logic take;
    logic take_index;
    logic retire;

    assign set_ready  = is_free != '0 && is_armed == '0 && is_waiting == '0
                     && (is_running == '0 || in_last_slot);
    assign take       = set_valid && set_ready;
    assign take_index = is_free[older] ? older : !older;

    // symbol owner
    logic owner_valid;
    logic owner;
    logic owner_first;

    assign owner_valid = sym_done && enabled
                      && (is_running != '0 || (is_waiting != '0 && sym_index == 3'd0));
    assign owner       = (is_running != '0) ? run_index : wait_index;
    assign owner_first = is_running == '0;

    // task of the latest symbol
    logic        task_valid;
    logic        task_done;
    logic        task_issued;
    logic        task_owner;
    logic        task_first_symbol;
    logic        task_last;
    logic        task_half;
    logic [15:0] task_theta;
    logic [1:0]  task_op;
    logic [8:0]  task_entry;
    logic [4:0]  task_distance;
    logic        task_first;
    follow_t     task_follow;
    logic [8:0]  task_base;

    // rewrite batch
    logic       batch_active;
    logic       batch_owner;
    logic       batch_last;
    logic [8:0] batch_entry;
    logic [4:0] batch_distance;
    logic [2:0] batch_symbol;
    logic [3:0] batch_count;
    logic       batch_first;

    // job engine
    logic engine_busy;
    logic engine_batch;
    logic engine_orphan;
    logic job_owner;
    logic finish_primary;
    logic finish_batch;

    assign finish_primary = job_finished && !engine_orphan && !engine_batch;
    assign finish_batch   = job_finished && !engine_orphan && engine_batch;

    // transform state per capture half
    logic [1:0] transformed;
    logic       drain_owed;

    // symbol decode
    logic [2:0]  dmrs_symbol;
    logic [7:0]  owner_tones;
    logic [8:0]  current_trans;
    logic [3:0]  current_slot;
    logic [8:0]  current_entry;
    logic [8:0]  current_base;
    logic        symbol_dmrs;
    logic        symbol_slot_end;
    logic        symbol_last_slot;
    logic        symbol_first_trans;
    logic        symbol_last;
    logic [4:0]  symbol_distance;
    follow_t     symbol_follow;

    assign dmrs_symbol        = record_grid[owner] ? 3'd4 : 3'd3;
    assign owner_tones        = {1'b0, record_tones_m1[owner]} + 8'd1;
    assign current_trans      = owner_first ? 9'd0 : position_trans;
    assign current_slot       = owner_first ? 4'd0 : position_slot;
    assign current_entry      = owner_first ? 9'd0 : position_entry;
    assign current_base       = owner_first ? 9'd0 : position_base;
    assign symbol_dmrs        = sym_index == dmrs_symbol;
    assign symbol_slot_end    = sym_index == 3'd6;
    assign symbol_last_slot   = current_slot == record_slots_m1[owner];
    assign symbol_first_trans = current_trans == 9'd0;
    assign symbol_last        = symbol_slot_end && symbol_last_slot
                             && current_trans == record_block_m1[owner];

    // symbols since the latest DMRS, for later transmissions
    always_comb begin
        if (symbol_dmrs || symbol_first_trans) begin
            symbol_distance = 5'd0;
        end else if (sym_index < dmrs_symbol) begin
            symbol_distance = 5'({2'b0, sym_index} + 5'd7 - {2'b0, dmrs_symbol});
        end else begin
            symbol_distance = 5'({2'b0, sym_index} - {2'b0, dmrs_symbol});
        end
    end

    always_comb begin
        symbol_follow = FOLLOW_NONE;
        if (symbol_first_trans) begin
            if (symbol_dmrs && current_slot == 4'd1) begin
                symbol_follow = FOLLOW_FIRST_PAIR;
            end else if (symbol_dmrs && current_slot > 4'd1) begin
                symbol_follow = FOLLOW_DMRS;
            end else if (symbol_slot_end && symbol_last_slot) begin
                symbol_follow = (record_slots_m1[owner] == 4'd0) ? FOLLOW_END_SINGLE : FOLLOW_END_MULTI;
            end
        end
    end

    // overrun when the latest symbol is unfinished at the next sym_done
    logic overrun;
    logic accept_symbol;

    assign overrun        = sym_done && task_valid && !task_done && !finish_primary;
    assign accept_symbol  = owner_valid && !(overrun && task_owner == owner);

    // job engine requests
    logic        batch_wants;
    logic        task_wants;

    assign batch_wants  = batch_active && batch_count != 4'd0 && !engine_busy;
    assign task_wants   = task_valid && !task_issued && !engine_busy && !batch_active
                       && transformed[task_half] && !(task_first_symbol && drain_owed);
    assign job_request  = batch_wants || task_wants;

    always_comb begin
        if (batch_wants) begin
            job_op        = OP_REWRITE;
            job_half      = 1'b0;
            job_grid      = record_grid[batch_owner];
            job_first_bin = record_first_bin[batch_owner];
            job_tones_m1  = record_tones_m1[batch_owner];
            job_entry     = batch_entry;
            job_theta     = 16'd0;
            job_distance  = batch_distance;
            job_first     = batch_first;
        end else begin
            job_op        = task_op;
            job_half      = task_half;
            job_grid      = record_grid[task_owner];
            job_first_bin = record_first_bin[task_owner];
            job_tones_m1  = record_tones_m1[task_owner];
            job_entry     = task_entry;
            job_theta     = task_theta;
            job_distance  = task_distance;
            job_first     = task_first;
        end
    end

    // batch shape by follow kind
    logic [2:0] task_dmrs_symbol;
    logic [3:0] follow_count;
    logic [4:0] follow_distance;
    logic [2:0] follow_symbol;
    logic       follow_first;

    assign task_dmrs_symbol = record_grid[task_owner] ? 3'd4 : 3'd3;

    always_comb begin
        follow_count    = 4'd6;
        follow_distance = -5'sd6;
        follow_symbol   = task_dmrs_symbol;
        follow_first    = 1'b0;
        case (task_follow)
            FOLLOW_FIRST_PAIR: begin
                follow_count    = 4'd6 + {1'b0, task_dmrs_symbol};
                follow_distance = 5'd0 - 5'd7 - {2'b0, task_dmrs_symbol};
                follow_symbol   = 3'd0;
            end
            FOLLOW_END_SINGLE: begin
                follow_distance = 5'd0 - {2'b0, task_dmrs_symbol};
                follow_symbol   = 3'd0;
                follow_first    = 1'b1;
            end
            FOLLOW_END_MULTI: begin
                follow_count    = 4'd6 - {1'b0, task_dmrs_symbol};
                follow_distance = 5'd1;
            end
            default: begin
            end
        endcase
    end

    // batch step, two symbols across the DMRS
    logic [2:0] batch_dmrs_symbol;
    logic [7:0] batch_tones;

    assign batch_dmrs_symbol = record_grid[batch_owner] ? 3'd4 : 3'd3;
    assign batch_tones       = {1'b0, record_tones_m1[batch_owner]} + 8'd1;

    // drops
    logic [1:0] drop;
    logic [1:0] complete;
    logic       load_batch;
    logic       grant_batch;
    logic       grant_owner;

    assign grant_batch = batch_wants;
    assign grant_owner = batch_wants ? batch_owner : task_owner;

    always_comb begin
        complete = '0;
        if (finish_primary && task_follow == FOLLOW_NONE && task_last) begin
            complete[task_owner] = 1'b1;
        end
        if (finish_batch && batch_count == 4'd0 && batch_last) begin
            complete[batch_owner] = 1'b1;
        end
    end

    always_comb begin
        drop = '0;
        for (int r = 0; r < 2; r++) begin
            if (is_active[r] && !enabled) begin
                drop[r] = 1'b1;
            end
        end
        if (overrun) begin
            drop[task_owner] = 1'b1;
        end
        drop = drop & ~complete;
    end

    assign load_batch = finish_primary && task_follow != FOLLOW_NONE && !drop[task_owner];

    // record updates
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_state[0] <= REC_FREE;
            record_state[1] <= REC_FREE;
            record_overrun  <= '0;
            older           <= 1'b0;
        end else begin
            for (int r = 0; r < 2; r++) begin
                if (is_armed[r] && slot_start) begin
                    record_state[r] <= REC_WAIT;
                end
            end

            if (accept_symbol) begin
                record_state[owner] <= symbol_last ? REC_FINISH : REC_RUN;
            end

            for (int r = 0; r < 2; r++) begin
                if (complete[r]) begin
                    record_state[r]   <= REC_DONE;
                    record_overrun[r] <= 1'b0;
                end
                if (drop[r]) begin
                    record_state[r]   <= REC_DONE;
                    record_overrun[r] <= 1'b1;
                end
            end

            if (retire) begin
                record_state[older] <= REC_FREE;
                older               <= !older;
            end

            if (take) begin
                record_state[take_index] <= REC_ARMED;
            end
        end
    end

    // record fields and sizing, gated per record
    logic [1:0] take_record;
    logic [1:0] sizing_load;
    logic [1:0] record_clk;
    logic [1:0] sizing_clk;

    for (genvar r = 0; r < 2; r++) begin : g_record
        assign take_record[r] = take && take_index == 1'(r);
        assign sizing_load[r] = take_record[r] || record_sizing[r] != 5'd0 || !rst_n;

        nbfe_clock_gate u_record_gate (
            .clk         (clk),
            .enable      (take_record[r]),
            .test_enable (test_enable),
            .gated_clk   (record_clk[r])
        );

        nbfe_clock_gate u_sizing_gate (
            .clk         (clk),
            .enable      (sizing_load[r]),
            .test_enable (test_enable),
            .gated_clk   (sizing_clk[r])
        );

        always_ff @(posedge record_clk[r]) begin
            record_first_bin[r] <= set_first_bin;
            record_tones_m1[r]  <= set_tones_m1;
            record_slots_m1[r]  <= set_slots_m1;
            record_block_m1[r]  <= set_block_m1;
            record_tag[r]       <= set_tag;
            record_grid[r]      <= grid;
        end

        // RE count, one slot per cycle after the take
        always_ff @(posedge sizing_clk[r] or negedge rst_n) begin
            if (!rst_n) begin
                record_count[r]  <= '0;
                record_sizing[r] <= '0;
            end else if (take_record[r]) begin
                record_count[r]  <= '0;
                record_sizing[r] <= {1'b0, set_slots_m1} + 5'd1;
            end else begin
                record_sizing[r] <= record_sizing[r] - 5'd1;
                record_count[r]  <= record_count[r] + 13'({record_tones_m1[r], 2'b0})
                                  + 13'({record_tones_m1[r], 1'b0}) + 13'd6;
            end
        end
    end

    // Symbol bank, the task and the position of the running set. Gates of banks with
    // an asynchronous reset also open in reset, so that the reset value loads in
    // two-state simulation where reset has no edge.
    logic symbol_clk;

    nbfe_clock_gate u_symbol_gate (
        .clk         (clk),
        .enable      (accept_symbol || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (symbol_clk)
    );

    always_ff @(posedge symbol_clk or negedge rst_n) begin
        if (!rst_n) begin
            position_trans <= '0;
            position_slot  <= '0;
            position_entry <= '0;
            position_base  <= '0;
        end else begin
            position_trans <= current_trans;
            position_slot  <= current_slot;
            position_entry <= current_entry;
            position_base  <= current_base;
            if (!symbol_dmrs) begin
                position_entry <= current_entry + 9'(owner_tones);
            end
            if (symbol_dmrs && symbol_first_trans && current_slot != 4'd0) begin
                position_base <= current_entry;
            end
            if (symbol_slot_end) begin
                if (symbol_last_slot) begin
                    position_slot  <= '0;
                    position_trans <= current_trans + 9'd1;
                    position_entry <= '0;
                end else begin
                    position_slot <= current_slot + 4'd1;
                end
            end
        end
    end

    // task, batch and engine
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            task_valid    <= 1'b0;
            task_done     <= 1'b0;
            task_issued   <= 1'b0;
            batch_active  <= 1'b0;
            batch_owner   <= 1'b0;
            batch_last    <= 1'b0;
            batch_first   <= 1'b0;
            engine_busy   <= 1'b0;
            engine_batch  <= 1'b0;
            engine_orphan <= 1'b0;
            job_owner     <= 1'b0;
        end else begin
            // engine
            if (job_grant) begin
                engine_busy  <= 1'b1;
                engine_batch <= grant_batch;
                job_owner    <= grant_owner;
                if (!grant_batch) begin
                    task_issued <= 1'b1;
                end
            end

            if (job_finished) begin
                engine_busy   <= 1'b0;
                engine_orphan <= 1'b0;
            end
            if (finish_primary) begin
                task_done <= 1'b1;
            end
            if (load_batch) begin
                batch_active <= 1'b1;
                batch_owner  <= task_owner;
                batch_last   <= task_last;
                batch_first  <= follow_first;
            end
            if (finish_batch && batch_count == 4'd0) begin
                batch_active <= 1'b0;
            end

            // new symbol
            if (accept_symbol) begin
                task_valid  <= 1'b1;
                task_done   <= 1'b0;
                task_issued <= 1'b0;
            end else if (drop[task_owner]) begin
                task_valid <= 1'b0;
            end

            // a dropped set's job still runs to job_done, which is then ignored
            if (drop[batch_owner] && !load_batch) begin
                batch_active <= 1'b0;
            end
            if (drop[job_owner] && engine_busy && !job_finished) begin
                engine_orphan <= 1'b1;
            end
            if (drop[grant_owner] && job_grant) begin
                engine_orphan <= 1'b1;
            end
        end
    end

    always_ff @(posedge symbol_clk or negedge rst_n) begin
        if (!rst_n) begin
            task_owner        <= 1'b0;
            task_first_symbol <= 1'b0;
            task_last         <= 1'b0;
            task_half         <= 1'b0;
            task_theta        <= '0;
            task_op           <= OP_STORE;
            task_entry        <= '0;
            task_distance     <= '0;
            task_first        <= 1'b0;
            task_follow       <= FOLLOW_NONE;
            task_base         <= '0;
        end else begin
            task_owner        <= owner;
            task_first_symbol <= owner_first;
            task_last         <= symbol_last;
            task_half         <= sym_half;
            task_theta        <= sym_theta;
            task_op           <= symbol_dmrs ? OP_DMRS : (symbol_first_trans ? OP_STORE : OP_ADD);
            task_entry        <= current_entry;
            task_distance     <= symbol_distance;
            task_first        <= symbol_dmrs && symbol_first_trans && current_slot == 4'd0;
            task_follow       <= symbol_follow;
            task_base         <= current_base;
        end
    end

    // batch steps, loaded from the task or advanced by a batch grant
    logic batch_load;
    logic batch_clk;

    assign batch_load = (job_grant && grant_batch) || load_batch || !rst_n;

    nbfe_clock_gate u_batch_gate (
        .clk         (clk),
        .enable      (batch_load),
        .test_enable (test_enable),
        .gated_clk   (batch_clk)
    );

    always_ff @(posedge batch_clk or negedge rst_n) begin
        if (!rst_n) begin
            batch_entry    <= '0;
            batch_distance <= '0;
            batch_symbol   <= '0;
            batch_count    <= '0;
        end else if (load_batch) begin
            batch_entry    <= task_base;
            batch_distance <= follow_distance;
            batch_symbol   <= follow_symbol;
            batch_count    <= follow_count;
        end else begin
            batch_entry    <= batch_entry + 9'(batch_tones);
            batch_distance <= batch_distance + ((batch_symbol == batch_dmrs_symbol - 3'd1) ? 5'd2 : 5'd1);
            batch_symbol   <= (batch_symbol == 3'd5) ? 3'd0 : batch_symbol + 3'd1;
            batch_count    <= batch_count - 4'd1;
        end
    end

    // transform and drain state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transformed <= '0;
            drain_owed  <= 1'b0;
        end else begin
            for (int h = 0; h < 2; h++) begin
                if (sym_done && sym_half == 1'(h)) begin
                    transformed[h] <= 1'b0;
                end else if (xf_done && xf_half == 1'(h)) begin
                    transformed[h] <= 1'b1;
                end
            end
            if (complete != '0) begin
                drain_owed <= 1'b1;
            end else if (drain_done) begin
                drain_owed <= 1'b0;
            end
        end
    end

    // header queue, loaded from the older record as its set ends
    logic        queue_full;
    logic [21:0] queue_data;

    assign retire = record_state[older] == REC_DONE && record_sizing[older] == 5'd0 && !queue_full;

    nbfe_header_queue #(
        .DEPTH (HEADERS),
        .WIDTH (22)
    ) u_header_queue (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .push        (retire),
        .push_data   ({record_tag[older], record_overrun[older], record_count[older]}),
        .full        (queue_full),
        .valid       (hdr_valid),
        .pop         (hdr_valid && hdr_ready),
        .data        (queue_data)
    );

    assign hdr_data = {32'd0, queue_data[21:14], 4'd0, CHANNEL, 1'b0, queue_data[13], 3'd0, queue_data[12:0]};

    // counter pulses, one per set
    logic [1:0] drops_pending;
    logic [1:0] drops_added;

    assign drops_added = 2'(drop[0]) + 2'(drop[1]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            set_complete  <= 1'b0;
            set_dropped   <= 1'b0;
            drops_pending <= '0;
        end else begin
            set_complete  <= complete != '0;
            set_dropped   <= (drops_pending != '0) || (drops_added != '0);
            drops_pending <= drops_pending + drops_added - 2'((drops_pending != '0) || (drops_added != '0));
        end
    end

endmodule
