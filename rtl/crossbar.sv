// Credit-based crossbar that carries hits from the eight lanes to the eight histogram banks.
module crossbar (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  // lane side
  input  logic [7:0]     lane_hit_valid,
  input  logic [8*3-1:0] lane_hit_bank,
  input  logic [8*3-1:0] lane_hit_band,
  input  logic [8*6-1:0] lane_hit_bin,
  input  logic [8*5-1:0] lane_hit_spad,
  output logic [7:0]     lane_hit_ready,

  // bank side
  output logic [7:0]     bank_hit_valid,
  output logic [8*3-1:0] bank_hit_band,
  output logic [8*6-1:0] bank_hit_bin,
  output logic [8*5-1:0] bank_hit_spad,
  input  logic [7:0]     bank_ready,

  output logic           idle
);

  localparam int HIT_WIDTH = 14;   // band, bin, spad

  // Lane-bank pairs are flattened as 8 lane + bank on the lane side and 8 bank + lane on the bank side.
  logic [63:0]             launch_valid;      // [8*lane + bank]
  logic [8*HIT_WIDTH-1:0]  launch_hit;        // [lane]
  logic [63:0]             credit_return;     // [8*bank + lane]
  logic [63:0]             arrival_pending;   // [8*bank + lane]

  // Registers start unknown, so the checks wait for a reset to have acted.
  logic checks_armed;            // assertions only

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // LANE SIDE (STAGE 4)
  genvar lane;
  genvar bank;
  generate
    for (lane = 0; lane < 8; lane++) begin : g_lane
      logic [2:0] target;
      logic [7:0] credit_available;
      logic [7:0] take;

      assign target = lane_hit_bank[3*lane +: 3];

      for (bank = 0; bank < 8; bank++) begin : g_credit
        logic [1:0] credit;

        // one credit per arrival entry
        always_ff @(posedge clk) begin
          if (rst) begin
            credit <= 2'd2;
          end else begin
            credit <= credit - {1'b0, take[bank]} + {1'b0, credit_return[8*bank + lane]};
          end
        end

        assign credit_available[bank] = credit != 2'd0;
        assign take[bank]             = lane_hit_valid[lane] && (target == 3'(bank)) && credit_available[bank];

        always_ff @(posedge clk) begin
          if (!rst && checks_armed) begin
            credit_bounded: assert (credit <= 2'd2);
          end
        end
      end

      // Ready looks only at this lane's own hit and credits.
      assign lane_hit_ready[lane] = credit_available[target];

      always_ff @(posedge clk) begin
        if (rst) begin
          launch_valid[8*lane +: 8] <= 8'd0;
        end else begin
          launch_valid[8*lane +: 8] <= take;
        end
      end

      always_ff @(posedge clk) begin
        launch_hit[HIT_WIDTH*lane +: HIT_WIDTH] <= {lane_hit_band[3*lane +: 3], lane_hit_bin[6*lane +: 6], lane_hit_spad[5*lane +: 5]};
      end

      // LATENCY
      logic accepted;

      always_ff @(posedge clk) begin
        accepted <= !rst && lane_hit_valid[lane] && lane_hit_ready[lane];
        if (!rst && checks_armed && accepted) begin
          hit_in_stage_4: assert (launch_valid[8*lane +: 8] != 8'd0);
        end
      end
    end
  endgenerate

  // BANK SIDE (STAGES 5 AND 6)
  generate
    for (bank = 0; bank < 8; bank++) begin : g_bank
      logic [7:0]             request;
      logic [7:0]             arriving;
      logic [8*HIT_WIDTH-1:0] head;
      logic [7:0]             priority_lane;   // one-hot, first lane in round-robin order
      logic [7:0]             masked;
      logic [7:0]             grant;
      logic [HIT_WIDTH-1:0]   granted_hit;

      // ARRIVAL BUFFERS
      for (lane = 0; lane < 8; lane++) begin : g_arrival
        logic                 write;
        logic                 write_pointer;
        logic                 read_pointer;
        logic [1:0]           count;
        logic [HIT_WIDTH-1:0] entry_0;
        logic [HIT_WIDTH-1:0] entry_1;
        logic                 entry_0_clock;
        logic                 entry_1_clock;

        assign write          = launch_valid[8*lane + bank];
        assign arriving[lane] = write;

        // The launch register drives the buffer entries directly, so the far crossing is register to register.
        clock_gate u_entry_0_gate (
          .clk     (clk),
          .enable  (write && !write_pointer),
          .scan_en (scan_en),
          .gclk    (entry_0_clock)
        );

        clock_gate u_entry_1_gate (
          .clk     (clk),
          .enable  (write && write_pointer),
          .scan_en (scan_en),
          .gclk    (entry_1_clock)
        );

        always_ff @(posedge entry_0_clock) begin
          entry_0 <= launch_hit[HIT_WIDTH*lane +: HIT_WIDTH];
        end

        always_ff @(posedge entry_1_clock) begin
          entry_1 <= launch_hit[HIT_WIDTH*lane +: HIT_WIDTH];
        end

        always_ff @(posedge clk) begin
          if (rst) begin
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
            count         <= 2'd0;
          end else begin
            write_pointer <= write_pointer ^ write;
            read_pointer  <= read_pointer ^ grant[lane];
            count         <= count + {1'b0, write} - {1'b0, grant[lane]};
          end
        end

        assign request[lane]                          = count != 2'd0;
        assign arrival_pending[8*bank + lane]         = request[lane];
        assign head[HIT_WIDTH*lane +: HIT_WIDTH]      = read_pointer ? entry_1 : entry_0;

        always_ff @(posedge clk) begin
          if (!rst && checks_armed) begin
            arrival_no_overflow: assert (!(write && count == 2'd2));
          end
        end
      end

      // ROUND-ROBIN ARBITER
      // priority lane upward, then from lane 0
      assign masked = request & ~(priority_lane - 8'd1);
      assign grant  = !bank_ready[bank] ? 8'd0 : (masked != 8'd0) ? (masked & (~masked + 8'd1)) : (request & (~request + 8'd1));

      always_ff @(posedge clk) begin
        if (rst) begin
          priority_lane <= 8'd1;
        end else if (grant != 8'd0) begin
          priority_lane <= {grant[6:0], grant[7]};
        end
      end

      always_comb begin
        granted_hit = '0;
        for (int j = 0; j < 8; j++) begin
          granted_hit = granted_hit | ({HIT_WIDTH{grant[j]}} & head[HIT_WIDTH*j +: HIT_WIDTH]);
        end
      end

      // OUTPUT REGISTER AND CREDIT RETURN
      always_ff @(posedge clk) begin
        if (rst) begin
          bank_hit_valid[bank]         <= 1'b0;
          credit_return[8*bank +: 8]   <= 8'd0;
        end else begin
          bank_hit_valid[bank]         <= grant != 8'd0;
          credit_return[8*bank +: 8]   <= grant;
        end
      end

      always_ff @(posedge clk) begin
        bank_hit_band[3*bank +: 3] <= granted_hit[13:11];
        bank_hit_bin[6*bank +: 6]  <= granted_hit[10:5];
        bank_hit_spad[5*bank +: 5] <= granted_hit[4:0];
      end

      // LATENCY
      logic lone_arrival;
      logic lone_granted;

      always_ff @(posedge clk) begin
        lone_arrival <= !rst && (arriving != 8'd0) && ((arriving & (arriving - 8'd1)) == 8'd0) && (request == 8'd0);
        lone_granted <= !rst && lone_arrival && bank_ready[bank];
        if (!rst && checks_armed && lone_arrival) begin
          hit_in_stage_5: assert (request != 8'd0);
        end
        if (!rst && checks_armed && lone_granted) begin
          hit_in_stage_6: assert (bank_hit_valid[bank]);
        end
      end
    end
  endgenerate

  assign idle = (launch_valid == 64'd0) && (arrival_pending == 64'd0) && (bank_hit_valid == 8'd0);

endmodule
