// APB4 completer on pclk: the ID register, address checks and the request side of the register crossing.
// Accesses that the core serves are passed over as a held address, direction and write data with a request,
// which stays high until the synchronized acknowledge arrives. A new request waits for the acknowledge of the
// previous one to fall, and any core access is answered with PSLVERR while the core is seen in reset.
module pge_apb (
  input  logic        pclk,
  input  logic        rst,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  output logic        request,
  output logic [15:2] request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data,
  input  logic        acknowledge_error,
  input  logic        core_ready,
  input  logic        core_interrupt
);

  localparam logic [31:0] ID_VALUE = 32'h5047_4501;

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    REQUEST,
    RESPOND
  } state_t;

  state_t      state;
  logic        acknowledge_seen;
  logic        core_ready_seen;
  logic        interrupt_seen;
  logic        core_down;
  logic        is_id;
  logic        is_status;
  logic        is_register;
  logic        is_pass_list;
  logic        is_mask;
  logic        is_core;
  logic        local_error;
  logic [31:0] read_data;
  logic        ready;
  logic        error;
  logic        interrupt;
  logic        access;

  // Crossing inputs
  pge_sync u_acknowledge_sync (
    .clk     (pclk),
    .data_in (acknowledge),
    .data_out(acknowledge_seen)
  );

  pge_sync u_core_ready_sync (
    .clk     (pclk),
    .data_in (core_ready),
    .data_out(core_ready_seen)
  );

  pge_sync u_interrupt_sync (
    .clk     (pclk),
    .data_in (core_interrupt),
    .data_out(interrupt_seen)
  );

  assign core_down = ~core_ready_seen;
  // Transfers are taken in the access phase, so that one whose setup phase fell in our reset is still served.
  assign access = apb_psel & apb_penable;

  // Address decode
  assign is_id = apb_paddr[15:2] == 14'h0000;
  assign is_status = apb_paddr[15:2] == 14'h0005;
  assign is_register = apb_paddr[15:4] == 12'h001;
  assign is_pass_list = apb_paddr[15:10] == 6'b000100;
  assign is_mask = apb_paddr[15:14] == 2'b01;
  assign is_core = is_register | is_pass_list | is_mask;

  // Partial strobes, unmapped addresses and read-only targets
  assign local_error = (apb_pwrite & (apb_pstrb != 4'hf)) | ~(is_id | is_core) | (apb_pwrite & (is_id | is_status));

  // Transfer and crossing
  always_ff @(posedge pclk) begin
    if (rst) begin
      state <= IDLE;
      request <= 1'b0;
      ready <= 1'b0;
      error <= 1'b0;
      read_data <= 32'h0;
    end else begin
      case (state)
        IDLE: begin
          if (access) begin
            if (local_error | (is_core & core_down)) begin
              ready <= 1'b1;
              error <= 1'b1;
              read_data <= 32'h0;
              state <= RESPOND;
            end else if (is_id) begin
              ready <= 1'b1;
              read_data <= ID_VALUE;
              state <= RESPOND;
            end else if (acknowledge_seen) begin
              state <= HOLD;
            end else begin
              request <= 1'b1;
              state <= REQUEST;
            end
          end
        end
        HOLD: begin
          if (core_down) begin
            ready <= 1'b1;
            error <= 1'b1;
            read_data <= 32'h0;
            state <= RESPOND;
          end else if (!acknowledge_seen) begin
            request <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (core_down) begin
            request <= 1'b0;
            ready <= 1'b1;
            error <= 1'b1;
            read_data <= 32'h0;
            state <= RESPOND;
          end else if (acknowledge_seen) begin
            request <= 1'b0;
            ready <= 1'b1;
            error <= acknowledge_error;
            read_data <= acknowledge_error ? 32'h0 : acknowledge_data;
            state <= RESPOND;
          end
        end
        default: begin
          ready <= 1'b0;
          error <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

  // Held request fields. They load only while the request is low and are not reset, because the core may still
  // be sampling them when an APB reset cuts an access off.
  always_ff @(posedge pclk) begin
    if (state == IDLE && access) begin
      request_address <= apb_paddr[15:2];
      request_write <= apb_pwrite;
      request_data <= apb_pwdata;
    end
  end

  // Interrupt
  always_ff @(posedge pclk) begin
    if (rst) begin
      interrupt <= 1'b0;
    end else begin
      interrupt <= interrupt_seen;
    end
  end

  assign apb_prdata = read_data;
  assign apb_pready = ready;
  assign apb_pslverr = error;
  assign irq = interrupt;

endmodule
