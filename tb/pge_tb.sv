// Self-checking top-level testbench of the pass gather engine
module pge_tb;
  import pge_tb_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int TILE_TO_OUT_LIMIT = 13;
  localparam int BEATS_PER_KCYCLE_GOAL = 990;

  // Clocks and resets
  real         clk_period = 1.0;
  real         pclk_period = 10.0;
  real         pclk_phase = 0.0;
  real         reset_length = 30.0;
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  longint      cycle = 0;

  string       test_name = "workload";
  int          seed = 1;
  logic [63:0] random_state = 64'h0;
  int          failures = 0;

  // Ports
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [4:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [4:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         out_valid;
  logic         out_ready;
  logic [255:0] out_data;
  logic         out_last;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [15:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic [7:0]   scan_out;

  pge dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_last      (out_last),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  pge_tb_memory memory (
    .clk          (clk),
    .rst_n        (rst_n),
    .cycle        (cycle),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .arvalid      (m_axi_arvalid),
    .arready      (m_axi_arready),
    .arid         (m_axi_arid),
    .araddr       (m_axi_araddr),
    .rvalid       (m_axi_rvalid),
    .rready       (m_axi_rready),
    .rid          (m_axi_rid),
    .rdata        (m_axi_rdata),
    .rresp        (m_axi_rresp),
    .rlast        (m_axi_rlast)
  );

  pge_tb_sink sink (
    .clk        (clk),
    .rst_n      (rst_n),
    .cycle      (cycle),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_last   (out_last)
  );

  pge_tb_apb apb (
    .pclk    (pclk),
    .presetn (presetn),
    .cycle   (cycle),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .pstrb   (apb_pstrb),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at cycle %0d (%0t): %s", cycle, $realtime, message);
    $error("%s", message);
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0)
      return 0;
    return random_next(random_state) % limit;
  endfunction

  function automatic logic [31:0] random_word();
    return random_next(random_state);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Reset port checks
  bit core_reset_armed = 0;
  bit apb_reset_armed = 0;

  function automatic void check_core_reset_outputs(string when);
    if (m_axi_arvalid !== 1'b0 || m_axi_rready !== 1'b0 || out_valid !== 1'b0)
      fail($sformatf("%s: ARVALID %b RREADY %b out_valid %b while the core is in reset", when, m_axi_arvalid,
                     m_axi_rready, out_valid));
  endfunction

  function automatic void check_apb_reset_outputs(string when);
    if (apb_pready !== 1'b0 || irq !== 1'b0)
      fail($sformatf("%s: PREADY %b irq %b while presetn is low", when, apb_pready, irq));
  endfunction

  // Sampled just after each edge, since the test may move a reset in the same time step as the edge
  always @(posedge clk or negedge clk)
    if (!rst_n && core_reset_armed) begin
      #0.01;
      if (!rst_n)
        check_core_reset_outputs("clk edge");
    end

  always @(negedge rst_n)
    if (core_reset_armed) begin
      #0.01;
      check_core_reset_outputs("rst_n fall");
    end

  // The core leaves reset on the fourth clk edge after rst_n rises
  int edges_since_release = 4;

  always @(posedge rst_n)
    edges_since_release = 0;

  always @(posedge clk)
    if (rst_n && edges_since_release < 3 && core_reset_armed) begin
      edges_since_release++;
      #0.01;
      check_core_reset_outputs($sformatf("clk edge %0d after rst_n rose", edges_since_release));
    end else if (edges_since_release < 4)
      edges_since_release++;

  always @(posedge pclk or negedge pclk)
    if (!presetn && apb_reset_armed) begin
      #0.01;
      if (!presetn)
        check_apb_reset_outputs("pclk edge");
    end

  always @(negedge presetn)
    if (apb_reset_armed) begin
      #0.01;
      check_apb_reset_outputs("presetn fall");
    end

  // Latency from a completed tile to its first output beat
  int latency_checked = 0;
  int uncontended_tiles = 0;
  int uncontended_latency[int];
  int worst_tile_to_out = -1;
  int worst_any_tile_to_out = -1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_checked = 0;
      uncontended_latency.delete();
    end else
      while (sink.first_out_cycle.exists(latency_checked) && memory.last_r_cycle.exists(latency_checked)) begin
        longint latency;
        latency = sink.first_out_cycle[latency_checked] - memory.last_r_cycle[latency_checked];
        if (latency > worst_any_tile_to_out)
          worst_any_tile_to_out = int'(latency);
        // The sink must also stay ready from the last R beat to the first output beat (tile_to_out_cycles)
        if (memory.uncontended[latency_checked] &&
            sink.ready_low_before_first_out[latency_checked] < memory.last_r_cycle[latency_checked]) begin
          uncontended_tiles++;
          uncontended_latency[latency_checked] = int'(latency);
          if (latency > worst_tile_to_out)
            worst_tile_to_out = int'(latency);
          if (latency > TILE_TO_OUT_LIMIT)
            fail($sformatf("tile %0d completed without contention at cycle %0d, first beat %0d cycles later (limit %0d)",
                           latency_checked, memory.last_r_cycle[latency_checked], latency, TILE_TO_OUT_LIMIT));
        end
        latency_checked++;
      end
  end

  // Register model of the bench
  logic [31:0] list_shadow [256];
  bit          list_known [256];
  logic [1:0]  enable_shadow = 2'b00;
  int          error_beats_cleared = 0;
  int          walks = 0;

  initial begin
    for (int i = 0; i < 256; i++) begin
      list_shadow[i] = '0;
      list_known[i] = 0;
    end
  end

  always @(negedge rst_n) begin
    enable_shadow = 2'b00;
    error_beats_cleared = 0;
  end

  // APB accesses, carried out in order by the requester
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          input logic [3:0] strobe, output logic [31:0] read_data, output bit error,
                          output bit aborted);
    int ticket;
    ticket = apb.submit(write, address, data, strobe, 1'b0, 1'b0, 32'h0);
    while (apb.completed < ticket)
      @(apb.completed);
    read_data = apb.read_data;
    error = apb.error;
    aborted = apb.aborted;
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        input logic [3:0] strobe, output logic [31:0] read_data, output bit error);
    bit aborted;
    transfer(write, address, data, strobe, read_data, error, aborted);
    if (aborted)
      fail($sformatf("APB access at 0x%04h cut off", address));
  endtask

  task automatic checked_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                input logic [3:0] strobe, input bit expect_error, input logic [31:0] expected);
    int ticket;
    ticket = apb.submit(write, address, data, strobe, 1'b1, expect_error, expected);
    while (apb.completed < ticket)
      @(apb.completed);
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input bit expect_error,
                              input logic [3:0] strobe = 4'hF);
    checked_access(1'b1, address, data, strobe, expect_error, 32'h0);
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input bit expect_error);
    checked_access(1'b0, address, 32'h0, 4'h0, expect_error, expected);
  endtask

  task automatic read_value(input logic [15:0] address, output logic [31:0] value, output bit error);
    access(1'b0, address, 32'h0, 4'h0, value, error);
  endtask

  task automatic write_list(int index, logic [31:0] value);
    write_expect(list_address(index), value, 1'b0);
    list_shadow[index] = value;
    list_known[index] = 1;
  endtask

  task automatic serve_write_descriptor(int entry, descriptor_t d, logic [24:0] reserved = '0);
    logic [63:0] word0;
    logic [63:0] word1;
    word0 = descriptor_word0(d);
    word1 = descriptor_word1(d) | {reserved, 39'b0};
    write_list(4 * entry, word0[31:0]);
    write_list(4 * entry + 1, word0[63:32]);
    write_list(4 * entry + 2, word1[31:0]);
    write_list(4 * entry + 3, word1[63:32]);
  endtask

  task automatic write_mask_quarter(int bank, int word, int quarter, logic [31:0] value);
    write_expect(mask_address(bank, word, quarter), value, 1'b0);
    sink.mask_shadow[bank][word][32*quarter +: 32] = value;
  endtask

  // Most drops pass, so that the stream carries realistic activity
  function automatic logic [127:0] random_mask_word();
    logic [127:0] word;
    for (int q = 0; q < 4; q++)
      word[32*q +: 32] = ~(random_word() & random_word() & random_word());
    return word;
  endfunction

  task automatic serve_load_mask_bank(int bank);
    logic [127:0] word;
    for (int w = 0; w < 256; w++) begin
      word = random_mask_word();
      for (int q = 0; q < 4; q++)
        write_mask_quarter(bank, w, q, word[32*q +: 32]);
    end
  endtask

  function automatic descriptor_t list_descriptor(int entry);
    if (!list_known[4*entry] || !list_known[4*entry+1] || !list_known[4*entry+2] || !list_known[4*entry+3])
      fail($sformatf("bench error: entry %0d of the pass list is not known", entry));
    return descriptor_decode({list_shadow[4*entry+1], list_shadow[4*entry]},
                             {list_shadow[4*entry+3], list_shadow[4*entry+2]});
  endfunction

  function automatic descriptor_t random_descriptor(int tiles_limit, int mask, bit last);
    descriptor_t d;
    logic [31:0] high;
    high = random_word();
    d.base = {high[7:0], random_word()};
    if (random_below(4) == 0)
      d.base[39:20] = 20'hfffff;
    case (random_below(3))
      0: d.stride = 24'(1 + random_below(64));
      1: d.stride = 24'(random_word());
      default: d.stride = 24'(random_below(4096));
    endcase
    case (random_below(4))
      0: d.interleave = 8'(random_below(2));
      1: d.interleave = 8'(2 + random_below(6));
      default: d.interleave = 8'(random_word());
    endcase
    d.start = 16'(random_word());
    d.tiles = 12'(random_below(tiles_limit + 1));
    d.mask = 2'(mask);
    d.last = last;
    return d;
  endfunction

  // Walks
  function automatic void expect_walk(int first);
    descriptor_t d;
    tile_t t;
    for (int entry = first; entry < 64; entry++) begin
      d = list_descriptor(entry);
      for (int k = 0; k <= int'(d.tiles); k++) begin
        t = descriptor_tile(d, entry, k);
        sink.expected_tiles.push_back(t);
        for (int n = 0; n < 64; n++)
          memory.expected_ar.push_back(burst_address(t, n));
      end
      if (d.last)
        break;
    end
  endfunction

  task automatic serve_start_walk(int first, output bit started);
    logic [31:0] read_data;
    bit error;
    access(1'b1, CTRL_ADDRESS, {18'b0, 6'(first), 8'h01}, 4'hF, read_data, error);
    started = !error;
    if (started) begin
      expect_walk(first);
      walks++;
    end
  endtask

  task automatic serve_run_walk(int first);
    bit started;
    serve_start_walk(first, started);
    if (!started)
      fail($sformatf("START with FIRST %0d refused", first));
  endtask

  task automatic serve_check_irq(bit level);
    int waited;
    waited = 0;
    while (irq !== level && waited < 12) begin
      @(posedge pclk);
      waited++;
    end
    if (irq !== level)
      fail($sformatf("irq %b, expected %b (INT_ENABLE %b)", irq, level, enable_shadow));
  endtask

  task automatic serve_check_status_busy(output bit busy);
    logic [31:0] value;
    bit error;
    read_value(STATUS_ADDRESS, value, error);
    if (error)
      fail("STATUS read refused");
    if (value[31:1] != 0)
      fail($sformatf("STATUS reserved bits set: 0x%08h", value));
    busy = value[0];
    if (!busy && sink.pending_beats() > 0)
      fail($sformatf("STATUS.BUSY clear with %0d beats of the walk still due", sink.pending_beats()));
  endtask

  task automatic wait_output_drained(int limit_cycles);
    int waited;
    waited = 0;
    while (sink.pending_beats() > 0 && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (sink.pending_beats() > 0)
      fail($sformatf("walk stalled: %0d beats due, %0d bursts outstanding, %0d AR expected, RREADY %b out_valid %b",
                     sink.pending_beats(), memory.outstanding, memory.expected_ar.size(), m_axi_rready, out_valid));
  endtask

  // STATUS is read while the walk drains too, so that BUSY falling before the last beat is seen
  task automatic serve_wait_idle();
    bit busy;
    int polls;
    polls = 0;
    while (sink.pending_beats() > 0 && polls < 4000) begin
      serve_check_status_busy(busy);
      polls++;
    end
    wait_output_drained(200000);
    busy = 1;
    polls = 0;
    while (busy && polls < 40) begin
      serve_check_status_busy(busy);
      polls++;
    end
    if (busy)
      fail("STATUS.BUSY still set after the last beat left");
  endtask

  // Waits for the last beat, then checks BUSY, DONE, RD_ERR and irq, and clears INT_STATUS
  task automatic serve_finish_walk();
    logic [31:0] value;
    bit error;
    bit read_error;
    serve_wait_idle();
    read_error = memory.error_beats > error_beats_cleared;
    read_value(INT_STATUS_ADDRESS, value, error);
    if (error || value != {30'b0, read_error, 1'b1})
      fail($sformatf("INT_STATUS after the walk: 0x%08h (PSLVERR %0d), expected DONE 1 RD_ERR %0d", value, error,
                     read_error));
    serve_check_irq(|(value[1:0] & enable_shadow));
    if (memory.expected_ar.size() != 0 || memory.observed_ar.size() != 0)
      fail($sformatf("bursts of the walk: %0d expected not issued, %0d issued beyond the walk",
                     memory.expected_ar.size(), memory.observed_ar.size()));
    if (!memory.idle())
      fail($sformatf("%0d bursts still outstanding after the walk", memory.outstanding));
    write_expect(INT_STATUS_ADDRESS, 32'h3, 1'b0);
    error_beats_cleared = memory.error_beats;
    read_expect(INT_STATUS_ADDRESS, 32'h0, 1'b0);
    serve_check_irq(1'b0);
  endtask

  // Polls a core-side register until the APB side sees the core out of reset
  task automatic serve_recover_core_side();
    logic [31:0] value;
    bit error;
    int attempts;
    error = 1;
    attempts = 0;
    while (error && attempts < 60) begin
      read_value(STATUS_ADDRESS, value, error);
      attempts++;
    end
    if (error)
      fail("core-side registers still refused after the core reset");
  endtask

  task automatic core_reset_pulse(real length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(real length);
    presetn = 1'b0;
    #(length);
    presetn = 1'b1;
  endtask

  task automatic serve_check_cleared_registers();
    read_expect(CTRL_ADDRESS, 32'h0, 1'b0);
    read_expect(STATUS_ADDRESS, 32'h0, 1'b0);
    read_expect(INT_STATUS_ADDRESS, 32'h0, 1'b0);
    read_expect(INT_ENABLE_ADDRESS, 32'h0, 1'b0);
    serve_check_irq(1'b0);
  endtask

  task automatic serve_set_enable(logic [1:0] value);
    write_expect(INT_ENABLE_ADDRESS, {30'b0, value}, 1'b0);
    enable_shadow = value;
  endtask

  // One write of a pass-list word, mask word or INT_ENABLE with rst_n pulsed at a given clk edge
  int reset_trials = 0;
  int trials_refused = 0;
  int trials_strict = 0;

  task automatic serve_reset_trial(int kind, logic [15:0] address, int offset_clk);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] read_data;
    bit error;
    bit aborted;
    bit read_error;
    int index;
    int bank;
    int word;
    int quarter;
    real fall_time;
    real rise_time;
    real setup_time;
    bit strict;

    index = int'(address - PASS_LIST_ADDRESS) / 4;
    bank = int'(address - MASK_ADDRESS) / 'h1000;
    word = (int'(address - MASK_ADDRESS) % 'h1000) / 16;
    quarter = (int'(address - MASK_ADDRESS) % 16) / 4;
    case (kind)
      0: begin
        write_mask_quarter(bank, word, quarter, random_word());
        old_value = sink.mask_shadow[bank][word][32*quarter +: 32];
      end
      1: begin
        write_list(index ^ 1, random_word());
        write_list(index, random_word());
        old_value = list_shadow[index];
      end
      default: begin
        serve_set_enable(2'(random_below(4)));
        old_value = {30'b0, enable_shadow};
      end
    endcase
    new_value = random_word();
    if (kind == 2)
      new_value = {30'b0, ~enable_shadow};
    if (new_value == old_value)
      new_value = ~old_value;

    @(posedge pclk);
    fork
      begin
        repeat (2) @(posedge pclk);
        transfer(1'b1, address, new_value, 4'hF, read_data, error, aborted);
        setup_time = apb.setup_time;
      end
      begin
        repeat (offset_clk) @(posedge clk);
        #(0.25 * clk_period);
        fall_time = $realtime;
        core_reset_pulse(reset_length);
        rise_time = $realtime;
      end
    join
    if (aborted)
      fail("bench error: transfer aborted in a core reset trial");
    serve_recover_core_side();
    read_value(address, value, read_error);
    if (read_error)
      fail($sformatf("read of 0x%04h refused after recovery", address));

    // An access that starts with the core already in reset can never take effect
    strict = setup_time - fall_time >= 3.0 * clk_period && setup_time < rise_time;
    reset_trials++;
    trials_refused += error;
    trials_strict += strict;
    if (kind == 2) begin
      if (value != (!error && setup_time > rise_time ? new_value : 32'h0))
        fail($sformatf("INT_ENABLE 0x%08h after a core reset (PSLVERR %0d)", value, error));
    end else if (strict && (!error || value != old_value))
      fail($sformatf("write to 0x%04h started %0.2f ns after rst_n fell: PSLVERR %0d, word 0x%08h (old 0x%08h new 0x%08h)",
                     address, setup_time - fall_time, error, value, old_value, new_value));
    else if (!error && value != new_value)
      fail($sformatf("write to 0x%04h completed without error but holds 0x%08h, expected 0x%08h (rst_n fell %0.2f ns after setup)",
                     address, value, new_value, fall_time - setup_time));
    else if (value != old_value && value != new_value)
      fail($sformatf("write to 0x%04h cut by a core reset left 0x%08h, neither old 0x%08h nor new 0x%08h",
                     address, value, old_value, new_value));
    case (kind)
      0: sink.mask_shadow[bank][word][32*quarter +: 32] = value;
      1: begin
        list_shadow[index] = value;
        read_expect(list_address(index ^ 1), list_shadow[index ^ 1], 1'b0);
      end
      default: enable_shadow = value[1:0];
    endcase
  endtask

  // Checks that a neighbouring 32 bits were not touched by a cut write
  task automatic serve_check_mask_word(int bank, int word);
    for (int q = 0; q < 4; q++)
      read_expect(mask_address(bank, word, q), sink.mask_shadow[bank][word][32*q +: 32], 1'b0);
  endtask

  // Accesses from the first pclk cycle after rst_n rises, to pass-list words written before; refused ones must have
  // no effect
  task automatic access_after_core_reset(int first_index);
    logic [31:0] values [16];
    bit refused [16];
    logic [31:0] read_data;
    bit aborted;
    int accepted_at;
    accepted_at = -1;
    for (int i = 0; i < 16; i++) begin
      values[i] = random_word();
      transfer(1'b1, list_address(first_index + i), values[i], 4'hF, read_data, refused[i], aborted);
      if (accepted_at >= 0 && refused[i])
        fail($sformatf("access %0d after the core reset refused after access %0d was accepted", i, accepted_at));
      if (accepted_at < 0 && !refused[i])
        accepted_at = i;
    end
    if (accepted_at < 0)
      fail("no access accepted in 16 attempts after the core reset");
    for (int i = 0; i < 16; i++) begin
      if (!refused[i])
        list_shadow[first_index + i] = values[i];
      read_expect(list_address(first_index + i), list_shadow[first_index + i], 1'b0);
    end
    $display("first access after the core reset accepted at attempt %0d", accepted_at);
  endtask

  // Steps that the tests repeat run in this one process, because Verilator copies a task into every call site
  typedef enum int {
    STEP_FINISH_WALK,
    STEP_RUN_WALK,
    STEP_START_WALK,
    STEP_WRITE_DESCRIPTOR,
    STEP_LOAD_MASK_BANK,
    STEP_SET_ENABLE,
    STEP_CHECK_IRQ,
    STEP_CHECK_CLEARED,
    STEP_RECOVER,
    STEP_WAIT_IDLE,
    STEP_CHECK_MASK_WORD,
    STEP_RESET_TRIAL,
    STEP_CHECK_BUSY
  } step_t;

  step_t       step_kind = STEP_WAIT_IDLE;
  int          step_argument [3] = '{0, 0, 0};
  descriptor_t step_descriptor = '0;
  logic [24:0] step_reserved = '0;
  int          step_result = 0;
  int          steps_requested = 0;
  int          steps_completed = 0;

  task automatic step(step_t kind, int first_argument = 0, int second_argument = 0, int third_argument = 0);
    step_kind = kind;
    step_argument[0] = first_argument;
    step_argument[1] = second_argument;
    step_argument[2] = third_argument;
    steps_requested++;
    while (steps_completed < steps_requested)
      @(steps_completed);
  endtask

  initial forever begin
    bit flag;
    while (steps_completed == steps_requested)
      @(steps_requested);
    case (step_kind)
      STEP_FINISH_WALK: serve_finish_walk();
      STEP_RUN_WALK: serve_run_walk(step_argument[0]);
      STEP_START_WALK: begin
        serve_start_walk(step_argument[0], flag);
        step_result = flag;
      end
      STEP_WRITE_DESCRIPTOR: serve_write_descriptor(step_argument[0], step_descriptor, step_reserved);
      STEP_LOAD_MASK_BANK: serve_load_mask_bank(step_argument[0]);
      STEP_SET_ENABLE: serve_set_enable(2'(step_argument[0]));
      STEP_CHECK_IRQ: serve_check_irq(step_argument[0] != 0);
      STEP_CHECK_CLEARED: serve_check_cleared_registers();
      STEP_RECOVER: serve_recover_core_side();
      STEP_WAIT_IDLE: serve_wait_idle();
      STEP_CHECK_MASK_WORD: serve_check_mask_word(step_argument[0], step_argument[1]);
      STEP_RESET_TRIAL: serve_reset_trial(step_argument[0], 16'(step_argument[1]), step_argument[2]);
      default: begin
        serve_check_status_busy(flag);
        step_result = flag;
      end
    endcase
    steps_completed++;
  end

  task automatic finish_walk();
    step(STEP_FINISH_WALK);
  endtask

  task automatic run_walk(int first);
    step(STEP_RUN_WALK, first);
  endtask

  task automatic start_walk(int first, output bit started);
    step(STEP_START_WALK, first);
    started = step_result != 0;
  endtask

  task automatic write_descriptor(int entry, descriptor_t d, logic [24:0] reserved = '0);
    step_descriptor = d;
    step_reserved = reserved;
    step(STEP_WRITE_DESCRIPTOR, entry);
  endtask

  task automatic load_mask_bank(int bank);
    step(STEP_LOAD_MASK_BANK, bank);
  endtask

  task automatic set_enable(logic [1:0] value);
    step(STEP_SET_ENABLE, int'(value));
  endtask

  task automatic check_irq(bit level);
    step(STEP_CHECK_IRQ, int'(level));
  endtask

  task automatic check_cleared_registers();
    step(STEP_CHECK_CLEARED);
  endtask

  task automatic recover_core_side();
    step(STEP_RECOVER);
  endtask

  task automatic wait_idle();
    step(STEP_WAIT_IDLE);
  endtask

  task automatic check_mask_word(int bank, int word);
    step(STEP_CHECK_MASK_WORD, bank, word);
  endtask

  task automatic reset_trial(int kind, logic [15:0] address, int offset_clk);
    step(STEP_RESET_TRIAL, kind, int'(address), offset_clk);
  endtask

  task automatic check_status_busy(output bit busy);
    step(STEP_CHECK_BUSY);
    busy = step_result != 0;
  endtask

  // Tests

  task automatic test_workload();
    descriptor_t d;
    real start_time;
    longint span;
    int beats_per_kcycle;
    memory.configure(100, 100, 100, IN_ORDER, 0, 0, 0);
    load_mask_bank(0);
    d = '{base: 40'h12_3456_7880, stride: 24'd40, interleave: 8'd4, start: 16'd3, tiles: 12'd23, mask: 2'd0,
          last: 1'b1};
    write_descriptor(0, d);
    start_time = $realtime;
    run_walk(0);
    finish_walk();
    span = sink.last_beat_cycle - sink.first_beat_cycle + 1;
    beats_per_kcycle = int'(sink.beats_total * 1000 / span);
    $display("FIGURE out_beats_per_kcycle %0d", beats_per_kcycle);
    $display("FIGURE workload_start_ns %0d", int'(start_time));
    $display("FIGURE workload_end_ns %0d", int'(sink.last_beat_time));
    $display("workload: %0d beats over %0d cycles, %0d uncontended tiles", sink.beats_total, span, uncontended_tiles);
    if (beats_per_kcycle < BEATS_PER_KCYCLE_GOAL)
      fail($sformatf("%0d output beats per 1000 cycles, at least %0d required", beats_per_kcycle,
                     BEATS_PER_KCYCLE_GOAL));
    if (uncontended_tiles == 0)
      fail("no tile of the workload completed without contention");
  endtask

  task automatic test_random();
    descriptor_t d;
    int first;
    int entries;
    int masks [2];
    masks = '{1, 2};
    load_mask_bank(1);
    load_mask_bank(2);
    sink.ready_percent = 70;
    // The last walk is a run of one-tile passes that alternate between the banks
    for (int walk = 0; walk < 4; walk++) begin
      memory.configure(20 + random_below(40), 60 + random_below(120), 60 + random_below(40), walk % 3,
                       random_below(40), random_below(15), walk == 1 ? 0 : 2);
      set_enable(2'(random_below(4)));
      first = 1 + random_below(50);
      entries = walk == 3 ? 8 : 2 + random_below(3);
      for (int e = 0; e < entries; e++) begin
        if (walk == 3)
          d = random_descriptor(0, masks[e % 2], e == entries - 1);
        else
          d = random_descriptor(3, masks[random_below(2)], e == entries - 1);
        d.base[6:0] = 7'(random_word());
        write_descriptor(first + e, d, 25'(random_word()));
      end
      run_walk(first);
      finish_walk();
    end
    $display("random: %0d error beats, %0d interleaved, %0d reordered", memory.error_total, memory.interleave_events,
             memory.reorder_events);
    if (memory.error_total == 0 || memory.interleave_events == 0 || memory.reorder_events == 0)
      fail("random traffic reached no error response, interleaving or reordering");
  endtask

  task automatic test_first_tile();
    descriptor_t d;
    load_mask_bank(0);
    for (int walk = 0; walk < 5; walk++) begin
      memory.configure(5, 150 + random_below(250), 50 + random_below(51), walk < 3 ? REORDER : INTERLEAVE,
                       random_below(50), 0, 0);
      sink.ready_percent = walk < 3 ? 100 : 80;
      d = random_descriptor(2, 0, 1'b1);
      write_descriptor(walk, d);
      run_walk(walk);
      finish_walk();
    end
    $display("first tile: %0d bursts reordered, %0d interleaved", memory.reorder_events, memory.interleave_events);
    if (memory.reorder_events < 20)
      fail("rows of the first tiles did not land out of order");

    // Two tiles in order, so that the pause after the first tile falls at the end of the walk
    memory.configure(100, 100, 100, IN_ORDER, 0, 0, 0);
    sink.ready_percent = 100;
    d = random_descriptor(0, 0, 1'b1);
    d.tiles = 12'd1;
    write_descriptor(5, d);
    run_walk(5);
    finish_walk();
  endtask

  // Tiles A, B, C: one burst of B is held until C's first beat, and C waits until A has left
  task automatic test_late_burst();
    descriptor_t d;
    int base_tile;
    int nozzles [3];
    int delays [3];
    nozzles = '{0, 2, 63};
    delays = '{0, 12, 30};
    load_mask_bank(0);
    memory.configure(100, 100, 100, IN_ORDER, 0, 0, 0);
    for (int i = 0; i < 3; i++) begin
      memory.add_hold(3*i + 1, nozzles[i], nozzles[i], i, HOLD_UNTIL_FIRST_BEAT, 3*i + 2, 2);
      memory.add_hold(3*i + 2, 0, 63, 0, HOLD_UNTIL_OUTPUT, 3*i, delays[i]);
    end
    d = random_descriptor(0, 0, 1'b0);
    d.tiles = 12'd8;
    write_descriptor(10, d);
    d = random_descriptor(1, 0, 1'b1);
    write_descriptor(11, d);
    run_walk(10);
    finish_walk();

    base_tile = sink.tile_count;
    memory.configure(30, 120, 90, REORDER, 20, 0, 0);
    for (int k = 0; k < 5; k++) begin
      int nozzle;
      nozzle = int'(random_below(64));
      memory.add_hold(base_tile + k, nozzle, nozzle, 0, HOLD_UNTIL_FIRST_BEAT, base_tile + k + 1, 0);
    end
    d = random_descriptor(0, 0, 1'b1);
    d.tiles = 12'd5;
    write_descriptor(12, d);
    run_walk(12);
    finish_walk();
  endtask

  // Returned data of a tile stops in mid-fill until the tile before it has left
  task automatic test_drain_stall();
    descriptor_t d;
    int nozzles [5];
    int beats [5];
    int delays [5];
    int earlier_tiles;
    nozzles = '{0, 3, 17, 50, 63};
    beats = '{1, 0, 2, 0, 3};
    delays = '{20, 30, 24, 40, 20};
    load_mask_bank(0);
    memory.configure(100, 100, 100, IN_ORDER, 0, 0, 0);
    for (int i = 0; i < 5; i++) begin
      memory.add_hold(2*i + 1, nozzles[i], nozzles[i], beats[i], HOLD_UNTIL_OUTPUT, 2*i, delays[i]);
      if (nozzles[i] < 63)
        memory.add_hold(2*i + 1, nozzles[i] + 1, 63, 0, HOLD_UNTIL_OUTPUT, 2*i, delays[i]);
    end
    d = random_descriptor(0, 0, 1'b1);
    d.tiles = 12'd10;
    write_descriptor(20, d);
    run_walk(20);
    finish_walk();
    earlier_tiles = uncontended_tiles;
    $display("drain stall: %0d tiles without contention, worst %0d cycles", uncontended_tiles, worst_tile_to_out);
    if (uncontended_tiles < 5)
      fail($sformatf("only %0d tiles completed without contention", uncontended_tiles));

    memory.configure(20, 60, 100, REORDER, 0, 0, 0);
    memory.add_hold(sink.tile_count + 1, 5, 63, 0, HOLD_UNTIL_OUTPUT, sink.tile_count, 25);
    memory.add_hold(sink.tile_count + 3, 40, 63, 0, HOLD_UNTIL_OUTPUT, sink.tile_count + 2, 25);
    d = random_descriptor(0, 0, 1'b1);
    d.tiles = 12'd3;
    write_descriptor(21, d);
    run_walk(21);
    finish_walk();
    $display("drain stall: %0d tiles without contention in the second walk", uncontended_tiles - earlier_tiles);

    readback_race_walks();
  endtask

  // The last burst of tiles 1 and 3 of each walk returns 0 to 20 cycles after the tile before has left, so that the
  // tile completes while its landed strip-0 rows may still be read back
  task automatic readback_race_walks();
    descriptor_t d;
    int first;
    int late [2];
    int cycles [2];
    int after_left [2];
    memory.configure(20, 20, 100, IN_ORDER, 0, 0, 0);
    sink.ready_percent = 100;
    for (int delay = 0; delay <= 20; delay++) begin
      first = sink.tile_count;
      late = '{first + 1, first + 3};
      foreach (late[i])
        memory.add_hold(late[i], 63, 63, 0, HOLD_UNTIL_OUTPUT, late[i] - 1, delay);
      d = random_descriptor(0, 0, 1'b1);
      d.tiles = 12'd3;
      write_descriptor(24, d);
      run_walk(24);
      finish_walk();

      foreach (late[i]) begin
        cycles[i] = int'(sink.first_out_cycle[late[i]] - memory.last_r_cycle[late[i]]);
        after_left[i] = int'(memory.last_r_cycle[late[i]] - sink.done_out_cycle[late[i] - 1]);
        if (!uncontended_latency.exists(late[i]))
          fail($sformatf("tile %0d of the walk with N %0d not counted as completing without contention", 2*i + 1,
                         delay));
      end
      $display("readback race: N %2d, tile 1 %2d cycles (last R beat %2d cycles after tile 0 left), tile 3 %2d cycles (%2d after tile 2)",
               delay, cycles[0], after_left[0], cycles[1], after_left[1]);
    end

    // Tiles 1 and 3 complete while the last strip of the tile before leaves, so that lines of their strip 0 are still
    // to be staged. Their last four bursts, and in half of the walks their first four, wait for the next tile's first
    // beat, which the skid buffer takes shortly before the group of the tile before is free. out_ready then falls for
    // 30 or 40 cycles in that last strip.
    for (int walk = 0; walk < 8; walk++) begin
      int stall_beat;
      int offered[2];
      stall_beat = 240 + 4 * (walk % 4);
      first = sink.tile_count;
      late = '{first + 1, first + 3};
      foreach (late[i]) begin
        memory.add_hold(late[i], 60, 63, 0, HOLD_UNTIL_FIRST_BEAT, late[i] + 1, 8);
        if (walk >= 4)
          memory.add_hold(late[i], 0, 3, 0, HOLD_UNTIL_FIRST_BEAT, late[i] + 1, 8);
        sink.stalls.push_back('{tile: late[i] - 1, beat: stall_beat, length: 30 + 10 * i});
      end
      d = random_descriptor(0, 0, 1'b1);
      d.tiles = 12'd4;
      write_descriptor(24, d);
      run_walk(24);
      finish_walk();

      foreach (late[i]) begin
        cycles[i] = int'(sink.first_out_cycle[late[i]] - memory.last_r_cycle[late[i]]);
        after_left[i] = int'(sink.done_out_cycle[late[i] - 1] - memory.last_r_cycle[late[i]]);
        offered[i] = int'(memory.last_r_cycle[late[i]] - sink.last_strip_offered_cycle[late[i] - 1]);
        if (after_left[i] <= 0 || offered[i] < 0)
          fail($sformatf("tile %0d of walk %0d completed %0d cycles before the tile before left and %0d cycles after its last strip was offered",
                         2*i + 1, walk, after_left[i], offered[i]));
      end
      $display("readback race: rows %0s held, out_ready low from beat %0d, tile 1 complete %2d cycles before tile 0 left (%2d after its last strip was offered) and out %2d cycles later, tile 3 %2d before tile 2 left (%2d after) and out %2d later",
               walk >= 4 ? "0-3 and 60-63" : "60-63", stall_beat, after_left[0], offered[0], cycles[0], after_left[1],
               offered[1], cycles[1]);
    end
  endtask

  task automatic test_readback_race();
    load_mask_bank(0);
    readback_race_walks();
  endtask

  task automatic test_interleave();
    descriptor_t d;
    load_mask_bank(0);
    memory.configure(20, 80, 80, INTERLEAVE, 60, 5, 0);
    sink.ready_percent = 90;
    d = random_descriptor(0, 0, 1'b0);
    d.tiles = 12'd5;
    write_descriptor(30, d);
    d = random_descriptor(0, 0, 1'b1);
    d.tiles = 12'd4;
    write_descriptor(31, d);
    run_walk(30);
    finish_walk();
    $display("interleave: %0d beats held by RREADY, %0d interleaved, %0d IDs issued next to a hold",
             memory.held_cycles, memory.interleave_events, memory.reuse_while_held);
    if (memory.held_cycles == 0 || memory.interleave_events == 0 || memory.reuse_while_held == 0)
      fail("no held group with interleaved beats and credit reuse was reached");
  endtask

  task automatic test_reset_phase();
    int trial;
    set_enable(2'b11);
    trial = 0;
    for (int m = -2; m <= 5; m++)
      for (int k = 0; k < 10; k++) begin
        int bank;
        int word;
        bank = trial % 4;
        word = 3 * trial;
        for (int q = 0; q < 4; q++)
          write_mask_quarter(bank, word, q, random_word());
        reset_trial(0, mask_address(bank, word, trial % 4), 10 * (m + 3) + k);
        check_mask_word(bank, word);
        if (trial == 0)
          check_cleared_registers();
        trial++;
      end
    $display("reset phase: %0d trials, %0d refused, %0d started in reset", reset_trials, trials_refused,
             trials_strict);
  endtask

  task automatic test_core_reset();
    descriptor_t d;
    load_mask_bank(0);
    for (int e = 0; e < 3; e++) begin
      d = random_descriptor(2, 0, e == 2);
      write_descriptor(40 + e, d);
    end
    d = random_descriptor(0, 0, 1'b1);
    write_descriptor(50, d);
    for (int round = 0; round < 3; round++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] value;
      logic [31:0] read_data;
      bit error;
      bit aborted;
      bit busy;
      memory.configure(40, 160, 80, round, 30, 5, 0);
      sink.ready_percent = 85;
      set_enable(2'b11);
      run_walk(50);
      finish_walk();
      write_mask_quarter(3, round, 0, random_word());
      old_value = sink.mask_shadow[3][round][31:0];
      for (int i = 0; i < 16; i++)
        write_list(16 * round + i, random_word());
      new_value = ~old_value;
      memory.error_permille = 50;
      run_walk(40);
      case (round)
        0: wait_cycles(80 + random_below(40));
        1: while (sink.beats_total % 256 < 100 && sink.pending_beats() > 0) @(posedge clk);
        default: begin
          while (sink.tile_count < 1) @(posedge clk);
          wait_cycles(random_below(300));
        end
      endcase
      if (sink.pending_beats() == 0)
        fail("bench error: the walk ended before the core reset");
      memory.error_permille = 0;

      // Round 0 has the APB idle, so its first access starts in the first pclk cycle after rst_n rises
      error = 0;
      fork
        begin
          if (round > 0)
            transfer(round == 1, mask_address(3, round, 0), new_value, 4'hF, read_data, error, aborted);
        end
        begin
          repeat (round == 0 ? 1 : 15 + random_below(30)) @(posedge clk);
          #(random_below(1000) / 1000.0 * clk_period);
          core_reset_pulse(reset_length);
        end
      join
      access_after_core_reset(16 * round);
      check_cleared_registers();
      recover_core_side();
      read_value(mask_address(3, round, 0), value, aborted);
      if (aborted)
        fail("mask read refused after the core reset");
      if (round == 2 && !error && read_data != value)
        fail($sformatf("read cut by a core reset returned 0x%08h without error, word holds 0x%08h", read_data, value));
      if (round == 1 && (error ? value != old_value && value != new_value : value != new_value))
        fail($sformatf("mask write cut by a core reset: PSLVERR %0d, word 0x%08h (old 0x%08h new 0x%08h)", error,
                       value, old_value, new_value));
      sink.mask_shadow[3][round][31:0] = value;
      check_status_busy(busy);
      if (busy)
        fail("STATUS.BUSY set after the core reset");
      memory.configure(60, 120, 90, IN_ORDER, 0, 0, 0);
      run_walk(40);
      finish_walk();
    end

    // A long core reset: ID still answers, core-side accesses are refused and have no effect
    write_list(60, 32'h0f1e_2d3c);
    begin
      logic [31:0] value;
      bit error;
      rst_n = 1'b0;
      repeat (6) @(posedge pclk);
      read_expect(ID_ADDRESS, ID_VALUE, 1'b0);
      read_value(STATUS_ADDRESS, value, error);
      if (!error)
        fail("STATUS read accepted during a long core reset");
      write_expect(list_address(60), 32'h0, 1'b1);
      write_expect(INT_ENABLE_ADDRESS, 32'h3, 1'b1);
      rst_n = 1'b1;
    end
    recover_core_side();
    read_expect(list_address(60), 32'h0f1e_2d3c, 1'b0);
    read_expect(INT_ENABLE_ADDRESS, 32'h0, 1'b0);
  endtask

  task automatic test_apb_reset();
    descriptor_t d;
    logic [31:0] value;
    logic [31:0] read_data;
    bit error;
    bit aborted;
    load_mask_bank(0);
    for (int q = 0; q < 4; q++)
      write_mask_quarter(2, 7, q, random_word());
    d = random_descriptor(0, 0, 1'b1);
    write_descriptor(1, d);
    d = random_descriptor(0, 0, 1'b1);
    d.tiles = 12'd15;
    write_descriptor(2, d);
    memory.configure(80, 140, 90, REORDER, 10, 5, 0);
    sink.ready_percent = 90;
    run_walk(1);
    wait_idle();
    set_enable(2'b01);
    check_irq(1'b1);
    run_walk(2);
    for (int round = 0; round < 4; round++) begin
      logic [15:0] address;
      logic [31:0] new_value;
      bit write;
      wait_cycles(200 + random_below(200));
      write = round != 1;
      address = round == 2 ? INT_ENABLE_ADDRESS : mask_address(2, 7, round % 4);
      new_value = round == 2 ? 32'h3 : random_word();
      fork
        begin
          if (round != 3)
            transfer(write, address, new_value, 4'hF, read_data, error, aborted);
        end
        begin
          @(posedge pclk);
          repeat (random_below(4)) @(posedge pclk);
          #(random_below(10000) / 1000.0);
          apb_reset_pulse(reset_length);
        end
      join
      // The first access after presetn starts in the first pclk cycle
      read_expect(INT_STATUS_ADDRESS, 32'h1, 1'b0);
      check_irq(1'b1);
      read_value(address, value, error);
      if (error)
        fail($sformatf("read of 0x%04h refused after the APB reset", address));
      if (round == 2) begin
        if (value != {30'b0, enable_shadow} && value != 32'h3)
          fail($sformatf("INT_ENABLE 0x%08h after a cut write", value));
        enable_shadow = value[1:0];
      end else if (write) begin
        if (value != sink.mask_shadow[2][7][32*(round%4) +: 32] && value != new_value)
          fail($sformatf("mask word after a cut write: 0x%08h", value));
        sink.mask_shadow[2][7][32*(round%4) +: 32] = value;
      end
      if (sink.pending_beats() == 0)
        fail("bench error: the walk ended before the APB reset");
    end
    wait_output_drained(200000);
    set_enable(2'b01);
    finish_walk();
    check_mask_word(2, 7);
  endtask

  task automatic test_both_resets();
    descriptor_t d;
    int length;
    real setup_to_done;
    load_mask_bank(0);
    d = random_descriptor(1, 0, 1'b1);
    write_descriptor(5, d);
    for (int round = 0; round < 3; round++) begin
      int written [$];
      real core_length;
      real apb_length;
      real offset;
      set_enable(2'(random_below(4)));
      for (int i = 0; i < 6; i++) begin
        int index;
        index = 64 + random_below(190);
        write_list(index, random_word());
        written.push_back(index);
      end
      for (int i = 0; i < 4; i++)
        write_mask_quarter(1 + random_below(3), random_below(256), random_below(4), random_word());
      write_expect(CTRL_ADDRESS, {18'b0, 6'(random_below(64)), 8'h00}, 1'b0);
      memory.configure(30, 200, 70, round, 30, 10, 0);
      sink.ready_percent = 60;
      if (round != 1) begin
        run_walk(5);
        wait_cycles(random_below(600));
      end
      core_length = reset_length + random_below(40000) / 1000.0;
      apb_length = reset_length + random_below(40000) / 1000.0;
      offset = (real'(random_below(40000)) - 20000.0) / 1000.0;
      #(random_below(1000) / 1000.0 * clk_period);
      fork
        begin
          if (offset < 0)
            #(-offset);
          core_reset_pulse(core_length);
        end
        begin
          if (offset > 0)
            #(offset);
          apb_reset_pulse(apb_length);
        end
      join
      recover_core_side();
      check_cleared_registers();
      foreach (written[i])
        read_expect(list_address(written[i]), list_shadow[written[i]], 1'b0);
      memory.configure(50, 120, 100, IN_ORDER, 0, 0, 0);
      sink.ready_percent = 100;
      run_walk(5);
      finish_walk();
    end

    // rst_n in each clk cycle of one pass-list write
    write_list(100, 32'h1234_5678);
    setup_to_done = apb.done_time - apb.setup_time;
    length = int'(setup_to_done / clk_period) + 12;
    $display("both resets: a pass-list write takes %0.1f ns from setup to completion", setup_to_done);
    for (int offset_clk = 0; offset_clk < length; offset_clk++) begin
      reset_trial(1, list_address(101 + offset_clk % 100), 28 + offset_clk);
      if (offset_clk % 2 == 0)
        reset_trial(2, INT_ENABLE_ADDRESS, 28 + offset_clk);
    end
    $display("both resets: %0d trials, %0d refused, %0d started in reset", reset_trials, trials_refused, trials_strict);
    for (int i = 101; i < 101 + length && i < 201; i++)
      read_expect(list_address(i), list_shadow[i], 1'b0);
    run_walk(5);
    finish_walk();
  endtask

  task automatic test_registers();
    descriptor_t d;
    logic [31:0] value;
    bit error;
    bit started;
    logic [15:0] unmapped [13];
    logic [127:0] bank3_word;
    unmapped = '{16'h0004, 16'h0008, 16'h000c, 16'h0020, 16'h0024, 16'h00fc, 16'h0ffc, 16'h1400, 16'h2000,
                 16'h3ffc, 16'h8000, 16'hc000, 16'hfffc};
    load_mask_bank(0);
    load_mask_bank(3);

    // Reset values, ID and aliases
    read_expect(ID_ADDRESS, ID_VALUE, 1'b0);
    read_expect(16'h0003, ID_VALUE, 1'b0);
    write_expect(ID_ADDRESS, 32'h0, 1'b1);
    read_expect(ID_ADDRESS, ID_VALUE, 1'b0);
    check_cleared_registers();
    write_expect(STATUS_ADDRESS, 32'hffff_ffff, 1'b1);
    read_expect(STATUS_ADDRESS, 32'h0, 1'b0);

    // Read and write fields
    write_expect(CTRL_ADDRESS, 32'hffff_fffe, 1'b0);
    read_expect(CTRL_ADDRESS, 32'h0000_3f00, 1'b0);
    write_expect(CTRL_ADDRESS, 32'h0000_2a00, 1'b0);
    read_expect(16'h0012, 32'h0000_2a00, 1'b0);
    write_expect(INT_ENABLE_ADDRESS, 32'hffff_ffff, 1'b0);
    read_expect(INT_ENABLE_ADDRESS, 32'h3, 1'b0);
    write_expect(INT_ENABLE_ADDRESS, 32'h2, 1'b0);
    read_expect(INT_ENABLE_ADDRESS, 32'h2, 1'b0);
    enable_shadow = 2'b10;
    write_expect(INT_STATUS_ADDRESS, 32'hffff_ffff, 1'b0);
    read_expect(INT_STATUS_ADDRESS, 32'h0, 1'b0);
    check_irq(1'b0);

    // Partial strobes
    write_expect(CTRL_ADDRESS, 32'h0000_1500, 1'b1, 4'b0010);
    write_expect(CTRL_ADDRESS, 32'h0000_1500, 1'b1, 4'b1101);
    read_expect(CTRL_ADDRESS, 32'h0000_2a00, 1'b0);
    write_expect(INT_ENABLE_ADDRESS, 32'h1, 1'b1, 4'b0000);
    write_expect(INT_ENABLE_ADDRESS, 32'h1, 1'b1, 4'b1110);
    read_expect(INT_ENABLE_ADDRESS, 32'h2, 1'b0);
    write_list(8, 32'h0bad_f00d);
    write_list(9, 32'h1357_9bdf);
    write_expect(list_address(8), 32'h0, 1'b1, 4'b0111);
    write_expect(list_address(9), 32'h0, 1'b1, 4'b1000);
    write_expect(mask_address(2, 9, 1), 32'h0, 1'b0);
    sink.mask_shadow[2][9][63:32] = 32'h0;
    write_expect(mask_address(2, 9, 1), 32'hffff_ffff, 1'b1, 4'b1011);
    read_expect(list_address(8), 32'h0bad_f00d, 1'b0);
    read_expect(list_address(9), 32'h1357_9bdf, 1'b0);
    read_expect(mask_address(2, 9, 1), 32'h0, 1'b0);

    // Halves of one SRAM word
    write_list(10, 32'haaaa_5555);
    write_list(11, 32'h0f0f_f0f0);
    write_list(10, 32'h1111_2222);
    read_expect(list_address(11), 32'h0f0f_f0f0, 1'b0);
    read_expect(16'h1029, 32'h1111_2222, 1'b0);
    for (int q = 0; q < 4; q++)
      write_mask_quarter(2, 200, q, random_word());
    write_mask_quarter(2, 200, 2, 32'hdead_beef);
    check_mask_word(2, 200);

    // Unmapped addresses
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 32'h0, 1'b1);
      write_expect(unmapped[i], 32'hffff_ffff, 1'b1);
    end
    read_expect(CTRL_ADDRESS, 32'h0000_2a00, 1'b0);
    read_expect(INT_ENABLE_ADDRESS, 32'h2, 1'b0);

    // A walk from entry 62 that ends after entry 63 without LAST; entry 0 would continue it
    d = random_descriptor(0, 0, 1'b0);
    d.tiles = 12'd4;
    write_descriptor(62, d);
    d = random_descriptor(0, 3, 1'b0);
    d.tiles = 12'd1;
    write_descriptor(63, d);
    d = random_descriptor(0, 0, 1'b0);
    write_descriptor(0, d);
    memory.configure(100, 100, 100, IN_ORDER, 0, 0, 0);
    set_enable(2'b01);
    run_walk(62);

    // Bank 3 is not in use until entry 63 is loaded
    bank3_word = random_mask_word();
    access(1'b1, mask_address(3, 17, 2), bank3_word[95:64], 4'hF, value, error);
    if (!error)
      sink.mask_shadow[3][17][95:64] = bank3_word[95:64];
    $display("registers: write to bank 3 early in the walk %s", error ? "refused" : "accepted");
    read_expect(INT_STATUS_ADDRESS, 32'h0, 1'b0);
    check_status_busy(started);
    if (!started)
      fail("STATUS.BUSY clear during a walk");

    while (sink.tile_count < 1) @(posedge clk);
    read_expect(list_address(8), 32'h0, 1'b1);
    write_expect(list_address(8), 32'h0, 1'b1);
    read_expect(mask_address(0, 5, 0), 32'h0, 1'b1);
    write_expect(mask_address(0, 5, 0), ~sink.mask_shadow[0][5][31:0], 1'b1);
    write_expect(CTRL_ADDRESS, 32'h0000_0001, 1'b1);
    write_expect(mask_address(2, 9, 1), 32'h7777_1111, 1'b0);
    sink.mask_shadow[2][9][63:32] = 32'h7777_1111;
    read_expect(mask_address(2, 9, 1), 32'h7777_1111, 1'b0);
    if (sink.tile_count >= 5)
      fail("bench error: the in-use accesses ran past the pass");

    // Entry 63 has been loaded once the last tile of entry 62 leaves, so bank 3 is in use before its pass starts
    while (sink.tile_count < 4)
      @(posedge clk);
    read_expect(mask_address(3, 17, 2), 32'h0, 1'b1);
    if (sink.tile_count >= 6)
      fail("bench error: the bank 3 access ran past its pass");
    finish_walk();
    read_expect(list_address(8), 32'h0bad_f00d, 1'b0);
    read_expect(mask_address(3, 17, 2), sink.mask_shadow[3][17][95:64], 1'b0);
    check_mask_word(0, 5);
    read_expect(CTRL_ADDRESS, 32'h0000_3e00, 1'b0);

    // Interrupt enables against a set DONE
    d = random_descriptor(0, 0, 1'b1);
    write_descriptor(1, d);
    set_enable(2'b00);
    run_walk(1);
    wait_idle();
    check_irq(1'b0);
    read_expect(INT_STATUS_ADDRESS, 32'h1, 1'b0);
    set_enable(2'b10);
    check_irq(1'b0);
    set_enable(2'b01);
    check_irq(1'b1);
    write_expect(INT_STATUS_ADDRESS, 32'h2, 1'b0);
    read_expect(INT_STATUS_ADDRESS, 32'h1, 1'b0);
    check_irq(1'b1);
    set_enable(2'b00);
    check_irq(1'b0);
    set_enable(2'b01);
    finish_walk();

    // Error responses on the first, a middle and the last beat of a walk
    for (int i = 0; i < 3; i++)
      memory.error_beat_numbers.push_back(memory.beat_count + (i == 0 ? 0 : i == 1 ? 100 : 255));
    set_enable(2'b10);
    run_walk(1);
    wait_idle();
    if (memory.error_beats - error_beats_cleared != 3)
      fail($sformatf("bench error: %0d error responses returned, 3 chosen", memory.error_beats - error_beats_cleared));
    check_irq(1'b1);
    write_expect(INT_STATUS_ADDRESS, 32'h1, 1'b0);
    read_expect(INT_STATUS_ADDRESS, 32'h2, 1'b0);
    write_expect(INT_STATUS_ADDRESS, 32'h2, 1'b0);
    error_beats_cleared = memory.error_beats;
    read_expect(INT_STATUS_ADDRESS, 32'h0, 1'b0);
    check_irq(1'b0);

    // START written as BUSY falls; every refused one must leave the walk alone
    set_enable(2'b00);
    run_walk(1);
    while (sink.pending_beats() >= 40) @(posedge clk);
    started = 0;
    for (int attempt = 0; attempt < 100 && !started; attempt++)
      start_walk(1, started);
    if (!started)
      fail("START never accepted after the walk");
    finish_walk();
  endtask

  task automatic test_backpressure();
    descriptor_t d;
    int beats [15];
    beats = '{0, 1, 15, 16, 17, 127, 236, 237, 238, 239, 240, 241, 242, 254, 255};
    load_mask_bank(0);
    memory.configure(100, 100, 100, IN_ORDER, 0, 0, 0);
    for (int k = 1; k < 16; k++)
      sink.stalls.push_back('{tile: k, beat: beats[k - 1], length: 1 + (k % 3)});
    d = random_descriptor(0, 0, 1'b1);
    d.tiles = 12'd15;
    write_descriptor(3, d);
    run_walk(3);
    finish_walk();

    memory.configure(30, 160, 80, REORDER, 20, 10, 0);
    sink.ready_percent = 50;
    sink.long_stall_permille = 3;
    sink.ready_at_negedge = 1;
    d = random_descriptor(0, 0, 1'b0);
    d.tiles = 12'd4;
    write_descriptor(4, d);
    d = random_descriptor(2, 0, 1'b1);
    write_descriptor(5, d);
    run_walk(4);
    finish_walk();
    $display("backpressure: %0d cycles with out_ready low", sink.stall_cycles_total);
  endtask

  // Run
  initial begin
    int pclk_half_ps;
    int watchdog_us;

    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = {32'(seed), 32'h5047_4501};
    for (int i = 0; i < test_name.len(); i++)
      random_state = random_state * 31 + 64'(test_name[i]);
    void'(random_word());

    // pclk runs near 100 MHz with its own offset and phase in every run
    pclk_half_ps = 5000 + int'(random_below(31)) - 15;
    pclk_period = 2.0 * pclk_half_ps / 1000.0;
    pclk_phase = random_below(10000) / 1000.0;
    reset_length = 3.0 * pclk_period > 30.0 ? 3.0 * pclk_period : 30.0;
    memory.random_state = {random_word(), random_word()};
    sink.random_state = {random_word(), random_word()};
    memory.seed = random_word();
    sink.seed = memory.seed;
    $display("test %s seed %0d: clk %0.3f ns, pclk %0.3f ns phase %0.3f ns", test_name, seed, clk_period, pclk_period,
             pclk_phase);

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(pclk_phase);
        forever #(pclk_period / 2.0) pclk = ~pclk;
      end
    join_none

    watchdog_us = 2000;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
        $finish;
      end
    join_none

    // Both resets from time zero, released at unrelated times
    rst_n = 1'b0;
    presetn = 1'b0;
    #(50.0);
    core_reset_armed = 1;
    apb_reset_armed = 1;
    begin
      real core_release;
      real apb_release;
      core_release = random_below(20000) / 1000.0;
      apb_release = random_below(20000) / 1000.0;
      fork
        #(core_release) rst_n = 1'b1;
        #(apb_release) presetn = 1'b1;
      join
    end
    recover_core_side();

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "first_tile": test_first_tile();
      "late_burst": test_late_burst();
      "drain_stall": test_drain_stall();
      "readback_race": test_readback_race();
      "interleave": test_interleave();
      "reset_phase": test_reset_phase();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "both_resets": test_both_resets();
      "registers": test_registers();
      "backpressure": test_backpressure();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(20);
    if (sink.expected_tiles.size() != 0)
      fail("tiles still expected at the end of the test");
    // Over every walk of the run, so that later walks of the workload count as well
    if (uncontended_tiles > 0)
      $display("FIGURE tile_to_out_cycles %0d", worst_tile_to_out);
    $display("test %s: %0d walks, %0d beats, %0d APB transfers (longest wait %0d pclk), %0d uncontended tiles, worst %0d cycles (any tile %0d)",
             test_name, walks, sink.beats_total, apb.transfers, apb.longest_wait, uncontended_tiles, worst_tile_to_out,
             worst_any_tile_to_out);
    if (failures + memory.failures + sink.failures + apb.failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
