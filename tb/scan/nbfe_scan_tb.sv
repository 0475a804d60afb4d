`timescale 1ns/10ps

module nbfe_scan_tb;

  localparam int CHAINS = 12;
  localparam int MAX_CYCLES = 1 << 14;
  localparam real PERIOD = 40.0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  string stimulus_file;
  string response_file;
  int cycles;
  int response;

  nbfe dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b1),
    .dfe_tvalid    (1'b0),
    .dfe_tdata     (64'd0),
    .pt_in         (129'd0),
    .pt_out        (),
    .demod_tvalid  (),
    .demod_tlast   (),
    .demod_tdata   (),
    .demod_tready  (1'b0),
    .grant_valid   (1'b0),
    .grant_data    (32'd0),
    .grant_ready   (),
    .sf_strobe     (1'b0),
    .ring_in_valid (1'b0),
    .ring_in_data  (8'd0),
    .ring_out_valid(),
    .ring_out_data (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // resets stay released, since test_mode routes them straight from the pins
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("scan_tb: usage +stimulus=FILE +response=FILE +cycles=N (N at most %0d)", MAX_CYCLES);
      $fatal(1);
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) $fatal(1, "scan_tb: cannot write %s", response_file);

    // scan_in changes at the falling edge and scan_out is read just ahead of the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #(PERIOD / 2 - 5);
      $fwrite(response, "%b\n", scan_out);
      #5;
      core_clk = 1'b1;
      ring_clk = 1'b1;
      #(PERIOD / 2);
      core_clk = 1'b0;
      ring_clk = 1'b0;
    end

    $fclose(response);
    $display("scan_tb: %0d cycles done", cycles);
    $finish;
  end

endmodule
