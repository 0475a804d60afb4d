module nbfe_register_file #(
    parameter int NUM_CHANNELS = 2
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          test_enable,

    input  logic [7:0]                    address,
    input  logic [31:0]                   write_data,
    input  logic                          execute,
    input  logic                          write_enable,
    output logic [31:0]                   read_value,
    output logic                          read_mapped,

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

    localparam logic [31:0] ID_VALUE    = 32'h4E424645;
    localparam logic [31:0] CONFIG_VALUE = {20'h0, 4'd4, 6'h0, 2'(NUM_CHANNELS)};

    localparam logic [7:0] ADDR_ID     = 8'h00;
    localparam logic [7:0] ADDR_CONFIG = 8'h01;
    localparam logic [7:0] ADDR_ERROR  = 8'h02;

    localparam logic [3:0] OFFSET_CH_CTRL   = 4'h0;
    localparam logic [3:0] OFFSET_MIX_WORD  = 4'h1;
    localparam logic [3:0] OFFSET_SYM_WORD  = 4'h2;
    localparam logic [3:0] OFFSET_DMRS_REF  = 4'h3;
    localparam logic [3:0] OFFSET_LOOP      = 4'h4;
    localparam logic [3:0] OFFSET_SET_COUNT = 4'h5;

    logic                          refused_error;
    logic [NUM_CHANNELS-1:0]       overrun_error;
    logic [NUM_CHANNELS-1:0][15:0] complete_count;
    logic [NUM_CHANNELS-1:0][15:0] dropped_count;
    logic [NUM_CHANNELS-1:0]       channel_hit;
    logic                          error_write;
    logic                          update;
    logic                          gated_clk;

    // The clock runs only for an access, a status event or reset, so that the non-zero
    // LOOP value also loads in two-state simulation where reset has no edge. A read
    // also opens it and changes nothing. The enable leaves out the held write flag,
    // which is a ring_clk register, and keeps to core_clk registers.
    assign update = execute || (|set_complete) || (|set_dropped) || grant_refused || !rst_n;

    nbfe_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (update),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // address decode
    always_comb begin
        for (int c = 0; c < NUM_CHANNELS; c++) begin
            channel_hit[c] = address[7:4] == 4'(c + 1);
        end
    end

    assign error_write = write_enable && address == ADDR_ERROR;

    // registers
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            refused_error   <= 1'b0;
            overrun_error   <= '0;
            cfg_enable      <= '0;
            cfg_grid        <= '0;
            cfg_mix_word    <= '0;
            cfg_sym_word    <= '0;
            cfg_dmrs_ref    <= '0;
            cfg_phase_shift <= {NUM_CHANNELS{4'd0}};
            cfg_freq_shift  <= {NUM_CHANNELS{4'd3}};
            complete_count  <= '0;
            dropped_count   <= '0;
        end else begin
            // an event in the same cycle as its write-1-to-clear wins
            refused_error <= grant_refused || (refused_error && !(error_write && write_data[0]));
            for (int c = 0; c < NUM_CHANNELS; c++) begin
                overrun_error[c]  <= set_dropped[c] || (overrun_error[c] && !(error_write && write_data[4 + c]));
                complete_count[c] <= complete_count[c] + 16'(set_complete[c]);
                dropped_count[c]  <= dropped_count[c] + 16'(set_dropped[c]);
                if (write_enable && channel_hit[c]) begin
                    case (address[3:0])
                        OFFSET_CH_CTRL: begin
                            cfg_enable[c] <= write_data[0];
                            cfg_grid[c]   <= write_data[1];
                        end
                        OFFSET_MIX_WORD: begin
                            cfg_mix_word[c] <= write_data;
                        end
                        OFFSET_SYM_WORD: begin
                            cfg_sym_word[c] <= write_data;
                        end
                        OFFSET_DMRS_REF: begin
                            cfg_dmrs_ref[c] <= write_data[23:0];
                        end
                        OFFSET_LOOP: begin
                            cfg_phase_shift[c] <= write_data[3:0];
                            cfg_freq_shift[c]  <= write_data[7:4];
                        end
                        default: begin
                        end
                    endcase
                end
            end
        end
    end

    // read mux
    always_comb begin
        read_value  = '0;
        read_mapped = 1'b0;
        case (address)
            ADDR_ID: begin
                read_value  = ID_VALUE;
                read_mapped = 1'b1;
            end
            ADDR_CONFIG: begin
                read_value  = CONFIG_VALUE;
                read_mapped = 1'b1;
            end
            ADDR_ERROR: begin
                read_value[0] = refused_error;
                for (int c = 0; c < NUM_CHANNELS; c++) begin
                    read_value[4 + c] = overrun_error[c];
                end
                read_mapped = 1'b1;
            end
            default: begin
            end
        endcase
        for (int c = 0; c < NUM_CHANNELS; c++) begin
            if (channel_hit[c]) begin
                read_mapped = address[3:0] <= OFFSET_SET_COUNT;
                case (address[3:0])
                    OFFSET_CH_CTRL: begin
                        read_value = {30'h0, cfg_grid[c], cfg_enable[c]};
                    end
                    OFFSET_MIX_WORD: begin
                        read_value = cfg_mix_word[c];
                    end
                    OFFSET_SYM_WORD: begin
                        read_value = cfg_sym_word[c];
                    end
                    OFFSET_DMRS_REF: begin
                        read_value = {8'h0, cfg_dmrs_ref[c]};
                    end
                    OFFSET_LOOP: begin
                        read_value = {24'h0, cfg_freq_shift[c], cfg_phase_shift[c]};
                    end
                    OFFSET_SET_COUNT: begin
                        read_value = {dropped_count[c], complete_count[c]};
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

endmodule
