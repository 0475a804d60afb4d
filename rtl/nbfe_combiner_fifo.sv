module nbfe_combiner_fifo #(
    parameter int WIDTH = 32,
    parameter int DEPTH = 3
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             clear,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic             not_empty,
    output logic [WIDTH-1:0] head
);

    localparam int INDEX_WIDTH = $clog2(DEPTH);

    logic [DEPTH-1:0][WIDTH-1:0] storage;
    logic [INDEX_WIDTH-1:0]      write_index;
    logic [INDEX_WIDTH-1:0]      read_index;
    logic [INDEX_WIDTH:0]        count;

    function automatic logic [INDEX_WIDTH-1:0] next_index(input logic [INDEX_WIDTH-1:0] index);
        return (index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : index + 1'b1;
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= '0;
            read_index  <= '0;
            count       <= '0;
        end else if (clear) begin
            write_index <= '0;
            read_index  <= '0;
            count       <= '0;
        end else begin
            if (push) begin
                write_index <= next_index(write_index);
            end
            if (pop) begin
                read_index <= next_index(read_index);
            end
            count <= count + (INDEX_WIDTH + 1)'(push) - (INDEX_WIDTH + 1)'(pop);
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            storage[write_index] <= push_data;
        end
    end

    assign not_empty = count != '0;
    assign head      = storage[read_index];

endmodule
