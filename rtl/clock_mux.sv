// Clock select between a functional clock and the scan shift clock.
module clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  // The kit has no mux or clock-mux cell, and test_mode is static, so synthesis maps the select.
  assign clk_out = test_mode ? scan_clk : func_clk;

endmodule
