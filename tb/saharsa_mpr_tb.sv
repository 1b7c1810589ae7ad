`timescale 1ns / 1ps

module saharsa_mpr_tb;

  localparam int FRAME_WORDS = 1092;
  localparam int RECORDS = 32768;

  // STIMULUS RECORDS
  localparam logic [7:0] OP_WORD = 8'h01;
  localparam logic [7:0] OP_BURST = 8'h02;
  localparam logic [7:0] OP_IDLE = 8'h03;
  localparam logic [7:0] OP_LANE_RESET = 8'h04;
  localparam logic [7:0] OP_SEGMENT = 8'h10;
  localparam logic [7:0] OP_AT = 8'h11;
  localparam logic [7:0] OP_WAIT_LANES = 8'h12;
  localparam logic [7:0] OP_WAIT_FRAMES = 8'h13;
  localparam logic [7:0] OP_WAIT_WORDS = 8'h14;
  localparam logic [7:0] OP_WAIT_NS = 8'h15;
  localparam logic [7:0] OP_RESET = 8'h16;
  localparam logic [7:0] OP_READY = 8'h17;
  localparam logic [7:0] OP_MEASURE = 8'h18;
  localparam logic [7:0] OP_CLOCK = 8'h19;
  localparam logic [7:0] OP_TIMEOUT = 8'h1A;
  localparam logic [7:0] OP_STEP = 8'h1B;
  localparam logic [7:0] OP_FIFO_DEPTH = 8'h1C;
  localparam logic [7:0] OP_MODE = 8'h1D;
  localparam logic [7:0] OP_END = 8'hFF;

  // EXPECTATION RECORDS
  localparam logic [7:0] EX_FRAME = 8'h20;
  localparam logic [7:0] EX_VALUE = 8'h21;
  localparam logic [7:0] EX_ZEROS = 8'h22;
  localparam logic [7:0] EX_MASK = 8'h23;
  localparam logic [7:0] EX_CHECK = 8'h24;
  localparam logic [7:0] EX_TERM = 8'h25;
  localparam logic [7:0] EX_FRAME_DONE = 8'h2F;
  localparam logic [7:0] EX_END = 8'hFF;

  // PORTS
  logic core_clk = 1'b0;
  logic dsp_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic dsp_rst_n = 1'b0;
  logic [7:0] lane_clk = '0;
  logic [7:0] lane_rst_n = '0;
  logic [7:0] lane_valid = '0;
  logic [15:0] lane_data [8];
  logic [63:0] hist_data;
  logic hist_valid;
  logic hist_ready = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_out;

  saharsa_mpr dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lane_clk0(lane_clk[0]),
    .lane_clk1(lane_clk[1]),
    .lane_clk2(lane_clk[2]),
    .lane_clk3(lane_clk[3]),
    .lane_clk4(lane_clk[4]),
    .lane_clk5(lane_clk[5]),
    .lane_clk6(lane_clk[6]),
    .lane_clk7(lane_clk[7]),
    .lane_rst_n0(lane_rst_n[0]),
    .lane_rst_n1(lane_rst_n[1]),
    .lane_rst_n2(lane_rst_n[2]),
    .lane_rst_n3(lane_rst_n[3]),
    .lane_rst_n4(lane_rst_n[4]),
    .lane_rst_n5(lane_rst_n[5]),
    .lane_rst_n6(lane_rst_n[6]),
    .lane_rst_n7(lane_rst_n[7]),
    .lane_valid0(lane_valid[0]),
    .lane_valid1(lane_valid[1]),
    .lane_valid2(lane_valid[2]),
    .lane_valid3(lane_valid[3]),
    .lane_valid4(lane_valid[4]),
    .lane_valid5(lane_valid[5]),
    .lane_valid6(lane_valid[6]),
    .lane_valid7(lane_valid[7]),
    .lane_data0(lane_data[0]),
    .lane_data1(lane_data[1]),
    .lane_data2(lane_data[2]),
    .lane_data3(lane_data[3]),
    .lane_data4(lane_data[4]),
    .lane_data5(lane_data[5]),
    .lane_data6(lane_data[6]),
    .lane_data7(lane_data[7]),
    .dsp_clk(dsp_clk),
    .dsp_rst_n(dsp_rst_n),
    .hist_data(hist_data),
    .hist_valid(hist_valid),
    .hist_ready(hist_ready),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // LANE FIFO DEPTH
  // The regular runs take the design as built. +define+LANE_FIFO_DEPTH=N builds it at another depth, which
  // the runs that follow the depth check against their stimulus.
`ifdef LANE_FIFO_DEPTH
  localparam int FIFO_DEPTH = `LANE_FIFO_DEPTH;
  defparam dut.LANE_FIFO_DEPTH = FIFO_DEPTH;
`else
  localparam int FIFO_DEPTH = 4;
`endif

  // RUN SETTINGS
  string test_name;
  int seed;
  real core_period_ns;
  logic [95:0] stimulus [RECORDS];
  logic [95:0] expected [RECORDS];
  int errors = 0;
  int step_number = 0;
  real watchdog_ns = 0.0;
  bit clocks_ready = 1'b0;
  bit finished = 1'b0;

  int lane_period_ps [8];
  int lane_phase_ps [8];

  // CLOCK MODES
  // In capture test_mode is 1, scan_en stays 0, and every domain runs on scan_clk while the functional clocks stay low.
  localparam int FUNCTIONAL = 0;
  localparam int HELD = 1;
  localparam int CAPTURE = 2;
  localparam real SCAN_PERIOD_NS = 10.0;

  int clock_mode = FUNCTIONAL;
  bit core_parked = 1'b0;
  bit dsp_parked = 1'b0;
  bit [7:0] lane_parked = '0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 40)
      $display("ERROR %0t step %0d: %s", $time, step_number, text);
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
      $fatal(1, "BENCH FAIL");
      $finish;
    end
    wait (1'b0);
  endtask

  // CLOCKS
  initial begin
    int period_ps;
    int high_ps;

    wait (clocks_ready);
    period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      if (clock_mode != FUNCTIONAL) begin
        core_parked = 1'b1;
        wait (clock_mode == FUNCTIONAL);
        core_parked = 1'b0;
      end
      core_clk = 1'b1;
      #(high_ps / 1000.0);
      core_clk = 1'b0;
      #((period_ps - high_ps) / 1000.0);
    end
  end

  initial begin
    wait (clocks_ready);
    #0.3;
    forever begin
      if (clock_mode != FUNCTIONAL) begin
        dsp_parked = 1'b1;
        wait (clock_mode == FUNCTIONAL);
        dsp_parked = 1'b0;
        #0.3;
      end
      dsp_clk = 1'b1;
      #0.625;
      dsp_clk = 1'b0;
      #0.625;
    end
  end

  // SCAN CLOCK
  initial begin
    forever begin
      wait (clock_mode == CAPTURE);
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2);
      scan_clk = 1'b0;
      #(SCAN_PERIOD_NS / 2);
    end
  end

  // LANE DRIVERS
  // Each lane item takes whole lane clocks; a slot is set up a quarter period before its rising edge.
  logic [95:0] lane_queue [8][$];
  bit [7:0] lane_busy = '0;
  bit measuring = 1'b0;
  longint measured_words = 0;
  longint measured_cycles = 0;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int floor_row(input logic [31:0] value);
    int pick;
    pick = int'(value % 876);
    if (pick < 100) return 0;
    if (pick < 200) return 1;
    if (pick < 300) return 2;
    if (pick < 400) return 3;
    if (pick < 500) return 4;
    if (pick < 600) return 5;
    if (pick < 738) return 6;
    return 7;
  endfunction

  for (genvar lane = 0; lane < 8; lane++) begin : lane_driver
    logic [95:0] item;
    bit active = 1'b0;
    int left = 0;
    int gap = 0;
    logic [31:0] state;
    logic [31:0] word;
    logic [15:0] high_half;
    bit release_pending = 1'b0;

    // Returns 1 and the word when the slot carries one.
    function automatic bit next_slot(output logic [31:0] value);
      logic [31:0] first;
      logic [31:0] second;
      int row;
      int x;
      int y;

      value = '0;
      if (release_pending) begin
        lane_rst_n[lane] = 1'b1;
        release_pending = 1'b0;
      end
      forever begin
        if (!active) begin
          if (lane_queue[lane].size() == 0) begin
            lane_busy[lane] = 1'b0;
            return 1'b0;
          end
          item = lane_queue[lane].pop_front();
          active = 1'b1;
          lane_busy[lane] = 1'b1;
          case (item[95:88])
            OP_WORD: gap = int'(item[79:64]);
            OP_BURST: begin
              left = int'(item[31:0]);
              state = (item[63:32] == 0) ? 32'd1 : item[63:32];
            end
            OP_IDLE: left = int'(item[31:0]);
            OP_LANE_RESET: begin
              left = int'(item[31:0]);
              lane_rst_n[lane] = 1'b0;
            end
            default: ;
          endcase
        end
        case (item[95:88])
          OP_WORD: begin
            if (gap > 0) begin
              gap--;
              return 1'b0;
            end
            active = 1'b0;
            value = item[31:0];
            return 1'b1;
          end
          OP_IDLE: begin
            if (left <= 0) begin
              active = 1'b0;
              continue;
            end
            left--;
            if (left == 0)
              active = 1'b0;
            return 1'b0;
          end
          OP_BURST: begin
            if (left <= 0) begin
              active = 1'b0;
              continue;
            end
            left--;
            if (left == 0)
              active = 1'b0;
            if (item[79:64] == 16'd2) begin
              value = item[63:32];
              return 1'b1;
            end
            state = xorshift(state);
            first = state;
            state = xorshift(state);
            second = state;
            row = (item[79:64] == 16'd0) ? int'(first % 8) : floor_row(first);
            x = 32 * lane + 16 + int'(second % 5) - 2;
            y = 32 * row + 16 + int'((second >> 3) % 5) - 2;
            value = {4'h0, 8'(y), 8'(x), second[31:20]};
            return 1'b1;
          end
          OP_LANE_RESET: begin
            left--;
            if (left <= 0) begin
              active = 1'b0;
              release_pending = 1'b1;
            end
            value = item[63:32];
            return item[79:64] != 0;
          end
          default: begin
            active = 1'b0;
            continue;
          end
        endcase
      end
    endfunction

    initial begin
      int period_ps;
      int high_ps;
      int low_ps;
      bit valid;

      lane_data[lane] = '0;
      wait (clocks_ready);
      period_ps = lane_period_ps[lane];
      high_ps = period_ps / 2;
      low_ps = period_ps - high_ps;
      #(lane_phase_ps[lane] / 1000.0);
      forever begin
        // In capture scan_clk clocks the lane. An idle lane waits for words and then keeps step with
        // scan_clk, with each half-word set up a quarter period ahead of its edge.
        if (clock_mode != FUNCTIONAL) begin
          lane_parked[lane] = 1'b1;
          wait (clock_mode == FUNCTIONAL || lane_busy[lane]);
          if (clock_mode == FUNCTIONAL) begin
            lane_parked[lane] = 1'b0;
            #(lane_phase_ps[lane] / 1000.0);
            continue;
          end
          @(negedge scan_clk);
          #(SCAN_PERIOD_NS / 4);
          valid = next_slot(word);
          lane_valid[lane] = valid;
          lane_data[lane] = valid ? word[15:0] : 16'h0000;
          if (valid) begin
            @(posedge scan_clk);
            #(SCAN_PERIOD_NS / 4);
            lane_data[lane] = word[31:16];
          end
          continue;
        end

        lane_clk[lane] = 1'b1;
        if (measuring && lane_valid[lane])
          measured_words++;
        #((high_ps / 2) / 1000.0);
        lane_data[lane] = high_half;
        #((high_ps - high_ps / 2) / 1000.0);
        lane_clk[lane] = 1'b0;
        #((low_ps / 2) / 1000.0);
        valid = next_slot(word);
        lane_valid[lane] = valid;
        lane_data[lane] = valid ? word[15:0] : 16'h0000;
        high_half = valid ? word[31:16] : 16'h0000;
        #((low_ps - low_ps / 2) / 1000.0);
      end
    end
  end

  always @(posedge core_clk)
    if (measuring)
      measured_cycles++;

  // FRAME RECEIVER
  logic [63:0] frame [FRAME_WORDS];
  int frame_fill = 0;
  bit in_frame = 1'b0;
  bit hunting = 1'b0;
  int frames_done = 0;
  int expected_at = 0;
  int abort_at = -1;
  int ready_mode = 0;
  int ready_percent = 100;
  int dsp_reset_edges = 0;
  bit stalled = 1'b0;
  logic [63:0] stalled_data;

  function automatic string place(input int index);
    if (index == 0)
      return "header";
    if (index <= 1024)
      return $sformatf("bank %0d address %0d", (index - 1) / 128, (index - 1) % 128);
    if (index <= 1088)
      return $sformatf("position of spot %0d", index - 1025);
    return $sformatf("trailer %0d", index - 1089);
  endfunction

  task automatic check_frame(input int received, input bit lost);
    logic [63:0] want [FRAME_WORDS];
    logic [63:0] mask [FRAME_WORDS];
    logic [95:0] entry;
    int kind;
    int number;
    int index = 0;
    int shown = 0;
    int first_wrong;
    longint total;
    longint low;
    longint high;
    int terms;
    string values;

    entry = expected[expected_at];
    if (entry[95:88] != EX_FRAME) begin
      fail($sformatf("frame %0d arrived but no further frame is expected", frames_done));
      return;
    end
    kind = int'(entry[75:64]);
    number = int'(entry[15:0]);
    expected_at++;
    for (int i = 0; i < FRAME_WORDS; i++) begin
      want[i] = '0;
      mask[i] = '1;
    end

    // expected words and masks
    forever begin
      entry = expected[expected_at];
      if (entry[95:88] != EX_VALUE && entry[95:88] != EX_ZEROS && entry[95:88] != EX_MASK)
        break;
      expected_at++;
      case (entry[95:88])
        EX_VALUE: begin
          want[index] = entry[63:0];
          index++;
        end
        EX_ZEROS: index += int'(entry[31:0]);
        EX_MASK: mask[entry[87:76]] = entry[63:0];
        default: ;
      endcase
    end

    if (lost && kind != 1)
      fail($sformatf("frame %0d cut short by the dsp reset after %0d words, but it should arrive whole", number, received));
    if (!lost && kind == 1)
      fail($sformatf("frame %0d should have been cut by the dsp reset", number));

    // word by word
    first_wrong = FRAME_WORDS;
    for (int i = 0; i < received; i++) begin
      if (((frame[i] ^ want[i]) & mask[i]) == 0)
        continue;
      if (kind == 2 && i >= 1 && i <= 1088) begin
        if (first_wrong == FRAME_WORDS)
          first_wrong = i;
        if (i > abort_at && frame[i] == 64'd0)
          continue;
      end
      if (shown < 12)
        fail($sformatf("frame %0d word %0d (%s): expected %016h seen %016h", number, i, place(i), want[i] & mask[i], frame[i]));
      else
        errors++;
      shown++;
    end
    if (kind == 2) begin
      if (abort_at < 0)
        fail($sformatf("frame %0d should end in an abort trailer, but no core reset met it", number));
      for (int i = first_wrong; i <= 1088 && i < received; i++)
        if (frame[i] != 64'd0) begin
          fail($sformatf("aborted frame %0d word %0d (%s) after padding began at %0d: %016h", number, i, place(i), first_wrong, frame[i]));
          break;
        end
      abort_at = -1;
    end

    // fields checked by range and sum
    forever begin
      entry = expected[expected_at];
      if (entry[95:88] != EX_CHECK)
        break;
      expected_at++;
      terms = int'(entry[75:64]);
      low = longint'(entry[63:32]);
      high = longint'(entry[31:0]);
      total = 0;
      values = "";
      for (int t = 0; t < terms; t++) begin
        int word_index;
        int lsb;
        int width;
        longint field;
        entry = expected[expected_at];
        expected_at++;
        word_index = int'(entry[87:76]);
        lsb = int'(entry[75:70]);
        width = int'(entry[69:64]);
        field = longint'((frame[word_index] >> lsb) & ((64'd1 << width) - 1));
        total += field;
        values = {values, $sformatf(" %0d (%s bits %0d up)", field, place(word_index), lsb)};
      end
      if (!lost && (total < low || total > high))
        fail($sformatf("frame %0d: fields sum to %0d, expected %0d to %0d:%s", number, total, low, high, values));
    end

    entry = expected[expected_at];
    if (entry[95:88] != EX_FRAME_DONE)
      fail($sformatf("expectation file out of step at record %0d", expected_at));
    expected_at++;
    $display("frame %0d %s at %0t", number, lost ? "cut by dsp reset" : (kind == 2 ? "aborted" : "checked"), $time);
  endtask

  bit dsp_released = 1'b0;

  always @(posedge dsp_clk or posedge scan_clk) begin
    if (!dsp_rst_n) begin
      dsp_reset_edges++;
      if (dsp_released && dsp_reset_edges >= 3 && hist_valid !== 1'b0)
        fail("hist_valid not low during dsp reset");
      if (in_frame) begin
        check_frame(frame_fill, 1'b1);
        frames_done++;
        in_frame = 1'b0;
      end
      hunting = 1'b1;
      stalled = 1'b0;
    end else begin
      dsp_reset_edges = 0;
      dsp_released = 1'b1;
      if ($isunknown(hist_valid) || (hist_valid === 1'b1 && $isunknown(hist_data)))
        fail($sformatf("hist_valid or hist_data unknown out of reset: %b %h", hist_valid, hist_data));
      if (stalled && (hist_valid !== 1'b1 || hist_data !== stalled_data))
        fail($sformatf("hist_valid or hist_data changed before the transfer (word %0d)", frame_fill));
      if (hunting && hist_valid === 1'b1 && hist_data[63:56] != 8'hF0)
        fail($sformatf("first word after dsp reset is not a header: %016h", hist_data));
      stalled = hist_valid === 1'b1 && !hist_ready;
      stalled_data = hist_data;
      if (hist_valid === 1'b1 && hist_ready) begin
        hunting = 1'b0;
        if (!in_frame) begin
          if (hist_data[63:56] != 8'hF0)
            fail($sformatf("word %016h outside a frame", hist_data));
          in_frame = 1'b1;
          frame_fill = 0;
        end
        frame[frame_fill] = hist_data;
        frame_fill++;
        if (frame_fill == FRAME_WORDS) begin
          if (frame[1089][63:56] != 8'hF1 || frame[1090][63:56] != 8'hF2 || frame[1091][63:56] != 8'hF3)
            fail("trailer type codes missing at words 1089 to 1091");
          check_frame(FRAME_WORDS, 1'b0);
          frames_done++;
          in_frame = 1'b0;
        end
      end
    end
  end

  logic [31:0] ready_state = 32'h1234_5678;
  int ready_phase = 0;

  always @(negedge dsp_clk or negedge scan_clk)
    case (ready_mode)
      0: hist_ready <= 1'b1;
      1: hist_ready <= 1'b0;
      3: begin
        hist_ready <= ready_phase < (ready_percent & 16'hFFFF);
        ready_phase++;
        if (ready_phase >= (ready_percent & 16'hFFFF) + (ready_percent >> 16))
          ready_phase = 0;
      end
      default: begin
        ready_state = xorshift(ready_state);
        hist_ready <= (ready_state % 100) < ready_percent;
      end
    endcase

  // WATCHDOG
  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    if (!finished) begin
      fail($sformatf("watchdog: run %s stopped at step %0d, %0d frames received, record %0d", test_name, step_number, frames_done, expected_at));
      finish_run();
    end
  end

  // SEQUENCER
  // Every clock is stopped low before test_mode changes, so that no clock mux switches on a high input.
  task automatic set_mode(input bit capture);
    if (capture && clock_mode == FUNCTIONAL) begin
      clock_mode = HELD;
      wait (core_parked && dsp_parked && lane_parked == 8'hFF);
      #(SCAN_PERIOD_NS / 2);
      test_mode = 1'b1;
      #(SCAN_PERIOD_NS / 2);
      clock_mode = CAPTURE;
    end
    if (!capture && clock_mode == CAPTURE) begin
      @(negedge scan_clk);
      #(SCAN_PERIOD_NS / 4);
      clock_mode = HELD;
      #SCAN_PERIOD_NS;
      test_mode = 1'b0;
      #(SCAN_PERIOD_NS / 2);
      clock_mode = FUNCTIONAL;
    end
    $display("%s mode at %0t", capture ? "capture" : "functional", $time);
  endtask

  task automatic apply_reset(input int domain, input int cycles);
    case (domain)
      8: begin
        @(negedge core_clk);
        if (in_frame)
          abort_at = frame_fill;
        core_rst_n = 1'b0;
        repeat (cycles) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      9: begin
        @(negedge dsp_clk);
        dsp_rst_n = 1'b0;
        repeat (cycles) @(posedge dsp_clk);
        @(negedge dsp_clk);
        dsp_rst_n = 1'b1;
      end
      default: begin
        core_rst_n = 1'b0;
        dsp_rst_n = 1'b0;
        lane_rst_n = '0;
        #(cycles * 2.352);
        dsp_rst_n = 1'b1;
        lane_rst_n = '1;
        #10.0;
        core_rst_n = 1'b1;
      end
    endcase
  endtask

  initial begin
    logic [95:0] entry;
    int at;
    realtime segment_start;
    realtime measure_start;

    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.941;
    ready_state = xorshift(32'(seed) * 32'h9E37_79B9 + 32'd1);
    for (int i = 0; i < RECORDS; i++) begin
      stimulus[i] = '0;
      expected[i] = '0;
    end
    $readmemh({"tests/cases/", test_name, ".stim"}, stimulus);
    $readmemh({"tests/cases/", test_name, ".exp"}, expected);
    if (stimulus[0][95:88] != OP_CLOCK || expected[0][95:88] != EX_FRAME) begin
      fail($sformatf("no stimulus or expectation for run %s in tests/cases", test_name));
      finish_run();
    end
    at = 0;
    segment_start = 0.0;
    $display("run %s seed %0d core period %0.3f ns", test_name, seed, core_period_ns);

    // clocks come first in the stimulus
    for (int lane = 0; lane < 8; lane++) begin
      lane_period_ps[lane] = 2352;
      lane_phase_ps[lane] = 0;
    end
    while (stimulus[at][95:88] == OP_CLOCK) begin
      lane_period_ps[stimulus[at][82:80]] = int'(stimulus[at][31:0]);
      lane_phase_ps[stimulus[at][82:80]] = int'(stimulus[at][63:32]) + 7 * (seed % 6);
      at++;
    end
    clocks_ready = 1'b1;

    forever begin
      entry = stimulus[at];
      at++;
      case (entry[95:88])
        OP_WORD, OP_BURST, OP_IDLE, OP_LANE_RESET: begin
          lane_queue[entry[82:80]].push_back(entry);
          lane_busy[entry[82:80]] = 1'b1;
        end
        OP_SEGMENT: begin
          wait (lane_busy == 8'h00);
          segment_start = $realtime;
        end
        OP_AT: begin
          realtime target;
          target = segment_start + entry[63:0] / 1000.0;
          if (target > $realtime)
            #(target - $realtime);
        end
        OP_WAIT_LANES: wait (lane_busy == 8'h00);
        OP_WAIT_FRAMES: wait (frames_done >= int'(entry[31:0]));
        OP_WAIT_WORDS: begin
          wait (frames_done > int'(entry[63:32]) || (frames_done == int'(entry[63:32]) && in_frame && frame_fill >= int'(entry[31:0])));
          if (frames_done > int'(entry[63:32]))
            fail($sformatf("frame %0d ended before word %0d", int'(entry[63:32]), int'(entry[31:0])));
        end
        OP_WAIT_NS: #(entry[63:0] / 1000.0);
        OP_RESET: apply_reset(int'(entry[87:80]), int'(entry[31:0]));
        OP_READY: begin
          ready_mode = int'(entry[87:80]);
          ready_percent = int'(entry[31:0]);
          ready_phase = 0;
          if (ready_mode == 0)
            hist_ready = 1'b1;
        end
        OP_MEASURE: begin
          if (entry[87:80] == 0) begin
            measure_start = $realtime;
            measured_words = 0;
            measured_cycles = 0;
            measuring = 1'b1;
          end else begin
            measuring = 1'b0;
            $display("photons %0d in %0d core cycles from %0.1f ns to %0.1f ns", measured_words, measured_cycles, measure_start, $realtime);
            $display("FIGURE events_per_kcycle %0d", (measured_words * 1000) / measured_cycles);
            $display("FIGURE window_start_ns %0d", longint'(measure_start));
            $display("FIGURE window_end_ns %0d", longint'($realtime));
          end
        end
        OP_TIMEOUT: watchdog_ns = entry[63:0] / 1.0;
        OP_STEP: begin
          step_number = int'(entry[31:0]);
          $display("step %0d at %0t", step_number, $time);
        end
        OP_MODE: begin
          wait (lane_busy == 8'h00);
          set_mode(entry[80]);
        end
        OP_FIFO_DEPTH: begin
          if (int'(entry[31:0]) != FIFO_DEPTH) begin
            fail($sformatf("run %s is written for a lane FIFO depth of %0d, the design is built at %0d", test_name, int'(entry[31:0]), FIFO_DEPTH));
            finish_run();
          end
        end
        OP_END: begin
          wait (lane_busy == 8'h00);
          wait (frames_done >= int'(entry[31:0]));
          #200.0;
          if (frames_done != int'(entry[31:0]))
            fail($sformatf("%0d frames received, %0d expected", frames_done, int'(entry[31:0])));
          if (expected[expected_at][95:88] != EX_END)
            fail("frames left unchecked in the expectation file");
          $display("run %s: %0d frames at %0t", test_name, frames_done, $time);
          finish_run();
        end
        default: begin
          fail($sformatf("unknown stimulus record %024h at %0d", entry, at - 1));
          finish_run();
        end
      endcase
    end
  end

endmodule
