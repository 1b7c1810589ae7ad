// Frame flush: reads and clears the histograms and sends one frame to the output FIFO.
module frame_flush (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              start,
  output logic              done,

  output logic [7:0]        bank_read,
  output logic [6:0]        bank_address,
  input  logic [8*64-1:0]   bank_data,

  input  logic [64*17-1:0]  windows,
  input  logic [64*15-1:0]  position_x,
  input  logic [64*15-1:0]  position_y,
  input  logic [63:0]       position_reset,  // the spot's position is 128 times its centre

  output logic              snapshot,
  input  logic [8*14-1:0]   drop_total,
  input  logic [15:0]       reserved_total,
  input  logic [15:0]       discard_total,
  input  logic              control_lost,
  input  logic              marker_mismatch,

  output logic              push_valid,
  output logic [63:0]       push_data,
  input  logic [3:0]        push_free,
  input  logic              write_held
);

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    HISTOGRAM,
    POSITION,
    TRAILER,
    DRAIN
  } phase_t;

  typedef enum logic [1:0] {
    WORD_HEADER,
    WORD_HISTOGRAM,
    WORD_POSITION,
    WORD_TRAILER
  } word_t;

  phase_t phase;
  logic   busy;
  logic   flush_clock;

  assign busy = phase != IDLE;

  clock_gate u_flush_gate (
    .clk     (clk),
    .enable  (busy | start | rst),
    .scan_en (scan_en),
    .gclk    (flush_clock)
  );

  // WORD ISSUE
  // A word is issued only when the FIFO has room for it and for every word
  // still in the three-cycle read pipeline, unless the frame is being dropped.
  logic [9:0] index;       // bank and address, spot, or trailer word
  logic       dropping;    // the rest of this frame is read but not pushed
  logic       issue;
  logic       last_index;
  logic [2:0] in_flight;

  logic       request_valid;
  word_t      request_kind;
  logic [5:0] request_select;
  logic       fetch_valid;
  word_t      fetch_kind;
  logic [5:0] fetch_select;
  logic       send_valid;
  word_t      send_kind;
  logic [5:0] send_select;

  assign in_flight = {2'b0, request_valid} + {2'b0, fetch_valid} + {2'b0, send_valid};
  assign issue     = (phase == HEADER || phase == HISTOGRAM || phase == POSITION || phase == TRAILER) && (dropping || push_free > {1'b0, in_flight});

  always_comb begin
    case (phase)
      HISTOGRAM: last_index = index == 10'd1023;
      POSITION:  last_index = index[5:0] == 6'd63;
      TRAILER:   last_index = index[1:0] == 2'd2;
      default:   last_index = 1'b1;
    endcase
  end

  // FRAME SEQUENCE
  always_ff @(posedge flush_clock) begin
    if (rst)
      phase <= IDLE;
    else if (phase == IDLE && start)
      phase <= HEADER;
    else if (phase == DRAIN && !(request_valid || fetch_valid || send_valid))
      phase <= IDLE;
    else if (issue && last_index)
      phase <= phase_t'(phase + 3'd1);
  end

  always_ff @(posedge flush_clock) begin
    if (issue && last_index)
      index <= 10'd0;
    else if (issue)
      index <= index + 10'd1;
  end

  // READ PIPELINE
  always_ff @(posedge flush_clock) begin
    if (rst) begin
      request_valid <= 1'b0;
      fetch_valid   <= 1'b0;
      send_valid    <= 1'b0;
      bank_read     <= 8'd0;
    end
    else begin
      request_valid <= issue;
      fetch_valid   <= request_valid;
      send_valid    <= fetch_valid;
      bank_read     <= (issue && phase == HISTOGRAM) ? 8'd1 << index[9:7] : 8'd0;
    end
  end

  always_ff @(posedge flush_clock) begin
    request_kind   <= word_t'(phase - 3'd1);
    request_select <= (phase == HISTOGRAM) ? {3'd0, index[9:7]} : index[5:0];
    bank_address   <= index[6:0];
    fetch_kind     <= request_kind;
    fetch_select   <= request_select;
    send_kind      <= fetch_kind;
    send_select    <= fetch_select;
  end

  // FRAME NUMBER AND LOSS
  logic [15:0] frame_number;
  logic        loss_pending;     // a frame was cut short or lost in the FIFO
  logic        reported_loss;    // loss flag of this frame's trailer
  logic        outstanding;      // words of the last frame may still be in the FIFO

  assign done     = phase == DRAIN && !(request_valid || fetch_valid || send_valid);
  assign snapshot = issue && phase == TRAILER && index[1:0] == 2'd0;

  always_ff @(posedge flush_clock) begin
    if (rst)
      frame_number <= 16'd0;
    else if (done)
      frame_number <= frame_number + 16'd1;
  end

  always_ff @(posedge flush_clock) begin
    if (rst)
      dropping <= 1'b0;
    else if (phase == IDLE)
      dropping <= 1'b0;
    else if (write_held)
      dropping <= 1'b1;
  end

  always_ff @(posedge flush_clock) begin
    if (snapshot)
      reported_loss <= loss_pending;
  end

  always_ff @(posedge clk) begin
    if (rst)
      loss_pending <= 1'b0;
    else if (write_held && (busy || outstanding))
      loss_pending <= 1'b1;
    else if (snapshot && !dropping)
      loss_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      outstanding <= 1'b0;
    else
      outstanding <= push_valid | (outstanding & (push_free != 4'd8) & ~write_held);
  end

  // PUSH
  // The spot's window and position are selected a stage early and registered,
  // to keep the 64-way select off the path to the output FIFO. A WINDOW write
  // not yet taken into the tracker's position ring is read as the new centre.
  logic [63:0] bank_word;
  logic [16:0] window;
  logic [14:0] spot_x;
  logic [14:0] spot_y;
  logic [16:0] fetch_window;
  logic        fetch_reset;

  assign fetch_window = windows[17*fetch_select +: 17];
  assign fetch_reset  = position_reset[fetch_select];

  always_ff @(posedge flush_clock) begin
    window <= fetch_window;
    spot_x <= fetch_reset ? {fetch_window[7:0], 7'd0} : position_x[15*fetch_select +: 15];
    spot_y <= fetch_reset ? {fetch_window[15:8], 7'd0} : position_y[15*fetch_select +: 15];
  end

  assign bank_word = bank_data[64*send_select[2:0] +: 64];

  assign push_valid = send_valid & ~dropping;

  always_comb begin
    case (send_kind)
      WORD_HEADER:    push_data = {8'hf0, 40'd0, frame_number};
      WORD_HISTOGRAM: push_data = bank_word;
      WORD_POSITION:  push_data = {2'b00, send_select, 7'd0, window, 1'b0, spot_y, 1'b0, spot_x};
      default: begin
        case (send_select[1:0])
          2'd0:    push_data = {8'hf1, 4'd0, marker_mismatch, control_lost, reported_loss, 1'b0, reserved_total, discard_total, frame_number};
          2'd1:    push_data = {8'hf2, drop_total[55:0]};
          default: push_data = {8'hf3, drop_total[111:56]};
        endcase
      end
    endcase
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

  push_within_room: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !push_valid || write_held || push_free != 4'd0);
  start_when_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !start || !busy);

endmodule
