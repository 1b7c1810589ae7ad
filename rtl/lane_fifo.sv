// Asynchronous FIFO from one lane clock into the core clock.
module lane_fifo #(
  parameter int DEPTH = 8
) (
  input  logic        wclk,
  input  logic        wrst,
  input  logic        in_valid,
  input  logic [31:0] in_word,
  input  logic        rclk,
  input  logic        rrst,
  input  logic        scan_en,
  input  logic        pop,
  output logic        valid,
  output logic [31:0] word,
  output logic [3:0]  drops,
  output logic        control_lost,
  output logic        lane_in_reset
);

  function automatic int bits_for(input int count);
    int bits;
    bits = 1;
    while ((1 << bits) < count) begin
      bits++;
    end
    return bits;
  endfunction

  // SIZES
  localparam int ENTRIES      = DEPTH + 10;
  localparam int PHOTON_LIMIT = DEPTH + 6;
  localparam int STATES       = 2 * ENTRIES;
  localparam int INDEX_BITS   = bits_for(STATES);
  localparam int SLOT_BITS    = bits_for(ENTRIES);
  localparam int OFFSET       = ((1 << INDEX_BITS) - STATES) / 2;
  localparam int PENDING_BITS = 14;
  localparam int ENTRY_BITS   = 32 + PENDING_BITS + 1;

  // Handshake phases, in cycle order, on a two-bit Gray code
  localparam logic [1:0] RUN   = 2'b00;
  localparam logic [1:0] STOP  = 2'b01;
  localparam logic [1:0] CLEAR = 2'b11;
  localparam logic [1:0] OPEN  = 2'b10;

  // The ring uses the middle STATES codes of a reflected Gray code, whose first and last differ only in the top bit.
  function automatic logic [INDEX_BITS-1:0] to_gray(input logic [INDEX_BITS-1:0] index);
    logic [INDEX_BITS-1:0] shifted;
    shifted = index + INDEX_BITS'(OFFSET);
    return shifted ^ (shifted >> 1);
  endfunction

  function automatic logic [INDEX_BITS-1:0] from_gray(input logic [INDEX_BITS-1:0] gray);
    logic [INDEX_BITS-1:0] binary;
    binary[INDEX_BITS-1] = gray[INDEX_BITS-1];
    for (int position = INDEX_BITS - 2; position >= 0; position--) begin
      binary[position] = binary[position + 1] ^ gray[position];
    end
    return binary - INDEX_BITS'(OFFSET);
  endfunction

  // CROSSING SIGNALS
  logic [1:0]            write_phase;
  logic [1:0]            write_phase_next;
  logic [1:0]            write_phase_seen;      // core domain
  logic [1:0]            read_phase;
  logic [1:0]            read_phase_next;
  logic [1:0]            read_phase_seen;       // lane domain
  logic [INDEX_BITS-1:0] write_gray;
  logic [INDEX_BITS-1:0] write_gray_seen;       // core domain
  logic [INDEX_BITS-1:0] read_gray;
  logic [INDEX_BITS-1:0] read_gray_seen;        // lane domain
  logic                  write_reset_seen;      // core domain
  logic                  read_reset_seen;       // lane domain

  sync_2ff #(
    .WIDTH (2)
  ) u_write_phase_sync (
    .clk (rclk),
    .d   (write_phase),
    .q   (write_phase_seen)
  );

  sync_2ff #(
    .WIDTH (INDEX_BITS)
  ) u_write_gray_sync (
    .clk (rclk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  sync_2ff #(
    .WIDTH (2)
  ) u_read_phase_sync (
    .clk (wclk),
    .d   (read_phase),
    .q   (read_phase_seen)
  );

  sync_2ff #(
    .WIDTH (INDEX_BITS)
  ) u_read_gray_sync (
    .clk (wclk),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_write_reset_sync (
    .clk (rclk),
    .d   (wrst),
    .q   (write_reset_seen)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_read_reset_sync (
    .clk (wclk),
    .d   (rrst),
    .q   (read_reset_seen)
  );

  // WRITE SIDE HANDSHAKE
  // A side in reset clears its pointer only once the other side has cleared, and a side out of reset clears once the other has stopped.
  always_comb begin
    write_phase_next = write_phase;
    case (write_phase)
      RUN: begin
        if (read_phase_seen == STOP || (wrst && read_phase_seen == RUN)) begin
          write_phase_next = STOP;
        end
      end
      STOP: begin
        if (read_phase_seen == CLEAR || (read_phase_seen == STOP && !wrst)) begin
          write_phase_next = CLEAR;
        end
      end
      CLEAR: begin
        if (!wrst && (read_phase_seen == CLEAR || read_phase_seen == OPEN)) begin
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
    if (wrst && (read_reset_seen || read_phase_seen[1])) begin
      write_phase_next = {write_phase[1] | write_phase[0], 1'b1};
    end
    if (!wrst && read_reset_seen) begin
      write_phase_next = {1'b1, !write_phase[1] & write_phase[0]};
    end
  end

  always_ff @(posedge wclk) begin
    write_phase <= write_phase_next;
  end

  // WRITE SIDE
  logic                    write_running;
  logic [INDEX_BITS-1:0]   read_index_seen;
  logic [INDEX_BITS:0]     difference;
  logic [INDEX_BITS-1:0]   used_seen;
  logic                    slot_free;
  logic                    photon_room;
  logic                    in_control;
  logic                    in_photon;
  logic                    hold_valid;
  logic [31:0]             hold_word;
  logic [PENDING_BITS-1:0] hold_drops;
  logic                    hold_lost;
  logic [PENDING_BITS-1:0] pending_drops;
  logic                    pending_lost;
  logic                    write_from_hold;
  logic                    write_direct;
  logic                    write_enable;
  logic                    hold_load;
  logic                    control_loss;
  logic                    photon_drop;
  logic [ENTRY_BITS-1:0]   write_entry;
  logic [INDEX_BITS-1:0]   write_index;
  logic [SLOT_BITS-1:0]    write_slot;

  assign write_running = write_phase == RUN && !wrst;

  // Occupancy as the writer sees it
  assign read_index_seen = from_gray(read_gray_seen);
  assign difference      = {1'b0, write_index} - {1'b0, read_index_seen};
  assign used_seen       = difference[INDEX_BITS] ? INDEX_BITS'(difference + STATES) : difference[INDEX_BITS-1:0];
  assign slot_free       = used_seen < INDEX_BITS'(ENTRIES);
  assign photon_room     = used_seen < INDEX_BITS'(PHOTON_LIMIT);

  // Word classes
  assign in_control = in_valid && (in_word[31:28] == 4'd1 || in_word[31:28] == 4'd2 || in_word[31:28] == 4'd3);
  assign in_photon  = in_valid && !in_control;

  // Write, hold or drop
  assign write_from_hold = write_running && hold_valid && slot_free;
  assign write_direct    = write_running && !hold_valid && ((in_control && slot_free) || (in_photon && photon_room));
  assign write_enable    = write_from_hold || write_direct;
  assign hold_load       = write_running && in_control && (hold_valid ? slot_free : !slot_free);
  assign control_loss    = write_running && in_control && hold_valid && !slot_free;
  assign photon_drop     = write_running && in_photon && (hold_valid || !photon_room);

  // Drops and losses ride on the next word to arrive, which takes them all as it is written or held.
  assign write_entry = write_from_hold ? {hold_word, hold_drops, hold_lost} : {in_word, pending_drops, pending_lost};

  always_ff @(posedge wclk) begin
    if (!write_running) begin
      hold_valid    <= 1'b0;
      pending_drops <= '0;
      pending_lost  <= 1'b0;
    end else begin
      hold_valid <= (hold_valid && !slot_free) || hold_load;
      if (write_direct || hold_load) begin
        pending_drops <= '0;
      end else if (photon_drop && pending_drops != '1) begin
        pending_drops <= pending_drops + 1'b1;
      end
      if (control_loss) begin
        pending_lost <= 1'b1;
      end else if (write_direct || hold_load) begin
        pending_lost <= 1'b0;
      end
    end
  end

  // Holding register
  always_ff @(posedge wclk) begin
    if (hold_load) begin
      hold_word  <= in_word;
      hold_drops <= pending_drops;
      hold_lost  <= pending_lost;
    end
  end

  // Write pointer
  always_ff @(posedge wclk) begin
    if (write_phase_next[1]) begin
      write_index <= '0;
      write_slot  <= '0;
      write_gray  <= to_gray('0);
    end else if (write_enable) begin
      write_index <= write_index == INDEX_BITS'(STATES - 1) ? '0 : write_index + 1'b1;
      write_slot  <= write_slot == SLOT_BITS'(ENTRIES - 1) ? '0 : write_slot + 1'b1;
      write_gray  <= to_gray(write_index == INDEX_BITS'(STATES - 1) ? '0 : write_index + 1'b1);
    end
  end

  // STORAGE
  logic [ENTRY_BITS-1:0] storage [ENTRIES];
  logic [ENTRIES-1:0]    row_clock;

  genvar row;
  generate
    for (row = 0; row < ENTRIES; row++) begin : g_row
      clock_gate u_row_gate (
        .clk     (wclk),
        .enable  (write_enable && write_slot == SLOT_BITS'(row)),
        .scan_en (scan_en),
        .gclk    (row_clock[row])
      );

      logic [ENTRY_BITS-1:0] entry;

      always_ff @(posedge row_clock[row]) begin
        entry <= write_entry;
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
          if (write_phase_seen == STOP || (rrst && write_phase_seen == RUN)) begin
            read_phase_next = STOP;
          end
        end
        STOP: begin
          if (write_phase_seen == CLEAR || (write_phase_seen == STOP && !rrst)) begin
            read_phase_next = CLEAR;
          end
        end
        CLEAR: begin
          if (!rrst && (write_phase_seen == CLEAR || write_phase_seen == OPEN)) begin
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

    if (rrst && (write_reset_seen || write_phase_seen[1])) begin
      read_phase_next = {read_phase[1] | read_phase[0], 1'b1};
    end
    if (!rrst && write_reset_seen) begin
      read_phase_next = {1'b1, !read_phase[1] & read_phase[0]};
    end
  end

  always_ff @(posedge rclk) begin
    read_phase <= read_phase_next;
  end

  assign lane_in_reset = rrst || read_phase != RUN || write_phase_seen != RUN;

  // READ SIDE
  logic [INDEX_BITS-1:0]   read_index;
  logic [SLOT_BITS-1:0]    read_slot;
  logic [ENTRY_BITS-1:0]   head;
  logic [PENDING_BITS-1:0] head_drops;
  logic [3:0]              head_shown;
  logic [PENDING_BITS-1:0] drop_backlog;
  logic [3:0]              backlog_shown;
  logic                    advance;

  assign head         = storage[read_slot];
  assign word         = head[ENTRY_BITS-1 -: 32];
  assign head_drops   = head[PENDING_BITS:1];
  assign control_lost = head[0];

  // Up to 15 drops show with the word that carries them and the rest follow at 15 a cycle. The next word waits for them, so every drop is counted before a later marker is read.
  assign head_shown    = head_drops > PENDING_BITS'(15) ? 4'd15 : head_drops[3:0];
  assign backlog_shown = drop_backlog > PENDING_BITS'(15) ? 4'd15 : drop_backlog[3:0];

  assign valid   = !lane_in_reset && read_gray != write_gray_seen && drop_backlog == '0;
  assign advance = pop && valid;
  assign drops   = advance ? head_shown : backlog_shown;

  always_ff @(posedge rclk) begin
    if (rrst) begin
      drop_backlog <= '0;
    end else if (advance) begin
      drop_backlog <= head_drops - PENDING_BITS'(head_shown);
    end else begin
      drop_backlog <= drop_backlog - PENDING_BITS'(backlog_shown);
    end
  end

  // Read pointer
  always_ff @(posedge rclk) begin
    if (read_phase_next[1]) begin
      read_index <= '0;
      read_slot  <= '0;
      read_gray  <= to_gray('0);
    end else if (advance) begin
      read_index <= read_index == INDEX_BITS'(STATES - 1) ? '0 : read_index + 1'b1;
      read_slot  <= read_slot == SLOT_BITS'(ENTRIES - 1) ? '0 : read_slot + 1'b1;
      read_gray  <= to_gray(read_index == INDEX_BITS'(STATES - 1) ? '0 : read_index + 1'b1);
    end
  end

  // ASSERTIONS
  // A reset that is still unknown at power-up disables them too.
  write_no_overflow : assert property (@(posedge wclk) disable iff (wrst !== 1'b0) !write_enable || slot_free);
  photon_under_limit : assert property (@(posedge wclk) disable iff (wrst !== 1'b0) !(write_direct && in_photon) || photon_room);
  read_no_underflow : assert property (@(posedge rclk) disable iff (rrst !== 1'b0) !pop || valid);
  // Registers start unknown, so the step checks wait for a reset to have acted.
  logic write_checks_armed;      // assertions only
  logic read_checks_armed;       // assertions only

  initial write_checks_armed = 1'b0;
  initial read_checks_armed = 1'b0;

  always @(posedge wclk) begin
    if (wrst) begin
      write_checks_armed <= 1'b1;
    end
  end

  always @(posedge rclk) begin
    if (rrst) begin
      read_checks_armed <= 1'b1;
    end
  end

  write_gray_one_bit : assert property (@(posedge wclk) disable iff (wrst !== 1'b0 || !write_checks_armed) write_phase[1] || $past(write_gray) != to_gray($past(write_index)) || $countones(write_gray ^ $past(write_gray)) <= 1);
  read_gray_one_bit : assert property (@(posedge rclk) disable iff (rrst !== 1'b0 || !read_checks_armed) read_phase[1] || $past(read_gray) != to_gray($past(read_index)) || $countones(read_gray ^ $past(read_gray)) <= 1);
  write_phase_one_bit : assert property (@(posedge wclk) disable iff (wrst !== 1'b0 || !write_checks_armed) $countones(write_phase ^ $past(write_phase)) <= 1);
  read_phase_one_bit : assert property (@(posedge rclk) disable iff (rrst !== 1'b0 || !read_checks_armed) $countones(read_phase ^ $past(read_phase)) <= 1);

endmodule
