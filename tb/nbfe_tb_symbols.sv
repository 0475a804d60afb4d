module nbfe_tb_symbols (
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

  import nbfe_tb_pkg::*;

  // an RE passes when its magnitude lies within this fraction of its set's median.
  // QPSK has one modulus, so a wider spread means a lost, doubled or misplaced contribution.
  localparam real MAGNITUDE_TOLERANCE = 0.5;

  // a noise-free set without frequency offset is held to these bounds. Each RE is taken against the
  // median phase and magnitude of its own tone, because the response across the band is not flat
  // (3 degrees and 6% at bin 36), and the tone's median phase gets the wider bound. The clean datapath
  // stays within 1 degree, 1% and 0.9% rms of its tone, so small arithmetic faults show.
  localparam real PRECISION_DEGREES = 3.0;
  localparam real PRECISION_MAGNITUDE = 0.05;
  localparam real PRECISION_EVM = 0.02;
  localparam real PRECISION_TONE_DEGREES = 6.0;

  // a single tone has no neighbour to leak into its bin and carries the whole amplitude, so its
  // magnitude holds within 0.1% from symbol to symbol, with or without a frequency offset
  localparam real SINGLE_TONE_MAGNITUDE = 0.005;

  // its phase holds to the tone's median within 0.8 degrees at any offset, because every rewritten symbol is
  // interpolated between the DMRS on either side. A symbol given the wrong distance is off by a whole symbol's
  // phase step, 7.7 degrees at 300 Hz on the 15 kHz grid.
  localparam real SINGLE_TONE_DEGREES = 1.5;

  localparam int MAX_SETS = 256;
  localparam int MAX_RES = 512;
  localparam int GRANT_MARGIN = 64;
  localparam real TWO_PI = 6.283185307179586;
  localparam real CORE_RESET_NS = 300.0;
  localparam real RING_RESET_NS = 320.0;
  localparam real RING_PERIOD = 40.0;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  localparam int SPACING_PATTERN = 0;
  localparam int SPACING_RANDOM = 1;

  real core_period = 8.51;
  string test_name = "multitone";
  int unsigned seed = 1;
  real watchdog_ms = 7.0;

  initial begin
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    dfe_tvalid = 1'b0;
    dfe_tdata = '0;
    pt_in = '0;
    demod_tready = 1'b0;
    grant_valid = 1'b0;
    grant_data = '0;
    sf_strobe = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    done = 1'b0;
    void'($value$plusargs("period_ns=%f", core_period));
  end

  // both resets fall just after the start, so that the power-on assertion is an edge in two-state simulation
  initial begin
    wait (start);
    #0.3;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  bit failed = 1'b0;

  task automatic fail(string message);
    if (failed) return;
    failed = 1'b1;
    $display("%0.1f ns: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  longint checks = 0;

  function automatic bit missed(bit wrong);
    checks++;
    return wrong;
  endfunction

  // bench state
  longint core_cycle = 0;
  longint ring_cycle = 0;
  int core_release = 0;
  int ring_release = 0;

  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  longint ready_low_until = 0;
  bit hold_armed = 1'b0;
  int hold_tag = 0;
  int hold_element = -1;
  longint hold_cycles = 0;
  longint hold_until_boundary = 0;
  longint hold_until_beat = 0;
  longint ready_low_beat = 0;

  int spacing_mode = SPACING_PATTERN;
  int spacing_phase = 0;
  bit spurious_strobes = 1'b0;
  real noise_amplitude = 0.0;
  bit dfe_running = 1'b0;
  bit dfe_restart = 1'b0;
  longint dfe_restart_cycle = -1;
  longint beat_index = 0;
  int dfe_gap = 0;
  longint beats_sent = 0;
  longint first_beat_cycle = 0;
  longint last_beat_cycle = 0;
  longint slot_cycle [256];

  logic [128:0] pt_history [2];
  int pt_filled = 0;
  longint pt_count = 0;

  int grant_words_taken = 0;
  longint grant_taken_beat = 0;

  // sets, indexed by tag
  int next_tag = 0;
  int set_channel [MAX_SETS];
  int set_grid [MAX_SETS];
  int set_tones [MAX_SETS];
  int set_first_bin [MAX_SETS];
  int set_slots [MAX_SETS];
  int set_re_count [MAX_SETS];
  int set_allowed [MAX_SETS];
  int set_k0 [MAX_SETS];
  int set_status [MAX_SETS];
  bit set_single [MAX_SETS];
  bit set_outstanding [MAX_SETS];
  longint set_start [MAX_SETS];
  longint set_end [MAX_SETS];
  longint set_header_cycle [MAX_SETS];
  logic [31:0] set_carrier [MAX_SETS];
  logic [31:0] set_dmrs [MAX_SETS];
  int set_block [MAX_SETS];
  bit set_noisy [MAX_SETS];
  real set_offset_hz [MAX_SETS];
  real set_amplitude [MAX_SETS];
  real set_magnitude [MAX_SETS][2];
  real set_gain_re [MAX_SETS][2];
  real set_gain_im [MAX_SETS][2];
  byte unsigned set_data [MAX_SETS][MAX_RES];

  // per channel first-in first-out lists of tags, as arrays with running head and tail counts
  int expect_list [4][MAX_SETS];
  int expect_head [4];
  int expect_tail [4];
  int ue_list [NUM_CHANNELS][MAX_SETS];
  int ue_head [NUM_CHANNELS];
  int ue_tail [NUM_CHANNELS];
  int refused_queue [$];
  int header_order [$];
  int complete_count [NUM_CHANNELS];
  int dropped_count [NUM_CHANNELS];
  logic [31:0] error_expected = '0;

  // stream parser
  int parse_state = 0;
  int parse_tag = 0;
  int parse_index = 0;
  int parse_count = 0;
  longint element_i [MAX_RES];
  longint element_q [MAX_RES];
  bit stream_waiting = 1'b0;
  logic [63:0] waiting_data = '0;
  logic waiting_last = 1'b0;
  bit header_seen = 1'b0;

  // channel configuration as written
  int ch_enabled [NUM_CHANNELS];
  int ch_grid [NUM_CHANNELS];
  int ch_kind [NUM_CHANNELS];
  int ch_k0 [NUM_CHANNELS];
  logic [31:0] ch_carrier [NUM_CHANNELS];
  logic [31:0] ch_dmrs [NUM_CHANNELS];
  longint ch_origin [NUM_CHANNELS];
  longint ch_busy_until [NUM_CHANNELS];

  // transmitter of the next grant
  real ue_magnitude [2];
  real ue_phase [2];
  real ue_offset_hz = 0.0;

  // ring
  logic [55:0] rx_current = '0;
  int rx_count = 0;
  longint rx_first = 0;
  logic [55:0] rx_frames [$];
  int rx_lengths [$];
  longint rx_cycles [$];
  logic [31:0] shadow [256];

  function automatic bit mapped(logic [7:0] address);
    if (address <= ADDR_ERROR) return 1'b1;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (address >= ADDR_CH_CTRL + 8'(16 * c) && address <= ADDR_SET_COUNT + 8'(16 * c)) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic [7:0] channel_register(int channel, logic [7:0] base);
    return base + 8'(16 * channel);
  endfunction

  function automatic logic [31:0] writable(logic [7:0] address);
    if (address < ADDR_CH_CTRL) return '0;
    case (address[3:0])
      4'h0: return 32'h0000_0003;
      4'h1, 4'h2: return 32'hFFFF_FFFF;
      4'h3: return 32'h00FF_FFFF;
      4'h4: return 32'h0000_00FF;
      default: return '0;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(logic [7:0] address);
    if (address == ADDR_ID) return ID_VALUE;
    if (address == ADDR_CONFIG) return CONFIG_VALUE;
    if (address >= ADDR_CH_CTRL && address[3:0] == 4'h4) return LOOP_RESET;
    return '0;
  endfunction

  task automatic reset_shadow();
    for (int a = 0; a < 256; a++) shadow[a] = mapped(8'(a)) ? reset_value(8'(a)) : '0;
  endtask

  // core side monitors
  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;

    if (missed(pt_filled >= 2 && pt_out !== pt_history[1])) begin
      fail($sformatf("pt_out mismatch: %h, expected %h from two cycles earlier", pt_out, pt_history[1]));
    end
    pt_history[1] = pt_history[0];
    pt_history[0] = pt_in;
    if (pt_filled < 2) pt_filled++;

    if (!core_rst_n) begin
      core_release = 0;
      if (missed(grant_ready)) fail("grant_ready high while core_rst_n is asserted");
      if (missed(demod_tvalid)) fail("demod_tvalid high while core_rst_n is asserted");
      stream_waiting = 1'b0;
      header_seen = 1'b0;
    end else begin
      if (core_release < 3) begin
        if (missed(grant_ready)) fail("grant_ready high in a release cycle of the core reset synchronizer");
        if (missed(demod_tvalid)) fail("demod_tvalid high in a release cycle of the core reset synchronizer");
      end
      if (core_release < 1000) core_release++;

      if (grant_valid && grant_ready) begin
        grant_words_taken++;
        grant_taken_beat = beat_index;
      end

      watch_stream();
    end
  end

  task automatic watch_stream();
    if (stream_waiting) begin
      if (missed(!demod_tvalid || demod_tdata !== waiting_data || demod_tlast !== waiting_last)) begin
        fail($sformatf("demodulator stream changed while demod_tready was low: %h last %b, expected %h last %b",
                       demod_tdata, demod_tlast, waiting_data, waiting_last));
      end
    end

    if (demod_tvalid && parse_state == 0 && !header_seen) begin
      header_seen = 1'b1;
      if (set_outstanding[demod_tdata[31:24]]) set_header_cycle[demod_tdata[31:24]] = core_cycle;
    end

    if (demod_tvalid && demod_tready) begin
      stream_waiting = 1'b0;
      if (parse_state == 0) begin
        header_seen = 1'b0;
        take_header(demod_tdata, demod_tlast);
      end else begin
        take_element(demod_tdata, demod_tlast);
      end
    end else begin
      stream_waiting = demod_tvalid;
      waiting_data = demod_tdata;
      waiting_last = demod_tlast;
    end
  endtask

  task automatic take_header(logic [63:0] data, logic last);
    int count;
    int status;
    int channel;
    int tag;
    count = int'(data[12:0]);
    status = int'(data[17:16]);
    channel = int'(data[19:18]);
    tag = int'(data[31:24]);

    if (missed(data[15:13] != 0 || data[23:20] != 0 || data[63:32] != 0)) begin
      fail($sformatf("header %h has reserved bits set", data));
    end
    if (missed(!set_outstanding[tag])) begin
      fail($sformatf("header %h carries tag %0d, which no outstanding grant has", data, tag));
    end
    if (missed(channel != set_channel[tag] % 4)) begin
      fail($sformatf("header of tag %0d names channel %0d, expected %0d", tag, channel, set_channel[tag]));
    end
    if (missed(count != (set_re_count[tag] & 32'h1FFF))) begin
      fail($sformatf("header of tag %0d has re_count %0d, expected %0d", tag, count, set_re_count[tag]));
    end
    if (missed(((set_allowed[tag] >> status) & 1) == 0)) begin
      fail($sformatf("header of tag %0d has status %0d, expected one of mask %0d", tag, status, set_allowed[tag]));
    end

    if (status == SET_REFUSED) begin
      if (missed(refused_queue.size() == 0 || refused_queue[0] != tag)) begin
        fail($sformatf("refused header of tag %0d is out of grant order", tag));
      end
      void'(refused_queue.pop_front());
      error_expected[0] = 1'b1;
    end else begin
      if (missed(expect_tail[channel] == expect_head[channel] || expect_list[channel][expect_head[channel] % MAX_SETS] != tag)) begin
        fail($sformatf("set of tag %0d is out of grant order on channel %0d", tag, channel));
      end
      expect_head[channel]++;
    end

    header_order.push_back(tag);
    set_status[tag] = status;

    if (status == SET_COMPLETE) begin
      if (missed(last)) fail($sformatf("demod_tlast set on the header of complete set %0d", tag));
      parse_state = 1;
      parse_tag = tag;
      parse_index = 0;
      parse_count = count;
    end else begin
      if (missed(!last)) fail($sformatf("header-only set %0d (status %0d) without demod_tlast", tag, status));
      if (status == SET_OVERRUN) begin
        error_expected[4 + channel] = 1'b1;
        dropped_count[channel]++;
      end
      set_outstanding[tag] = 1'b0;
      $display("%0.1f ns: set %0d on channel %0d: header alone, status %0d", $realtime, tag, channel, status);
    end
  endtask

  task automatic take_element(logic [63:0] data, logic last);
    element_i[parse_index] = longint'($signed(data[31:0]));
    element_q[parse_index] = longint'($signed(data[63:32]));
    if (parse_index == parse_count - 1) begin
      if (missed(!last)) fail($sformatf("demod_tlast missing on the last RE of set %0d", parse_tag));
      check_set(parse_tag);
      complete_count[set_channel[parse_tag]]++;
      set_outstanding[parse_tag] = 1'b0;
      parse_state = 0;
    end else if (missed(last)) begin
      fail($sformatf("demod_tlast on RE %0d of %0d in set %0d", parse_index, parse_count, parse_tag));
    end
    parse_index++;
  endtask

  function automatic real absolute(real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic real median_of(real values [$]);
    values.sort();
    return values[values.size() / 2];
  endfunction

  task automatic check_set(int tag);
    real magnitude [$];
    real phase_error [$];
    real tone_values [$];
    real tone_magnitude [72];
    real tone_phase [72];
    real median;
    real worst;
    real worst_tone;
    real low;
    real high;
    real deviation;
    real ideal_i;
    real ideal_q;
    real error_power;
    real evm;
    real gain;
    bit precise;
    bit steady;
    int expected;
    int wrong;
    int spread;
    int imprecise;
    int tones;
    int tone;
    tones = set_tones[tag];
    wrong = 0;
    spread = 0;
    imprecise = 0;
    worst = 0.0;
    worst_tone = 0.0;
    precise = set_offset_hz[tag] == 0.0 && !set_noisy[tag];
    steady = tones == 1 && !set_noisy[tag];

    // quadrant, phase error and magnitude of each RE
    for (int e = 0; e < parse_count; e++) begin
      expected = int'(set_data[tag][e]);
      magnitude.push_back($sqrt(real'(element_i[e]) * real'(element_i[e]) + real'(element_q[e]) * real'(element_q[e])));
      phase_error.push_back(360.0 * wrap_turns($atan2(real'(element_q[e]), real'(element_i[e])) / TWO_PI - (1.0 + 2.0 * expected) / 8.0));
      if (absolute(phase_error[e]) > worst) worst = absolute(phase_error[e]);
      if (quadrant(element_i[e], element_q[e]) != expected) begin
        wrong++;
        if (wrong <= 8) begin
          $display("  set %0d RE %0d (slot %0d, data symbol %0d, tone %0d): I %0d Q %0d, quadrant %0d expected",
                   tag, e, e / (6 * tones), (e / tones) % 6, e % tones, element_i[e], element_q[e], expected);
        end
      end
    end

    // medians of the set and of each tone
    median = median_of(magnitude);
    low = 1.0e9;
    high = 0.0;
    for (int e = 0; e < parse_count; e++) begin
      if (magnitude[e] / median < low) low = magnitude[e] / median;
      if (magnitude[e] / median > high) high = magnitude[e] / median;
    end
    for (int t = 0; t < tones; t++) begin
      tone_values.delete();
      for (int e = t; e < parse_count; e += tones) tone_values.push_back(magnitude[e]);
      tone_magnitude[t] = median_of(tone_values);
      tone_values.delete();
      for (int e = t; e < parse_count; e += tones) tone_values.push_back(phase_error[e]);
      tone_phase[t] = median_of(tone_values);
      if (absolute(tone_phase[t]) > worst_tone) worst_tone = absolute(tone_phase[t]);
    end

    // spread against the set, precision against the tone
    error_power = 0.0;
    for (int e = 0; e < parse_count; e++) begin
      tone = e % tones;
      if (magnitude[e] < (1.0 - MAGNITUDE_TOLERANCE) * median || magnitude[e] > (1.0 + MAGNITUDE_TOLERANCE) * median) begin
        spread++;
        if (spread <= 4) $display("  set %0d RE %0d: magnitude %0.1f against a median of %0.1f", tag, e, magnitude[e], median);
      end
      deviation = magnitude[e] / tone_magnitude[tone] - 1.0;
      if ((precise && (absolute(phase_error[e] - tone_phase[tone]) > PRECISION_DEGREES || absolute(deviation) > PRECISION_MAGNITUDE))
          || (steady && (absolute(deviation) > SINGLE_TONE_MAGNITUDE || absolute(phase_error[e] - tone_phase[tone]) > SINGLE_TONE_DEGREES))) begin
        imprecise++;
        if (imprecise <= 4) begin
          $display("  set %0d RE %0d (slot %0d, data symbol %0d, tone %0d): phase %0.2f deg and magnitude %0.4f from its tone's median",
                   tag, e, e / (6 * tones), (e / tones) % 6, tone, phase_error[e] - tone_phase[tone], 1.0 + deviation);
        end
      end
      ideal_i = tone_magnitude[tone] * $cos(TWO_PI * ((1.0 + 2.0 * set_data[tag][e]) / 8.0 + tone_phase[tone] / 360.0));
      ideal_q = tone_magnitude[tone] * $sin(TWO_PI * ((1.0 + 2.0 * set_data[tag][e]) / 8.0 + tone_phase[tone] / 360.0));
      error_power += ((real'(element_i[e]) - ideal_i) ** 2 + (real'(element_q[e]) - ideal_q) ** 2) / (tone_magnitude[tone] ** 2);
    end
    evm = $sqrt(error_power / parse_count);

    // RE magnitude for one unit of tone amplitude, antenna gain and transmission
    gain = median / (set_amplitude[tag] * (set_magnitude[tag][0] + set_magnitude[tag][1]) * set_block[tag]);

    $display("%0.1f ns: set %0d on channel %0d: %0d REs, worst phase error %0.1f deg (tone %0.1f), magnitude %0.3f to %0.3f of median %0.0f, rms error %0.2f%%, gain %0.4f%s, header %0d cycles after the set's end",
             $realtime, tag, set_channel[tag], parse_count, worst, worst_tone, low, high, median, 100.0 * evm, gain,
             precise ? " (precision)" : "", set_header_cycle[tag] - boundary_cycle(set_end[tag]));
    if (missed(wrong > 0)) fail($sformatf("set %0d: %0d of %0d REs in the wrong quadrant", tag, wrong, parse_count));
    if (missed(spread > 0)) fail($sformatf("set %0d: %0d of %0d RE magnitudes outside the tolerance", tag, spread, parse_count));
    if (missed(imprecise > 0)) fail($sformatf("set %0d: %0d of %0d REs outside the precision bounds", tag, imprecise, parse_count));
    if (missed(precise && evm > PRECISION_EVM)) fail($sformatf("set %0d: rms error vector %0.2f%% of the tone magnitude", tag, 100.0 * evm));
    if (missed(precise && worst_tone > PRECISION_TONE_DEGREES)) fail($sformatf("set %0d: a tone's median phase error is %0.1f deg", tag, worst_tone));
  endtask

  // cycle at which a slot boundary's beat was driven, estimated while it is still ahead
  function automatic longint boundary_cycle(longint beat);
    if (beat >= beat_index) return core_cycle + longint'(real'(beat - beat_index) * 3.8);
    if (beat % 15360 != 0 || beat / 15360 >= 256) return 0;
    return slot_cycle[beat / 15360];
  endfunction

  // drivers on the falling edge
  always @(negedge core_clk) begin
    logic ready;
    pt_count++;
    pt_in = {1'($urandom), $urandom, $urandom, $urandom, pt_count[31:0]};

    case (ready_mode)
      READY_ALWAYS: ready = 1'b1;
      READY_RANDOM: ready = $urandom_range(99, 0) < ready_percent;
      default: ready = 1'b0;
    endcase
    if (hold_armed && demod_tvalid && (hold_element < 0 ? parse_state == 0 && int'(demod_tdata[31:24]) == hold_tag
                                                         : parse_state == 1 && parse_tag == hold_tag && parse_index == hold_element)) begin
      hold_armed = 1'b0;
      ready_low_until = core_cycle + hold_cycles;
      ready_low_beat = hold_until_beat;
      if (hold_until_boundary > 0 && boundary_cycle(set_end[hold_tag]) + hold_until_boundary > ready_low_until) begin
        ready_low_until = boundary_cycle(set_end[hold_tag]) + hold_until_boundary;
      end
      if (hold_element < 0) begin
        $display("%0.1f ns: demod_tready held low for %0d cycles from the header of set %0d, presented %0d cycles after its slot boundary",
                 $realtime, ready_low_until - core_cycle, hold_tag, core_cycle - boundary_cycle(set_end[hold_tag]));
      end
    end
    if (core_cycle < ready_low_until || beat_index < ready_low_beat) ready = 1'b0;
    demod_tready = ready;

    dfe_step();
  end

  function automatic int next_spacing();
    if (spacing_mode == SPACING_RANDOM) begin
      case ($urandom_range(5, 0))
        0: return 3;
        5: return 5;
        default: return 4;
      endcase
    end
    spacing_phase = (spacing_phase + 1) % 5;
    return spacing_phase == 0 ? 3 : 4;
  endfunction

  task automatic dfe_step();
    logic [63:0] word;
    dfe_tvalid = 1'b0;
    sf_strobe = spurious_strobes && $urandom_range(999, 0) == 0;
    dfe_tdata = {$urandom, $urandom};
    if (dfe_restart && (dfe_restart_cycle < 0 || core_cycle == dfe_restart_cycle)) begin
      dfe_restart = 1'b0;
      dfe_restart_cycle = -1;
      for (int s = 0; s < 256; s++) slot_cycle[s] = 0;
      dfe_running = 1'b1;
      beat_index = 0;
      dfe_gap = 0;
      spacing_phase = 0;
    end
    if (!dfe_running) return;
    if (dfe_gap > 0) dfe_gap--;
    if (dfe_gap > 0) return;
    compute_beat(beat_index, word);
    dfe_tdata = word;
    dfe_tvalid = 1'b1;
    sf_strobe = (beat_index % SUBFRAME_BEATS) == 0;
    if (beat_index % 15360 == 0 && beat_index / 15360 < 256) slot_cycle[beat_index / 15360] = core_cycle + 1;
    if (beats_sent == 0) first_beat_cycle = core_cycle;
    last_beat_cycle = core_cycle;
    beats_sent++;
    beat_index++;
    dfe_gap = next_spacing();
  endtask

  // uplink signal of TS 36.211, SC-FDMA baseband generation, at one beat
  task automatic transmitter_sample(int tag, longint beat, output real value_re, output real value_im);
    int grid;
    int slot_length;
    int useful;
    int dmrs;
    int tones;
    int symbol;
    int data_symbol;
    int code;
    int eighths;
    int tone;
    longint relative;
    longint slot_index;
    longint transmission_slot;
    longint offset;
    longint position;
    longint modulus;
    longint step;
    longint counter;
    longint elapsed;
    longint unsigned carrier_phase;
    real turns;
    real sum_re;
    real sum_im;
    real rotation;

    value_re = 0.0;
    value_im = 0.0;
    grid = set_grid[tag];
    slot_length = slot_beats(grid);
    useful = useful_beats(grid);
    dmrs = dmrs_symbol(grid);
    tones = set_tones[tag];
    relative = beat - set_start[tag];
    slot_index = relative / slot_length;
    transmission_slot = slot_index % set_slots[tag];
    offset = relative % slot_length;
    symbol = symbol_of_beat(grid, int'(offset));
    if (symbol < 0) return;

    position = offset - first_useful_beat(grid, symbol);
    modulus = 2 * useful;
    sum_re = 0.0;
    sum_im = 0.0;
    for (int t = 0; t < tones; t++) begin
      tone = set_first_bin[tag] + t + set_k0[tag];
      if (symbol == dmrs) begin
        code = int'((set_dmrs[tag] >> (2 * (t % 12))) & 32'h3);
        eighths = 2 * code - 3;
      end else begin
        data_symbol = symbol < dmrs ? symbol : symbol - 1;
        eighths = 1 + 2 * int'(set_data[tag][transmission_slot * 6 * tones + data_symbol * tones + t]);
      end
      step = (longint'(2 * tone + 1) * position) % modulus;
      if (step < 0) step += modulus;
      turns = eighths / 8.0 + real'(step) / real'(modulus);
      sum_re += $cos(TWO_PI * turns);
      sum_im += $sin(TWO_PI * turns);
    end

    // phase term of a single tone, continuous over the symbols of one transmission
    rotation = 0.0;
    if (set_single[tag]) begin
      tone = set_first_bin[tag] + set_k0[tag];
      counter = transmission_slot * 7 + symbol;
      if (grid == GRID_15K) elapsed = counter * (2048 + 144) + 16 * (counter / 7);
      else elapsed = counter * 8448;
      step = (longint'(2 * tone + 1) * elapsed) % modulus;
      if (step < 0) step += modulus;
      rotation = real'(step) / real'(modulus);
    end

    carrier_phase = (longint'(set_carrier[tag]) * longint'(beat)) & 64'hFFFF_FFFF;
    rotation += real'(carrier_phase) / 4294967296.0;
    rotation += fraction(set_offset_hz[tag] * real'(beat) / BEAT_RATE_HZ);

    value_re = set_amplitude[tag] * (sum_re * $cos(TWO_PI * rotation) - sum_im * $sin(TWO_PI * rotation));
    value_im = set_amplitude[tag] * (sum_re * $sin(TWO_PI * rotation) + sum_im * $cos(TWO_PI * rotation));
  endtask

  task automatic to_sample(real value, output logic [15:0] sample);
    real rounded;
    rounded = $floor(value + 0.5);
    if (missed(rounded > 32767.0 || rounded < -32768.0)) fail($sformatf("DFE sample %0.1f does not fit 16 bits", value));
    sample = 16'($rtoi(rounded));
  endtask

  task automatic compute_beat(longint beat, output logic [63:0] word);
    real antenna_re [2];
    real antenna_im [2];
    real value_re;
    real value_im;
    int tag;
    logic [15:0] part;
    antenna_re = '{0.0, 0.0};
    antenna_im = '{0.0, 0.0};
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      while (ue_tail[c] > ue_head[c] && set_end[ue_list[c][ue_head[c] % MAX_SETS]] <= beat) ue_head[c]++;

      // a set that starts early, after its channel dropped the one before, takes over the transmitter
      while (ue_tail[c] > ue_head[c] + 1 && set_start[ue_list[c][(ue_head[c] + 1) % MAX_SETS]] <= beat) ue_head[c]++;
      if (ue_tail[c] > ue_head[c] && set_start[ue_list[c][ue_head[c] % MAX_SETS]] <= beat) begin
        tag = ue_list[c][ue_head[c] % MAX_SETS];
        transmitter_sample(tag, beat, value_re, value_im);
        if (noise_amplitude > 0.0) set_noisy[tag] = 1'b1;
        for (int a = 0; a < 2; a++) begin
          antenna_re[a] += set_gain_re[tag][a] * value_re - set_gain_im[tag][a] * value_im;
          antenna_im[a] += set_gain_re[tag][a] * value_im + set_gain_im[tag][a] * value_re;
        end
      end
    end
    for (int a = 0; a < 2; a++) begin
      if (noise_amplitude > 0.0) begin
        antenna_re[a] += noise_amplitude * (real'($urandom_range(2000, 0)) / 1000.0 - 1.0);
        antenna_im[a] += noise_amplitude * (real'($urandom_range(2000, 0)) / 1000.0 - 1.0);
      end
      to_sample(antenna_re[a], part);
      word[32 * a +: 16] = part;
      to_sample(antenna_im[a], part);
      word[32 * a + 16 +: 16] = part;
    end
  endtask

  // ring side monitor
  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    if (!ring_rst_n) begin
      ring_release = 0;
      if (missed(ring_out_valid)) fail("ring_out_valid high while ring_rst_n is asserted");
      if (rx_count > 0) push_received();
    end else begin
      if (missed(ring_release < 3 && ring_out_valid)) fail("ring_out_valid high in a release cycle of the ring reset synchronizer");
      if (ring_release < 1000) ring_release++;
      if (ring_out_valid) begin
        if (rx_count == 0) rx_first = ring_cycle;
        rx_current[8 * rx_count +: 8] = ring_out_data;
        rx_count++;
        if (rx_count == 7) push_received();
      end else if (rx_count > 0) begin
        push_received();
      end
    end
  end

  task automatic push_received();
    rx_frames.push_back(rx_current);
    rx_lengths.push_back(rx_count);
    rx_cycles.push_back(rx_first);
    rx_current = '0;
    rx_count = 0;
  endtask

  // ring master
  task automatic ring_drive(logic [55:0] frame, int length, output longint first_cycle);
    first_cycle = 0;
    for (int i = 0; i < length; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[8 * i +: 8];
      if (i == 0) first_cycle = ring_cycle + 1;
    end
  endtask

  task automatic ring_idle(int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 8'($urandom);
    end
  endtask

  task automatic ring_collect(int patience, output logic [55:0] frame, output int length, output longint cycle);
    int waited;
    waited = 0;
    while (rx_frames.size() == 0) begin
      ring_idle(1);
      waited++;
      if (missed(waited > patience)) fail("no frame came back on the ring");
    end
    frame = rx_frames.pop_front();
    length = rx_lengths.pop_front();
    cycle = rx_cycles.pop_front();
  endtask

  // ring transactions, register accesses and grants each run in one process, so that their callers stay small
  bit ring_pending = 1'b0;
  logic [55:0] ring_request = '0;
  logic [55:0] ring_reply = '0;

  initial begin
    longint first;
    longint cycle;
    int length;
    forever begin
      wait (ring_pending);
      if (missed(rx_frames.size() != 0)) fail($sformatf("ring frame %h arrived that no sent frame explains", rx_frames[0]));
      ring_drive(ring_request, 7, first);
      ring_idle(RING_GAP);
      ring_collect(24, ring_reply, length, cycle);
      if (missed(length != 7)) fail($sformatf("ring frame %h came back with %0d bytes", ring_request, length));
      if (missed(cycle - first != RING_LATENCY)) fail($sformatf("ring frame came back after %0d ring cycles, expected %0d", cycle - first, RING_LATENCY));
      ring_pending = 1'b0;
    end
  end

  task automatic ring_transact(logic [55:0] frame, output logic [55:0] response);
    ring_request = frame;
    ring_pending = 1'b1;
    wait (!ring_pending);
    response = ring_reply;
  endtask

  function automatic logic [55:0] make_frame(bit done, int op, int hop, logic [7:0] address, logic [31:0] data, logic [7:0] status);
    return {status, data, address, done, 2'(op), 5'(hop)};
  endfunction

  localparam int ACCESS_RAW = 0;
  localparam int ACCESS_READ = 1;
  localparam int ACCESS_EXPECT = 2;
  localparam int ACCESS_WRITE = 3;

  bit access_pending = 1'b0;
  int access_kind = 0;
  int access_op = 0;
  logic [7:0] access_address = '0;
  logic [31:0] access_data = '0;
  logic [31:0] access_result = '0;
  logic [7:0] access_status = '0;

  initial begin
    logic [55:0] response;
    forever begin
      wait (access_pending);
      ring_transact(make_frame(1'b0, access_op, 0, access_address, access_data, 8'($urandom)), response);
      if (missed(response[7:0] != {1'b1, 2'(access_op), 5'd0})) fail($sformatf("executed frame to %h came back with byte 0 %h", access_address, response[7:0]));
      if (missed(response[15:8] != access_address)) fail($sformatf("frame to %h came back with address %h", access_address, response[15:8]));
      if (missed(access_op == OP_WRITE && response[47:16] != access_data)) begin
        fail($sformatf("write data %h to %h came back as %h", access_data, access_address, response[47:16]));
      end
      access_result = response[47:16];
      access_status = response[55:48];
      if (missed(access_kind != ACCESS_RAW && access_status != RING_DONE)) begin
        fail($sformatf("access to %h (op %0d) returned status %h", access_address, access_op, access_status));
      end
      if (missed(access_kind == ACCESS_EXPECT && access_result != access_data)) begin
        fail($sformatf("register %h reads %h, expected %h", access_address, access_result, access_data));
      end
      if (access_kind == ACCESS_WRITE) begin
        if (access_address == ADDR_ERROR) shadow[access_address] = shadow[access_address] & ~access_data;
        else shadow[access_address] = (shadow[access_address] & ~writable(access_address)) | (access_data & writable(access_address));
      end
      access_pending = 1'b0;
    end
  end

  task automatic register_access(int kind, int op, logic [7:0] address, logic [31:0] data);
    access_kind = kind;
    access_op = op;
    access_address = address;
    access_data = data;
    access_pending = 1'b1;
    wait (!access_pending);
  endtask

  task automatic ring_access(int op, logic [7:0] address, logic [31:0] data, output logic [31:0] result, output logic [7:0] status);
    register_access(ACCESS_RAW, op, address, data);
    result = access_result;
    status = access_status;
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    register_access(ACCESS_READ, OP_READ, address, $urandom);
    data = access_result;
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected);
    register_access(ACCESS_EXPECT, OP_READ, address, expected);
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    register_access(ACCESS_WRITE, OP_WRITE, address, data);
  endtask

  task automatic expect_shadow();
    for (int a = 0; a < 256; a++) begin
      if (mapped(8'(a)) && a != ADDR_ERROR && a[3:0] != 4'h5) expect_register(8'(a), shadow[a]);
    end
  endtask

  task automatic expect_reset_values();
    for (int a = 0; a < 256; a++) begin
      if (mapped(8'(a)) && a != ADDR_ERROR) expect_register(8'(a), reset_value(8'(a)));
    end
  endtask

  // counters and error bits against what the stream delivered
  task automatic expect_status_registers();
    logic [31:0] data;
    expect_register(ADDR_ERROR, error_expected);
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      read_register(channel_register(c, ADDR_SET_COUNT), data);
      if (missed(data[15:0] != 16'(complete_count[c]) || data[31:16] != 16'(dropped_count[c]))) begin
        fail($sformatf("SET_COUNT of channel %0d reads %0d complete and %0d dropped, the stream gave %0d and %0d",
                       c, data[15:0], data[31:16], complete_count[c], dropped_count[c]));
      end
    end
  endtask

  // channel setup
  task automatic configure_channel(int channel, int grid, int kind, int k, logic [31:0] mix);
    logic [31:0] spacing;
    logic [31:0] sym;
    logic [31:0] dmrs;
    longint enable_beat;
    longint period;
    spacing = subcarrier_word(grid);
    // a phase-continuous tone in bin k leaves +k spacings per beat at the FFT, while the restarted
    // half subcarrier leaves -1/2, so with one removal for both the single tone's word is -k spacings.
    case (kind)
      KIND_LTE_M: sym = 32'(k) * spacing + spacing / 2;
      KIND_SINGLE: sym = 32'(-k) * spacing;
      default: sym = spacing / 2;
    endcase
    dmrs = 24'($urandom);

    ch_grid[channel] = grid;
    ch_kind[channel] = kind;
    ch_k0[channel] = kind == KIND_LTE_M ? k : 0;
    ch_carrier[channel] = mix - (kind == KIND_SINGLE ? spacing / 2 : sym);
    ch_dmrs[channel] = dmrs;

    write_register(channel_register(channel, ADDR_CH_CTRL), 32'h0);
    write_register(channel_register(channel, ADDR_MIX_WORD), mix);
    write_register(channel_register(channel, ADDR_SYM_WORD), sym);
    write_register(channel_register(channel, ADDR_DMRS_REF), dmrs);

    // the first slot starts at the first boundary after the enable, which on the 3.75 kHz grid is a strobe,
    // so no boundary may fall inside the write
    period = grid == GRID_15K ? slot_beats(GRID_15K) : SUBFRAME_BEATS;
    if (dfe_running) begin
      while ((beat_index % period) > period - 600) @(negedge core_clk);
    end
    enable_beat = beat_index;
    write_register(channel_register(channel, ADDR_CH_CTRL), 32'h1 | (32'(grid) << 1));
    if (missed(dfe_running && (enable_beat % period == 0 || enable_beat / period != beat_index / period))) begin
      fail("bench timing: a slot boundary fell inside the enable write");
    end
    ch_origin[channel] = dfe_running ? ((beat_index + period - 1) / period) * period : 0;
    ch_enabled[channel] = 1;
    ch_busy_until[channel] = 0;
  endtask

  task automatic disable_channel(int channel);
    write_register(channel_register(channel, ADDR_CH_CTRL), 32'h0);
    ch_enabled[channel] = 0;
    ch_busy_until[channel] = 0;
  endtask

  task automatic set_transmitter(real magnitude0, real phase0, real magnitude1, real phase1, real offset_hz);
    ue_magnitude[0] = magnitude0;
    ue_phase[0] = phase0;
    ue_magnitude[1] = magnitude1;
    ue_phase[1] = phase1;
    ue_offset_hz = offset_hz;
  endtask

  function automatic real random_turns();
    return real'($urandom) / 4294967296.0;
  endfunction

  // grants
  task automatic push_grant(logic [31:0] word0, logic [31:0] word1, longint patience, output longint accepted_beat);
    longint waited;
    int taken;
    @(negedge core_clk);
    taken = grant_words_taken;
    grant_valid = 1'b1;
    grant_data = word0;
    waited = 0;
    while (grant_words_taken == taken) begin
      @(negedge core_clk);
      waited++;
      if (missed(waited > patience)) fail($sformatf("grant word 0 %h not accepted within %0d cycles", word0, patience));
    end
    grant_data = word1;
    taken = grant_words_taken;
    waited = 0;
    while (grant_words_taken == taken) begin
      @(negedge core_clk);
      waited++;
      if (missed(waited > patience)) fail($sformatf("grant word 1 %h not accepted within %0d cycles", word1, patience));
    end
    grant_valid = 1'b0;
    grant_data = $urandom;
    accepted_beat = grant_taken_beat;
  endtask

  function automatic longint next_boundary(int channel, longint beat);
    longint length;
    length = slot_beats(ch_grid[channel]);
    if (beat <= ch_origin[channel]) return ch_origin[channel];
    return ch_origin[channel] + ((beat - ch_origin[channel] + length - 1) / length) * length;
  endfunction

  task automatic serve_grant(int channel, int first_bin, int tones, int slots, int block, int allowed, longint patience, output int tag);
    longint accepted;
    longint length;
    bit refused;
    tag = next_tag;
    next_tag = (next_tag + 1) % MAX_SETS;
    if (missed(set_outstanding[tag])) fail("bench: more than 256 sets outstanding");

    set_channel[tag] = channel;
    set_tones[tag] = tones;
    set_first_bin[tag] = first_bin;
    set_slots[tag] = slots;
    set_re_count[tag] = tones * 6 * slots;
    set_status[tag] = -1;
    set_header_cycle[tag] = 0;
    refused = channel >= NUM_CHANNELS || tones > 72 || set_re_count[tag] > MAX_RES;
    if (!refused) refused = ch_enabled[channel] == 0;
    set_allowed[tag] = refused ? ALLOW_REFUSED : allowed;

    if (!refused) begin
      set_grid[tag] = ch_grid[channel];
      set_k0[tag] = ch_k0[channel];
      set_single[tag] = ch_kind[channel] == KIND_SINGLE;
      set_carrier[tag] = ch_carrier[channel];
      set_dmrs[tag] = ch_dmrs[channel];
      set_offset_hz[tag] = ue_offset_hz;
      set_amplitude[tag] = 12000.0 / (tones * (ue_magnitude[0] > ue_magnitude[1] ? ue_magnitude[0] : ue_magnitude[1]));
      set_block[tag] = block;
      set_noisy[tag] = noise_amplitude > 0.0;
      for (int a = 0; a < 2; a++) begin
        set_magnitude[tag][a] = ue_magnitude[a];
        set_gain_re[tag][a] = ue_magnitude[a] * $cos(TWO_PI * ue_phase[a]);
        set_gain_im[tag][a] = ue_magnitude[a] * $sin(TWO_PI * ue_phase[a]);
      end
      for (int e = 0; e < set_re_count[tag]; e++) set_data[tag][e] = 8'($urandom_range(3, 0));
    end

    set_outstanding[tag] = 1'b1;
    if (refused) begin
      refused_queue.push_back(tag);
    end else begin
      expect_list[channel][expect_tail[channel] % MAX_SETS] = tag;
      expect_tail[channel]++;
    end

    push_grant(grant_word0(channel, first_bin, tones, slots, tag), grant_word1(block), patience, accepted);

    if (!refused) begin
      length = longint'(slot_beats(set_grid[tag])) * slots * block;
      if (ch_busy_until[channel] > accepted) begin
        if (missed(ch_busy_until[channel] - accepted < GRANT_MARGIN)) fail("bench timing: grant accepted just before its channel frees");
        set_start[tag] = ch_busy_until[channel];
      end else begin
        set_start[tag] = next_boundary(channel, accepted);
        if (missed(dfe_running && set_start[tag] - accepted < GRANT_MARGIN)) fail("bench timing: grant accepted just before a slot boundary");
      end
      set_end[tag] = set_start[tag] + length;
      ch_busy_until[channel] = set_end[tag];
      ue_list[channel][ue_tail[channel] % MAX_SETS] = tag;
      ue_tail[channel]++;
    end
    $display("%0.1f ns: grant %0d: channel %0d, bin %0d, %0d tones, %0d slots, block %0d%s", $realtime, tag, channel,
             first_bin, tones, slots, block, refused ? ", refused" : $sformatf(", beats %0d to %0d", set_start[tag], set_end[tag]));
  endtask

  bit grant_pending = 1'b0;
  int grant_request [6];
  longint grant_patience = 0;
  int grant_tag = 0;

  initial begin
    forever begin
      wait (grant_pending);
      serve_grant(grant_request[0], grant_request[1], grant_request[2], grant_request[3], grant_request[4], grant_request[5],
                  grant_patience, grant_tag);
      grant_pending = 1'b0;
    end
  end

  task automatic issue_grant(int channel, int first_bin, int tones, int slots, int block, int allowed, longint patience, output int tag);
    grant_request = '{channel, first_bin, tones, slots, block, allowed};
    grant_patience = patience;
    grant_pending = 1'b1;
    wait (!grant_pending);
    tag = grant_tag;
  endtask

  task automatic grant(int channel, int first_bin, int tones, int slots, int block, output int tag);
    issue_grant(channel, first_bin, tones, slots, block, ALLOW_COMPLETE, 8, tag);
  endtask

  // grants given before the first beat are dispatched well ahead of the first strobe
  task automatic start_stream();
    wait_cycles(200);
    dfe_restart = 1'b1;
    @(negedge core_clk);
  endtask

  task automatic stop_stream();
    dfe_running = 1'b0;
    beat_index = 0;
  endtask

  task automatic wait_beat(longint beat);
    while (beat_index < beat) @(negedge core_clk);
  endtask

  task automatic wait_cycles(longint cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  function automatic int outstanding();
    int count;
    count = 0;
    for (int t = 0; t < MAX_SETS; t++) count += set_outstanding[t];
    return count;
  endfunction

  task automatic wait_all_sets(longint patience);
    longint waited;
    longint last_end;
    last_end = 0;
    for (int c = 0; c < NUM_CHANNELS; c++) if (ch_busy_until[c] > last_end) last_end = ch_busy_until[c];
    while (dfe_running && beat_index < last_end) @(negedge core_clk);
    waited = 0;
    while (outstanding() > 0) begin
      wait_cycles(64);
      waited += 64;
      if (missed(waited > patience)) begin
        for (int t = 0; t < MAX_SETS; t++) begin
          if (set_outstanding[t]) $display("  set %0d on channel %0d still expected", t, set_channel[t]);
        end
        fail("expected sets did not arrive on the demodulator stream");
      end
    end
  endtask

  task automatic wait_set(int tag, longint patience);
    longint waited;
    while (dfe_running && beat_index < set_end[tag]) @(negedge core_clk);
    waited = 0;
    while (set_outstanding[tag]) begin
      wait_cycles(16);
      waited += 16;
      if (missed(waited > patience)) fail($sformatf("set %0d did not arrive on the demodulator stream", tag));
    end
  endtask

  task automatic expect_order(int first, int second);
    int first_at;
    int second_at;
    first_at = -1;
    second_at = -1;
    foreach (header_order[i]) begin
      if (header_order[i] == first) first_at = i;
      if (header_order[i] == second) second_at = i;
    end
    if (missed(first_at < 0 || second_at < 0 || first_at > second_at)) begin
      fail($sformatf("expected the header of set %0d ahead of set %0d", first, second));
    end
  endtask

  // resets
  task automatic core_reset_effects();
    for (int t = 0; t < MAX_SETS; t++) set_outstanding[t] = 1'b0;
    for (int c = 0; c < 4; c++) expect_head[c] = expect_tail[c];
    refused_queue.delete();
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      ue_head[c] = ue_tail[c];
      complete_count[c] = 0;
      dropped_count[c] = 0;
      ch_enabled[c] = 0;
      ch_busy_until[c] = 0;
    end
    parse_state = 0;
    error_expected = '0;
    reset_shadow();
  endtask

  // reset edges are kept 0.1 ns clear of clock edges, since a tie between them is a race in simulation
  function automatic real edge_clearance(real at);
    real core_phase;
    real ring_phase;
    core_phase = at - $floor(at / (core_period / 2.0)) * (core_period / 2.0);
    ring_phase = (at - 13.3) - $floor((at - 13.3) / (RING_PERIOD / 2.0)) * (RING_PERIOD / 2.0);
    if (core_phase < 0.05 || core_period / 2.0 - core_phase < 0.05) return 0.1;
    if (ring_phase < 0.05 || RING_PERIOD / 2.0 - ring_phase < 0.05) return 0.1;
    return 0.0;
  endfunction

  task automatic pulse_reset(bit core, bit ring, real core_ns, real ring_ns);
    #(edge_clearance($realtime));
    core_ns += edge_clearance($realtime + core_ns);
    ring_ns += edge_clearance($realtime + ring_ns);
    if (core) begin
      core_rst_n = 1'b0;
      core_reset_effects();
    end
    if (ring) ring_rst_n = 1'b0;
    fork
      begin
        if (core) begin
          #(core_ns);
          core_rst_n = 1'b1;
        end
      end
      begin
        if (ring) begin
          #(ring_ns);
          ring_rst_n = 1'b1;
        end
      end
    join
  endtask

  task automatic bring_up();
    reset_shadow();
    ue_magnitude = '{1.0, 0.8};
    ue_phase = '{0.0, 0.0};
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      ch_enabled[c] = 0;
      ch_grid[c] = GRID_15K;
      ch_kind[c] = KIND_MULTI;
      ch_origin[c] = 0;
      ch_busy_until[c] = 0;
      complete_count[c] = 0;
      dropped_count[c] = 0;
    end
    for (int t = 0; t < MAX_SETS; t++) set_outstanding[t] = 1'b0;
    for (int s = 0; s < 256; s++) slot_cycle[s] = 0;
    for (int c = 0; c < 4; c++) begin
      expect_head[c] = 0;
      expect_tail[c] = 0;
    end
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      ue_head[c] = 0;
      ue_tail[c] = 0;
    end
    #400.7;
    ring_rst_n = 1'b1;
    #31.0;
    core_rst_n = 1'b1;
    ring_idle(8);
  endtask

  task automatic finish_test();
    wait_all_sets(200000);
    if (missed(parse_state != 0)) fail("the stream stopped inside a set");
    wait_cycles(2000);
    if (missed(header_order.size() == 0 && test_name != "ring" && test_name != "handshake" && test_name != "passthrough")) begin
      fail("no set reached the demodulator stream");
    end
    if (missed(rx_frames.size() != 0)) fail("unexplained frames on the ring");
    $display("%s: %0d checks passed, %0d sets, %0d core cycles", test_name, checks, header_order.size(), core_cycle);
    if (!failed) done = 1'b1;
  endtask

  // throughput workload
  task automatic run_workload();
    int tag;
    longint figure;
    spacing_mode = SPACING_PATTERN;
    ready_mode = READY_ALWAYS;
    configure_channel(0, GRID_15K, KIND_MULTI, 0, 32'h2000_0000);
    configure_channel(1, GRID_15K, KIND_MULTI, 0, 32'hE000_0000);
    set_transmitter(1.0, random_turns(), 0.8, random_turns(), 30.0);
    grant(0, -6, 12, 2, 1, tag);
    grant(1, -6, 12, 1, 1, tag);
    start_stream();
    for (int slot = 0; slot < 4; slot++) begin
      wait_beat(slot * 15360 + 3000);
      set_transmitter(1.0, random_turns(), 0.8, random_turns(), real'($urandom_range(100, 0)) - 50.0);
      if (slot == 1) grant(0, -6, 12, 2, 1, tag);
      if (slot == 3) grant(0, -6, 12, 1, 1, tag);
      grant(1, -6, 12, 1, 1, tag);
    end
    wait_all_sets(100000);
    stop_stream();
    figure = (1000 * beats_sent) / (last_beat_cycle - first_beat_cycle);
    $display("%0d beats over %0d cycles", beats_sent, last_beat_cycle - first_beat_cycle);
    $display("FIGURE sample_pairs_per_kcycle %0d", figure);
    expect_status_registers();
  endtask

  // multi-tone NB-IoT: every symbol, repetition blocks, antennas in opposite phase
  task automatic run_multitone();
    int first_block;
    int second_block;
    int six_tone;
    int opposite;
    int every_symbol;
    spacing_mode = SPACING_RANDOM;
    spurious_strobes = 1'b1;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    configure_channel(0, GRID_15K, KIND_MULTI, 0, 32'h2000_0000);
    configure_channel(1, GRID_15K, KIND_MULTI, 0, 32'hE000_0000);

    // eight repetitions of a 12-tone resource unit in two blocks of four
    set_transmitter(1.0, random_turns(), 0.8, random_turns(), 15.0);
    grant(0, -6, 12, 2, 4, first_block);
    set_transmitter(0.6, random_turns(), 1.0, random_turns(), -30.0);
    grant(1, 0, 6, 2, 4, six_tone);
    start_stream();

    wait_beat(3000);
    set_transmitter(1.0, random_turns(), 0.8, random_turns(), 15.0);
    issue_grant(0, -6, 12, 2, 4, ALLOW_COMPLETE, 8, second_block);
    wait_beat(6 * 15360 + 3000);
    set_transmitter(1.0, random_turns(), 1.0, 0.0, 0.0);
    ue_phase[1] = ue_phase[0] + 0.5;
    issue_grant(1, -6, 12, 2, 1, ALLOW_COMPLETE, 8, opposite);
    wait_beat(8 * 15360 + 3000);
    set_transmitter(0.7, random_turns(), 1.0, random_turns(), 60.0);
    issue_grant(1, -6, 12, 2, 1, ALLOW_COMPLETE, 8, every_symbol);
    wait_all_sets(100000);
    expect_order(first_block, second_block);
    expect_status_registers();
  endtask

  // single tone at 15 kHz
  task automatic run_single_tone();
    int tag;
    spacing_mode = SPACING_RANDOM;
    spurious_strobes = 1'b1;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    configure_channel(0, GRID_15K, KIND_SINGLE, 2, 32'h2000_0000);
    configure_channel(1, GRID_15K, KIND_SINGLE, -5, 32'hE000_0000);
    set_transmitter(1.0, random_turns(), 0.5, random_turns(), 0.0);
    grant(0, 2, 1, 4, 1, tag);
    set_transmitter(0.7, random_turns(), 1.0, random_turns(), 300.0);
    grant(1, -5, 1, 4, 1, tag);
    start_stream();
    wait_all_sets(100000);
    expect_status_registers();
  endtask

  // single tone at 3.75 kHz
  task automatic run_narrowband();
    int tag;
    spacing_mode = SPACING_PATTERN;
    ready_mode = READY_ALWAYS;
    configure_channel(0, GRID_3K75, KIND_SINGLE, 3, 32'h2000_0000);
    configure_channel(1, GRID_3K75, KIND_SINGLE, -4, 32'hE000_0000);
    set_transmitter(1.0, 0.0, 1.0, 0.0, 40.0);
    ue_phase[0] = random_turns();
    ue_phase[1] = ue_phase[0] + 0.5;
    grant(0, 3, 1, 2, 1, tag);
    set_transmitter(1.0, random_turns(), 0.6, random_turns(), 4.0);
    grant(1, -4, 1, 3, 1, tag);
    start_stream();
    wait_all_sets(100000);
    expect_status_registers();
  endtask

  // LTE-M narrowband and the largest accepted set
  task automatic run_lte_m();
    int wide;
    int partial;
    int largest;
    spacing_mode = SPACING_PATTERN;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    configure_channel(0, GRID_15K, KIND_LTE_M, -257, 32'hE000_0000);
    configure_channel(1, GRID_15K, KIND_LTE_M, 256, 32'h2000_0000);
    set_transmitter(1.0, random_turns(), 0.8, random_turns(), 120.0);
    grant(0, -36, 72, 1, 2, wide);
    set_transmitter(0.9, random_turns(), 1.0, random_turns(), -40.0);
    grant(1, -8, 17, 5, 1, largest);
    start_stream();
    wait_beat(15360 + 3000);
    set_transmitter(1.0, random_turns(), 0.5, random_turns(), 0.0);
    grant(0, 12, 24, 2, 1, partial);
    wait_all_sets(100000);
    expect_status_registers();
  endtask

  // grant queue, refusal rules and the order of headers
  task automatic run_grants();
    int disabled;
    int channel2;
    int channel3;
    int wide;
    int g1;
    int g2;
    int refused_between;
    int waiting;
    int blocked [QUEUE_DEPTH];
    int p;
    int q;
    int late;
    int held;
    int dropped;
    int after_disable;
    int reenabled;
    int cut;
    int after_cut;
    longint accepted;
    longint boundary;
    spacing_mode = SPACING_PATTERN;
    ready_mode = READY_ALWAYS;

    issue_grant(0, -6, 12, 1, 1, ALLOW_COMPLETE, 8, disabled);
    configure_channel(0, GRID_15K, KIND_MULTI, 0, 32'h2000_0000);
    configure_channel(1, GRID_15K, KIND_MULTI, 0, 32'hE000_0000);
    issue_grant(2, -6, 12, 1, 1, ALLOW_COMPLETE, 8, channel2);
    issue_grant(3, -6, 12, 1, 1, ALLOW_COMPLETE, 8, channel3);
    issue_grant(0, -36, 73, 1, 1, ALLOW_COMPLETE, 8, wide);

    set_transmitter(1.0, random_turns(), 0.8, random_turns(), 0.0);
    grant(0, -6, 12, 2, 1, g1);
    issue_grant(1, -22, 43, 2, 1, ALLOW_COMPLETE, 8, refused_between);
    set_transmitter(0.8, random_turns(), 1.0, random_turns(), 0.0);
    grant(1, -6, 12, 2, 1, g2);
    wait_cycles(400);
    expect_register(ADDR_ERROR, 32'h1);
    write_register(ADDR_ERROR, 32'h0);
    expect_register(ADDR_ERROR, 32'h1);
    write_register(ADDR_ERROR, 32'h1);
    error_expected = '0;
    expect_register(ADDR_ERROR, 32'h0);
    start_stream();

    // a waiting head fills the queue and blocks the grants behind it. The first of these has two slots and
    // the later ones odd counts (1, 3, 5), so a queued grant that took up a later word's slot count shows in its header.
    wait_beat(3000);
    set_transmitter(1.0, random_turns(), 0.8, random_turns(), 0.0);
    grant(0, -6, 12, 1, 1, waiting);
    for (int i = 0; i < QUEUE_DEPTH - 1; i++) issue_grant(3, -6, 12, i == 0 ? 2 : 2 * i - 1, 1, ALLOW_COMPLETE, 8, blocked[i]);
    issue_grant(3, -6, 12, 2 * QUEUE_DEPTH - 3, 1, ALLOW_COMPLETE, 200000, blocked[QUEUE_DEPTH - 1]);
    accepted = grant_taken_beat;
    $display("%0.1f ns: fifth grant accepted at beat %0d", $realtime, accepted);
    if (missed(accepted < 15360)) fail($sformatf("a grant was accepted at beat %0d while the queue was full", accepted));
    wait_set(g2, 20000);
    wait_set(blocked[QUEUE_DEPTH - 1], 20000);
    boundary = boundary_cycle(15360);
    if (missed(set_header_cycle[blocked[0]] < boundary)) fail("a refused grant behind a waiting head left before the head was dispatched");

    // a set held in mid-drain across the next slot: its successor drops, and at the boundary a refused header goes first, then channel 0
    set_transmitter(0.9, random_turns(), 1.0, random_turns(), 0.0);
    grant(1, -6, 12, 1, 1, held);
    wait_beat(3 * 15360 + 3000);
    set_transmitter(1.0, random_turns(), 0.9, random_turns(), 0.0);
    grant(0, -6, 12, 1, 1, p);
    issue_grant(1, -6, 12, 1, 1, ALLOW_OVERRUN, 8, q);
    hold_tag = held;
    hold_element = 10;
    hold_cycles = 0;
    hold_until_beat = 5 * 15360 + 1500;
    hold_armed = 1'b1;
    wait_beat(5 * 15360 + 800);
    if (missed(set_status[p] >= 0 || set_status[q] >= 0)) fail("a header passed a set held in mid-drain");
    issue_grant(3, -6, 12, 1, 1, ALLOW_COMPLETE, 8, late);
    wait_all_sets(50000);
    expect_order(held, late);
    expect_order(late, p);
    expect_order(p, q);

    // disabling a channel drops its running set
    wait_beat(5 * 15360 + 3000);
    set_transmitter(1.0, random_turns(), 1.0, random_turns(), 0.0);
    issue_grant(1, -6, 12, 2, 1, ALLOW_OVERRUN, 8, dropped);
    wait_beat(6 * 15360 + 8000);
    disable_channel(1);
    wait_all_sets(50000);
    issue_grant(1, -6, 12, 1, 1, ALLOW_COMPLETE, 8, after_disable);
    wait_all_sets(50000);

    // enabled again shortly before a slot boundary, the channel starts its next set there cleanly
    wait_beat(7 * 15360 - 1000);
    configure_channel(1, GRID_15K, KIND_MULTI, 0, 32'hE000_0000);
    set_transmitter(1.0, random_turns(), 0.8, random_turns(), 0.0);
    grant(1, -6, 12, 1, 1, reenabled);
    wait_all_sets(50000);
    expect_status_registers();
    expect_unmapped('{8'h03, 8'h0F, 8'h1A, 8'h30, 8'h9C, 8'hFF});
    write_register(ADDR_ERROR, 32'hFFFF_FFFF);
    error_expected = '0;
    expect_register(ADDR_ERROR, 32'h0);

    // a disable during the set's last job drops the set, and the end of that job is ignored
    // The STORE of symbol 6 (72 tones, about 80 beats) starts about 520 beats after the set's end, and the
    // disable takes effect about 13 beats after the call. An earlier disable drops the set with no job in the
    // combiner, and one after the final rewrites lets the set complete, which the header check reports.
    set_transmitter(1.0, random_turns(), 0.8, random_turns(), 0.0);
    issue_grant(0, -36, 72, 1, 1, ALLOW_OVERRUN, 8, cut);
    wait_beat(set_end[cut] + 550);
    disable_channel(0);
    wait_all_sets(50000);

    // the channel then runs its next set cleanly
    configure_channel(0, GRID_15K, KIND_MULTI, 0, 32'h2000_0000);
    set_transmitter(1.0, random_turns(), 0.8, random_turns(), 0.0);
    grant(0, -6, 12, 1, 1, after_cut);
    wait_all_sets(50000);
    expect_status_registers();
  endtask

  // demodulator backpressure
  task automatic run_backpressure();
    int sets [6];
    int extra [3];
    longint wait_low;
    spacing_mode = SPACING_PATTERN;
    ready_mode = READY_ALWAYS;
    configure_channel(0, GRID_15K, KIND_MULTI, 0, 32'h2000_0000);
    configure_channel(1, GRID_15K, KIND_MULTI, 0, 32'hE000_0000);

    set_transmitter(1.0, random_turns(), 0.8, random_turns(), 0.0);
    issue_grant(0, -6, 12, 1, 1, ALLOW_COMPLETE, 8, sets[0]);
    start_stream();

    // the bound is about 13,500 cycles after the header is presented; past symbol 2 of the next set the waiting symbol is lost
    hold_tag = sets[0];
    hold_element = -1;
    hold_cycles = 12000;
    hold_armed = 1'b1;
    for (int s = 1; s < 6; s++) begin
      wait_beat((s - 1) * 15360 + 3000);
      set_transmitter(1.0, random_turns(), 0.8, random_turns(), 0.0);
      issue_grant(0, -6, 12, 1, 1, s == 3 ? ALLOW_OVERRUN : (s == 5 ? ALLOW_COMPLETE | ALLOW_OVERRUN : ALLOW_COMPLETE), 8, sets[s]);
      if (s == 3) begin
        wait_beat(2 * 15360);
        hold_tag = sets[2];
        hold_cycles = 15500;
        hold_until_boundary = longint'((first_useful_beat(GRID_15K, 2) + 300) * 3.8);
        hold_armed = 1'b1;
      end
      if (s == 5) begin
        wait_beat(4 * 15360);
        hold_tag = sets[4];
        wait_low = 12500 + $urandom_range(3000, 0);
        hold_cycles = wait_low;
        hold_until_boundary = 0;
        hold_armed = 1'b1;
      end
    end

    // random readiness on both channels
    wait_beat(5 * 15360 + 3000);
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    set_transmitter(1.0, random_turns(), 0.8, random_turns(), 0.0);
    grant(1, -6, 12, 1, 1, extra[1]);
    grant(0, -6, 12, 1, 1, extra[0]);
    wait_beat(6 * 15360 + 3000);
    grant(1, -6, 12, 1, 1, extra[2]);
    wait_all_sets(100000);
    expect_status_registers();
  endtask

  // ring node
  function automatic logic [31:0] differing(logic [31:0] old);
    logic [31:0] value;
    for (int b = 0; b < 4; b++) value[8 * b +: 8] = old[8 * b +: 8] ^ 8'($urandom_range(255, 1));
    value[0] = ~old[0];
    return value;
  endfunction

  function automatic logic [55:0] expected_response(logic [55:0] frame);
    logic [55:0] response;
    logic [7:0] address;
    int op;
    response = frame;
    if (frame[7]) return response;
    if (frame[4:0] != 0) begin
      response[4:0] = frame[4:0] - 5'd1;
      return response;
    end
    op = int'(frame[6:5]);
    address = frame[15:8];
    response[7] = 1'b1;
    if (op != OP_READ && op != OP_WRITE) begin
      response[55:48] = RING_BAD_OP;
    end else if (!mapped(address)) begin
      response[55:48] = RING_UNMAPPED;
      if (op == OP_READ) response[47:16] = '0;
    end else begin
      response[55:48] = RING_DONE;
      if (op == OP_READ) response[47:16] = shadow[address];
    end
    return response;
  endfunction

  task automatic apply_to_shadow(logic [55:0] frame);
    logic [7:0] address;
    address = frame[15:8];
    if (frame[7] || frame[4:0] != 0 || int'(frame[6:5]) != OP_WRITE || !mapped(address)) return;
    if (address == ADDR_ERROR) shadow[address] = shadow[address] & ~frame[47:16];
    else shadow[address] = (shadow[address] & ~writable(address)) | (frame[47:16] & writable(address));
  endtask

  task automatic check_frame(logic [55:0] frame);
    logic [55:0] response;
    logic [55:0] expected;
    expected = expected_response(frame);
    ring_transact(frame, response);
    if (missed(response != expected)) fail($sformatf("ring frame %h came back as %h, expected %h", frame, response, expected));
    apply_to_shadow(frame);
  endtask

  task automatic expect_unmapped(logic [7:0] addresses [$]);
    logic [31:0] result;
    logic [7:0] status;
    foreach (addresses[i]) begin
      ring_access(OP_READ, addresses[i], $urandom, result, status);
      if (missed(status != RING_UNMAPPED || result != 0)) fail($sformatf("read of unmapped %h gave status %h data %h", addresses[i], status, result));
      ring_access(OP_WRITE, addresses[i], $urandom, result, status);
      if (missed(status != RING_UNMAPPED)) fail($sformatf("write to unmapped %h gave status %h", addresses[i], status));
    end
  endtask

  task automatic run_ring();
    logic [7:0] unmapped_list [$];
    logic [7:0] address;
    logic [55:0] frame;
    logic [55:0] second;
    logic [55:0] response;
    logic [55:0] received;
    longint first;
    longint cycle;
    int length;
    int tag;
    int op;
    int hops [4];

    // reset values
    expect_reset_values();
    expect_status_registers();

    // unmapped addresses
    unmapped_list = '{8'h03, 8'h07, 8'h0F, 8'h16, 8'h1F, 8'h26, 8'h2F, 8'h30, 8'h31, 8'h35, 8'h40, 8'h51, 8'h80, 8'hFF};
    expect_unmapped(unmapped_list);
    expect_shadow();

    // read and write of every field
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      for (int r = 0; r < 5; r++) begin
        address = channel_register(c, ADDR_CH_CTRL) + 8'(r);
        write_register(address, 32'hFFFF_FFFF);
        expect_register(address, writable(address));
        write_register(address, $urandom);
        expect_register(address, shadow[address]);
        write_register(address, 32'h0);
        expect_register(address, 32'h0);
      end
    end
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      for (int r = 0; r < 5; r++) write_register(channel_register(c, ADDR_CH_CTRL) + 8'(r), $urandom);
    end
    expect_shadow();

    // read-only registers keep their values
    write_register(ADDR_ID, $urandom);
    write_register(ADDR_CONFIG, $urandom);
    write_register(ADDR_ERROR, 32'hFFFF_FFFF);
    for (int c = 0; c < NUM_CHANNELS; c++) write_register(channel_register(c, ADDR_SET_COUNT), $urandom);
    expect_shadow();
    expect_status_registers();

    // the refused flag clears only on a written one, and unmapped reads stay 0 while it is set
    issue_grant(3, -6, 12, 1, 1, ALLOW_COMPLETE, 8, tag);
    wait_all_sets(2000);
    expect_register(ADDR_ERROR, 32'h1);
    expect_unmapped(unmapped_list);
    expect_register(ADDR_ERROR, 32'h1);
    write_register(ADDR_ERROR, 32'hFFFF_FFFE);
    expect_register(ADDR_ERROR, 32'h1);
    write_register(ADDR_ERROR, 32'h1);
    error_expected = '0;
    expect_register(ADDR_ERROR, 32'h0);

    // op codes that are neither read nor write
    for (int i = 0; i < 4; i++) begin
      op = i < 2 ? 0 : 3;
      check_frame(make_frame(1'b0, op, 0, channel_register(i % 2, ADDR_MIX_WORD), $urandom, 8'($urandom)));
    end

    // frames for later nodes and frames already done
    hops = '{1, 2, 9, 31};
    foreach (hops[i]) begin
      check_frame(make_frame(1'b0, OP_WRITE, hops[i], channel_register(0, ADDR_MIX_WORD), $urandom, 8'($urandom)));
      check_frame(make_frame(1'b0, OP_READ, hops[i], ADDR_ID, $urandom, 8'($urandom)));
    end
    check_frame(make_frame(1'b1, OP_WRITE, 0, channel_register(1, ADDR_SYM_WORD), $urandom, 8'($urandom)));
    check_frame(make_frame(1'b1, OP_READ, 0, ADDR_ID, $urandom, 8'($urandom)));
    check_frame(make_frame(1'b1, OP_WRITE, 6, channel_register(0, ADDR_DMRS_REF), $urandom, 8'($urandom)));
    expect_shadow();

    // frames closer than the ring gap may be answered busy and are then not executed
    for (int gap = 0; gap <= RING_GAP; gap++) begin
      for (int order = 0; order < 2; order++) begin
        frame = make_frame(1'b0, OP_WRITE, 0, channel_register(0, ADDR_MIX_WORD), $urandom, 8'($urandom));
        if (order == 0) second = make_frame(1'b0, OP_READ, 0, channel_register(1, ADDR_DMRS_REF), $urandom, 8'($urandom));
        else second = make_frame(1'b0, OP_WRITE, 0, channel_register(1, ADDR_LOOP), $urandom, 8'($urandom));
        ring_drive(frame, 7, first);
        if (gap > 0) ring_idle(gap);
        ring_drive(second, 7, cycle);
        ring_idle(RING_GAP);
        ring_collect(30, received, length, cycle);
        if (missed(length != 7 || cycle - first != RING_LATENCY)) fail("first of two close frames came back malformed");
        if (missed(received != expected_response(frame))) fail($sformatf("frame %h came back as %h, expected %h", frame, received, expected_response(frame)));
        apply_to_shadow(frame);
        ring_collect(30, received, length, cycle);
        if (missed(length != 7)) fail("second of two close frames came back malformed");
        response = expected_response(second);
        if (gap < RING_GAP && received[55:48] == RING_BUSY) begin
          response[55:48] = RING_BUSY;
          if (order == 0) response[47:16] = received[47:16];
        end else begin
          apply_to_shadow(second);
        end
        if (missed(received != response)) fail($sformatf("frame %h after a gap of %0d came back as %h, expected %h", second, gap, received, response));
        $display("%0.1f ns: gap of %0d ring cycles: second frame status %h", $realtime, gap, received[55:48]);
        ring_idle(RING_GAP);
      end
    end
    expect_shadow();

    // truncated frames pass unchanged and are not executed
    for (int bytes = 1; bytes <= 6; bytes++) begin
      frame = make_frame(1'b0, OP_WRITE, bytes == 4 ? 3 : 0, channel_register(bytes % 2, ADDR_MIX_WORD), $urandom, 8'($urandom));
      if (bytes == 2) frame[6:5] = 2'(OP_READ);
      ring_drive(frame, bytes, first);
      ring_idle(RING_GAP + 2);
      ring_collect(30, received, length, cycle);
      if (missed(length != bytes || cycle - first != RING_LATENCY)) begin
        fail($sformatf("truncated frame of %0d bytes came back with %0d bytes after %0d cycles", bytes, length, cycle - first));
      end
      for (int b = 0; b < bytes; b++) begin
        if (missed(received[8 * b +: 8] != frame[8 * b +: 8])) fail($sformatf("truncated frame %h came back changed as %h", frame, received));
      end
      expect_shadow();
    end

    // frames during a core reset get status 0x02 and are never executed later
    @(negedge core_clk);
    #1.3;
    core_rst_n = 1'b0;
    core_reset_effects();
    ring_idle(3);
    frame = make_frame(1'b0, OP_WRITE, 0, channel_register(0, ADDR_MIX_WORD), $urandom | 1, 8'($urandom));
    ring_transact(frame, response);
    if (missed(response[7:0] != 8'hC0 || response[55:48] != RING_IN_RESET || response[47:16] != frame[47:16])) begin
      fail($sformatf("write during a core reset came back as %h", response));
    end
    ring_transact(make_frame(1'b0, OP_READ, 0, ADDR_ID, $urandom, 8'($urandom)), response);
    if (missed(response[7:0] != 8'hA0 || response[55:48] != RING_IN_RESET)) fail($sformatf("read during a core reset came back as %h", response));
    check_frame(make_frame(1'b0, OP_WRITE, 2, channel_register(1, ADDR_SYM_WORD), $urandom, 8'($urandom)));
    #200.3;
    core_rst_n = 1'b1;
    ring_idle(20);
    expect_reset_values();

    // a write whose byte 5 arrives in the first ring cycle after a core reset either executes or gets 0x02
    frame = make_frame(1'b0, OP_WRITE, 0, channel_register(1, ADDR_MIX_WORD), $urandom | 1, 8'($urandom));
    @(negedge ring_clk);
    #0.4;
    core_rst_n = 1'b0;
    core_reset_effects();
    ring_idle(3);
    fork
      begin
        ring_drive(frame, 7, first);
        ring_idle(1);
      end
      begin
        @(negedge ring_clk);
        #(RING_PERIOD / 2.0 + 4.0 * RING_PERIOD + 10.0);
        #(edge_clearance($realtime));
        core_rst_n = 1'b1;
      end
    join
    ring_idle(RING_GAP);
    ring_collect(24, received, length, cycle);
    if (missed(length != 7 || received[47:0] != {frame[47:8], 8'hC0})) fail($sformatf("write at the end of a core reset came back as %h", received));
    if (missed(received[55:48] != RING_DONE && received[55:48] != RING_IN_RESET)) fail($sformatf("write at the end of a core reset got status %h", received[55:48]));
    if (received[55:48] == RING_DONE) shadow[channel_register(1, ADDR_MIX_WORD)] = frame[47:16];
    $display("%0.1f ns: write in the first ring cycle after a core reset got status %h", $realtime, received[55:48]);
    ring_idle(40);
    expect_shadow();

    // random frames against the register model
    repeat (150) begin
      address = $urandom_range(9, 0) < 8 ? 8'($urandom_range(NUM_CHANNELS * 16 + 5, 0)) : 8'($urandom);
      if ($urandom_range(3, 0) == 0) address = channel_register($urandom_range(NUM_CHANNELS - 1, 0), ADDR_CH_CTRL) + 8'($urandom_range(5, 0));
      case ($urandom_range(9, 0))
        0: op = 0;
        1: op = 3;
        2, 3, 4, 5: op = OP_WRITE;
        default: op = OP_READ;
      endcase
      check_frame(make_frame($urandom_range(9, 0) == 0, op, $urandom_range(5, 0) == 0 ? $urandom_range(31, 1) : 0,
                             address, $urandom, 8'($urandom)));
    end
    expect_shadow();
    expect_status_registers();
  endtask

  // reset runs
  function automatic real until_core_negedge(real after);
    real edge_time;
    edge_time = $ceil(($realtime + after) / core_period) * core_period;
    return edge_time - $realtime;
  endfunction

  // a write frame, with resets asserted at delay ns from the edge that samples its byte 5
  task automatic reset_during_write(logic [7:0] address, real delay, bit core, bit ring, output bit landed);
    logic [31:0] old;
    logic [31:0] value;
    logic [31:0] data;
    logic [55:0] frame;
    logic [55:0] received;
    longint first;
    longint cycle;
    int length;
    old = shadow[address];
    frame = make_frame(1'b0, OP_WRITE, 0, address, differing(old), 8'($urandom));
    value = (old & ~writable(address)) | (frame[47:16] & writable(address));
    fork
      begin
        ring_drive(frame, 7, first);
        ring_idle(1);
      end
      begin
        @(negedge ring_clk);
        #(RING_PERIOD / 2.0 + 5.0 * RING_PERIOD + delay);
        pulse_reset(core, ring, CORE_RESET_NS, RING_RESET_NS);
      end
    join
    ring_idle(RING_GAP);
    while (!core_rst_n || !ring_rst_n) ring_idle(1);
    ring_idle(16);

    if (!ring) begin
      ring_collect(4, received, length, cycle);
      if (missed(length != 7 || cycle - first != RING_LATENCY)) fail("write frame came back malformed across a core reset");
      if (missed(received[7:0] != 8'hC0 || received[47:8] != frame[47:8])) fail($sformatf("write frame %h came back as %h", frame, received));
      if (missed(received[55:48] != RING_DONE && received[55:48] != RING_IN_RESET)) fail($sformatf("write across a core reset got status %h", received[55:48]));
      if (missed(delay < -100.0 && received[55:48] != RING_IN_RESET)) fail($sformatf("write %0.1f ns after a core reset got status %h", -delay, received[55:48]));
      if (missed(delay > 200.0 && received[55:48] != RING_DONE)) fail($sformatf("write completed %0.1f ns before a core reset got status %h", delay, received[55:48]));
    end
    while (rx_frames.size() > 0) begin
      void'(rx_frames.pop_front());
      void'(rx_lengths.pop_front());
      void'(rx_cycles.pop_front());
    end

    read_register(address, data);
    if (core) begin
      if (missed(data != reset_value(address))) fail($sformatf("register %h reads %h after a core reset, expected its reset value %h", address, data, reset_value(address)));
    end else begin
      if (missed(data != old && data != value)) fail($sformatf("register %h reads %h after a ring reset, neither %h nor %h", address, data, old, value));
      if (missed(delay < -20.0 && data != old)) fail($sformatf("write cut by a ring reset %0.1f ns enable_beat byte 5 was executed", -delay));
      if (missed(delay > 200.0 && data != value)) fail($sformatf("write lost although the ring reset came %0.1f ns after byte 5", delay));
      shadow[address] = data;
    end
    landed = data == value;
  endtask

  task automatic expect_neighbours(int channel);
    for (int r = 0; r < 5; r++) expect_register(channel_register(channel, ADDR_CH_CTRL) + 8'(r), shadow[channel_register(channel, ADDR_CH_CTRL) + 8'(r)]);
    expect_register(ADDR_ID, ID_VALUE);
  endtask

  task automatic run_handshake();
    logic [7:0] target;
    logic [31:0] third;
    bit landed;
    string outcome;
    real delay;
    target = channel_register(0, ADDR_MIX_WORD);
    for (int kind = 0; kind < 3; kind++) begin
      write_register(channel_register(0, ADDR_CH_CTRL), 32'h2);
      write_register(channel_register(0, ADDR_SYM_WORD), $urandom);
      write_register(channel_register(0, ADDR_DMRS_REF), $urandom);
      write_register(channel_register(0, ADDR_LOOP), $urandom);
      outcome = "";
      for (int step = 0; -119.7 + step * 0.61 * core_period <= 240.0; step++) begin
        delay = -119.7 + step * 0.61 * core_period;
        reset_during_write(target, delay, kind != 0, kind != 1, landed);
        outcome = {outcome, landed ? "1" : "0"};
        expect_neighbours(0);
        third = differing(shadow[target]);
        write_register(target, third);
        expect_register(target, third);
      end
      $display("%0.1f ns: %s reset swept over a write, landed per step: %s", $realtime,
               kind == 0 ? "ring" : (kind == 1 ? "core" : "both"), outcome);
    end
    expect_status_registers();
  endtask

  // a ring reset over a whole frame, then a frame in the first ring cycle after it
  task automatic ring_reset_over_frames();
    logic [55:0] during;
    logic [55:0] after;
    logic [55:0] received;
    longint first;
    longint cycle;
    int length;
    int total;
    during = make_frame(1'b0, OP_WRITE, 0, channel_register(1, ADDR_DMRS_REF), differing(shadow[channel_register(1, ADDR_DMRS_REF)]), 8'($urandom));
    after = make_frame(1'b0, OP_WRITE, 0, channel_register(1, ADDR_LOOP), differing(shadow[channel_register(1, ADDR_LOOP)]), 8'($urandom));
    ring_idle(1);
    #0.4;
    ring_rst_n = 1'b0;
    fork
      begin
        #(RING_RESET_NS);
        ring_rst_n = 1'b1;
      end
      begin
        ring_drive(during, 7, first);
        ring_drive(after, 7, first);
        ring_idle(1);
      end
    join
    ring_idle(RING_GAP + 20);
    total = 0;
    while (rx_frames.size() > 0) begin
      received = rx_frames.pop_front();
      length = rx_lengths.pop_front();
      cycle = rx_cycles.pop_front();
      total += length;
      if (missed(total >= 7)) fail("a frame that began in the first cycle after a ring reset was executed or forwarded whole");
      for (int b = 0; b < length; b++) begin
        if (missed(received[8 * b +: 8] != after[8 * (7 - length + b) +: 8])) begin
          fail($sformatf("after a ring reset the ring gave %h, not an unchanged tail of %h", received, after));
        end
      end
    end
    $display("%0.1f ns: %0d bytes of the frame in the first cycle after the ring reset came through", $realtime, total);
  endtask

  task automatic random_reset_round();
    int kind;
    int tag;
    int count;
    logic [7:0] address;
    bit landed;
    count = $urandom_range(6, 2);
    repeat (count) begin
      address = channel_register($urandom_range(NUM_CHANNELS - 1, 0), ADDR_CH_CTRL) + 8'($urandom_range(4, 0));
      write_register(address, $urandom);
    end
    issue_grant(3, -6, 12, 1, 1, ALLOW_COMPLETE, 8, tag);
    wait_cycles($urandom_range(40, 0));
    kind = $urandom_range(2, 0);
    address = channel_register($urandom_range(NUM_CHANNELS - 1, 0), ADDR_CH_CTRL) + 8'($urandom_range(4, 0));
    reset_during_write(address, real'($urandom_range(3600, 0)) / 10.0 - 120.0, kind != 0, kind != 1, landed);
    if (kind != 0) begin
      expect_reset_values();
    end else begin
      expect_shadow();
    end
    wait_all_sets(5000);
  endtask

  task automatic run_resets();
    int first;
    int second;
    int third;
    int late;
    int fourth;
    int fifth;
    int sixth;
    int last;
    bit landed;
    real delay;
    spacing_mode = SPACING_PATTERN;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    configure_channel(0, GRID_15K, KIND_MULTI, 0, 32'h2000_0000);
    configure_channel(1, GRID_15K, KIND_MULTI, 0, 32'hE000_0000);
    write_register(channel_register(1, ADDR_LOOP), 32'h31);
    set_transmitter(1.0, random_turns(), 0.8, random_turns(), 0.0);
    grant(0, -6, 12, 2, 1, first);
    start_stream();

    // ring reset alone in mid-traffic, over a write and over whole frames
    wait_beat(3000);
    delay = real'($urandom_range(3600, 0)) / 10.0 - 120.0;
    reset_during_write(channel_register(1, ADDR_MIX_WORD), delay, 1'b0, 1'b1, landed);
    $display("%0.1f ns: ring reset %0.1f ns from byte 5 of a write, write %s", $realtime, delay, landed ? "landed" : "dropped");
    ring_reset_over_frames();
    expect_shadow();

    configure_channel(1, GRID_15K, KIND_MULTI, 0, 32'hE000_0000);
    set_transmitter(0.8, random_turns(), 1.0, random_turns(), 0.0);
    grant(1, -6, 12, 1, 1, second);
    set_transmitter(1.0, random_turns(), 0.8, random_turns(), 0.0);
    grant(0, -6, 12, 1, 1, third);

    // core reset alone while the stream drains the second set
    ready_percent = 30;
    while (!(parse_state == 1 && parse_tag == second && parse_index >= 10)) begin
      @(negedge core_clk);
      if (missed(!set_outstanding[second])) fail("the second set left enable_beat the core reset could hit its drain");
    end
    // the reset ends just after a falling edge, where the first beat of a new timeline and a grant are driven
    delay = until_core_negedge(CORE_RESET_NS + 2.0);
    dfe_restart_cycle = core_cycle + longint'($floor(delay / core_period + 0.5));
    #(delay + 0.4 - CORE_RESET_NS);
    core_rst_n = 1'b0;
    core_reset_effects();
    dfe_running = 1'b0;
    dfe_restart = 1'b1;
    fork
      begin
        #(CORE_RESET_NS);
        core_rst_n = 1'b1;
      end
      issue_grant(0, -6, 12, 1, 1, ALLOW_COMPLETE, 400, late);
    join
    if (missed(set_allowed[late] != ALLOW_REFUSED)) fail("bench: the grant after the core reset was not taken as refused");
    wait_all_sets(2000);
    expect_reset_values();
    expect_status_registers();

    // recovery on the timeline whose first beat fell in the first cycle after the reset
    configure_channel(0, GRID_15K, KIND_MULTI, 0, 32'h2000_0000);
    configure_channel(1, GRID_15K, KIND_MULTI, 0, 32'hE000_0000);
    wait_beat(15360 + 2000);
    set_transmitter(1.0, random_turns(), 0.6, random_turns(), 0.0);
    grant(0, -6, 12, 1, 1, fourth);
    grant(1, -6, 12, 1, 1, fifth);
    wait_beat(2 * 15360 + 3000);
    grant(0, -6, 12, 1, 1, sixth);
    wait_beat(3 * 15360 + 5000);
    if (missed(set_outstanding[fourth] || set_outstanding[fifth])) fail("sets after the core reset did not arrive");

    // both resets together in mid-traffic
    wait_cycles($urandom_range(4000, 0));
    #1.7;
    pulse_reset(1'b1, 1'b1, CORE_RESET_NS, RING_RESET_NS);
    ring_idle(6);
    expect_reset_values();
    expect_status_registers();

    // random start states
    noise_amplitude = 2000.0;
    repeat (4) random_reset_round();
    noise_amplitude = 0.0;

    // recovery from the last reset
    stop_stream();
    pulse_reset(1'b1, 1'b0, CORE_RESET_NS, 0.0);
    ring_idle(4);
    configure_channel(0, GRID_15K, KIND_MULTI, 0, 32'h2000_0000);
    set_transmitter(1.0, random_turns(), 1.0, random_turns(), 0.0);
    grant(0, -6, 12, 1, 1, last);
    start_stream();
    wait_all_sets(100000);
    expect_status_registers();
  endtask

  // pass-through during resets
  task automatic run_passthrough();
    real length;
    repeat (30) begin
      wait_cycles($urandom_range(200, 5));
      #(real'($urandom_range(80, 1)) / 10.0);
      length = $urandom_range(2, 0) == 0 ? CORE_RESET_NS : real'($urandom_range(2000, 300));
      case ($urandom_range(5, 0))
        0: pulse_reset(1'b0, 1'b1, 0.0, RING_RESET_NS);
        1: pulse_reset(1'b1, 1'b1, length, RING_RESET_NS);
        default: pulse_reset(1'b1, 1'b0, length, 0.0);
      endcase
    end
    ring_idle(6);
    expect_register(ADDR_ID, ID_VALUE);
  endtask

  // test selection
  initial begin
    wait (start);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period);
    case (test_name)
      "ring", "passthrough": watchdog_ms = 1.0;
      "handshake": watchdog_ms = 3.0;
      "grants": watchdog_ms = 9.0;
      "multitone", "narrowband": watchdog_ms = 12.0;
      default: watchdog_ms = 7.0;
    endcase
    fork
      begin
        #(watchdog_ms * 1.0e6);
        if (!done) fail($sformatf("watchdog: the test did not finish within %0.0f ms", watchdog_ms));
      end
    join_none
    bring_up();
    case (test_name)
      "workload": run_workload();
      "multitone": run_multitone();
      "single_tone": run_single_tone();
      "narrowband": run_narrowband();
      "lte_m": run_lte_m();
      "grants": run_grants();
      "backpressure": run_backpressure();
      "ring": run_ring();
      "resets": run_resets();
      "handshake": run_handshake();
      "passthrough": run_passthrough();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
