// Per-SPAD count macro shared by two histogram banks.
module count_pair #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int PAIR = 0  // names the instance only
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic [1:0]   count_valid,
  input  logic [2*7-1:0] count_address,
  input  logic [2*2-1:0] count_field,
  output logic [1:0]   count_taken,

  input  logic         tracker_read,
  input  logic [6:0]   tracker_address,
  output logic [63:0]  tracker_data,

  input  logic         sweep_active,
  input  logic [6:0]   sweep_address,

  output logic         idle
);

  // COUNT QUEUES
  // Entry: word address without the bank bit, which is the queue number, and field.
  logic [1:0][3:0][7:0] entry;
  logic [1:0][2:0]      write_pointer;
  logic [1:0][2:0]      read_pointer;
  logic [1:0]           waiting;
  logic [1:0][7:0]      head;

  genvar queue;
  generate
    for (queue = 0; queue < 2; queue++) begin : g_queue
      always_ff @(posedge clk) begin
        if (rst)
          write_pointer[queue] <= 3'd0;
        else if (count_valid[queue])
          write_pointer[queue] <= write_pointer[queue] + 3'd1;
      end

      always_ff @(posedge clk) begin
        if (rst)
          read_pointer[queue] <= 3'd0;
        else if (count_taken[queue])
          read_pointer[queue] <= read_pointer[queue] + 3'd1;
      end

      always_ff @(posedge clk) begin
        if (count_valid[queue])
          entry[queue][write_pointer[queue][1:0]] <= {count_address[7*queue +: 6], count_field[2*queue +: 2]};
      end

      assign waiting[queue] = write_pointer[queue] != read_pointer[queue];
      assign head[queue]    = entry[queue][read_pointer[queue][1:0]];
    end
  endgenerate

  // ROUND ROBIN
  logic last_served;  // queue 1 was served last
  logic serve_second;
  logic serve;

  assign serve_second = waiting[1] & (~waiting[0] | ~last_served);
  assign serve        = |waiting;
  assign count_taken  = {serve_second, waiting[0] & ~serve_second};

  always_ff @(posedge clk) begin
    if (rst)
      last_served <= 1'b0;
    else if (serve)
      last_served <= serve_second;
  end

  // MACRO PORTS
  logic [8:0]  serve_key;  // word address and field
  logic        read;
  logic [6:0]  read_address;
  logic [63:0] read_data;
  logic        clear;
  logic [6:0]  clear_address;
  logic        write;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  assign serve_key    = {serve_second, head[serve_second]};
  assign read         = serve | tracker_read;
  assign read_address = tracker_read ? tracker_address : serve_key[8:2];

  // Tracker reads clear their word at the read edge, which still returns the old word.
  assign clear         = sweep_active | tracker_read;
  assign clear_address = sweep_active ? sweep_address : tracker_address;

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
      update_valid <= serve;
  end

  // The match is taken a cycle early so that only a 2:1 mux follows the field select.
  always_ff @(posedge clk) begin
    update_key    <= serve_key;
    forward       <= update_valid & (serve_key == update_key);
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

  // TRACKER WORD
  logic tracker_pending;
  logic tracker_enable;
  logic tracker_clock;

  always_ff @(posedge clk) begin
    if (rst)
      tracker_pending <= 1'b0;
    else
      tracker_pending <= tracker_read;
  end

  // Closed in capture, so the tracker word keeps what the chain shifted in.
  assign tracker_enable = tracker_pending & ~test_mode;

  clock_gate u_tracker_gate (
    .clk     (clk),
    .enable  (tracker_enable),
    .scan_en (scan_en),
    .gclk    (tracker_clock)
  );

  always_ff @(posedge tracker_clock) begin
    tracker_data <= read_data;
  end

  assign idle = ~serve & ~update_valid;

  // CHECKS
  // Registers start unknown, so the checks wait for a reset to have acted.
  logic checks_armed;            // assertions only

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  generate
    for (queue = 0; queue < 2; queue++) begin : g_queue_check
      queue_not_full: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !count_valid[queue] || (write_pointer[queue] ^ read_pointer[queue]) != 3'b100);
      bank_bit_matches: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !count_valid[queue] || count_address[7*queue+6] == queue[0]);
    end
  endgenerate

  update_written_next_cycle: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !$past(serve) || (write && !clear));
  update_alone_on_ports: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !((serve || update_valid) && clear));

endmodule
