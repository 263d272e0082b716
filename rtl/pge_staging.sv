// Staging array of 16 by 16 blocks, 64 nozzles by 32 columns. Even strips are written as they come, so line t
// fills block row t and beat c is read from block column c. Odd strips are written block-transposed, so line t
// fills block column t and beat c is read from block row c. Each 16-bit segment of the column therefore selects
// among the 31 blocks of its own block row and block column.
module pge_staging (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic         write_transpose,
  input  logic [15:0]  write_line,
  input  logic [3:0]   write_rows,
  input  logic [255:0] write_data,

  input  logic         read_start,
  input  logic         read_start_transpose,
  input  logic         read_step,
  output logic [255:0] column
);

  logic [15:0] normal_select;
  logic [15:0] transposed_select;
  logic [15:0] block_q [16][16];

  // Read select
  // The beat's one-hot select is registered as the beat before it leaves, so the column mux starts from a flip-flop
  // instead of the drain counter's decode (setup miss of run full-03). Four copies of it were merged into one by
  // synthesis in full-04, and the unreset copies then kept the RTL check from pairing the registers, so there is one.
  always_ff @(posedge clk) begin
    if (read_start) begin
      normal_select <= {15'd0, !read_start_transpose};
      transposed_select <= {15'd0, read_start_transpose};
    end else if (read_step) begin
      normal_select <= {normal_select[14:0], 1'b0};
      transposed_select <= {transposed_select[14:0], 1'b0};
    end
  end

  // Blocks
  // Block (r, c) holds nozzle rows 4r to 4r + 3 and column pair c of an even strip, or nozzle rows 4c to 4c + 3
  // and column pair r of an odd strip. Bits 4i to 4i + 3 of a block are nozzle row i, column 2k at bit 4i + 2k.
  // The line comes one-hot and ahead of write_valid, so the late valid meets one gate before the clock gates.
  for (genvar r = 0; r < 16; r++) begin : g_row
    for (genvar c = 0; c < 16; c++) begin : g_column
      logic        hit;
      logic [15:0] data_normal;
      logic [15:0] data_transposed;

      assign hit = write_transpose ? write_line[c] : write_line[r];

      for (genvar i = 0; i < 4; i++) begin : g_nozzle
        assign data_normal[4*i +: 4] = write_data[64*i + 4*c +: 4];
        assign data_transposed[4*i +: 4] = write_data[64*i + 4*r +: 4];
      end

      pge_staging_block u_block (
        .clk            (clk),
        .scan_en        (scan_en),
        .enable         (write_valid && hit),
        .rows           (write_rows),
        .transpose      (write_transpose),
        .data_normal    (data_normal),
        .data_transposed(data_transposed),
        .q              (block_q[r][c])
      );
    end
  end

  // Column select
  for (genvar r = 0; r < 16; r++) begin : g_segment
    logic [15:0] segment;

    always_comb begin
      segment = 16'd0;
      for (int x = 0; x < 16; x++) begin
        segment = segment | (block_q[r][x] & {16{normal_select[x]}}) | (block_q[x][r] & {16{transposed_select[x]}});
      end
    end

    for (genvar i = 0; i < 4; i++) begin : g_nozzle
      assign column[8*r + 2*i +: 2] = segment[4*i +: 2];
      assign column[128 + 8*r + 2*i +: 2] = segment[4*i + 2 +: 2];
    end
  end

endmodule
