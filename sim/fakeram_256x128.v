// Behavioural model of the 256x128 macro: a write replaces the word, and the output is only valid after a read
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0] addr_in,
  input            we_in,
  input      [127:0] wd_in,
  input            clk,
  input            ce_in
);

  reg [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

  always @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 128'bx;
    end
  end

endmodule
