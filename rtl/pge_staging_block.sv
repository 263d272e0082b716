// Staging block of 4 nozzles by 2 columns, each nozzle row of 4 flip-flops behind its own clock gate
//
// A nozzle row loads on its own enable, since the strip-0 write-through writes one nozzle row at a time (review
// finding R1). The architecture leaves the choice between a gate per nozzle row and a hold leg behind one gate per
// block to the clock tree's cost. With one gate per block, the block's 16 flip-flops stood up to 86 by 60 um apart,
// pulled to the four write lanes and two column segments that they serve, and the clock wire behind the gate gave
// 149 ps of clock slew at TT against the limit of 60 (sign-off run full-01). A nozzle row's 4 flip-flops share their
// write lane and segment, so a gate for each keeps its leaf short and takes the hold-leg select off every data input.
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

  logic [15:0] data;

  assign data = transpose ? data_transposed : data_normal;

  for (genvar i = 0; i < 4; i++) begin : g_row
    logic gated_clk;

    pge_clock_gate u_gate (
      .clk        (clk),
      .enable     (enable && rows[i]),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      q[4*i +: 4] <= data[4*i +: 4];
    end
  end

endmodule
