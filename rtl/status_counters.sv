// Status counters reported in the frame trailer, restarted at every snapshot.
module status_counters (
  input  logic            clk,
  input  logic            rst,
  input  logic [7:0]      discard_pulse,
  input  logic [7:0]      reserved_pulse,
  input  logic            config_reserved_pulse,
  input  logic [7:0]      drop_valid,
  input  logic [8*4-1:0]  drop_count,
  input  logic [7:0]      control_lost_pulse,
  input  logic            marker_mismatch_pulse,
  input  logic            snapshot,

  output logic [8*14-1:0] drop_total,
  output logic [15:0]     reserved_total,
  output logic [15:0]     discard_total,
  output logic            control_lost,
  output logic            marker_mismatch
);

  // EVENTS THIS CYCLE
  logic [3:0] discard_events;
  logic [3:0] reserved_events;

  always_comb begin
    discard_events  = 4'd0;
    reserved_events = {3'd0, config_reserved_pulse};
    for (int lane = 0; lane < 8; lane++) begin
      discard_events  = discard_events + {3'd0, discard_pulse[lane]};
      reserved_events = reserved_events + {3'd0, reserved_pulse[lane]};
    end
  end

  // DISCARD AND RESERVED COUNTERS
  logic [15:0] discard_count;
  logic [15:0] reserved_count;
  logic [16:0] discard_sum;
  logic [16:0] reserved_sum;
  logic [15:0] discard_next;
  logic [15:0] reserved_next;

  assign discard_sum   = {1'b0, discard_count} + {13'd0, discard_events};
  assign reserved_sum  = {1'b0, reserved_count} + {13'd0, reserved_events};
  // saturate on carry
  assign discard_next  = discard_sum[15:0] | {16{discard_sum[16]}};
  assign reserved_next = reserved_sum[15:0] | {16{reserved_sum[16]}};

  always_ff @(posedge clk) begin
    if (rst || snapshot) begin
      discard_count  <= 16'd0;
      reserved_count <= 16'd0;
    end else begin
      discard_count  <= discard_next;
      reserved_count <= reserved_next;
    end
  end

  // FLAGS
  logic control_lost_seen;
  logic marker_mismatch_seen;
  logic control_lost_next;
  logic marker_mismatch_next;

  assign control_lost_next    = control_lost_seen || (control_lost_pulse != 8'd0);
  assign marker_mismatch_next = marker_mismatch_seen || marker_mismatch_pulse;

  always_ff @(posedge clk) begin
    if (rst || snapshot) begin
      control_lost_seen    <= 1'b0;
      marker_mismatch_seen <= 1'b0;
    end else begin
      control_lost_seen    <= control_lost_next;
      marker_mismatch_seen <= marker_mismatch_next;
    end
  end

  // PHOTON-DROP COUNTERS
  logic [8*14-1:0] drop_next;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane++) begin : g_lane
      logic [13:0] drop_count_q;
      logic [14:0] drop_sum;

      assign drop_sum                = {1'b0, drop_count_q} + {11'd0, drop_valid[lane] ? drop_count[4*lane +: 4] : 4'd0};
      assign drop_next[14*lane +: 14] = drop_sum[13:0] | {14{drop_sum[14]}};

      always_ff @(posedge clk) begin
        if (rst || snapshot) begin
          drop_count_q <= 14'd0;
        end else begin
          drop_count_q <= drop_next[14*lane +: 14];
        end
      end
    end
  endgenerate

  // SNAPSHOT
  // The snapshot takes this cycle's events too, so none falls between two trailers.
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_total      <= '0;
      reserved_total  <= 16'd0;
      discard_total   <= 16'd0;
      control_lost    <= 1'b0;
      marker_mismatch <= 1'b0;
    end else if (snapshot) begin
      drop_total      <= drop_next;
      reserved_total  <= reserved_next;
      discard_total   <= discard_next;
      control_lost    <= control_lost_next;
      marker_mismatch <= marker_mismatch_next;
    end
  end

endmodule
