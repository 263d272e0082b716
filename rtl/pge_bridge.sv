// Core side of the register crossing, with the core registers and the access ports of the pass list and masks.
// A request is carried out only once it has been seen low since the core's reset, so a request raised before a
// reset is never acted on afterwards. Pass-list and mask writes of 32 bits read the whole SRAM word, merge the new
// part in and write the word back. The acknowledge holds the read data and error flag until the request falls.
module pge_bridge (
  input  logic         clk,
  input  logic         rst,

  input  logic         request,
  input  logic [15:2]  request_address,
  input  logic         request_write,
  input  logic [31:0]  request_data,
  output logic         acknowledge,
  output logic [31:0]  acknowledge_data,
  output logic         acknowledge_error,
  output logic         core_ready,
  output logic         interrupt,

  output logic         start,
  output logic [5:0]   first_entry,
  input  logic         busy,
  input  logic         done,
  input  logic [3:0]   mask_in_use,
  output logic         list_enable,
  output logic         list_write,
  output logic [6:0]   list_address,
  output logic [63:0]  list_write_data,
  input  logic [63:0]  list_read_data,

  output logic         mask_enable,
  output logic         mask_write,
  output logic [1:0]   mask_bank,
  output logic [7:0]   mask_address,
  output logic [127:0] mask_write_data,
  input  logic [127:0] mask_read_data,
  input  logic         read_error
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    MEMORY_READ,
    MEMORY_CAPTURE,
    MEMORY_MERGE,
    MEMORY_WRITE,
    ACKNOWLEDGE
  } state_t;

  state_t       state;
  logic         request_seen;
  logic         seen_low;
  logic [15:2]  address;
  logic         write;
  logic [31:0]  data;
  logic [127:0] word;
  logic [1:0]   part;
  logic         is_register;
  logic         is_pass_list;
  logic         is_mask;
  logic         is_control;
  logic         is_int_status;
  logic         is_int_enable;
  logic         list_blocked;
  logic         mask_blocked;
  logic         control_write;
  logic         status_clear;
  logic         done_flag;
  logic         error_flag;
  logic [1:0]   int_enable;
  logic [31:0]  register_value;

  pge_sync u_request_sync (
    .clk     (clk),
    .data_in (request),
    .data_out(request_seen)
  );

  // Command decode
  assign is_register = address[15:4] == 12'h001;
  assign is_pass_list = address[15:10] == 6'b000100;
  assign is_mask = address[15:14] == 2'b01;
  assign is_control = is_register & (address[3:2] == 2'd0);
  assign is_int_status = is_register & (address[3:2] == 2'd2);
  assign is_int_enable = is_register & (address[3:2] == 2'd3);
  assign list_blocked = is_pass_list & busy;
  assign mask_blocked = is_mask & mask_in_use[address[13:12]];
  assign part = is_mask ? address[3:2] : {1'b0, address[2]};

  assign control_write = state == DECODE && is_control && write && !busy;
  assign status_clear = state == DECODE && is_int_status && write;

  always_comb begin
    register_value = 32'h0;
    case (address[3:2])
      2'd0: register_value[13:8] = first_entry;
      2'd1: register_value[0] = busy;
      2'd2: register_value[1:0] = {error_flag, done_flag};
      default: register_value[1:0] = int_enable;
    endcase
  end

  // Seen low since reset
  always_ff @(posedge clk) begin
    if (rst) begin
      seen_low <= 1'b0;
    end else if (!request_seen) begin
      seen_low <= 1'b1;
    end
  end

  // Access sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      list_enable <= 1'b0;
      list_write <= 1'b0;
      mask_enable <= 1'b0;
      mask_write <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_seen && seen_low) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (is_pass_list && !list_blocked) begin
            list_enable <= 1'b1;
            state <= MEMORY_READ;
          end else if (is_mask && !mask_blocked) begin
            mask_enable <= 1'b1;
            state <= MEMORY_READ;
          end else begin
            acknowledge <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end
        MEMORY_READ: begin
          list_enable <= 1'b0;
          mask_enable <= 1'b0;
          state <= MEMORY_CAPTURE;
        end
        MEMORY_CAPTURE: begin
          state <= MEMORY_MERGE;
        end
        MEMORY_MERGE: begin
          if (write) begin
            list_enable <= is_pass_list;
            list_write <= is_pass_list;
            mask_enable <= is_mask;
            mask_write <= is_mask;
            state <= MEMORY_WRITE;
          end else begin
            acknowledge <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end
        MEMORY_WRITE: begin
          list_enable <= 1'b0;
          list_write <= 1'b0;
          mask_enable <= 1'b0;
          mask_write <= 1'b0;
          acknowledge <= 1'b1;
          state <= ACKNOWLEDGE;
        end
        default: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Command capture. The APB side holds these fields while the request is high, so they are sampled once, on the
  // synchronized request.
  always_ff @(posedge clk) begin
    if (state == IDLE && request_seen && seen_low) begin
      address <= request_address;
      write <= request_write;
      data <= request_data;
    end
  end

  // Response
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      acknowledge_error <= (is_control & write & busy) | list_blocked | mask_blocked;
      acknowledge_data <= register_value;
    end else if (state == MEMORY_MERGE) begin
      acknowledge_data <= word[32 * part +: 32];
    end
  end

  // Memory word: capture, merge, write back
  always_ff @(posedge clk) begin
    if (state == MEMORY_CAPTURE) begin
      word[63:0] <= is_mask ? mask_read_data[63:0] : list_read_data;
      word[127:64] <= mask_read_data[127:64];
    end else if (state == MEMORY_MERGE && write) begin
      for (int index = 0; index < 4; index++) begin
        if (part == index) begin
          word[32 * index +: 32] <= data;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      list_address <= address[9:3];
      mask_bank <= address[13:12];
      mask_address <= address[11:4];
    end
  end

  assign list_write_data = word[63:0];
  assign mask_write_data = word;

  // Control and interrupt registers
  always_ff @(posedge clk) begin
    if (rst) begin
      first_entry <= 6'd0;
      start <= 1'b0;
      int_enable <= 2'b00;
      done_flag <= 1'b0;
      error_flag <= 1'b0;
      interrupt <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      start <= control_write & data[0];
      if (control_write) begin
        first_entry <= data[13:8];
      end
      if (state == DECODE && is_int_enable && write) begin
        int_enable <= data[1:0];
      end
      done_flag <= done | (done_flag & ~(status_clear & data[0]));
      error_flag <= read_error | (error_flag & ~(status_clear & data[1]));
      interrupt <= |({error_flag, done_flag} & int_enable);
      core_ready <= 1'b1;
    end
  end

endmodule
