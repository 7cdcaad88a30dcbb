// ----------------------------------------------------------------------------
// rxd_regs.sv   Register port, status and domain requests
// ----------------------------------------------------------------------------

module rxd_regs #(
  parameter int WAYS = 3
) (
  input  logic          clk_div4,
  input  logic          rst_div4,
  input  logic          rst_div4_next,
  input  logic          rst_core,
  input  logic          rst_div2,
  input  logic          scan_en,

  // Register port
  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [15:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,
  output logic          reg_irq,

  // State from clk_div2
  input  logic          init_busy,
  input  logic          learn_waiting,

  // Learn pop, toggled for each record handed to the requester
  output logic          learn_taken,

  // Request to the other domains, one bundle with a level per domain
  output logic          rq_core,
  output logic          rq_div2,
  output logic          rq_epoch,
  output logic [15:0]   rq_addr,
  output logic          rq_write,
  output logic [31:0]   rq_wdata,
  output logic [127:0]  tbl_data,

  // Response from clk_core
  input  logic          core_busy,
  input  logic          core_ack,
  input  logic          core_ack_epoch,
  input  logic [63:0]   core_rdata,

  // Response from clk_div2
  input  logic          div2_busy,
  input  logic          div2_ack,
  input  logic          div2_ack_epoch,
  input  logic [127:0]  div2_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5258_4431;

  localparam logic [15:0] A_ID        = 16'h0000;
  localparam logic [15:0] A_STATUS    = 16'h0004;
  localparam logic [15:0] A_IRQ_MASK  = 16'h0008;
  localparam logic [15:0] A_CONFIG    = 16'h000C;
  localparam logic [15:0] A_EXC_QUEUE = 16'h0010;
  localparam logic [15:0] A_WAYS      = 16'h0014;
  localparam logic [15:0] A_LEARN_0   = 16'h0200;
  localparam logic [15:0] A_LEARN_1   = 16'h0204;
  localparam logic [15:0] A_LEARN_2   = 16'h0208;
  localparam logic [15:0] A_TBL_CMD   = 16'h0400;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  // Every use of the port goes through these flops, which also keeps the
  // gated data words clear of the pins.
  logic        port_req_q;
  logic        port_we_q;
  logic [15:0] port_addr_q;
  logic [31:0] port_wdata_q;

  always_ff @(posedge clk_div4) begin
    port_we_q    <= reg_we;
    port_addr_q  <= reg_addr;
    port_wdata_q <= reg_wdata;
    if (rst_div4) begin
      port_req_q <= 1'b0;
    end else begin
      port_req_q <= reg_req;
    end
  end

  // ==========================================================================
  // Samples of the other domains
  // ==========================================================================

  // These run through rst_div4, so that the wait for an earlier request
  // after a reset sees the true state of the other side.
  logic         core_reset_s;
  logic         div2_reset_s;
  logic         init_s;
  logic         learn_s;
  logic         core_busy_s;
  logic         core_ack_s;
  logic         core_epoch_s;
  logic         div2_busy_s;
  logic         div2_ack_s;
  logic         div2_epoch_s;
  logic [63:0]  core_rdata_s;
  logic [127:0] div2_rdata_s;

  always_ff @(posedge clk_div4) begin
    core_reset_s <= rst_core;
    div2_reset_s <= rst_div2;
    init_s       <= init_busy;
    learn_s      <= learn_waiting;
    core_busy_s  <= core_busy;
    core_ack_s   <= core_ack;
    core_epoch_s <= core_ack_epoch;
    div2_busy_s  <= div2_busy;
    div2_ack_s   <= div2_ack;
    div2_epoch_s <= div2_ack_epoch;
    core_rdata_s <= core_rdata;
    div2_rdata_s <= div2_rdata;
  end

  // ==========================================================================
  // Epoch
  // ==========================================================================

  // Cleared at power-on, when every domain is in reset, and flipped at the
  // start of each later rst_div4.
  logic reset_seen_q;
  logic epoch_q;

  always_ff @(posedge clk_div4) begin
    reset_seen_q <= rst_div4;
    if (rst_div4 && core_reset_s && div2_reset_s) begin
      epoch_q <= 1'b0;
    end else if (rst_div4 && !reset_seen_q) begin
      epoch_q <= !epoch_q;
    end
  end

  assign rq_epoch = epoch_q;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic [3:0] cmd_table;
  logic [2:0] cmd_way;
  logic       cmd_way_ok;
  logic       cmd_counter;
  logic       is_stat_core;
  logic       is_stat_div2;
  logic       is_tbl_data;
  logic       to_core;
  logic       to_div2;

  assign cmd_table    = port_wdata_q[27:24];
  assign cmd_way      = port_wdata_q[22:20];
  // The meters hold 128 rows a bank, so an index with bit 7 set is unmapped.
  assign cmd_way_ok   = (cmd_table < 4'd2) ? (int'(cmd_way) < WAYS)
                                           : (cmd_way < 3'd2) && !(cmd_table == 4'd3 && port_wdata_q[7]);
  // Of the clk_core targets, only the counter tables wait for the pass.
  assign cmd_counter  = (port_addr_q == A_TBL_CMD) && port_we_q && (cmd_table == 4'd1);
  assign is_stat_core = (port_addr_q >= 16'h0100) && (port_addr_q <= 16'h0118) && (port_addr_q[1:0] == 2'b00);
  assign is_stat_div2 = (port_addr_q >= 16'h0120) && (port_addr_q <= 16'h0138) && (port_addr_q[1:0] == 2'b00);
  assign is_tbl_data  = (port_addr_q[15:4] == 12'h041) && (port_addr_q[1:0] == 2'b00);

  always_comb begin
    to_core = 1'b0;
    to_div2 = 1'b0;
    if (port_addr_q == A_CONFIG || port_addr_q == A_EXC_QUEUE) begin
      to_core = 1'b1;
    end else if (is_stat_core && !port_we_q) begin
      to_core = 1'b1;
    end else if ((is_stat_div2 || port_addr_q == A_LEARN_0) && !port_we_q) begin
      to_div2 = 1'b1;
    end else if (port_addr_q == A_TBL_CMD && port_we_q && cmd_way_ok) begin
      to_core = cmd_table == 4'd1;
      to_div2 = (cmd_table == 4'd0) || (cmd_table == 4'd2) || (cmd_table == 4'd3);
    end
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  typedef enum logic [1:0] {
    S_IDLE,
    S_WAIT,
    S_ACK,
    S_GAP
  } state_t;

  state_t state_q;

  logic held;
  logic core_open;
  logic div2_open;
  logic local_access;
  logic start_core;
  logic start_div2;
  logic core_answer;
  logic div2_answer;

  // An access starts and completes only at an edge at which the requester
  // still holds reg_req and after which the domain is not in reset. The
  // requester drops an access when rst_div4_n falls, and the reset reaches
  // this domain only three clk_reg edges later.
  assign held = reg_req && !rst_div4 && !rst_div4_next;

  // A new request waits until the other side is idle, which after rst_div4
  // means that it has finished or dropped the one before.
  assign core_open    = !core_reset_s && !(init_s && cmd_counter) && !core_busy_s && !core_ack_s;
  assign div2_open    = !div2_reset_s && !init_s && !div2_busy_s && !div2_ack_s;
  assign local_access = held && (state_q == S_IDLE) && port_req_q && !to_core && !to_div2;
  assign start_core   = held && (state_q == S_IDLE) && port_req_q && to_core && core_open;
  assign start_div2   = held && (state_q == S_IDLE) && port_req_q && to_div2 && div2_open;
  assign core_answer  = !rst_div4 && (state_q == S_WAIT) && rq_core && core_ack_s;
  assign div2_answer  = !rst_div4 && (state_q == S_WAIT) && rq_div2 && div2_ack_s;

  // A stale answer is dropped at once, and a current one waits while the
  // request is not held.
  logic answer_stale;
  logic answer_ok;

  assign answer_stale = (core_answer && core_epoch_s != epoch_q) || (div2_answer && div2_epoch_s != epoch_q);
  assign answer_ok    = held && ((core_answer && core_epoch_s == epoch_q) || (div2_answer && div2_epoch_s == epoch_q));

  always_ff @(posedge clk_div4) begin
    if (start_core || start_div2) begin
      rq_addr  <= port_addr_q;
      rq_write <= port_we_q;
      rq_wdata <= port_wdata_q;
    end
    if (rst_div4) begin
      state_q <= S_IDLE;
      rq_core <= 1'b0;
      rq_div2 <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      case (state_q)
        S_IDLE: begin
          if (local_access) begin
            reg_ack <= 1'b1;
            state_q <= S_ACK;
          end else if (start_core) begin
            rq_core <= 1'b1;
            state_q <= S_WAIT;
          end else if (start_div2) begin
            rq_div2 <= 1'b1;
            state_q <= S_WAIT;
          end
        end
        S_WAIT: begin
          if (answer_ok) begin
            rq_core <= 1'b0;
            rq_div2 <= 1'b0;
            reg_ack <= 1'b1;
            state_q <= S_ACK;
          end else if (answer_stale) begin
            rq_core <= 1'b0;
            rq_div2 <= 1'b0;
            state_q <= S_IDLE;
          end
        end
        // The port flops still hold the finished access for one cycle.
        S_ACK: begin
          state_q <= S_GAP;
        end
        default: begin
          state_q <= S_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Local registers
  // ==========================================================================

  logic [2:0]  reset_flags_q;
  logic [4:0]  irq_mask_q;
  logic [31:0] learn_1_q;
  logic [31:0] learn_2_q;
  logic [4:0]  status;
  logic [2:0]  status_clear;

  assign status       = {learn_s, init_s, reset_flags_q};
  assign status_clear = (local_access && port_we_q && port_addr_q == A_STATUS) ? port_wdata_q[2:0] : 3'd0;

  // The clk_core and clk_div2 flags live through rst_div4, so that a lone
  // rst_div4 reports only itself.
  always_ff @(posedge clk_div4) begin
    reset_flags_q[1:0] <= (reset_flags_q[1:0] & ~status_clear[1:0]) | {div2_reset_s, core_reset_s};
    if (rst_div4) begin
      reset_flags_q[2] <= 1'b1;
    end else if (status_clear[2]) begin
      reset_flags_q[2] <= 1'b0;
    end
  end

  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      irq_mask_q <= 5'h07;
      reg_irq    <= 1'b0;
    end else begin
      if (local_access && port_we_q && port_addr_q == A_IRQ_MASK) begin
        irq_mask_q <= port_wdata_q[4:0];
      end
      reg_irq <= |(status & irq_mask_q);
    end
  end

  // Learn record words
  logic learn_pop;

  assign learn_pop = answer_ok && rq_addr == A_LEARN_0 && div2_rdata_s[31];

  // The clk_div2 side frees the head only when this toggle moves, so a read
  // cut by rst_div4 leaves its record at the head. Cleared at power-on only,
  // since a flip at a lone rst_div4 would pop a record.
  always_ff @(posedge clk_div4) begin
    if (rst_div4 && core_reset_s && div2_reset_s) begin
      learn_taken <= 1'b0;
    end else if (learn_pop) begin
      learn_taken <= !learn_taken;
    end
  end

  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      learn_1_q <= 32'd0;
      learn_2_q <= 32'd0;
    end else if (learn_pop) begin
      learn_1_q <= div2_rdata_s[63:32];
      learn_2_q <= div2_rdata_s[95:64];
    end
  end

  // Table data words, each behind its own clock gate
  logic          table_read;
  logic          table_wide;
  logic [127:0]  table_word;
  logic [3:0]    data_write;
  logic [3:0]    data_load;
  logic [3:0]    data_en;
  logic [3:0]    data_clk;

  // A read of a 64-bit table leaves TBL_DATA2 and TBL_DATA3 as they are.
  assign table_read = answer_ok && rq_addr == A_TBL_CMD && !rq_wdata[31];
  assign table_wide = rq_wdata[27:24] == 4'd0;
  assign table_word = core_answer ? {64'd0, core_rdata_s} : div2_rdata_s;

  for (genvar n = 0; n < 4; n++) begin : g_data
    assign data_write[n] = local_access && port_we_q && is_tbl_data && (port_addr_q[3:2] == 2'(n));
    assign data_load[n]  = table_read && (n < 2 || table_wide);
    assign data_en[n]    = rst_div4 || data_write[n] || data_load[n];

    rxd_clock_gate u_gate (
      .clk     (clk_div4),
      .en      (data_en[n]),
      .test_en (scan_en),
      .gclk    (data_clk[n])
    );

    logic [31:0] word_q;

    always_ff @(posedge data_clk[n]) begin
      if (rst_div4) begin
        word_q <= 32'd0;
      end else if (data_load[n]) begin
        word_q <= table_word[n*32 +: 32];
      end else begin
        word_q <= port_wdata_q;
      end
    end

    assign tbl_data[n*32 +: 32] = word_q;
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] local_word;

  always_comb begin
    local_word = 32'd0;
    if (!port_we_q) begin
      case (port_addr_q)
        A_ID:       local_word = ID_VALUE;
        A_STATUS:   local_word = {27'd0, status};
        A_IRQ_MASK: local_word = {27'd0, irq_mask_q};
        A_WAYS:     local_word = 32'(WAYS);
        A_LEARN_1:  local_word = learn_1_q;
        A_LEARN_2:  local_word = learn_2_q;
        default: begin
          if (is_tbl_data) begin
            case (port_addr_q[3:2])
              2'd0:    local_word = tbl_data[31:0];
              2'd1:    local_word = tbl_data[63:32];
              2'd2:    local_word = tbl_data[95:64];
              default: local_word = tbl_data[127:96];
            endcase
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      reg_rdata <= 32'd0;
    end else if (local_access) begin
      reg_rdata <= local_word;
    end else if (answer_ok && !rq_write) begin
      reg_rdata <= core_answer ? core_rdata_s[31:0] : div2_rdata_s[31:0];
    end else begin
      reg_rdata <= 32'd0;
    end
  end

endmodule
