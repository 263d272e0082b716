// APB4 requester on pclk, reset with presetn like the master it stands for
module pge_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  longint      cycle,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [15:0] paddr,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);
  timeunit 1ns;
  timeprecision 1ps;

  // Requests are queued by the test and carried out here one at a time, so the transfer code exists once
  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    bit          check;
    bit          expect_error;
    logic [31:0] expected;
  } request_t;

  request_t    requests[$];
  int          submitted = 0;
  int          completed = 0;
  logic [31:0] read_data = '0;
  bit          error = 0;
  bit          aborted = 0;

  int          wait_limit = 200;
  int          failures = 0;
  int          transfers = 0;
  int          longest_wait = 0;
  real         setup_time = 0.0;
  real         done_time = 0.0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
  end

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL apb at cycle %0d (%0t): %s", cycle, $realtime, message);
    $error("apb: %s", message);
  endfunction

  function automatic int submit(bit write, logic [15:0] address, logic [31:0] data, logic [3:0] strobe, bit check,
                                bit expect_error, logic [31:0] expected);
    requests.push_back('{write: write, address: address, data: data, strobe: strobe, check: check,
                         expect_error: expect_error, expected: expected});
    submitted++;
    return submitted;
  endfunction

  always @(negedge presetn) begin
    psel <= 1'b0;
    penable <= 1'b0;
  end

  // Setup phase from the first pclk edge after the request; a transfer is abandoned at an edge with presetn low
  initial begin
    request_t r;
    int waited;
    forever begin
      @(posedge pclk);
      if (requests.size() == 0)
        continue;
      r = requests.pop_front();
      read_data = '0;
      error = 1'b0;
      aborted = 1'b0;
      if (!presetn)
        aborted = 1'b1;
      else begin
        psel <= 1'b1;
        penable <= 1'b0;
        pwrite <= r.write;
        paddr <= r.address;
        pwdata <= r.write ? r.data : 32'h0;
        pstrb <= r.write ? r.strobe : 4'h0;
        setup_time = $realtime;
        @(posedge pclk);
        if (!presetn)
          aborted = 1'b1;
        else begin
          penable <= 1'b1;
          waited = 0;
          forever begin
            @(posedge pclk);
            if (!presetn) begin
              aborted = 1'b1;
              break;
            end
            if (pready)
              break;
            waited++;
            if (waited > wait_limit) begin
              fail($sformatf("no PREADY within %0d pclk cycles at 0x%04h", wait_limit, r.address));
              psel <= 1'b0;
              penable <= 1'b0;
              aborted = 1'b1;
              break;
            end
          end
        end
        if (!aborted) begin
          if (waited > longest_wait)
            longest_wait = waited;
          read_data = prdata;
          error = pslverr;
          psel <= 1'b0;
          penable <= 1'b0;
          transfers++;
          done_time = $realtime;
          if (r.check && error != r.expect_error)
            fail($sformatf("%s 0x%04h (data 0x%08h, strobes %b): PSLVERR %0d, expected %0d", r.write ? "write" : "read",
                           r.address, r.data, r.strobe, error, r.expect_error));
          else if (r.check && !r.write && read_data !== r.expected)
            fail($sformatf("read of 0x%04h: 0x%08h, expected 0x%08h", r.address, read_data, r.expected));
        end else if (r.check)
          fail($sformatf("access to 0x%04h cut off by presetn", r.address));
      end
      completed++;
    end
  end

endmodule
