// ----------------------------------------------------------------------------
// rxd_action.sv   Meters, counter requests, undo records and results
// ----------------------------------------------------------------------------

module rxd_action (
  input  logic         clk_div2,
  input  logic         rst_div2,
  input  logic         flush,

  // Hit stage
  input  logic         hit_valid,
  input  logic         hit_result,
  input  logic [5:0]   hit_seq,
  input  logic [3:0]   hit_class,
  input  logic         hit_hit,
  input  logic [2:0]   hit_way,
  input  logic [7:0]   hit_set,
  input  logic [11:0]  hit_tenant,
  input  logic [7:0]   hit_queue,
  input  logic [13:0]  hit_bytes,
  input  logic [15:0]  hit_action,
  input  logic [1:0]   hit_count_op,
  input  logic         hit_pit_user,
  input  logic [2:0]   hit_pit_index,

  // Meter banks
  output logic [1:0]   mt_wen,
  output logic [13:0]  mt_waddr,
  output logic [127:0] mt_wdata,
  output logic [1:0]   mt_ren,
  output logic [13:0]  mt_raddr,
  input  logic [127:0] mt_rdata,

  // Counter slot A
  output logic [1:0]   slot_a_op,
  output logic [2:0]   slot_a_way,
  output logic [7:0]   slot_a_set,
  output logic [13:0]  slot_a_bytes,
  output logic [2:0]   slot_a_pit,

  // Undo records
  output logic         ud_wen,
  output logic [5:0]   ud_waddr,
  output logic [63:0]  ud_wdata0,
  output logic [63:0]  ud_wdata1,

  // Token returns from commit
  input  logic         ret_push,
  input  logic [7:0]   ret_meter,
  input  logic [13:0]  ret_bytes,
  output logic         ret_full,

  // Register access to the meters
  input  logic         tbl_start,
  input  logic         tbl_write,
  input  logic         tbl_bank,
  input  logic [6:0]   tbl_row,
  input  logic [63:0]  tbl_wdata,
  output logic         tbl_done,
  output logic [63:0]  tbl_rdata,

  // Initialisation pass
  input  logic         init_running,
  input  logic         init_config,
  input  logic [7:0]   init_index,

  // Result to clk_core
  output logic         res_valid,
  output logic [5:0]   res_seq,
  output logic [3:0]   res_class,
  output logic         res_hit,
  output logic [2:0]   res_way,
  output logic [7:0]   res_set,
  output logic [11:0]  res_tenant,
  output logic [7:0]   res_queue,
  output logic [1:0]   res_color
);

  // ==========================================================================
  // Tick counter
  // ==========================================================================

  logic [5:0]  prescale_q;
  logic [15:0] now_q;

  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      prescale_q <= 6'd0;
      now_q      <= 16'd0;
    end else begin
      prescale_q <= prescale_q + 6'd1;
      if (prescale_q == 6'd63) begin
        now_q <= now_q + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Meter read for the frame
  // ==========================================================================

  logic       frame_read;
  logic       frame_bank;

  assign frame_read = hit_valid && hit_result && (hit_class < 4'd2) && hit_action[15];
  assign frame_bank = hit_action[0];

  // Action bits 14 to 8 are carried in the line but have no use here
  logic unused_action;
  assign unused_action = ^hit_action[14:8];

  // ==========================================================================
  // Token returns and register accesses
  // ==========================================================================

  // Returns wait in a short queue, and commit stops while it is full.
  logic [1:0]  ret_head_q;
  logic [1:0]  ret_tail_q;
  logic [2:0]  ret_count_q;
  logic [7:0]  ret_meter_q [4];
  logic [13:0] ret_bytes_q [4];

  // The register request fields stay still in rxd_div2_regs until done.
  logic        reg_pending_q;

  logic        ret_ready;
  logic        reg_ready;
  logic        maint_return;
  logic        maint_register;
  logic        maint_bank;
  logic [6:0]  maint_row;

  assign ret_ready      = ret_count_q != 3'd0;
  assign ret_full       = ret_count_q == 3'd4;
  assign maint_bank     = ret_ready ? ret_meter_q[ret_head_q][0] : tbl_bank;
  assign maint_row      = ret_ready ? ret_meter_q[ret_head_q][7:1] : tbl_row;
  assign reg_ready      = reg_pending_q && !ret_ready;
  assign maint_return   = ret_ready && !(frame_read && frame_bank == maint_bank);
  assign maint_register = reg_ready && !(frame_read && frame_bank == maint_bank);

  always_ff @(posedge clk_div2) begin
    if (ret_push) begin
      ret_meter_q[ret_tail_q] <= ret_meter;
      ret_bytes_q[ret_tail_q] <= ret_bytes;
    end
    if (rst_div2 || flush) begin
      ret_head_q  <= 2'd0;
      ret_tail_q  <= 2'd0;
      ret_count_q <= 3'd0;
    end else begin
      if (ret_push) begin
        ret_tail_q <= ret_tail_q + 2'd1;
      end
      if (maint_return) begin
        ret_head_q <= ret_head_q + 2'd1;
      end
      ret_count_q <= ret_count_q + {2'd0, ret_push} - {2'd0, maint_return};
    end
  end

  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      reg_pending_q <= 1'b0;
    end else if (tbl_start) begin
      reg_pending_q <= 1'b1;
    end else if (maint_register) begin
      reg_pending_q <= 1'b0;
    end
  end

  // Read ports
  always_comb begin
    mt_ren   = 2'b00;
    mt_raddr = {maint_row, maint_row};
    if (frame_read) begin
      mt_ren[frame_bank] = 1'b1;
      // Two arms, not a part-select at bank * 7: one RTL reader sizes that
      // product to one bit and loses the upper bank.
      if (frame_bank) begin
        mt_raddr[13:7] = hit_action[7:1];
      end else begin
        mt_raddr[6:0] = hit_action[7:1];
      end
    end
    if (maint_return || maint_register) begin
      mt_ren[maint_bank] = 1'b1;
    end
  end

  // ==========================================================================
  // Stage 6, meter word
  // ==========================================================================

  logic        s6_valid_q;
  logic        s6_result_q;
  logic        s6_meter_q;
  logic [5:0]  s6_seq_q;
  logic [3:0]  s6_class_q;
  logic        s6_hit_q;
  logic [2:0]  s6_way_q;
  logic [7:0]  s6_set_q;
  logic [11:0] s6_tenant_q;
  logic [7:0]  s6_queue_q;
  logic [13:0] s6_bytes_q;
  logic [7:0]  s6_meter_index_q;
  logic        s6_count_q;
  logic        s6_pit_user_q;
  logic [2:0]  s6_pit_index_q;

  always_ff @(posedge clk_div2) begin
    s6_seq_q         <= hit_seq;
    s6_class_q       <= hit_class;
    s6_hit_q         <= hit_hit;
    s6_way_q         <= hit_way;
    s6_set_q         <= hit_set;
    s6_tenant_q      <= hit_tenant;
    s6_queue_q       <= hit_queue;
    s6_bytes_q       <= hit_bytes;
    s6_meter_index_q <= hit_action[7:0];
    s6_pit_index_q   <= hit_pit_index;
    if (rst_div2 || flush) begin
      s6_valid_q    <= 1'b0;
      s6_result_q   <= 1'b0;
      s6_meter_q    <= 1'b0;
      s6_count_q    <= 1'b0;
      s6_pit_user_q <= 1'b0;
    end else begin
      s6_valid_q    <= hit_valid;
      s6_result_q   <= hit_result;
      s6_meter_q    <= frame_read;
      s6_count_q    <= hit_valid && (hit_count_op != 2'd0);
      s6_pit_user_q <= hit_valid && hit_pit_user;
    end
  end

  // Counter slot A
  always_ff @(posedge clk_div2) begin
    slot_a_way   <= hit_way;
    slot_a_set   <= hit_set;
    slot_a_bytes <= hit_bytes;
    slot_a_pit   <= hit_pit_index;
    if (rst_div2 || flush) begin
      slot_a_op <= 2'd0;
    end else begin
      slot_a_op <= hit_valid ? hit_count_op : 2'd0;
    end
  end

  // Maintenance access
  logic        m_return_q;
  logic        m_register_q;
  logic        m_bank_q;
  logic [6:0]  m_row_q;
  logic [13:0] m_bytes_q;

  always_ff @(posedge clk_div2) begin
    m_bank_q  <= maint_bank;
    m_row_q   <= maint_row;
    m_bytes_q <= ret_bytes_q[ret_head_q];
    if (rst_div2 || flush) begin
      m_return_q   <= 1'b0;
      m_register_q <= 1'b0;
    end else begin
      m_return_q   <= maint_return;
      m_register_q <= maint_register;
    end
  end

  // ==========================================================================
  // Bypass of the word written at the read edge
  // ==========================================================================

  // The source of each word read is settled at the read edge. It is bank 0,
  // bank 1 or the word written at that same edge, kept in a register of its
  // own.
  logic        frame_write;
  logic [63:0] frame_word_next;
  logic [63:0] maint_word_next;
  logic        maint_writes;
  logic        frame_from_frame;
  logic        frame_from_maint;
  logic        maint_from_frame;
  logic        maint_from_maint;

  assign frame_write      = s6_meter_q;
  assign frame_from_frame = frame_write && (s6_meter_index_q == hit_action[7:0]);
  assign frame_from_maint = maint_writes && ({m_row_q, m_bank_q} == hit_action[7:0]);
  assign maint_from_frame = frame_write && (s6_meter_index_q == {maint_row, maint_bank});
  assign maint_from_maint = maint_writes && ({m_row_q, m_bank_q} == {maint_row, maint_bank});

  logic [2:0]  frame_source_q;
  logic [2:0]  maint_source_q;
  logic [63:0] frame_bypass_q;
  logic [63:0] maint_bypass_q;

  always_ff @(posedge clk_div2) begin
    frame_source_q <= {frame_from_frame || frame_from_maint,
                       !(frame_from_frame || frame_from_maint) && frame_bank,
                       !(frame_from_frame || frame_from_maint) && !frame_bank};
    maint_source_q <= {maint_from_frame || maint_from_maint,
                       !(maint_from_frame || maint_from_maint) && maint_bank,
                       !(maint_from_frame || maint_from_maint) && !maint_bank};
    frame_bypass_q <= frame_from_frame ? frame_word_next : maint_word_next;
    maint_bypass_q <= maint_from_frame ? frame_word_next : maint_word_next;
  end

  logic [63:0] frame_word;
  logic [63:0] maint_word;

  assign frame_word = ({64{frame_source_q[2]}} & frame_bypass_q)
                    | ({64{frame_source_q[1]}} & mt_rdata[127:64])
                    | ({64{frame_source_q[0]}} & mt_rdata[63:0]);
  assign maint_word = ({64{maint_source_q[2]}} & maint_bypass_q)
                    | ({64{maint_source_q[1]}} & mt_rdata[127:64])
                    | ({64{maint_source_q[0]}} & mt_rdata[63:0]);

  // ==========================================================================
  // Frame meter update
  // ==========================================================================

  logic [11:0] rate;
  logic [11:0] burst;
  logic [15:0] stamp;
  logic [23:0] tokens;
  logic [17:0] cap;
  logic [15:0] elapsed;
  logic [27:0] refill;

  assign rate    = frame_word[63:52];
  assign burst   = frame_word[51:40];
  assign stamp   = frame_word[39:24];
  assign tokens  = frame_word[23:0];
  assign cap     = {burst, 6'd0};
  assign elapsed = now_q - stamp;
  assign refill  = elapsed * rate;

  // The differences that do not need the product are formed beside the
  // multiplier, so that one adder follows it before the outcome is picked.
  logic [30:0] tokens_less_cap;
  logic [30:0] tokens_less_bytes;
  logic [30:0] cap_less_bytes;
  logic [30:0] over_cap;
  logic [30:0] after_take;
  logic [30:0] sum;
  logic        saturated;
  logic        green_sum;
  logic        green_cap;
  logic        green;
  logic [23:0] tokens_next;

  assign tokens_less_cap   = {7'd0, tokens} - {13'd0, cap};
  assign tokens_less_bytes = {7'd0, tokens} - {17'd0, s6_bytes_q};
  assign cap_less_bytes    = {13'd0, cap} - {17'd0, s6_bytes_q};
  assign over_cap          = tokens_less_cap + {3'd0, refill};
  assign after_take        = tokens_less_bytes + {3'd0, refill};
  assign sum               = {7'd0, tokens} + {3'd0, refill};
  assign saturated         = !over_cap[30];
  assign green_sum         = !after_take[30];
  assign green_cap         = !cap_less_bytes[30];
  assign green             = saturated ? green_cap : green_sum;

  always_comb begin
    if (saturated) begin
      tokens_next = green_cap ? cap_less_bytes[23:0] : {6'd0, cap};
    end else begin
      tokens_next = green_sum ? after_take[23:0] : sum[23:0];
    end
  end

  assign frame_word_next = {rate, burst, now_q, tokens_next};

  logic unused_arithmetic;
  assign unused_arithmetic = ^{cap_less_bytes[29:24], over_cap[29:0], after_take[29:24], sum[30:24]};

  // ==========================================================================
  // Token return
  // ==========================================================================

  logic [24:0] returned;
  logic [17:0] maint_cap;
  logic [23:0] maint_tokens;
  assign returned        = {1'b0, maint_word[23:0]} + {11'd0, m_bytes_q};
  assign maint_cap       = {maint_word[51:40], 6'd0};
  assign maint_tokens    = (returned >= {7'd0, maint_cap}) ? {6'd0, maint_cap} : returned[23:0];
  assign maint_word_next = m_register_q ? tbl_wdata : {maint_word[63:24], maint_tokens};

  // ==========================================================================
  // Meter writes
  // ==========================================================================

  assign maint_writes = m_return_q || (m_register_q && tbl_write);

  always_comb begin
    mt_wen   = 2'b00;
    mt_waddr = {m_row_q, m_row_q};
    mt_wdata = {maint_word_next, maint_word_next};
    if (maint_writes) begin
      mt_wen[m_bank_q] = 1'b1;
    end
    if (s6_meter_q) begin
      mt_wen[s6_meter_index_q[0]] = 1'b1;
      if (s6_meter_index_q[0]) begin
        mt_waddr[13:7]   = s6_meter_index_q[7:1];
        mt_wdata[127:64] = frame_word_next;
      end else begin
        mt_waddr[6:0]    = s6_meter_index_q[7:1];
        mt_wdata[63:0]   = frame_word_next;
      end
    end
    if (init_config && !init_index[7]) begin
      mt_wen   = 2'b11;
      mt_waddr = {init_index[6:0], init_index[6:0]};
      mt_wdata = 128'd0;
    end
  end

  // Register read data, taken in the cycle after the read
  assign tbl_done  = m_register_q;
  assign tbl_rdata = maint_word;

  // ==========================================================================
  // Stage 7, result and undo record
  // ==========================================================================

  logic taken;

  assign taken = s6_meter_q && green;

  always_ff @(posedge clk_div2) begin
    res_seq    <= s6_seq_q;
    res_class  <= s6_class_q;
    res_hit    <= s6_hit_q;
    res_way    <= s6_way_q;
    res_set    <= s6_set_q;
    res_tenant <= s6_tenant_q;
    res_queue  <= s6_queue_q;
    res_color  <= s6_meter_q ? (green ? 2'd1 : 2'd2) : 2'd0;
    if (rst_div2 || flush) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= s6_valid_q && s6_result_q;
    end
  end

  // The record is written at the same edge as the result, and cleared by the
  // initialisation pass.
  always_comb begin
    ud_wen    = s6_valid_q && !flush;
    ud_waddr  = s6_seq_q;
    ud_wdata0 = {s6_count_q, taken, s6_way_q, s6_set_q, s6_meter_index_q, s6_bytes_q, s6_seq_q, 23'd0};
    ud_wdata1 = {s6_pit_user_q, s6_pit_index_q, s6_seq_q, 54'd0};
    if (init_running) begin
      ud_wen    = 1'b1;
      ud_waddr  = init_index[5:0];
      ud_wdata0 = 64'd0;
      ud_wdata1 = 64'd0;
    end
  end

endmodule
