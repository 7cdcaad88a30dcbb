// ----------------------------------------------------------------------------
// rxd_commit.sv   In-order commit and revert of frame updates
// ----------------------------------------------------------------------------

module rxd_commit (
  input  logic         clk_div2,
  input  logic         rst_div2,
  input  logic         flush,
  input  logic         init_running,
  input  logic         scan_en,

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

  // Register counter access waiting in rxd_counters (clk_core registers)
  input  logic         reg_waiting,
  input  logic [2:0]   reg_way,

  // Sets in the lookup, for the ways held by queued requests
  input  logic [7:0]   probe_set_next,
  input  logic [7:0]   probe_set,
  output logic [7:0]   queue_held,
  output logic         queue_high,
  output logic         restore_done,
  output logic [2:0]   restore_pit,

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
  logic        queue_full;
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

  assign need_slot_b = bad && rec_count;
  assign stall       = (need_slot_b && queue_full) || (bad && rec_taken && ret_full);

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
    if (rst_div2 || flush) begin
      ev_revert <= 1'b0;
    end else begin
      ev_revert <= cmt_fire && bad && (rec_count || rec_taken);
    end
  end

  // ==========================================================================
  // Slot B queue
  // ==========================================================================

  // Above the threshold of 8 at most 12 DECs of frames in flight and 8
  // RESTOREs can still arrive, so 32 entries never fill.
  localparam int DEPTH = 32;

  logic [DEPTH-1:0] q_valid_q;
  logic             q_restore_q [DEPTH];
  logic [2:0]       q_way_q [DEPTH];
  logic [7:0]       q_set_q [DEPTH];
  logic [13:0]      q_bytes_q [DEPTH];
  logic [2:0]       q_pit_q [DEPTH];
  logic [4:0]       q_head_q;
  logic [4:0]       q_tail_q;
  logic [5:0]       q_count_q;

  logic        push;
  logic        push_restore;
  logic        pop;
  logic        head_restore;
  logic [2:0]  head_way;
  logic [7:0]  head_set;
  logic [13:0] head_bytes;
  logic [2:0]  head_pit;

  assign push         = cmt_fire && need_slot_b;
  assign push_restore = rec_pit_user && cmt_end_bad;
  assign queue_full   = q_count_q == 6'(DEPTH);

  assign head_restore = q_restore_q[q_head_q];
  assign head_way     = q_way_q[q_head_q];
  assign head_set     = q_set_q[q_head_q];
  assign head_bytes   = q_bytes_q[q_head_q];
  assign head_pit     = q_pit_q[q_head_q];

  // Plain capture from clk_core
  logic       reg_waiting_q;
  logic [2:0] reg_way_q;

  always_ff @(posedge clk_div2) begin
    reg_way_q <= reg_way;
    if (rst_div2) begin
      reg_waiting_q <= 1'b0;
    end else begin
      reg_waiting_q <= reg_waiting;
    end
  end

  // A waiting register counter access is given one clk_div2 cycle in which
  // slot A leaves its way free, and the head waits in that cycle. The flag is
  // seen late and stays up for two edges after the access has run, so the
  // cycle is given once and not again until the flag falls.
  logic reg_given_q;
  logic reg_give;

  assign reg_give = reg_waiting_q && !reg_given_q
                    && !(hit_valid && (hit_count_op != 2'd0) && (hit_way == reg_way_q));

  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      reg_given_q <= 1'b0;
    end else begin
      reg_given_q <= reg_waiting_q && (reg_given_q || reg_give);
    end
  end

  // The head shares its clk_div2 cycle with the slot A request issued at the
  // same edge, so it waits while both name one way.
  assign pop = q_valid_q[q_head_q] && !reg_give
               && !(hit_valid && (hit_count_op != 2'd0) && (hit_way == head_way));

  always_ff @(posedge clk_div2) begin
    if (rst_div2 || flush) begin
      q_valid_q <= '0;
      q_head_q  <= 5'd0;
      q_tail_q  <= 5'd0;
      q_count_q <= 6'd0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && q_tail_q == 5'(i)) begin
          q_valid_q[i] <= 1'b1;
        end else if (pop && q_head_q == 5'(i)) begin
          q_valid_q[i] <= 1'b0;
        end
      end
      if (push) begin
        q_tail_q <= q_tail_q + 5'd1;
      end
      if (pop) begin
        q_head_q <= q_head_q + 5'd1;
      end
      q_count_q <= q_count_q + {5'd0, push} - {5'd0, pop};
    end
  end

  // Request fields, behind a clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_queue
    logic load;
    logic entry_clk;

    assign load = push && (q_tail_q == 5'(i));

    rxd_clock_gate u_gate (
      .clk     (clk_div2),
      .en      (load),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [28:0] word_q;

    always_ff @(posedge entry_clk) begin
      word_q <= {push_restore, rec_way, rec_set, rec_bytes, rec_pit_index};
    end

    assign q_restore_q[i] = word_q[28];
    assign q_way_q[i]     = word_q[27:25];
    assign q_set_q[i]     = word_q[24:17];
    assign q_bytes_q[i]   = word_q[16:3];
    assign q_pit_q[i]     = word_q[2:0];
  end

  // Threshold at which the hit stage stops counter updates
  logic [5:0] q_count_next;

  assign q_count_next = q_count_q + {5'd0, push} - {5'd0, pop};

  always_ff @(posedge clk_div2) begin
    if (rst_div2 || flush) begin
      queue_high <= 1'b0;
    end else begin
      queue_high <= q_count_next >= 6'd8;
    end
  end

  // Issue to rxd_counters
  always_ff @(posedge clk_div2) begin
    slot_b_way   <= head_way;
    slot_b_set   <= head_set;
    slot_b_bytes <= head_bytes;
    slot_b_pit   <= head_pit;
    if (rst_div2 || flush) begin
      slot_b_op <= 2'd0;
    end else if (pop) begin
      slot_b_op <= head_restore ? B_RESTORE : B_DEC;
    end else begin
      slot_b_op <= 2'd0;
    end
  end

  assign restore_done = pop && head_restore && !flush;
  assign restore_pit  = head_pit;

  // ==========================================================================
  // Ways held by queued requests
  // ==========================================================================

  // Set compares are made a cycle early against the queue as it stands after
  // the next edge. A request leaving at the hit edge runs ahead of any
  // restart decided there, and one entering at that edge is matched late.
  logic [DEPTH-1:0] q_match_q;

  always_ff @(posedge clk_div2) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && q_tail_q == 5'(i)) begin
        q_match_q[i] <= rec_set == probe_set_next;
      end else begin
        q_match_q[i] <= q_set_q[i] == probe_set_next;
      end
    end
  end

  always_comb begin
    queue_held = 8'd0;
    for (int i = 0; i < DEPTH; i++) begin
      if (q_valid_q[i] && q_match_q[i] && !(pop && q_head_q == 5'(i))) begin
        queue_held[q_way_q[i]] = 1'b1;
      end
    end
    if (push && rec_set == probe_set) begin
      queue_held[rec_way] = 1'b1;
    end
  end

endmodule
