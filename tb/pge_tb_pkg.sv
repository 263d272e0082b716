// Testbench types and reference functions for the pass gather engine
package pge_tb_pkg;

  typedef struct packed {
    logic [39:0] base;
    logic [23:0] stride;
    logic [7:0]  interleave;
    logic [15:0] start;
    logic [11:0] tiles;
    logic [1:0]  mask;
    logic        last;
  } descriptor_t;

  // One tile of a walk, in the order the tiles leave
  typedef struct {
    logic [39:0]     base;
    longint unsigned row_step;
    longint unsigned column;
    int              mask;
    bit              last;
    int              entry;
    int              tile;
  } tile_t;

  // Geometry, kept as variables so that Verilator keeps the per-nozzle loops as loops
  int nozzles = 64;
  int burst_beats = 4;
  int credits = 32;

  // Return order and hold release of the memory model
  localparam int IN_ORDER = 0;
  localparam int REORDER = 1;
  localparam int INTERLEAVE = 2;
  localparam int HOLD_UNTIL_OUTPUT = 0;
  localparam int HOLD_UNTIL_FIRST_BEAT = 1;

  // Register map
  localparam logic [15:0] ID_ADDRESS         = 16'h0000;
  localparam logic [15:0] CTRL_ADDRESS       = 16'h0010;
  localparam logic [15:0] STATUS_ADDRESS     = 16'h0014;
  localparam logic [15:0] INT_STATUS_ADDRESS = 16'h0018;
  localparam logic [15:0] INT_ENABLE_ADDRESS = 16'h001C;
  localparam logic [15:0] PASS_LIST_ADDRESS  = 16'h1000;
  localparam logic [15:0] MASK_ADDRESS       = 16'h4000;
  localparam logic [31:0] ID_VALUE           = 32'h5047_4501;

  function automatic logic [15:0] list_address(int register_index);
    return PASS_LIST_ADDRESS + 16'(4 * register_index);
  endfunction

  function automatic logic [15:0] mask_address(int bank, int word, int quarter);
    return MASK_ADDRESS + 16'(bank * 'h1000 + word * 16 + quarter * 4);
  endfunction

  // Descriptor packing
  function automatic logic [63:0] descriptor_word0(descriptor_t d);
    return {d.stride, d.base};
  endfunction

  function automatic logic [63:0] descriptor_word1(descriptor_t d);
    return {25'b0, d.last, d.mask, d.tiles, d.start, d.interleave};
  endfunction

  function automatic descriptor_t descriptor_decode(logic [63:0] word0, logic [63:0] word1);
    descriptor_t d;
    d.base       = word0[39:0];
    d.stride     = word0[63:40];
    d.interleave = word1[7:0];
    d.start      = word1[23:8];
    d.tiles      = word1[35:24];
    d.mask       = word1[37:36];
    d.last       = word1[38];
    return d;
  endfunction

  function automatic tile_t descriptor_tile(descriptor_t d, int entry, int tile);
    tile_t t;
    t.base     = {d.base[39:7], 7'b0};
    t.row_step = longint'(d.interleave) * longint'(d.stride);
    t.column   = longint'(d.start) + longint'(tile);
    t.mask     = int'(d.mask);
    t.last     = (tile == int'(d.tiles));
    t.entry    = entry;
    t.tile     = tile;
    return t;
  endfunction

  // Gather address of one nozzle row of a tile, modulo 2^40
  function automatic logic [39:0] burst_address(tile_t t, int nozzle);
    longint unsigned offset;
    offset = longint'(nozzle) * t.row_step + t.column;
    return 40'(longint'(t.base) + 128 * offset);
  endfunction

  function automatic logic [31:0] mix32(logic [31:0] x);
    x = x ^ (x >> 16);
    x = x * 32'h7feb_352d;
    x = x ^ (x >> 15);
    x = x * 32'h846c_a68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Band contents, a pure function of the 32-byte beat address
  function automatic logic [255:0] beat_pattern(logic [39:0] address, logic [31:0] seed);
    logic [255:0] data;
    logic [31:0] key;
    key = mix32(address[36:5] ^ seed);
    key = mix32(key ^ {29'b0, address[39:37]} ^ 32'h9e37_79b9);
    for (int k = 0; k < 8; k++)
      data[32*k +: 32] = mix32(key + 32'(k) * 32'h632b_e5ab);
    return data;
  endfunction

  // Splitmix generator, so that every run repeats exactly from its seed
  function automatic logic [31:0] random_next(inout logic [63:0] state);
    logic [63:0] z;
    state = state + 64'h9e37_79b9_7f4a_7c15;
    z = state;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    z = z ^ (z >> 31);
    return z[63:32];
  endfunction

endpackage
