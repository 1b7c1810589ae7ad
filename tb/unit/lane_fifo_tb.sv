`timescale 1ns / 1ps

module lane_fifo_tb #(
  parameter int DEPTH = 4,
  parameter int SEED = 1
) (
  output bit done,
  output int errors
);

  // RULES OF THE LANE FIFO
  localparam int ENTRIES = DEPTH + 10;
  localparam int PHOTON_LIMIT = DEPTH + 6;
  localparam int POINTER_LAG = 3;
  localparam int REOPEN_LANE_CLOCKS = 16;
  localparam int MAX_WORDS = 20000;
  localparam int MAX_EPOCHS = 64;

  // Word classes for the scoreboard
  localparam int MUST = 0;          // kept, or for a photon dropped by the rules
  localparam int MAYBE = 1;         // in flight at a reset: kept, dropped by the rules or discarded
  localparam int OPENING = 2;       // sent while the FIFO reopens: kept or ignored
  localparam int NEVER = 3;         // sent into a side in reset
  localparam int SPILL = 4;         // control word sent beyond the sender's rule: kept or lost

  // CLOCKS
  realtime write_period = 2.352;
  realtime read_period = 0.941;
  logic wclk = 1'b0;
  logic rclk = 1'b0;

  initial begin
    #(0.13 * SEED);
    forever begin
      #(write_period / 2);
      wclk = !wclk;
    end
  end

  initial begin
    #(0.07 * SEED + 0.05);
    forever begin
      #(read_period / 2);
      rclk = !rclk;
    end
  end

  // DUT
  logic        wrst = 1'b1;
  logic        rrst = 1'b1;
  logic        in_valid = 1'b0;
  logic [31:0] in_word = '0;
  logic        ready = 1'b0;
  logic        pop;
  logic        valid;
  logic [31:0] word;
  logic [3:0]  drops;
  logic        control_lost;
  logic        lane_in_reset;

  lane_fifo #(
    .DEPTH (DEPTH)
  ) dut (
    .wclk          (wclk),
    .wrst          (wrst),
    .in_valid      (in_valid),
    .in_word       (in_word),
    .rclk          (rclk),
    .rrst          (rrst),
    .scan_en       (1'b0),
    .pop           (pop),
    .valid         (valid),
    .word          (word),
    .drops         (drops),
    .control_lost  (control_lost),
    .lane_in_reset (lane_in_reset)
  );

  assign pop = ready && valid === 1'b1;

  // RANDOM NUMBERS
  int unsigned random_state = 32'h9E3779B9 ^ (SEED * 32'h85EBCA6B) ^ (DEPTH * 32'hC2B2AE35);

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic int between(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // REPORTS
  string phase = "power-up";

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("lane_fifo depth %0d %s: ERROR at %0.3f ns, %s", DEPTH, phase, $realtime, text);
    end
  endtask

  // SCOREBOARD RECORDS
  // A word carries its number in bits [27:0], so its place in the sent stream is known on the read side.
  int      words_sent = 0;
  realtime sent_time [MAX_WORDS];
  realtime sent_period [MAX_WORDS];
  bit      sent_control [MAX_WORDS];
  int      sent_class [MAX_WORDS];
  int      sent_epoch [MAX_WORDS];
  bit      delivered [MAX_WORDS];
  realtime read_time [MAX_WORDS];
  bit      read_lost_flag [MAX_WORDS];
  int      drops_with [MAX_WORDS];
  int      drops_after [MAX_WORDS];
  bit      maybe_held [MAX_WORDS];
  int      drops_unattributed = 0;
  int      last_read = -1;

  // An epoch ends when either reset is asserted, since the FIFO then empties.
  int      epoch = 0;
  realtime epoch_end [MAX_EPOCHS];
  bit      epoch_reset_seen [MAX_EPOCHS];

  // Write side state as the bench sees it
  int      write_low_edges = 1000;
  realtime read_release_time = -1000.0;
  int      control_outstanding = 0;
  int      next_number = 0;

  // WRITE SIDE MONITOR
  always @(posedge wclk) begin
    if (wrst === 1'b1) begin
      write_low_edges = 0;
    end else if (write_low_edges < 1000) begin
      write_low_edges++;
    end
    if (in_valid === 1'b1) begin
      int number;
      number = int'(in_word[27:0]);
      sent_time[number] = $realtime;
      sent_period[number] = write_period;
      sent_control[number] = in_word[31:28] inside {4'd1, 4'd2, 4'd3};
      sent_epoch[number] = epoch;
      if (wrst === 1'b1 || rrst === 1'b1) begin
        sent_class[number] = NEVER;
      end else if (write_low_edges <= 2 || $realtime - read_release_time < REOPEN_LANE_CLOCKS * write_period) begin
        sent_class[number] = OPENING;
      end else if (sent_class[number] != SPILL) begin
        sent_class[number] = MUST;
      end
      words_sent = number + 1;
    end
  end

  // READ SIDE MONITOR
  always @(posedge rclk) begin
    if (rrst === 1'b1) begin
      if (valid !== 1'b0) begin
        fail("valid is not 0 while the read side is in reset");
      end
    end else begin
      if ($isunknown(valid) || $isunknown(drops) || $isunknown(lane_in_reset)) begin
        fail("unknown output");
      end
      if (pop) begin
        int number;
        number = int'(word[27:0]);
        if ($isunknown(word) || $isunknown(control_lost)) begin
          fail("unknown word");
        end else if (number >= words_sent || number <= last_read) begin
          fail($sformatf("word %0d read after word %0d, out of order or never sent", number, last_read));
        end else if (word[31:28] inside {4'd1, 4'd2, 4'd3} && !sent_control[number]) begin
          fail($sformatf("word %0d has the wrong type", number));
        end else if (sent_epoch[number] < epoch && epoch_reset_seen[sent_epoch[number]] && read_side_reset_since(sent_epoch[number])) begin
          fail($sformatf("word %0d from before a read side reset is read after it", number));
        end else begin
          delivered[number] = 1'b1;
          read_time[number] = $realtime;
          read_lost_flag[number] = control_lost;
          drops_with[number] = drops;
          last_read = number;
          if (sent_control[number]) begin
            control_outstanding--;
          end
        end
      end else if (last_read >= 0) begin
        drops_after[last_read] += drops;
      end else begin
        drops_unattributed += drops;
      end
    end
  end

  // Epochs whose end came from a read side reset
  bit epoch_read_reset [MAX_EPOCHS];

  function automatic bit read_side_reset_since(input int first);
    for (int index = first; index < epoch; index++) begin
      if (epoch_read_reset[index]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A lane reset must show on lane_in_reset before any later word is read, so the reader can drop the lane's state.
  bit lane_reset_pending = 1'b0;

  always @(posedge rclk) begin
    if (lane_in_reset === 1'b1) begin
      lane_reset_pending = 1'b0;
    end
    if (lane_reset_pending && pop && sent_epoch[int'(word[27:0])] == epoch) begin
      fail("a word written after a lane reset is read before lane_in_reset was seen");
      lane_reset_pending = 1'b0;
    end
  end

  // WRITE SIDE DRIVER
  // A word is offered for one lane clock edge, unless the next is offered behind it.
  always @(posedge wclk) begin
    #0.01;
    in_valid = 1'b0;
  end

  task automatic idle_lane(input int cycles);
    repeat (cycles) @(posedge wclk);
  endtask

  task automatic send(input logic [3:0] kind);
    @(posedge wclk);
    #0.02;
    in_valid = 1'b1;
    in_word = {kind, 28'(next_number)};
    if (kind inside {4'd1, 4'd2, 4'd3}) begin
      control_outstanding++;
    end
    next_number++;
  endtask

  task automatic send_photon();
    send(4'd0);
  endtask

  task automatic send_control();
    send(4'(between(1, 3)));
  endtask

  // Random traffic: a word on each lane clock with the given chance, and a control word with the given
  // share while fewer than the given number are outstanding (sent and not yet read).
  task automatic traffic(input int cycles, input int percent, input int control_percent = 5, input int control_limit = 2);
    repeat (cycles) begin
      if (!chance(percent)) begin
        idle_lane(1);
      end else if (control_outstanding < control_limit && chance(control_percent)) begin
        send_control();
      end else begin
        send_photon();
      end
    end
    idle_lane(1);
  endtask

  // READ SIDE DRIVER
  int read_percent = 100;

  always @(posedge rclk) begin
    #0.02;
    ready = chance(read_percent);
  end

  // Reads until the FIFO has shown no word and no drop for a while, so the pointers have crossed back too.
  task automatic drain();
    int quiet;
    read_percent = 100;
    quiet = 0;
    while (quiet < 2 * POINTER_LAG + 8) begin
      @(posedge wclk);
      quiet = valid === 1'b0 && drops === 4'd0 ? quiet + 1 : 0;
    end
  endtask

  // RESETS
  // Resets are driven as their synchronizers give them, just after an edge of their own clock.
  task automatic start_epoch(input bit read_side);
    epoch_end[epoch] = $realtime;
    epoch_reset_seen[epoch] = 1'b1;
    epoch_read_reset[epoch] = read_side;
    epoch++;
  endtask

  // The lane reset ends with a word offered on the first lane clock edge after it.
  task automatic reset_write_side(input int cycles);
    @(posedge wclk);
    #0.02;
    start_epoch(1'b0);
    wrst = 1'b1;
    lane_reset_pending = 1'b1;
    repeat (cycles) @(posedge wclk);
    #0.02;
    wrst = 1'b0;
    in_valid = 1'b1;
    in_word = {4'd0, 28'(next_number)};
    next_number++;
  endtask

  // The reader is ready from the first core clock edge after the core reset ends.
  task automatic reset_read_side(input int cycles);
    @(posedge rclk);
    #0.02;
    start_epoch(1'b1);
    rrst = 1'b1;
    repeat (cycles) @(posedge rclk);
    read_percent = 100;
    #0.02;
    rrst = 1'b0;
    ready = 1'b1;
    read_release_time = $realtime;
  endtask

  task automatic set_clocks(input realtime write, input realtime read);
    write_period = write;
    read_period = read;
    idle_lane(4);
  endtask

  // PHASES
  initial begin
    errors = 0;
    done = 1'b0;
    for (int index = 0; index < MAX_WORDS; index++) begin
      sent_class[index] = MUST;
    end

    // Power-up with both resets together
    repeat (24) @(posedge wclk);
    fork
      begin
        @(posedge wclk);
        #0.02;
        wrst = 1'b0;
      end
      begin
        @(posedge rclk);
        #0.02;
        rrst = 1'b0;
        read_release_time = $realtime;
      end
    join
    idle_lane(REOPEN_LANE_CLOCKS + 4);

    phase = "full rate";
    full_rate();
    phase = "fill";
    fill();
    phase = "spill";
    for (int trial = 0; trial < 8; trial++) begin
      spill(trial, 1);
    end
    spill(0, 16);
    spill(2, 16);
    phase = "stall";
    for (int trial = 0; trial < 8; trial++) begin
      stall(trial);
    end
    phase = "sender rule";
    for (int trial = 0; trial < 4; trial++) begin
      read_percent = 20 + 20 * trial;
      traffic(400, 90, 30, 5);
      drain();
      send_photon();
      drain();
    end
    phase = "clock ratios";
    clock_ratios();
    phase = "resets";
    resets();
    phase = "end";
    drain();
    send_photon();
    drain();
    check_all();
    done = 1'b1;
  end

  // Every lane clock carries a word, read at full rate: nothing may be dropped.
  task automatic full_rate();
    int first;
    first = next_number;
    read_percent = 100;
    for (int index = 0; index < 400; index++) begin
      if (index % 37 == 5) begin
        send(4'(between(4, 15)));
      end else if (index % 41 == 7 && control_outstanding < 2) begin
        send_control();
      end else begin
        send_photon();
      end
    end
    drain();
    for (int number = first; number < next_number; number++) begin
      if (!delivered[number] || drops_with[number] != 0 || drops_after[number] != 0) begin
        fail($sformatf("word %0d dropped at full rate", number));
        break;
      end
    end
  endtask

  // With the reader stopped the writer sees the exact fill, so each rule gives an exact count. The last
  // word carries more drops than one read shows, and a word follows right behind it.
  task automatic fill();
    int photons;
    int controls;
    int held;
    int lost;
    int last;
    read_percent = 0;
    idle_lane(POINTER_LAG + 8);
    photons = next_number;
    repeat (ENTRIES) send_photon();
    controls = next_number;
    repeat (4) send_control();
    held = next_number;
    send_control();
    repeat (3) send_photon();
    lost = next_number;
    sent_class[lost] = SPILL;
    send_control();
    repeat (40) send_photon();
    idle_lane(8);
    drain();
    last = next_number;
    send_photon();
    send_photon();
    drain();
    for (int number = photons; number < controls; number++) begin
      if (delivered[number] != (number < photons + PHOTON_LIMIT)) begin
        fail($sformatf("photon %0d of a burst into an empty FIFO: kept %0d, where the first %0d are kept", number - photons, delivered[number], PHOTON_LIMIT));
      end
    end
    for (int number = controls; number <= held; number++) begin
      if (!delivered[number]) begin
        fail($sformatf("control word %0d into a FIFO of %0d photons was lost", number - controls + 1, PHOTON_LIMIT));
      end
    end
    for (int number = held + 1; number < last; number++) begin
      if (delivered[number]) begin
        fail($sformatf("word %0d behind a held control word was kept", number));
      end
    end
    if (!delivered[last] || !read_lost_flag[last]) begin
      fail("the word after a lost control word does not carry the loss");
    end
    if (drops_with[controls] + drops_after[controls] != ENTRIES - PHOTON_LIMIT) begin
      fail($sformatf("the first control word carries %0d drops, not %0d", drops_with[controls] + drops_after[controls], ENTRIES - PHOTON_LIMIT));
    end
    if (drops_with[last] + drops_after[last] != 43) begin
      fail($sformatf("the last word carries %0d drops, not 43", drops_with[last] + drops_after[last]));
    end
    control_outstanding = 0;
  endtask

  // A full FIFO with a held control word, and the reader starting again. One control word follows at a
  // given lane clock, or one on every lane clock: each is kept or lost, and a loss shows on the next word
  // read.
  task automatic spill(input int delay, input int count);
    int first;
    read_percent = 0;
    idle_lane(POINTER_LAG + 8);
    repeat (PHOTON_LIMIT) send_photon();
    repeat (5) send_control();
    idle_lane(2);
    fork
      begin
        repeat (between(1, 3)) @(posedge rclk);
        read_percent = 100;
      end
      idle_lane(delay);
    join
    first = next_number;
    repeat (count) send_control();
    for (int number = first; number < next_number; number++) begin
      sent_class[number] = SPILL;
    end
    repeat (4) send_photon();
    drain();
    send_photon();
    drain();
    control_outstanding = 0;
  endtask

  // The reader stops in the middle of a full-rate stream: the next DEPTH photons must all be kept.
  task automatic stall(input int trial);
    realtime stop;
    int lane_clocks;
    read_percent = 100;
    repeat (20 + trial) send_photon();
    fork
      begin
        repeat (between(0, 5)) @(posedge rclk);
        read_percent = 0;
        stop = $realtime;
      end
      begin
        repeat (3 * DEPTH + 20) send_photon();
      end
    join
    idle_lane(4);
    drain();
    send_photon();
    drain();
    lane_clocks = 0;
    for (int number = 0; number < next_number && lane_clocks < DEPTH; number++) begin
      if (sent_time[number] > stop) begin
        lane_clocks++;
        if (!delivered[number]) begin
          fail($sformatf("trial %0d: photon %0d lane clocks after the reader stopped was dropped", trial, lane_clocks));
        end
      end
    end
  endtask

  // Random traffic and reading over several clock ratios.
  task automatic clock_ratios();
    realtime write_periods [6] = '{2.352, 2.352, 2.352, 2.352, 1.3, 4.1};
    realtime read_periods [6] = '{0.941, 2.0, 4.7, 7.3, 0.941, 0.6};
    int read_percents [6] = '{70, 100, 90, 100, 60, 30};
    for (int index = 0; index < 6; index++) begin
      set_clocks(write_periods[index], read_periods[index]);
      read_percent = read_percents[index];
      traffic(300, 85);
      drain();
      send_photon();
      drain();
    end
    set_clocks(2.352, 0.941);
  endtask

  // Each side's reset alone, in the middle of traffic, with a word offered on the first lane clocks after a
  // lane reset ends and the reader ready in the first core cycle after a core reset ends.
  task automatic resets();
    for (int round = 0; round < 12; round++) begin
      if (round == 6) begin
        set_clocks(2.352, 1.7);
      end
      read_percent = 90;
      traffic(between(20, 60), 70);
      if (round % 2 == 0) begin
        fork
          reset_write_side(between(16, 40));
          traffic(8, 70);
        join
        repeat (6) send_photon();
      end else begin
        fork
          reset_read_side(between(16, 40));
          traffic(60, 70);
        join
      end
      traffic(REOPEN_LANE_CLOCKS + 40, 70);
    end
    set_clocks(2.352, 0.941);
  endtask

  // CHECKS AFTER THE RUN
  task automatic check_all();
    int      first;
    int      missing;
    int      certain;
    int      certain_before_previous;
    bit      lost_ahead;
    int      photons_dropped;
    int      controls_lost;
    int      reported;
    int      upper;
    int      lower;
    int      last_maybe_held;
    realtime lag;

    photons_dropped = 0;
    controls_lost = 0;
    if (drops_unattributed != 0) begin
      fail($sformatf("%0d drops reported before any word was read", drops_unattributed));
    end

    // Words in flight at a reset may be lost. Those are the words behind the last one read from their
    // epoch, since a word missing ahead of a word read was never written.
    for (int number = words_sent - 1; number >= 0; number--) begin
      if (delivered[number]) begin
        int word_epoch;
        word_epoch = sent_epoch[number];
        while (number >= 0 && sent_epoch[number] == word_epoch) begin
          number--;
        end
        number++;
      end else if (sent_class[number] == MUST && epoch_reset_seen[sent_epoch[number]]) begin
        sent_class[number] = MAYBE;
      end
    end

    // Classes and control loss
    for (int number = 0; number < words_sent; number++) begin
      if (sent_class[number] == NEVER && delivered[number]) begin
        fail($sformatf("word %0d, sent into a side in reset, was read", number));
      end
      if (sent_class[number] == MUST && sent_control[number] && !delivered[number]) begin
        fail($sformatf("control word %0d was lost", number));
      end
    end

    // Drops and control loss are reported with the next word written. By the time a word is read, every
    // photon lost before the word ahead of it has been counted, and none after it.
    first = 0;
    while (first < words_sent) begin
      int last;
      last = first;
      while (last + 1 < words_sent && sent_epoch[last + 1] == sent_epoch[first]) begin
        last++;
      end
      missing = 0;
      certain = 0;
      certain_before_previous = 0;
      reported = 0;
      lost_ahead = 1'b0;
      for (int number = first; number <= last; number++) begin
        if (delivered[number] && read_lost_flag[number] != lost_ahead) begin
          fail($sformatf("word %0d has control loss %0d, where a control word was %0slost ahead of it", number, read_lost_flag[number], lost_ahead ? "" : "not "));
        end
        if (delivered[number]) begin
          lost_ahead = 1'b0;
        end else if (sent_class[number] == SPILL) begin
          lost_ahead = 1'b1;
          controls_lost++;
        end
        if (delivered[number]) begin
          reported += drops_with[number];
          if (reported < certain_before_previous || reported > missing) begin
            fail($sformatf("%0d drops reported by word %0d, where %0d to %0d were lost ahead of it", reported, number, certain_before_previous, missing));
            break;
          end
          reported += drops_after[number];
          certain_before_previous = certain;
        end else if (!sent_control[number] && sent_class[number] inside {MUST, MAYBE}) begin
          missing++;
          certain++;
        end else if (!sent_control[number] && sent_class[number] == OPENING) begin
          missing++;
        end
      end
      first = last + 1;
    end

    // Photon rules: a photon is dropped only while the writer can see PHOTON_LIMIT entries in use or a
    // control word held, and always when PHOTON_LIMIT entries are certainly in use. A read reaches the
    // writer within POINTER_LAG lane clocks. A control word may be held when the writer can see every
    // entry in use, and also when it arrives behind a held word, which it must follow.
    last_maybe_held = -1;
    for (int number = 0; number < words_sent; number++) begin
      bit may_drop;
      bit must_drop;
      bit held_ahead;
      int word_epoch;
      word_epoch = sent_epoch[number];
      if (sent_class[number] == NEVER || sent_class[number] == SPILL && !delivered[number]) begin
        continue;
      end
      lag = POINTER_LAG * sent_period[number] + 0.1;
      upper = 0;
      lower = 0;
      for (int other = number - 1; other >= 0 && sent_epoch[other] == word_epoch; other--) begin
        if (!delivered[other]) begin
          continue;
        end
        if (read_time[other] < sent_time[number] - lag) begin
          break;
        end
        upper++;
        if (read_time[other] > sent_time[number] && !maybe_held[other]) begin
          lower++;
        end
      end
      held_ahead = last_maybe_held >= 0 && sent_epoch[last_maybe_held] == word_epoch && read_time[last_maybe_held] > sent_time[number];
      if (sent_control[number]) begin
        maybe_held[number] = upper >= ENTRIES || held_ahead;
        if (maybe_held[number] && delivered[number]) begin
          last_maybe_held = number;
        end
        continue;
      end
      if (sent_class[number] != MUST) begin
        continue;
      end
      may_drop = upper >= PHOTON_LIMIT || held_ahead;
      must_drop = lower >= PHOTON_LIMIT;
      if (!delivered[number]) begin
        photons_dropped++;
      end
      if (!delivered[number] && !may_drop) begin
        fail($sformatf("photon %0d dropped with at most %0d entries in use as the writer sees them", number, upper));
      end
      if (delivered[number] && must_drop) begin
        fail($sformatf("photon %0d kept with %0d entries in use", number, lower));
      end
    end

    if (errors == 0) begin
      $display("lane_fifo depth %0d: PASS, %0d words, %0d photons dropped, %0d control words lost, %0d resets", DEPTH, words_sent, photons_dropped, controls_lost, epoch);
    end else begin
      $display("lane_fifo depth %0d: FAIL, %0d errors", DEPTH, errors);
    end
  endtask

endmodule
