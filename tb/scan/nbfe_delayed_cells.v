`timescale 1ns/10ps

// icarus runs the kit's flip-flop models with zero delay, so behind a buffered clock tree a flip-flop on a short
// branch can update before one on a long branch has sampled. A clock-to-Q delay of 10 ps removes the race.

module nbfe_delayed_sdfrbpq_1 (output Q, input CLK, D, RESET_B, SCD, SCE);
  wire q;
  sg13g2_sdfrbpq_1 flop (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.01 Q = q;
endmodule

module nbfe_delayed_sdfrbpq_2 (output Q, input CLK, D, RESET_B, SCD, SCE);
  wire q;
  sg13g2_sdfrbpq_2 flop (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.01 Q = q;
endmodule
