// Reset synchronizer that asserts and releases on clock edges.
module reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst
);

  logic released;

  // Both edges of the raw reset are sampled, so logic behind it sees a plain synchronous reset and never a pointer torn mid-step.
  sync_2ff #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (raw_rst_n),
    .q   (released)
  );

  assign rst = !released;

endmodule
