// Asynchronous FIFO of frame words from the core clock into the dsp clock.
module out_fifo (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        dsp_clk,
  input  logic        dsp_rst,
  input  logic        scan_en,
  input  logic        push_valid,
  input  logic [63:0] push_data,
  output logic [3:0]  push_free,
  output logic        write_held,
  output logic        pop_valid,
  output logic [63:0] pop_data,
  input  logic        pop,
  output logic        read_held
);

  // SIZES
  localparam int ENTRIES = 8;

  // Handshake phases, in cycle order, on a two-bit Gray code
  localparam logic [1:0] RUN   = 2'b00;
  localparam logic [1:0] STOP  = 2'b01;
  localparam logic [1:0] CLEAR = 2'b11;
  localparam logic [1:0] OPEN  = 2'b10;

  function automatic logic [3:0] to_gray(input logic [3:0] index);
    return index ^ (index >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int position = 2; position >= 0; position--) begin
      binary[position] = binary[position + 1] ^ gray[position];
    end
    return binary;
  endfunction

  // CROSSING SIGNALS
  logic [1:0] write_phase;
  logic [1:0] write_phase_next;
  logic [1:0] write_phase_seen;    // dsp domain
  logic [1:0] read_phase;
  logic [1:0] read_phase_next;
  logic [1:0] read_phase_seen;     // core domain
  logic [3:0] write_gray;
  logic [3:0] write_gray_seen;     // dsp domain
  logic [3:0] read_gray;
  logic [3:0] read_gray_seen;      // core domain
  logic       write_reset_seen;    // dsp domain
  logic       read_reset_seen;     // core domain

  sync_2ff #(
    .WIDTH (2)
  ) u_write_phase_sync (
    .clk (dsp_clk),
    .d   (write_phase),
    .q   (write_phase_seen)
  );

  sync_2ff #(
    .WIDTH (4)
  ) u_write_gray_sync (
    .clk (dsp_clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  sync_2ff #(
    .WIDTH (2)
  ) u_read_phase_sync (
    .clk (core_clk),
    .d   (read_phase),
    .q   (read_phase_seen)
  );

  sync_2ff #(
    .WIDTH (4)
  ) u_read_gray_sync (
    .clk (core_clk),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_write_reset_sync (
    .clk (dsp_clk),
    .d   (core_rst),
    .q   (write_reset_seen)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_read_reset_sync (
    .clk (core_clk),
    .d   (dsp_rst),
    .q   (read_reset_seen)
  );

  // WRITE SIDE HANDSHAKE
  // A side in reset clears its pointer only once the other side has cleared, and a side out of reset clears once the other has stopped.
  always_comb begin
    write_phase_next = write_phase;
    case (write_phase)
      RUN: begin
        if (read_phase_seen == STOP || (core_rst && read_phase_seen == RUN)) begin
          write_phase_next = STOP;
        end
      end
      STOP: begin
        if (read_phase_seen == CLEAR || (read_phase_seen == STOP && !core_rst)) begin
          write_phase_next = CLEAR;
        end
      end
      CLEAR: begin
        if (!core_rst && (read_phase_seen == CLEAR || read_phase_seen == OPEN)) begin
          write_phase_next = OPEN;
        end
      end
      default: begin
        if (read_phase_seen == OPEN || read_phase_seen == RUN) begin
          write_phase_next = RUN;
        end
      end
    endcase

    // While the other side is in reset it neither reads nor writes, so a side in reset steps straight to CLEAR once the other is in reset too or has cleared, and a side out of reset steps straight to OPEN. Both steps change one bit at a time and reach their phase from any phase, so the phases are known after the two resets in any order from power-up.
    if (core_rst && (read_reset_seen || read_phase_seen[1])) begin
      write_phase_next = {write_phase[1] | write_phase[0], 1'b1};
    end
    if (!core_rst && read_reset_seen) begin
      write_phase_next = {1'b1, !write_phase[1] & write_phase[0]};
    end
  end

  always_ff @(posedge core_clk) begin
    write_phase <= write_phase_next;
  end

  assign write_held = core_rst || write_phase != RUN || read_phase_seen != RUN;

  // WRITE SIDE
  logic [3:0] write_index;
  logic [3:0] used_seen;
  logic       write_enable;

  assign used_seen = write_index - from_gray(read_gray_seen);

  // Pushes are dropped while held, so the writer is shown the whole FIFO as free.
  assign push_free    = write_held ? 4'd8 : 4'd8 - used_seen;
  assign write_enable = push_valid && !write_held && used_seen < 4'(ENTRIES);

  // Write pointer
  always_ff @(posedge core_clk) begin
    if (write_phase_next[1]) begin
      write_index <= '0;
      write_gray  <= '0;
    end else if (write_enable) begin
      write_index <= write_index + 1'b1;
      write_gray  <= to_gray(write_index + 1'b1);
    end
  end

  // STORAGE
  logic [63:0]        storage [ENTRIES];
  logic [ENTRIES-1:0] row_clock;

  genvar row;
  generate
    for (row = 0; row < ENTRIES; row++) begin : g_row
      clock_gate u_row_gate (
        .clk     (core_clk),
        .enable  (write_enable && write_index[2:0] == 3'(row)),
        .scan_en (scan_en),
        .gclk    (row_clock[row])
      );

      logic [63:0] entry;

      always_ff @(posedge row_clock[row]) begin
        entry <= push_data;
      end

      assign storage[row] = entry;
    end
  endgenerate

  // READ SIDE HANDSHAKE
  // Only the reader steps out of a power-up state in which the phases are two apart, which never occurs once both have run.
  always_comb begin
    read_phase_next = read_phase;
    if (write_phase_seen == ~read_phase) begin
      read_phase_next = {read_phase[0], !read_phase[1]};
    end else begin
      case (read_phase)
        RUN: begin
          if (write_phase_seen == STOP || (dsp_rst && write_phase_seen == RUN)) begin
            read_phase_next = STOP;
          end
        end
        STOP: begin
          if (write_phase_seen == CLEAR || (write_phase_seen == STOP && !dsp_rst)) begin
            read_phase_next = CLEAR;
          end
        end
        CLEAR: begin
          if (!dsp_rst && (write_phase_seen == CLEAR || write_phase_seen == OPEN)) begin
            read_phase_next = OPEN;
          end
        end
        default: begin
          if (write_phase_seen == OPEN || write_phase_seen == RUN) begin
            read_phase_next = RUN;
          end
        end
      endcase
    end

    if (dsp_rst && (write_reset_seen || write_phase_seen[1])) begin
      read_phase_next = {read_phase[1] | read_phase[0], 1'b1};
    end
    if (!dsp_rst && write_reset_seen) begin
      read_phase_next = {1'b1, !read_phase[1] & read_phase[0]};
    end
  end

  always_ff @(posedge dsp_clk) begin
    read_phase <= read_phase_next;
  end

  assign read_held = dsp_rst || read_phase != RUN || write_phase_seen != RUN;

  // READ SIDE
  logic [3:0] read_index;
  logic       advance;

  assign pop_valid = !read_held && read_gray != write_gray_seen;
  assign pop_data  = storage[read_index[2:0]];
  assign advance   = pop && pop_valid;

  // Read pointer
  always_ff @(posedge dsp_clk) begin
    if (read_phase_next[1]) begin
      read_index <= '0;
      read_gray  <= '0;
    end else if (advance) begin
      read_index <= read_index + 1'b1;
      read_gray  <= to_gray(read_index + 1'b1);
    end
  end

  // ASSERTIONS
  // A reset that is still unknown at power-up disables them too.
  push_no_overflow : assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0) write_held || !push_valid || used_seen < 4'(ENTRIES));
  pop_no_underflow : assert property (@(posedge dsp_clk) disable iff (dsp_rst !== 1'b0) !pop || pop_valid);
  // Registers start unknown, so the step checks wait for a reset to have acted.
  logic write_checks_armed;      // assertions only
  logic read_checks_armed;       // assertions only

  initial write_checks_armed = 1'b0;
  initial read_checks_armed = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst) begin
      write_checks_armed <= 1'b1;
    end
  end

  always @(posedge dsp_clk) begin
    if (dsp_rst) begin
      read_checks_armed <= 1'b1;
    end
  end

  write_gray_one_bit : assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !write_checks_armed) write_phase[1] || $past(write_gray) != to_gray($past(write_index)) || $countones(write_gray ^ $past(write_gray)) <= 1);
  read_gray_one_bit : assert property (@(posedge dsp_clk) disable iff (dsp_rst !== 1'b0 || !read_checks_armed) read_phase[1] || $past(read_gray) != to_gray($past(read_index)) || $countones(read_gray ^ $past(read_gray)) <= 1);
  write_phase_one_bit : assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !write_checks_armed) $countones(write_phase ^ $past(write_phase)) <= 1);
  read_phase_one_bit : assert property (@(posedge dsp_clk) disable iff (dsp_rst !== 1'b0 || !read_checks_armed) $countones(read_phase ^ $past(read_phase)) <= 1);

endmodule
