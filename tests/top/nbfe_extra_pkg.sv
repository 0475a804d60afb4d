package nbfe_extra_pkg;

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
