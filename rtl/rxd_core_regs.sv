// ----------------------------------------------------------------------------
// rxd_core_regs.sv   clk_core registers, statistics and request endpoint
// ----------------------------------------------------------------------------

module rxd_core_regs (
  input  logic          clk_core_t,
  input  logic          rst_core,
  input  logic          scan_en,

  // Request bundle from clk_div4
  input  logic          rq_core,
  input  logic          rq_epoch,
  input  logic [15:0]   rq_addr,
  input  logic          rq_write,
  input  logic [31:0]   rq_wdata,
  input  logic [63:0]   tbl_data,

  // Response to clk_div4
  output logic          core_busy,
  output logic          core_ack,
  output logic          core_ack_epoch,
  output logic [63:0]   core_rdata,

  // Counter table access
  output logic          cnt_start,
  output logic          cnt_write,
  output logic [2:0]    cnt_way,
  output logic [7:0]    cnt_index,
  output logic [63:0]   cnt_wdata,
  input  logic          cnt_done,
  input  logic [63:0]   cnt_rdata,

  // Frame events
  input  logic          ev_frame,
  input  logic          ev_lookup,
  input  logic          ev_exception,
  input  logic          ev_err_fcs,
  input  logic          ev_err_ip,
  input  logic          ev_err_l4,
  input  logic          ev_err_len,

  // Configuration
  output logic [15:0]   cfg_vxlan_port,
  output logic [15:0]   cfg_geneve_port,
  output logic [7:0]    cfg_exc_queue
);

  localparam logic [15:0] A_CONFIG    = 16'h000C;
  localparam logic [15:0] A_EXC_QUEUE = 16'h0010;
  localparam logic [15:0] A_TBL_CMD   = 16'h0400;

  // ==========================================================================
  // Statistics
  // ==========================================================================

  logic [31:0] stat_q [7];
  logic [6:0]  events;

  assign events = {ev_err_len, ev_err_l4, ev_err_ip, ev_err_fcs, ev_exception, ev_lookup, ev_frame};

  // Each count holds between its events, so it sits behind its own gate.
  for (genvar i = 0; i < 7; i++) begin : g_stat
    logic        stat_clock;
    logic [31:0] count_q;

    rxd_clock_gate u_gate (
      .clk     (clk_core_t),
      .en      (rst_core | events[i]),
      .test_en (scan_en),
      .gclk    (stat_clock)
    );

    always_ff @(posedge stat_clock) begin
      if (rst_core) begin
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
    S_TABLE,
    S_DONE
  } state_t;

  state_t      state_q;
  logic        rq_seen_q;
  logic [15:0] addr_q;
  logic        write_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk_core_t) begin
    if (rst_core) begin
      rq_seen_q <= 1'b0;
    end else begin
      rq_seen_q <= rq_core;
    end
  end

  logic [31:0] read_word;

  always_comb begin
    read_word = 32'd0;
    if (addr_q == A_CONFIG) begin
      read_word = {cfg_geneve_port, cfg_vxlan_port};
    end else if (addr_q == A_EXC_QUEUE) begin
      read_word = {24'd0, cfg_exc_queue};
    end else if (addr_q[15:8] == 8'h01 && addr_q[7:5] == 3'd0) begin
      case (addr_q[4:2])
        3'd0:    read_word = stat_q[0];
        3'd1:    read_word = stat_q[1];
        3'd2:    read_word = stat_q[2];
        3'd3:    read_word = stat_q[3];
        3'd4:    read_word = stat_q[4];
        3'd5:    read_word = stat_q[5];
        3'd6:    read_word = stat_q[6];
        default: read_word = 32'd0;
      endcase
    end
  end

  logic table_access;
  assign table_access = (addr_q == A_TBL_CMD) && write_q;

  // The request is staged only when it is taken, so its registers sit behind
  // a gate.
  logic request_clock;

  rxd_clock_gate u_request_gate (
    .clk     (clk_core_t),
    .en      (!rst_core && state_q == S_IDLE && rq_seen_q),
    .test_en (scan_en),
    .gclk    (request_clock)
  );

  always_ff @(posedge request_clock) begin
    addr_q         <= rq_addr;
    write_q        <= rq_write;
    wdata_q        <= rq_wdata;
    core_ack_epoch <= rq_epoch;
  end

  always_ff @(posedge clk_core_t) begin
    if (rst_core) begin
      state_q         <= S_IDLE;
      cnt_start       <= 1'b0;
      cfg_vxlan_port  <= 16'd4789;
      cfg_geneve_port <= 16'd6081;
      cfg_exc_queue   <= 8'd0;
    end else begin
      cnt_start <= 1'b0;
      case (state_q)
        S_IDLE: begin
          if (rq_seen_q) begin
            state_q <= S_WORK;
          end
        end
        S_WORK: begin
          if (table_access) begin
            cnt_start <= 1'b1;
            cnt_write <= wdata_q[31];
            cnt_way   <= wdata_q[22:20];
            cnt_index <= wdata_q[7:0];
            cnt_wdata <= tbl_data;
            state_q   <= S_TABLE;
          end else begin
            if (write_q && addr_q == A_CONFIG) begin
              cfg_vxlan_port  <= wdata_q[15:0];
              cfg_geneve_port <= wdata_q[31:16];
            end
            if (write_q && addr_q == A_EXC_QUEUE) begin
              cfg_exc_queue <= wdata_q[7:0];
            end
            core_rdata <= write_q ? 64'd0 : {32'd0, read_word};
            state_q    <= S_DONE;
          end
        end
        S_TABLE: begin
          if (cnt_done) begin
            core_rdata <= cnt_rdata;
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
  always_ff @(posedge clk_core_t) begin
    if (rst_core) begin
      core_busy <= 1'b0;
      core_ack  <= 1'b0;
    end else begin
      core_busy <= (state_q != S_IDLE) || rq_seen_q;
      core_ack  <= (state_q == S_DONE) && rq_seen_q;
    end
  end

endmodule
