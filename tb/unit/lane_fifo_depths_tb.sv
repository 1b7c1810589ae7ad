`timescale 1ns / 1ps

module lane_fifo_depths_tb;

  localparam int COUNT = 4;
  localparam int DEPTHS [COUNT] = '{4, 6, 8, 16};

  bit done [COUNT];
  int errors [COUNT];

  for (genvar index = 0; index < COUNT; index++) begin : g_depth
    lane_fifo_tb #(
      .DEPTH (DEPTHS[index]),
      .SEED  (index + 1)
    ) bench (
      .done   (done[index]),
      .errors (errors[index])
    );
  end

  // VERDICT
  initial begin
    int failed;
    wait (done[0] && done[1] && done[2] && done[3]);
    failed = 0;
    for (int index = 0; index < COUNT; index++) begin
      if (errors[index] != 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("LANE FIFO PASS at depths 4, 6, 8 and 16");
    end else begin
      $display("LANE FIFO FAIL at %0d of %0d depths", failed, COUNT);
      $error("lane FIFO depths failed");
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("LANE FIFO FAIL, time-out");
    $error("time-out");
    $finish;
  end

endmodule
