// Scan shift of the pge netlist: a pattern into every chain, checked at its scan_out
`timescale 1ns / 1ps

module scan_flush_tb;
  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 64;
  localparam logic [0:PATTERN_BITS-1] PATTERN = 64'b0110_1001_0011_1100_0101_1010_1110_0001_0010_1101_1000_0111_1011_0100_1111_0000;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Shift mode: both clocks at 100 MHz, resets inactive, functional inputs low
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  pge dut (
    .clk(clk), .rst_n(1'b1), .pclk(pclk), .presetn(1'b1),
    .m_axi_arvalid(), .m_axi_arready(1'b0), .m_axi_arid(), .m_axi_araddr(), .m_axi_rvalid(1'b0), .m_axi_rready(),
    .m_axi_rid(5'd0), .m_axi_rdata(256'd0), .m_axi_rresp(2'd0), .m_axi_rlast(1'b0),
    .out_valid(), .out_ready(1'b0), .out_data(), .out_last(),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr(16'd0), .apb_pwdata(32'd0), .apb_pstrb(4'd0),
    .apb_prdata(), .apb_pready(), .apb_pslverr(), .irq(),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Chain lengths and inversions, one line a chain: index, length, inverting
  int length [CHAINS];
  int inverting [CHAINS];
  int edges [CHAINS];
  int checked [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  int longest = 0;
  string chain_table;
  initial begin
    int file;
    int index;
    if (!$value$plusargs("chains=%s", chain_table)) begin
      $display("SCAN FLUSH FAIL no +chains= file given");
      $finish;
    end
    file = $fopen(chain_table, "r");
    if (file == 0) begin
      $display("SCAN FLUSH FAIL cannot open %0s", chain_table);
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      if ($fscanf(file, "%d %d %d", index, length[c], inverting[c]) != 3 || index != c || length[c] < 1) begin
        $display("SCAN FLUSH FAIL line %0d of %0s is not chain %0d", c + 1, chain_table, c);
        $finish;
      end
      longest = length[c] > longest ? length[c] : longest;
      first_wrong[c] = -1;
    end
    $fclose(file);
    scan_in = {CHAINS{PATTERN[0]}};
  end

  // Each chain on its own clock (0 to 6 on clk, 7 on pclk). Bit k enters on rising edge k + 1 and
  // shows at scan_out after edge k + length, so it is read at the falling edge after that.
  for (genvar c = 0; c < CHAINS; c++) begin : chain
    wire shift_clock = c == CHAINS - 1 ? pclk : clk;
    always @(posedge shift_clock) edges[c]++;
    always @(negedge shift_clock) begin
      int bit_index;
      bit_index = edges[c] - length[c];
      if (bit_index >= 0 && bit_index < PATTERN_BITS) begin
        checked[c]++;
        if (scan_out[c] !== (PATTERN[bit_index] ^ inverting[c][0])) begin
          wrong[c]++;
          if (first_wrong[c] < 0) first_wrong[c] = bit_index;
        end
      end
      scan_in[c] = edges[c] < PATTERN_BITS ? PATTERN[edges[c]] : 1'b0;
    end
  end

  // Verdict per chain, once the longest chain has shown the whole pattern
  initial begin
    #1;
    repeat (longest + PATTERN_BITS + 2) @(posedge clk);
    for (int c = 0; c < CHAINS; c++) begin
      if (wrong[c] == 0 && checked[c] == PATTERN_BITS)
        $display("SCAN FLUSH PASS chain %0d: %0d bits through %0d flip-flops%0s", c, PATTERN_BITS, length[c],
                 inverting[c] ? ", inverted" : "");
      else
        $display("SCAN FLUSH FAIL chain %0d: %0d of %0d bits wrong, first bit %0d, length %0d%0s", c, wrong[c],
                 checked[c], first_wrong[c], length[c], inverting[c] ? ", inverted" : "");
    end
    $finish;
  end
endmodule
