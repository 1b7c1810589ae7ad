// Histogram port that sends whole frames and pads one cut short by a core reset.
module hist_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        fifo_valid,
  input  logic [63:0] fifo_data,
  output logic        fifo_pop,
  input  logic        writer_held,
  output logic [63:0] hist_data,
  output logic        hist_valid,
  input  logic        hist_ready
);

  // FRAME LAYOUT
  localparam logic [10:0] TRAILER_FIRST = 11'd1089;
  localparam logic [10:0] TRAILER_LAST  = 11'd1091;
  localparam logic [7:0]  HEADER_TYPE   = 8'hF0;

  typedef enum logic [1:0] {
    BETWEEN,
    FORWARD,
    ABORT
  } port_state_t;

  port_state_t state;
  logic [10:0] position;        // frame position of the next word loaded
  logic [15:0] frame_number;
  logic        output_valid;
  logic [63:0] output_data;
  logic        load_free;
  logic        is_header;
  logic        take_header;
  logic        take_word;
  logic        take_pad;
  logic [63:0] pad_word;

  // OUTPUT REGISTER
  // The valid pin drops as soon as the synchronized reset rises, a cycle before the register clears.
  assign hist_valid = output_valid && !rst;
  assign hist_data  = output_data;
  assign load_free  = !output_valid || hist_ready;

  // WORD SELECTION
  assign is_header   = fifo_data[63:56] == HEADER_TYPE;
  assign take_header = state == BETWEEN && fifo_valid && is_header && load_free;
  assign take_word   = state == FORWARD && !writer_held && fifo_valid && load_free;
  assign take_pad    = state == ABORT && load_free;

  // Words other than a header between frames are dropped.
  assign fifo_pop = take_header || take_word || (state == BETWEEN && fifo_valid && !is_header);

  // Padding and abort trailer
  always_comb begin
    pad_word = '0;
    if (position == TRAILER_FIRST) begin
      pad_word = {8'hF1, 8'h01, 32'h0, frame_number};
    end else if (position == TRAILER_FIRST + 11'd1) begin
      pad_word = {8'hF2, 56'h0};
    end else if (position == TRAILER_LAST) begin
      pad_word = {8'hF3, 56'h0};
    end
  end

  // FRAME STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= BETWEEN;
      position     <= '0;
      output_valid <= 1'b0;
    end else begin
      if (take_header || take_word || take_pad) begin
        output_valid <= 1'b1;
      end else if (hist_ready) begin
        output_valid <= 1'b0;
      end

      case (state)
        BETWEEN: begin
          if (take_header) begin
            state    <= FORWARD;
            position <= 11'd1;
          end
        end
        FORWARD: begin
          if (writer_held) begin
            state <= ABORT;
          end else if (take_word) begin
            position <= position + 11'd1;
            if (position == TRAILER_LAST) begin
              state    <= BETWEEN;
              position <= '0;
            end
          end
        end
        default: begin
          if (take_pad) begin
            position <= position + 11'd1;
            if (position == TRAILER_LAST) begin
              state    <= BETWEEN;
              position <= '0;
            end
          end
        end
      endcase
    end
  end

  // Output data and frame number
  always_ff @(posedge clk) begin
    if (take_header || take_word) begin
      output_data <= fifo_data;
    end else if (take_pad) begin
      output_data <= pad_word;
    end
    if (take_header) begin
      frame_number <= fifo_data[15:0];
    end
  end

  // ASSERTIONS
  // A reset that is still unknown at power-up disables them too.
  word_held_until_taken : assert property (@(posedge clk) disable iff (rst !== 1'b0) !($past(hist_valid && !hist_ready) && !$past(rst)) || (hist_valid && hist_data == $past(hist_data)));
  pad_within_frame : assert property (@(posedge clk) disable iff (rst !== 1'b0) state == BETWEEN || position <= TRAILER_LAST);

endmodule
