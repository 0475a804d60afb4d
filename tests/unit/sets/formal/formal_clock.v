// the clock toggles at every step of the global clock
module formal_clock (
    input wire clk
);

    reg past_clk = 1'b0;
    reg started  = 1'b0;

    always @($global_clock) begin
        past_clk <= clk;
        started  <= 1'b1;
        if (started) begin
            assume (clk != past_clk);
        end
    end

endmodule
