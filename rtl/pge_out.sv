// Output skid buffer of two entries at the east pins. The head drives the stream, and out_ready only steers
// the two entries, so nothing in the block waits on it combinationally. The ready towards the mask stage is a
// register that is set while an entry will be free whatever the sink does next.
module pge_out (
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,
  output logic         in_accept,
  input  logic [255:0] in_data,
  input  logic         in_last,
  input  logic [1:0]   in_mask,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_last,

  output logic         pass_done,
  output logic [1:0]   pass_done_mask,
  output logic         out_idle
);

  logic         head_valid;
  logic [255:0] head_data;
  logic         head_last;
  logic [1:0]   head_mask;
  logic         tail_valid;
  logic [255:0] tail_data;
  logic         tail_last;
  logic [1:0]   tail_mask;
  logic         accept_q;
  logic         push;
  logic         pop;
  logic         head_valid_next;
  logic         tail_valid_next;
  logic [255:0] taken_data;
  logic [1:0]   taken_mask;
  logic         taken_last;
  logic [255:0] kept_data;
  logic [1:0]   kept_mask;
  logic         kept_last;

  assign push = in_valid && accept_q;
  assign pop = head_valid && out_ready;

  always_comb begin
    head_valid_next = head_valid;
    tail_valid_next = tail_valid;
    if (pop || !head_valid) begin
      head_valid_next = tail_valid || push;
      tail_valid_next = tail_valid && push;
    end else if (push) begin
      tail_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      accept_q <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      accept_q <= !(head_valid_next && tail_valid_next);
    end
  end

  // Next head if the sink takes the head now, and if it does not
  // out_ready arrives late from the east pins, so it only makes the last choice between two prepared values.
  assign taken_data = tail_valid ? tail_data : in_data;
  assign taken_mask = tail_valid ? tail_mask : in_mask;
  assign taken_last = tail_valid ? tail_last : push && in_last;
  assign kept_data = head_valid ? head_data : in_data;
  assign kept_mask = head_valid ? head_mask : in_mask;
  assign kept_last = head_valid ? head_last : push && in_last;

  always_ff @(posedge clk) begin
    head_data <= out_ready ? taken_data : kept_data;
    head_mask <= out_ready ? taken_mask : kept_mask;
    if (push) begin
      tail_data <= in_data;
      tail_mask <= in_mask;
    end
  end

  // The last flag is a port in its own right, so it comes out of reset known
  always_ff @(posedge clk) begin
    if (rst) begin
      head_last <= 1'b0;
      tail_last <= 1'b0;
    end else begin
      head_last <= out_ready ? taken_last : kept_last;
      if (push) begin
        tail_last <= in_last;
      end
    end
  end

  // Pass completion
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_done <= 1'b0;
      pass_done_mask <= 2'd0;
    end else begin
      pass_done <= pop && head_last;
      if (pop && head_last) begin
        pass_done_mask <= head_mask;
      end
    end
  end

  assign in_accept = accept_q;
  assign out_valid = head_valid;
  assign out_data = head_data;
  assign out_last = head_last;
  assign out_idle = !head_valid;

endmodule
