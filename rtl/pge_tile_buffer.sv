// Two tile groups of four 256x64 banks. Word w of row r lies in bank (w + r) mod 4 of its group at address
// {r, w[3:2]}, so a beat write (words 4b to 4b+3 of one row) and a strip line read (word s of four rows) each
// use all four banks of a group once. Writes are rotated by the row, line reads rotated back by the strip.
module pge_tile_buffer (
  input  logic         clk,

  input  logic         write_enable,
  input  logic         write_group,
  input  logic [5:0]   write_row,
  input  logic [1:0]   write_beat,
  input  logic [255:0] write_data,

  input  logic         read_enable,
  input  logic         read_group,
  input  logic [3:0]   read_strip,
  input  logic [3:0]   read_line,
  output logic [255:0] read_data
);

  logic [63:0] bank_read_data [2][4];
  logic [63:0] line_word [4];
  logic        read_group_q;
  logic [1:0]  read_rotation_q;

  for (genvar g = 0; g < 2; g++) begin : g_group
    for (genvar i = 0; i < 4; i++) begin : g_bank
      logic       write_here;
      logic       read_here;
      logic [1:0] write_word;
      logic [1:0] read_row;
      logic [7:0] address;

      // Word k of a beat of row r goes to bank (k + r) mod 4, and bank i of line t holds row 4t + (i - s) mod 4.
      assign write_here = write_enable && write_group == 1'(g);
      assign read_here = read_enable && read_group == 1'(g);
      assign write_word = 2'(i) - write_row[1:0];
      assign read_row = 2'(i) - read_strip[1:0];
      assign address = write_here ? {write_row, write_beat} : {read_line, read_row, read_strip[3:2]};

      pge_sram_256x64 u_bank (
        .clk       (clk),
        .enable    (write_here || read_here),
        .write     (write_here),
        .address   (address),
        .write_data(write_data[64*write_word +: 64]),
        .read_data (bank_read_data[g][i])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_group_q <= read_group;
      read_rotation_q <= read_strip[1:0];
    end
  end

  // Row i of the line comes from bank (s + i) mod 4
  for (genvar i = 0; i < 4; i++) begin : g_row
    logic [1:0] bank;

    assign bank = read_rotation_q + 2'(i);
    assign line_word[i] = bank_read_data[read_group_q][bank];
    assign read_data[64*i +: 64] = line_word[i];
  end

endmodule
