`timescale 1ns/1ps

module pt_pipe_tb;

    localparam real PERIOD = 8.138;

    logic         clk = 1'b0;
    logic [128:0] pt_in = '0;
    logic [128:0] pt_out;
    logic [128:0] sent [$];

    int passed = 0;
    int failed = 0;

    always #(PERIOD / 2.0) clk = !clk;

    nbfe_pt_pipe u_pt_pipe (
        .clk    (clk),
        .pt_in  (pt_in),
        .pt_out (pt_out)
    );

    always @(posedge clk) begin
        sent.push_back(pt_in);
        if (sent.size() > 2) begin
            logic [128:0] expected;
            expected = sent.pop_front();
            if (pt_out !== expected) begin
                failed++;
                if (failed <= 10) $display("FAIL at %0t: pt_out %h, expected %h", $realtime, pt_out, expected);
            end else begin
                passed++;
            end
        end
    end

    initial begin
        for (int i = 0; i < 5000; i++) begin
            @(negedge clk);
            pt_in = {1'($urandom), $urandom, $urandom, $urandom, $urandom};
        end
        @(negedge clk);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
