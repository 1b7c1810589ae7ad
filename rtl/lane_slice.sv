// Capture, FIFO, reader and matcher of one lane.
module lane_slice #(
  parameter int LANE            = 0,
  parameter int LANE_FIFO_DEPTH = 4
) (
  // lane domain
  input  logic             lane_clk,
  input  logic             lane_rst_n,
  input  logic             lane_valid,
  input  logic [15:0]      lane_data,

  // core domain
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic             fifo_hold,
  input  logic             scan_en,
  input  logic             band_enable,
  input  logic [11:0]      bin_offset,
  input  logic [24*17-1:0] windows,
  input  logic             release_barrier,
  input  logic             barrier_is_frame,

  // lane state
  output logic             at_subframe,
  output logic             at_frame,
  output logic             admitted,
  output logic             joining,
  output logic             discarding,

  // configuration and status
  output logic             config_valid,
  output logic [11:0]      config_address,
  output logic [15:0]      config_data,
  output logic             discard_pulse,
  output logic             reserved_pulse,
  output logic             drop_valid,
  output logic [3:0]       drop_count,
  output logic             control_lost_pulse,

  // hit to the crossbar
  output logic             hit_valid,
  output logic [2:0]       hit_bank,
  output logic [2:0]       hit_band,
  output logic [5:0]       hit_bin,
  output logic [4:0]       hit_spad,
  input  logic             hit_ready,

  output logic             idle
);

  // LANE CAPTURE
  logic        lane_rst;
  logic        word_valid;
  logic [31:0] word;

  reset_sync u_lane_reset_sync (
    .clk       (lane_clk),
    .raw_rst_n (lane_rst_n),
    .rst       (lane_rst)
  );

  lane_capture u_capture (
    .lane_clk   (lane_clk),
    .rst        (lane_rst),
    .lane_valid (lane_valid),
    .lane_data  (lane_data),
    .word_valid (word_valid),
    .word       (word)
  );

  // LANE FIFO
  logic        fifo_pop;
  logic        fifo_valid;
  logic [31:0] fifo_word;
  logic [3:0]  fifo_drops;
  logic        fifo_control_lost;
  logic        lane_in_reset;

  lane_fifo #(
    .DEPTH (LANE_FIFO_DEPTH)
  ) u_fifo (
    .wclk          (lane_clk),
    .wrst          (lane_rst),
    .in_valid      (word_valid),
    .in_word       (word),
    .rclk          (core_clk),
    .rrst          (fifo_hold),
    .scan_en       (scan_en),
    .pop           (fifo_pop),
    .valid         (fifo_valid),
    .word          (fifo_word),
    .drops         (fifo_drops),
    .control_lost  (fifo_control_lost),
    .lane_in_reset (lane_in_reset)
  );

  // READER
  logic       photon_valid;
  logic [7:0] photon_x;
  logic [7:0] photon_y;
  logic [5:0] photon_bin;
  logic       photon_ready;

  lane_reader #(
    .LANE (LANE)
  ) u_reader (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .fifo_valid         (fifo_valid),
    .fifo_word          (fifo_word),
    .fifo_drops         (fifo_drops),
    .fifo_control_lost  (fifo_control_lost),
    .lane_in_reset      (lane_in_reset),
    .fifo_pop           (fifo_pop),
    .band_enable        (band_enable),
    .bin_offset         (bin_offset),
    .release_barrier    (release_barrier),
    .barrier_is_frame   (barrier_is_frame),
    .photon_valid       (photon_valid),
    .photon_x           (photon_x),
    .photon_y           (photon_y),
    .photon_bin         (photon_bin),
    .photon_ready       (photon_ready),
    .at_subframe        (at_subframe),
    .at_frame           (at_frame),
    .admitted           (admitted),
    .joining            (joining),
    .discarding         (discarding),
    .config_valid       (config_valid),
    .config_address     (config_address),
    .config_data        (config_data),
    .discard_pulse      (discard_pulse),
    .reserved_pulse     (reserved_pulse),
    .drop_valid         (drop_valid),
    .drop_count         (drop_count),
    .control_lost_pulse (control_lost_pulse)
  );

  // MATCHER
  logic matcher_idle;

  matcher #(
    .LANE (LANE)
  ) u_matcher (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .windows      (windows),
    .photon_valid (photon_valid),
    .photon_x     (photon_x),
    .photon_y     (photon_y),
    .photon_bin   (photon_bin),
    .photon_ready (photon_ready),
    .hit_valid    (hit_valid),
    .hit_bank     (hit_bank),
    .hit_band     (hit_band),
    .hit_bin      (hit_bin),
    .hit_spad     (hit_spad),
    .hit_ready    (hit_ready),
    .idle         (matcher_idle)
  );

  assign idle = !photon_valid && matcher_idle;

endmodule
