module nbfe_ring_frame (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    input  logic        ring_in_valid,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic [7:0]  ring_out_data,

    input  logic        core_blocked,
    input  logic        handshake_clear,
    input  logic        ack,
    input  logic [31:0] core_read_data,
    input  logic        core_mapped,

    output logic        req,
    output logic [7:0]  address,
    output logic [31:0] write_data,
    output logic        write
);

    localparam int STAGES = 7;

    localparam logic [1:0] OP_READ  = 2'd1;
    localparam logic [1:0] OP_WRITE = 2'd2;

    localparam logic [2:0] STATUS_DONE     = 3'd0;
    localparam logic [2:0] STATUS_UNMAPPED = 3'd1;
    localparam logic [2:0] STATUS_RESET    = 3'd2;
    localparam logic [2:0] STATUS_BUSY     = 3'd3;
    localparam logic [2:0] STATUS_BAD_OP   = 3'd4;

    // byte pipeline
    logic [STAGES:1]      stage_valid;
    logic [STAGES:1][7:0] stage_data;
    logic [STAGES:2][2:0] stage_index;
    logic [STAGES:2]      stage_slot;
    logic [2:0]           next_index;
    logic                 cut;
    logic                 claim;
    logic                 claim_slot;
    logic                 input_slot;
    logic                 input_claimed;

    // byte index from stage 2 on
    assign next_index = (stage_valid[2] && stage_index[2] != 3'd6) ? stage_index[2] + 3'd1 : 3'd0;
    assign cut        = stage_valid[2] && stage_index[2] != 3'd6 && !stage_valid[1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
            stage_data  <= '0;
            stage_index <= '0;
            stage_slot  <= '0;
        end else begin
            stage_valid[1] <= ring_in_valid;
            stage_data[1]  <= ring_in_data;
            stage_index[2] <= next_index;
            stage_slot[2]  <= claim ? claim_slot : input_slot;
            for (int k = 2; k <= STAGES; k++) begin
                stage_valid[k] <= stage_valid[k-1];
                stage_data[k]  <= stage_data[k-1];
            end
            for (int k = 3; k <= STAGES; k++) begin
                stage_index[k] <= stage_index[k-1];
                stage_slot[k]  <= stage_slot[k-1];
            end
        end
    end

    // requests
    logic [7:0] read_header;
    logic [7:0] head_byte;
    logic       read_point;
    logic       head_complete;
    logic       read_request;
    logic       write_request;
    logic       bad_op;
    logic       request;
    logic       idle;
    logic       start;
    logic       start_pending;
    logic       awaiting;
    logic       access_slot;
    logic       complete;

    // byte 1 reaches stage 1, or byte 6 as byte 0 reaches stage 7
    assign read_header   = stage_data[2];
    assign head_byte     = stage_data[STAGES];
    assign read_point    = stage_valid[1] && stage_valid[2] && stage_index[2] == 3'd0;
    assign head_complete = stage_valid[STAGES] && stage_index[STAGES] == 3'd0 && (&stage_valid[STAGES-1:1]);

    assign read_request  = read_point && !read_header[7] && read_header[4:0] == 5'd0 && read_header[6:5] == OP_READ;
    assign write_request = head_complete && !head_byte[7] && head_byte[4:0] == 5'd0 && head_byte[6:5] == OP_WRITE;
    assign bad_op        = head_complete && !head_byte[7] && head_byte[4:0] == 5'd0
                           && head_byte[6:5] != OP_READ && head_byte[6:5] != OP_WRITE;
    assign request       = read_request || write_request;
    assign idle          = !awaiting && !start_pending && req == ack;
    assign start         = request && !core_blocked && idle;
    assign complete      = awaiting && req == ack && !core_blocked;

    // result slots, held by each executed frame until its status byte leaves or it is cut
    logic            first_claimed;
    logic [1:0][2:0] slot_status;
    logic [1:0]      slot_pending;
    logic [31:0]     result_data;

    assign claim      = request || bad_op;
    assign claim_slot = first_claimed;

    // output stage edits
    logic       head_point;
    logic       head_execute;
    logic       out_execute;
    logic       out_read;
    logic       out_slot;
    logic [2:0] out_index;
    logic       status_point;
    logic       data_point;
    logic       data_shown;
    logic       show_data;
    logic [7:0] out_byte;

    assign head_point    = stage_valid[STAGES] && stage_index[STAGES] == 3'd0;
    assign head_execute  = head_complete && !head_byte[7] && head_byte[4:0] == 5'd0;
    assign out_index     = stage_index[STAGES];
    assign out_slot      = stage_slot[STAGES];
    assign status_point  = stage_valid[STAGES] && out_index == 3'd6 && out_execute;
    assign data_point    = stage_valid[STAGES] && out_read && out_index >= 3'd2 && out_index <= 3'd5;

    // data or zeros, chosen once at byte 2
    assign show_data = out_index == 3'd2 ? !slot_pending[out_slot] && slot_status[out_slot] == STATUS_DONE : data_shown;

    always_comb begin
        out_byte = stage_data[STAGES];
        if (head_point && head_complete && !head_byte[7]) begin
            if (head_byte[4:0] == 5'd0) begin
                out_byte = head_byte | 8'h80;
            end else begin
                out_byte = {head_byte[7:5], head_byte[4:0] - 5'd1};
            end
        end else if (data_point) begin
            out_byte = show_data ? result_data[8 * (out_index - 3'd2) +: 8] : 8'h00;
        end else if (status_point) begin
            // an access still open here was stopped by a core reset, since at the
            // specified clock rates every other access has completed
            out_byte = slot_pending[out_slot] ? {5'd0, STATUS_RESET} : {5'd0, slot_status[out_slot]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data  <= '0;
            out_execute    <= 1'b0;
            out_read       <= 1'b0;
            data_shown     <= 1'b0;
        end else begin
            ring_out_valid <= stage_valid[STAGES];
            ring_out_data  <= out_byte;
            if (head_point) begin
                out_execute <= head_execute;
                out_read    <= head_execute && head_byte[6:5] == OP_READ;
            end
            if (data_point) begin
                data_shown <= show_data;
            end
        end
    end

    // result slots
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_claimed <= 1'b0;
            slot_status   <= '0;
            slot_pending  <= '0;
            input_slot    <= 1'b0;
            input_claimed <= 1'b0;
            start_pending <= 1'b0;
            awaiting      <= 1'b0;
            access_slot   <= 1'b0;
            result_data   <= '0;
        end else begin
            start_pending <= start;

            if (start_pending && !core_blocked) begin
                awaiting <= 1'b1;
            end

            if (complete) begin
                awaiting    <= 1'b0;
                result_data <= core_read_data;
                if (slot_pending[access_slot]) begin
                    slot_status[access_slot]  <= core_mapped ? STATUS_DONE : STATUS_UNMAPPED;
                    slot_pending[access_slot] <= 1'b0;
                end
            end

            // a core reset seen before the result leaves the access open for good
            if (core_blocked) begin
                awaiting <= 1'b0;
            end

            // a read that has not completed by byte 2 is given up with its zero data
            if (data_point && out_index == 3'd2 && slot_pending[out_slot]) begin
                slot_status[out_slot]  <= STATUS_RESET;
                slot_pending[out_slot] <= 1'b0;
            end

            if (status_point) begin
                if (!out_slot) begin
                    first_claimed <= 1'b0;
                end
                slot_pending[out_slot] <= 1'b0;
            end

            // a frame cut after one byte never claimed, whatever the previous one did
            if (cut && input_claimed && stage_index[2] != 3'd0) begin
                if (!input_slot) begin
                    first_claimed <= 1'b0;
                end
                slot_pending[input_slot] <= 1'b0;
            end

            if (stage_valid[2] && stage_index[2] == 3'd0) begin
                input_claimed <= 1'b0;
            end

            if (claim) begin
                input_slot               <= claim_slot;
                input_claimed            <= 1'b1;
                slot_pending[claim_slot] <= start;
                if (!claim_slot) begin
                    first_claimed <= 1'b1;
                end
                if (bad_op) begin
                    slot_status[claim_slot] <= STATUS_BAD_OP;
                end else if (core_blocked) begin
                    slot_status[claim_slot] <= STATUS_RESET;
                end else if (!idle) begin
                    slot_status[claim_slot] <= STATUS_BUSY;
                end else begin
                    slot_status[claim_slot] <= STATUS_DONE;
                end
            end

            if (start) begin
                access_slot <= claim_slot;
            end
        end
    end

    // ring half of the handshake, without asynchronous reset so that it is cleared
    // only after the core side has blocked
    always_ff @(posedge clk) begin
        if (handshake_clear) begin
            req <= 1'b0;
        end else if (start_pending && !core_blocked) begin
            req <= !req;
        end
    end

    // held access, gated at its loads and at the clear
    logic address_clk;
    logic write_data_clk;

    nbfe_clock_gate u_address_gate (
        .clk         (clk),
        .enable      (handshake_clear || start),
        .test_enable (test_enable),
        .gated_clk   (address_clk)
    );

    nbfe_clock_gate u_write_data_gate (
        .clk         (clk),
        .enable      (handshake_clear || (start && write_request)),
        .test_enable (test_enable),
        .gated_clk   (write_data_clk)
    );

    always_ff @(posedge address_clk) begin
        if (handshake_clear) begin
            address <= '0;
            write   <= 1'b0;
        end else begin
            address <= read_request ? stage_data[1] : stage_data[6];
            write   <= write_request;
        end
    end

    always_ff @(posedge write_data_clk) begin
        if (handshake_clear) begin
            write_data <= '0;
        end else begin
            write_data <= {stage_data[2], stage_data[3], stage_data[4], stage_data[5]};
        end
    end

endmodule
