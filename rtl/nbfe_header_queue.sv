module nbfe_header_queue #(
    parameter int DEPTH = 8,
    parameter int WIDTH = 22
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    output logic             full,
    output logic             valid,
    input  logic             pop,
    output logic [WIDTH-1:0] data
);

    localparam int INDEX = $clog2(DEPTH);

    logic [DEPTH-1:0][WIDTH-1:0] entry;
    logic [INDEX-1:0]            write_index;
    logic [INDEX-1:0]            read_index;
    logic [INDEX:0]              fill;

    // entries, each under its own gate
    logic [DEPTH-1:0] entry_load;
    logic [DEPTH-1:0] entry_clk;

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
        assign entry_load[e] = push && write_index == INDEX'(e);

        nbfe_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (entry_load[e]),
            .test_enable (test_enable),
            .gated_clk   (entry_clk[e])
        );

        always_ff @(posedge entry_clk[e]) begin
            entry[e] <= push_data;
        end
    end

    // pointers and fill
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= '0;
            read_index  <= '0;
            fill        <= '0;
        end else begin
            if (push) begin
                write_index <= (write_index == INDEX'(DEPTH - 1)) ? '0 : write_index + 1'b1;
            end
            if (pop) begin
                read_index <= (read_index == INDEX'(DEPTH - 1)) ? '0 : read_index + 1'b1;
            end
            fill <= fill + (INDEX + 1)'(push) - (INDEX + 1)'(pop);
        end
    end

    assign valid = fill != '0;
    assign full  = fill == (INDEX + 1)'(DEPTH);
    assign data  = entry[read_index];

    // the disable condition is not a synchronous reset
    /* verilator lint_off SYNCASYNCNET */
    a_push_room : assert property (@(posedge clk) disable iff (!rst_n)
        !(push && full));

    a_pop_valid : assert property (@(posedge clk) disable iff (!rst_n)
        !(pop && !valid));
    /* verilator lint_on SYNCASYNCNET */

endmodule
