// Reset synchronizer: asynchronous assertion for the port gates, clocked assertion and release for the logic
module pge_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic active,
  output logic reset
);

  logic       clear_n;
  logic [1:0] hold;
  logic [1:0] stage;

  // Scan capture drives the reset from the pin, so the clear is held off in test mode.
  assign clear_n = reset_n | test_mode;

  // Asynchronous stages
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      hold <= 2'b00;
    end else begin
      hold <= {hold[0], 1'b1};
    end
  end

  // Clocked stages: assertion reaches the logic on an edge too
  always_ff @(posedge clk) begin
    stage <= {stage[0], hold[1]};
  end

  assign active = test_mode ? reset_n : hold[1];
  assign reset = test_mode ? ~reset_n : ~stage[1];

endmodule
