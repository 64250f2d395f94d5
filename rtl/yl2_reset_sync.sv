// Reset synchronizer

module yl2_reset_sync (
  input logic clk,
  input logic rst_n_pin,
  output logic rst_early,
  output logic rst
);

  logic released;

  // Pass both edges of the pin through two stages
  yl2_sync #(
    .STAGES(2)
  ) u_sync (
    .clk(clk),
    .d(rst_n_pin),
    .q(released)
  );

  // Take the early reset from the middle stage
  assign rst_early = !released;

  // Delay the logic reset by one more stage
  always_ff @(posedge clk) begin
    rst <= !released;
  end

endmodule
