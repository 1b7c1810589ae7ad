// DDR capture of one lane into 32-bit words.
module lane_capture (
  input  logic        lane_clk,
  input  logic        rst,
  input  logic        lane_valid,
  input  logic [15:0] lane_data,
  output logic        word_valid,
  output logic [31:0] word
);

  logic        valid_rise;
  logic [15:0] low_half;
  logic [15:0] high_half;

  // RISING EDGE
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      valid_rise <= 1'b0;
    end else begin
      valid_rise <= lane_valid;
    end
    low_half <= lane_data;
  end

  // FALLING EDGE
  always_ff @(negedge lane_clk) begin
    high_half <= lane_data;
  end

  // Word register
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= valid_rise;
    end
    word <= {high_half, low_half};
  end

endmodule
