// Read credits, AXI read master, slot table, R skid buffer, group ownership and tile buffer writes.
// Each gather takes the lowest free ID as its credit, and the ID's slot records the tile group and nozzle row.
// A returning beat looks up its slot as it moves from the input register into the skid buffer, so every skid
// entry already carries its place (group, row, beat) and the credit can be issued again in the next cycle.
// The skid head is written into its group's banks, rotated by the row, whenever that group is filling.
module pge_fill (
  input  logic         clk,
  input  logic         rst,

  input  logic         gather_valid,
  output logic         gather_ready,
  input  logic [39:7]  gather_addr,
  input  logic [5:0]   gather_row,
  input  logic         gather_first,
  input  logic [1:0]   gather_mask,
  input  logic         gather_last,

  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [4:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [4:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  output logic         write_enable,
  output logic         write_group,
  output logic [5:0]   write_row,
  output logic [1:0]   write_beat,
  output logic [255:0] write_data,

  input  logic         release_valid,
  input  logic         release_group,
  input  logic         readback_valid,
  input  logic         readback_group,
  input  logic         due_group,
  output logic [1:0]   group_allocated,
  output logic [1:0]   group_complete,
  output logic [3:0]   group_mask,
  output logic [1:0]   group_last,
  output logic [63:0]  landed_due,

  output logic         rd_err,
  output logic         fill_idle
);

  localparam logic [1:0] GROUP_IDLE = 2'd0;
  localparam logic [1:0] GROUP_FILL = 2'd1;
  localparam logic [1:0] GROUP_FULL = 2'd2;
  localparam logic [1:0] GROUP_RESERVED = 2'd3;

  typedef struct packed {
    logic [39:7] addr;
    logic [5:0]  row;
    logic        first;
    logic [1:0]  mask;
    logic        last;
  } gather_t;

  // Gather queue
  gather_t gather_in;
  gather_t queue_head;
  gather_t queue_next;
  logic    queue_head_valid;
  logic    queue_next_valid;
  logic    queue_head_valid_next;
  logic    queue_next_valid_next;
  logic    gather_push;
  logic    gather_ready_q;

  // Issue
  logic        issue;
  logic        issue_group;
  logic        alloc_group;
  logic [1:0]  alloc_state;
  logic        group_free;
  logic        credit_available;
  logic [31:0] credit_free;
  logic [5:0]  credit_count;
  logic [4:0]  credit_id;
  logic        credit_return;

  // AR skid
  logic        ar_head_valid;
  logic        ar_next_valid;
  logic        ar_head_valid_next;
  logic        ar_next_valid_next;
  logic [39:7] ar_head_addr;
  logic [39:7] ar_next_addr;
  logic [4:0]  ar_head_id;
  logic [4:0]  ar_next_id;
  logic        ar_pop;
  logic        ar_space;

  // Slot table
  logic        slot_group [32];
  logic [5:0]  slot_row [32];
  logic [1:0]  slot_beat [32];

  // R input register
  logic         input_valid;
  logic [4:0]   input_id;
  logic         input_last;
  logic [1:0]   input_resp;
  logic [255:0] input_data;
  logic         capture;
  logic         rready_q;

  // R skid buffer
  logic [255:0] skid_data [3];
  logic         skid_group [3];
  logic [5:0]   skid_row [3];
  logic [1:0]   skid_beat [3];
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         rready_next;
  logic [1:0]   skid_write_pointer;
  logic [1:0]   skid_read_pointer;
  logic         head_group;
  logic [1:0]   head_state;
  logic         head_held;

  // Groups
  logic [1:0]   group_state [2];
  logic [7:0]   fill_count [2];
  logic [63:0]  landed [2];
  logic [1:0]   current_mask [2];
  logic         current_last [2];
  logic [1:0]   reserved_mask [2];
  logic         reserved_last [2];

  logic         read_error_q;

  // Gather queue, two entries behind a registered ready
  assign gather_in = {gather_addr, gather_row, gather_first, gather_mask, gather_last};
  assign gather_push = gather_valid && gather_ready_q;
  assign gather_ready = gather_ready_q;

  always_comb begin
    queue_head_valid_next = queue_head_valid;
    queue_next_valid_next = queue_next_valid;
    if (issue) begin
      queue_head_valid_next = queue_next_valid || gather_push;
      queue_next_valid_next = queue_next_valid && gather_push;
    end else if (gather_push) begin
      queue_head_valid_next = 1'b1;
      queue_next_valid_next = queue_head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head_valid <= 1'b0;
      queue_next_valid <= 1'b0;
      gather_ready_q <= 1'b0;
    end else begin
      queue_head_valid <= queue_head_valid_next;
      queue_next_valid <= queue_next_valid_next;
      gather_ready_q <= !(queue_head_valid_next && queue_next_valid_next);
    end
  end

  always_ff @(posedge clk) begin
    if (issue || !queue_head_valid) begin
      if (queue_next_valid) begin
        queue_head <= queue_next;
      end else if (gather_push) begin
        queue_head <= gather_in;
      end
    end
    if (gather_push) begin
      queue_next <= gather_in;
    end
  end

  // Lowest free credit
  always_comb begin
    credit_id = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (credit_free[i]) begin
        credit_id = 5'(i);
      end
    end
  end

  // Issue decision
  // The first gather of a tile allocates the next group in turn, and it waits until that group holds neither an
  // unfinished tile nor a waiting one. Otherwise a beat of a later tile could block the skid head for a group
  // whose tile never completes.
  assign credit_available = |credit_count;
  assign alloc_state = group_state[alloc_group];
  assign group_free = alloc_state == GROUP_IDLE || alloc_state == GROUP_FULL;
  assign issue = queue_head_valid && credit_available && ar_space && (!queue_head.first || group_free);
  assign issue_group = queue_head.first ? alloc_group : !alloc_group;
  assign credit_return = input_valid && input_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_free <= '1;
      credit_count <= 6'd32;
      alloc_group <= 1'b0;
    end else begin
      for (int i = 0; i < 32; i++) begin
        if (issue && credit_id == 5'(i)) begin
          credit_free[i] <= 1'b0;
        end else if (credit_return && input_id == 5'(i)) begin
          credit_free[i] <= 1'b1;
        end
      end
      credit_count <= credit_count - {5'd0, issue} + {5'd0, credit_return};
      if (issue && queue_head.first) begin
        alloc_group <= !alloc_group;
      end
    end
  end

  // AR skid, two entries behind a registered space flag
  assign ar_pop = ar_head_valid && m_axi_arready;

  always_comb begin
    ar_head_valid_next = ar_head_valid;
    ar_next_valid_next = ar_next_valid;
    if (ar_pop) begin
      ar_head_valid_next = ar_next_valid || issue;
      ar_next_valid_next = ar_next_valid && issue;
    end else if (issue) begin
      ar_head_valid_next = 1'b1;
      ar_next_valid_next = ar_head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_head_valid <= 1'b0;
      ar_next_valid <= 1'b0;
      ar_space <= 1'b0;
    end else begin
      ar_head_valid <= ar_head_valid_next;
      ar_next_valid <= ar_next_valid_next;
      ar_space <= !(ar_head_valid_next && ar_next_valid_next);
    end
  end

  always_ff @(posedge clk) begin
    if (ar_pop || !ar_head_valid) begin
      if (ar_next_valid) begin
        ar_head_addr <= ar_next_addr;
        ar_head_id <= ar_next_id;
      end else if (issue) begin
        ar_head_addr <= queue_head.addr;
        ar_head_id <= credit_id;
      end
    end
    if (issue) begin
      ar_next_addr <= queue_head.addr;
      ar_next_id <= credit_id;
    end
  end

  assign m_axi_arvalid = ar_head_valid;
  assign m_axi_araddr = {ar_head_addr, 7'd0};
  assign m_axi_arid = ar_head_id;

  // Slot table
  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (issue && credit_id == 5'(i)) begin
        slot_group[i] <= issue_group;
        slot_row[i] <= queue_head.row;
        slot_beat[i] <= 2'd0;
      end else if (input_valid && input_id == 5'(i)) begin
        slot_beat[i] <= slot_beat[i] + 2'd1;
      end
    end
  end

  // R input register
  assign capture = m_axi_rvalid && rready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= capture;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      input_id <= m_axi_rid;
      input_last <= m_axi_rlast;
      input_resp <= m_axi_rresp;
      input_data <= m_axi_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_error_q <= 1'b0;
    end else begin
      read_error_q <= input_valid && input_resp != 2'b00;
    end
  end

  assign rd_err = read_error_q;

  // R skid buffer
  // RREADY is only raised when the skid can take the beat in the input register and one more behind it. A
  // read-back of the head's group holds the head for that cycle, since each bank has a single port.
  assign head_group = skid_group[skid_read_pointer];
  assign head_state = group_state[head_group];
  assign head_held = readback_valid && readback_group == head_group;
  assign write_enable = skid_count != 2'd0 && head_state == GROUP_FILL && !head_held;
  assign write_group = head_group;
  assign write_row = skid_row[skid_read_pointer];
  assign write_beat = skid_beat[skid_read_pointer];
  assign write_data = skid_data[skid_read_pointer];
  assign skid_count_next = skid_count + {1'b0, input_valid} - {1'b0, write_enable};
  assign rready_next = {1'b0, skid_count_next} + {2'd0, capture} <= 3'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      skid_write_pointer <= 2'd0;
      skid_read_pointer <= 2'd0;
      rready_q <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (input_valid) begin
        skid_write_pointer <= skid_write_pointer == 2'd2 ? 2'd0 : skid_write_pointer + 2'd1;
      end
      if (write_enable) begin
        skid_read_pointer <= skid_read_pointer == 2'd2 ? 2'd0 : skid_read_pointer + 2'd1;
      end
      rready_q <= rready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid) begin
      skid_data[skid_write_pointer] <= input_data;
      skid_group[skid_write_pointer] <= slot_group[input_id];
      skid_row[skid_write_pointer] <= slot_row[input_id];
      skid_beat[skid_write_pointer] <= slot_beat[input_id];
    end
  end

  assign m_axi_rready = rready_q;

  // Group ownership
  for (genvar g = 0; g < 2; g++) begin : g_group
    logic allocate;
    logic write;
    logic release_now;
    logic complete;
    logic take_new;
    logic take_reserved;
    logic start;

    assign allocate = issue && queue_head.first && alloc_group == 1'(g);
    assign write = write_enable && head_group == 1'(g);
    assign release_now = release_valid && release_group == 1'(g);
    assign complete = write && fill_count[g] == 8'd255;
    assign take_new = allocate && (group_state[g] == GROUP_IDLE || release_now);
    assign take_reserved = group_state[g] == GROUP_RESERVED && release_now;
    assign start = take_new || take_reserved;

    always_ff @(posedge clk) begin
      if (rst) begin
        group_state[g] <= GROUP_IDLE;
      end else begin
        case (group_state[g])
          GROUP_IDLE: begin
            if (allocate) begin
              group_state[g] <= GROUP_FILL;
            end
          end
          GROUP_FILL: begin
            if (complete) begin
              group_state[g] <= GROUP_FULL;
            end
          end
          GROUP_FULL: begin
            if (allocate && release_now) begin
              group_state[g] <= GROUP_FILL;
            end else if (allocate) begin
              group_state[g] <= GROUP_RESERVED;
            end else if (release_now) begin
              group_state[g] <= GROUP_IDLE;
            end
          end
          default: begin
            if (release_now) begin
              group_state[g] <= GROUP_FILL;
            end
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (start) begin
        fill_count[g] <= 8'd0;
        landed[g] <= 64'd0;
      end else if (write) begin
        fill_count[g] <= fill_count[g] + 8'd1;
        if (write_beat == 2'd0) begin
          landed[g][write_row] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (take_new) begin
        current_mask[g] <= queue_head.mask;
        current_last[g] <= queue_head.last;
      end else if (take_reserved) begin
        current_mask[g] <= reserved_mask[g];
        current_last[g] <= reserved_last[g];
      end
      if (allocate) begin
        reserved_mask[g] <= queue_head.mask;
        reserved_last[g] <= queue_head.last;
      end
    end

    assign group_allocated[g] = group_state[g] != GROUP_IDLE;
    assign group_complete[g] = complete;
    assign group_mask[2*g +: 2] = current_mask[g];
    assign group_last[g] = current_last[g];
  end

  assign landed_due = landed[due_group];

  assign fill_idle = !queue_head_valid && !ar_head_valid && credit_count == 6'd32 && !input_valid && skid_count == 2'd0
                     && group_allocated == 2'b00;

endmodule
