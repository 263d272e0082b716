// Datapath: fill scheduler, tile buffer, transpose, mask apply and output
module pge_datapath (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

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

  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_last,

  input  logic         mask_ce,
  input  logic         mask_we,
  input  logic [1:0]   mask_bank,
  input  logic [7:0]   mask_addr,
  input  logic [127:0] mask_wdata,
  output logic [127:0] mask_rdata,

  output logic         dp_idle,
  output logic         pass_done,
  output logic [1:0]   pass_done_mask,
  output logic         rd_err
);

  logic         write_enable;
  logic         write_group;
  logic [5:0]   write_row;
  logic [1:0]   write_beat;
  logic [255:0] write_data;

  logic         release_valid;
  logic         release_group;
  logic         readback_valid;
  logic         readback_group;
  logic         due_group;
  logic [1:0]   group_allocated;
  logic [1:0]   group_complete;
  logic [3:0]   group_mask;
  logic [1:0]   group_last;
  logic [63:0]  landed_due;

  logic         read_enable;
  logic         read_group;
  logic [3:0]   read_strip;
  logic [3:0]   read_line;
  logic [255:0] read_data;

  logic         beat_valid;
  logic         beat_ready;
  logic [255:0] beat_data;
  logic [1:0]   beat_mask;
  logic         beat_last;
  logic         mask_read;
  logic [1:0]   mask_read_bank;
  logic [7:0]   mask_read_addr;

  logic         masked_valid;
  logic         masked_accept;
  logic [255:0] masked_data;
  logic         masked_last;
  logic [1:0]   masked_mask;

  logic         fill_idle;
  logic         xpose_empty;
  logic         mask_idle;
  logic         out_idle;
  logic         second_due;
  logic         drained;

  pge_fill u_fill (
    .clk            (clk),
    .rst            (rst),
    .gather_valid   (gather_valid),
    .gather_ready   (gather_ready),
    .gather_addr    (gather_addr),
    .gather_row     (gather_row),
    .gather_first   (gather_first),
    .gather_mask    (gather_mask),
    .gather_last    (gather_last),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .write_enable   (write_enable),
    .write_group    (write_group),
    .write_row      (write_row),
    .write_beat     (write_beat),
    .write_data     (write_data),
    .release_valid  (release_valid),
    .release_group  (release_group),
    .readback_valid (readback_valid),
    .readback_group (readback_group),
    .due_group      (due_group),
    .group_allocated(group_allocated),
    .group_complete (group_complete),
    .group_mask     (group_mask),
    .group_last     (group_last),
    .landed_due     (landed_due),
    .rd_err         (rd_err),
    .fill_idle      (fill_idle)
  );

  pge_tile_buffer u_tile_buffer (
    .clk         (clk),
    .write_enable(write_enable),
    .write_group (write_group),
    .write_row   (write_row),
    .write_beat  (write_beat),
    .write_data  (write_data),
    .read_enable (read_enable),
    .read_group  (read_group),
    .read_strip  (read_strip),
    .read_line   (read_line),
    .read_data   (read_data)
  );

  pge_xpose u_xpose (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .group_allocated(group_allocated),
    .group_complete (group_complete),
    .group_mask     (group_mask),
    .group_last     (group_last),
    .landed_due     (landed_due),
    .due_group      (due_group),
    .write_enable   (write_enable),
    .write_group    (write_group),
    .write_row      (write_row),
    .write_beat     (write_beat),
    .write_word     (write_data[63:0]),
    .release_valid  (release_valid),
    .release_group  (release_group),
    .readback_valid (readback_valid),
    .readback_group (readback_group),
    .read_enable    (read_enable),
    .read_group     (read_group),
    .read_strip     (read_strip),
    .read_line      (read_line),
    .read_data      (read_data),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_mask      (beat_mask),
    .beat_last      (beat_last),
    .mask_read      (mask_read),
    .mask_read_bank (mask_read_bank),
    .mask_read_addr (mask_read_addr),
    .dp_idle        (dp_idle),
    .drained        (drained),
    .xpose_empty    (xpose_empty),
    .second_due     (second_due)
  );

  pge_mask u_mask (
    .clk           (clk),
    .rst           (rst),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_mask     (beat_mask),
    .beat_last     (beat_last),
    .mask_read     (mask_read),
    .mask_read_bank(mask_read_bank),
    .mask_read_addr(mask_read_addr),
    .mask_ce       (mask_ce),
    .mask_we       (mask_we),
    .mask_bank     (mask_bank),
    .mask_addr     (mask_addr),
    .mask_wdata    (mask_wdata),
    .mask_rdata    (mask_rdata),
    .masked_valid  (masked_valid),
    .masked_accept (masked_accept),
    .masked_data   (masked_data),
    .masked_last   (masked_last),
    .masked_mask   (masked_mask),
    .mask_idle     (mask_idle)
  );

  pge_out u_out (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (masked_valid),
    .in_accept     (masked_accept),
    .in_data       (masked_data),
    .in_last       (masked_last),
    .in_mask       (masked_mask),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_last      (out_last),
    .pass_done     (pass_done),
    .pass_done_mask(pass_done_mask),
    .out_idle      (out_idle)
  );

  // Idle status
  // A gather accepted in this cycle counts at once. The flag for the second tile of a run holds idle off
  // until it has cleared, one cycle after the rest of the datapath has drained.
  assign drained = fill_idle && xpose_empty && mask_idle && out_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      dp_idle <= 1'b1;
    end else begin
      dp_idle <= drained && !second_due && !(gather_valid && gather_ready);
    end
  end

endmodule
