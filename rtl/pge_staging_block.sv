// Staging block of 4 nozzles by 2 columns behind its own clock gate, with a hold leg for each nozzle row
module pge_staging_block (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [3:0]  rows,
  input  logic        transpose,
  input  logic [15:0] data_normal,
  input  logic [15:0] data_transposed,
  output logic [15:0] q
);

  logic        gated_clk;
  logic [15:0] data;

  pge_clock_gate u_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  assign data = transpose ? data_transposed : data_normal;

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (rows[i]) begin
        q[4*i +: 4] <= data[4*i +: 4];
      end
    end
  end

endmodule
