module tb_sets;

    localparam int NUM_CHANNELS = 2;

    localparam int EV_ENABLE  = 0;
    localparam int EV_DISABLE = 1;
    localparam int EV_SLOT    = 2;
    localparam int EV_SYMBOL  = 3;
    localparam int EV_XF      = 4;
    localparam int EV_SET     = 5;
    localparam int EV_REFUSED = 6;
    localparam int EV_STALL   = 7;

    logic clk;
    logic rst_n;

    // channel and FFT stand-in outputs
    logic [NUM_CHANNELS-1:0]        chan_enabled;
    logic [NUM_CHANNELS-1:0]        chan_grid;
    logic [NUM_CHANNELS-1:0]        slot_start;
    logic [NUM_CHANNELS-1:0]        sym_done;
    logic [NUM_CHANNELS-1:0]        sym_half;
    logic [NUM_CHANNELS-1:0][2:0]   sym_index;
    logic [NUM_CHANNELS-1:0][15:0]  sym_theta;
    logic [NUM_CHANNELS-1:0]        xf_done;
    logic [NUM_CHANNELS-1:0]        xf_half;

    // ctrl stand-in
    logic [NUM_CHANNELS-1:0]        set_valid;
    logic [NUM_CHANNELS-1:0]        set_ready;
    logic [NUM_CHANNELS-1:0][7:0]   set_first_bin;
    logic [NUM_CHANNELS-1:0][6:0]   set_tones_m1;
    logic [NUM_CHANNELS-1:0][3:0]   set_slots_m1;
    logic [NUM_CHANNELS-1:0][8:0]   set_block_m1;
    logic [NUM_CHANNELS-1:0][7:0]   set_tag;
    logic                           refused_valid;
    logic                           refused_ready;
    logic [63:0]                    refused_header;

    // job interface
    logic                           job_valid;
    logic                           job_ready;
    logic [1:0]                     job_channel;
    logic                           job_half;
    logic [1:0]                     job_op;
    logic                           job_grid;
    logic [7:0]                     job_first_bin;
    logic [6:0]                     job_tones_m1;
    logic [8:0]                     job_entry;
    logic [15:0]                    job_theta;
    logic signed [4:0]              job_distance;
    logic                           job_first;
    logic                           job_done;

    logic [NUM_CHANNELS-1:0]        hdr_valid;
    logic [NUM_CHANNELS-1:0]        hdr_ready;
    logic [NUM_CHANNELS-1:0][63:0]  hdr_data;
    logic [NUM_CHANNELS-1:0]        drain_done;
    logic [NUM_CHANNELS-1:0]        set_complete;
    logic [NUM_CHANNELS-1:0]        set_dropped;

    logic [NUM_CHANNELS-1:0]        acc_valid;
    logic [NUM_CHANNELS-1:0][1:0]   acc_op;
    logic [NUM_CHANNELS-1:0][8:0]   acc_addr;
    logic [NUM_CHANNELS-1:0][63:0]  acc_data;
    logic [NUM_CHANNELS-1:0]        acc_rvalid;
    logic [NUM_CHANNELS-1:0][63:0]  acc_rdata;

    logic [NUM_CHANNELS-1:0]        drain_valid;
    logic [NUM_CHANNELS-1:0][8:0]   drain_addr;
    logic [NUM_CHANNELS-1:0]        drain_ready;
    logic [NUM_CHANNELS-1:0]        drain_rvalid;
    logic [NUM_CHANNELS-1:0][63:0]  drain_rdata;

    logic                           demod_tvalid;
    logic                           demod_tlast;
    logic [63:0]                    demod_tdata;
    logic                           demod_tready;

    nbfe_set_control #(
        .NUM_CHANNELS (NUM_CHANNELS)
    ) u_set_control (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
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

    for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_accumulator
        nbfe_accumulator u_accumulator (
            .clk          (clk),
            .rst_n        (rst_n),
            .test_mode    (1'b0),
            .scan_en      (1'b0),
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

    nbfe_demod_tx #(
        .NUM_CHANNELS (NUM_CHANNELS)
    ) u_demod_tx (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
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

    initial begin
        clk = 1'b0;
        forever #5 clk = !clk;
    end

    // combiner stand-in arithmetic, mirrored in sets_model.py
    function automatic longint unsigned mix(input longint unsigned value);
        longint unsigned x;
        x = value * 64'h9E3779B97F4A7C15;
        x = x ^ (x >> 29);
        x = x * 64'hBF58476D1CE4E5B9;
        x = x ^ (x >> 32);
        return x;
    endfunction

    function automatic logic [63:0] add_halves(input logic [63:0] a, input logic [63:0] b);
        return {a[63:32] + b[63:32], a[31:0] + b[31:0]};
    endfunction

    function automatic logic [63:0] store_value(input int channel, input int entry, input int theta);
        return mix((64'd1 << 60) | (64'(channel) << 40) | (64'(theta) << 16) | 64'(entry));
    endfunction

    function automatic logic [63:0] add_value(input int channel, input int entry, input int theta,
                                              input int distance);
        return mix((64'd2 << 60) | (64'(channel) << 40) | (64'(theta) << 16)
                   | (64'(distance & 31) << 10) | 64'(entry));
    endfunction

    function automatic logic [63:0] rewrite_value(input logic [63:0] old, input int distance, input int first);
        return mix(old ^ (64'(distance & 31) << 56) ^ (64'(first) << 55) ^ (64'd3 << 60));
    endfunction

    // stimulus
    longint      ev_cycle [$];
    int          ev_kind [$];
    int          ev_channel [$];
    longint      ev_arg [$][6];
    longint      run_cycles;
    int          tready_percent;
    int          job_ready_percent;
    int          hazard;
    int          log_file;
    longint      cycle;

    initial begin
        string  stim_name;
        string  log_name;
        int     file;
        int     seed;
        longint c;
        int     k;
        int     ch;
        longint a [6];
        if (!$value$plusargs("stim=%s", stim_name) || !$value$plusargs("log=%s", log_name)) begin
            $display("missing +stim or +log");
            $fatal(1);
        end
        file = $fopen(stim_name, "r");
        if (file == 0) begin
            $display("cannot open %s", stim_name);
            $fatal(1);
        end
        if ($fscanf(file, "config %d %d %d %d %d\n", run_cycles, seed, tready_percent,
                    job_ready_percent, hazard) != 5) begin
            $display("bad configuration line in %s", stim_name);
            $fatal(1);
        end
        void'($urandom(seed));
        while ($fscanf(file, "%d %d %d %d %d %d %d %d %d\n", c, k, ch, a[0], a[1], a[2], a[3], a[4], a[5]) == 9) begin
            ev_cycle.push_back(c);
            ev_kind.push_back(k);
            ev_channel.push_back(ch);
            ev_arg.push_back(a);
        end
        $fclose(file);
        log_file = $fopen(log_name, "w");
    end

    initial begin
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
    end

    // channel, FFT and ctrl stand-ins
    typedef struct {
        logic [7:0] first_bin;
        logic [6:0] tones_m1;
        logic [3:0] slots_m1;
        logic [8:0] block_m1;
        logic [7:0] tag;
    } offer_t;

    offer_t      offers [NUM_CHANNELS][$];
    logic [63:0] refusals [$];
    longint      stall_end;

    always @(posedge clk) begin
        if (!rst_n) begin
            cycle         <= 0;
            chan_enabled  <= '0;
            chan_grid     <= '0;
            slot_start    <= '0;
            sym_done      <= '0;
            xf_done       <= '0;
            set_valid     <= '0;
            refused_valid <= 1'b0;
            stall_end     <= 0;
        end else begin
            for (int c = 0; c < NUM_CHANNELS; c++) begin
                if (set_valid[c] && set_ready[c]) begin
                    void'(offers[c].pop_front());
                end
            end
            if (refused_valid && refused_ready) begin
                void'(refusals.pop_front());
            end

            cycle      <= cycle + 1;
            slot_start <= '0;
            sym_done   <= '0;
            xf_done    <= '0;
            while (ev_cycle.size() > 0 && ev_cycle[0] == cycle + 1) begin
                automatic int     ch = ev_channel[0];
                automatic longint a [6] = ev_arg[0];
                case (ev_kind[0])
                    EV_ENABLE: begin
                        chan_enabled[ch] <= 1'b1;
                        chan_grid[ch]    <= a[0][0];
                    end
                    EV_DISABLE: chan_enabled[ch] <= 1'b0;
                    EV_SLOT:    slot_start[ch] <= 1'b1;
                    EV_SYMBOL: begin
                        sym_done[ch]  <= 1'b1;
                        sym_half[ch]  <= a[0][0];
                        sym_index[ch] <= 3'(a[1]);
                        sym_theta[ch] <= 16'(a[2]);
                    end
                    EV_XF: begin
                        xf_done[ch] <= 1'b1;
                        xf_half[ch] <= a[0][0];
                    end
                    EV_SET: begin
                        automatic offer_t o;
                        o.first_bin = 8'(a[0]);
                        o.tones_m1  = 7'(a[1]);
                        o.slots_m1  = 4'(a[2]);
                        o.block_m1  = 9'(a[3]);
                        o.tag       = 8'(a[4]);
                        offers[ch].push_back(o);
                    end
                    EV_REFUSED: refusals.push_back({32'(a[1]), 32'(a[0])});
                    EV_STALL:   stall_end <= a[0];
                    default: begin
                    end
                endcase
                void'(ev_cycle.pop_front());
                void'(ev_kind.pop_front());
                void'(ev_channel.pop_front());
                void'(ev_arg.pop_front());
            end

            for (int c = 0; c < NUM_CHANNELS; c++) begin
                set_valid[c] <= offers[c].size() > 0;
                if (offers[c].size() > 0) begin
                    set_first_bin[c] <= offers[c][0].first_bin;
                    set_tones_m1[c]  <= offers[c][0].tones_m1;
                    set_slots_m1[c]  <= offers[c][0].slots_m1;
                    set_block_m1[c]  <= offers[c][0].block_m1;
                    set_tag[c]       <= offers[c][0].tag;
                end
            end
            refused_valid <= refusals.size() > 0;
            if (refusals.size() > 0) begin
                refused_header <= refusals[0];
            end
        end
    end

    // combiner stand-in, one job at a time
    logic        busy;
    int          run_channel;
    int          run_op;
    int          run_entry;
    int          run_tones;
    int          run_theta;
    int          run_distance;
    int          run_first;
    int          issued;
    int          step;
    int          in_flight;
    int          written;
    int          countdown;
    int          recent [3];
    logic [63:0] pending_value [$];

    localparam int REQ_IDLE  = 0;
    localparam int REQ_READ  = 1;
    localparam int REQ_WRITE = 2;
    localparam int REQ_ADD   = 3;

    // at most two writes and four port accesses in any four cycles
    function automatic bit rule_ok(input int op);
        int writes;
        int accesses;
        int window [4];
        window = '{recent[0], recent[1], recent[2], op};
        writes   = 0;
        accesses = 0;
        for (int i = 0; i < 4; i++) begin
            if (window[i] == REQ_WRITE || window[i] == REQ_ADD) begin
                writes++;
            end
            accesses += (window[i] == REQ_ADD) ? 2 : (window[i] == REQ_IDLE) ? 0 : 1;
        end
        return writes <= 2 && accesses <= 4;
    endfunction

    always @(posedge clk) begin
        if (!rst_n) begin
            busy      <= 1'b0;
            job_ready <= 1'b0;
            job_done  <= 1'b0;
            acc_valid <= '0;
            recent    = '{REQ_IDLE, REQ_IDLE, REQ_IDLE};
        end else begin
            automatic int  op_now = REQ_IDLE;
            automatic bit  accept = job_valid && job_ready;
            automatic bit  finish = 1'b0;

            acc_valid <= '0;
            job_done  <= 1'b0;

            if (accept) begin
                $fdisplay(log_file, "J %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", cycle, job_channel, job_op,
                          job_half, job_grid, job_first_bin, job_tones_m1, job_entry, job_theta,
                          5'(job_distance), job_first);
                busy         <= 1'b1;
                run_channel  <= int'(job_channel);
                run_op       <= int'(job_op);
                run_entry    <= int'(job_entry);
                run_tones    <= int'(job_tones_m1) + 1;
                run_theta    <= int'(job_theta);
                run_distance <= int'($signed(job_distance));
                run_first    <= int'(job_first);
                issued       <= 0;
                step         <= 0;
                in_flight    <= 0;
                written      <= 0;
                countdown    <= int'(job_tones_m1) + 21;
            end else if (busy) begin
                automatic int entry = (run_entry + issued) % 512;
                case (run_op)
                    0: begin
                        if (issued < run_tones && rule_ok(REQ_WRITE)) begin
                            op_now = REQ_WRITE;
                            acc_valid[run_channel] <= 1'b1;
                            acc_op[run_channel]    <= 2'd0;
                            acc_addr[run_channel]  <= 9'(entry);
                            acc_data[run_channel]  <= store_value(run_channel, entry, run_theta);
                            issued <= issued + 1;
                        end else if (issued == run_tones) begin
                            finish = 1'b1;
                        end
                    end
                    1: begin
                        automatic logic [63:0] value = add_value(run_channel, entry, run_theta, run_distance);
                        automatic logic [63:0] split = 64'h0123_4567_89ab_cdef;
                        if (issued < run_tones && rule_ok(REQ_ADD)) begin
                            op_now = REQ_ADD;
                            acc_valid[run_channel] <= 1'b1;
                            acc_op[run_channel]    <= 2'd1;
                            acc_addr[run_channel]  <= 9'(entry);
                            if (hazard != 0 && step == 0) begin
                                acc_data[run_channel] <= {value[63:32] - split[63:32], value[31:0] - split[31:0]};
                                step <= 1;
                            end else begin
                                acc_data[run_channel] <= (hazard != 0) ? split : value;
                                step   <= 0;
                                issued <= issued + 1;
                            end
                        end else if (issued == run_tones) begin
                            finish = 1'b1;
                        end
                    end
                    3: begin
                        automatic int reads_left = run_tones - issued;
                        if (pending_value.size() > 0 && rule_ok(REQ_WRITE)) begin
                            op_now = REQ_WRITE;
                            acc_valid[run_channel] <= 1'b1;
                            acc_op[run_channel]    <= 2'd0;
                            acc_addr[run_channel]  <= 9'((run_entry + written) % 512);
                            acc_data[run_channel]  <= pending_value.pop_front();
                            written <= written + 1;
                        end else if (reads_left > 0 && in_flight < 3 && rule_ok(REQ_READ)) begin
                            op_now = REQ_READ;
                            acc_valid[run_channel] <= 1'b1;
                            acc_op[run_channel]    <= 2'd2;
                            acc_addr[run_channel]  <= 9'(entry);
                            issued <= issued + 1;
                        end
                        if (written == run_tones) begin
                            finish = 1'b1;
                        end
                    end
                    default: begin
                        countdown <= countdown - 1;
                        if (countdown == 0) begin
                            finish = 1'b1;
                        end
                    end
                endcase
            end

            if (busy && run_op == 3) begin
                automatic int change = 0;
                if (op_now == REQ_READ) begin
                    change++;
                end
                if (acc_rvalid[run_channel]) begin
                    change--;
                    pending_value.push_back(rewrite_value(acc_rdata[run_channel], run_distance, run_first));
                end
                in_flight <= in_flight + change;
            end

            if (finish) begin
                busy     <= 1'b0;
                job_done <= 1'b1;
            end
            recent = '{recent[1], recent[2], op_now};
            job_ready <= !(busy && !finish) && !accept && ($urandom_range(99) < job_ready_percent);
        end
    end

    // stream monitor and demod_tready
    logic        stalled;
    logic        stalled_last;
    logic [63:0] stalled_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            demod_tready <= 1'b0;
            stalled      <= 1'b0;
        end else begin
            if (stalled && (!demod_tvalid || demod_tdata != stalled_data || demod_tlast != stalled_last)) begin
                $fdisplay(log_file, "V %0d", cycle);
            end
            if (demod_tvalid && demod_tready) begin
                $fdisplay(log_file, "B %0d %0d %016h", cycle, demod_tlast, demod_tdata);
            end
            stalled      <= demod_tvalid && !demod_tready;
            stalled_data <= demod_tdata;
            stalled_last <= demod_tlast;
            for (int c = 0; c < NUM_CHANNELS; c++) begin
                if (set_complete[c]) begin
                    $fdisplay(log_file, "C %0d %0d", cycle, c);
                end
                if (set_dropped[c]) begin
                    $fdisplay(log_file, "P %0d %0d", cycle, c);
                end
            end
            if (cycle + 1 < stall_end) begin
                demod_tready <= 1'b0;
            end else begin
                demod_tready <= $urandom_range(99) < tready_percent;
            end
            if (cycle >= run_cycles) begin
                $fdisplay(log_file, "END %0d", cycle);
                $fclose(log_file);
                $finish;
            end
        end
    end

endmodule
