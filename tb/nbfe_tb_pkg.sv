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

endpackage
