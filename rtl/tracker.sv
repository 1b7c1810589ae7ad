// Window tracker: centroids, filtered positions and window moves of all 64 spots.
module tracker (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              start,
  output logic              done,
  input  logic              tracker_enable,
  input  logic              min_count,
  input  logic              test_mode,
  input  logic [1:0]        filter_shift,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [64*17-1:0]  windows,  // window enables do not take part
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]        window_write,
  output logic [4*6-1:0]    window_spot,
  output logic [4*16-1:0]   window_centre,

  input  logic              config_window_write,
  input  logic [5:0]        config_window_spot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]       config_window_centre,  // the new centre is read from the window table
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [3:0]        count_read,
  output logic [4*7-1:0]    count_address,
  input  logic [4*64-1:0]   count_data,

  output logic [64*15-1:0]  position_x,
  output logic [64*15-1:0]  position_y,
  output logic [63:0]       position_reset   // WINDOW[s] written since spot s's last update
);

  // RUN SEQUENCE
  // One slot (spot, word) a cycle: spots 0 to 15 are read, the sums follow two
  // slots later, the dividers load at word 2 of the next spot and the update
  // runs in words 2 to 6 two spots later, so a run ends at slot (17, 6).
  logic       busy;
  logic [4:0] slot_spot;
  logic [2:0] slot_word;
  logic       last_slot;
  logic       run_enable;        // TRACKER_ENABLE at the start
  logic [1:0] run_filter_shift;  // FILTER_SHIFT at the start
  logic       run_min_count;     // MIN_COUNT at the start
  logic       run_min_count_used;

  logic       next_busy;
  logic [4:0] next_spot;
  logic [2:0] next_word;

  assign last_slot = (slot_spot == 5'd17) & (slot_word == 3'd6);
  assign next_busy = start | (busy & ~last_slot);

  always_comb begin
    if (start) begin
      next_spot = 5'd0;
      next_word = 3'd0;
    end
    else if (!busy) begin
      next_spot = slot_spot;
      next_word = slot_word;
    end
    else if (slot_word == 3'd6) begin
      next_spot = slot_spot + 5'd1;
      next_word = 3'd0;
    end
    else begin
      next_spot = slot_spot;
      next_word = slot_word + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      busy <= 1'b0;
    else
      busy <= next_busy;
  end

  always_ff @(posedge clk) begin
    slot_spot <= next_spot;
    slot_word <= next_word;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      run_enable       <= tracker_enable;
      run_filter_shift <= filter_shift;
    end
  end

  // The run copy of MIN_COUNT is a plain flop without a reset on no scan chain, so it reads 0 in
  // test mode and carries no unknown into the engines in capture.
  always_ff @(posedge clk) begin
    if (start) begin
      run_min_count <= min_count;
    end
  end

  assign run_min_count_used = run_min_count & ~test_mode;

  // The last update is written at the edge that ends the run.
  always_ff @(posedge clk) begin
    if (rst)
      done <= 1'b0;
    else
      done <= busy & last_slot;
  end

  // COUNT READS
  logic reading;

  assign reading       = busy & ~slot_spot[4];
  assign count_read    = {4{reading}};
  assign count_address = {4{slot_spot[3:0], slot_word}};

  // SUM WEIGHTS
  // Field weights of the word read two slots earlier: {negative, double, single}.
  localparam logic [2:0] MINUS_TWO = 3'b110;
  localparam logic [2:0] MINUS_ONE = 3'b101;
  localparam logic [2:0] ZERO      = 3'b000;
  localparam logic [2:0] PLUS_ONE  = 3'b001;
  localparam logic [2:0] PLUS_TWO  = 3'b010;

  logic        first_word;
  logic [11:0] weight_x;
  logic [11:0] weight_y;
  logic [11:0] next_weight_x;
  logic [11:0] next_weight_y;

  // SPAD i = 4 word + field, dx = i mod 5 - 2, dy = i div 5 - 2; fields 25 to 27 are unused.
  always_comb begin
    case (next_word)
      3'd2: begin
        next_weight_x = {PLUS_ONE, ZERO, MINUS_ONE, MINUS_TWO};
        next_weight_y = {MINUS_TWO, MINUS_TWO, MINUS_TWO, MINUS_TWO};
      end
      3'd3: begin
        next_weight_x = {ZERO, MINUS_ONE, MINUS_TWO, PLUS_TWO};
        next_weight_y = {MINUS_ONE, MINUS_ONE, MINUS_ONE, MINUS_TWO};
      end
      3'd4: begin
        next_weight_x = {MINUS_ONE, MINUS_TWO, PLUS_TWO, PLUS_ONE};
        next_weight_y = {ZERO, ZERO, MINUS_ONE, MINUS_ONE};
      end
      3'd5: begin
        next_weight_x = {MINUS_TWO, PLUS_TWO, PLUS_ONE, ZERO};
        next_weight_y = {PLUS_ONE, ZERO, ZERO, ZERO};
      end
      3'd6: begin
        next_weight_x = {PLUS_TWO, PLUS_ONE, ZERO, MINUS_ONE};
        next_weight_y = {PLUS_ONE, PLUS_ONE, PLUS_ONE, PLUS_ONE};
      end
      3'd0: begin
        next_weight_x = {PLUS_ONE, ZERO, MINUS_ONE, MINUS_TWO};
        next_weight_y = {PLUS_TWO, PLUS_TWO, PLUS_TWO, PLUS_TWO};
      end
      default: begin
        next_weight_x = {ZERO, ZERO, ZERO, PLUS_TWO};
        next_weight_y = {ZERO, ZERO, ZERO, PLUS_TWO};
      end
    endcase
  end

  // Registered so that the decode and its fan-out to four engines stay off the adders.
  always_ff @(posedge clk) begin
    first_word <= next_word == 3'd2;
    weight_x   <= next_weight_x;
    weight_y   <= next_weight_y;
  end

  // UPDATE STAGES
  logic       divider_load;
  logic [4:0] post_stage;
  logic [3:0] post_spot;

  // The dividers take a spot's sums at the edge where its successor's first word restarts them.
  assign divider_load = first_word;

  always_ff @(posedge clk) begin
    for (int stage = 0; stage < 5; stage++)
      post_stage[stage] <= next_busy & (next_spot >= 5'd2) & (next_word == 3'(stage + 2));
    post_spot <= next_spot[3:0] - 4'd2;
  end

  // ENGINES
  genvar pair;
  genvar local_spot;
  generate
    for (pair = 0; pair < 4; pair++) begin : g_engine
      logic [16*16-1:0] centres;
      logic [16*30-1:0] positions;
      logic [15:0]      resets;

      for (local_spot = 0; local_spot < 16; local_spot++) begin : g_spot
        localparam int BAND = local_spot % 8;
        localparam int BANK = 2 * pair + local_spot / 8;
        localparam int SPOT = 8 * BAND + (BANK - BAND + 8) % 8;

        assign centres[16*local_spot +: 16] = windows[17*SPOT +: 16];
        assign position_x[15*SPOT +: 15]    = positions[30*local_spot +: 15];
        assign position_y[15*SPOT +: 15]    = positions[30*local_spot + 15 +: 15];
        assign position_reset[SPOT]         = resets[local_spot];
      end

      tracker_engine #(
        .PAIR (pair)
      ) u_engine (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .run            (busy),
        .count_data     (count_data[64*pair +: 64]),
        .first_word     (first_word),
        .weight_x       (weight_x),
        .weight_y       (weight_y),
        .divider_load   (divider_load),
        .post_stage     (post_stage),
        .post_spot      (post_spot),
        .tracker_enable (run_enable),
        .min_count      (run_min_count_used),
        .filter_shift   (run_filter_shift),
        .centres        (centres),
        .config_write   (config_window_write),
        .config_spot    (config_window_spot),
        .window_write   (window_write[pair]),
        .window_spot    (window_spot[6*pair +: 6]),
        .window_centre  (window_centre[16*pair +: 16]),
        .positions      (positions),
        .position_reset (resets)
      );
    end
  endgenerate

  // CHECKS
  // Registers start unknown, so the checks wait for a reset to have acted.
  logic checks_armed;            // assertions only

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  start_when_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !start || !busy);

endmodule
