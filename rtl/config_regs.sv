// Configuration registers written by configuration words from lane 0.
module config_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        config_valid,
  input  logic [11:0] config_address,
  input  logic [15:0] config_data,

  output logic [7:0]  band_enable,
  output logic [11:0] bin_offset,
  output logic [1:0]  filter_shift,
  output logic        tracker_enable,
  output logic        min_count,       // TRACKER_ENABLE bit 1, MIN_COUNT

  output logic        window_write,
  output logic [5:0]  window_spot,
  output logic [15:0] window_data,
  output logic        enable_write,
  output logic [1:0]  enable_word,
  output logic [15:0] enable_data,

  output logic        reserved_pulse
);

  localparam logic [11:0] ADDRESS_BAND_ENABLE    = 12'h080;
  localparam logic [11:0] ADDRESS_BIN_OFFSET     = 12'h081;
  localparam logic [11:0] ADDRESS_FILTER_SHIFT   = 12'h082;
  localparam logic [11:0] ADDRESS_TRACKER_ENABLE = 12'h083;

  // ADDRESS DECODE
  logic window_hit;
  logic enable_hit;
  logic band_enable_hit;
  logic bin_offset_hit;
  logic filter_shift_hit;
  logic tracker_enable_hit;
  logic mapped;

  assign window_hit         = config_address[11:6] == 6'h00;
  assign enable_hit         = config_address[11:2] == 10'h010;
  assign band_enable_hit    = config_address == ADDRESS_BAND_ENABLE;
  assign bin_offset_hit     = config_address == ADDRESS_BIN_OFFSET;
  assign filter_shift_hit   = config_address == ADDRESS_FILTER_SHIFT;
  assign tracker_enable_hit = config_address == ADDRESS_TRACKER_ENABLE;
  assign mapped             = window_hit || enable_hit || band_enable_hit || bin_offset_hit || filter_shift_hit || tracker_enable_hit;

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      band_enable    <= 8'hFF;
      bin_offset     <= 12'd0;
      filter_shift   <= 2'd2;
      tracker_enable <= 1'b1;
    end else if (config_valid) begin
      if (band_enable_hit) begin
        band_enable <= config_data[7:0];
      end
      if (bin_offset_hit) begin
        bin_offset <= config_data[11:0];
      end
      if (filter_shift_hit) begin
        filter_shift <= config_data[1:0];
      end
      if (tracker_enable_hit) begin
        tracker_enable <= config_data[0];
      end
    end
  end

  // MIN_COUNT has a register of its own, since release 1.4 adds it to the routed layout on a spare
  // flop without a scan input: a plain flop with a synchronous reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      min_count <= 1'b0;
    end else if (config_valid && tracker_enable_hit) begin
      min_count <= config_data[1];
    end
  end

  // WINDOW TABLE WRITES
  logic [5:0]  address_q;
  logic [15:0] data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_write   <= 1'b0;
      enable_write   <= 1'b0;
      reserved_pulse <= 1'b0;
    end else begin
      window_write   <= config_valid && window_hit;
      enable_write   <= config_valid && enable_hit;
      reserved_pulse <= config_valid && !mapped;
    end
  end

  // The data and address registers follow the input every cycle and are read only with a write pulse.
  always_ff @(posedge clk) begin
    address_q <= config_address[5:0];
    data_q    <= config_data;
  end

  assign window_spot = address_q;
  assign window_data = data_q;
  assign enable_word = address_q[1:0];
  assign enable_data = data_q;

endmodule
