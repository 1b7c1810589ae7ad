`timescale 1ns / 1ps

// NO LANE WORD IN THE TWO CYCLES AFTER A CORE RESET
// Lane 0 pauses for three cycles after each configuration word. The pause counter's reset value
// cannot matter while no lane word is valid in the first cycles after a core reset.
module reader_reset_check #(
  parameter int LANE = 0
) (
  input logic clk,
  input logic rst,
  input logic fifo_valid
);

  logic [1:0] reset_history = 2'b00;
  bit armed = 1'b0;
  int releases = 0;

  always @(posedge clk) begin
    reset_history <= {reset_history[0], rst};
    if (rst === 1'b1)
      armed <= 1'b1;
    if (armed && rst === 1'b0 && reset_history[0])
      releases++;
    if (armed && (rst === 1'b1 || reset_history != 2'b00) && fifo_valid !== 1'b0)
      $error("%m: lane word valid %0d cycles after a core reset", reset_history[0] ? 1 : 2);
  end

  final
    if (LANE == 0)
      $display("CHECK %m: %0d core resets released", releases);

endmodule

bind lane_reader reader_reset_check #(.LANE(LANE)) u_reset_check (
  .clk        (clk),
  .rst        (rst),
  .fifo_valid (fifo_valid)
);

// LANE FIFO WRITER CLEARED ONLY BEHIND THE READER
// The writer's handshake leaves CLEAR by its own rule only while the reader is seen in CLEAR or OPEN or
// in reset. With every reset held for 16 cycles, the writer is never in CLEAR outside these cases.
module fifo_clear_check #(
  parameter int LANE = 0
) (
  input logic       clk,
  input logic       rst,
  input logic [1:0] write_phase,
  input logic [1:0] read_phase_seen,
  input logic       read_reset_seen
);

  localparam logic [1:0] CLEAR = 2'b11;

  logic [1:0] last_phase = 2'b00;
  bit armed = 1'b0;
  int clears = 0;

  always @(posedge clk) begin
    last_phase <= write_phase;
    if (rst === 1'b1)
      armed <= 1'b1;
    if (armed && write_phase == CLEAR && last_phase != CLEAR)
      clears++;
    if (armed && write_phase == CLEAR && read_reset_seen !== 1'b1 && read_phase_seen[1] !== 1'b1)
      $error("%m: lane FIFO writer in CLEAR while the reader is seen in phase %b and out of reset", read_phase_seen);
  end

  final
    if (LANE == 5)
      $display("CHECK %m: %0d writer clears", clears);

endmodule

bind lane_slice fifo_clear_check #(.LANE(LANE)) u_clear_check (
  .clk             (lane_clk),
  .rst             (u_fifo.wrst),
  .write_phase     (u_fifo.write_phase),
  .read_phase_seen (u_fifo.read_phase_seen),
  .read_reset_seen (u_fifo.read_reset_seen)
);
