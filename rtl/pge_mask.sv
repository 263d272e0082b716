// Four mask banks and the mask AND. The word for a beat is read as the beat leaves the staging, from the tile's
// bank only, and applied in the next cycle: bit n clears nozzle n of the first column, bit 64 + n of the second.
// The bridge reaches a bank through the same ports only while no pass uses it.
module pge_mask (
  input  logic         clk,
  input  logic         rst,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [255:0] beat_data,
  input  logic [1:0]   beat_mask,
  input  logic         beat_last,
  input  logic         mask_read,
  input  logic [1:0]   mask_read_bank,
  input  logic [7:0]   mask_read_addr,

  input  logic         mask_ce,
  input  logic         mask_we,
  input  logic [1:0]   mask_bank,
  input  logic [7:0]   mask_addr,
  input  logic [127:0] mask_wdata,
  output logic [127:0] mask_rdata,

  output logic         masked_valid,
  input  logic         masked_accept,
  output logic [255:0] masked_data,
  output logic         masked_last,
  output logic [1:0]   masked_mask,
  output logic         mask_idle
);

  logic [127:0] bank_read_data [4];
  logic [127:0] mask_word;
  logic [255:0] keep;
  logic         load;
  logic [1:0]   apb_bank_q;

  // Banks
  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic apb_here;
    logic read_here;

    assign apb_here = mask_ce && mask_bank == 2'(k);
    assign read_here = mask_read && mask_read_bank == 2'(k);

    pge_sram_256x128 u_bank (
      .clk       (clk),
      .enable    (apb_here || read_here),
      .write     (apb_here && mask_we),
      .address   (apb_here ? mask_addr : mask_read_addr),
      .write_data(mask_wdata),
      .read_data (bank_read_data[k])
    );
  end

  always_ff @(posedge clk) begin
    if (mask_ce) begin
      apb_bank_q <= mask_bank;
    end
  end

  assign mask_rdata = bank_read_data[apb_bank_q];

  // AND stage
  assign mask_word = bank_read_data[beat_mask];

  for (genvar n = 0; n < 64; n++) begin : g_keep
    assign keep[2*n +: 2] = {2{mask_word[n]}};
    assign keep[128 + 2*n +: 2] = {2{mask_word[64 + n]}};
  end

  assign beat_ready = !masked_valid || masked_accept;
  assign load = beat_valid && beat_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      masked_valid <= 1'b0;
    end else if (load) begin
      masked_valid <= 1'b1;
    end else if (masked_accept) begin
      masked_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      masked_data <= beat_data & keep;
      masked_last <= beat_last;
      masked_mask <= beat_mask;
    end
  end

  assign mask_idle = !masked_valid;

endmodule
