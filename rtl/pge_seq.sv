// Pass sequencer. A start reads descriptors from the pass-list SRAM, from CTRL.FIRST upwards, forms the row step
// INTERLEAVE * STRIDE by shift and add (one multiplier bit a cycle) and then issues, tile by tile and in nozzle
// order, one gather a cycle into a four-entry queue whose outputs are registers. The walk ends after the entry
// with LAST set or after entry 63, and BUSY falls once the queue is empty and the datapath is idle. Per mask bank
// it counts the passes between descriptor load and their last output beat.
module pge_seq (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic [5:0]  first_entry,
  output logic        busy,
  output logic        done,
  output logic [3:0]  mask_in_use,

  input  logic        list_enable,
  input  logic        list_write,
  input  logic [6:0]  list_address,
  input  logic [63:0] list_write_data,
  output logic [63:0] list_read_data,

  output logic        gather_valid,
  input  logic        gather_ready,
  output logic [39:7] gather_addr,
  output logic [5:0]  gather_row,
  output logic        gather_first,
  output logic [1:0]  gather_mask,
  output logic        gather_last,

  input  logic        dp_idle,
  input  logic        pass_done,
  input  logic [1:0]  pass_done_mask
);

  typedef enum logic [2:0] {
    IDLE,
    READ_WORD0,
    READ_WORD1,
    CAPTURE,
    MULTIPLY,
    ISSUE,
    DRAIN
  } state_t;

  typedef struct packed {
    logic [39:7] address;
    logic [5:0]  row;
    logic        first;
    logic [1:0]  mask;
    logic        last;
  } gather_t;

  state_t      state;
  logic [5:0]  entry;
  logic [39:7] tile_base;
  logic [39:7] tile_next;
  logic        next_carry;
  logic        base_carry;
  logic [23:0] stride;
  logic [15:0] start_column;
  logic [11:0] tiles_left;
  logic [1:0]  mask;
  logic        last_entry;
  logic [2:0]  multiply_count;
  logic [23:0] product_high;
  logic [7:0]  product_low;
  logic [23:0] addend;
  logic [24:0] partial;
  logic [31:0] step;
  logic [39:7] row_address;
  logic [17:0] low_sum;
  logic [15:0] high_sum;
  logic [15:0] high_sum_carry;
  logic [39:7] row_next;
  logic [5:0]  nozzle;
  logic [1:0]  guard;
  logic        tile_end;
  logic        pass_end;

  logic        memory_enable;
  logic        memory_write;
  logic [6:0]  memory_address;
  logic [63:0] memory_read_data;

  gather_t     queue [4];
  logic [3:0]  queue_valid;
  logic [3:0]  shifted_valid;
  logic [3:0]  queue_load;
  gather_t     incoming;
  gather_t     head;
  logic        push;
  logic        pop;

  logic [2:0]  count [4];
  logic        mask_load;

  // Pass-list port: the sequencer's while busy, the bridge's otherwise
  assign memory_enable = busy ? (state == READ_WORD0 || state == READ_WORD1) : list_enable;
  assign memory_write = ~busy & list_write;
  assign memory_address = busy ? {entry, state == READ_WORD1} : list_address;

  pge_sram_128x64 u_pass_list (
    .clk       (clk),
    .enable    (memory_enable),
    .write     (memory_write),
    .address   (memory_address),
    .write_data(list_write_data),
    .read_data (memory_read_data)
  );

  assign list_read_data = memory_read_data;

  // Row step by shift and add. The addend for the next multiplier bit is registered a cycle ahead, so that the
  // cycle holds only the 24-bit add.
  assign partial = {1'b0, product_high} + {1'b0, addend};
  assign step = {product_high, product_low};

  // Row address step, split as a carry select so that no carry runs through all 33 bits
  assign low_sum = {1'b0, row_address[23:7]} + {1'b0, step[16:0]};
  assign high_sum = row_address[39:24] + {1'b0, step[31:17]};
  assign high_sum_carry = row_address[39:24] + {1'b0, step[31:17]} + 16'h1;
  assign row_next = {low_sum[17] ? high_sum_carry : high_sum, low_sum[16:0]};

  assign tile_end = nozzle == 6'd63;
  assign pass_end = tile_end && tiles_left == 12'd0;

  // Walk
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            busy <= 1'b1;
            state <= READ_WORD0;
          end
        end
        READ_WORD0: begin
          state <= READ_WORD1;
        end
        READ_WORD1: begin
          state <= CAPTURE;
        end
        CAPTURE: begin
          state <= MULTIPLY;
        end
        MULTIPLY: begin
          if (multiply_count == 3'd7) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          if (push && pass_end) begin
            if (last_entry || entry == 6'd63) begin
              state <= DRAIN;
            end else begin
              state <= READ_WORD0;
            end
          end
        end
        default: begin
          if (guard[1] && dp_idle) begin
            busy <= 1'b0;
            done <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Descriptor and address registers
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      entry <= first_entry;
    end else if (state == ISSUE && push && pass_end) begin
      entry <= entry + 6'd1;
    end

    // The start column is added over two multiply cycles, low half first.
    if (state == READ_WORD1) begin
      tile_base <= memory_read_data[39:7];
      stride <= memory_read_data[63:40];
    end else if (state == MULTIPLY && multiply_count == 3'd0) begin
      {base_carry, tile_base[22:7]} <= {1'b0, tile_base[22:7]} + {1'b0, start_column};
    end else if (state == MULTIPLY && multiply_count == 3'd1) begin
      tile_base[39:23] <= tile_base[39:23] + {16'h0, base_carry};
    end else if (state == ISSUE && push && tile_end) begin
      tile_base <= tile_next;
    end

    // Next tile's base, in two halves. It settles two cycles after tile_base changes, and it is used only at
    // the end of a tile, 64 gathers later.
    {next_carry, tile_next[22:7]} <= {1'b0, tile_base[22:7]} + 17'h1;
    tile_next[39:23] <= tile_base[39:23] + {16'h0, next_carry};

    if (state == CAPTURE) begin
      start_column <= memory_read_data[23:8];
      tiles_left <= memory_read_data[35:24];
      mask <= memory_read_data[37:36];
      last_entry <= memory_read_data[38];
    end else if (state == ISSUE && push && tile_end) begin
      tiles_left <= tiles_left - 12'd1;
    end

    if (state == CAPTURE) begin
      multiply_count <= 3'd0;
      product_high <= 24'h0;
      product_low <= memory_read_data[7:0];
      addend <= memory_read_data[0] ? stride : 24'h0;
    end else if (state == MULTIPLY) begin
      multiply_count <= multiply_count + 3'd1;
      product_high <= partial[24:1];
      product_low <= {partial[0], product_low[7:1]};
      addend <= product_low[1] ? stride : 24'h0;
    end

    if (state == MULTIPLY) begin
      row_address <= tile_base;
      nozzle <= 6'd0;
    end else if (state == ISSUE && push) begin
      row_address <= tile_end ? tile_next : row_next;
      nozzle <= nozzle + 6'd1;
    end
  end

  // Drain guard. The datapath's idle flag is a register, so we look at it only from the second cycle after the
  // queue has emptied, when it covers the last gather taken.
  always_ff @(posedge clk) begin
    if (rst || state != DRAIN) begin
      guard <= 2'b00;
    end else if (!queue_valid[0]) begin
      guard <= {guard[0], 1'b1};
    end
  end

  // Gather queue, shifting towards entry 0
  assign push = state == ISSUE && !queue_valid[3];
  assign pop = queue_valid[0] && gather_ready;

  assign incoming.address = row_address;
  assign incoming.row = nozzle;
  assign incoming.first = nozzle == 6'd0;
  assign incoming.mask = mask;
  assign incoming.last = tiles_left == 12'd0;

  always_comb begin
    shifted_valid = pop ? {1'b0, queue_valid[3:1]} : queue_valid;
    queue_load[0] = push && !shifted_valid[0];
    for (int i = 1; i < 4; i++) begin
      queue_load[i] = push && !shifted_valid[i] && shifted_valid[i - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= 4'h0;
    end else begin
      queue_valid <= shifted_valid | queue_load;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (queue_load[i]) begin
        queue[i] <= incoming;
      end else if (pop) begin
        queue[i] <= queue[i + 1];
      end
    end
    if (queue_load[3]) begin
      queue[3] <= incoming;
    end
  end

  assign head = queue[0];
  assign gather_valid = queue_valid[0];
  assign gather_addr = head.address;
  assign gather_row = head.row;
  assign gather_first = head.first;
  assign gather_mask = head.mask;
  assign gather_last = head.last;

  // Passes in flight per mask bank
  assign mask_load = state == MULTIPLY && multiply_count == 3'd0;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst) begin
        count[k] <= 3'd0;
      end else begin
        count[k] <= count[k] + {2'b00, mask_load && mask == 2'(k)} - {2'b00, pass_done && pass_done_mask == 2'(k)};
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      mask_in_use[k] = count[k] != 3'd0;
    end
  end

endmodule
