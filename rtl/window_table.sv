// Centres and enables of the 64 spot windows, broadcast to every matcher.
module window_table (
  input  logic             clk,
  input  logic             rst,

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

  genvar spot;
  generate
    for (spot = 0; spot < 64; spot++) begin : g_spot
      // moved only by its own pair's engine
      localparam int PAIR = ((spot + spot / 8) % 8) / 2;
      localparam logic [15:0] RESET_CENTRE = {8'(32 * (spot % 8) + 16), 8'(32 * (spot / 8) + 16)};

      logic        config_hit;
      logic        tracker_hit;
      logic        enable_hit;
      logic [15:0] centre;         // {cy, cx}
      logic        enable;

      assign config_hit  = config_write && (config_spot == 6'(spot));
      assign tracker_hit = tracker_write[PAIR] && (tracker_spot[6*PAIR +: 6] == 6'(spot));
      assign enable_hit  = enable_write && (enable_word == 2'(spot / 16));

      // A configuration write wins over a tracker move of the same spot in the same cycle.
      always_ff @(posedge clk) begin
        if (rst) begin
          centre <= RESET_CENTRE;
        end else if (config_hit) begin
          centre <= config_data;
        end else if (tracker_hit) begin
          centre <= tracker_centre[16*PAIR +: 16];
        end
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          enable <= 1'b1;
        end else if (enable_hit) begin
          enable <= enable_data[spot % 16];
        end
      end

      assign windows[17*spot +: 17] = {enable, centre};
    end
  endgenerate

  // engine to pair check
  generate
    for (genvar pair = 0; pair < 4; pair++) begin : g_pair_check
      logic [5:0] moved;
      logic [2:0] moved_bank;

      assign moved      = tracker_spot[6*pair +: 6];
      assign moved_bank = moved[2:0] + moved[5:3];

      always_ff @(posedge clk) begin
        if (!rst && tracker_write[pair]) begin
          move_in_own_pair: assert ((moved_bank == 3'(2 * pair)) || (moved_bank == 3'(2 * pair + 1)));
        end
      end
    end
  endgenerate

endmodule
