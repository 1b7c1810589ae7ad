// Restoring divider that gives a centroid offset in 1/16 SPAD, one bit a cycle.
module tracker_divider (
  input  logic        clk,
  input  logic        load,
  input  logic [20:0] moment,    // signed sum of count times offset
  input  logic [21:0] divisor,   // twice the count sum, loaded with the moment
  output logic [6:0]  quotient   // signed, valid six steps after the load
);

  logic        negative;
  logic [20:0] magnitude;
  logic [22:0] remainder;
  logic [5:0]  bits;
  logic [21:0] reduced;
  logic        borrow;
  logic        fits;

  // The remainder stays below twice the divisor, so a reduced one fits in 22 bits.
  assign magnitude          = moment[20] ? -moment : moment;
  assign {borrow, reduced}  = {1'b0, remainder[21:0]} - {1'b0, divisor};
  assign fits               = remainder[22] | ~borrow;

  // Comparing against twice the sum and doubling the remainder gives bits 5 down to 0 of 16|S|/C.
  always_ff @(posedge clk) begin
    if (load) begin
      negative  <= moment[20];
      remainder <= {2'b0, magnitude};
    end
    else begin
      remainder <= {fits ? reduced : remainder[21:0], 1'b0};
    end
  end

  // Six steps shift every old bit out, so the load needs no clear.
  always_ff @(posedge clk) begin
    bits <= {bits[4:0], fits};
  end

  assign quotient = negative ? -{1'b0, bits} : {1'b0, bits};

endmodule
