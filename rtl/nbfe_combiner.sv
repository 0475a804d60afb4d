module nbfe_combiner #(
    parameter int NUM_CHANNELS = 2
) (
    input  logic                                 clk,
    input  logic                                 rst_n,
    input  logic                                 test_mode,
    input  logic                                 scan_en,
    input  logic [NUM_CHANNELS-1:0][23:0]        cfg_dmrs_ref,
    input  logic [NUM_CHANNELS-1:0][3:0]         cfg_phase_shift,
    input  logic [NUM_CHANNELS-1:0][3:0]         cfg_freq_shift,
    input  logic                                 job_valid,
    output logic                                 job_ready,
    input  logic [1:0]                           job_channel,
    input  logic                                 job_half,
    input  logic [1:0]                           job_op,
    input  logic                                 job_grid,
    input  logic [7:0]                           job_first_bin,
    input  logic [6:0]                           job_tones_m1,
    input  logic [8:0]                           job_entry,
    input  logic [15:0]                          job_theta,
    input  logic signed [4:0]                    job_distance,
    input  logic                                 job_first,
    output logic                                 job_done,
    output logic [2*NUM_CHANNELS-1:0]            rd_valid,
    output logic [2*NUM_CHANNELS-1:0][8:0]       rd_addr,
    input  logic [2*NUM_CHANNELS-1:0]            rd_ready,
    input  logic [2*NUM_CHANNELS-1:0][31:0]      rd_data,
    output logic [NUM_CHANNELS-1:0]              acc_valid,
    output logic [NUM_CHANNELS-1:0][1:0]         acc_op,
    output logic [NUM_CHANNELS-1:0][8:0]         acc_addr,
    output logic [NUM_CHANNELS-1:0][63:0]        acc_data,
    input  logic [NUM_CHANNELS-1:0]              acc_rvalid,
    input  logic [NUM_CHANNELS-1:0][63:0]        acc_rdata
);

    localparam logic [1:0] OP_STORE   = 2'd0;
    localparam logic [1:0] OP_ADD     = 2'd1;
    localparam logic [1:0] OP_DMRS    = 2'd2;
    localparam logic [1:0] OP_REWRITE = 2'd3;

    localparam logic [1:0] ACC_WRITE = 2'd0;
    localparam logic [1:0] ACC_ADD   = 2'd1;
    localparam logic [1:0] ACC_READ  = 2'd2;

    // clock gate, open from a waiting job until the cycle after job_done
    logic busy;
    logic clock_enable;
    logic test_enable;
    logic gated_clk;

    assign clock_enable = job_valid || busy;
    assign test_enable  = test_mode && scan_en;

    nbfe_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // The bank gates take the ungated clk and AND their own enable with
    // clock_enable, so that no register sits behind two gates.

    // job registers
    logic               accept;
    logic [1:0]         channel;
    logic               half;
    logic [1:0]         op;
    logic               grid;
    logic [7:0]         first_bin;
    logic [6:0]         tones_m1;
    logic [8:0]         entry;
    logic [15:0]        theta;
    logic signed [4:0]  distance;
    logic               first;
    logic [23:0]        dmrs_ref;
    logic [3:0]         phase_shift;
    logic [3:0]         freq_shift;
    logic [23:0]        selected_dmrs_ref;
    logic [3:0]         selected_phase_shift;
    logic [3:0]         selected_freq_shift;

    assign job_ready = !busy;
    assign accept    = job_valid && !busy;

    always_comb begin
        selected_dmrs_ref    = '0;
        selected_phase_shift = '0;
        selected_freq_shift  = '0;
        for (int c = 0; c < NUM_CHANNELS; c++) begin
            if (job_channel == 2'(c)) begin
                selected_dmrs_ref    = cfg_dmrs_ref[c];
                selected_phase_shift = cfg_phase_shift[c];
                selected_freq_shift  = cfg_freq_shift[c];
            end
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else if (accept) begin
            busy <= 1'b1;
        end else if (job_done) begin
            busy <= 1'b0;
        end
    end

    logic job_clk;

    nbfe_clock_gate u_job_gate (
        .clk         (clk),
        .enable      (clock_enable && accept),
        .test_enable (test_enable),
        .gated_clk   (job_clk)
    );

    always_ff @(posedge job_clk or negedge rst_n) begin
        if (!rst_n) begin
            channel     <= '0;
            half        <= 1'b0;
            op          <= OP_STORE;
            grid        <= 1'b0;
            first_bin   <= '0;
            tones_m1    <= '0;
            entry       <= '0;
            theta       <= '0;
            distance    <= '0;
            first       <= 1'b0;
            dmrs_ref    <= '0;
            phase_shift <= '0;
            freq_shift  <= '0;
        end else begin
            channel     <= job_channel;
            half        <= job_half;
            op          <= job_op;
            grid        <= job_grid;
            first_bin   <= job_first_bin;
            tones_m1    <= job_tones_m1;
            entry       <= job_entry;
            theta       <= job_theta;
            distance    <= job_distance;
            first       <= job_first;
            dmrs_ref    <= selected_dmrs_ref;
            phase_shift <= selected_phase_shift;
            freq_shift  <= selected_freq_shift;
        end
    end

    logic                    rotating;
    logic [NUM_CHANNELS-1:0] channel_select;

    assign rotating = op != OP_DMRS;

    always_comb begin
        for (int c = 0; c < NUM_CHANNELS; c++) begin
            channel_select[c] = channel == 2'(c);
        end
    end

    // loop state of the job's channel
    logic [NUM_CHANNELS-1:0][1:0][23:0] loop_phase;
    logic [NUM_CHANNELS-1:0][1:0][23:0] loop_freq;
    logic [NUM_CHANNELS-1:0][1:0][15:0] measured_previous;
    logic [NUM_CHANNELS-1:0][1:0][15:0] measured_current;
    logic [1:0][23:0]                   channel_phase;
    logic [1:0][23:0]                   channel_freq;
    logic [1:0][15:0]                   channel_previous;
    logic [1:0][15:0]                   channel_current;

    always_comb begin
        channel_phase    = '0;
        channel_freq     = '0;
        channel_previous = '0;
        channel_current  = '0;
        for (int c = 0; c < NUM_CHANNELS; c++) begin
            if (channel_select[c]) begin
                channel_phase    = loop_phase[c];
                channel_freq     = loop_freq[c];
                channel_previous = measured_previous[c];
                channel_current  = measured_current[c];
            end
        end
    end

    // rotation coefficients per antenna
    logic             coefficients_ready;
    logic [1:0][15:0] cosine;
    logic [1:0][15:0] sine;

    nbfe_combiner_phase u_phase (
        .clk               (gated_clk),
        .core_clk          (clk),
        .clock_enable      (clock_enable),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .rst_n             (rst_n),
        .start             (accept),
        .op                (op),
        .theta             (theta),
        .distance          (distance),
        .first             (first),
        .loop_phase        (channel_phase),
        .loop_freq         (channel_freq),
        .measured_previous (channel_previous),
        .measured_current  (channel_current),
        .ready             (coefficients_ready),
        .cosine            (cosine),
        .sine              (sine)
    );

    // capture and entry reads
    logic             capture_enable;
    logic             entry_enable;
    logic             entry_request;
    logic [7:0]       entry_tone;
    logic             entry_grant;
    logic [1:0]       pop;
    logic             available;
    logic [1:0][31:0] head;

    // registered so that the wide selects in the reader start from a flop
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_enable <= 1'b0;
            entry_enable   <= 1'b0;
        end else if (accept) begin
            capture_enable <= job_op != OP_REWRITE;
            entry_enable   <= job_op == OP_REWRITE;
        end else if (job_done) begin
            capture_enable <= 1'b0;
            entry_enable   <= 1'b0;
        end
    end

    nbfe_combiner_reader #(
        .NUM_CHANNELS (NUM_CHANNELS)
    ) u_reader (
        .clk            (gated_clk),
        .core_clk       (clk),
        .clock_enable   (clock_enable),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .rst_n          (rst_n),
        .start          (accept),
        .job_tones_m1   (job_tones_m1),
        .capture_enable (capture_enable),
        .entry_enable   (entry_enable),
        .channel        (channel),
        .half           (half),
        .grid           (grid),
        .first_bin      (first_bin),
        .tones_m1       (tones_m1),
        .rd_valid       (rd_valid),
        .rd_addr        (rd_addr),
        .rd_ready       (rd_ready),
        .rd_data        (rd_data),
        .entry_request  (entry_request),
        .entry_tone     (entry_tone),
        .entry_grant    (entry_grant),
        .acc_rvalid     (acc_rvalid),
        .acc_rdata      (acc_rdata),
        .pop            (pop),
        .available      (available),
        .head           (head)
    );

    // feed, each antenna's sample for two cycles, antenna 0 first
    logic [1:0]  feed_step;
    logic        feed_antenna;
    logic        feed_second;
    logic        feed_start;
    logic [7:0]  feed_count;
    logic [3:0]  code_index;
    logic        feed_last;
    logic [1:0]  feed_code;
    logic [31:0] feed_sample;

    assign feed_antenna = feed_step[1];
    assign feed_second  = feed_step[0];
    assign feed_start   = busy && feed_step == 2'd0 && available && feed_count <= {1'b0, tones_m1}
                       && (coefficients_ready || !rotating);

    assign pop[0] = feed_step == 2'd1;
    assign pop[1] = feed_step == 2'd3;

    assign feed_last   = feed_count == {1'b0, tones_m1};
    assign feed_code   = dmrs_ref[2*code_index +: 2];
    assign feed_sample = head[feed_antenna];

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            feed_step <= '0;
        end else if (accept) begin
            feed_step <= '0;
        end else if (feed_start || feed_step != 2'd0) begin
            feed_step <= feed_step + 2'd1;
        end
    end

    logic feed_clk;

    nbfe_clock_gate u_feed_gate (
        .clk         (clk),
        .enable      (clock_enable && (accept || feed_step == 2'd3)),
        .test_enable (test_enable),
        .gated_clk   (feed_clk)
    );

    always_ff @(posedge feed_clk or negedge rst_n) begin
        if (!rst_n) begin
            feed_count <= '0;
            code_index <= '0;
        end else if (accept) begin
            feed_count <= '0;
            code_index <= '0;
        end else begin
            feed_count <= feed_count + 8'd1;
            code_index <= (code_index == 4'd11) ? 4'd0 : code_index + 4'd1;
        end
    end

    logic feed_valid;

    assign feed_valid = feed_start || feed_step != 2'd0;

    // rotation
    logic               rotated_valid;
    logic               rotated_antenna;
    logic signed [16:0] rotated_i;
    logic signed [16:0] rotated_q;

    nbfe_rotator #(
        .TAG_WIDTH (1)
    ) u_rotator (
        .clk          (gated_clk),
        .core_clk     (clk),
        .clock_enable (clock_enable),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .rst_n        (rst_n),
        .in_valid  (feed_valid && rotating),
        .in_second (feed_second),
        .in_tag    (feed_antenna),
        .in_sample (feed_sample),
        .in_cosine (cosine[feed_antenna]),
        .in_sine   (sine[feed_antenna]),
        .out_valid (rotated_valid),
        .out_tag   (rotated_antenna),
        .out_i     (rotated_i),
        .out_q     (rotated_q)
    );

    // correlation, angle and loop
    logic dmrs_done;

    nbfe_dmrs #(
        .NUM_CHANNELS (NUM_CHANNELS)
    ) u_dmrs (
        .clk               (gated_clk),
        .core_clk          (clk),
        .clock_enable      (clock_enable),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .rst_n             (rst_n),
        .start             (accept),
        .channel           (channel),
        .theta             (theta),
        .first             (first),
        .phase_shift       (phase_shift),
        .freq_shift        (freq_shift),
        .sample_valid      ((pop[0] || pop[1]) && !rotating),
        .sample_antenna    (feed_antenna),
        .sample_last       (feed_last),
        .sample_code       (feed_code),
        .sample            (feed_sample),
        .done              (dmrs_done),
        .loop_phase        (loop_phase),
        .loop_freq         (loop_freq),
        .measured_previous (measured_previous),
        .measured_current  (measured_current)
    );

    // antenna 0 waits for antenna 1 of the same tone
    logic signed [16:0] held_i;
    logic signed [16:0] held_q;

    logic held_clk;

    nbfe_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (clock_enable && rotated_valid && !rotated_antenna),
        .test_enable (test_enable),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held_i <= rotated_i;
        held_q <= rotated_q;
    end

    function automatic logic [15:0] saturate(input logic signed [16:0] value);
        if (value > 17'sd32767) begin
            return 16'h7fff;
        end else if (value < -17'sd32768) begin
            return 16'h8000;
        end
        return value[15:0];
    endfunction

    logic               write_now;
    logic [7:0]         write_count;
    logic signed [17:0] combined_i;
    logic signed [17:0] combined_q;
    logic [63:0]        stored_data;
    logic [63:0]        combined_data;
    logic [63:0]        write_data;

    assign write_now  = rotated_valid && rotated_antenna;
    assign combined_i = 18'(held_i) + 18'(rotated_i);
    assign combined_q = 18'(held_q) + 18'(rotated_q);

    assign stored_data   = {saturate(rotated_q), saturate(rotated_i), saturate(held_q), saturate(held_i)};
    assign combined_data = {32'(combined_q), 32'(combined_i)};
    assign write_data    = (op == OP_STORE) ? stored_data : combined_data;

    assign entry_grant = entry_request && !write_now;

    // accumulator requests
    logic [1:0]  request_op;
    logic [8:0]  request_addr;
    logic [63:0] request_data;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_valid <= '0;
            job_done  <= 1'b0;
        end else begin
            acc_valid <= (write_now || entry_grant) ? channel_select : '0;
            job_done  <= (write_now && write_count == {1'b0, tones_m1}) || dmrs_done;
        end
    end

    logic count_clk;
    logic request_clk;
    logic request_data_clk;

    nbfe_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (clock_enable && (accept || write_now)),
        .test_enable (test_enable),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_count <= '0;
        end else if (accept) begin
            write_count <= '0;
        end else begin
            write_count <= write_count + 8'd1;
        end
    end

    nbfe_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (clock_enable && (write_now || entry_grant)),
        .test_enable (test_enable),
        .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            request_op   <= ACC_WRITE;
            request_addr <= '0;
        end else if (write_now) begin
            request_op   <= (op == OP_ADD) ? ACC_ADD : ACC_WRITE;
            request_addr <= entry + 9'(write_count);
        end else begin
            request_op   <= ACC_READ;
            request_addr <= entry + 9'(entry_tone);
        end
    end

    nbfe_clock_gate u_request_data_gate (
        .clk         (clk),
        .enable      (clock_enable && write_now),
        .test_enable (test_enable),
        .gated_clk   (request_data_clk)
    );

    always_ff @(posedge request_data_clk or negedge rst_n) begin
        if (!rst_n) begin
            request_data <= '0;
        end else begin
            request_data <= write_data;
        end
    end

    for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_request
        assign acc_op[c]   = request_op;
        assign acc_addr[c] = request_addr;
        assign acc_data[c] = request_data;
    end

endmodule
