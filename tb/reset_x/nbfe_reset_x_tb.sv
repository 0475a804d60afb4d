`timescale 1ns/10ps

module nbfe_reset_x_tb;

  localparam real CORE_PERIOD = 8.51;
  localparam real RING_PERIOD = 40.0;
  localparam real RING_PHASE = 7.0;
  localparam real CORE_RESET = 300.0;
  localparam real RING_RESET = 320.0;
  localparam real RUN = 3000.0;
  localparam int OUTPUTS = 4;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // inputs are unknown until their own domain leaves reset, data inputs for the whole run
  logic dfe_tvalid = 1'bx;
  logic [63:0] dfe_tdata = 'x;
  logic [128:0] pt_in = 'x;
  logic demod_tready = 1'bx;
  logic grant_valid = 1'bx;
  logic [31:0] grant_data = 'x;
  logic sf_strobe = 1'bx;
  logic ring_in_valid = 1'bx;
  logic [7:0] ring_in_data = 'x;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = 'x;

  wire demod_tvalid;
  wire demod_tlast;
  wire grant_ready;
  wire ring_out_valid;
  wire [128:0] pt_out;
  wire [63:0] demod_tdata;
  wire [7:0] ring_out_data;
  wire [11:0] scan_out;

  nbfe dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .dfe_tvalid    (dfe_tvalid),
    .dfe_tdata     (dfe_tdata),
    .pt_in         (pt_in),
    .pt_out        (pt_out),
    .demod_tvalid  (demod_tvalid),
    .demod_tlast   (demod_tlast),
    .demod_tdata   (demod_tdata),
    .demod_tready  (demod_tready),
    .grant_valid   (grant_valid),
    .grant_data    (grant_data),
    .grant_ready   (grant_ready),
    .sf_strobe     (sf_strobe),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // resets held for exactly their minimum length, inputs idle from release
  initial begin
    #(CORE_RESET);
    core_rst_n = 1'b1;
    dfe_tvalid = 1'b0;
    grant_valid = 1'b0;
    sf_strobe = 1'b0;
    demod_tready = 1'b1;
  end

  initial begin
    #(RING_RESET);
    ring_rst_n = 1'b1;
    ring_in_valid = 1'b0;
  end

  // samples, window 0 in reset and window 1 from the cycle after release
  int samples [2][OUTPUTS];
  int unknown [2][OUTPUTS];
  real first_unknown [2][OUTPUTS];
  logic last [2][OUTPUTS];
  logic core_checked = 1'b0;
  logic ring_checked = 1'b0;

  function automatic string name(int index);
    case (index)
      0: return "demod_tvalid";
      1: return "demod_tlast";
      2: return "grant_ready";
      default: return "ring_out_valid";
    endcase
  endfunction

  function automatic string window_name(int window);
    if (window == 0) return "reset";
    return "run";
  endfunction

  task automatic sample(int window, int index, logic value);
    samples[window][index]++;
    last[window][index] = value;
    if (value !== 1'b0 && value !== 1'b1) begin
      if (unknown[window][index] == 0) first_unknown[window][index] = $realtime;
      unknown[window][index]++;
    end
  endtask

  task automatic sample_core(int window);
    sample(window, 0, demod_tvalid);
    sample(window, 1, demod_tlast);
    sample(window, 2, grant_ready);
  endtask

  initial begin
    @(posedge core_rst_n);
    @(posedge core_clk);
    core_checked = 1'b1;
  end

  initial begin
    @(posedge ring_rst_n);
    @(posedge ring_clk);
    ring_checked = 1'b1;
  end

  // the first sample comes before any clock edge, so only an asynchronous reset can pass it
  initial begin
    #1;
    sample_core(0);
    sample(0, 3, ring_out_valid);
  end

  always @(negedge core_clk) begin
    if (!core_rst_n) sample_core(0);
    if (core_checked) sample_core(1);
  end

  always @(negedge ring_clk) begin
    if (!ring_rst_n) sample(0, 3, ring_out_valid);
    if (ring_checked) sample(1, 3, ring_out_valid);
  end

  initial begin
    #(RUN);
    for (int window = 0; window < 2; window++) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        $display("reset_x: %s %s samples %0d unknown %0d first_unknown_ns %0.2f last %b", name(index),
                 window_name(window), samples[window][index], unknown[window][index],
                 first_unknown[window][index], last[window][index]);
      end
    end
    $finish;
  end

endmodule
