// ----------------------------------------------------------------------------
// rxd_commit.sv   In-order commit and revert of frame updates
// ----------------------------------------------------------------------------

module rxd_commit (
  input  logic         clk_div2,
  input  logic         rst_div2,
  input  logic         flush,
  input  logic         init_running,

  // Request and verdict
  input  logic         req_seen,
  input  logic [5:0]   req_seq,
  input  logic         vrd_valid,
  input  logic [5:0]   vrd_seq,
  input  logic         vrd_bad,

  // Undo records
  input  logic         ud_wen,
  input  logic [5:0]   ud_waddr,
  output logic         ud_ren,
  output logic [5:0]   ud_raddr,
  input  logic [63:0]  ud_rdata0,
  input  logic [63:0]  ud_rdata1,

  // Counter slot A about to be issued, from the hit stage
  input  logic         hit_valid,
  input  logic [1:0]   hit_count_op,
  input  logic [2:0]   hit_way,

  // Counter slot B
  output logic [1:0]   slot_b_op,
  output logic [2:0]   slot_b_way,
  output logic [7:0]   slot_b_set,
  output logic [13:0]  slot_b_bytes,
  output logic [2:0]   slot_b_pit,

  // Token return
  input  logic         ret_full,
  output logic         ret_push,
  output logic [7:0]   ret_meter,
  output logic [13:0]  ret_bytes,

  // Pending-insert table
  output logic         cmt_fire,
  output logic [5:0]   cmt_seq,
  output logic         cmt_bad,
  output logic         cmt_pit_user,
  output logic [2:0]   cmt_pit_index,
  input  logic         cmt_end_bad,

  output logic         ev_revert
);

  localparam logic [1:0] B_DEC     = 2'd1;
  localparam logic [1:0] B_RESTORE = 2'd2;

  // ==========================================================================
  // Verdict and record tables by seq
  // ==========================================================================

  logic        vrd_valid_q;
  logic [5:0]  vrd_seq_q;
  logic        vrd_bad_q;

  // Plain capture from clk_core
  always_ff @(posedge clk_div2) begin
    vrd_seq_q <= vrd_seq;
    vrd_bad_q <= vrd_bad;
    if (rst_div2) begin
      vrd_valid_q <= 1'b0;
    end else begin
      vrd_valid_q <= vrd_valid;
    end
  end

  logic [63:0] verdict_q;
  logic [63:0] bad_q;
  logic [63:0] record_q;

  // Read stage
  logic        read_valid_q;
  logic [5:0]  read_seq_q;
  logic [5:0]  next_q;
  logic        head_ready;
  logic        issue;
  logic        idle;

  assign head_ready = verdict_q[next_q] && record_q[next_q];
  assign idle       = !read_valid_q && (record_q == 64'd0);

  // ==========================================================================
  // Commit of the record read at the last edge
  // ==========================================================================

  logic        rec_count;
  logic        rec_taken;
  logic [2:0]  rec_way;
  logic [7:0]  rec_set;
  logic [7:0]  rec_meter;
  logic [13:0] rec_bytes;
  logic        rec_pit_user;
  logic [2:0]  rec_pit_index;
  logic        bad;
  logic        need_slot_b;
  logic        slot_clash;
  logic        stall;

  assign rec_count     = ud_rdata0[63];
  assign rec_taken     = ud_rdata0[62];
  assign rec_way       = ud_rdata0[61:59];
  assign rec_set       = ud_rdata0[58:51];
  assign rec_meter     = ud_rdata0[50:43];
  assign rec_bytes     = ud_rdata0[42:29];
  assign rec_pit_user  = ud_rdata1[63];
  assign rec_pit_index = ud_rdata1[62:60];
  assign bad           = bad_q[read_seq_q];

  // A decrement or restore shares the clk_div2 cycle with the slot A request
  // issued at the same edge, so it waits while both name one way. This keeps
  // it ahead of any later restart of a line it frees.
  assign need_slot_b = bad && rec_count;
  assign slot_clash  = need_slot_b && hit_valid && (hit_count_op != 2'd0) && (hit_way == rec_way);
  assign stall       = slot_clash || (bad && rec_taken && ret_full);

  assign cmt_fire      = read_valid_q && !stall && !flush;
  assign cmt_seq       = read_seq_q;
  assign cmt_bad       = bad;
  assign cmt_pit_user  = rec_pit_user;
  assign cmt_pit_index = rec_pit_index;

  assign issue    = head_ready && (!read_valid_q || cmt_fire) && !flush;
  assign ud_ren   = issue;
  assign ud_raddr = next_q;

  // Unused record fields
  logic unused_record;
  assign unused_record = ^{ud_rdata0[28:0], ud_rdata1[59:0]};

  // ==========================================================================
  // State
  // ==========================================================================

  always_ff @(posedge clk_div2) begin
    if (rst_div2 || flush) begin
      verdict_q    <= 64'd0;
      bad_q        <= 64'd0;
      record_q     <= 64'd0;
      read_valid_q <= 1'b0;
      read_seq_q   <= 6'd0;
      next_q       <= 6'd0;
    end else begin
      for (int s = 0; s < 64; s++) begin
        if (req_seen && req_seq == 6'(s)) begin
          verdict_q[s] <= 1'b0;
        end else if (vrd_valid_q && vrd_seq_q == 6'(s)) begin
          verdict_q[s] <= 1'b1;
          bad_q[s]     <= vrd_bad_q;
        end else if (cmt_fire && read_seq_q == 6'(s)) begin
          verdict_q[s] <= 1'b0;
        end
        if (ud_wen && !init_running && ud_waddr == 6'(s)) begin
          record_q[s] <= 1'b1;
        end else if (cmt_fire && read_seq_q == 6'(s)) begin
          record_q[s] <= 1'b0;
        end
      end

      if (issue) begin
        read_valid_q <= 1'b1;
        read_seq_q   <= next_q;
        next_q       <= next_q + 6'd1;
      end else begin
        if (cmt_fire) begin
          read_valid_q <= 1'b0;
        end
        // With nothing outstanding, the next record written is the head.
        if (idle && ud_wen && !init_running) begin
          next_q <= ud_waddr;
        end
      end
    end
  end

  // ==========================================================================
  // Reverts
  // ==========================================================================

  // Token returns enter the meter queue at the commit edge.
  assign ret_push  = cmt_fire && bad && rec_taken;
  assign ret_meter = rec_meter;
  assign ret_bytes = rec_bytes;

  always_ff @(posedge clk_div2) begin
    slot_b_way   <= rec_way;
    slot_b_set   <= rec_set;
    slot_b_bytes <= rec_bytes;
    slot_b_pit   <= rec_pit_index;
    if (rst_div2 || flush) begin
      slot_b_op <= 2'd0;
      ev_revert <= 1'b0;
    end else begin
      slot_b_op <= 2'd0;
      if (cmt_fire && need_slot_b) begin
        slot_b_op <= (rec_pit_user && cmt_end_bad) ? B_RESTORE : B_DEC;
      end
      ev_revert <= cmt_fire && bad && rec_count;
    end
  end

endmodule
