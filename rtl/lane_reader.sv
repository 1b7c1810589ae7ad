// Reads one lane FIFO, decodes its words and keeps the lane's barrier state.
module lane_reader #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // lane FIFO read side
  input  logic        fifo_valid,
  input  logic [31:0] fifo_word,
  input  logic [3:0]  fifo_drops,
  input  logic        fifo_control_lost,
  input  logic        lane_in_reset,
  output logic        fifo_pop,

  // configuration and barrier release
  input  logic        band_enable,
  input  logic [11:0] bin_offset,
  input  logic        release_barrier,
  input  logic        barrier_is_frame,

  // photon to the matcher
  output logic        photon_valid,
  output logic [7:0]  photon_x,
  output logic [7:0]  photon_y,
  output logic [5:0]  photon_bin,
  input  logic        photon_ready,

  // lane state
  output logic        at_subframe,
  output logic        at_frame,
  output logic        admitted,
  output logic        joining,
  output logic        discarding,

  // configuration writes and status pulses
  output logic        config_valid,
  output logic [11:0] config_address,
  output logic [15:0] config_data,
  output logic        discard_pulse,
  output logic        reserved_pulse,
  output logic        drop_valid,
  output logic [3:0]  drop_count,
  output logic        control_lost_pulse
);

  typedef enum logic [2:0] {
    STATE_OFF,
    STATE_DISCARDING,
    STATE_JOINING,
    STATE_RUNNING,
    STATE_AT_SUBFRAME,
    STATE_AT_FRAME
  } lane_state_t;

  localparam logic [3:0] TYPE_PHOTON   = 4'd0;
  localparam logic [3:0] TYPE_SUBFRAME = 4'd1;
  localparam logic [3:0] TYPE_FRAME    = 4'd2;
  localparam logic [3:0] TYPE_CONFIG   = 4'd3;

  lane_state_t state;
  lane_state_t state_next;

  // WORD DECODE
  logic [3:0]  word_type;
  logic        is_photon;
  logic        is_subframe;
  logic        is_frame;
  logic        is_config;
  logic        is_reserved;
  logic        reading;
  logic        paused;
  logic        held;
  logic        stage_free;
  logic        photon_take;
  logic        discard_word;
  logic [5:0]  bin;

  assign word_type   = fifo_word[31:28];
  assign is_photon   = word_type == TYPE_PHOTON;
  assign is_subframe = word_type == TYPE_SUBFRAME;
  assign is_frame    = word_type == TYPE_FRAME;
  assign is_config   = (word_type == TYPE_CONFIG) && (LANE == 0);
  assign is_reserved = !is_photon && !is_subframe && !is_frame && !is_config;

  assign reading = (state == STATE_OFF) || (state == STATE_DISCARDING) || (state == STATE_RUNNING);

  // Every word waits while a photon is stalled in the register, so a later configuration write never overtakes it.
  assign stage_free = !photon_valid || photon_ready;
  assign held       = paused && (is_photon || is_subframe || is_frame);
  assign fifo_pop   = fifo_valid && reading && stage_free && !held && !lane_in_reset;

  assign photon_take  = fifo_pop && is_photon && (state == STATE_RUNNING);
  assign discard_word = fifo_pop && (is_photon || is_subframe || is_frame) && ((state == STATE_OFF) || ((state == STATE_DISCARDING) && !is_frame));

  assign bin = 6'((fifo_word[11:0] - bin_offset) >> 6);

  // LANE STATE
  always_comb begin
    state_next = state;
    case (state)
      STATE_OFF: begin
        state_next = STATE_DISCARDING;
      end
      STATE_DISCARDING: begin
        if (fifo_pop && is_frame) begin
          state_next = STATE_JOINING;
        end
      end
      STATE_JOINING: begin
        if (release_barrier && barrier_is_frame) begin
          state_next = STATE_RUNNING;
        end
      end
      STATE_RUNNING: begin
        if (fifo_pop && is_subframe) begin
          state_next = STATE_AT_SUBFRAME;
        end
        if (fifo_pop && is_frame) begin
          state_next = STATE_AT_FRAME;
        end
      end
      // waiting at a marker
      default: begin
        if (release_barrier) begin
          state_next = STATE_RUNNING;
        end
      end
    endcase

    if (lane_in_reset) begin
      state_next = STATE_DISCARDING;
    end
    if (!band_enable) begin
      state_next = STATE_OFF;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_DISCARDING;
    end else begin
      state <= state_next;
    end
  end

  assign at_subframe = state == STATE_AT_SUBFRAME;
  assign at_frame    = state == STATE_AT_FRAME;
  assign admitted    = (state == STATE_RUNNING) || at_subframe || at_frame;
  assign joining     = state == STATE_JOINING;
  assign discarding  = state == STATE_DISCARDING;

  // PHOTON REGISTER (STAGE 1)
  logic photon_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      photon_valid <= 1'b0;
    end else if (stage_free) begin
      photon_valid <= photon_take;
    end
  end

  clock_gate u_photon_gate (
    .clk     (clk),
    .enable  (photon_take),
    .scan_en (scan_en),
    .gclk    (photon_clock)
  );

  always_ff @(posedge photon_clock) begin
    photon_x   <= fifo_word[19:12];
    photon_y   <= fifo_word[27:20];
    photon_bin <= bin;
  end

  // STATUS PULSES
  always_ff @(posedge clk) begin
    if (rst) begin
      discard_pulse      <= 1'b0;
      reserved_pulse     <= 1'b0;
      drop_valid         <= 1'b0;
      control_lost_pulse <= 1'b0;
    end else begin
      discard_pulse      <= discard_word;
      reserved_pulse     <= fifo_pop && is_reserved;
      drop_valid         <= fifo_drops != 4'd0;
      control_lost_pulse <= fifo_pop && fifo_control_lost;
    end
  end

  always_ff @(posedge clk) begin
    drop_count <= fifo_drops;
  end

  // CONFIGURATION WRITES
  generate
    if (LANE == 0) begin : g_config
      logic [1:0] pause_count;
      logic       config_clock;

      // A photon or marker waits three cycles after a configuration word, so that it meets the new register and window values;
      // configuration and reserved words go on at one a cycle.
      always_ff @(posedge clk) begin
        if (rst) begin
          pause_count <= 2'd0;
        end else if (fifo_pop && is_config) begin
          pause_count <= 2'd3;
        end else if (pause_count != 2'd0) begin
          pause_count <= pause_count - 2'd1;
        end
      end

      assign paused = pause_count != 2'd0;

      always_ff @(posedge clk) begin
        if (rst) begin
          config_valid <= 1'b0;
        end else begin
          config_valid <= fifo_pop && is_config;
        end
      end

      clock_gate u_config_gate (
        .clk     (clk),
        .enable  (fifo_pop && is_config),
        .scan_en (scan_en),
        .gclk    (config_clock)
      );

      always_ff @(posedge config_clock) begin
        config_address <= fifo_word[27:16];
        config_data    <= fifo_word[15:0];
      end
    end else begin : g_no_config
      assign paused         = 1'b0;
      assign config_valid   = 1'b0;
      assign config_address = 12'd0;
      assign config_data    = 16'd0;
    end
  endgenerate

  // LATENCY
  // Registers start unknown, so the checks wait for a reset to have acted.
  logic checks_armed;            // assertions only

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  logic photon_taken;

  always_ff @(posedge clk) begin
    photon_taken <= !rst && photon_take;
    if (!rst && checks_armed && photon_taken) begin
      photon_in_stage_1: assert (photon_valid);
    end
  end

endmodule
