// Barrier sequencing with the tracker and flush, and the SRAM sweep after core reset.
module frame_control (
  input  logic       clk,
  input  logic       rst,

  // lane states
  input  logic [7:0] lane_at_subframe,
  input  logic [7:0] lane_at_frame,
  input  logic [7:0] lane_admitted,
  input  logic [7:0] lane_joining,
  input  logic [7:0] lane_discarding,
  input  logic       pipeline_idle,

  // barrier sequence
  output logic       release_barrier,
  output logic       barrier_is_frame,
  output logic       tracker_start,
  input  logic       tracker_done,
  output logic       flush_start,
  input  logic       flush_done,
  output logic       marker_mismatch_pulse,

  // SRAM clear after reset
  output logic       sweep_active,
  output logic [6:0] sweep_address
);

  localparam logic [6:0] JOIN_SETTLE_CYCLES = 7'd64;

  typedef enum logic [1:0] {
    BARRIER_IDLE,
    BARRIER_TRACKER,
    BARRIER_FLUSH,
    BARRIER_SETTLE
  } barrier_state_t;

  barrier_state_t state;

  // BARRIER CONDITIONS
  logic       all_waiting;
  logic       any_admitted;
  logic       any_at_frame;
  logic       any_at_subframe;
  logic       frame_candidate;
  logic       subframe_candidate;
  logic [6:0] settle_count;
  logic       joins_settled;
  logic [1:0] idle_history;
  logic       drained;
  logic       start_frame;
  logic       start_subframe;

  assign all_waiting     = (lane_admitted & ~(lane_at_subframe | lane_at_frame)) == 8'd0;
  assign any_admitted    = lane_admitted != 8'd0;
  assign any_at_frame    = (lane_admitted & lane_at_frame) != 8'd0;
  assign any_at_subframe = (lane_admitted & lane_at_subframe) != 8'd0;

  // With no lane admitted, the first joining lane opens a frame barrier of its own.
  assign frame_candidate    = all_waiting && (any_at_frame || (!any_admitted && (lane_joining != 8'd0)));
  assign subframe_candidate = all_waiting && any_admitted && !any_at_frame;

  // Count the cycles since the barrier could first have formed, so a lane that never joins holds it only 64 cycles.
  always_ff @(posedge clk) begin
    if (rst || !frame_candidate || (state != BARRIER_IDLE)) begin
      settle_count <= 7'd0;
    end else if (settle_count != JOIN_SETTLE_CYCLES) begin
      settle_count <= settle_count + 7'd1;
    end
  end

  assign joins_settled = (lane_discarding == 8'd0) || (settle_count == JOIN_SETTLE_CYCLES);

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_history <= 2'b00;
    end else begin
      idle_history <= {idle_history[0], pipeline_idle};
    end
  end

  assign drained = idle_history == 2'b11;

  assign start_frame    = (state == BARRIER_IDLE) && frame_candidate && joins_settled && drained;
  assign start_subframe = (state == BARRIER_IDLE) && subframe_candidate && drained;

  // BARRIER SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state                 <= BARRIER_IDLE;
      barrier_is_frame      <= 1'b0;
      tracker_start         <= 1'b0;
      flush_start           <= 1'b0;
      release_barrier       <= 1'b0;
      marker_mismatch_pulse <= 1'b0;
    end else begin
      tracker_start         <= 1'b0;
      flush_start           <= 1'b0;
      release_barrier       <= 1'b0;
      marker_mismatch_pulse <= 1'b0;
      case (state)
        BARRIER_IDLE: begin
          if (start_frame || start_subframe) begin
            state                 <= BARRIER_TRACKER;
            barrier_is_frame      <= start_frame;
            tracker_start         <= 1'b1;
            marker_mismatch_pulse <= any_at_frame && any_at_subframe;
          end
        end
        BARRIER_TRACKER: begin
          if (tracker_done && barrier_is_frame) begin
            state       <= BARRIER_FLUSH;
            flush_start <= 1'b1;
          end else if (tracker_done) begin
            state           <= BARRIER_SETTLE;
            release_barrier <= 1'b1;
          end
        end
        BARRIER_FLUSH: begin
          if (flush_done) begin
            state           <= BARRIER_SETTLE;
            release_barrier <= 1'b1;
          end
        end
        default: begin
          // Lane states still show the released barrier in this cycle.
          state <= BARRIER_IDLE;
        end
      endcase
    end
  end

  // SWEEP
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active  <= 1'b1;
      sweep_address <= 7'd0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 7'd1;
      if (sweep_address == 7'd127) begin
        sweep_active <= 1'b0;
      end
    end
  end

  // release only from the sequence
  always_ff @(posedge clk) begin
    if (!rst && release_barrier) begin
      release_after_sequence: assert (state == BARRIER_SETTLE);
    end
  end

endmodule
