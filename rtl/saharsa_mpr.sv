// Spot-tracking macropixel router: eight DDR lanes in, 64 spot histograms out.
module saharsa_mpr #(
  parameter int LANE_FIFO_DEPTH = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        dsp_clk,
  input  logic        dsp_rst_n,

  input  logic        lane_clk0,
  input  logic        lane_clk1,
  input  logic        lane_clk2,
  input  logic        lane_clk3,
  input  logic        lane_clk4,
  input  logic        lane_clk5,
  input  logic        lane_clk6,
  input  logic        lane_clk7,
  input  logic        lane_rst_n0,
  input  logic        lane_rst_n1,
  input  logic        lane_rst_n2,
  input  logic        lane_rst_n3,
  input  logic        lane_rst_n4,
  input  logic        lane_rst_n5,
  input  logic        lane_rst_n6,
  input  logic        lane_rst_n7,
  input  logic        lane_valid0,
  input  logic        lane_valid1,
  input  logic        lane_valid2,
  input  logic        lane_valid3,
  input  logic        lane_valid4,
  input  logic        lane_valid5,
  input  logic        lane_valid6,
  input  logic        lane_valid7,
  input  logic [15:0] lane_data0,
  input  logic [15:0] lane_data1,
  input  logic [15:0] lane_data2,
  input  logic [15:0] lane_data3,
  input  logic [15:0] lane_data4,
  input  logic [15:0] lane_data5,
  input  logic [15:0] lane_data6,
  input  logic [15:0] lane_data7,

  output logic [63:0] hist_data,
  output logic        hist_valid,
  input  logic        hist_ready,

  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // BUSES BY LANE
  logic [7:0]       lane_clk_pin;
  logic [7:0]       lane_rst_n_pin;
  logic [7:0]       lane_valid_pin;
  logic [8*16-1:0]  lane_data_pin;

  assign lane_clk_pin   = {lane_clk7, lane_clk6, lane_clk5, lane_clk4, lane_clk3, lane_clk2, lane_clk1, lane_clk0};
  assign lane_rst_n_pin = {lane_rst_n7, lane_rst_n6, lane_rst_n5, lane_rst_n4, lane_rst_n3, lane_rst_n2, lane_rst_n1, lane_rst_n0};
  assign lane_valid_pin = {lane_valid7, lane_valid6, lane_valid5, lane_valid4, lane_valid3, lane_valid2, lane_valid1, lane_valid0};
  assign lane_data_pin  = {lane_data7, lane_data6, lane_data5, lane_data4, lane_data3, lane_data2, lane_data1, lane_data0};

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // CLOCK MUXES
  logic       core_clock;
  logic       dsp_clock;
  logic [7:0] lane_clock;

  clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  clock_mux u_dsp_clock_mux (
    .func_clk  (dsp_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (dsp_clock)
  );

  // RESET SYNCHRONIZERS
  logic core_rst;
  logic dsp_rst;

  reset_sync u_core_reset_sync (
    .clk        (core_clock),
    .raw_rst_n  (core_rst_n),
    .rst        (core_rst)
  );

  reset_sync u_dsp_reset_sync (
    .clk        (dsp_clock),
    .raw_rst_n  (dsp_rst_n),
    .rst        (dsp_rst)
  );

  // CORE CONTROL SIGNALS
  logic              sweep_active;
  logic [6:0]        sweep_address;
  logic              release_barrier;
  logic              barrier_is_frame;
  logic              tracker_start;
  logic              tracker_done;
  logic              flush_start;
  logic              flush_done;
  logic              marker_mismatch_pulse;

  logic [7:0]        band_enable;
  logic [11:0]       bin_offset;
  logic [1:0]        filter_shift;
  logic              tracker_enable;
  logic              min_count;
  logic              config_valid;
  logic [11:0]       config_address;
  logic [15:0]       config_data;
  logic              window_write;
  logic [5:0]        window_spot;
  logic [15:0]       window_data;
  logic              enable_write;
  logic [1:0]        enable_word;
  logic [15:0]       enable_data;
  logic              config_reserved_pulse;

  logic [64*17-1:0]  windows;
  logic [64*15-1:0]  position_x;
  logic [64*15-1:0]  position_y;
  logic [63:0]       position_reset;

  // LANE SIGNALS
  logic [7:0]        lane_at_subframe;
  logic [7:0]        lane_at_frame;
  logic [7:0]        lane_admitted;
  logic [7:0]        lane_joining;
  logic [7:0]        lane_discarding;
  logic [7:0]        lane_config_valid;
  logic [8*12-1:0]   lane_config_address;
  logic [8*16-1:0]   lane_config_data;
  logic [7:0]        lane_discard_pulse;
  logic [7:0]        lane_reserved_pulse;
  logic [7:0]        lane_drop_valid;
  logic [8*4-1:0]    lane_drop_count;
  logic [7:0]        lane_control_lost_pulse;
  logic [7:0]        lane_idle;

  logic [7:0]        lane_hit_valid;
  logic [7:0]        lane_hit_ready;
  logic [8*3-1:0]    lane_hit_bank;
  logic [8*3-1:0]    lane_hit_band;
  logic [8*6-1:0]    lane_hit_bin;
  logic [8*5-1:0]    lane_hit_spad;

  // Windows of bands L-1, L and L+1 for each lane; missing bands read as disabled.
  logic [64*17+16*17-1:0] windows_padded;
  assign windows_padded = {{(8*17){1'b0}}, windows, {(8*17){1'b0}}};

  // LANES
  genvar lane;
  generate
    for (lane = 0; lane < 8; lane++) begin : g_lane
      clock_mux u_lane_clock_mux (
        .func_clk  (lane_clk_pin[lane]),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (lane_clock[lane])
      );

      lane_slice #(
        .LANE            (lane),
        .LANE_FIFO_DEPTH (LANE_FIFO_DEPTH)
      ) u_lane (
        .lane_clk            (lane_clock[lane]),
        .lane_rst_n          (lane_rst_n_pin[lane]),
        .lane_valid          (lane_valid_pin[lane]),
        .lane_data           (lane_data_pin[16*lane +: 16]),
        .core_clk            (core_clock),
        .core_rst            (core_rst),
        .fifo_hold           (core_rst | sweep_active),
        .scan_en             (scan_en),
        .band_enable         (band_enable[lane]),
        .bin_offset          (bin_offset),
        .windows             (windows_padded[17*8*lane +: 24*17]),
        .release_barrier     (release_barrier),
        .barrier_is_frame    (barrier_is_frame),
        .at_subframe         (lane_at_subframe[lane]),
        .at_frame            (lane_at_frame[lane]),
        .admitted            (lane_admitted[lane]),
        .joining             (lane_joining[lane]),
        .discarding          (lane_discarding[lane]),
        .config_valid        (lane_config_valid[lane]),
        .config_address      (lane_config_address[12*lane +: 12]),
        .config_data         (lane_config_data[16*lane +: 16]),
        .discard_pulse       (lane_discard_pulse[lane]),
        .reserved_pulse      (lane_reserved_pulse[lane]),
        .drop_valid          (lane_drop_valid[lane]),
        .drop_count          (lane_drop_count[4*lane +: 4]),
        .control_lost_pulse  (lane_control_lost_pulse[lane]),
        .hit_valid           (lane_hit_valid[lane]),
        .hit_bank            (lane_hit_bank[3*lane +: 3]),
        .hit_band            (lane_hit_band[3*lane +: 3]),
        .hit_bin             (lane_hit_bin[6*lane +: 6]),
        .hit_spad            (lane_hit_spad[5*lane +: 5]),
        .hit_ready           (lane_hit_ready[lane]),
        .idle                (lane_idle[lane])
      );
    end
  endgenerate

  // Configuration words come only from lane 0; the others flag them as reserved.
  assign config_valid   = lane_config_valid[0];
  assign config_address = lane_config_address[11:0];
  assign config_data    = lane_config_data[15:0];

  // CROSSBAR
  logic [7:0]      bank_hit_valid;
  logic [8*3-1:0]  bank_hit_band;
  logic [8*6-1:0]  bank_hit_bin;
  logic [8*5-1:0]  bank_hit_spad;
  logic [7:0]      bank_ready;
  logic            crossbar_idle;

  crossbar u_crossbar (
    .clk             (core_clock),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .lane_hit_valid  (lane_hit_valid),
    .lane_hit_bank   (lane_hit_bank),
    .lane_hit_band   (lane_hit_band),
    .lane_hit_bin    (lane_hit_bin),
    .lane_hit_spad   (lane_hit_spad),
    .lane_hit_ready  (lane_hit_ready),
    .bank_hit_valid  (bank_hit_valid),
    .bank_hit_band   (bank_hit_band),
    .bank_hit_bin    (bank_hit_bin),
    .bank_hit_spad   (bank_hit_spad),
    .bank_ready      (bank_ready),
    .idle            (crossbar_idle)
  );

  // HISTOGRAM BANKS
  logic [7:0]      count_valid;
  logic [8*7-1:0]  count_address;
  logic [8*2-1:0]  count_field;
  logic [7:0]      count_taken;
  logic [7:0]      flush_bank_read;
  logic [6:0]      flush_bank_address;
  logic [8*64-1:0] flush_bank_data;
  logic [7:0]      bank_idle;

  genvar bank;
  generate
    for (bank = 0; bank < 8; bank++) begin : g_bank
      hist_bank #(
        .BANK (bank)
      ) u_bank (
        .clk            (core_clock),
        .rst            (core_rst),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .hit_valid      (bank_hit_valid[bank]),
        .hit_band       (bank_hit_band[3*bank +: 3]),
        .hit_bin        (bank_hit_bin[6*bank +: 6]),
        .hit_spad       (bank_hit_spad[5*bank +: 5]),
        .ready          (bank_ready[bank]),
        .count_valid    (count_valid[bank]),
        .count_address  (count_address[7*bank +: 7]),
        .count_field    (count_field[2*bank +: 2]),
        .count_taken    (count_taken[bank]),
        .flush_read     (flush_bank_read[bank]),
        .flush_address  (flush_bank_address),
        .flush_data     (flush_bank_data[64*bank +: 64]),
        .sweep_active   (sweep_active),
        .sweep_address  (sweep_address),
        .idle           (bank_idle[bank])
      );
    end
  endgenerate

  // COUNT PAIRS
  logic [3:0]      tracker_count_read;
  logic [4*7-1:0]  tracker_count_address;
  logic [4*64-1:0] tracker_count_data;
  logic [3:0]      pair_idle;

  genvar pair;
  generate
    for (pair = 0; pair < 4; pair++) begin : g_pair
      count_pair #(
        .PAIR (pair)
      ) u_count (
        .clk              (core_clock),
        .rst              (core_rst),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .count_valid      (count_valid[2*pair +: 2]),
        .count_address    (count_address[14*pair +: 14]),
        .count_field      (count_field[4*pair +: 4]),
        .count_taken      (count_taken[2*pair +: 2]),
        .tracker_read     (tracker_count_read[pair]),
        .tracker_address  (tracker_count_address[7*pair +: 7]),
        .tracker_data     (tracker_count_data[64*pair +: 64]),
        .sweep_active     (sweep_active),
        .sweep_address    (sweep_address),
        .idle             (pair_idle[pair])
      );
    end
  endgenerate

  // CONFIGURATION
  config_regs u_config (
    .clk             (core_clock),
    .rst             (core_rst),
    .config_valid    (config_valid),
    .config_address  (config_address),
    .config_data     (config_data),
    .band_enable     (band_enable),
    .bin_offset      (bin_offset),
    .filter_shift    (filter_shift),
    .tracker_enable  (tracker_enable),
    .min_count       (min_count),
    .window_write    (window_write),
    .window_spot     (window_spot),
    .window_data     (window_data),
    .enable_write    (enable_write),
    .enable_word     (enable_word),
    .enable_data     (enable_data),
    .reserved_pulse  (config_reserved_pulse)
  );

  // WINDOW TABLE
  logic [3:0]      tracker_window_write;
  logic [4*6-1:0]  tracker_window_spot;
  logic [4*16-1:0] tracker_window_centre;

  window_table u_window_table (
    .clk             (core_clock),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .config_write    (window_write),
    .config_spot     (window_spot),
    .config_data     (window_data),
    .enable_write    (enable_write),
    .enable_word     (enable_word),
    .enable_data     (enable_data),
    .tracker_write   (tracker_window_write),
    .tracker_spot    (tracker_window_spot),
    .tracker_centre  (tracker_window_centre),
    .windows         (windows)
  );

  // TRACKER
  tracker u_tracker (
    .clk                    (core_clock),
    .rst                    (core_rst),
    .scan_en                (scan_en),
    .start                  (tracker_start),
    .done                   (tracker_done),
    .tracker_enable         (tracker_enable),
    .min_count              (min_count),
    .test_mode              (test_mode),
    .filter_shift           (filter_shift),
    .windows                (windows),
    .window_write           (tracker_window_write),
    .window_spot            (tracker_window_spot),
    .window_centre          (tracker_window_centre),
    .config_window_write    (window_write),
    .config_window_spot     (window_spot),
    .config_window_centre   (window_data),
    .count_read             (tracker_count_read),
    .count_address          (tracker_count_address),
    .count_data             (tracker_count_data),
    .position_x             (position_x),
    .position_y             (position_y),
    .position_reset         (position_reset)
  );

  // BARRIER AND FRAME CONTROL
  logic pipeline_idle;

  assign pipeline_idle = (&lane_idle) & crossbar_idle & (&bank_idle) & (&pair_idle);

  frame_control u_frame_control (
    .clk                    (core_clock),
    .rst                    (core_rst),
    .lane_at_subframe       (lane_at_subframe),
    .lane_at_frame          (lane_at_frame),
    .lane_admitted          (lane_admitted),
    .lane_joining           (lane_joining),
    .lane_discarding        (lane_discarding),
    .pipeline_idle          (pipeline_idle),
    .release_barrier        (release_barrier),
    .barrier_is_frame       (barrier_is_frame),
    .tracker_start          (tracker_start),
    .tracker_done           (tracker_done),
    .flush_start            (flush_start),
    .flush_done             (flush_done),
    .marker_mismatch_pulse  (marker_mismatch_pulse),
    .sweep_active           (sweep_active),
    .sweep_address          (sweep_address)
  );

  // STATUS COUNTERS
  logic              status_snapshot;
  logic [8*14-1:0]   drop_total;
  logic [15:0]       reserved_total;
  logic [15:0]       discard_total;
  logic              control_lost;
  logic              marker_mismatch;

  status_counters u_status (
    .clk                    (core_clock),
    .rst                    (core_rst),
    .discard_pulse          (lane_discard_pulse),
    .reserved_pulse         (lane_reserved_pulse),
    .config_reserved_pulse  (config_reserved_pulse),
    .drop_valid             (lane_drop_valid),
    .drop_count             (lane_drop_count),
    .control_lost_pulse     (lane_control_lost_pulse),
    .marker_mismatch_pulse  (marker_mismatch_pulse),
    .snapshot               (status_snapshot),
    .drop_total             (drop_total),
    .reserved_total         (reserved_total),
    .discard_total          (discard_total),
    .control_lost           (control_lost),
    .marker_mismatch        (marker_mismatch)
  );

  // FRAME FLUSH
  logic        push_valid;
  logic [63:0] push_data;
  logic [3:0]  push_free;
  logic        write_held;

  frame_flush u_flush (
    .clk              (core_clock),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .start            (flush_start),
    .done             (flush_done),
    .bank_read        (flush_bank_read),
    .bank_address     (flush_bank_address),
    .bank_data        (flush_bank_data),
    .windows          (windows),
    .position_x       (position_x),
    .position_y       (position_y),
    .position_reset   (position_reset),
    .snapshot         (status_snapshot),
    .drop_total       (drop_total),
    .reserved_total   (reserved_total),
    .discard_total    (discard_total),
    .control_lost     (control_lost),
    .marker_mismatch  (marker_mismatch),
    .push_valid       (push_valid),
    .push_data        (push_data),
    .push_free        (push_free),
    .write_held       (write_held)
  );

  // OUTPUT FIFO AND HISTOGRAM PORT
  logic        port_fifo_valid;
  logic [63:0] port_fifo_data;
  logic        port_fifo_pop;
  logic        writer_held;

  out_fifo u_out_fifo (
    .core_clk    (core_clock),
    .core_rst    (core_rst),
    .dsp_clk     (dsp_clock),
    .dsp_rst     (dsp_rst),
    .scan_en     (scan_en),
    .push_valid  (push_valid),
    .push_data   (push_data),
    .push_free   (push_free),
    .write_held  (write_held),
    .pop_valid   (port_fifo_valid),
    .pop_data    (port_fifo_data),
    .pop         (port_fifo_pop),
    .read_held   (writer_held)
  );

  hist_port u_hist_port (
    .clk          (dsp_clock),
    .rst          (dsp_rst),
    .fifo_valid   (port_fifo_valid),
    .fifo_data    (port_fifo_data),
    .fifo_pop     (port_fifo_pop),
    .writer_held  (writer_held),
    .hist_data    (hist_data),
    .hist_valid   (hist_valid),
    .hist_ready   (hist_ready)
  );

endmodule
