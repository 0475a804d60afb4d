module ring_checker #(
    parameter int    NUM_CHANNELS = 2,
    parameter string NAME         = "node"
) (
    input  logic                          ring_clk,
    input  logic                          core_clk,
    input  logic                          ring_rst_n,
    input  logic                          ring_rst_sync_n,
    input  logic                          core_rst_n,
    input  logic                          core_rst_sync_n,
    input  real                           ring_period,
    input  real                           core_period,

    input  logic                          ring_in_valid,
    input  logic [7:0]                    ring_in_data,
    input  logic                          ring_out_valid,
    input  logic [7:0]                    ring_out_data,

    input  logic                          execute,
    input  logic [7:0]                    address,
    input  logic                          write,
    input  logic [31:0]                   write_data,
    input  logic [31:0]                   read_value,
    input  logic                          read_mapped,

    input  logic [NUM_CHANNELS-1:0]       cfg_enable,
    input  logic [NUM_CHANNELS-1:0]       cfg_grid,
    input  logic [NUM_CHANNELS-1:0][31:0] cfg_mix_word,
    input  logic [NUM_CHANNELS-1:0][31:0] cfg_sym_word,
    input  logic [NUM_CHANNELS-1:0][23:0] cfg_dmrs_ref,
    input  logic [NUM_CHANNELS-1:0][3:0]  cfg_phase_shift,
    input  logic [NUM_CHANNELS-1:0][3:0]  cfg_freq_shift,

    input  logic [NUM_CHANNELS-1:0]       set_complete,
    input  logic [NUM_CHANNELS-1:0]       set_dropped,
    input  logic                          grant_refused
);

    int passed;
    int failed;
    int busy_gap;
    int busy_answers;
    int reset_answers;
    int executions;

    task automatic fail(input string message);
        failed++;
        if (failed <= 20) begin
            $display("FAIL %s at %0t: %s", NAME, $realtime, message);
        end
    endtask

    // register model
    logic [NUM_CHANNELS-1:0]       model_enable;
    logic [NUM_CHANNELS-1:0]       model_grid;
    logic [NUM_CHANNELS-1:0][31:0] model_mix;
    logic [NUM_CHANNELS-1:0][31:0] model_sym;
    logic [NUM_CHANNELS-1:0][23:0] model_dmrs;
    logic [NUM_CHANNELS-1:0][7:0]  model_loop;
    logic [NUM_CHANNELS-1:0][15:0] model_complete;
    logic [NUM_CHANNELS-1:0][15:0] model_dropped;
    logic                          model_refused;
    logic [NUM_CHANNELS-1:0]       model_overrun;

    function automatic void model_reset();
        model_enable   = '0;
        model_grid     = '0;
        model_mix      = '0;
        model_sym      = '0;
        model_dmrs     = '0;
        model_loop     = {NUM_CHANNELS{8'h30}};
        model_complete = '0;
        model_dropped  = '0;
        model_refused  = 1'b0;
        model_overrun  = '0;
    endfunction

    function automatic logic [32:0] model_read(input logic [7:0] addr);
        int channel;
        logic [31:0] value;
        if (addr == 8'h00) return {1'b1, 32'h4E424645};
        if (addr == 8'h01) return {1'b1, 20'h0, 4'd4, 6'h0, 2'(NUM_CHANNELS)};
        if (addr == 8'h02) begin
            value = '0;
            value[0] = model_refused;
            for (int c = 0; c < NUM_CHANNELS; c++) value[4 + c] = model_overrun[c];
            return {1'b1, value};
        end
        channel = int'(addr[7:4]) - 1;
        if (channel < 0 || channel >= NUM_CHANNELS || addr[3:0] > 4'h5) return 33'h0;
        case (addr[3:0])
            4'h0: value = {30'h0, model_grid[channel], model_enable[channel]};
            4'h1: value = model_mix[channel];
            4'h2: value = model_sym[channel];
            4'h3: value = {8'h0, model_dmrs[channel]};
            4'h4: value = {24'h0, model_loop[channel]};
            default: value = {model_dropped[channel], model_complete[channel]};
        endcase
        return {1'b1, value};
    endfunction

    function automatic void model_write(input logic [7:0] addr, input logic [31:0] data);
        int channel;
        if (addr == 8'h02) begin
            if (data[0]) model_refused = 1'b0;
            for (int c = 0; c < NUM_CHANNELS; c++) if (data[4 + c]) model_overrun[c] = 1'b0;
            return;
        end
        channel = int'(addr[7:4]) - 1;
        if (channel < 0 || channel >= NUM_CHANNELS) return;
        case (addr[3:0])
            4'h0: begin
                model_enable[channel] = data[0];
                model_grid[channel]   = data[1];
            end
            4'h1: model_mix[channel]  = data;
            4'h2: model_sym[channel]  = data;
            4'h3: model_dmrs[channel] = data[23:0];
            4'h4: model_loop[channel] = data[7:0];
            default: ;
        endcase
    endfunction

    // reset history
    real core_assert_times[$];
    real core_release_times[$];
    real ring_assert_times[$];
    real ring_release_times[$];

    always @(negedge core_rst_n) core_assert_times.push_back($realtime);
    always @(posedge core_rst_n) core_release_times.push_back($realtime);
    always @(negedge ring_rst_n) ring_assert_times.push_back($realtime);
    always @(posedge ring_rst_n) ring_release_times.push_back($realtime);

    // nothing is judged before the first core reset
    bit armed;

    always @(negedge core_rst_sync_n) model_reset();
    always @(negedge core_rst_n) armed = 1'b1;

    // the handshake reopens at most 3 Tr + 5 Tc after a core reset and 5 Tr after a ring reset
    function automatic bit reset_may_block(input real from_time, input real to_time);
        for (int i = 0; i < core_assert_times.size(); i++) begin
            real blocked_to = (i < core_release_times.size())
                              ? core_release_times[i] + 3.0 * ring_period + 5.0 * core_period : 1.0e18;
            if (core_assert_times[i] <= to_time && blocked_to >= from_time) return 1'b1;
        end
        for (int i = 0; i < ring_assert_times.size(); i++) begin
            real blocked_to = (i < ring_release_times.size()) ? ring_release_times[i] + 5.0 * ring_period : 1.0e18;
            if (ring_assert_times[i] <= to_time && blocked_to >= from_time) return 1'b1;
        end
        return 1'b0;
    endfunction

    function automatic bit core_reset_between(input real from_time, input real to_time);
        foreach (core_assert_times[i]) begin
            if (core_assert_times[i] > from_time && core_assert_times[i] <= to_time) return 1'b1;
        end
        return 1'b0;
    endfunction

    function automatic bit core_release_between(input real from_time, input real to_time);
        foreach (core_release_times[i]) begin
            if (core_release_times[i] > from_time && core_release_times[i] <= to_time) return 1'b1;
        end
        return 1'b0;
    endfunction

    function automatic bit ring_release_between(input real from_time, input real to_time);
        foreach (ring_release_times[i]) begin
            if (ring_release_times[i] > from_time && ring_release_times[i] <= to_time) return 1'b1;
        end
        return 1'b0;
    endfunction

    // frames as the node sees them
    typedef struct {
        logic [6:0][7:0] bytes;
        logic [6:0][7:0] out_bytes;
        int          count;
        bit          closed;
        int          gap_before;
        real         decision_time;
        bit          request;
        bit          dead;
        int          exec_count;
        real         exec_time;
        logic [31:0] exec_value;
        bit          exec_mapped;
    } frame_t;

    frame_t frames[$];
    int     match_pointer;

    typedef struct {
        bit         valid;
        logic [7:0] data;
        int         frame;
        int         index;
    } sample_t;

    sample_t in_log[$];
    bit      lost_log[$];
    int      edge_count;
    int      idle_run;
    bit      reset_in_cycle;

    always @(negedge ring_rst_sync_n) reset_in_cycle = 1'b1;

    function automatic bit executable(input logic [7:0] header);
        return !header[7] && header[4:0] == 5'd0;
    endfunction

    // one process per edge: the output side first, eight cycles behind the input side
    always @(posedge ring_clk) begin
        sample_t sample;
        bit accepted;
        bit lost;
        int k;
        int last;

        accepted = ring_rst_sync_n === 1'b1;
        lost_log.push_back(reset_in_cycle || !accepted);
        reset_in_cycle = !ring_rst_sync_n;

        k = edge_count - 8;
        if (k >= 0) begin
            lost = 1'b0;
            for (int j = k + 1; j <= edge_count; j++) begin
                if (lost_log[j]) lost = 1'b1;
            end
            if (lost) begin
                if (ring_out_valid === 1'b1 && !in_log[k].valid) fail("byte out of nothing during a ring reset");
            end else if (ring_out_valid !== in_log[k].valid) begin
                fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, in_log[k].valid));
            end else if (in_log[k].valid) begin
                check_byte(in_log[k].frame, in_log[k].index, ring_out_data);
            end
        end

        sample.valid = accepted && ring_in_valid === 1'b1;
        sample.data  = ring_in_data;
        sample.frame = -1;
        sample.index = 0;
        if (sample.valid) begin
            last = frames.size() - 1;
            if (last >= 0 && !frames[last].closed && idle_run == 0) begin
                sample.frame = last;
                sample.index = frames[last].count;
            end else begin
                frame_t frame;
                if (last >= 0) frames[last].closed = 1'b1;
                frame = '{default: '0};
                frame.gap_before = idle_run;
                frames.push_back(frame);
                sample.frame = last + 1;
                sample.index = 0;
            end
            begin
                frame_t updated;
                updated = frames[sample.frame];
                updated.bytes[sample.index] = sample.data;
                frames[sample.frame] = updated;
            end
            frames[sample.frame].count++;
            if (sample.index == 1 && executable(frames[sample.frame].bytes[0])
                && frames[sample.frame].bytes[0][6:5] == 2'd1) begin
                frames[sample.frame].request       = 1'b1;
                frames[sample.frame].decision_time = $realtime;
            end
            if (sample.index == 6) begin
                frames[sample.frame].closed = 1'b1;
                if (executable(frames[sample.frame].bytes[0]) && frames[sample.frame].bytes[0][6:5] == 2'd2) begin
                    frames[sample.frame].request       = 1'b1;
                    frames[sample.frame].decision_time = $realtime;
                end
            end
            idle_run = 0;
        end else begin
            last = frames.size() - 1;
            if (last >= 0 && !frames[last].closed) begin
                frames[last].closed = 1'b1;
            end
            idle_run++;
        end
        in_log.push_back(sample);
        edge_count++;
    end

    task automatic check_byte(input int id, input int index, input logic [7:0] observed);
        logic [7:0] header;
        logic [7:0] expected;
        bit complete;
        bit executed;
        header   = frames[id].bytes[0];
        complete = frames[id].count == 7;
        executed = complete && executable(header);
        begin
            frame_t updated;
            updated = frames[id];
            updated.out_bytes[index] = observed;
            frames[id] = updated;
        end
        expected = frames[id].bytes[index];
        if (index == 0) begin
            if (complete && !header[7]) begin
                expected = header[4:0] == 5'd0 ? (header | 8'h80) : {header[7:5], header[4:0] - 5'd1};
            end
            if (observed !== expected) fail($sformatf("frame %0d header %02x, expected %02x", id, observed, expected));
            else if (!complete) passed++;
        end else if (executed && header[6:5] == 2'd1 && index >= 2 && index <= 5) begin
            // judged with the status
        end else if (executed && index == 6) begin
            check_status(id, observed);
        end else if (observed !== expected) begin
            fail($sformatf("frame %0d byte %0d is %02x, expected %02x", id, index, observed, expected));
        end else if (index == 6) begin
            passed++;
        end
    endtask

    // two reads of one address in a row look alike at the core side, so an execution
    // given to a frame that was then refused moves to the next such frame
    function automatic bit move_execution(input int id);
        for (int j = id + 1; j < frames.size(); j++) begin
            if (frames[j].request && !frames[j].dead && frames[j].exec_count == 0
                && frames[j].bytes[0][6:5] == 2'd1 && frames[id].bytes[0][6:5] == 2'd1
                && frames[j].bytes[1] == frames[id].bytes[1]
                && frames[j].decision_time < frames[id].exec_time) begin
                frames[j].exec_count  = 1;
                frames[j].exec_time   = frames[id].exec_time;
                frames[j].exec_value  = frames[id].exec_value;
                frames[j].exec_mapped = frames[id].exec_mapped;
                frames[id].exec_count = 0;
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    task automatic check_status(input int id, input logic [7:0] status);
        logic [1:0] op;
        logic [31:0] data;
        bit may_reset;
        op   = frames[id].bytes[0][6:5];
        data = {frames[id].out_bytes[5], frames[id].out_bytes[4], frames[id].out_bytes[3], frames[id].out_bytes[2]};
        may_reset  = reset_may_block(frames[id].decision_time, $realtime);
        if (op != 2'd1 && op != 2'd2) begin
            if (status !== 8'h04) fail($sformatf("frame %0d op %0d answered %02x", id, op, status));
            else passed++;
            return;
        end
        case (status)
            8'h00, 8'h01: begin
                if (frames[id].exec_count != 1) begin
                    fail($sformatf("frame %0d answered %02x after %0d executions", id, status, frames[id].exec_count));
                end else if (status != (frames[id].exec_mapped ? 8'h00 : 8'h01)) begin
                    fail($sformatf("frame %0d answered %02x, mapped %b, bytes %h, exec at %0t, decided %0t", id, status, frames[id].exec_mapped, frames[id].bytes, frames[id].exec_time, frames[id].decision_time));
                end else if (op == 2'd1 && data !== (frames[id].exec_mapped ? frames[id].exec_value : 32'h0)) begin
                    fail($sformatf("frame %0d read %08x, expected %08x", id, data, frames[id].exec_value));
                end else begin
                    passed++;
                end
            end
            8'h02: begin
                reset_answers++;
                frames[id].dead = 1'b1;
                if (!may_reset) begin
                    fail($sformatf("frame %0d answered 02 without a reset", id));
                end else if (frames[id].exec_count > 0
                             && !core_reset_between(frames[id].exec_time, frames[id].exec_time + 3.0 * ring_period + core_period)) begin
                    fail($sformatf("frame %0d answered 02 although it was executed before any reset", id));
                end else if (op == 2'd1 && data !== 32'h0 && !(frames[id].exec_count > 0 && data === frames[id].exec_value)) begin
                    fail($sformatf("frame %0d answered 02 with data %08x exec %0d value %08x at %0t decided %0t addr %02x", id, data, frames[id].exec_count, frames[id].exec_value, frames[id].exec_time, frames[id].decision_time, frames[id].bytes[1]));
                end else begin
                    passed++;
                end
            end
            8'h03: begin
                busy_answers++;
                frames[id].dead = 1'b1;
                if (frames[id].exec_count != 0 && !move_execution(id)) begin
                    fail($sformatf("frame %0d answered busy but was executed", id));
                end else if (frames[id].gap_before >= busy_gap) begin
                    fail($sformatf("frame %0d answered busy after %0d idle cycles", id, frames[id].gap_before));
                end else if (op == 2'd1 && data !== 32'h0) begin
                    fail($sformatf("frame %0d answered busy with data %08x", id, data));
                end else begin
                    passed++;
                end
            end
            default: begin
                fail($sformatf("frame %0d status %02x", id, status));
            end
        endcase
    endtask

    // core side: every execution must belong to the oldest open request
    function automatic bit frame_matches(input int id, input logic [7:0] addr, input logic is_write, input logic [31:0] data);
        logic [1:0] op;
        op = frames[id].bytes[0][6:5];
        if (is_write) begin
            return op == 2'd2 && frames[id].bytes[1] == addr
                && {frames[id].bytes[5], frames[id].bytes[4], frames[id].bytes[3], frames[id].bytes[2]} == data;
        end
        return op == 2'd1 && frames[id].bytes[1] == addr;
    endfunction

    // the read value is taken one cycle before the access
    logic [32:0] snapshot;

    always @(posedge core_clk) begin
        logic [32:0] expected;
        int found;
        expected = snapshot;
        snapshot = model_read(address);
        if (armed && execute === 1'b1) begin
            executions++;
            found = -1;
            // a request made before a reset began or ended cannot be executed after it
            for (int j = match_pointer; j < frames.size(); j++) begin
                if (frames[j].request && !frames[j].dead && frames[j].exec_count == 0
                    && frames[j].decision_time < $realtime && frame_matches(j, address, write, write_data)
                    && !core_reset_between(frames[j].decision_time, $realtime)
                    && !core_release_between(frames[j].decision_time, $realtime)
                    && !ring_release_between(frames[j].decision_time, $realtime)) begin
                    found = j;
                    break;
                end
            end
            if (found < 0) begin
                fail($sformatf("access %s %02x data %08x matches no open frame", write ? "write" : "read", address, write_data));
            end else begin
                for (int j = match_pointer; j < found; j++) frames[j].dead = 1'b1;
                match_pointer = found + 1;
                frames[found].exec_count++;
                frames[found].exec_time   = $realtime;
                frames[found].exec_value  = expected[31:0];
                frames[found].exec_mapped = expected[32];
                if ({read_mapped, read_value} !== expected) begin
                    fail($sformatf("register %02x reads %b %08x, model %b %08x", address, read_mapped, read_value,
                                   expected[32], expected[31:0]));
                end else begin
                    passed++;
                end
            end
        end

        // register updates at this edge
        if (core_rst_sync_n === 1'b1) begin
            if (execute === 1'b1 && write === 1'b1) begin
                model_write(address, write_data);
            end
            if (grant_refused) model_refused = 1'b1;
            for (int c = 0; c < NUM_CHANNELS; c++) begin
                if (set_dropped[c]) begin
                    model_overrun[c] = 1'b1;
                    model_dropped[c] = model_dropped[c] + 16'd1;
                end
                if (set_complete[c]) model_complete[c] = model_complete[c] + 16'd1;
            end
        end
    end

    // configuration outputs follow the model
    always @(negedge core_clk) begin
        if (armed) begin
            for (int c = 0; c < NUM_CHANNELS; c++) begin
                if (cfg_enable[c] !== model_enable[c] || cfg_grid[c] !== model_grid[c]
                    || cfg_mix_word[c] !== model_mix[c] || cfg_sym_word[c] !== model_sym[c]
                    || cfg_dmrs_ref[c] !== model_dmrs[c]
                    || {cfg_freq_shift[c], cfg_phase_shift[c]} !== model_loop[c]) begin
                    fail($sformatf("channel %0d configuration differs from the model", c));
                end
            end
        end
    end

    initial begin
        model_reset();
        passed        = 0;
        failed        = 0;
        busy_answers  = 0;
        reset_answers = 0;
        executions    = 0;
        match_pointer = 0;
        edge_count    = 0;
        idle_run      = 8;
        reset_in_cycle = 1'b0;
        armed          = 1'b0;
        // at the specified clocks a frame three idle cycles after the previous one is
        // never busy, while slower cores or faster rings need more
        busy_gap       = 3;
        #1;
        if (ring_period < 40.0 || core_period > 8.51) busy_gap = 6;
    end

    // summary
    task automatic finish();
        $display("%s: %0d frames, %0d executions, %0d busy, %0d core-reset answers",
                 NAME, frames.size(), executions, busy_answers, reset_answers);
    endtask

endmodule
