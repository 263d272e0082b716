// Four-state check of the control outputs of pge after reset
`timescale 1ns/1ps

module pge_x_tb;

  localparam int          IDLE_CYCLES = 300;
  localparam int          TAIL_CYCLES = 100;
  localparam int          APB_TIMEOUT = 100;
  localparam logic [15:0] INT_ENABLE = 16'h001c;
  localparam logic [31:0] ENABLE_VALUE = 32'h0000_0003;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;

  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b1;
  logic [4:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;
  logic [4:0]   m_axi_rid = 5'd0;
  logic [255:0] m_axi_rdata = 256'd0;
  logic [1:0]   m_axi_rresp = 2'd0;
  logic         m_axi_rlast = 1'b0;

  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [255:0] out_data;
  logic         out_last;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [15:0]  apb_paddr = 16'd0;
  logic [31:0]  apb_pwdata = 32'd0;
  logic [3:0]   apb_pstrb = 4'd0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  logic [7:0]   scan_out;

  logic         checking = 1'b0;
  int           checked_cycles = 0;

  pge dut (.*);

  // Clocks
  always #0.5 clk = ~clk;
  always #5 pclk = ~pclk;

  task automatic fail(input string what);
    $display("FOUR-STATE FAIL %s at %t", what, $realtime);
    $finish;
  endtask

  task automatic expect_known(input string name, input logic [39:0] value);
    if ($isunknown(value)) begin
      fail({name, " unknown"});
    end
  endtask

  // Per-cycle check
  // The sample point sits a quarter period after the clk edge, where neither clock has an edge.
  always @(posedge clk) begin
    #0.25;
    if (checking) begin
      expect_known("m_axi_arvalid", m_axi_arvalid);
      expect_known("m_axi_rready", m_axi_rready);
      expect_known("out_valid", out_valid);
      expect_known("out_last", out_last);
      expect_known("apb_pready", apb_pready);
      expect_known("apb_pslverr", apb_pslverr);
      expect_known("irq", irq);
      if (m_axi_arvalid === 1'b1) begin
        expect_known("m_axi_arid", m_axi_arid);
        expect_known("m_axi_araddr", m_axi_araddr);
      end
      checked_cycles++;
    end
  end

  // APB transfers
  task automatic apb_transfer(input logic write, input logic [15:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error);
    int waited;

    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? write_data : 32'd0;
    apb_pstrb <= write ? 4'hf : 4'h0;

    @(posedge pclk);
    apb_penable <= 1'b1;

    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > APB_TIMEOUT) begin
        fail($sformatf("apb_pready not seen within %0d pclk cycles", APB_TIMEOUT));
      end
    end while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    error = apb_pslverr;

    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_pstrb <= 4'h0;
  endtask

  // Sequence
  initial begin
    logic [31:0] read_data;
    logic        error;

    $timeformat(-9, 3, " ns", 0);

    // Both resets for their minimum low time
    #30;
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);

    // One core register access
    apb_transfer(1'b1, INT_ENABLE, ENABLE_VALUE, read_data, error);
    if (error !== 1'b0) begin
      fail($sformatf("INT_ENABLE write answered with apb_pslverr %b", error));
    end
    repeat (2) @(posedge pclk);

    apb_transfer(1'b0, INT_ENABLE, 32'd0, read_data, error);
    if (error !== 1'b0) begin
      fail($sformatf("INT_ENABLE read answered with apb_pslverr %b", error));
    end
    if (read_data !== ENABLE_VALUE) begin
      fail($sformatf("INT_ENABLE read back as %h", read_data));
    end

    repeat (TAIL_CYCLES) @(posedge clk);
    #0.5;
    $display("FOUR-STATE PASS %0d clk cycles checked from reset release to %t", checked_cycles, $realtime);
    $finish;
  end

endmodule
