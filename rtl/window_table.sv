// Centres and enables of the 64 spot windows, broadcast to every matcher.
module window_table (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // configuration writes
  input  logic             config_write,
  input  logic [5:0]       config_spot,
  input  logic [15:0]      config_data,
  input  logic             enable_write,
  input  logic [1:0]       enable_word,
  input  logic [15:0]      enable_data,

  // tracker moves, one engine per count pair
  input  logic [3:0]       tracker_write,
  input  logic [4*6-1:0]   tracker_spot,
  input  logic [4*16-1:0]  tracker_centre,

  output logic [64*17-1:0] windows
);

  // ENABLE WORDS
  // An enable write sets all 16 bits of its word, so one gate serves the word.
  logic [63:0] enable;

  genvar word;
  generate
    for (word = 0; word < 4; word++) begin : g_word
      logic        word_clock;
      logic [15:0] word_enable;

      // open in reset, which is synchronous
      clock_gate u_word_gate (
        .clk     (clk),
        .enable  (rst || (enable_write && enable_word == 2'(word))),
        .scan_en (scan_en),
        .gclk    (word_clock)
      );

      always_ff @(posedge word_clock) begin
        word_enable <= rst ? 16'hffff : enable_data;
      end

      assign enable[16*word +: 16] = word_enable;
    end
  endgenerate

  // CENTRES
  genvar spot;
  generate
    for (spot = 0; spot < 64; spot++) begin : g_spot
      // moved only by its own pair's engine
      localparam int PAIR = ((spot + spot / 8) % 8) / 2;
      localparam logic [15:0] RESET_CENTRE = {8'(32 * (spot % 8) + 16), 8'(32 * (spot / 8) + 16)};

      logic        config_hit;
      logic        tracker_hit;
      logic        centre_clock;
      logic [15:0] centre;         // {cy, cx}

      assign config_hit  = config_write && (config_spot == 6'(spot));
      assign tracker_hit = tracker_write[PAIR] && (tracker_spot[6*PAIR +: 6] == 6'(spot));

      // open in reset, which is synchronous
      clock_gate u_centre_gate (
        .clk     (clk),
        .enable  (rst || config_hit || tracker_hit),
        .scan_en (scan_en),
        .gclk    (centre_clock)
      );

      // A configuration write wins over a tracker move of the same spot in the same cycle.
      always_ff @(posedge centre_clock) begin
        if (rst) begin
          centre <= RESET_CENTRE;
        end else if (config_hit) begin
          centre <= config_data;
        end else begin
          centre <= tracker_centre[16*PAIR +: 16];
        end
      end

      assign windows[17*spot +: 17] = {enable[spot], centre};
    end
  endgenerate

  // ASSERTIONS
  // Registers start unknown, so the checks wait for a reset to have acted.
  logic checks_armed;            // assertions only

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  generate
    for (genvar pair = 0; pair < 4; pair++) begin : g_pair_check
      logic [5:0] moved;
      logic [2:0] moved_bank;

      assign moved      = tracker_spot[6*pair +: 6];
      assign moved_bank = moved[2:0] + moved[5:3];

      always_ff @(posedge clk) begin
        if (!rst && checks_armed && tracker_write[pair]) begin
          move_in_own_pair: assert ((moved_bank == 3'(2 * pair)) || (moved_bank == 3'(2 * pair + 1)));
        end
      end
    end
  endgenerate

endmodule
