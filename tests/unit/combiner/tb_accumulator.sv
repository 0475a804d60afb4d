module tb_accumulator #(
    parameter int NUM_CHANNELS = 2
) (
    input  logic                          clk,
    input  logic [NUM_CHANNELS-1:0]       acc_valid,
    input  logic [NUM_CHANNELS-1:0][1:0]  acc_op,
    input  logic [NUM_CHANNELS-1:0][8:0]  acc_addr,
    input  logic [NUM_CHANNELS-1:0][63:0] acc_data,
    output logic [NUM_CHANNELS-1:0]       acc_rvalid,
    output logic [NUM_CHANNELS-1:0][63:0] acc_rdata
);

    logic [63:0] memory [NUM_CHANNELS][512];

    // reads return in order after 2 to 7 cycles
    localparam int PENDING = 64;

    longint      due_cycle [NUM_CHANNELS][PENDING];
    logic [63:0] due_data [NUM_CHANNELS][PENDING];
    int          due_head [NUM_CHANNELS];
    int          due_count [NUM_CHANNELS];
    longint      cycle;

    initial begin
        cycle      = 0;
        acc_rvalid = '0;
        for (int c = 0; c < NUM_CHANNELS; c++) begin
            due_head[c]  = 0;
            due_count[c] = 0;
            for (int e = 0; e < 512; e++) begin
                memory[c][e] = '0;
            end
        end
    end

    always @(posedge clk) begin
        cycle = cycle + 1;
        for (int c = 0; c < NUM_CHANNELS; c++) begin
            if (due_count[c] > 0 && due_cycle[c][due_head[c]] <= cycle) begin
                acc_rvalid[c] <= 1'b1;
                acc_rdata[c]  <= due_data[c][due_head[c]];
                due_head[c]   = (due_head[c] + 1) % PENDING;
                due_count[c]  = due_count[c] - 1;
            end else begin
                acc_rvalid[c] <= 1'b0;
                acc_rdata[c]  <= {$urandom, $urandom};
            end
            if (acc_valid[c]) begin
                logic [63:0] stored;
                logic [63:0] data;
                stored = memory[c][acc_addr[c]];
                data   = acc_data[c];
                case (acc_op[c])
                    2'd0: memory[c][acc_addr[c]] = data;
                    2'd1: memory[c][acc_addr[c]] = {stored[63:32] + data[63:32], stored[31:0] + data[31:0]};
                    default: begin
                        longint earliest;
                        int     last;
                        int     tail;
                        earliest = cycle + longint'($urandom_range(6, 1));
                        last     = (due_head[c] + due_count[c] + PENDING - 1) % PENDING;
                        tail     = (due_head[c] + due_count[c]) % PENDING;
                        if (due_count[c] > 0 && due_cycle[c][last] >= earliest) begin
                            earliest = due_cycle[c][last] + 1;
                        end
                        due_cycle[c][tail] = earliest;
                        due_data[c][tail]  = memory[c][acc_addr[c]];
                        due_count[c]       = due_count[c] + 1;
                    end
                endcase
            end
        end
    end

endmodule
