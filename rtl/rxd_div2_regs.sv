// ----------------------------------------------------------------------------
// rxd_div2_regs.sv   clk_div2 statistics and request endpoint
// ----------------------------------------------------------------------------

module rxd_div2_regs (
  input  logic          clk_div2,
  input  logic          rst_div2,
  input  logic          scan_en,

  // Request bundle from clk_div4
  input  logic          rq_div2,
  input  logic          rq_epoch,
  input  logic [15:0]   rq_addr,
  input  logic          rq_write,
  input  logic [31:0]   rq_wdata,
  input  logic [127:0]  tbl_data,

  // Response to clk_div4
  output logic          div2_busy,
  output logic          div2_ack,
  output logic          div2_ack_epoch,
  output logic [127:0]  div2_rdata,

  // Flow cache and tenant table
  output logic          lookup_start,
  output logic          lookup_tenant,
  output logic          table_write,
  output logic [2:0]    table_way,
  output logic [7:0]    table_index,
  output logic [127:0]  table_wdata,
  input  logic          lookup_done,
  input  logic [127:0]  lookup_rdata,

  // Meters
  output logic          meter_start,
  input  logic          meter_done,
  input  logic [63:0]   meter_rdata,

  // Learn pop
  output logic          pop_start,
  input  logic          pop_done,
  input  logic          pop_valid,
  input  logic [2:0]    pop_way,
  input  logic [7:0]    pop_set,
  input  logic [11:0]   pop_tenant,
  input  logic [63:0]   pop_fold,

  // Events
  input  logic          ev_hit,
  input  logic          ev_miss,
  input  logic          ev_insert,
  input  logic          ev_insert_drop,
  input  logic          ev_update_drop,
  input  logic          ev_revert,
  input  logic          ev_unknown_vni
);

  localparam logic [15:0] A_LEARN_0 = 16'h0200;
  localparam logic [15:0] A_TBL_CMD = 16'h0400;

  // ==========================================================================
  // Statistics
  // ==========================================================================

  logic [31:0] stat_q [7];
  logic [6:0]  events;

  assign events = {ev_update_drop, ev_unknown_vni, ev_revert, ev_insert_drop, ev_insert, ev_miss, ev_hit};

  // Each count holds between its events, so it sits behind its own gate.
  for (genvar i = 0; i < 7; i++) begin : g_stat
    logic        stat_clock;
    logic [31:0] count_q;

    rxd_clock_gate u_gate (
      .clk     (clk_div2),
      .en      (rst_div2 | events[i]),
      .test_en (scan_en),
      .gclk    (stat_clock)
    );

    always_ff @(posedge stat_clock) begin
      if (rst_div2) begin
        count_q <= 32'd0;
      end else begin
        count_q <= count_q + 32'd1;
      end
    end

    assign stat_q[i] = count_q;
  end

  // ==========================================================================
  // Request endpoint
  // ==========================================================================

  typedef enum logic [1:0] {
    S_IDLE,
    S_WORK,
    S_WAIT,
    S_DONE
  } state_t;

  state_t      state_q;
  logic        rq_seen_q;
  logic [15:0] addr_q;
  logic        write_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      rq_seen_q <= 1'b0;
    end else begin
      rq_seen_q <= rq_div2;
    end
  end

  // Statistics 0x120 to 0x138
  logic [2:0]  stat_index;
  logic [31:0] stat_word;

  assign stat_index = 3'(addr_q[5:2] - 4'd8);

  always_comb begin
    case (stat_index)
      3'd0:    stat_word = stat_q[0];
      3'd1:    stat_word = stat_q[1];
      3'd2:    stat_word = stat_q[2];
      3'd3:    stat_word = stat_q[3];
      3'd4:    stat_word = stat_q[4];
      3'd5:    stat_word = stat_q[5];
      3'd6:    stat_word = stat_q[6];
      default: stat_word = 32'd0;
    endcase
  end

  logic unused_command;
  assign unused_command = ^{wdata_q[30:26], wdata_q[23], wdata_q[19:8]};

  logic is_table;
  logic is_pop;
  logic is_meter;

  assign is_table = (addr_q == A_TBL_CMD) && write_q;
  assign is_pop   = addr_q == A_LEARN_0;
  assign is_meter = wdata_q[25:24] == 2'd3;

  // The request is staged only when it is taken, so its registers sit behind
  // a gate.
  logic request_clock;

  rxd_clock_gate u_request_gate (
    .clk     (clk_div2),
    .en      (!rst_div2 && state_q == S_IDLE && rq_seen_q),
    .test_en (scan_en),
    .gclk    (request_clock)
  );

  always_ff @(posedge request_clock) begin
    addr_q         <= rq_addr;
    write_q        <= rq_write;
    wdata_q        <= rq_wdata;
    div2_ack_epoch <= rq_epoch;
    table_wdata    <= tbl_data;
  end

  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      state_q      <= S_IDLE;
      lookup_start <= 1'b0;
      meter_start  <= 1'b0;
      pop_start    <= 1'b0;
    end else begin
      lookup_start <= 1'b0;
      meter_start  <= 1'b0;
      pop_start    <= 1'b0;
      case (state_q)
        S_IDLE: begin
          if (rq_seen_q) begin
            state_q <= S_WORK;
          end
        end
        S_WORK: begin
          table_write   <= wdata_q[31];
          table_way     <= wdata_q[22:20];
          table_index   <= wdata_q[7:0];
          lookup_tenant <= wdata_q[25];
          if (is_table) begin
            lookup_start <= !is_meter;
            meter_start  <= is_meter;
            state_q      <= S_WAIT;
          end else if (is_pop) begin
            pop_start <= 1'b1;
            state_q   <= S_WAIT;
          end else begin
            div2_rdata <= {96'd0, stat_word};
            state_q    <= S_DONE;
          end
        end
        S_WAIT: begin
          if (lookup_done) begin
            div2_rdata <= lookup_rdata;
            state_q    <= S_DONE;
          end else if (meter_done) begin
            div2_rdata <= {64'd0, meter_rdata};
            state_q    <= S_DONE;
          end else if (pop_done) begin
            div2_rdata <= {32'd0, pop_fold, pop_valid, 4'd0, pop_way, pop_set, 4'd0, pop_tenant};
            state_q    <= S_DONE;
          end
        end
        default: begin
          if (!rq_seen_q) begin
            state_q <= S_IDLE;
          end
        end
      endcase
    end
  end

  // Response levels are flops of their own, for the crossing
  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      div2_busy <= 1'b0;
      div2_ack  <= 1'b0;
    end else begin
      div2_busy <= (state_q != S_IDLE) || rq_seen_q;
      div2_ack  <= (state_q == S_DONE) && rq_seen_q;
    end
  end

endmodule
