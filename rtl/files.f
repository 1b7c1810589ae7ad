rtl/clock_mux.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/sram_128x64.sv
rtl/lane_capture.sv
rtl/lane_fifo.sv
rtl/lane_reader.sv
rtl/matcher.sv
rtl/lane_slice.sv
rtl/crossbar.sv
rtl/hist_bank.sv
rtl/count_pair.sv
rtl/window_table.sv
rtl/config_regs.sv
rtl/tracker_divider.sv
rtl/tracker_engine.sv
rtl/tracker.sv
rtl/frame_control.sv
rtl/status_counters.sv
rtl/frame_flush.sv
rtl/out_fifo.sv
rtl/hist_port.sv
rtl/saharsa_mpr.sv
