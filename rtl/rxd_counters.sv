// ----------------------------------------------------------------------------
// rxd_counters.sv   Per-way flow counters, two slots a clk_div2 cycle
// ----------------------------------------------------------------------------

module rxd_counters #(
  parameter int WAYS = 3
) (
  input  logic                 clk_core_t,
  input  logic                 rst_core,
  input  logic                 div2_first,
  input  logic                 scan_en,

  // Slot A from rxd_action (clk_div2 registers)
  input  logic [1:0]           slot_a_op,
  input  logic [2:0]           slot_a_way,
  input  logic [7:0]           slot_a_set,
  input  logic [13:0]          slot_a_bytes,
  input  logic [2:0]           slot_a_pit,

  // Slot B from rxd_commit (clk_div2 registers)
  input  logic [1:0]           slot_b_op,
  input  logic [2:0]           slot_b_way,
  input  logic [7:0]           slot_b_set,
  input  logic [13:0]          slot_b_bytes,
  input  logic [2:0]           slot_b_pit,

  // Initialisation pass (clk_div2 registers)
  input  logic                 init_running,
  input  logic [7:0]           init_index,

  // Register access
  input  logic                 reg_start,
  input  logic                 reg_write,
  input  logic [2:0]           reg_way,
  input  logic [7:0]           reg_index,
  input  logic [63:0]          reg_wdata,
  output logic                 reg_waiting,
  output logic                 reg_done,
  output logic [63:0]          reg_rdata,

  // Counter SRAMs
  output logic [WAYS-1:0]      cnt_ce,
  output logic [WAYS-1:0]      cnt_we,
  output logic [WAYS*8-1:0]    cnt_addr,
  output logic [WAYS*64-1:0]   cnt_wdata,
  input  logic [WAYS*64-1:0]   cnt_rdata
);

  localparam logic [1:0] A_RESTART = 2'd2;
  localparam logic [1:0] B_DEC     = 2'd1;
  localparam logic [1:0] B_RESTORE = 2'd2;

  // ==========================================================================
  // Capture at the end of the first clk_core cycle
  // ==========================================================================

  logic [1:0]  a_op_q;
  logic [2:0]  a_way_q;
  logic [7:0]  a_set_q;
  logic [13:0] a_bytes_q;
  logic [2:0]  a_pit_q;
  logic [1:0]  b_op_q;
  logic [2:0]  b_way_q;
  logic [7:0]  b_set_q;
  logic [13:0] b_bytes_q;
  logic [2:0]  b_pit_q;
  logic        init_q;
  logic [7:0]  init_index_q;

  always_ff @(posedge clk_core_t) begin
    if (div2_first) begin
      a_way_q      <= slot_a_way;
      a_set_q      <= slot_a_set;
      a_bytes_q    <= slot_a_bytes;
      a_pit_q      <= slot_a_pit;
      b_way_q      <= slot_b_way;
      b_set_q      <= slot_b_set;
      b_bytes_q    <= slot_b_bytes;
      b_pit_q      <= slot_b_pit;
      init_index_q <= init_index;
    end
    if (rst_core) begin
      a_op_q <= 2'd0;
      b_op_q <= 2'd0;
      init_q <= 1'b0;
    end else if (div2_first) begin
      a_op_q <= slot_a_op;
      b_op_q <= slot_b_op;
      init_q <= init_running;
    end
  end

  // ==========================================================================
  // Register access, in slot B when commit leaves it empty
  // ==========================================================================

  // The request fields stay still in rxd_core_regs until done.
  logic        reg_pending_q;
  logic        reg_go;

  assign reg_go = !div2_first && reg_pending_q && !init_q && (b_op_q == 2'd0)
                  && !((a_op_q != 2'd0) && (a_way_q == reg_way));

  always_ff @(posedge clk_core_t) begin
    if (rst_core) begin
      reg_pending_q <= 1'b0;
    end else if (reg_start) begin
      reg_pending_q <= 1'b1;
    end else if (reg_go) begin
      reg_pending_q <= 1'b0;
    end
  end

  assign reg_waiting = reg_pending_q;

  // ==========================================================================
  // Reads in the second cycle, writes at the next clk_div2 edge
  // ==========================================================================

  logic [1:0]  wa_op_q;
  logic [2:0]  wa_way_q;
  logic [7:0]  wa_set_q;
  logic [13:0] wa_bytes_q;
  logic [2:0]  wa_pit_q;
  logic [1:0]  wb_op_q;
  logic [2:0]  wb_way_q;
  logic [7:0]  wb_set_q;
  logic [13:0] wb_bytes_q;
  logic [2:0]  wb_pit_q;
  logic        wr_go_q;
  logic        wi_q;
  logic [7:0]  wi_index_q;

  always_ff @(posedge clk_core_t) begin
    if (!div2_first) begin
      wa_way_q   <= a_way_q;
      wa_set_q   <= a_set_q;
      wa_bytes_q <= a_bytes_q;
      wa_pit_q   <= a_pit_q;
      wb_way_q   <= b_way_q;
      wb_set_q   <= b_set_q;
      wb_bytes_q <= b_bytes_q;
      wb_pit_q   <= b_pit_q;
      wi_index_q <= init_index_q;
    end
    if (rst_core) begin
      wa_op_q <= 2'd0;
      wb_op_q <= 2'd0;
      wr_go_q <= 1'b0;
      wi_q    <= 1'b0;
    end else if (!div2_first) begin
      wa_op_q <= init_q ? 2'd0 : a_op_q;
      wb_op_q <= init_q ? 2'd0 : b_op_q;
      wr_go_q <= reg_go;
      wi_q    <= init_q;
    end
  end

  // ==========================================================================
  // Read-modify-write data
  // ==========================================================================

  logic [63:0] saved_q [8];
  logic [63:0] a_word;
  logic [63:0] b_word;
  logic [63:0] r_word;
  logic [63:0] a_next;
  logic [63:0] b_next;

  always_comb begin
    a_word = 64'd0;
    b_word = 64'd0;
    r_word = 64'd0;
    for (int w = 0; w < WAYS; w++) begin
      if (wa_way_q == 3'(w)) begin
        a_word = cnt_rdata[w*64 +: 64];
      end
      if (wb_way_q == 3'(w)) begin
        b_word = cnt_rdata[w*64 +: 64];
      end
      if (reg_way == 3'(w)) begin
        r_word = cnt_rdata[w*64 +: 64];
      end
    end
  end

  // Packets and bytes wrap apart
  always_comb begin
    if (wa_op_q == A_RESTART) begin
      a_next = {24'd1, 26'd0, wa_bytes_q};
    end else begin
      a_next = {a_word[63:40] + 24'd1, a_word[39:0] + {26'd0, wa_bytes_q}};
    end
    if (wb_op_q == B_RESTORE) begin
      b_next = saved_q[wb_pit_q];
    end else begin
      b_next = {b_word[63:40] - 24'd1, b_word[39:0] - {26'd0, wb_bytes_q}};
    end
  end

  // ==========================================================================
  // SRAM ports
  // ==========================================================================

  always_comb begin
    cnt_ce    = '0;
    cnt_we    = '0;
    cnt_addr  = '0;
    cnt_wdata = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (!div2_first) begin
        if ((a_op_q != 2'd0) && !init_q && (a_way_q == 3'(w))) begin
          cnt_ce[w]          = 1'b1;
          cnt_addr[w*8 +: 8] = a_set_q;
        end else if ((b_op_q == B_DEC) && !init_q && (b_way_q == 3'(w))) begin
          cnt_ce[w]          = 1'b1;
          cnt_addr[w*8 +: 8] = b_set_q;
        end else if (reg_go && !reg_write && (reg_way == 3'(w))) begin
          cnt_ce[w]          = 1'b1;
          cnt_addr[w*8 +: 8] = reg_index;
        end
      end else begin
        if (wi_q) begin
          cnt_ce[w]          = 1'b1;
          cnt_we[w]          = 1'b1;
          cnt_addr[w*8 +: 8] = wi_index_q;
        end else if ((wa_op_q != 2'd0) && (wa_way_q == 3'(w))) begin
          cnt_ce[w]            = 1'b1;
          cnt_we[w]            = 1'b1;
          cnt_addr[w*8 +: 8]   = wa_set_q;
          cnt_wdata[w*64 +: 64] = a_next;
        end else if ((wb_op_q != 2'd0) && (wb_way_q == 3'(w))) begin
          cnt_ce[w]            = 1'b1;
          cnt_we[w]            = 1'b1;
          cnt_addr[w*8 +: 8]   = wb_set_q;
          cnt_wdata[w*64 +: 64] = b_next;
        end else if (wr_go_q && reg_write && (reg_way == 3'(w))) begin
          cnt_ce[w]            = 1'b1;
          cnt_we[w]            = 1'b1;
          cnt_addr[w*8 +: 8]   = reg_index;
          cnt_wdata[w*64 +: 64] = reg_wdata;
        end
      end
    end
  end

  // ==========================================================================
  // Saved counters, by pending-insert index
  // ==========================================================================

  logic [7:0] saved_clk;
  logic [7:0] saved_en;

  for (genvar e = 0; e < 8; e++) begin : g_saved
    assign saved_en[e] = div2_first && (wa_op_q == A_RESTART) && (wa_pit_q == 3'(e));

    rxd_clock_gate u_gate (
      .clk     (clk_core_t),
      .en      (saved_en[e]),
      .test_en (scan_en),
      .gclk    (saved_clk[e])
    );

    logic [63:0] word_q;

    always_ff @(posedge saved_clk[e]) begin
      word_q <= a_word;
    end

    assign saved_q[e] = word_q;
  end

  // ==========================================================================
  // Register result
  // ==========================================================================

  // Read data is taken by rxd_core_regs in the cycle after the read
  assign reg_done  = div2_first && wr_go_q;
  assign reg_rdata = r_word;

endmodule
