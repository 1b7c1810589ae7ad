// Tracker engine for the sixteen spots of one count pair.
module tracker_engine #(
  parameter int PAIR = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             run,             // clock enable of the engine

  input  logic [63:0]      count_data,
  input  logic             first_word,
  input  logic [11:0]      weight_x,        // {negative, double, single} per field
  input  logic [11:0]      weight_y,
  input  logic             divider_load,

  input  logic [4:0]       post_stage,      // one-hot update stages of the spot
  input  logic [3:0]       post_spot,
  input  logic             tracker_enable,
  input  logic             min_count,       // C >= 4 needed for an update
  input  logic [1:0]       filter_shift,
  input  logic [16*16-1:0] centres,         // {cy, cx} by local spot

  input  logic             config_write,
  input  logic [5:0]       config_spot,

  output logic             window_write,
  output logic [5:0]       window_spot,
  output logic [15:0]      window_centre,
  output logic [16*30-1:0] positions,       // {y, x} by local spot between runs
  output logic [15:0]      position_reset   // by local spot: the position is 128 times the centre
);

  // Local spot n is the band n[2:0] spot of bank 2*PAIR + n[3].
  function automatic logic [5:0] global_spot(input logic [3:0] local_spot);
    logic [2:0] bank;
    bank = {PAIR[1:0], local_spot[3]};
    return {local_spot[2:0], bank - local_spot[2:0]};
  endfunction

  logic engine_clock;

  clock_gate u_engine_gate (
    .clk     (clk),
    .enable  (run),
    .scan_en (scan_en),
    .gclk    (engine_clock)
  );

  // SUMS
  // Negative weights invert the scaled count, and their number is added back as ones.
  logic [3:0][20:0] count_term;
  logic [3:0][20:0] x_term;
  logic [3:0][20:0] y_term;
  logic [3:0][20:0] x_negative;
  logic [3:0][20:0] y_negative;

  genvar field;
  generate
    for (field = 0; field < 4; field++) begin : g_field
      logic [15:0] count;
      logic [2:0]  wx;
      logic [2:0]  wy;

      assign count = count_data[16*field +: 16];
      assign wx    = weight_x[3*field +: 3];
      assign wy    = weight_y[3*field +: 3];

      assign count_term[field] = {5'd0, count};
      assign x_term[field]     = ({4'd0, {17{wx[1]}} & {count, 1'b0}} | {4'd0, {17{wx[0]}} & {1'b0, count}}) ^ {21{wx[2]}};
      assign y_term[field]     = ({4'd0, {17{wy[1]}} & {count, 1'b0}} | {4'd0, {17{wy[0]}} & {1'b0, count}}) ^ {21{wy[2]}};
      assign x_negative[field] = {20'd0, wx[2]};
      assign y_negative[field] = {20'd0, wy[2]};
    end
  endgenerate

  logic [20:0] count_sum;  // C
  logic [20:0] x_moment;   // Sx
  logic [20:0] y_moment;   // Sy
  logic [20:0] count_base;
  logic [20:0] x_base;
  logic [20:0] y_base;

  assign count_base = first_word ? 21'd0 : count_sum;
  assign x_base     = first_word ? 21'd0 : x_moment;
  assign y_base     = first_word ? 21'd0 : y_moment;

  always_ff @(posedge engine_clock) begin
    count_sum <= count_base + count_term[0] + count_term[1] + count_term[2] + count_term[3];
    x_moment  <= x_base + x_term[0] + x_term[1] + x_term[2] + x_term[3] + x_negative[0] + x_negative[1] + x_negative[2] + x_negative[3];
    y_moment  <= y_base + y_term[0] + y_term[1] + y_term[2] + y_term[3] + y_negative[0] + y_negative[1] + y_negative[2] + y_negative[3];
  end

  // DIVIDERS
  logic [20:0] divisor;
  logic [6:0]  x_quotient;
  logic [6:0]  y_quotient;

  always_ff @(posedge engine_clock) begin
    if (divider_load)
      divisor <= count_sum;
  end

  tracker_divider u_x_divider (
    .clk      (engine_clock),
    .load     (divider_load),
    .moment   (x_moment),
    .divisor  ({divisor, 1'b0}),
    .quotient (x_quotient)
  );

  tracker_divider u_y_divider (
    .clk      (engine_clock),
    .load     (divider_load),
    .moment   (y_moment),
    .divisor  ({divisor, 1'b0}),
    .quotient (y_quotient)
  );

  // UPDATE STAGES
  // x goes through the three stages one cycle ahead of y on the same logic.
  logic        update;
  logic [6:0]  y_quotient_held;
  logic [3:0]  write_spot;
  logic [15:0] centre;
  logic [29:0] position;
  logic [15:0] reset_pending;  // WINDOW[s] was written since the spot's last update

  // The spot being updated is always at the head of the position ring.
  assign centre   = centres[16*post_spot +: 16];
  assign position = reset_pending[post_spot] ? {centre[15:8], 7'd0, centre[7:0], 7'd0} : positions[29:0];

  // The next spot reloads the dividers at the end of stage 0.
  always_ff @(posedge engine_clock) begin
    if (post_stage[0]) begin
      update          <= tracker_enable & (min_count ? divisor[20:2] != 19'd0 : divisor != 21'd0);
      y_quotient_held <= y_quotient;
      write_spot      <= post_spot;
    end
  end

  // Stage 1: d = 8m - p with m = 16c + q
  logic [6:0]  quotient_1;
  logic [7:0]  centre_1;
  logic [14:0] position_1;
  logic [16:0] offset;

  assign quotient_1 = post_stage[1] ? y_quotient_held : x_quotient;
  assign centre_1   = post_stage[1] ? centre[15:8] : centre[7:0];
  assign position_1 = post_stage[1] ? position[29:15] : position[14:0];

  always_ff @(posedge engine_clock) begin
    offset <= {2'b0, centre_1, 7'd0} + {{7{quotient_1[6]}}, quotient_1, 3'd0} - {2'b0, position_1};
  end

  // Stage 2: p + sign(d) floor((|d| + 2^(k-1)) / 2^k), as (d + 2^(k-1) - [d < 0]) >>> k
  logic [14:0] position_2;
  logic [16:0] rounding;
  logic [16:0] rounded;
  logic [16:0] step;
  logic [17:0] moved_position;
  logic [14:0] filtered;

  assign position_2 = post_stage[2] ? position[29:15] : position[14:0];

  always_comb begin
    case (filter_shift)
      2'd0:    rounding = 17'd0;
      2'd1:    rounding = 17'd1 - {16'd0, offset[16]};
      2'd2:    rounding = 17'd2 - {16'd0, offset[16]};
      default: rounding = 17'd4 - {16'd0, offset[16]};
    endcase
  end

  assign rounded        = offset + rounding;
  assign step           = $signed(rounded) >>> filter_shift;
  assign moved_position = {3'b0, position_2} + {step[16], step};

  // Only a configured centre outside [2, 253] can take the position out of range.
  always_comb begin
    if (!update)
      filtered = position_2;
    else if (moved_position[17])
      filtered = 15'd0;
    else if (moved_position[16:15] != 2'b00)
      filtered = 15'h7fff;
    else
      filtered = moved_position[14:0];
  end

  logic [14:0] filtered_position;  // x in stage 2, then y from stage 3 to the write
  logic [14:0] x_position;

  always_ff @(posedge engine_clock) begin
    if (post_stage[1] || post_stage[2])
      filtered_position <= filtered;
  end

  always_ff @(posedge engine_clock) begin
    if (post_stage[2])
      x_position <= filtered_position;
  end

  // Stage 3: c + sign(e) floor((|e| + 64) / 128), which is c itself while |e| < 64
  // Since e = p - 128c, this equals p / 128 rounded up from a half, or from just
  // above a half when p is below 128c.
  logic [7:0] centre_3;
  logic       at_or_above;
  logic       round_up;
  logic [8:0] moved_centre;
  logic [7:0] lowest;
  logic [7:0] highest;
  logic [7:0] clamped;
  logic [2:0] band;

  assign centre_3     = post_stage[3] ? centre[15:8] : centre[7:0];
  assign at_or_above  = filtered_position[14:7] >= centre_3;
  assign round_up     = filtered_position[6] & (at_or_above | (filtered_position[5:0] != 6'd0));
  assign moved_centre = {1'b0, filtered_position[14:7]} + {8'd0, round_up};

  // Columns stay in bands b-1 to b+1, rows in the array.
  assign band = write_spot[2:0];

  always_comb begin
    if (post_stage[3]) begin
      lowest  = 8'd2;
      highest = 8'd253;
    end
    else begin
      lowest  = (band == 3'd0) ? 8'd2 : {band, 5'd0} - 8'd30;
      highest = (band >= 3'd6) ? 8'd253 : {band, 5'd0} + 8'd61;
    end
  end

  // Only a centre that moves is clamped.
  always_comb begin
    if (moved_centre == {1'b0, centre_3})
      clamped = centre_3;
    else if (moved_centre < {1'b0, lowest})
      clamped = lowest;
    else if (moved_centre > {1'b0, highest})
      clamped = highest;
    else
      clamped = moved_centre[7:0];
  end

  logic [7:0] x_centre;
  logic [7:0] y_centre;

  always_ff @(posedge engine_clock) begin
    if (post_stage[2])
      x_centre <= clamped;
  end

  always_ff @(posedge engine_clock) begin
    if (post_stage[3])
      y_centre <= clamped;
  end

  // WRITE
  // A configuration write to the spot during its update cancels the window
  // write and leaves its position reset pending for the next run.
  logic [2:0] config_band;
  logic [2:0] config_bank;
  logic [3:0] config_local;
  logic       config_here;
  logic       cancel;
  logic       keep_update;

  assign config_band  = config_spot[5:3];
  assign config_bank  = config_spot[2:0] + config_band;
  assign config_local = {config_bank[0], config_band};
  assign config_here  = config_write & (config_bank[2:1] == PAIR[1:0]);

  always_ff @(posedge engine_clock) begin
    if (post_stage[0])
      cancel <= config_here & (config_local == post_spot);
    else
      cancel <= cancel | (config_here & (config_local == write_spot));
  end

  assign keep_update   = post_stage[4] & ~cancel & ~(config_here & (config_local == write_spot));
  assign window_write  = keep_update & update;
  assign window_spot   = global_spot(write_spot);
  assign window_centre = {y_centre, x_centre};

  // Positions take the centre of a written window lazily, at the spot's next
  // update, so the ring needs no write port of its own.
  always_ff @(posedge clk) begin
    if (rst)
      reset_pending <= '1;
    else
      for (int spot = 0; spot < 16; spot++)
        if (config_here && config_local == 4'(spot))
          reset_pending[spot] <= 1'b1;
        else if (keep_update && write_spot == 4'(spot))
          reset_pending[spot] <= 1'b0;
  end

  // A reader of the ring between runs takes 128 times the centre where a reset is pending.
  assign position_reset = reset_pending;

  // POSITION RING
  // Spots are updated in local order and the ring turns once per spot, so it
  // is back in local order when a run ends.
  logic ring_clock;

  clock_gate u_ring_gate (
    .clk     (clk),
    .enable  (post_stage[4]),
    .scan_en (scan_en),
    .gclk    (ring_clock)
  );

  always_ff @(posedge ring_clock) begin
    positions <= {filtered_position, x_position, positions[16*30-1:30]};
  end

  // CHECKS
  // Registers start unknown, so the checks wait for a reset to have acted.
  logic checks_armed;            // assertions only

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  ring_turns_in_runs: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !post_stage[4] || run);

endmodule
