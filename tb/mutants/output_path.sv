module output_path (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        dsp_clk,
  input  logic        dsp_rst,
  input  logic        push_valid,
  input  logic [63:0] push_data,
  output logic [3:0]  push_free,
  output logic        write_held,
  output logic [63:0] hist_word,
  output logic        hist_valid,
  input  logic        hist_ready
);

  logic        fifo_valid;
  logic [63:0] fifo_data;
  logic        fifo_pop;
  logic        writer_held;
  logic [63:0] hist_data;

  out_fifo u_out_fifo (
    .core_clk   (core_clk),
    .core_rst   (core_rst),
    .dsp_clk    (dsp_clk),
    .dsp_rst    (dsp_rst),
    .scan_en    (1'b0),
    .push_valid (push_valid),
    .push_data  (push_data),
    .push_free  (push_free),
    .write_held (write_held),
    .pop_valid  (fifo_valid),
    .pop_data   (fifo_data),
    .pop        (fifo_pop),
    .read_held  (writer_held)
  );

  hist_port u_hist_port (
    .clk         (dsp_clk),
    .rst         (dsp_rst),
    .fifo_valid  (fifo_valid),
    .fifo_data   (fifo_data),
    .fifo_pop    (fifo_pop),
    .writer_held (writer_held),
    .hist_data   (hist_data),
    .hist_valid  (hist_valid),
    .hist_ready  (hist_ready)
  );

  // The interface leaves hist_data free while hist_valid is low.
  assign hist_word = hist_valid ? hist_data : 64'd0;

endmodule
