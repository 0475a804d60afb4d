package nbfe_tb_pkg;

  localparam int NUM_CHANNELS = 2;
  localparam int QUEUE_DEPTH = 4;

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONFIG = 8'h01;
  localparam logic [7:0] ADDR_ERROR = 8'h02;
  localparam logic [7:0] ADDR_CH_CTRL = 8'h10;
  localparam logic [7:0] ADDR_MIX_WORD = 8'h11;
  localparam logic [7:0] ADDR_SYM_WORD = 8'h12;
  localparam logic [7:0] ADDR_DMRS_REF = 8'h13;
  localparam logic [7:0] ADDR_LOOP = 8'h14;
  localparam logic [7:0] ADDR_SET_COUNT = 8'h15;

  localparam logic [31:0] ID_VALUE = 32'h4E42_4645;
  localparam logic [31:0] CONFIG_VALUE = 32'h0000_0402;
  localparam logic [31:0] LOOP_RESET = 32'h0000_0030;

  // ring frames
  localparam int OP_READ = 1;
  localparam int OP_WRITE = 2;
  localparam int RING_LATENCY = 8;
  localparam int RING_GAP = 4;

  localparam logic [7:0] RING_DONE = 8'h00;
  localparam logic [7:0] RING_UNMAPPED = 8'h01;
  localparam logic [7:0] RING_IN_RESET = 8'h02;
  localparam logic [7:0] RING_BUSY = 8'h03;
  localparam logic [7:0] RING_BAD_OP = 8'h04;

  // header status
  localparam int SET_COMPLETE = 0;
  localparam int SET_OVERRUN = 1;
  localparam int SET_REFUSED = 2;

  localparam int ALLOW_COMPLETE = 1;
  localparam int ALLOW_OVERRUN = 2;
  localparam int ALLOW_REFUSED = 4;

  // symbol timing in beats at 30.72 Msps
  localparam int GRID_15K = 0;
  localparam int GRID_3K75 = 1;
  localparam int SUBFRAME_BEATS = 30720;
  localparam real BEAT_RATE_HZ = 30.72e6;

  // channel kinds, which set the mixing and symbol words
  localparam int KIND_MULTI = 0;
  localparam int KIND_SINGLE = 1;
  localparam int KIND_LTE_M = 2;

  function automatic int slot_beats(int grid);
    return grid == GRID_15K ? 15360 : 61440;
  endfunction

  function automatic int useful_beats(int grid);
    return grid == GRID_15K ? 2048 : 8192;
  endfunction

  function automatic int first_useful_beat(int grid, int symbol);
    return grid == GRID_15K ? 160 + 2192 * symbol : 256 + 8448 * symbol;
  endfunction

  function automatic int dmrs_symbol(int grid);
    return grid == GRID_15K ? 3 : 4;
  endfunction

  // symbol that holds a beat of a slot, -1 in the 3.75 kHz guard period
  function automatic int symbol_of_beat(int grid, int offset);
    if (grid == GRID_15K) begin
      return offset < 2208 ? 0 : 1 + (offset - 2208) / 2192;
    end
    return offset < 7 * 8448 ? offset / 8448 : -1;
  endfunction

  // one subcarrier spacing in turns per beat x 2^32
  function automatic logic [31:0] subcarrier_word(int grid);
    return grid == GRID_15K ? 32'h0020_0000 : 32'h0008_0000;
  endfunction

  function automatic logic [31:0] grant_word0(int channel, int first_bin, int tones, int slots, int tag);
    logic [31:0] word;
    word = '0;
    word[1:0] = 2'(channel);
    word[11:4] = 8'(first_bin);
    word[18:12] = 7'(tones - 1);
    word[22:19] = 4'(slots - 1);
    word[31:24] = 8'(tag);
    return word;
  endfunction

  function automatic logic [31:0] grant_word1(int block);
    logic [31:0] word;
    word = '0;
    word[8:0] = 9'(block - 1);
    return word;
  endfunction

  function automatic int quadrant(longint re_i, longint re_q);
    if (re_i > 0 && re_q > 0) return 0;
    if (re_i < 0 && re_q > 0) return 1;
    if (re_i < 0 && re_q < 0) return 2;
    if (re_i > 0 && re_q < 0) return 3;
    return -1;
  endfunction

  function automatic real wrap_turns(real turns);
    return turns - $floor(turns + 0.5);
  endfunction

  function automatic real fraction(real turns);
    return turns - $floor(turns);
  endfunction

  // bit-exact datapath model
  localparam real PI = 3.14159265358979323846;

  localparam int STREAMS = 4;
  localparam int CIC_STAGES = 3;
  localparam int FIR_TAPS = 8;
  localparam longint FIR_START = 47795;
  localparam int GUARD_WORD = 32'h0004_0000;

  function automatic longint wrap(longint value, int bits);
    longint field;
    field = value & ((64'sd1 <<< bits) - 1);
    if (field[bits-1]) field = field - (64'sd1 <<< bits);
    return field;
  endfunction

  function automatic longint clip(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // quarter-wave table of the oscillator and the rotator, centre of each 1/1024 turn
  function automatic longint sine(int phase);
    int index;
    longint magnitude;
    index = phase & 255;
    if (phase & 256) index = 255 - index;
    magnitude = longint'($floor(32767.0 * $sin(2.0 * PI * (index + 0.5) / 1024.0) + 0.5));
    return (phase & 512) ? -magnitude : magnitude;
  endfunction

  function automatic longint twiddle(int index);
    return longint'($floor(32768.0 * $sin(2.0 * PI * index / 256.0) + 0.5));
  endfunction

  function automatic longint real_part(logic [31:0] word);
    return longint'($signed(word[15:0]));
  endfunction

  function automatic longint imag_part(logic [31:0] word);
    return longint'($signed(word[31:16]));
  endfunction

  function automatic logic [31:0] make_word(longint re, longint im);
    return {im[15:0], re[15:0]};
  endfunction

  // mixer
  function automatic longint mixer_round(longint sum);
    return clip((sum + 16384) >>> 15, -32767, 32767);
  endfunction

  function automatic void mix(longint in_i, longint in_q, longint sin_value, longint cos_value,
                              output longint out_i, output longint out_q);
    out_i = mixer_round(in_i * cos_value + in_q * sin_value);
    out_q = mixer_round(in_q * cos_value - in_i * sin_value);
  endfunction

  // decimator
  function automatic longint fir_tap(int k);
    case (k < 4 ? k : 7 - k)
      0: return -1415;
      1: return -1942;
      2: return 4713;
      default: return 14673;
    endcase
  endfunction

  // fft, in place, bins left in bit-reversed order
  function automatic longint round_half(longint value);
    longint quotient;
    quotient = value >>> 1;
    return quotient + ((value - 2 * quotient) & quotient & 1);
  endfunction

  function automatic longint round_product(longint value);
    longint quotient;
    longint remainder;
    quotient = value >>> 16;
    remainder = value - quotient * 65536;
    if (remainder > 32768 || (remainder == 32768 && quotient[0])) quotient++;
    return quotient;
  endfunction

  function automatic void butterfly(inout logic [31:0] upper, inout logic [31:0] lower, input int k);
    bit negative;
    longint ur, ui, vr, vi, dr, di, c, s, re, im;
    ur = real_part(upper);
    ui = imag_part(upper);
    vr = real_part(lower);
    vi = imag_part(lower);
    negative = k > 64;
    dr = negative ? vr - ur : ur - vr;
    di = negative ? vi - ui : ui - vi;
    c = twiddle(negative ? k - 64 : 64 - k);
    s = twiddle(negative ? 128 - k : k);
    re = negative ? dr * c - di * s : dr * c + di * s;
    im = negative ? di * c + dr * s : di * c - dr * s;
    upper = make_word(round_half(ur + vr), round_half(ui + vi));
    lower = make_word(clip(round_product(re), -32768, 32767), clip(round_product(im), -32768, 32767));
  endfunction

  function automatic void transform(inout logic [31:0] words [256], input int log2_points);
    int a;
    int span;
    for (int p = log2_points - 1; p >= 0; p--) begin
      span = 1 << p;
      for (int i = 0; i < (1 << (log2_points - 1)); i++) begin
        a = ((i >> p) << (p + 1)) | (i & (span - 1));
        butterfly(words[a], words[a | span], (a & (span - 1)) << (7 - p));
      end
    end
  endfunction

  function automatic int bit_reverse(int value, int bits);
    int result;
    result = 0;
    for (int b = 0; b < bits; b++) result |= ((value >> b) & 1) << (bits - 1 - b);
    return result;
  endfunction

  // combiner rotation by phase turns x 2^24
  function automatic void rotate(logic [31:0] word, int phase, output longint out_i, output longint out_q);
    int index;
    longint s, c, x, y;
    index = (phase >> 14) & 1023;
    s = sine(index);
    c = sine((index + 256) & 1023);
    x = real_part(word);
    y = imag_part(word);
    out_i = (x * c - y * s + 16384) >>> 15;
    out_q = (x * s + y * c + 16384) >>> 15;
  endfunction

  function automatic void correlate(inout longint sum_i, inout longint sum_q, input logic [31:0] word, input int code);
    longint u, v, term_i, term_q;
    u = real_part(word) - imag_part(word);
    v = real_part(word) + imag_part(word);
    case (code & 3)
      0: begin term_i = -v; term_q = u; end
      1: begin term_i = u; term_q = v; end
      2: begin term_i = v; term_q = -u; end
      default: begin term_i = -u; term_q = -v; end
    endcase
    sum_i = wrap(sum_i + term_i, 24);
    sum_q = wrap(sum_q + term_q, 24);
  endfunction

  function automatic longint arctangent(int i);
    case (i)
      0: return 131072;
      1: return 77376;
      2: return 40884;
      3: return 20753;
      4: return 10417;
      5: return 5213;
      6: return 2607;
      7: return 1304;
      8: return 652;
      9: return 326;
      10: return 163;
      11: return 81;
      12: return 41;
      13: return 20;
      14: return 10;
      default: return 5;
    endcase
  endfunction

  function automatic int cordic_angle(longint x_in, longint y_in);
    longint x, y, shifted_x, shifted_y, angle;
    x = wrap(x_in, 24);
    y = wrap(y_in, 24);
    angle = 0;
    for (int count = 0; count < 23; count++) begin
      if (x < -(64'sd1 <<< 22) || x >= (64'sd1 <<< 22) || y < -(64'sd1 <<< 22) || y >= (64'sd1 <<< 22)) break;
      x = x * 2;
      y = y * 2;
    end

    // one's complement for the half turn
    if (x < 0) begin
      x = -x - 1;
      y = -y - 1;
      angle = 64'sd1 <<< 19;
    end

    for (int i = 0; i < 16; i++) begin
      shifted_x = x >>> i;
      shifted_y = y >>> i;
      if (y >= 0) begin
        x += shifted_y;
        y -= shifted_x;
        angle += arctangent(i);
      end else begin
        x -= shifted_y;
        y += shifted_x;
        angle -= arctangent(i);
      end
      angle &= 64'hF_FFFF;
    end
    return int'(((angle + 8) >> 4) & 16'hFFFF);
  endfunction

endpackage
