// Finds the lowest-numbered spot window of bands L-1 to L+1 that holds each photon of one lane.
module matcher #(
  parameter int LANE = 0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [24*17-1:0]  windows,

  // photon from the reader
  input  logic              photon_valid,
  input  logic [7:0]        photon_x,
  input  logic [7:0]        photon_y,
  input  logic [5:0]        photon_bin,
  output logic              photon_ready,

  // hit to the crossbar
  output logic              hit_valid,
  output logic [2:0]        hit_bank,
  output logic [2:0]        hit_band,
  output logic [5:0]        hit_bin,
  output logic [4:0]        hit_spad,
  input  logic              hit_ready,

  output logic              idle
);

  localparam int SLOTS = 24;

  // slot j holds spot 8 (LANE - 1) + j
  function automatic int slot_band(input int slot);
    return LANE - 1 + slot / 8;
  endfunction

  function automatic bit slot_exists(input int slot);
    return (slot_band(slot) >= 0) && (slot_band(slot) <= 7);
  endfunction

  function automatic logic [2:0] slot_bank(input int slot);
    return 3'((slot % 8 + slot_band(slot)) % 8);
  endfunction

  // PIPELINE CONTROL
  logic compare_valid;
  logic advance_pick;
  logic advance_compare;

  assign advance_pick    = !hit_valid || hit_ready;
  assign advance_compare = !compare_valid || advance_pick;
  assign photon_ready    = advance_compare;

  // COMPARE (STAGE 2)
  logic [SLOTS-1:0]   match;
  logic [SLOTS*3-1:0] x_offset;
  logic [SLOTS*3-1:0] y_offset;

  genvar slot;
  generate
    for (slot = 0; slot < SLOTS; slot++) begin : g_slot
      if (slot_exists(slot)) begin : g_compare
        logic [16:0] window_q;
        logic [7:0] centre_x;
        logic [7:0] centre_y;
        logic       enable;
        logic [8:0] x_distance;
        logic [8:0] y_distance;

        // second end of the window broadcast
        always_ff @(posedge clk) begin
          window_q <= windows[17*slot +: 17];
        end

        assign centre_x = window_q[7:0];
        assign centre_y = window_q[15:8];
        assign enable   = window_q[16];

        // Offset by +2 so that -2 to +2 maps to 0 to 4 and everything else reads 5 or more.
        assign x_distance = {1'b0, photon_x} - {1'b0, centre_x} + 9'd2;
        assign y_distance = {1'b0, photon_y} - {1'b0, centre_y} + 9'd2;

        assign match[slot]          = enable && (x_distance <= 9'd4) && (y_distance <= 9'd4);
        assign x_offset[3*slot +: 3] = x_distance[2:0];
        assign y_offset[3*slot +: 3] = y_distance[2:0];
      end else begin : g_absent
        assign match[slot]          = 1'b0;
        assign x_offset[3*slot +: 3] = 3'd0;
        assign y_offset[3*slot +: 3] = 3'd0;

        // missing band, tied to zero at the top
        always_ff @(posedge clk) begin
          absent_band_disabled: assert (windows[17*slot +: 17] == 17'd0);
        end
      end
    end
  endgenerate

  logic               compare_clock;
  logic [SLOTS-1:0]   compare_match;
  logic [SLOTS*3-1:0] compare_x_offset;
  logic [SLOTS*3-1:0] compare_y_offset;
  logic [5:0]         compare_bin;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
    end else if (advance_compare) begin
      compare_valid <= photon_valid;
    end
  end

  clock_gate u_compare_gate (
    .clk     (clk),
    .enable  (photon_valid && advance_compare),
    .scan_en (scan_en),
    .gclk    (compare_clock)
  );

  always_ff @(posedge compare_clock) begin
    compare_match    <= match;
    compare_x_offset <= x_offset;
    compare_y_offset <= y_offset;
    compare_bin      <= photon_bin;
  end

  // PICK (STAGE 3)
  logic [SLOTS-1:0] first;
  logic             any_match;
  logic [2:0]       pick_bank;
  logic [2:0]       pick_band;
  logic [2:0]       pick_x_offset;
  logic [2:0]       pick_y_offset;
  logic [4:0]       pick_spad;

  // lowest slot is lowest spot
  assign first     = compare_match & (~compare_match + SLOTS'(1));
  assign any_match = compare_match != '0;

  always_comb begin
    pick_bank     = 3'd0;
    pick_band     = 3'd0;
    pick_x_offset = 3'd0;
    pick_y_offset = 3'd0;
    for (int j = 0; j < SLOTS; j++) begin
      if (slot_exists(j)) begin
        pick_bank     = pick_bank | ({3{first[j]}} & slot_bank(j));
        pick_band     = pick_band | ({3{first[j]}} & 3'(slot_band(j)));
        pick_x_offset = pick_x_offset | ({3{first[j]}} & compare_x_offset[3*j +: 3]);
        pick_y_offset = pick_y_offset | ({3{first[j]}} & compare_y_offset[3*j +: 3]);
      end
    end
  end

  assign pick_spad = {pick_y_offset, 2'b00} + {2'b00, pick_y_offset} + {2'b00, pick_x_offset};

  logic pick_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_valid <= 1'b0;
    end else if (advance_pick) begin
      hit_valid <= compare_valid && any_match;
    end
  end

  clock_gate u_pick_gate (
    .clk     (clk),
    .enable  (compare_valid && any_match && advance_pick),
    .scan_en (scan_en),
    .gclk    (pick_clock)
  );

  always_ff @(posedge pick_clock) begin
    hit_bank <= pick_bank;
    hit_band <= pick_band;
    hit_bin  <= compare_bin;
    hit_spad <= pick_spad;
  end

  assign idle = !compare_valid && !hit_valid;

  // LATENCY
  // Registers start unknown, so the checks wait for a reset to have acted.
  logic checks_armed;            // assertions only

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  logic compare_loaded;
  logic pick_loaded;

  always_ff @(posedge clk) begin
    compare_loaded <= !rst && photon_valid && photon_ready;
    pick_loaded    <= !rst && compare_valid && any_match && advance_pick;
    if (!rst && checks_armed && compare_loaded) begin
      photon_in_stage_2: assert (compare_valid);
    end
    if (!rst && checks_armed && pick_loaded) begin
      hit_in_stage_3: assert (hit_valid);
    end
  end

endmodule
