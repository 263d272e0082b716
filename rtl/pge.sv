// Sanicle-PGE pass gather engine, top level
module pge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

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

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         core_active;
  logic         core_reset;
  logic         apb_active;
  logic         apb_reset;

  logic         request;
  logic [15:2]  request_address;
  logic         request_write;
  logic [31:0]  request_data;
  logic         acknowledge;
  logic [31:0]  acknowledge_data;
  logic         acknowledge_error;
  logic         core_ready;
  logic         core_interrupt;
  logic         apb_ready;
  logic         apb_interrupt;

  logic         start;
  logic [5:0]   first_entry;
  logic         busy;
  logic         done;
  logic [3:0]   mask_in_use;
  logic         list_enable;
  logic         list_write;
  logic [6:0]   list_address;
  logic [63:0]  list_write_data;
  logic [63:0]  list_read_data;

  logic         gather_valid;
  logic         gather_ready;
  logic [39:7]  gather_addr;
  logic [5:0]   gather_row;
  logic         gather_first;
  logic [1:0]   gather_mask;
  logic         gather_last;

  logic         mask_enable;
  logic         mask_write;
  logic [1:0]   mask_bank;
  logic [7:0]   mask_address;
  logic [127:0] mask_write_data;
  logic [127:0] mask_read_data;
  logic         dp_idle;
  logic         pass_done;
  logic [1:0]   pass_done_mask;
  logic         read_error;

  logic         datapath_arvalid;
  logic         datapath_rready;
  logic         datapath_out_valid;

  // Resets
  pge_reset_sync u_core_reset (
    .clk      (clk),
    .reset_n  (rst_n),
    .test_mode(test_mode),
    .active   (core_active),
    .reset    (core_reset)
  );

  pge_reset_sync u_apb_reset (
    .clk      (pclk),
    .reset_n  (presetn),
    .test_mode(test_mode),
    .active   (apb_active),
    .reset    (apb_reset)
  );

  // APB side
  pge_apb u_apb (
    .pclk             (pclk),
    .rst              (apb_reset),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_pstrb        (apb_pstrb),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_ready),
    .apb_pslverr      (apb_pslverr),
    .irq              (apb_interrupt),
    .request          (request),
    .request_address  (request_address),
    .request_write    (request_write),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .acknowledge_data (acknowledge_data),
    .acknowledge_error(acknowledge_error),
    .core_ready       (core_ready),
    .core_interrupt   (core_interrupt)
  );

  // Core side of the crossing and core registers
  pge_bridge u_bridge (
    .clk              (clk),
    .rst              (core_reset),
    .request          (request),
    .request_address  (request_address),
    .request_write    (request_write),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .acknowledge_data (acknowledge_data),
    .acknowledge_error(acknowledge_error),
    .core_ready       (core_ready),
    .interrupt        (core_interrupt),
    .start            (start),
    .first_entry      (first_entry),
    .busy             (busy),
    .done             (done),
    .mask_in_use      (mask_in_use),
    .list_enable      (list_enable),
    .list_write       (list_write),
    .list_address     (list_address),
    .list_write_data  (list_write_data),
    .list_read_data   (list_read_data),
    .mask_enable      (mask_enable),
    .mask_write       (mask_write),
    .mask_bank        (mask_bank),
    .mask_address     (mask_address),
    .mask_write_data  (mask_write_data),
    .mask_read_data   (mask_read_data),
    .read_error       (read_error)
  );

  // Pass sequencer
  pge_seq u_seq (
    .clk            (clk),
    .rst            (core_reset),
    .start          (start),
    .first_entry    (first_entry),
    .busy           (busy),
    .done           (done),
    .mask_in_use    (mask_in_use),
    .list_enable    (list_enable),
    .list_write     (list_write),
    .list_address   (list_address),
    .list_write_data(list_write_data),
    .list_read_data (list_read_data),
    .gather_valid   (gather_valid),
    .gather_ready   (gather_ready),
    .gather_addr    (gather_addr),
    .gather_row     (gather_row),
    .gather_first   (gather_first),
    .gather_mask    (gather_mask),
    .gather_last    (gather_last),
    .dp_idle        (dp_idle),
    .pass_done      (pass_done),
    .pass_done_mask (pass_done_mask)
  );

  // Datapath
  pge_datapath u_datapath (
    .clk           (clk),
    .rst           (core_reset),
    .scan_en       (scan_en),
    .gather_valid  (gather_valid),
    .gather_ready  (gather_ready),
    .gather_addr   (gather_addr),
    .gather_row    (gather_row),
    .gather_first  (gather_first),
    .gather_mask   (gather_mask),
    .gather_last   (gather_last),
    .m_axi_arvalid (datapath_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (datapath_rready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .out_valid     (datapath_out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_last      (out_last),
    .mask_ce       (mask_enable),
    .mask_we       (mask_write),
    .mask_bank     (mask_bank),
    .mask_addr     (mask_address),
    .mask_wdata    (mask_write_data),
    .mask_rdata    (mask_read_data),
    .dp_idle       (dp_idle),
    .pass_done     (pass_done),
    .pass_done_mask(pass_done_mask),
    .rd_err        (read_error)
  );

  // Port gates: these fall as soon as their domain's reset pin does
  assign m_axi_arvalid = datapath_arvalid & core_active;
  assign m_axi_rready = datapath_rready & core_active;
  assign out_valid = datapath_out_valid & core_active;
  assign apb_pready = apb_ready & apb_active;
  assign irq = apb_interrupt & apb_active;

  assign scan_out = 8'h00;

endmodule
