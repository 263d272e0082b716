// Output stream sink with backpressure and the beat-by-beat scoreboard
module pge_tb_sink
  import pge_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  input  logic         out_valid,
  output logic         out_ready,
  input  logic [255:0] out_data,
  input  logic         out_last
);
  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    int tile;
    int beat;
    int length;
  } stall_t;

  // Settings
  int          ready_percent = 100;
  int          long_stall_permille = 0;
  int          long_stall_min = 50;
  int          long_stall_max = 300;
  stall_t      stalls[$];
  bit          ready_at_negedge = 0;
  logic [31:0] seed = 0;

  // Reference state
  logic [127:0] mask_shadow [4][256];
  tile_t        expected_tiles[$];
  longint       first_out_cycle[int];
  longint       ready_low_before_first_out[int];
  longint       ready_low_cycle = -1;
  longint       done_out_cycle[int];
  longint       last_strip_offered_cycle[int];
  int           tile_count = 0;
  int           beat_in_tile = 0;
  longint       beats_total = 0;
  longint       first_beat_cycle = -1;
  longint       last_beat_cycle = -1;
  real          last_beat_time = 0.0;
  int           failures = 0;
  int           stall_cycles_total = 0;

  logic [255:0] rows [64][4];
  tile_t        current;
  bit           waiting = 0;
  logic [255:0] waiting_data = '0;
  logic         waiting_last = 1'b0;
  int           stall_left = 0;
  logic [63:0]  random_state = 64'h2;
  logic         ready_next = 1'b0;
  real          clock_edge_time = 0.0;

  initial begin
    out_ready = 1'b0;
    for (int k = 0; k < 4; k++)
      for (int w = 0; w < 256; w++)
        mask_shadow[k][w] = '0;
  end

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0)
      return 0;
    return random_next(random_state) % limit;
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL sink at cycle %0d: %s", cycle, message);
    $error("sink: %s", message);
  endfunction

  function automatic int pending_beats();
    return expected_tiles.size() * 256 - beat_in_tile;
  endfunction

  function automatic void load_rows(tile_t t);
    for (int n = 0; n < nozzles; n++)
      for (int b = 0; b < burst_beats; b++)
        rows[n][b] = beat_pattern(burst_address(t, n) + 40'(32 * b), seed);
  endfunction

  // Output beat j carries tile columns 2j and 2j+1 of every nozzle, masked by word j
  function automatic logic [255:0] expected_beat(int j);
    logic [255:0] beat;
    logic [127:0] mask;
    int b;
    int p;
    b = j / 64;
    p = (2 * j) % 128;
    mask = mask_shadow[current.mask][j];
    for (int n = 0; n < nozzles; n++) begin
      beat[2*n +: 2] = mask[n] ? rows[n][b][2*p +: 2] : 2'b00;
      beat[128 + 2*n +: 2] = mask[64 + n] ? rows[n][b][2*p + 2 +: 2] : 2'b00;
    end
    return beat;
  endfunction

  function automatic void report_mismatch(logic [255:0] expected, logic [255:0] seen);
    int wrong;
    string first;
    wrong = 0;
    first = "";
    for (int half = 0; half < 2; half++)
      for (int n = 0; n < nozzles; n++)
        if (seen[128*half + 2*n +: 2] != expected[128*half + 2*n +: 2]) begin
          if (wrong == 0)
            first = $sformatf("nozzle %0d column %0d: %0d, expected %0d", n, 2 * beat_in_tile + half,
                              seen[128*half + 2*n +: 2], expected[128*half + 2*n +: 2]);
          wrong++;
        end
    fail($sformatf("tile %0d (entry %0d, tile %0d of its pass) beat %0d: %0d of 128 drops wrong, first %s",
                   tile_count, current.entry, current.tile, beat_in_tile, wrong, first));
  endfunction

  task automatic accept();
    logic [255:0] expected;
    logic expected_last;
    if (expected_tiles.size() == 0) begin
      fail($sformatf("beat with no tile due (data %h, last %0d)", out_data, out_last));
      return;
    end
    if (beat_in_tile == 0) begin
      current = expected_tiles[0];
      load_rows(current);
      first_out_cycle[tile_count] = cycle;
      ready_low_before_first_out[tile_count] = ready_low_cycle;
    end
    expected = expected_beat(beat_in_tile);
    expected_last = current.last && beat_in_tile == 255;
    if (out_data != expected)
      report_mismatch(expected, out_data);
    if (out_last != expected_last)
      fail($sformatf("tile %0d beat %0d: out_last %0d, expected %0d", tile_count, beat_in_tile, out_last,
                     expected_last));
    if (first_beat_cycle < 0)
      first_beat_cycle = cycle;
    last_beat_cycle = cycle;
    last_beat_time = $realtime;
    beats_total++;
    beat_in_tile++;
    if (beat_in_tile == 256) begin
      done_out_cycle[tile_count] = cycle;
      tile_count++;
      beat_in_tile = 0;
      void'(expected_tiles.pop_front());
    end
  endtask

  function automatic logic next_ready();
    for (int i = 0; i < stalls.size(); i++)
      if (stalls[i].tile == tile_count && stalls[i].beat == beat_in_tile) begin
        stall_left = stalls[i].length;
        stalls.delete(i);
        break;
      end
    if (stall_left == 0 && long_stall_permille > 0 && int'(random_below(1000)) < long_stall_permille)
      stall_left = long_stall_min + random_below(long_stall_max - long_stall_min + 1);
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    return ready_percent >= 100 || int'(random_below(100)) < ready_percent;
  endfunction

  function automatic void clear_records();
    expected_tiles.delete();
    first_out_cycle.delete();
    ready_low_before_first_out.delete();
    done_out_cycle.delete();
    last_strip_offered_cycle.delete();
    tile_count = 0;
    beat_in_tile = 0;
    waiting = 0;
    stall_left = 0;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      clear_records();
    else begin
      if (waiting && (!out_valid || out_data != waiting_data || out_last != waiting_last))
        fail($sformatf("output beat changed or withdrawn while out_ready was low (valid %0d)", out_valid));
      waiting = out_valid && !out_ready;
      waiting_data = out_data;
      waiting_last = out_last;
      if (out_valid && beat_in_tile == 240 && !last_strip_offered_cycle.exists(tile_count))
        last_strip_offered_cycle[tile_count] = cycle;
      if (!out_ready) begin
        stall_cycles_total++;
        ready_low_cycle = cycle;
      end
      if (out_valid && out_ready)
        accept();
      ready_next = next_ready();
      if (!ready_at_negedge)
        out_ready <= ready_next;
    end
  end

  // With out_ready moved in mid-cycle, any change of the stream outside a clk edge is a combinational path
  always @(negedge clk)
    if (ready_at_negedge)
      out_ready <= ready_next;

  always @(posedge clk)
    clock_edge_time = $realtime;

  always @(out_valid or out_data or out_last)
    if (rst_n && $realtime != clock_edge_time)
      fail($sformatf("stream output changed at %0t, between clk edges", $realtime));

endmodule
