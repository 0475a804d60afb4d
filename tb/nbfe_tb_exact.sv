module nbfe_tb_exact (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         start,
  output logic         done,
  output logic         core_rst_n,
  output logic         ring_rst_n,
  output logic         dfe_tvalid,
  output logic [63:0]  dfe_tdata,
  output logic [128:0] pt_in,
  input  logic [128:0] pt_out,
  input  logic         demod_tvalid,
  input  logic         demod_tlast,
  input  logic [63:0]  demod_tdata,
  output logic         demod_tready,
  output logic         grant_valid,
  output logic [31:0]  grant_data,
  input  logic         grant_ready,
  output logic         sf_strobe,
  output logic         ring_in_valid,
  output logic [7:0]   ring_in_data,
  input  logic         ring_out_valid,
  input  logic [7:0]   ring_out_data,
  output logic         test_mode,
  output logic         scan_en,
  output logic [11:0]  scan_in,
  input  logic [11:0]  scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  import nbfe_tb_pkg::*;

  localparam real RING_PERIOD_NS = 40.0;
  localparam int FRAME_BYTES = 7;
  localparam int FRAME_TIMEOUT = 64;
  localparam int MAX_TONES = 72;
  localparam int MAX_REFUSED_RE = 8191;
  localparam logic [31:0] ERROR_REFUSED = 32'h1;

  string test_name;
  bit run_started = 1'b0;
  bit run_finished = 1'b0;
  int unsigned seed;
  real core_period;
  real watchdog_ns = 1.0e6;

  initial begin
    done = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.51;
    wait (start);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    dfe_tvalid = 1'b0;
    dfe_tdata = '0;
    sf_strobe = 1'b0;
    grant_valid = 1'b0;
    grant_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    pt_in = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // verdicts, where only the first failure is printed because a process runs on after $finish
  longint checks = 0;
  bit failed = 1'b0;

  function automatic void fail(string message);
    if (!failed) begin
      $display("at %0.1f ns, %s", $realtime, message);
      $display("BENCH FAIL");
      failed = 1'b1;
    end
    $finish;
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) fail(message);
  endfunction

  longint core_cycle = 0;
  longint ring_cycle = 0;

  always @(posedge core_clk) core_cycle++;

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // outputs held in reset, grant_ready also through the two cycles of the synchronizer's release
  int since_release = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) since_release = 0;
    else if (since_release < 3) since_release++;
    if (since_release < 3 && grant_ready !== 1'b0) fail("grant_ready is high during the core reset");
    if (!core_rst_n && demod_tvalid !== 1'b0) fail("demod_tvalid is high during the core reset");
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n && ring_out_valid !== 1'b0) fail("ring_out_valid is high during the ring reset");
  end

  // pass-through bus
  logic [128:0] pt_sampled [2];
  int pt_depth = 0;

  always @(negedge core_clk) pt_in = {1'($urandom), $urandom, $urandom, $urandom, $urandom};

  always @(posedge core_clk) begin
    if (pt_depth == 2) begin
      checks++;
      if (pt_out !== pt_sampled[1]) fail($sformatf("pt_out %h, pt_in two cycles earlier %h", pt_out, pt_sampled[1]));
    end else begin
      pt_depth++;
    end
    pt_sampled[1] = pt_sampled[0];
    pt_sampled[0] = pt_in;
  end

  // ring master
  logic [7:0] ring_received [$];
  longint ring_received_at [$];
  realtime frame_start;

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_rst_n && ring_out_valid) begin
      ring_received.push_back(ring_out_data);
      ring_received_at.push_back(ring_cycle);
    end
  end

  task automatic ring_transfer(input logic [7:0] frame [FRAME_BYTES], output logic [7:0] reply [FRAME_BYTES]);
    longint sent_at [FRAME_BYTES];
    int waited;
    check(ring_received.size() == 0, "ring bytes without a frame");
    for (int b = 0; b < FRAME_BYTES; b++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[b];
      sent_at[b] = ring_cycle + 1;
      if (b == 0) frame_start = $realtime;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    waited = 0;
    while (ring_received.size() < FRAME_BYTES) begin
      @(negedge ring_clk);
      waited++;
      if (waited > FRAME_TIMEOUT) fail($sformatf("ring frame %p returned %0d bytes", frame, ring_received.size()));
    end
    for (int b = 0; b < FRAME_BYTES; b++) begin
      reply[b] = ring_received.pop_front();
      check(ring_received_at[0] - sent_at[b] == RING_LATENCY,
            $sformatf("ring byte %0d left %0d ring cycles after it arrived", b, ring_received_at[0] - sent_at[b]));
      void'(ring_received_at.pop_front());
    end
    repeat (RING_GAP) @(negedge ring_clk);
  endtask

  task automatic ring_frame(input int op, input int hop, input bit done, input logic [7:0] address,
                            input logic [31:0] data, output logic [7:0] reply [FRAME_BYTES]);
    logic [7:0] frame [FRAME_BYTES];
    make_frame(op, address, data, frame);
    frame[0] = {done, 2'(op), 5'(hop)};
    ring_transfer(frame, reply);
    check(reply[1] == address, $sformatf("ring address byte %h came back as %h", address, reply[1]));
  endtask

  // register shadow
  logic [31:0] shadow_ctrl [NUM_CHANNELS];
  logic [31:0] shadow_mix [NUM_CHANNELS];
  logic [31:0] shadow_sym [NUM_CHANNELS];
  logic [31:0] shadow_dmrs [NUM_CHANNELS];
  logic [31:0] shadow_loop [NUM_CHANNELS];
  logic [31:0] shadow_error = '0;
  int sets_complete [NUM_CHANNELS];
  int sets_dropped [NUM_CHANNELS];

  function automatic bit register_value(logic [7:0] address, output logic [31:0] value);
    int c;
    value = '0;
    if (address == ADDR_ID) value = ID_VALUE;
    else if (address == ADDR_CONFIG) value = CONFIG_VALUE;
    else if (address == ADDR_ERROR) value = shadow_error;
    else if (address >= 8'h10 && address < 8'h10 + 8'(16 * NUM_CHANNELS) && address[3:0] <= 4'h5) begin
      c = (address - 8'h10) / 16;
      case (address[3:0])
        4'h0: value = shadow_ctrl[c];
        4'h1: value = shadow_mix[c];
        4'h2: value = shadow_sym[c];
        4'h3: value = shadow_dmrs[c];
        4'h4: value = shadow_loop[c];
        default: value = {16'(sets_dropped[c]), 16'(sets_complete[c])};
      endcase
    end else begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void shadow_write(logic [7:0] address, logic [31:0] value);
    int c;
    if (address == ADDR_ERROR) shadow_error &= ~value;
    if (address >= 8'h10 && address < 8'h10 + 8'(16 * NUM_CHANNELS)) begin
      c = (address - 8'h10) / 16;
      case (address[3:0])
        4'h0: shadow_ctrl[c] = value & 32'h3;
        4'h1: shadow_mix[c] = value;
        4'h2: shadow_sym[c] = value;
        4'h3: shadow_dmrs[c] = value & 32'h00FF_FFFF;
        4'h4: shadow_loop[c] = value & 32'hFF;
        default: ;
      endcase
    end
  endfunction

  task automatic reg_read(logic [7:0] address, output logic [31:0] value);
    logic [7:0] reply [FRAME_BYTES];
    logic [31:0] expected;
    bit mapped;
    mapped = register_value(address, expected);
    ring_frame(OP_READ, 0, 1'b0, address, 32'h0, reply);
    value = {reply[5], reply[4], reply[3], reply[2]};
    check(reply[0] == {1'b1, 2'(OP_READ), 5'd0}, $sformatf("read of %h: byte 0 came back as %h", address, reply[0]));
    check(reply[6] == (mapped ? RING_DONE : RING_UNMAPPED),
          $sformatf("read of %h: status %h", address, reply[6]));
    check(value == expected, $sformatf("read of %h gave %h, expected %h", address, value, expected));
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] value);
    logic [7:0] reply [FRAME_BYTES];
    logic [31:0] unused;
    bit mapped;
    mapped = register_value(address, unused);
    ring_frame(OP_WRITE, 0, 1'b0, address, value, reply);
    check(reply[0] == {1'b1, 2'(OP_WRITE), 5'd0}, $sformatf("write of %h: byte 0 came back as %h", address, reply[0]));
    check({reply[5], reply[4], reply[3], reply[2]} == value, $sformatf("write of %h: data bytes changed", address));
    check(reply[6] == (mapped ? RING_DONE : RING_UNMAPPED),
          $sformatf("write of %h: status %h", address, reply[6]));
    if (mapped) shadow_write(address, value);
  endtask

  function automatic logic [7:0] channel_register(int channel, logic [7:0] offset);
    return 8'h10 + 8'(16 * channel) + offset;
  endfunction

  task automatic check_registers();
    logic [31:0] value;
    reg_read(ADDR_ID, value);
    reg_read(ADDR_CONFIG, value);
    reg_read(ADDR_ERROR, value);
    reg_read(8'h03, value);
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      for (int offset = 0; offset <= 6; offset++) reg_read(channel_register(c, 8'(offset)), value);
    end
  endtask

  // ring bursts, one entry per ring cycle with the byte driven and the byte expected back under a mask
  bit burst_valid [$];
  logic [7:0] burst_data [$];
  logic [7:0] burst_expected [$];
  logic [7:0] burst_mask [$];

  function automatic void burst_idle(int cycles);
    repeat (cycles) begin
      burst_valid.push_back(1'b0);
      burst_data.push_back(8'h00);
      burst_expected.push_back(8'h00);
      burst_mask.push_back(8'h00);
    end
  endfunction

  function automatic void burst_frame(logic [7:0] frame [FRAME_BYTES], logic [7:0] reply [FRAME_BYTES],
                                      logic [7:0] mask [FRAME_BYTES], int length, int gap);
    for (int b = 0; b < length; b++) begin
      burst_valid.push_back(1'b1);
      burst_data.push_back(frame[b]);
      burst_expected.push_back(reply[b]);
      burst_mask.push_back(mask[b]);
    end
    burst_idle(gap);
  endfunction

  function automatic void make_frame(int op, logic [7:0] address, logic [31:0] data,
                                     output logic [7:0] frame [FRAME_BYTES]);
    frame[0] = {1'b0, 2'(op), 5'd0};
    frame[1] = address;
    frame[2] = data[7:0];
    frame[3] = data[15:8];
    frame[4] = data[23:16];
    frame[5] = data[31:24];
    frame[6] = 8'h00;
  endfunction

  function automatic void burst_read(logic [7:0] address, int gap);
    logic [7:0] frame [FRAME_BYTES];
    logic [7:0] reply [FRAME_BYTES];
    logic [7:0] mask [FRAME_BYTES] = '{default: 8'hFF};
    logic [31:0] value;
    bit mapped;
    mapped = register_value(address, value);
    make_frame(OP_READ, address, 32'h0, frame);
    make_frame(OP_READ, address, value, reply);
    reply[0] = frame[0] | 8'h80;
    reply[6] = mapped ? RING_DONE : RING_UNMAPPED;
    burst_frame(frame, reply, mask, FRAME_BYTES, gap);
  endfunction

  function automatic void burst_write(logic [7:0] address, logic [31:0] value, int gap);
    logic [7:0] frame [FRAME_BYTES];
    logic [7:0] reply [FRAME_BYTES];
    logic [7:0] mask [FRAME_BYTES] = '{default: 8'hFF};
    logic [31:0] unused;
    bit mapped;
    mapped = register_value(address, unused);
    make_frame(OP_WRITE, address, value, frame);
    reply = frame;
    reply[0] = frame[0] | 8'h80;
    reply[6] = mapped ? RING_DONE : RING_UNMAPPED;
    burst_frame(frame, reply, mask, FRAME_BYTES, gap);
    if (mapped) shadow_write(address, value);
  endfunction

  // a read behind a write still in progress is answered busy, and its data bytes are not defined
  function automatic void burst_busy_read(logic [7:0] address, int gap);
    logic [7:0] frame [FRAME_BYTES];
    logic [7:0] reply [FRAME_BYTES];
    logic [7:0] mask [FRAME_BYTES] = '{8'hFF, 8'hFF, 8'h00, 8'h00, 8'h00, 8'h00, 8'hFF};
    make_frame(OP_READ, address, 32'h0, frame);
    reply = frame;
    reply[0] = frame[0] | 8'h80;
    reply[6] = RING_BUSY;
    burst_frame(frame, reply, mask, FRAME_BYTES, gap);
  endfunction

  // a frame cut before its status byte passes as it arrived
  function automatic void burst_cut(int op, logic [7:0] address, int length, int gap);
    logic [7:0] frame [FRAME_BYTES];
    logic [7:0] reply [FRAME_BYTES];
    logic [7:0] mask [FRAME_BYTES] = '{default: 8'hFF};
    make_frame(op, address, 32'h5A5A_A5A5, frame);
    reply = frame;
    burst_frame(frame, reply, mask, length, gap);
  endfunction

  task automatic ring_burst();
    longint sent_at [$];
    int waited;
    int sent;
    check(ring_received.size() == 0, "ring bytes before a burst");
    foreach (burst_valid[k]) begin
      @(negedge ring_clk);
      ring_in_valid = burst_valid[k];
      ring_in_data = burst_data[k];
      if (burst_valid[k]) sent_at.push_back(ring_cycle + 1);
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    waited = 0;
    while (ring_received.size() < sent_at.size()) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 2 * FRAME_TIMEOUT) fail($sformatf("burst of %0d bytes returned %0d", sent_at.size(), ring_received.size()));
    end
    repeat (RING_GAP) @(negedge ring_clk);
    check(ring_received.size() == sent_at.size(),
          $sformatf("burst of %0d bytes returned %0d", sent_at.size(), ring_received.size()));
    sent = 0;
    foreach (burst_valid[k]) begin
      if (!burst_valid[k]) continue;
      check(ring_received_at[0] == sent_at[sent] + RING_LATENCY,
            $sformatf("burst byte %0d left %0d ring cycles after it arrived", sent, ring_received_at[0] - sent_at[sent]));
      check((ring_received[0] & burst_mask[k]) == (burst_expected[k] & burst_mask[k]),
            $sformatf("burst byte %0d came back as %h, expected %h under mask %h", sent, ring_received[0],
                      burst_expected[k], burst_mask[k]));
      void'(ring_received.pop_front());
      void'(ring_received_at.pop_front());
      sent++;
    end
    burst_valid.delete();
    burst_data.delete();
    burst_expected.delete();
    burst_mask.delete();
  endtask

  // dfe stream
  bit beats_on = 1'b0;
  bit beats_paused = 1'b0;
  int fixed_spacing = 0;
  longint beat_index = 0;
  longint beat_not_before = 0;

  // stop placement
  int stop_shift = 0;
  int stopping = -1;
  realtime stop_window [2];
  longint planned_beat = -1;
  longint planned_cycle = 0;

  // stimulus
  localparam int TONES = 6;
  real tone_bin [2][TONES];
  real tone_amplitude [2][TONES];
  real tone_phase [2][TONES];
  int noise_amplitude = 0;

  function automatic logic [15:0] to_sample(real value);
    return 16'(clip(longint'($floor(value + 0.5)), -32768, 32767));
  endfunction

  // six tones an antenna, with amplitudes in steps and random phases
  function automatic void set_tones(real frequencies [2][TONES], real first_amplitude, real amplitude_step);
    for (int a = 0; a < 2; a++) begin
      for (int k = 0; k < TONES; k++) begin
        tone_bin[a][k] = frequencies[a][k];
        tone_amplitude[a][k] = first_amplitude + amplitude_step * k;
        tone_phase[a][k] = real'($urandom_range(999)) / 1000.0;
      end
    end
  endfunction

  function automatic logic [31:0] tone_sum(int antenna, longint index);
    real in_phase;
    real quadrature;
    real turns;
    in_phase = 0.0;
    quadrature = 0.0;
    for (int k = 0; k < TONES; k++) begin
      turns = fraction(tone_bin[antenna][k] * 15.0e3 / BEAT_RATE_HZ * index) + tone_phase[antenna][k];
      in_phase += tone_amplitude[antenna][k] * $cos(2.0 * PI * turns);
      quadrature += tone_amplitude[antenna][k] * $sin(2.0 * PI * turns);
    end
    if (noise_amplitude > 0) begin
      in_phase += real'(int'($urandom_range(2 * noise_amplitude)) - noise_amplitude);
      quadrature += real'(int'($urandom_range(2 * noise_amplitude)) - noise_amplitude);
    end
    return {to_sample(quadrature), to_sample(in_phase)};
  endfunction

  // antenna 0 rounds to -32,760 in the mixer at phase 0, 7 LSB inside the saturation limit, and antenna 1
  // is a tone clipped at full scale that saturates both mixer outputs
  function automatic logic [63:0] stimulus(longint index);
    case (test_name)
      "saturation": return {tone_sum(1, index), 16'(-300), 16'(-32760)};
      "restart", "restart_0", "two_slot", "late_drop": return {tone_sum(1, index), tone_sum(0, index)};
      default: return '0;
    endcase
  endfunction

  // channel model
  bit model_on [NUM_CHANNELS];
  int model_grid [NUM_CHANNELS];
  logic [31:0] mix_phase [NUM_CHANNELS];
  logic [31:0] sym_phase [NUM_CHANNELS];
  longint slot_origin [NUM_CHANNELS];
  longint first_slot [NUM_CHANNELS];
  longint integrator [NUM_CHANNELS][STREAMS][CIC_STAGES];
  longint comb [NUM_CHANNELS][STREAMS][CIC_STAGES];
  longint line [NUM_CHANNELS][STREAMS][FIR_TAPS];
  logic [15:0] theta [NUM_CHANNELS][7];
  longint theta_slot [NUM_CHANNELS][7];
  logic [31:0] captured [NUM_CHANNELS][2][7][256];

  function automatic longint floor_divide(longint value, longint divisor);
    longint quotient;
    quotient = value / divisor;
    if (value % divisor != 0 && value < 0) quotient--;
    return quotient;
  endfunction

  function automatic void model_start(int c, int grid);
    model_on[c] = 1'b1;
    model_grid[c] = grid;
    mix_phase[c] = '0;
    sym_phase[c] = '0;
    for (int s = 0; s < STREAMS; s++) begin
      for (int k = 0; k < CIC_STAGES; k++) integrator[c][s][k] = 0;
    end
    if (grid == GRID_15K) begin
      slot_origin[c] = 0;
      first_slot[c] = floor_divide(beat_index + slot_beats(grid) - 1, slot_beats(grid));
    end else begin
      slot_origin[c] = floor_divide(beat_index + SUBFRAME_BEATS - 1, SUBFRAME_BEATS) * SUBFRAME_BEATS;
      first_slot[c] = 0;
    end
  endfunction

  function automatic void model_beat(int c, longint index, logic [63:0] data);
    int grid;
    longint offset;
    longint slot;
    int position;
    int phase;
    longint sin_value;
    longint cos_value;
    longint mixed [STREAMS];
    grid = model_grid[c];
    offset = index - slot_origin[c];
    slot = floor_divide(offset, slot_beats(grid));
    position = int'(offset - slot * slot_beats(grid));

    // oscillator
    phase = int'(mix_phase[c][31:22]);
    sin_value = sine(phase);
    cos_value = sine(phase + 256);
    for (int l = 0; l < 7; l++) begin
      if (position == first_useful_beat(grid, l)) begin
        theta[c][l] = sym_phase[c][31:16];
        theta_slot[c][l] = slot;
      end
    end
    mix_phase[c] += shadow_mix[c];
    if (grid == GRID_3K75 && slot >= 0 && position >= 7 * 8448) sym_phase[c] += GUARD_WORD;
    else sym_phase[c] += shadow_sym[c];

    // mixer
    mix(longint'($signed(data[15:0])), longint'($signed(data[31:16])), sin_value, cos_value, mixed[0], mixed[1]);
    mix(longint'($signed(data[47:32])), longint'($signed(data[63:48])), sin_value, cos_value, mixed[2], mixed[3]);

    decimator_beat(c, index, mixed);
  endfunction

  function automatic void decimator_beat(int c, longint index, longint mixed [STREAMS]);
    int grid;
    int position;
    int cic_mask;
    int block_mask;
    longint value;
    longint difference;
    longint accumulator;
    longint out [STREAMS];
    grid = model_grid[c];
    position = int'(index % SUBFRAME_BEATS) - (grid == GRID_15K ? 7 : 15);
    cic_mask = grid == GRID_15K ? 7 : 15;
    block_mask = grid == GRID_15K ? 15 : 31;

    for (int s = 0; s < STREAMS; s++) begin
      integrator[c][s][0] = wrap(integrator[c][s][0] + (grid == GRID_15K ? mixed[s] * 8 : mixed[s]), 29);
      integrator[c][s][1] = wrap(integrator[c][s][1] + (integrator[c][s][0] >>> 3), 26);
      integrator[c][s][2] = wrap(integrator[c][s][2] + (integrator[c][s][1] >>> 3), 23);
    end
    if ((position & cic_mask) != cic_mask) return;

    // comb and fir delay line
    for (int s = 0; s < STREAMS; s++) begin
      value = integrator[c][s][2] >>> 1;
      for (int k = 0; k < CIC_STAGES; k++) begin
        difference = wrap(value - comb[c][s][k], 22);
        comb[c][s][k] = value;
        value = difference;
      end
      for (int k = FIR_TAPS - 1; k > 0; k--) line[c][s][k] = line[c][s][k-1];
      line[c][s][0] = clip(value >>> 4, -65536, 65535);
    end
    if ((position & block_mask) != block_mask) return;

    for (int s = 0; s < STREAMS; s++) begin
      accumulator = FIR_START;
      for (int k = 0; k < FIR_TAPS; k++) accumulator += fir_tap(k) * line[c][s][FIR_TAPS-1-k];
      out[s] = clip(accumulator >>> 16, -32767, 32767);
    end
    capture_output(c, index, out);
  endfunction

  // sample n of symbol l is output k_l + 1 + n of the slot, and symbol 6 of a 15 kHz slot ends with
  // output 0 of the next one
  function automatic void capture_output(int c, longint index, longint out [STREAMS]);
    int grid;
    int ratio;
    int per_slot;
    int lead;
    int stride;
    int points;
    longint output_index;
    longint slot;
    longint slot_output;
    longint symbol;
    longint sample;
    grid = model_grid[c];
    ratio = grid == GRID_15K ? 16 : 32;
    per_slot = slot_beats(grid) / ratio;
    lead = grid == GRID_15K ? 11 : 9;
    stride = grid == GRID_15K ? 137 : 264;
    points = grid == GRID_15K ? 128 : 256;
    output_index = floor_divide(index - slot_origin[c] - (grid == GRID_15K ? 22 : 46), ratio);

    for (int back = 0; back < 2; back++) begin
      slot = floor_divide(output_index, per_slot) - back;
      slot_output = output_index - slot * per_slot;
      if (slot < first_slot[c] || slot_output < lead) continue;
      symbol = (slot_output - lead) / stride;
      sample = (slot_output - lead) % stride;
      if (symbol > 6 || sample >= points) continue;
      captured[c][0][symbol][sample] = {out[1][15:0], out[0][15:0]};
      captured[c][1][symbol][sample] = {out[3][15:0], out[2][15:0]};
      if (sample == points - 1) symbol_captured(c, slot, int'(symbol));
    end
  endfunction

  // sets and the combiner
  typedef struct {
    int channel;
    longint slot;
    int first_bin;
    int tones;
    int slots;
    int transmissions;
    int tag;
  } plan_t;

  plan_t plans [$];
  logic [63:0] entries [NUM_CHANNELS][512];
  logic [23:0] loop_phase [NUM_CHANNELS][2];
  logic [23:0] loop_frequency [NUM_CHANNELS][2];
  logic [15:0] measured [NUM_CHANNELS][2];
  logic [15:0] previous [NUM_CHANNELS][2];

  logic [63:0] expected_headers [NUM_CHANNELS][$];
  logic [63:0] expected_res [NUM_CHANNELS][$];
  logic [63:0] expected_refused [$];

  function automatic logic [63:0] header(int re_count, int status, int channel, int tag);
    logic [63:0] beat;
    beat = '0;
    beat[12:0] = 13'(re_count > MAX_REFUSED_RE ? MAX_REFUSED_RE : re_count);
    beat[17:16] = 2'(status);
    beat[19:18] = 2'(channel);
    beat[31:24] = 8'(tag);
    return beat;
  endfunction

  function automatic void loop_update(int c, int a, logic [15:0] phase, bit first);
    logic [23:0] fine;
    logic [23:0] predicted;
    longint error;
    fine = {phase, 8'h00};
    if (first) begin
      loop_phase[c][a] = fine;
      loop_frequency[c][a] = '0;
    end else begin
      predicted = loop_phase[c][a] + 24'(7) * loop_frequency[c][a];
      error = wrap(longint'(fine) - longint'(predicted), 24);
      loop_phase[c][a] = predicted + 24'(error >>> shadow_loop[c][3:0]);
      loop_frequency[c][a] = loop_frequency[c][a] + 24'(error >>> shadow_loop[c][7:4]);
    end
    previous[c][a] = measured[c][a];
    measured[c][a] = phase;
  endfunction

  // rewrites data symbols first to last of the first transmission, each at its distance from the reference dmrs
  function automatic void rewrite(int c, int tones, int first, int last, int reference, int dmrs, bit slope);
    logic [15:0] difference;
    logic [23:0] step [2];
    logic [23:0] rotation [2];
    logic [63:0] entry;
    longint part_i [2];
    longint part_q [2];
    longint sum_i;
    longint sum_q;
    int distance;
    for (int a = 0; a < 2; a++) begin
      difference = measured[c][a] - previous[c][a];
      step[a] = slope ? 24'((longint'($signed(difference)) * 2396745 + 32768) >>> 16) : 24'(0);
    end
    for (int g = first; g <= last; g++) begin
      distance = 7 * (g / 6) + g % 6 + int'(g % 6 >= dmrs) - reference;
      for (int a = 0; a < 2; a++) begin
        rotation[a] = 24'(0) - {measured[c][a], 8'h00} - 24'(longint'(distance) * longint'($signed(step[a])));
      end
      for (int t = 0; t < tones; t++) begin
        entry = entries[c][g * tones + t];
        rotate(entry[31:0], int'(rotation[0]), part_i[0], part_q[0]);
        rotate(entry[63:32], int'(rotation[1]), part_i[1], part_q[1]);
        sum_i = part_i[0] + part_i[1];
        sum_q = part_q[0] + part_q[1];
        entries[c][g * tones + t] = {sum_q[31:0], sum_i[31:0]};
      end
    end
  endfunction

  function automatic void symbol_captured(int c, longint slot, int symbol);
    int found;
    int grid;
    int points;
    int bits;
    int dmrs;
    int relative;
    int transmission;
    int slot_index;
    int base;
    int tones;
    int data_symbol;
    int distance;
    int bin;
    logic [31:0] words [2][256];
    logic [23:0] rotation [2];
    logic [63:0] entry;
    longint part_i [2];
    longint part_q [2];
    longint correlation_i [2];
    longint correlation_q [2];
    plan_t plan;

    found = -1;
    foreach (plans[p]) begin
      if (plans[p].channel == c && slot >= plans[p].slot
          && slot < plans[p].slot + plans[p].slots * plans[p].transmissions) found = p;
    end
    if (found < 0) return;
    plan = plans[found];
    grid = model_grid[c];
    points = grid == GRID_15K ? 128 : 256;
    bits = grid == GRID_15K ? 7 : 8;
    dmrs = dmrs_symbol(grid);
    relative = int'(slot - plan.slot);
    transmission = relative / plan.slots;
    slot_index = relative % plan.slots;
    tones = plan.tones;
    base = 6 * slot_index * tones;
    if (theta_slot[c][symbol] != slot) fail($sformatf("model: no symbol phase for symbol %0d of slot %0d", symbol, slot));

    // fft of both antennas
    for (int a = 0; a < 2; a++) begin
      for (int n = 0; n < 256; n++) words[a][n] = n < points ? captured[c][a][symbol][n] : '0;
      transform(words[a], bits);
    end

    if (symbol == dmrs) begin
      for (int a = 0; a < 2; a++) begin
        correlation_i[a] = 0;
        correlation_q[a] = 0;
        for (int t = 0; t < tones; t++) begin
          bin = bit_reverse((plan.first_bin + t) & (points - 1), bits);
          correlate(correlation_i[a], correlation_q[a], words[a][bin], int'(shadow_dmrs[c] >> (2 * (t % 12))));
        end
        loop_update(c, a, 16'(cordic_angle(correlation_i[a], correlation_q[a]) + theta[c][symbol]),
                    transmission == 0 && slot_index == 0);
      end

      // from the second slot on, the first transmission is rewritten up to this dmrs with the slope
      if (transmission == 0 && slot_index > 0) begin
        rewrite(c, tones, slot_index == 1 ? 0 : 6 * (slot_index - 1) + dmrs, 6 * slot_index + dmrs - 1,
                7 * slot_index + dmrs, dmrs, 1'b1);
      end
    end else begin
      data_symbol = symbol - int'(symbol > dmrs);
      distance = symbol > dmrs ? symbol - dmrs : symbol + 7 - dmrs;
      for (int a = 0; a < 2; a++) begin
        if (transmission == 0) rotation[a] = {theta[c][symbol], 8'h00};
        else rotation[a] = {theta[c][symbol], 8'h00} - loop_phase[c][a] - 24'(distance) * loop_frequency[c][a];
      end
      for (int t = 0; t < tones; t++) begin
        bin = bit_reverse((plan.first_bin + t) & (points - 1), bits);
        for (int a = 0; a < 2; a++) rotate(words[a][bin], int'(rotation[a]), part_i[a], part_q[a]);
        if (transmission == 0) begin
          entries[c][base + data_symbol * tones + t] = {16'(clip(part_q[1], -32768, 32767)), 16'(clip(part_i[1], -32768, 32767)),
                                                        16'(clip(part_q[0], -32768, 32767)), 16'(clip(part_i[0], -32768, 32767))};
        end else begin
          entry = entries[c][base + data_symbol * tones + t];
          entry[31:0] = entry[31:0] + 32'(part_i[0] + part_i[1]);
          entry[63:32] = entry[63:32] + 32'(part_q[0] + part_q[1]);
          entries[c][base + data_symbol * tones + t] = entry;
        end
      end
    end
    if (symbol != 6) return;

    // a set of one-slot transmissions rewrites its first transmission without a slope, a longer one its last
    // slot's symbols after the dmrs with the slope
    if (transmission == 0 && plan.slots == 1) rewrite(c, tones, 0, 5, dmrs, dmrs, 1'b0);
    else if (transmission == 0 && slot_index == plan.slots - 1) begin
      rewrite(c, tones, 6 * slot_index + dmrs, 6 * slot_index + 5, 7 * slot_index + dmrs, dmrs, 1'b1);
    end
    if (relative != plan.slots * plan.transmissions - 1) return;

    expected_headers[c].push_back(header(6 * tones * plan.slots, SET_COMPLETE, c, plan.tag));
    for (int e = 0; e < 6 * tones * plan.slots; e++) expected_res[c].push_back(entries[c][e]);
    plans.delete(found);
  endfunction

  // demodulator stream
  bit ready_random = 1'b0;
  logic [63:0] set_header;
  logic [63:0] set_res [$];
  bit in_set = 1'b0;
  bit stalled = 1'b0;
  logic [63:0] stalled_data;
  logic stalled_last;
  int sets_received = 0;

  bit ready_hold = 1'b0;

  always @(negedge core_clk) demod_tready = ready_hold ? 1'b0 : ready_random ? 1'($urandom_range(1)) : 1'b1;

  function automatic void header_alone(logic [63:0] beat);
    int channel;
    channel = int'(beat[19:18]);
    if (beat[17:16] == 2'(SET_REFUSED)) begin
      if (expected_refused.size() == 0) fail($sformatf("unexpected refused header %h", beat));
      check(beat == expected_refused[0], $sformatf("refused header %h, expected %h", beat, expected_refused[0]));
      void'(expected_refused.pop_front());
      return;
    end
    if (channel >= NUM_CHANNELS || expected_headers[channel].size() == 0) fail($sformatf("unexpected header %h", beat));
    check(beat == expected_headers[channel][0], $sformatf("header %h, expected %h", beat, expected_headers[channel][0]));
    check(beat[17:16] != 2'(SET_COMPLETE) || beat[12:0] == 0, $sformatf("complete set %h sent without its REs", beat));
    void'(expected_headers[channel].pop_front());
  endfunction

  function automatic void set_received();
    int channel;
    int misses;
    logic [63:0] expected;
    channel = int'(set_header[19:18]);
    if (channel >= NUM_CHANNELS || expected_headers[channel].size() == 0) fail($sformatf("unexpected set %h", set_header));
    expected = expected_headers[channel].pop_front();
    check(set_header == expected, $sformatf("set header %h, expected %h", set_header, expected));
    check(set_res.size() == int'(set_header[12:0]),
          $sformatf("set %h carried %0d REs", set_header, set_res.size()));
    misses = 0;
    foreach (set_res[e]) begin
      if (expected_res[channel].size() == 0) fail("more REs than the model produced");
      expected = expected_res[channel].pop_front();
      checks++;
      if (set_res[e] != expected) begin
        if (misses < 4) begin
          $display("channel %0d tag %h RE %0d: I %0d Q %0d, expected I %0d Q %0d", channel, set_header[31:24], e,
                   $signed(set_res[e][31:0]), $signed(set_res[e][63:32]), $signed(expected[31:0]),
                   $signed(expected[63:32]));
        end
        misses++;
      end
    end
    if (misses != 0) fail($sformatf("%0d of the %0d REs of set %h differ from the model", misses, set_res.size(), set_header));
  endfunction

  always @(posedge core_clk) begin
    if (stalled) begin
      checks++;
      if (demod_tvalid !== 1'b1 || demod_tdata !== stalled_data || demod_tlast !== stalled_last) begin
        fail("demodulator stream changed while demod_tready was low");
      end
    end
    stalled = demod_tvalid === 1'b1 && demod_tready === 1'b0;
    stalled_data = demod_tdata;
    stalled_last = demod_tlast;

    if (core_rst_n && demod_tvalid && demod_tready) begin
      if (!in_set) begin
        if (demod_tlast) begin
          header_alone(demod_tdata);
          sets_received++;
        end else begin
          set_header = demod_tdata;
          set_res.delete();
          in_set = 1'b1;
          check(demod_tdata[17:16] == 2'(SET_COMPLETE), $sformatf("header %h is followed by REs", demod_tdata));
        end
      end else begin
        set_res.push_back(demod_tdata);
        if (demod_tlast) begin
          set_received();
          sets_received++;
          in_set = 1'b0;
        end
      end
    end
  end

  function automatic bit stream_pending();
    if (plans.size() != 0 || expected_refused.size() != 0 || in_set) return 1'b1;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (expected_headers[c].size() != 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic wait_stream(int limit);
    int waited;
    waited = 0;
    while (stream_pending()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) fail($sformatf("sets still owed after %0d cycles: %0d planned, %0d refused, %0d and %0d on the channels",
                                         limit, plans.size(), expected_refused.size(), expected_headers[0].size(),
                                         expected_headers[1].size()));
    end
  endtask

  // dfe driver, with 7 of every 40 beats 3 cycles apart and the others 4, which is 3.825 on average
  function automatic int beat_spacing(longint index);
    if (fixed_spacing != 0) return fixed_spacing;
    return (index % 40) % 6 == 0 ? 3 : 4;
  endfunction

  // a beat that completes a CIC sample of the stopping channel waits until the write of its stop has surely
  // taken effect, so that the model knows every sample that reached the comb
  function automatic bit beat_held(longint index);
    int position;
    int mask;
    if (stopping < 0 || $realtime < stop_window[0] || $realtime > stop_window[1]) return 1'b0;
    position = int'(index % SUBFRAME_BEATS) - (model_grid[stopping] == GRID_15K ? 7 : 15);
    mask = model_grid[stopping] == GRID_15K ? 7 : 15;
    return (position & mask) == mask;
  endfunction

  initial begin
    int wait_left;
    longint last_beat;
    logic [63:0] data;
    wait_left = 0;
    last_beat = -3;
    forever begin
      @(negedge core_clk);
      dfe_tvalid = 1'b0;
      sf_strobe = 1'b0;
      if (wait_left > 0) begin
        wait_left--;
      end else if (beats_on && !beats_paused && core_cycle >= beat_not_before && !beat_held(beat_index)) begin
        if (core_cycle - last_beat < 3) fail("two beats less than 3 cycles apart");
        if (beat_index == planned_beat) begin
          check(core_cycle == planned_cycle,
                $sformatf("beat %0d left in cycle %0d, planned for %0d", beat_index, core_cycle, planned_cycle));
        end
        if (stopping >= 0 && $realtime >= stop_window[0]) model_on[stopping] = 1'b0;
        last_beat = core_cycle;
        data = stimulus(beat_index);
        dfe_tdata = data;
        dfe_tvalid = 1'b1;
        sf_strobe = beat_index % SUBFRAME_BEATS == 0;
        for (int c = 0; c < NUM_CHANNELS; c++) begin
          if (model_on[c]) model_beat(c, beat_index, data);
        end
        beat_index++;
        wait_left = beat_spacing(beat_index) - 1;
      end
      if (!dfe_tvalid) dfe_tdata = {$urandom, $urandom};
    end
  end

  // grants
  int grant_words = 0;

  task automatic send_grant(logic [31:0] word0, logic [31:0] word1);
    logic [31:0] words [2];
    words[0] = word0;
    words[1] = word1;
    for (int w = 0; w < 2; w++) begin
      @(negedge core_clk);
      grant_valid = 1'b1;
      grant_data = words[w];
      do @(posedge core_clk); while (grant_ready !== 1'b1);
      grant_words++;
    end
    @(negedge core_clk);
    grant_valid = 1'b0;
    grant_data = '0;
  endtask

  task automatic grant_refused(int channel, int first_bin, int tones, int slots, int block, int tag);
    expected_refused.push_back(header(tones * 6 * slots, SET_REFUSED, channel, tag));
    shadow_error |= ERROR_REFUSED;
    send_grant(grant_word0(channel, first_bin, tones, slots, tag), grant_word1(block));
  endtask

  // the set runs in the channel's next slot, which the caller names
  task automatic grant_set(int channel, int first_bin, int tones, int transmissions, int tag, longint slot,
                           int slots = 1);
    longint into_slot;
    into_slot = beat_index - slot_origin[channel] - slot * slot_beats(model_grid[channel]);
    if (beats_on && (into_slot > -200 || into_slot < 200 - slot_beats(model_grid[channel]))) begin
      fail($sformatf("grant for slot %0d sent %0d beats before it", slot, -into_slot));
    end
    grant_queued(channel, first_bin, tones, slots, transmissions, tag, slot);
  endtask

  // a set that waits in the queue for its channel, so its slot follows from the dispatch rule
  task automatic grant_queued(int channel, int first_bin, int tones, int slots, int transmissions, int tag,
                              longint slot);
    plan_t plan;
    plan.channel = channel;
    plan.slot = slot;
    plan.first_bin = first_bin;
    plan.tones = tones;
    plan.slots = slots;
    plan.transmissions = transmissions;
    plan.tag = tag;
    plans.push_back(plan);
    sets_complete[channel]++;
    send_grant(grant_word0(channel, first_bin, tones, slots, tag), grant_word1(transmissions));
  endtask

  // channel control
  task automatic enable_channel(int c, int grid);
    @(posedge core_clk);
    beats_paused = 1'b1;
    reg_write(channel_register(c, ADDR_CH_CTRL[3:0]), {30'd0, 1'(grid), 1'b1});
    wait_cycles(4);
    model_start(c, grid);
    beats_paused = 1'b0;
  endtask

  task automatic disable_channel(int c);
    model_on[c] = 1'b0;
    reg_write(channel_register(c, ADDR_CH_CTRL[3:0]), shadow_ctrl[c] & ~32'h1);
  endtask

  // the write of a stop toggles its request 8.5 ring cycles after byte 0 is driven, and the core executes it
  // within 3 cycles of that, so beats within two ring cycles of the toggle may or may not be taken. The last beat
  // of a decimation block leaves delay cycles ahead of the toggle, with the beats around it 6 cycles apart.
  task automatic stop_after_block(int c, int delay);
    realtime byte_edge;
    realtime request;
    longint now_cycle;
    longint resume;
    longint block_end;
    int offset;
    int block_mask;
    int spacing;
    spacing = fixed_spacing;
    delay += stop_shift;
    offset = model_grid[c] == GRID_15K ? 7 : 15;
    block_mask = model_grid[c] == GRID_15K ? 15 : 31;
    @(negedge ring_clk);
    byte_edge = $realtime + 2 * RING_PERIOD_NS;
    @(negedge core_clk);
    beats_paused = 1'b1;
    fixed_spacing = 6;
    now_cycle = core_cycle;
    block_end = beat_index + 1;
    while (((int'(block_end % SUBFRAME_BEATS) - offset) & block_mask) != block_mask) block_end++;

    // first beat of the run up to the block end, at least 8 cycles ahead
    forever begin
      request = byte_edge + RING_PERIOD_NS / 2 + 8 * RING_PERIOD_NS;
      resume = now_cycle + longint'($ceil((request - $realtime) / core_period - 0.001)) - delay
               - 6 * (block_end - beat_index);
      if (resume >= now_cycle + 8) break;
      byte_edge += RING_PERIOD_NS;
    end
    beat_not_before = resume;
    planned_beat = block_end;
    planned_cycle = resume + 6 * (block_end - beat_index);
    stop_window[0] = request - 2 * RING_PERIOD_NS;
    stop_window[1] = request + 2 * RING_PERIOD_NS;
    stopping = c;
    beats_paused = 1'b0;

    while ($realtime < byte_edge - 1.5 * RING_PERIOD_NS) @(negedge ring_clk);
    reg_write(channel_register(c, ADDR_CH_CTRL[3:0]), shadow_ctrl[c] & ~32'h1);
    check(frame_start > byte_edge - 1.0 && frame_start < byte_edge + 1.0,
          $sformatf("stop frame started at %0.1f ns, planned for %0.1f ns", frame_start, byte_edge));
    while ($realtime <= stop_window[1]) @(posedge core_clk);
    check(beat_index > planned_beat, $sformatf("beat %0d of the stop was not sent", planned_beat));
    stopping = -1;
    planned_beat = -1;
    model_on[c] = 1'b0;
    fixed_spacing = spacing;
  endtask

  task automatic configure_channel(int c, logic [31:0] mix_word, logic [31:0] sym_word, logic [31:0] dmrs_ref,
                                   logic [31:0] loop);
    reg_write(channel_register(c, ADDR_MIX_WORD[3:0]), mix_word);
    reg_write(channel_register(c, ADDR_SYM_WORD[3:0]), sym_word);
    reg_write(channel_register(c, ADDR_DMRS_REF[3:0]), dmrs_ref);
    reg_write(channel_register(c, ADDR_LOOP[3:0]), loop);
  endtask

  // sets granted before the first beat are taken by then
  task automatic start_beats();
    wait_cycles(64);
    beats_on = 1'b1;
  endtask

  task automatic wait_beat(longint index);
    while (beat_index < index) @(posedge core_clk);
  endtask

  // bring-up
  task automatic power_on();
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      shadow_ctrl[c] = '0;
      shadow_mix[c] = '0;
      shadow_sym[c] = '0;
      shadow_dmrs[c] = '0;
      shadow_loop[c] = LOOP_RESET;
      sets_complete[c] = 0;
      sets_dropped[c] = 0;
      model_on[c] = 1'b0;
      model_grid[c] = GRID_15K;
      slot_origin[c] = 0;
      for (int a = 0; a < 2; a++) begin
        loop_phase[c][a] = '0;
        loop_frequency[c][a] = '0;
        measured[c][a] = '0;
        previous[c][a] = '0;
      end
      for (int l = 0; l < 7; l++) theta_slot[c][l] = -1;
    end
    #1.3;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #400.0;
    ring_rst_n = 1'b1;
    #23.0;
    core_rst_n = 1'b1;
    #600.0;
  endtask

  task automatic finish_test(int limit);
    wait_stream(limit);
    wait_cycles(500);
    check(!stream_pending() && sets_received > 0, "no set reached the demodulator stream");
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      check(expected_res[c].size() == 0, $sformatf("channel %0d owes %0d REs", c, expected_res[c].size()));
    end
    check_registers();
    wait_cycles(100);
    check(ring_received.size() == 0, "ring bytes without a frame");
    $display("%s: %0d checks passed, %0d sets, %0d beats, %0d core cycles", test_name, checks, sets_received, beat_index,
             core_cycle);
    if (!failed) done = 1'b1;
  endtask

  // register map, ring frames, refusals, drops and the error flags
  task automatic run_registers();
    logic [7:0] reply [FRAME_BYTES];
    logic [31:0] value;
    logic [7:0] unmapped [6] = '{8'h03, 8'h0F, 8'h16, 8'h1F, 8'h30, 8'hFF};
    int words_before;
    ready_random = 1'b1;

    // reset values, and addresses that are not mapped
    check_registers();
    foreach (unmapped[u]) begin
      reg_read(unmapped[u], value);
      reg_write(unmapped[u], 32'hFFFF_FFFF);
    end

    // writable fields
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      configure_channel(c, 32'hA5C3_0F1E ^ 32'(c), 32'h5A3C_F0E1 ^ 32'(c << 8), 32'hFFFF_FFFF, 32'hFFFF_FF42);
      reg_write(channel_register(c, ADDR_CH_CTRL[3:0]), 32'hFFFF_FFFC);
      reg_write(channel_register(c, ADDR_SET_COUNT[3:0]), 32'hFFFF_FFFF);
    end
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_CONFIG, 32'h0);
    reg_write(ADDR_ERROR, 32'hFFFF_FFFF);
    check_registers();

    // op codes other than read and write are answered and not executed
    for (int op = 0; op < 4; op += 3) begin
      ring_frame(op, 0, 1'b0, channel_register(0, ADDR_MIX_WORD[3:0]), 32'h1234_5678, reply);
      check(reply[0] == {1'b1, 2'(op), 5'd0}, $sformatf("op %0d: byte 0 came back as %h", op, reply[0]));
      check(reply[6] == RING_BAD_OP, $sformatf("op %0d: status %h", op, reply[6]));
    end

    // frames for later nodes, and frames already done, pass unchanged apart from the hop count
    ring_frame(OP_WRITE, 5, 1'b0, channel_register(1, ADDR_MIX_WORD[3:0]), 32'h0BAD_F00D, reply);
    check(reply[0] == {1'b0, 2'(OP_WRITE), 5'd4}, $sformatf("hop 5: byte 0 came back as %h", reply[0]));
    check({reply[6], reply[5], reply[4], reply[3], reply[2]} == 40'h00_0BAD_F00D, "hop 5: frame changed");
    ring_frame(OP_READ, 0, 1'b1, ADDR_ID, 32'hCAFE_0123, reply);
    check(reply[0] == {1'b1, 2'(OP_READ), 5'd0}, $sformatf("done frame: byte 0 came back as %h", reply[0]));
    check({reply[6], reply[5], reply[4], reply[3], reply[2]} == 40'h00_CAFE_0123, "done frame: frame changed");
    check_registers();

    // a refusal sets ERROR[0], which no other register shows
    grant_refused(2, -6, 12, 2, 3, 8'h21);
    wait_stream(2000);
    check_registers();
    grant_refused(0, 0, 4, 1, 1, 8'h22);

    // channel 0's set is armed and never sees a slot, so the grants behind the next one fill the queue
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      reg_write(channel_register(c, ADDR_CH_CTRL[3:0]), 32'h1);
    end
    send_grant(grant_word0(0, -8, 17, 5, 8'h30), grant_word1(1));
    expected_headers[0].push_back(header(510, SET_OVERRUN, 0, 8'h30));
    sets_dropped[0]++;
    grant_refused(0, 0, 12, 2, 1, 8'h31);
    grant_refused(3, 0, 128, 16, 512, 8'h32);
    grant_refused(1, 0, 73, 1, 1, 8'h33);
    grant_refused(1, 0, 43, 2, 1, 8'h34);
    wait_cycles(8);
    check(grant_ready === 1'b0, "grant_ready is high with four grants waiting");
    words_before = grant_words;
    fork
      send_grant(grant_word0(1, -36, MAX_TONES, 1, 8'h35), grant_word1(1));
    join_none
    wait_cycles(1000);
    check(grant_words == words_before, "a fifth grant was taken while four waited");
    check(expected_refused.size() == 4 && expected_headers[0].size() == 1,
          "a grant behind the busy channel left the queue");

    // the disable drops the armed set and refuses the grant that waited for the channel
    disable_channel(0);
    while (grant_words < words_before + 2) @(posedge core_clk);
    wait_cycles(200);
    expected_headers[1].push_back(header(432, SET_OVERRUN, 1, 8'h35));
    sets_dropped[1]++;
    disable_channel(1);
    shadow_error |= 32'h30;
    wait_stream(4000);
    check_registers();

    // each flag clears on its own
    reg_write(ADDR_ERROR, 32'h10);
    reg_read(ADDR_ERROR, value);
    reg_write(ADDR_ERROR, 32'h21);
    check_registers();
  endtask

  // both channels, with the mixer of channel 1 at phase 0 and saturating
  task automatic run_saturation();
    for (int k = 0; k < TONES; k++) begin
      tone_bin[1][k] = 0.0;
      tone_amplitude[1][k] = 0.0;
      tone_phase[1][k] = 0.0;
    end
    tone_bin[1][0] = 11.6;
    tone_amplitude[1][0] = 41000.0;
    tone_phase[1][0] = 0.1;
    configure_channel(0, 32'h00E9_999A, 32'h0010_0000, 32'h00E4_1B9C, LOOP_RESET);
    configure_channel(1, 32'h0, 32'h0, 32'h0072_D8B1, LOOP_RESET);
    enable_channel(0, GRID_15K);
    enable_channel(1, GRID_15K);
    grant_set(0, -36, MAX_TONES, 1, 8'h51, 0);
    grant_set(1, -36, MAX_TONES, 1, 8'h52, 0);
    start_beats();
  endtask

  // channel 1 runs on the 3.75 kHz grid, stops in mid-stream and starts again on the 15 kHz grid before
  // slot 1, while channel 0 runs a set of two transmissions. Channel 1 then stops and starts again after each
  // of its sets, and the set after every start is checked.
  localparam int ROUNDS = 6;

  function automatic bit channel_pending(int c);
    foreach (plans[p]) begin
      if (plans[p].channel == c) return 1'b1;
    end
    return expected_headers[c].size() != 0;
  endfunction

  task automatic run_restart();
    real frequencies [2][TONES] = '{'{-30.3, -12.7, -1.1, 6.6, 19.2, 28.9}, '{-25.8, -7.4, 2.3, 9.9, 15.5, 33.1}};
    int delays [ROUNDS] = '{133, 20, 39, 58, 77, 96};
    int first_bins [ROUNDS] = '{-30, -36, -24, -33, -18, -28};
    int tone_counts [ROUNDS] = '{60, 72, 48, 66, 36, 56};
    longint slot;
    set_tones(frequencies, 4000.0, 900.0);
    noise_amplitude = 300;
    ready_random = 1'b1;
    configure_channel(0, 32'hFF98_0000, 32'h0010_0000, 32'h00B1_4E27, 32'h21);
    configure_channel(1, 32'h0090_0000, 32'hFFF0_0000, 32'h0093_6CA5, LOOP_RESET);
    enable_channel(0, GRID_15K);
    enable_channel(1, GRID_3K75);
    grant_set(0, -36, MAX_TONES, 2, 8'h61, 0);
    start_beats();

    // stop distances from the end of a block, in cycles, where the 15 kHz rounds step by three beats and one
    // cycle, so that the six rounds meet every phase of the beat and the 15 kHz rounds spread over the block
    wait_beat(6000);
    stop_after_block(1, delays[0]);
    wait_beat(14800);
    enable_channel(1, GRID_15K);
    grant_set(1, first_bins[0], tone_counts[0], 1, 8'h62, 1);

    // beats 3 cycles apart outside the stops keep the later rounds short
    for (int r = 1; r < ROUNDS; r++) begin
      slot = 2 * r - 1;
      while (channel_pending(1)) begin
        @(posedge core_clk);
        if (beat_index > (slot + 1) * slot_beats(GRID_15K) + 4000) begin
          fail($sformatf("round %0d: the set of slot %0d is still owed at beat %0d", r, slot, beat_index));
        end
      end
      fixed_spacing = 3;
      stop_after_block(1, delays[r]);
      wait_cycles(200);
      enable_channel(1, GRID_15K);
      grant_set(1, first_bins[r], tone_counts[r], 1, 8'h62 + r, slot + 2);
    end
  endtask

  // channel 0 stops just after the start of slot 0 on the 3.75 kHz grid and of every third slot after it on
  // the 15 kHz grid, and starts again on the 15 kHz grid for a set in the next slot, while channel 1 runs a set
  // of two transmissions. The slot ahead of a stop holds no set of channel 0, because symbol 6 of a 15 kHz set
  // ends with output 0 of the next slot.
  localparam int ROUNDS_0 = 5;

  task automatic run_restart_0();
    real frequencies [2][TONES] = '{'{-32.6, -17.9, -5.2, 4.4, 14.8, 27.3}, '{-29.5, -10.6, -2.8, 7.1, 20.6, 34.2}};
    int distances [ROUNDS_0] = '{17, -2, -22, -42, -62};
    int first_bins [ROUNDS_0] = '{-32, -20, -36, -27, -16};
    int tone_counts [ROUNDS_0] = '{64, 40, 72, 54, 32};
    longint slot;
    set_tones(frequencies, 6000.0, -600.0);
    noise_amplitude = 250;
    ready_random = 1'b1;
    fixed_spacing = 3;
    configure_channel(0, 32'hFF70_0000, 32'h0013_3333, 32'h00A7_31E6, LOOP_RESET);
    configure_channel(1, 32'h0068_0000, 32'hFFF0_0000, 32'h005C_93D2, 32'h32);
    enable_channel(0, GRID_3K75);
    enable_channel(1, GRID_15K);
    grant_set(1, -36, MAX_TONES, 2, 8'h81, 0);
    start_beats();

    // each stop comes its distance in cycles after the end of block 0 of the slot, planned from the end of the
    // block before it. A stop up to about 40 cycles after that end leaves the decimator working on block 0,
    // whose output carries the slot mark and must not reach the capture writer after the restart. The 15 kHz
    // distances step by 20 cycles, so that a shift of every stop by up to a block keeps one stop in that range
    // and another in the gap before a block end, where only the beats still in the oscillator and mixer keep
    // the channel busy.
    for (int r = 0; r < ROUNDS_0; r++) begin
      slot = 3 * r;
      if (r > 0) begin
        wait_beat(slot * slot_beats(GRID_15K) - 8);
        check(!channel_pending(0), $sformatf("round %0d: the set of slot %0d is still owed at beat %0d", r, slot - 2,
                                             beat_index));
      end
      stop_after_block(0, distances[r] + 6 * (model_grid[0] == GRID_15K ? 16 : 32));
      wait_cycles(200);
      enable_channel(0, GRID_15K);
      wait_beat(slot * slot_beats(GRID_15K) + 250);
      grant_set(0, first_bins[r], tone_counts[r], 1, 8'h82 + r, slot + 1);
    end
  endtask

  // channel 0 on the 3.75 kHz grid beside two sets of channel 1, with every beat 3 cycles after the last
  task automatic run_grid_3k75();
    real frequencies [2][TONES] = '{'{-21.7, -8.4, -2.6, 3.3, 12.1, 30.2}, '{-33.9, -16.2, -0.4, 5.8, 17.7, 24.5}};
    set_tones(frequencies, 6500.0, -700.0);
    noise_amplitude = 200;
    fixed_spacing = 3;
    configure_channel(0, 32'h0031_0000, 32'h0013_3333, 32'h0036_C9E4, 32'h42);
    configure_channel(1, 32'hFFC8_0000, 32'h0010_0000, 32'h00D8_2B71, LOOP_RESET);
    enable_channel(0, GRID_3K75);
    enable_channel(1, GRID_15K);
    grant_set(0, -24, 48, 1, 8'h71, 0);
    grant_set(1, -36, MAX_TONES, 1, 8'h72, 0);
    start_beats();
    wait_beat(25000);
    grant_set(1, -20, 40, 1, 8'h73, 2);
  endtask

  // last beat of symbol l of a 15 kHz slot, which its sym_done follows by 52 cycles
  function automatic longint symbol_end(int symbol);
    return 16 * (11 + 137 * symbol + 127) + 22;
  endfunction

  // result slots of the ring node: a read that claims the second slot as the status of the first one leaves,
  // and a read cut after byte 2, each followed by a write with a read close behind it, which needs both slots
  task automatic run_ring_slots();
    reg_write(channel_register(0, ADDR_MIX_WORD[3:0]), 32'h1357_9BDF);
    burst_read(channel_register(0, ADDR_MIX_WORD[3:0]), 4);
    burst_read(ADDR_ID, 24);
    ring_burst();

    burst_write(channel_register(1, ADDR_MIX_WORD[3:0]), 32'h2468_ACE0, 1);
    burst_busy_read(ADDR_CONFIG, 24);
    ring_burst();

    burst_cut(OP_READ, ADDR_ID, 3, 24);
    burst_write(channel_register(1, ADDR_SYM_WORD[3:0]), 32'h0F1E_2D3C, 0);
    burst_busy_read(channel_register(1, ADDR_SYM_WORD[3:0]), 24);
    ring_burst();

    grant_refused(0, 0, 12, 1, 1, 8'hA1);
  endtask

  // channel 1 takes a two-slot set into its second record, and the grant behind it may leave the queue only
  // when that set enters its last slot, with the sym_done of symbol 6 of its first slot
  task automatic run_two_slot();
    real frequencies [2][TONES] = '{'{-19.6, -11.2, -3.7, 4.4, 10.8, 20.3}, '{-17.1, -8.9, -1.3, 6.2, 13.5, 18.7}};
    longint taken_at [2] = '{-1, -1};
    set_tones(frequencies, 5000.0, 600.0);
    noise_amplitude = 250;
    configure_channel(1, 32'h0058_0000, 32'h0010_0000, 32'h004E_B7C6, LOOP_RESET);
    enable_channel(1, GRID_15K);
    grant_set(1, -36, MAX_TONES, 1, 8'h81, 0);
    grant_queued(1, -21, 42, 2, 1, 8'h82, 1);
    grant_queued(1, -30, 60, 1, 1, 8'h83, 3);
    grant_refused(2, 0, 12, 1, 1, 8'h84);
    grant_refused(3, -4, 8, 1, 1, 8'h85);
    start_beats();

    // each grant below finds the queue full and enters as the set at its head is taken
    fork
      begin
        grant_refused(1, 0, 73, 1, 1, 8'h86);
        taken_at[0] = beat_index;
        grant_refused(2, 0, 12, 1, 1, 8'h87);
        taken_at[1] = beat_index;
      end
    join_none

    wait_beat(15360 + symbol_end(6) + 200);
    check(taken_at[0] > symbol_end(0), $sformatf("the two-slot set was taken at beat %0d, before the first set's symbol 0 ended",
                                                 taken_at[0]));
    check(taken_at[0] >= 0 && taken_at[0] <= symbol_end(0) + 100,
          $sformatf("the two-slot set was taken at beat %0d, not with the first set's symbol 0", taken_at[0]));
    check(taken_at[1] < 0 || taken_at[1] > 15360 + symbol_end(6),
          $sformatf("the grant behind the two-slot set was taken at beat %0d, before the set entered its last slot",
                    taken_at[1]));
    check(taken_at[1] >= 0 && taken_at[1] <= 15360 + symbol_end(6) + 100,
          $sformatf("the grant behind the two-slot set was taken at beat %0d, not as the set entered its last slot",
                    taken_at[1]));
  endtask

  // channel 0's second set waits for the first one's drain until just before its symbol 1 ends, so the set
  // drops and its store, already offered, still runs while the fft reads symbol 1 from the same macros. A
  // two-slot set follows.
  task automatic run_late_drop();
    real frequencies [2][TONES] = '{'{-33.4, -20.1, -6.8, 1.7, 14.6, 27.9}, '{-29.2, -15.5, -4.1, 8.3, 22.6, 34.4}};
    set_tones(frequencies, 3500.0, 1100.0);
    noise_amplitude = 300;
    configure_channel(0, 32'hFFD0_0000, 32'h0010_0000, 32'h0027_E4B9, LOOP_RESET);
    enable_channel(0, GRID_15K);
    grant_set(0, -36, MAX_TONES, 1, 8'h91, 0);
    send_grant(grant_word0(0, -36, MAX_TONES, 1, 8'h92), grant_word1(1));
    sets_dropped[0]++;
    start_beats();

    // The stall ends 140 beats (about 590 cycles) before symbol 1 of slot 1 ends. The drain of 432 REs and the
    // store of 72 tones then cannot both finish by its sym_done, and the store is offered about 150 cycles ahead.
    wait_beat(12000);
    ready_hold = 1'b1;
    wait_beat(15360 + symbol_end(1) - 140);
    check(demod_tvalid === 1'b1 && demod_tdata == header(6 * MAX_TONES, SET_COMPLETE, 0, 8'h91),
          "the first set's header was not waiting when the stall ended");
    expected_headers[0].push_back(header(6 * MAX_TONES, SET_OVERRUN, 0, 8'h92));
    shadow_error |= 32'h10;
    ready_hold = 1'b0;

    wait_beat(15360 + 8000);
    grant_set(0, -20, 36, 1, 8'h93, 2, 2);
  endtask

  initial begin
    wait (start);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("stop_shift=%d", stop_shift)) $display("every stop %0d cycles later", stop_shift);

    // a process's srandom is lost at its first delay in this simulator, so the seed goes to $urandom, which every
    // process draws from
    void'($urandom(seed));
    case (test_name)
      "registers", "ring_slots": watchdog_ns = 0.5e6;
      "two_slot": watchdog_ns = 3.0e6;
      "restart": watchdog_ns = 8.0e6;
      "restart_0": watchdog_ns = 8.0e6;
      default: watchdog_ns = 2.5e6;
    endcase
    $display("%s run, seed %0d, core_clk %0.2f ns", test_name, seed, core_period);
    fork
      begin
        #(watchdog_ns);
        if (!done) fail($sformatf("watchdog: the test did not finish within %0.1f ms", watchdog_ns / 1.0e6));
      end
    join_none

    power_on();
    run_started = 1'b1;
    wait (run_finished);
    finish_test(200000);
  end

  // one process for each scenario. Verilator inlines every task into the process that calls it, and a single process
  // holding all eight scenarios took eight minutes to compile.
`define RUN_PROCESS(name, task_name) \
  initial begin \
    wait (run_started); \
    if (test_name == name) begin \
      task_name(); \
      run_finished = 1'b1; \
    end \
  end

  `RUN_PROCESS("registers", run_registers)
  `RUN_PROCESS("saturation", run_saturation)
  `RUN_PROCESS("restart", run_restart)
  `RUN_PROCESS("restart_0", run_restart_0)
  `RUN_PROCESS("grid_3k75", run_grid_3k75)
  `RUN_PROCESS("ring_slots", run_ring_slots)
  `RUN_PROCESS("two_slot", run_two_slot)
  `RUN_PROCESS("late_drop", run_late_drop)

  initial begin
    wait (run_started);
    if (!(test_name inside {"registers", "saturation", "restart", "restart_0", "grid_3k75", "ring_slots", "two_slot",
                            "late_drop"})) begin
      fail($sformatf("no test named %s", test_name));
    end
  end

endmodule
