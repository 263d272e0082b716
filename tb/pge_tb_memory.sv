// AXI4 read memory model with a band pattern, reordering, holds and master checks
module pge_tb_memory
  import pge_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  input  logic         out_valid,
  input  logic         out_ready,

  input  logic         arvalid,
  output logic         arready,
  input  logic [4:0]   arid,
  input  logic [39:0]  araddr,
  output logic         rvalid,
  input  logic         rready,
  output logic [4:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);
  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    bit          busy;
    logic [39:0] address;
    int          beats;
    longint      ready_cycle;
    longint      order;
    int          tile;
    int          nozzle;
  } burst_t;

  // A held burst returns its beats below from_beat, then waits for the release event plus its delay
  typedef struct {
    int tile;
    int nozzle_first;
    int nozzle_last;
    int from_beat;
    int kind;
    int argument;
    int delay;
  } hold_t;

  // Settings, written by the test between walks
  int          latency_min = 100;
  int          latency_max = 100;
  int          arready_percent = 100;
  int          order_mode = IN_ORDER;
  int          young_percent = 0;
  int          gap_percent = 0;
  int          error_permille = 0;
  longint      error_beat_numbers[$];
  logic [31:0] seed = 0;
  hold_t       holds[$];
  logic [39:0] expected_ar[$];

  // Records since the last reset
  burst_t      bursts[32];
  int          outstanding = 0;
  longint      issue_count = 0;
  longint      beat_count = 0;
  int          tile_beats[int];
  longint      first_r_cycle[int];
  longint      last_r_cycle[int];
  bit          uncontended[int];
  longint      out_done_cycle[int];
  longint      output_beats = 0;
  longint      offered_beats = 0;
  longint      ready_high_since = 0;
  logic [39:0] observed_ar[$];
  int          error_beats = 0;

  // Scenario counters over the whole run
  int          held_cycles = 0;
  int          interleave_events = 0;
  int          reuse_while_held = 0;
  int          reorder_events = 0;
  int          error_total = 0;
  int          failures = 0;

  logic [63:0] random_state = 64'h1;
  bit          presenting = 0;
  bit          ar_waiting = 0;
  logic [39:0] ar_waiting_address = '0;
  logic [4:0]  ar_waiting_id = '0;
  int          partial_id = -1;
  longint      last_rready_low = -1000;
  longint      newest_returned = -1;

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
    for (int i = 0; i < 32; i++)
      bursts[i] = '{busy: 0, address: '0, beats: 0, ready_cycle: 0, order: 0, tile: 0, nozzle: 0};
  end

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0)
      return 0;
    return random_next(random_state) % limit;
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL memory at cycle %0d: %s", cycle, message);
    $error("memory: %s", message);
  endfunction

  function automatic void configure(int first_latency, int last_latency, int ready_percent, int mode,
                                    int young, int gaps, int errors);
    latency_min = first_latency;
    latency_max = last_latency;
    arready_percent = ready_percent;
    order_mode = mode;
    young_percent = young;
    gap_percent = gaps;
    error_permille = errors;
  endfunction

  function automatic void add_hold(int tile, int nozzle_first, int nozzle_last, int from_beat, int kind,
                                   int argument, int delay);
    holds.push_back('{tile: tile, nozzle_first: nozzle_first, nozzle_last: nozzle_last, from_beat: from_beat,
                      kind: kind, argument: argument, delay: delay});
  endfunction

  function automatic bit idle();
    return outstanding == 0 && !presenting;
  endfunction

  function automatic void clear_records();
    for (int i = 0; i < credits; i++)
      bursts[i].busy = 0;
    outstanding = 0;
    issue_count = 0;
    beat_count = 0;
    tile_beats.delete();
    first_r_cycle.delete();
    last_r_cycle.delete();
    uncontended.delete();
    out_done_cycle.delete();
    output_beats = 0;
    observed_ar.delete();
    expected_ar.delete();
    holds.delete();
    error_beat_numbers.delete();
    error_beats = 0;
    presenting = 0;
    ar_waiting = 0;
    partial_id = -1;
  endfunction

  function automatic bit held(int id);
    longint release_cycle;
    foreach (holds[i]) begin
      if (holds[i].tile != bursts[id].tile || bursts[id].nozzle < holds[i].nozzle_first ||
          bursts[id].nozzle > holds[i].nozzle_last || bursts[id].beats < holds[i].from_beat)
        continue;
      if (holds[i].kind == HOLD_UNTIL_OUTPUT)
        release_cycle = out_done_cycle.exists(holds[i].argument) ?
                        out_done_cycle[holds[i].argument] + holds[i].delay : -1;
      else
        release_cycle = first_r_cycle.exists(holds[i].argument) ?
                        first_r_cycle[holds[i].argument] + holds[i].delay : -1;
      if (release_cycle < 0 || cycle < release_cycle)
        return 1;
    end
    return 0;
  endfunction

  function automatic bit eligible(int id);
    return bursts[id].busy && bursts[id].ready_cycle <= cycle && !held(id);
  endfunction

  function automatic int pick_random_eligible();
    int candidates[$];
    int youngest;
    youngest = -1;
    for (int id = 0; id < credits; id++) begin
      if (!eligible(id))
        continue;
      candidates.push_back(id);
      if (youngest < 0 || bursts[id].order > bursts[youngest].order)
        youngest = id;
    end
    if (candidates.size() == 0)
      return -1;
    if (int'(random_below(100)) < young_percent)
      return youngest;
    return candidates[random_below(candidates.size())];
  endfunction

  function automatic int pick_next();
    int oldest;
    if (order_mode == IN_ORDER) begin
      oldest = -1;
      for (int id = 0; id < credits; id++)
        if (bursts[id].busy && !held(id) && (oldest < 0 || bursts[id].order < bursts[oldest].order))
          oldest = id;
      if (oldest >= 0 && bursts[oldest].ready_cycle <= cycle)
        return oldest;
      return -1;
    end
    if (order_mode == REORDER && partial_id >= 0 && eligible(partial_id))
      return partial_id;
    return pick_random_eligible();
  endfunction

  task automatic present(int id);
    logic [39:0] address;
    bit error;
    address = bursts[id].address + 40'(32 * bursts[id].beats);
    error = error_permille > 0 && int'(random_below(1000)) < error_permille;
    foreach (error_beat_numbers[i])
      if (error_beat_numbers[i] == beat_count)
        error = 1;
    rvalid <= 1'b1;
    rid <= 5'(id);
    rdata <= beat_pattern(address, seed);
    rresp <= error ? (random_below(2) == 0 ? 2'b10 : 2'b11) : 2'b00;
    rlast <= (bursts[id].beats == 3);
    presenting = 1;
  endtask

  task automatic accept_address();
    burst_t b;
    if (araddr[6:0] != 0)
      fail($sformatf("ARADDR 0x%010h is not 128-byte aligned", araddr));
    if (bursts[arid].busy)
      fail($sformatf("ARID %0d issued again before its RLAST beat was accepted", arid));
    if (outstanding >= 32)
      fail("more than 32 bursts outstanding");
    b.busy = 1;
    b.address = araddr;
    b.beats = 0;
    b.ready_cycle = cycle + latency_min - 1 + random_below(latency_max - latency_min + 1);
    b.order = issue_count;
    b.tile = int'(issue_count / 64);
    b.nozzle = int'(issue_count % 64);
    if (cycle - last_rready_low < 4)
      reuse_while_held++;
    bursts[arid] = b;
    outstanding++;
    issue_count++;
    observed_ar.push_back(araddr);
  endtask

  task automatic accept_beat();
    int id;
    int tile;
    id = int'(rid);
    tile = bursts[id].tile;
    if (!bursts[id].busy) begin
      fail($sformatf("model returned a beat for idle ID %0d", id));
      return;
    end
    if (partial_id >= 0 && partial_id != id)
      interleave_events++;
    if (bursts[id].beats == 0 && bursts[id].order < newest_returned)
      reorder_events++;
    if (bursts[id].order > newest_returned)
      newest_returned = bursts[id].order;
    if (rresp != 2'b00) begin
      error_beats++;
      error_total++;
    end
    if (!tile_beats.exists(tile)) begin
      tile_beats[tile] = 0;
      first_r_cycle[tile] = cycle;
    end
    tile_beats[tile]++;
    if (tile_beats[tile] == 256) begin
      last_r_cycle[tile] = cycle;
      uncontended[tile] = cycle - ready_high_since >= 16 && offered_beats >= 256 * longint'(tile);
    end
    bursts[id].beats++;
    beat_count++;
    if (bursts[id].beats == 4) begin
      bursts[id].busy = 0;
      outstanding--;
      partial_id = -1;
    end else
      partial_id = id;
    presenting = 0;
  endtask

  // Address order
  always @(posedge clk) begin
    while (observed_ar.size() > 0 && expected_ar.size() > 0) begin
      if (observed_ar[0] != expected_ar[0])
        fail($sformatf("burst %0d (tile %0d, nozzle %0d) at 0x%010h, expected 0x%010h",
                       issue_count - observed_ar.size(), (issue_count - observed_ar.size()) / 64,
                       (issue_count - observed_ar.size()) % 64, observed_ar[0], expected_ar[0]));
      void'(observed_ar.pop_front());
      void'(expected_ar.pop_front());
    end
  end

  // The interconnect is reset with rst_n, so every burst in flight is dropped
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_records();
      arready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
    end else begin
      // Output beats, offered and taken. The staging counts as empty from the cycle in which the previous tile's last
      // beat is offered, and a burst held until a tile has left can return in the cycle after that beat is taken.
      offered_beats = output_beats + (out_valid ? 1 : 0);
      if (out_valid && out_ready) begin
        output_beats++;
        if (output_beats % 256 == 0)
          out_done_cycle[int'(output_beats / 256) - 1] = cycle;
      end
      if (!out_ready)
        ready_high_since = cycle + 1;
      if (!rready)
        last_rready_low = cycle;

      if (ar_waiting && (!arvalid || araddr != ar_waiting_address || arid != ar_waiting_id))
        fail("ARVALID fell or ARADDR/ARID changed before ARREADY");
      if (arvalid && arready)
        accept_address();
      ar_waiting = arvalid && !arready;
      ar_waiting_address = araddr;
      ar_waiting_id = arid;

      if (rvalid && rready)
        accept_beat();
      else if (rvalid)
        held_cycles++;

      if (!presenting) begin
        int id;
        id = -1;
        if (int'(random_below(100)) >= gap_percent)
          id = pick_next();
        if (id >= 0)
          present(id);
        else
          rvalid <= 1'b0;
      end

      arready <= int'(random_below(100)) < arready_percent;
    end
  end

endmodule
