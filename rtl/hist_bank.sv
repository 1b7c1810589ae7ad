// Histogram bank that counts hits into the time bins of its eight spots.
module hist_bank #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        hit_valid,
  input  logic [2:0]  hit_band,
  input  logic [5:0]  hit_bin,
  input  logic [4:0]  hit_spad,
  output logic        ready,

  output logic        count_valid,
  output logic [6:0]  count_address,
  output logic [1:0]  count_field,
  input  logic        count_taken,

  input  logic        flush_read,
  input  logic [6:0]  flush_address,
  output logic [63:0] flush_data,

  input  logic        sweep_active,
  input  logic [6:0]  sweep_address,

  output logic        idle
);

  // COUNT QUEUE CREDITS
  logic [2:0] credits;  // free entries of this bank's queue in the count pair

  always_ff @(posedge clk) begin
    if (rst)
      credits <= 3'd4;
    else
      credits <= credits - {2'b0, hit_valid} + {2'b0, count_taken};
  end

  // A hit granted now is registered by the crossbar and arrives next cycle.
  assign ready = credits > {2'b0, hit_valid};

  assign count_valid   = hit_valid;
  assign count_address = {BANK[0], hit_band, hit_spad[4:2]};
  assign count_field   = hit_spad[1:0];

  // MACRO PORTS
  logic [8:0]  hit_key;  // word address and field
  logic        read;
  logic [6:0]  read_address;
  logic [63:0] read_data;
  logic        clear;
  logic [6:0]  clear_address;
  logic        write;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  assign hit_key      = {hit_band, hit_bin};
  assign read         = hit_valid | flush_read;
  assign read_address = flush_read ? flush_address : hit_key[8:2];

  // Flush reads clear their word at the read edge, which still returns the old word.
  assign clear         = sweep_active | flush_read;
  assign clear_address = sweep_active ? sweep_address : flush_address;

  sram_128x64 u_sram (
    .clk           (clk),
    .scan_en       (scan_en),
    .read          (read),
    .read_address  (read_address),
    .read_data     (read_data),
    .write         (write),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // INCREMENT STAGE
  logic        update_valid;
  logic [8:0]  update_key;
  logic        forward;        // the previous write went to this field
  logic [15:0] written_count;  // field value of the previous write
  logic [15:0] stored_count;
  logic [15:0] current_count;
  logic [15:0] next_count;
  logic        select_written;

  always_ff @(posedge clk) begin
    if (rst)
      update_valid <= 1'b0;
    else
      update_valid <= hit_valid;
  end

  // The match is taken a cycle early so that only a 2:1 mux follows the field select.
  always_ff @(posedge clk) begin
    update_key    <= hit_key;
    forward       <= update_valid & (hit_key == update_key);
    written_count <= next_count;
  end

  // The previous write changed only its own field, so forwarding that field
  // alone is the bit-wise merge under its mask.
  assign stored_count  = read_data[16*update_key[1:0] +: 16];

  // Test mode takes the written count, so a capture never loads the SRAM's word.
  assign select_written = forward | test_mode;
  assign current_count = select_written ? written_count : stored_count;
  assign next_count    = current_count + {15'd0, ~&current_count};

  assign write         = update_valid | clear;
  assign write_address = clear ? clear_address : update_key[8:2];
  assign write_data    = {4{clear ? 16'd0 : next_count}};

  logic [3:0] field_select;

  assign field_select = 4'b0001 << update_key[1:0];
  assign write_mask   = clear ? '1 : {{16{field_select[3]}}, {16{field_select[2]}}, {16{field_select[1]}}, {16{field_select[0]}}};

  // FLUSH WORD
  logic flush_pending;
  logic flush_enable;
  logic flush_clock;

  always_ff @(posedge clk) begin
    if (rst)
      flush_pending <= 1'b0;
    else
      flush_pending <= flush_read;
  end

  // Closed in capture, so the flush word keeps what the chain shifted in.
  assign flush_enable = flush_pending & ~test_mode;

  clock_gate u_flush_gate (
    .clk     (clk),
    .enable  (flush_enable),
    .scan_en (scan_en),
    .gclk    (flush_clock)
  );

  always_ff @(posedge flush_clock) begin
    flush_data <= read_data;
  end

  assign idle = ~hit_valid & ~update_valid;

  // CHECKS
  // Registers start unknown, so the checks wait for a reset to have acted.
  logic checks_armed;            // assertions only

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  hit_written_next_cycle: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !$past(hit_valid) || (write && !clear));
  hit_has_credit: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !hit_valid || credits != 3'd0);
  credits_bounded: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) credits <= 3'd4);
  hit_alone_on_ports: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !((hit_valid || update_valid) && clear));

endmodule
