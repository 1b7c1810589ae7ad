`timescale 1ns / 1ps

module fifo_xprop_tb;

  localparam int ORDERS = 4;
  localparam int HOLD_CYCLES = 24;
  localparam int OVERLAP_CYCLES = 4;
  localparam int SETTLE_NS = 100;
  localparam int WORDS = 24;
  localparam string ORDER_NAME [ORDERS] = '{"write first", "read first", "together", "overlapping"};

  // CLOCKS
  // Lane, core and dsp periods, with phases that keep their edges apart.
  logic lane_clk = 1'b0;
  logic core_clk = 1'b0;
  logic dsp_clk = 1'b0;

  initial begin
    #0.37;
    forever #1.176 lane_clk = !lane_clk;
  end

  initial begin
    #0.11;
    forever #0.4705 core_clk = !core_clk;
  end

  initial begin
    #0.23;
    forever #0.625 dsp_clk = !dsp_clk;
  end

  int failures = 0;
  int finished = 0;
  string lane_verdict [ORDERS];
  string out_verdict [ORDERS];

  // RESET ORDERS
  // Each reset is asserted and released 20 ps after an edge of its own clock, as its
  // synchronizer gives it, and held for HOLD_CYCLES of that clock.
  task automatic pulse(ref logic reset, ref logic clock, input int cycles);
    @(posedge clock);
    #0.02;
    reset = 1'b1;
    repeat (cycles) @(posedge clock);
    #0.02;
    reset = 1'b0;
  endtask

  task automatic set_both(ref logic write_reset, ref logic write_clock, ref logic read_reset, ref logic read_clock, input logic value);
    fork
      begin
        @(posedge write_clock);
        #0.02;
        write_reset = value;
      end
      begin
        @(posedge read_clock);
        #0.02;
        read_reset = value;
      end
    join
  endtask

  task automatic apply_order(input int order, ref logic write_reset, ref logic write_clock, ref logic read_reset, ref logic read_clock);
    #5;
    case (order)
      0: begin
        pulse(write_reset, write_clock, HOLD_CYCLES);
        #20;
        pulse(read_reset, read_clock, HOLD_CYCLES);
      end
      1: begin
        pulse(read_reset, read_clock, HOLD_CYCLES);
        #20;
        pulse(write_reset, write_clock, HOLD_CYCLES);
      end
      2: begin
        set_both(write_reset, write_clock, read_reset, read_clock, 1'b1);
        #60;
        set_both(write_reset, write_clock, read_reset, read_clock, 1'b0);
      end
      default: begin
        fork
          pulse(read_reset, read_clock, HOLD_CYCLES);
          begin
            repeat (HOLD_CYCLES - OVERLAP_CYCLES) @(posedge read_clock);
            pulse(write_reset, write_clock, HOLD_CYCLES);
          end
        join
      end
    endcase
  endtask

  function automatic string listed(input bit names [string]);
    string text = "";
    foreach (names[name]) begin
      text = {text, " ", name};
    end
    return text == "" ? " none" : text;
  endfunction

  // LANE FIFO
  for (genvar order = 0; order < ORDERS; order++) begin : g_lane
    logic        write_reset = 1'b0;
    logic        read_reset = 1'b0;
    logic        in_valid = 1'b0;
    logic [31:0] in_word = '0;
    logic        pop;
    logic        valid;
    logic [31:0] word;
    logic [3:0]  drops;
    logic        control_lost;
    logic        lane_in_reset;
    bit          checking = 1'b0;
    bit          unknown [string];
    int          received = 0;
    int          wrong = 0;

    lane_fifo #(
      .DEPTH (4)
    ) dut (
      .wclk          (lane_clk),
      .wrst          (write_reset),
      .in_valid      (in_valid),
      .in_word       (in_word),
      .rclk          (core_clk),
      .rrst          (read_reset),
      .scan_en       (1'b0),
      .pop           (pop),
      .valid         (valid),
      .word          (word),
      .drops         (drops),
      .control_lost  (control_lost),
      .lane_in_reset (lane_in_reset)
    );

    assign pop = valid === 1'b1;

    task automatic check_registers();
      if ($isunknown(dut.write_phase)) unknown["write_phase"] = 1'b1;
      if ($isunknown(dut.read_phase)) unknown["read_phase"] = 1'b1;
      if ($isunknown({dut.write_index, dut.write_slot, dut.write_gray})) unknown["write_pointer"] = 1'b1;
      if ($isunknown({dut.read_index, dut.read_slot, dut.read_gray})) unknown["read_pointer"] = 1'b1;
      if ($isunknown({dut.hold_valid, dut.pending_drops, dut.pending_lost})) unknown["write_state"] = 1'b1;
      if ($isunknown(dut.drop_backlog)) unknown["drop_backlog"] = 1'b1;
    endtask

    // Outputs at each core clock edge
    always @(posedge core_clk) begin
      if (checking) begin
        if ($isunknown(valid)) unknown["valid"] = 1'b1;
        if ($isunknown(drops)) unknown["drops"] = 1'b1;
        if ($isunknown(lane_in_reset)) unknown["lane_in_reset"] = 1'b1;
        if (valid !== 1'b0 && $isunknown(word)) unknown["word"] = 1'b1;
        if (valid !== 1'b0 && $isunknown(control_lost)) unknown["control_lost"] = 1'b1;
        if (valid === 1'b1) begin
          if (word !== 32'(order * 256 + received) || control_lost !== 1'b0 || drops !== 4'd0) begin
            wrong++;
          end
          received++;
        end
      end
    end

    // Resets, then one photon every other lane clock
    initial begin
      $assertoff(0, dut);
      apply_order(order, write_reset, lane_clk, read_reset, core_clk);
      #(SETTLE_NS);
      $asserton(0, dut);
      checking = 1'b1;
      check_registers();
      for (int index = 0; index < WORDS; index++) begin
        @(posedge lane_clk);
        in_valid <= 1'b1;
        in_word <= 32'(order * 256 + index);
        @(posedge lane_clk);
        in_valid <= 1'b0;
      end
      #(SETTLE_NS);
      check_registers();
      checking = 1'b0;
      if (unknown.num() == 0 && wrong == 0 && received == WORDS) begin
        lane_verdict[order] = $sformatf("lane_fifo %s: PASS", ORDER_NAME[order]);
      end else begin
        failures++;
        lane_verdict[order] = $sformatf("lane_fifo %s: FAIL, %0d of %0d words read, %0d wrong, unknown:%s", ORDER_NAME[order], received, WORDS, wrong, listed(unknown));
      end
      finished++;
    end
  end

  // OUTPUT FIFO
  for (genvar order = 0; order < ORDERS; order++) begin : g_out
    logic        write_reset = 1'b0;
    logic        read_reset = 1'b0;
    logic        push_valid = 1'b0;
    logic [63:0] push_data = '0;
    logic [3:0]  push_free;
    logic        write_held;
    logic        pop_valid;
    logic [63:0] pop_data;
    logic        pop;
    logic        read_held;
    bit          checking = 1'b0;
    bit          unknown [string];
    int          received = 0;
    int          wrong = 0;

    out_fifo dut (
      .core_clk   (core_clk),
      .core_rst   (write_reset),
      .dsp_clk    (dsp_clk),
      .dsp_rst    (read_reset),
      .scan_en    (1'b0),
      .push_valid (push_valid),
      .push_data  (push_data),
      .push_free  (push_free),
      .write_held (write_held),
      .pop_valid  (pop_valid),
      .pop_data   (pop_data),
      .pop        (pop),
      .read_held  (read_held)
    );

    assign pop = pop_valid === 1'b1;

    task automatic check_registers();
      if ($isunknown(dut.write_phase)) unknown["write_phase"] = 1'b1;
      if ($isunknown(dut.read_phase)) unknown["read_phase"] = 1'b1;
      if ($isunknown({dut.write_index, dut.write_gray})) unknown["write_pointer"] = 1'b1;
      if ($isunknown({dut.read_index, dut.read_gray})) unknown["read_pointer"] = 1'b1;
    endtask

    // Write side outputs at each core clock edge
    always @(posedge core_clk) begin
      if (checking) begin
        if ($isunknown(push_free)) unknown["push_free"] = 1'b1;
        if ($isunknown(write_held)) unknown["write_held"] = 1'b1;
      end
    end

    // Read side outputs at each dsp clock edge
    always @(posedge dsp_clk) begin
      if (checking) begin
        if ($isunknown(pop_valid)) unknown["pop_valid"] = 1'b1;
        if ($isunknown(read_held)) unknown["read_held"] = 1'b1;
        if (pop_valid !== 1'b0 && $isunknown(pop_data)) unknown["pop_data"] = 1'b1;
        if (pop_valid === 1'b1) begin
          if (pop_data !== 64'(order * 256 + received)) begin
            wrong++;
          end
          received++;
        end
      end
    end

    // Words taken at each core clock edge
    int sent = 0;

    always @(posedge core_clk) begin
      if (push_valid === 1'b1 && write_held === 1'b0 && push_free !== 4'd0) begin
        sent++;
      end
    end

    // Resets, then a word each core clock while there is room
    initial begin
      $assertoff(0, dut);
      apply_order(order, write_reset, core_clk, read_reset, dsp_clk);
      #(SETTLE_NS);
      $asserton(0, dut);
      checking = 1'b1;
      check_registers();
      repeat (4 * WORDS) begin
        @(posedge core_clk);
        #0.1;
        push_valid = sent < WORDS && write_held === 1'b0 && push_free !== 4'd0;
        push_data = 64'(order * 256 + sent);
      end
      push_valid = 1'b0;
      #(SETTLE_NS);
      check_registers();
      checking = 1'b0;
      if (unknown.num() == 0 && wrong == 0 && received == WORDS) begin
        out_verdict[order] = $sformatf("out_fifo %s: PASS", ORDER_NAME[order]);
      end else begin
        failures++;
        out_verdict[order] = $sformatf("out_fifo %s: FAIL, %0d of %0d words read, %0d wrong, unknown:%s", ORDER_NAME[order], received, WORDS, wrong, listed(unknown));
      end
      finished++;
    end
  end

  // VERDICT
  initial begin
    wait (finished == 2 * ORDERS);
    for (int order = 0; order < ORDERS; order++) begin
      $display("%s", lane_verdict[order]);
    end
    for (int order = 0; order < ORDERS; order++) begin
      $display("%s", out_verdict[order]);
    end
    if (failures == 0) begin
      $display("FIFO XPROP PASS");
    end else begin
      $display("FIFO XPROP FAIL in %0d of %0d reset orders", failures, 2 * ORDERS);
      $error("reset orders failed");
    end
    $finish;
  end

  initial begin
    #5000;
    $display("FIFO XPROP FAIL, time-out with %0d of %0d orders finished", finished, 2 * ORDERS);
    $error("time-out");
    $finish;
  end

endmodule
