// ----------------------------------------------------------------------------
// rxd_lookup.sv   Tenant and flow-cache lookup with pending inserts
// ----------------------------------------------------------------------------

module rxd_lookup #(
  parameter int WAYS = 3
) (
  input  logic                  clk_div2,
  input  logic                  rst_div2,
  input  logic                  rst_core,
  input  logic                  rst_div4,
  input  logic                  scan_en,

  // Request halves from clk_core
  input  logic                  lkq_a_valid,
  input  logic [5:0]            lkq_a_seq,
  input  logic [23:0]           lkq_a_vni,
  input  logic [13:0]           lkq_a_bytes,
  input  logic                  lkq_a_kind,
  input  logic                  lkq_b_valid,
  input  logic [5:0]            lkq_b_seq,
  input  logic [63:0]           lkq_b_fold,
  input  logic                  lkq_b_lookup,
  input  logic [3:0]            lkq_b_class,

  // Tenant table, two ways on one address
  output logic [1:0]            tt_ce,
  output logic [1:0]            tt_we,
  output logic [7:0]            tt_addr,
  output logic [63:0]           tt_wdata,
  input  logic [127:0]          tt_rdata,

  // Flow cache, all ways on one address
  output logic [WAYS-1:0]       fc_ce,
  output logic [WAYS-1:0]       fc_we,
  output logic [7:0]            fc_addr,
  output logic [127:0]          fc_wdata,
  input  logic [WAYS*128-1:0]   fc_rdata,

  // Hit stage
  output logic                  hit_valid,
  output logic                  hit_result,
  output logic [5:0]            hit_seq,
  output logic [3:0]            hit_class,
  output logic                  hit_hit,
  output logic [2:0]            hit_way,
  output logic [7:0]            hit_set,
  output logic [11:0]           hit_tenant,
  output logic [7:0]            hit_queue,
  output logic [13:0]           hit_bytes,
  output logic [15:0]           hit_action,
  output logic [1:0]            hit_count_op,
  output logic                  hit_pit_user,
  output logic [2:0]            hit_pit_index,

  // Statistics pulses
  output logic                  ev_hit,
  output logic                  ev_miss,
  output logic                  ev_insert,
  output logic                  ev_insert_drop,
  output logic                  ev_update_drop,
  output logic                  ev_unknown_vni,

  // Learn queue
  input  logic                  learn_space,
  input  logic [3:0]            learn_tail,
  output logic                  learn_reserve,
  output logic [2:0]            learn_way,
  output logic [7:0]            learn_set,
  output logic [11:0]           learn_tenant,
  output logic [63:0]           learn_fold,
  output logic                  learn_release,
  output logic                  learn_discard,
  output logic [3:0]            learn_index,

  // Commit
  input  logic                  cmt_fire,
  input  logic [5:0]            cmt_seq,
  input  logic                  cmt_bad,
  input  logic                  cmt_pit_user,
  input  logic [2:0]            cmt_pit_index,
  output logic                  cmt_end_bad,

  // Slot B queue
  output logic [7:0]            probe_set_next,
  output logic [7:0]            probe_set,
  input  logic [7:0]            queue_held,
  input  logic                  queue_high,
  input  logic                  restore_done,
  input  logic [2:0]            restore_pit,

  // Register access to the flow cache and tenant table
  input  logic                  tbl_start,
  input  logic                  tbl_tenant,
  input  logic                  tbl_write,
  input  logic [2:0]            tbl_way,
  input  logic [7:0]            tbl_index,
  input  logic [127:0]          tbl_wdata,
  output logic                  tbl_done,
  output logic [127:0]          tbl_rdata,

  // Request seen, for the verdict table
  output logic                  req_seen,
  output logic [5:0]            req_seq,

  // Reset and initialisation state
  output logic                  flush,
  output logic                  init_busy,
  output logic                  init_running,
  output logic                  init_config,
  output logic [7:0]            init_index
);

  localparam logic [1:0] COUNT_NONE    = 2'd0;
  localparam logic [1:0] COUNT_INC     = 2'd1;
  localparam logic [1:0] COUNT_RESTART = 2'd2;

  localparam int PIT = 8;
  localparam int FLIGHT = 16;

  // ==========================================================================
  // Resets seen from this domain
  // ==========================================================================

  // Plain samples with no reset, so that they are right on the first cycle
  // after rst_div2 ends.
  logic core_reset_q;
  logic div4_reset_q;

  always_ff @(posedge clk_div2) begin
    core_reset_q <= rst_core;
    div4_reset_q <= rst_div4;
  end

  assign flush = core_reset_q;

  // ==========================================================================
  // Initialisation pass
  // ==========================================================================

  logic       init_pending_q;
  logic       init_running_q;
  logic [7:0] init_index_q;

  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      init_pending_q <= 1'b1;
      init_running_q <= 1'b0;
      init_index_q   <= 8'd0;
    end else if (core_reset_q) begin
      init_pending_q <= 1'b1;
      init_running_q <= 1'b0;
      init_index_q   <= 8'd0;
    end else if (init_pending_q && !div4_reset_q) begin
      init_pending_q <= 1'b0;
      init_running_q <= 1'b1;
      init_index_q   <= 8'd0;
    end else if (init_running_q) begin
      init_index_q <= init_index_q + 8'd1;
      if (init_index_q == 8'hFF) begin
        init_running_q <= 1'b0;
      end
    end
  end

  // A reset of all three domains together is power-on, whose pass also
  // clears the configuration tables. A lone reset keeps them.
  logic cfg_clear_q;

  always_ff @(posedge clk_div2) begin
    if (rst_div2 && core_reset_q && div4_reset_q) begin
      cfg_clear_q <= 1'b1;
    end else if (init_running_q && init_index_q == 8'hFF) begin
      cfg_clear_q <= 1'b0;
    end
  end

  // A flop of its own for STATUS, one cycle behind
  logic init_busy_q;

  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      init_busy_q <= 1'b1;
    end else begin
      init_busy_q <= init_pending_q || init_running_q;
    end
  end

  assign init_busy    = init_busy_q;
  assign init_running = init_running_q;
  assign init_config  = init_running_q && cfg_clear_q;
  assign init_index   = init_index_q;

  // ==========================================================================
  // Stage 1, part A
  // ==========================================================================

  logic        s1_valid_q;
  logic [5:0]  s1_seq_q;
  logic [23:0] s1_vni_q;
  logic [13:0] s1_bytes_q;

  always_ff @(posedge clk_div2) begin
    s1_seq_q   <= lkq_a_seq;
    s1_vni_q   <= lkq_a_vni;
    s1_bytes_q <= lkq_a_bytes;
    if (rst_div2) begin
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= lkq_a_valid;
    end
  end

  // lkq_a_kind is implied by the class of part B
  logic unused_kind;
  assign unused_kind = lkq_a_kind;

  logic s1_live;
  assign s1_live = s1_valid_q && !init_pending_q && !init_running_q && !core_reset_q;

  assign req_seen = s1_valid_q;
  assign req_seq  = s1_seq_q;

  // ==========================================================================
  // Stage 2, part B and tenant read
  // ==========================================================================

  logic        s2_valid_q;
  logic [5:0]  s2_seq_q;
  logic [23:0] s2_vni_q;
  logic [13:0] s2_bytes_q;
  logic        s2_b_valid_q;
  logic [5:0]  s2_b_seq_q;
  logic [63:0] s2_fold_q;
  logic        s2_lookup_q;
  logic [3:0]  s2_class_q;

  always_ff @(posedge clk_div2) begin
    s2_seq_q     <= s1_seq_q;
    s2_vni_q     <= s1_vni_q;
    s2_bytes_q   <= s1_bytes_q;
    s2_b_seq_q   <= lkq_b_seq;
    s2_fold_q    <= lkq_b_fold;
    s2_lookup_q  <= lkq_b_lookup;
    s2_class_q   <= lkq_b_class;
    s2_b_valid_q <= lkq_b_valid;
    if (rst_div2 || core_reset_q) begin
      s2_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_live;
    end
  end

  // Tenant compare
  logic [63:0] tenant_word0;
  logic [63:0] tenant_word1;
  logic        tenant_match0;
  logic        tenant_match1;
  logic [38:0] tenant_word;
  logic [7:0]  fold_bytes;
  logic        s2_paired;

  assign tenant_word0  = tt_rdata[63:0];
  assign tenant_word1  = tt_rdata[127:64];
  assign tenant_match0 = tenant_word0[63] && (tenant_word0[62:39] == s2_vni_q);
  assign tenant_match1 = tenant_word1[63] && (tenant_word1[62:39] == s2_vni_q);
  assign tenant_word   = tenant_match0 ? tenant_word0[38:0] : tenant_word1[38:0];
  assign s2_paired     = s2_b_valid_q && (s2_b_seq_q == s2_seq_q);

  assign fold_bytes = s2_fold_q[7:0] ^ s2_fold_q[15:8] ^ s2_fold_q[23:16] ^ s2_fold_q[31:24]
                    ^ s2_fold_q[39:32] ^ s2_fold_q[47:40] ^ s2_fold_q[55:48] ^ s2_fold_q[63:56];

  // ==========================================================================
  // Stage 3, tenant result and flow-cache read
  // ==========================================================================

  logic        s3_valid_q;
  logic        s3_paired_q;
  logic [5:0]  s3_seq_q;
  logic [13:0] s3_bytes_q;
  logic [63:0] s3_fold_q;
  logic        s3_lookup_q;
  logic [3:0]  s3_class_q;
  logic        s3_match_q;
  logic [11:0] s3_tenant_q;
  logic [15:0] s3_default_q;
  logic [7:0]  s3_queue_base_q;
  logic [2:0]  s3_queue_log2_q;
  logic [7:0]  s3_set_q;

  always_ff @(posedge clk_div2) begin
    s3_paired_q     <= s2_paired;
    s3_seq_q        <= s2_seq_q;
    s3_bytes_q      <= s2_bytes_q;
    s3_fold_q       <= s2_fold_q;
    s3_lookup_q     <= s2_lookup_q;
    s3_class_q      <= s2_class_q;
    s3_match_q      <= tenant_match0 || tenant_match1;
    s3_tenant_q     <= tenant_word[38:27];
    s3_default_q    <= tenant_word[26:11];
    s3_queue_base_q <= tenant_word[10:3];
    s3_queue_log2_q <= tenant_word[2:0];
    s3_set_q        <= fold_bytes ^ tenant_word[34:27];
    if (rst_div2 || core_reset_q) begin
      s3_valid_q <= 1'b0;
    end else begin
      s3_valid_q <= s2_valid_q;
    end
  end

  logic s3_read;
  assign s3_read = s3_valid_q && s3_paired_q && s3_lookup_q && s3_match_q;

  // Queue pick
  logic [7:0] queue_select;
  logic [7:0] queue_mask;
  logic [7:0] queue_pick;

  assign queue_select = s3_fold_q[39:32] ^ s3_fold_q[47:40];
  assign queue_mask   = 8'((9'd1 << s3_queue_log2_q) - 9'd1);
  assign queue_pick   = s3_queue_base_q + (queue_select & queue_mask);

  // ==========================================================================
  // Stage 4, flow-cache lines
  // ==========================================================================

  logic        s4_valid_q;
  logic        s4_paired_q;
  logic        s4_read_q;
  logic [5:0]  s4_seq_q;
  logic [13:0] s4_bytes_q;
  logic [63:0] s4_fold_q;
  logic        s4_lookup_q;
  logic [3:0]  s4_class_q;
  logic        s4_match_q;
  logic [11:0] s4_tenant_q;
  logic [15:0] s4_default_q;
  logic [7:0]  s4_queue_q;
  logic [7:0]  s4_set_q;

  always_ff @(posedge clk_div2) begin
    s4_paired_q  <= s3_paired_q;
    s4_read_q    <= s3_read;
    s4_seq_q     <= s3_seq_q;
    s4_bytes_q   <= s3_bytes_q;
    s4_fold_q    <= s3_fold_q;
    s4_lookup_q  <= s3_lookup_q;
    s4_class_q   <= s3_class_q;
    s4_match_q   <= s3_match_q;
    s4_tenant_q  <= s3_tenant_q;
    s4_default_q <= s3_default_q;
    s4_queue_q   <= queue_pick;
    s4_set_q     <= s3_set_q;
    if (rst_div2 || core_reset_q) begin
      s4_valid_q <= 1'b0;
    end else begin
      s4_valid_q <= s3_valid_q;
    end
  end

  logic s4_lookup;
  assign s4_lookup = s4_valid_q && s4_read_q;

  // ==========================================================================
  // Pending-insert table and in-flight table
  // ==========================================================================

  logic [PIT-1:0] pit_valid_q;
  logic [PIT-1:0] pit_written_q;
  logic [PIT-1:0] pit_confirmed_q;
  logic [PIT-1:0] pit_idle_q;
  logic [PIT-1:0] pit_reverting_q;
  logic [PIT-1:0] pit_wait_write_q;
  logic [PIT-1:0] pit_wait_restore_q;
  logic [PIT-1:0] pit_older_q [PIT];
  logic [5:0]     pit_latest_q [PIT];

  // Fields written only at allocation, behind a clock gate per entry
  logic [7:0]     pit_set_q [PIT];
  logic [2:0]     pit_way_q [PIT];
  logic [11:0]    pit_tenant_q [PIT];
  logic [63:0]    pit_fold_q [PIT];
  logic [15:0]    pit_action_q [PIT];
  logic [3:0]     pit_learn_q [PIT];
  logic [92:0]    pit_old_q [PIT];

  logic [FLIGHT-1:0] flight_valid_q;
  logic [7:0]        flight_set_q [FLIGHT];
  logic [2:0]        flight_way_q [FLIGHT];

  // Hit-stage results, used ahead of the logic that forms them
  logic [PIT-1:0]    pit_alloc;
  logic [FLIGHT-1:0] flight_write;
  logic [1:0]        out_count_op;
  logic [2:0]        out_way;
  logic [2:0]        victim_way;
  logic [92:0]       victim_line;
  logic [127:0]      line [WAYS];
  logic              reg_capture_q;
  logic              reg_flow_capture_q;

  // ==========================================================================
  // Stage 3 compares against the tables as they stand after the next edge
  // ==========================================================================

  // The frame now in the hit stage may write an entry at that edge, so its
  // key is compared too and picked by the late write enable.
  logic              next_set_equal;
  logic              next_key_equal;
  logic [PIT-1:0]    pit_set_match_next;
  logic [PIT-1:0]    pit_key_match_next;
  logic [FLIGHT-1:0] flight_match_next;
  logic [PIT-1:0]    pit_old_match_next;
  logic [PIT-1:0]    pit_set_match_q;
  logic [PIT-1:0]    pit_key_match_q;
  logic [PIT-1:0]    pit_old_match_q;
  logic [FLIGHT-1:0] flight_match_q;
  logic [WAYS-1:0]   line_next_equal;
  logic              victim_next_equal;

  assign next_set_equal = s4_set_q == s3_set_q;
  assign next_key_equal = next_set_equal && (s4_tenant_q == s3_tenant_q) && (s4_fold_q == s3_fold_q);

  // Old line of an entry allocated at the next edge: every way is compared
  // and the victim picks one, to keep the compare off the victim path.
  always_comb begin
    victim_next_equal = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      line_next_equal[w] = line[w][127] && (line[w][91:80] == s3_tenant_q) && (line[w][79:16] == s3_fold_q);
      if (victim_way == 3'(w)) begin
        victim_next_equal = next_set_equal && line_next_equal[w];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < PIT; e++) begin
      logic entry_set_equal;
      logic entry_key_equal;
      logic entry_old_equal;
      entry_set_equal = pit_set_q[e] == s3_set_q;
      entry_key_equal = entry_set_equal && (pit_tenant_q[e] == s3_tenant_q) && (pit_fold_q[e] == s3_fold_q);
      entry_old_equal = entry_set_equal && pit_old_q[e][92] && (pit_old_q[e][91:16] == {s3_tenant_q, s3_fold_q});
      pit_set_match_next[e] = pit_alloc[e] ? next_set_equal : entry_set_equal;
      pit_key_match_next[e] = pit_alloc[e] ? next_key_equal : entry_key_equal;
      pit_old_match_next[e] = pit_alloc[e] ? victim_next_equal : entry_old_equal;
    end
    for (int f = 0; f < FLIGHT; f++) begin
      flight_match_next[f] = flight_write[f] ? next_set_equal : (flight_set_q[f] == s3_set_q);
    end
  end

  always_ff @(posedge clk_div2) begin
    pit_set_match_q <= pit_set_match_next;
    pit_key_match_q <= pit_key_match_next;
    pit_old_match_q <= pit_old_match_next;
    flight_match_q  <= flight_match_next;
  end

  // ==========================================================================
  // Hit stage compare
  // ==========================================================================

  logic [PIT-1:0] pit_set_match;
  logic [PIT-1:0] pit_hit;
  logic           displaced;
  logic [WAYS-1:0] pit_held;
  logic [WAYS-1:0] flight_held;
  logic [WAYS-1:0] line_hit;
  logic [WAYS-1:0] line_free;
  logic [WAYS-1:0] way_open;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      line[w] = fc_rdata[w*128 +: 128];
    end
  end

  always_comb begin
    pit_held = '0;
    for (int e = 0; e < PIT; e++) begin
      pit_set_match[e] = pit_valid_q[e] && pit_set_match_q[e];
      pit_hit[e]       = pit_set_match[e] && !pit_reverting_q[e] && pit_key_match_q[e];
      for (int w = 0; w < WAYS; w++) begin
        if (pit_set_match[e] && (pit_way_q[e] == 3'(w))) begin
          pit_held[w] = 1'b1;
        end
      end
    end
  end

  // The frame's flow was displaced by an entry that may still revert
  assign displaced = |(pit_valid_q & pit_old_match_q);

  always_comb begin
    flight_held = '0;
    for (int f = 0; f < FLIGHT; f++) begin
      for (int w = 0; w < WAYS; w++) begin
        if (flight_valid_q[f] && flight_match_q[f] && (flight_way_q[f] == 3'(w))) begin
          flight_held[w] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      line_hit[w]  = line[w][127] && (line[w][91:80] == s4_tenant_q) && (line[w][79:16] == s4_fold_q)
                     && !pit_held[w];
      way_open[w]  = !pit_held[w] && !flight_held[w] && !queue_held[w];
      line_free[w] = !line[w][127] && way_open[w];
    end
  end

  // Pending hit
  logic       pending_any;
  logic [2:0] pending_index;

  always_comb begin
    pending_any   = 1'b0;
    pending_index = 3'd0;
    for (int e = PIT - 1; e >= 0; e--) begin
      if (pit_hit[e]) begin
        pending_any   = 1'b1;
        pending_index = 3'(e);
      end
    end
  end

  // Line hit, lowest way
  logic       line_any;
  logic [2:0] line_way;

  always_comb begin
    line_any = 1'b0;
    line_way = 3'd0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (line_hit[w]) begin
        line_any = 1'b1;
        line_way = 3'(w);
      end
    end
  end

  // Victim is the lowest free way, else the round-robin pointer or the next
  // open way
  logic [2:0] rr_q;
  logic       free_any;
  logic [2:0] free_way;
  logic       rr_any;
  logic [2:0] rr_way;

  always_comb begin
    free_any = 1'b0;
    free_way = 3'd0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (line_free[w]) begin
        free_any = 1'b1;
        free_way = 3'(w);
      end
    end
  end

  always_comb begin
    rr_any = 1'b0;
    rr_way = 3'd0;
    for (int k = WAYS - 1; k >= 0; k--) begin
      for (int w = 0; w < WAYS; w++) begin
        if ((((int'(rr_q) + k) % WAYS) == w) && way_open[w]) begin
          rr_any = 1'b1;
          rr_way = 3'(w);
        end
      end
    end
  end

  logic       victim_any;

  assign victim_any = free_any || rr_any;
  assign victim_way = free_any ? free_way : rr_way;

  // Free PIT entry, lowest
  logic       pit_free_any;
  logic [2:0] pit_free_index;

  always_comb begin
    pit_free_any   = 1'b0;
    pit_free_index = 3'd0;
    for (int e = PIT - 1; e >= 0; e--) begin
      if (!pit_valid_q[e]) begin
        pit_free_any   = 1'b1;
        pit_free_index = 3'(e);
      end
    end
  end

  // Outcome
  logic        looked_up;
  logic        update;
  logic        take_pending;
  logic        take_line;
  logic        take_miss;
  logic        accept;
  logic [15:0] line_action;

  // No counter update while the slot B queue is at its threshold
  assign looked_up    = s4_lookup && s4_lookup_q && s4_match_q;
  assign update       = looked_up && !queue_high;
  assign take_pending = update && pending_any;
  assign take_line    = update && !pending_any && line_any;
  assign take_miss    = update && !pending_any && !line_any;
  assign accept       = take_miss && !displaced && victim_any && pit_free_any && learn_space;

  // One multiplexer serves the victim line and register reads. A flow-cache
  // read is taken in the cycle after a free slot, when no frame is here. A
  // tenant-table access can meet a frame here, so it leaves the select alone.
  logic [2:0]   read_way;
  logic [127:0] read_line;

  assign read_way = reg_flow_capture_q ? tbl_way : victim_way;

  always_comb begin
    line_action = 16'd0;
    read_line   = 128'd0;
    for (int w = 0; w < WAYS; w++) begin
      if (line_way == 3'(w)) begin
        line_action = line[w][15:0];
      end
      if (read_way == 3'(w)) begin
        read_line = line[w];
      end
    end
  end

  assign victim_line = {read_line[127], read_line[91:0]};

  logic [3:0]  out_class;
  logic        out_result;
  logic [7:0]  out_set;
  logic [15:0] out_action;
  logic        out_pit_user;
  logic [2:0]  out_pit_index;

  always_comb begin
    out_result    = s4_valid_q && s4_paired_q;
    out_way       = 3'd7;
    out_set       = 8'hFF;
    out_action    = s4_default_q;
    out_count_op  = COUNT_NONE;
    out_pit_user  = 1'b0;
    out_pit_index = pit_free_index;
    if (!s4_lookup_q) begin
      out_class = s4_class_q;
    end else if (!s4_match_q) begin
      out_class = 4'd12;
    end else begin
      out_class = s4_class_q;
    end
    if (looked_up && !update) begin
      if (pending_any) begin
        out_action = pit_action_q[pending_index];
      end else if (line_any) begin
        out_action = line_action;
      end
    end else if (take_pending) begin
      out_way       = pit_way_q[pending_index];
      out_set       = s4_set_q;
      out_action    = pit_action_q[pending_index];
      out_count_op  = COUNT_INC;
      out_pit_user  = 1'b1;
      out_pit_index = pending_index;
    end else if (take_line) begin
      out_way      = line_way;
      out_set      = s4_set_q;
      out_action   = line_action;
      out_count_op = COUNT_INC;
    end else if (accept) begin
      out_way      = victim_way;
      out_set      = s4_set_q;
      out_count_op = COUNT_RESTART;
      out_pit_user = 1'b1;
    end
  end

  // ==========================================================================
  // Stage 5, hit-stage registers
  // ==========================================================================

  always_ff @(posedge clk_div2) begin
    hit_seq       <= s4_seq_q;
    hit_class     <= out_class;
    hit_hit       <= take_pending || take_line;
    hit_way       <= out_way;
    hit_set       <= out_set;
    hit_tenant    <= looked_up ? s4_tenant_q : 12'd0;
    hit_queue     <= looked_up ? s4_queue_q : 8'd0;
    hit_bytes     <= s4_bytes_q;
    hit_action    <= out_action;
    hit_pit_index <= out_pit_index;
    if (rst_div2 || core_reset_q) begin
      hit_valid      <= 1'b0;
      hit_result     <= 1'b0;
      hit_count_op   <= COUNT_NONE;
      hit_pit_user   <= 1'b0;
      ev_hit         <= 1'b0;
      ev_miss        <= 1'b0;
      ev_insert      <= 1'b0;
      ev_insert_drop <= 1'b0;
      ev_update_drop <= 1'b0;
      ev_unknown_vni <= 1'b0;
    end else begin
      hit_valid      <= s4_valid_q;
      hit_result     <= s4_valid_q && out_result;
      hit_count_op   <= s4_valid_q ? out_count_op : COUNT_NONE;
      hit_pit_user   <= s4_valid_q && out_pit_user;
      ev_hit         <= take_pending || take_line;
      ev_miss        <= take_miss;
      ev_insert      <= accept;
      ev_insert_drop <= take_miss && !accept;
      ev_update_drop <= looked_up && !update;
      ev_unknown_vni <= s4_valid_q && s4_paired_q && s4_lookup_q && !s4_match_q;
    end
  end

  // Round-robin pointer moves past each way it picks, kept or dropped
  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      rr_q <= 3'd0;
    end else if (take_miss && !displaced && !free_any && rr_any) begin
      if (int'(rr_way) == WAYS - 1) begin
        rr_q <= 3'd0;
      end else begin
        rr_q <= rr_way + 3'd1;
      end
    end
  end

  assign probe_set_next = s3_set_q;
  assign probe_set      = s4_set_q;

  // ==========================================================================
  // Learn reservation
  // ==========================================================================

  assign learn_reserve = accept;
  assign learn_way     = victim_way;
  assign learn_set     = s4_set_q;
  assign learn_tenant  = s4_tenant_q;
  assign learn_fold    = s4_fold_q;

  // ==========================================================================
  // Flow-cache slots
  // ==========================================================================

  // Register access waits for its slot. The request fields stay still in
  // rxd_div2_regs until the access is done.
  logic         reg_pending_q;

  // A slot with no frame read goes to a revert write, then a register access,
  // then an insert write.
  logic [PIT-1:0] revert_ready;
  logic [PIT-1:0] insert_ready;
  logic           revert_any;
  logic [2:0]     revert_index;
  logic           insert_any;
  logic [2:0]     insert_index;

  // Each kind is served oldest first. An entry's age is renewed when it
  // allocates and when it starts to revert, and it waits for one kind only.
  always_comb begin
    revert_any   = 1'b0;
    revert_index = 3'd0;
    insert_any   = 1'b0;
    insert_index = 3'd0;
    for (int e = 0; e < PIT; e++) begin
      revert_ready[e] = pit_valid_q[e] && pit_reverting_q[e] && pit_wait_write_q[e];
      insert_ready[e] = pit_valid_q[e] && !pit_written_q[e] && !pit_reverting_q[e];
    end
    for (int e = PIT - 1; e >= 0; e--) begin
      if (revert_ready[e] && ((pit_older_q[e] & revert_ready) == '0)) begin
        revert_any   = 1'b1;
        revert_index = 3'(e);
      end
      if (insert_ready[e] && ((pit_older_q[e] & insert_ready) == '0)) begin
        insert_any   = 1'b1;
        insert_index = 3'(e);
      end
    end
  end

  logic       slot_free;
  logic       do_revert;
  logic       do_reg_flow;
  logic       do_insert;
  logic [2:0] write_index;

  assign slot_free   = !s3_read && !init_running_q;
  assign do_revert   = slot_free && revert_any;
  assign do_reg_flow = slot_free && !revert_any && reg_pending_q && !tbl_tenant;
  assign do_insert   = slot_free && !revert_any && !(reg_pending_q && !tbl_tenant) && insert_any;
  assign write_index = revert_any ? revert_index : insert_index;

  logic [92:0] pit_new_line;
  logic [92:0] write_line;

  assign pit_new_line = {1'b1, pit_tenant_q[write_index], pit_fold_q[write_index], pit_action_q[write_index]};
  assign write_line   = revert_any ? pit_old_q[write_index] : pit_new_line;

  always_comb begin
    fc_ce    = '0;
    fc_we    = '0;
    fc_addr  = s3_set_q;
    fc_wdata = {write_line[92], 35'd0, write_line[91:0]};
    if (init_running_q) begin
      fc_ce    = '1;
      fc_we    = '1;
      fc_addr  = init_index_q;
      fc_wdata = 128'd0;
    end else if (s3_read) begin
      fc_ce = '1;
    end else if (do_revert || do_insert) begin
      fc_addr = pit_set_q[write_index];
      for (int w = 0; w < WAYS; w++) begin
        if (pit_way_q[write_index] == 3'(w)) begin
          fc_ce[w] = 1'b1;
          fc_we[w] = 1'b1;
        end
      end
    end else if (do_reg_flow) begin
      fc_addr  = tbl_index;
      fc_wdata = tbl_wdata;
      for (int w = 0; w < WAYS; w++) begin
        if (tbl_way == 3'(w)) begin
          fc_ce[w] = 1'b1;
          fc_we[w] = tbl_write;
        end
      end
    end
  end

  // Tenant table, frame read first
  logic do_reg_tenant;

  assign do_reg_tenant = reg_pending_q && tbl_tenant && !s1_live;

  always_comb begin
    tt_ce    = 2'b00;
    tt_we    = 2'b00;
    tt_addr  = s1_vni_q[7:0] ^ s1_vni_q[15:8] ^ s1_vni_q[23:16];
    tt_wdata = tbl_wdata[63:0];
    if (init_config) begin
      tt_ce    = 2'b11;
      tt_we    = 2'b11;
      tt_addr  = init_index_q;
      tt_wdata = 64'd0;
    end else if (s1_live) begin
      tt_ce = 2'b11;
    end else if (do_reg_tenant) begin
      tt_addr                = tbl_index;
      tt_ce[tbl_way[0]]    = 1'b1;
      tt_we[tbl_way[0]]    = tbl_write;
    end
  end

  // Read data is taken straight from the SRAM in the cycle after the access

  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      reg_pending_q      <= 1'b0;
      reg_capture_q      <= 1'b0;
      reg_flow_capture_q <= 1'b0;
    end else begin
      reg_capture_q      <= do_reg_flow || do_reg_tenant;
      reg_flow_capture_q <= do_reg_flow;
      if (tbl_start) begin
        reg_pending_q <= 1'b1;
      end else if (do_reg_flow || do_reg_tenant) begin
        reg_pending_q <= 1'b0;
      end
    end
  end

  always_comb begin
    tbl_rdata = read_line;
    if (tbl_tenant) begin
      tbl_rdata = {64'd0, tbl_way[0] ? tt_rdata[127:64] : tt_rdata[63:0]};
    end
  end

  assign tbl_done = reg_capture_q;

  // ==========================================================================
  // Pending-insert table update
  // ==========================================================================

  logic [PIT-1:0] pit_pending_now;
  logic [PIT-1:0] pit_insert_now;
  logic [PIT-1:0] pit_revert_now;
  logic [PIT-1:0] pit_restore_now;
  logic [PIT-1:0] pit_commit;
  logic [PIT-1:0] pit_ends;
  logic [PIT-1:0] pit_end_bad;
  logic [PIT-1:0] pit_confirm_next;
  logic [PIT-1:0] pit_written_next;
  logic [PIT-1:0] pit_renew;

  always_comb begin
    for (int e = 0; e < PIT; e++) begin
      pit_alloc[e]        = accept && (pit_free_index == 3'(e));
      pit_pending_now[e]  = take_pending && (pending_index == 3'(e));
      pit_insert_now[e]   = do_insert && (insert_index == 3'(e));
      pit_revert_now[e]   = do_revert && (revert_index == 3'(e));
      pit_restore_now[e]  = restore_done && (restore_pit == 3'(e));
      pit_commit[e]       = cmt_fire && cmt_pit_user && (cmt_pit_index == 3'(e));
      pit_confirm_next[e] = pit_confirmed_q[e] || (pit_commit[e] && !cmt_bad);
      pit_written_next[e] = pit_written_q[e] || pit_insert_now[e];
      pit_ends[e]         = pit_commit[e] && (pit_latest_q[e] == cmt_seq) && !pit_pending_now[e];
      pit_end_bad[e]      = pit_ends[e] && !pit_confirm_next[e];
      pit_renew[e]        = pit_alloc[e] || (pit_end_bad[e] && pit_written_next[e]);
    end
  end

  assign cmt_end_bad = pit_end_bad[cmt_pit_index];

  assign learn_release = cmt_fire && cmt_pit_user && !cmt_bad && !pit_confirmed_q[cmt_pit_index];
  assign learn_discard = cmt_fire && cmt_pit_user && pit_end_bad[cmt_pit_index];
  assign learn_index   = pit_learn_q[cmt_pit_index];

  // A reverting entry holds its line until its revert write and its RESTORE
  // have both been made, so that no new insert can take the same line or
  // saved counter while either still waits.
  always_ff @(posedge clk_div2) begin
    for (int e = 0; e < PIT; e++) begin
      if (rst_div2 || core_reset_q) begin
        pit_valid_q[e]        <= 1'b0;
        pit_written_q[e]      <= 1'b0;
        pit_confirmed_q[e]    <= 1'b0;
        pit_idle_q[e]         <= 1'b0;
        pit_reverting_q[e]    <= 1'b0;
        pit_wait_write_q[e]   <= 1'b0;
        pit_wait_restore_q[e] <= 1'b0;
        pit_latest_q[e]       <= 6'd0;
      end else if (pit_alloc[e]) begin
        pit_valid_q[e]        <= 1'b1;
        pit_written_q[e]      <= 1'b0;
        pit_confirmed_q[e]    <= 1'b0;
        pit_idle_q[e]         <= 1'b0;
        pit_reverting_q[e]    <= 1'b0;
        pit_wait_write_q[e]   <= 1'b0;
        pit_wait_restore_q[e] <= 1'b0;
        pit_latest_q[e]       <= s4_seq_q;
      end else if (pit_valid_q[e] && pit_reverting_q[e]) begin
        if (pit_revert_now[e]) begin
          pit_wait_write_q[e] <= 1'b0;
        end
        if (pit_restore_now[e]) begin
          pit_wait_restore_q[e] <= 1'b0;
        end
        if ((pit_revert_now[e] || !pit_wait_write_q[e]) && (pit_restore_now[e] || !pit_wait_restore_q[e])) begin
          pit_valid_q[e] <= 1'b0;
        end
      end else if (pit_valid_q[e]) begin
        pit_written_q[e]   <= pit_written_next[e];
        pit_confirmed_q[e] <= pit_confirm_next[e];
        if (pit_pending_now[e]) begin
          pit_latest_q[e] <= s4_seq_q;
          pit_idle_q[e]   <= 1'b0;
        end

        if (pit_end_bad[e]) begin
          pit_reverting_q[e]    <= 1'b1;
          pit_wait_write_q[e]   <= pit_written_next[e];
          pit_wait_restore_q[e] <= 1'b1;
        end else if (pit_ends[e]) begin
          pit_idle_q[e] <= 1'b1;
          if (pit_written_next[e]) begin
            pit_valid_q[e] <= 1'b0;
          end
        end else if (pit_idle_q[e] && pit_confirmed_q[e] && pit_insert_now[e] && !pit_pending_now[e]) begin
          pit_valid_q[e] <= 1'b0;
        end
      end
    end
  end

  // Request age
  always_ff @(posedge clk_div2) begin
    for (int e = 0; e < PIT; e++) begin
      for (int f = 0; f < PIT; f++) begin
        if (pit_renew[e]) begin
          pit_older_q[e][f] <= !pit_renew[f];
        end else if (pit_renew[f]) begin
          pit_older_q[e][f] <= 1'b0;
        end
      end
    end
  end

  // Allocation-only fields
  logic [PIT-1:0] pit_clk;

  for (genvar e = 0; e < PIT; e++) begin : g_pit
    rxd_clock_gate u_gate (
      .clk     (clk_div2),
      .en      (pit_alloc[e]),
      .test_en (scan_en),
      .gclk    (pit_clk[e])
    );

    logic [199:0] payload_q;

    always_ff @(posedge pit_clk[e]) begin
      payload_q <= {s4_set_q, victim_way, s4_tenant_q, s4_fold_q, s4_default_q, learn_tail, victim_line};
    end

    assign pit_set_q[e]    = payload_q[199:192];
    assign pit_way_q[e]    = payload_q[191:189];
    assign pit_tenant_q[e] = payload_q[188:177];
    assign pit_fold_q[e]   = payload_q[176:113];
    assign pit_action_q[e] = payload_q[112:97];
    assign pit_learn_q[e]  = payload_q[96:93];
    assign pit_old_q[e]    = payload_q[92:0];
  end

  // ==========================================================================
  // In-flight table
  // ==========================================================================

  always_comb begin
    for (int f = 0; f < FLIGHT; f++) begin
      flight_write[f] = s4_valid_q && (out_count_op != COUNT_NONE) && (s4_seq_q[3:0] == 4'(f));
    end
  end

  always_ff @(posedge clk_div2) begin
    for (int f = 0; f < FLIGHT; f++) begin
      if (rst_div2 || core_reset_q) begin
        flight_valid_q[f] <= 1'b0;
      end else if (flight_write[f]) begin
        flight_valid_q[f] <= 1'b1;
      end else if (cmt_fire && (cmt_seq[3:0] == 4'(f))) begin
        flight_valid_q[f] <= 1'b0;
      end
    end
    for (int f = 0; f < FLIGHT; f++) begin
      if (flight_write[f]) begin
        flight_set_q[f] <= s4_set_q;
        flight_way_q[f] <= out_way;
      end
    end
  end

endmodule
