module nbfe_tb;

  import nbfe_tb_pkg::*;

  localparam real RING_PERIOD = 40.0;

  // the exact model's power-on sequence was written for a core clock that starts low at its time 0 and a ring clock
  // that rises 25.1 ns later, which on this bench's clocks recurs every 4,000 core cycles
  localparam longint EXACT_RING_PHASE_PS = 8200;
  localparam int EXACT_PHASE_CYCLES = 4000;

  real core_period = 8.51;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  // clocks, and each scenario engine's view of them, written in the same step so that the engines sample the
  // design's outputs as a bench on the clock itself would
  logic symbols_core_on = 1'b0;
  logic symbols_ring_on = 1'b0;
  logic exact_core_on = 1'b0;
  logic exact_ring_on = 1'b0;
  logic symbols_core_clk = 1'b0;
  logic symbols_ring_clk = 1'b0;
  logic exact_core_clk = 1'b0;
  logic exact_ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
      symbols_core_clk = core_clk & symbols_core_on;
      exact_core_clk = core_clk & exact_core_on;
    end
  end

  initial begin
    #13.3;
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
      symbols_ring_clk = ring_clk & symbols_ring_on;
      exact_ring_clk = ring_clk & exact_ring_on;
    end
  end

  // scenario engines
  logic symbols_start = 1'b0;
  logic exact_start = 1'b0;
  logic symbols_done;
  logic exact_done;

  logic symbols_core_rst_n, exact_core_rst_n;
  logic symbols_ring_rst_n, exact_ring_rst_n;
  logic symbols_dfe_tvalid, exact_dfe_tvalid;
  logic [63:0] symbols_dfe_tdata, exact_dfe_tdata;
  logic [128:0] symbols_pt_in, exact_pt_in;
  logic symbols_demod_tready, exact_demod_tready;
  logic symbols_grant_valid, exact_grant_valid;
  logic [31:0] symbols_grant_data, exact_grant_data;
  logic symbols_sf_strobe, exact_sf_strobe;
  logic symbols_ring_in_valid, exact_ring_in_valid;
  logic [7:0] symbols_ring_in_data, exact_ring_in_data;
  logic symbols_test_mode, exact_test_mode;
  logic symbols_scan_en, exact_scan_en;
  logic [11:0] symbols_scan_in, exact_scan_in;

  // the design's inputs follow the active engine. A process copies them, because an assignment would reach the
  // asynchronous resets only at the next clock edge in this simulator.
  logic use_exact = 1'b0;
  logic core_rst_n;
  logic ring_rst_n;
  logic dfe_tvalid;
  logic [63:0] dfe_tdata;
  logic [128:0] pt_in;
  logic demod_tready;
  logic grant_valid;
  logic [31:0] grant_data;
  logic sf_strobe;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic test_mode;
  logic scan_en;
  logic [11:0] scan_in;

  initial begin
    forever begin
      core_rst_n = use_exact ? exact_core_rst_n : symbols_core_rst_n;
      ring_rst_n = use_exact ? exact_ring_rst_n : symbols_ring_rst_n;
      dfe_tvalid = use_exact ? exact_dfe_tvalid : symbols_dfe_tvalid;
      dfe_tdata = use_exact ? exact_dfe_tdata : symbols_dfe_tdata;
      pt_in = use_exact ? exact_pt_in : symbols_pt_in;
      demod_tready = use_exact ? exact_demod_tready : symbols_demod_tready;
      grant_valid = use_exact ? exact_grant_valid : symbols_grant_valid;
      grant_data = use_exact ? exact_grant_data : symbols_grant_data;
      sf_strobe = use_exact ? exact_sf_strobe : symbols_sf_strobe;
      ring_in_valid = use_exact ? exact_ring_in_valid : symbols_ring_in_valid;
      ring_in_data = use_exact ? exact_ring_in_data : symbols_ring_in_data;
      test_mode = use_exact ? exact_test_mode : symbols_test_mode;
      scan_en = use_exact ? exact_scan_en : symbols_scan_en;
      scan_in = use_exact ? exact_scan_in : symbols_scan_in;
      @(use_exact or symbols_core_rst_n or exact_core_rst_n or symbols_ring_rst_n or exact_ring_rst_n or
        symbols_dfe_tvalid or exact_dfe_tvalid or symbols_dfe_tdata or exact_dfe_tdata or symbols_pt_in or
        exact_pt_in or symbols_demod_tready or exact_demod_tready or symbols_grant_valid or exact_grant_valid or
        symbols_grant_data or exact_grant_data or symbols_sf_strobe or exact_sf_strobe or symbols_ring_in_valid or
        exact_ring_in_valid or symbols_ring_in_data or exact_ring_in_data or symbols_test_mode or exact_test_mode or
        symbols_scan_en or exact_scan_en or symbols_scan_in or exact_scan_in);
    end
  end

  logic [128:0] pt_out;
  logic demod_tvalid;
  logic demod_tlast;
  logic [63:0] demod_tdata;
  logic grant_ready;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [11:0] scan_out;

  nbfe dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .dfe_tvalid     (dfe_tvalid),
    .dfe_tdata      (dfe_tdata),
    .pt_in          (pt_in),
    .pt_out         (pt_out),
    .demod_tvalid   (demod_tvalid),
    .demod_tlast    (demod_tlast),
    .demod_tdata    (demod_tdata),
    .demod_tready   (demod_tready),
    .grant_valid    (grant_valid),
    .grant_data     (grant_data),
    .grant_ready    (grant_ready),
    .sf_strobe      (sf_strobe),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // stream, set and register checks against the transmitted symbols
  nbfe_tb_symbols u_symbols (
    .core_clk       (symbols_core_clk),
    .ring_clk       (symbols_ring_clk),
    .start          (symbols_start),
    .done           (symbols_done),
    .core_rst_n     (symbols_core_rst_n),
    .ring_rst_n     (symbols_ring_rst_n),
    .dfe_tvalid     (symbols_dfe_tvalid),
    .dfe_tdata      (symbols_dfe_tdata),
    .pt_in          (symbols_pt_in),
    .pt_out         (pt_out),
    .demod_tvalid   (demod_tvalid),
    .demod_tlast    (demod_tlast),
    .demod_tdata    (demod_tdata),
    .demod_tready   (symbols_demod_tready),
    .grant_valid    (symbols_grant_valid),
    .grant_data     (symbols_grant_data),
    .grant_ready    (grant_ready),
    .sf_strobe      (symbols_sf_strobe),
    .ring_in_valid  (symbols_ring_in_valid),
    .ring_in_data   (symbols_ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (symbols_test_mode),
    .scan_en        (symbols_scan_en),
    .scan_in        (symbols_scan_in),
    .scan_out       (scan_out)
  );

  // bit-exact comparison with the datapath model, ring bursts and restarts
  nbfe_tb_exact u_exact (
    .core_clk       (exact_core_clk),
    .ring_clk       (exact_ring_clk),
    .start          (exact_start),
    .done           (exact_done),
    .core_rst_n     (exact_core_rst_n),
    .ring_rst_n     (exact_ring_rst_n),
    .dfe_tvalid     (exact_dfe_tvalid),
    .dfe_tdata      (exact_dfe_tdata),
    .pt_in          (exact_pt_in),
    .pt_out         (pt_out),
    .demod_tvalid   (demod_tvalid),
    .demod_tlast    (demod_tlast),
    .demod_tdata    (demod_tdata),
    .demod_tready   (exact_demod_tready),
    .grant_valid    (exact_grant_valid),
    .grant_data     (exact_grant_data),
    .grant_ready    (grant_ready),
    .sf_strobe      (exact_sf_strobe),
    .ring_in_valid  (exact_ring_in_valid),
    .ring_in_data   (exact_ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (exact_test_mode),
    .scan_en        (exact_scan_en),
    .scan_in        (exact_scan_in),
    .scan_out       (scan_out)
  );

  function automatic bit symbols_scenario(string name);
    return name inside {"workload", "multitone", "single_tone", "narrowband", "lte_m", "grants", "backpressure", "ring",
                        "resets", "handshake", "passthrough"};
  endfunction

  function automatic bit exact_scenario(string name);
    return name inside {"registers", "saturation", "restart", "restart_0", "grid_3k75", "ring_slots", "two_slot",
                        "late_drop"};
  endfunction

  task automatic stop(string message);
    $display("%0.1f ns: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // scenarios of a run, in the order given
  string scenarios [$];

  initial begin
    string list;
    int first;
    bit symbols_used;
    bit exact_used;
    longint now_ps;
    int cycles;
    if (!$value$plusargs("test=%s", list)) list = "multitone";
    first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        scenarios.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
    end

    symbols_used = 1'b0;
    exact_used = 1'b0;
    foreach (scenarios[s]) begin
      if (symbols_scenario(scenarios[s])) begin
        if (symbols_used || exact_used) stop($sformatf("%s must be the first scenario of its run", scenarios[s]));
        symbols_used = 1'b1;
        u_symbols.test_name = scenarios[s];
        symbols_core_on = 1'b1;
        symbols_ring_on = 1'b1;
        symbols_start = 1'b1;
        @(posedge symbols_done);

        // each clock view stops on a falling edge, so that the engine sees no edge of its own making
        @(negedge ring_clk);
        symbols_ring_on = 1'b0;
        @(negedge core_clk);
        symbols_core_on = 1'b0;
      end else if (exact_scenario(scenarios[s])) begin
        if (exact_used) stop($sformatf("%s is the second bit-exact scenario of its run", scenarios[s]));
        exact_used = 1'b1;
        cycles = 0;
        do begin
          @(negedge core_clk);
          now_ps = longint'($realtime * 1000.0 + 0.5);
          cycles++;
        end while ((now_ps - EXACT_RING_PHASE_PS) % 40000 != 0 && cycles < EXACT_PHASE_CYCLES);
        exact_core_on = 1'b1;
        use_exact = 1'b1;
        u_exact.test_name = scenarios[s];
        exact_start = 1'b1;
        if (ring_clk) @(negedge ring_clk);
        exact_ring_on = 1'b1;
        @(posedge exact_done);
      end else begin
        stop($sformatf("no scenario named %s", scenarios[s]));
      end
    end
    $display("%0d scenarios passed", scenarios.size());
    $display("BENCH PASS");
    $finish;
  end

endmodule
