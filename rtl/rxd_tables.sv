// ----------------------------------------------------------------------------
// rxd_tables.sv   Lookup, actions, commit, learn and registers
// ----------------------------------------------------------------------------

module rxd_tables #(
  parameter int WAYS = 3
) (
  // Clocks and resets
  input  logic         clk_core_t,
  input  logic         clk_div2,
  input  logic         clk_div4,
  input  logic         rst_core,
  input  logic         rst_div2,
  input  logic         rst_div4,
  input  logic         rst_div4_next,
  input  logic         div2_first,
  input  logic         scan_en,

  // Lookup request
  input  logic         lkq_a_valid,
  input  logic [5:0]   lkq_a_seq,
  input  logic [23:0]  lkq_a_vni,
  input  logic [13:0]  lkq_a_bytes,
  input  logic         lkq_a_kind,
  input  logic         lkq_b_valid,
  input  logic [5:0]   lkq_b_seq,
  input  logic [63:0]  lkq_b_fold,
  input  logic         lkq_b_lookup,
  input  logic [3:0]   lkq_b_class,

  // Verdict
  input  logic         vrd_valid,
  input  logic [5:0]   vrd_seq,
  input  logic         vrd_bad,

  // Frame events
  input  logic         ev_frame,
  input  logic         ev_lookup,
  input  logic         ev_exception,
  input  logic         ev_err_fcs,
  input  logic         ev_err_ip,
  input  logic         ev_err_l4,
  input  logic         ev_err_len,

  // Lookup result
  output logic         res_valid,
  output logic [5:0]   res_seq,
  output logic [3:0]   res_class,
  output logic         res_hit,
  output logic [2:0]   res_way,
  output logic [7:0]   res_set,
  output logic [11:0]  res_tenant,
  output logic [7:0]   res_queue,
  output logic [1:0]   res_color,

  // Configuration
  output logic [15:0]  cfg_vxlan_port,
  output logic [15:0]  cfg_geneve_port,
  output logic [7:0]   cfg_exc_queue,

  // Register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq
);

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  // Tenant table and flow cache
  logic [1:0]          tt_ce;
  logic [1:0]          tt_we;
  logic [7:0]          tt_addr;
  logic [63:0]         tt_wdata;
  logic [127:0]        tt_rdata;
  logic [WAYS-1:0]     fc_ce;
  logic [WAYS-1:0]     fc_we;
  logic [7:0]          fc_addr;
  logic [127:0]        fc_wdata;
  logic [WAYS*128-1:0] fc_rdata;

  // Hit stage
  logic        hit_valid;
  logic        hit_result;
  logic [5:0]  hit_seq;
  logic [3:0]  hit_class;
  logic        hit_hit;
  logic [2:0]  hit_way;
  logic [7:0]  hit_set;
  logic [11:0] hit_tenant;
  logic [7:0]  hit_queue;
  logic [13:0] hit_bytes;
  logic [15:0] hit_action;
  logic [1:0]  hit_count_op;
  logic        hit_pit_user;
  logic [2:0]  hit_pit_index;

  // Statistics events
  logic ev_hit;
  logic ev_miss;
  logic ev_insert;
  logic ev_insert_drop;
  logic ev_update_drop;
  logic ev_unknown_vni;
  logic ev_revert;

  // Learn queue
  logic        learn_space;
  logic [3:0]  learn_tail;
  logic        learn_reserve;
  logic [2:0]  learn_way;
  logic [7:0]  learn_set;
  logic [11:0] learn_tenant;
  logic [63:0] learn_fold;
  logic        learn_release;
  logic        learn_discard;
  logic [3:0]  learn_index;
  logic        learn_waiting;

  // Commit
  logic        cmt_fire;
  logic [5:0]  cmt_seq;
  logic        cmt_bad;
  logic        cmt_pit_user;
  logic [2:0]  cmt_pit_index;
  logic        cmt_end_bad;
  logic [7:0]  probe_set_next;
  logic [7:0]  probe_set;
  logic [7:0]  queue_held;
  logic        queue_high;
  logic        restore_done;
  logic [2:0]  restore_pit;
  logic        req_seen;
  logic [5:0]  req_seq;

  // Reset and initialisation
  logic        flush;
  logic        init_busy;
  logic        init_running;
  logic        init_config;
  logic [7:0]  init_index;

  // Meters
  logic [1:0]   mt_wen;
  logic [13:0]  mt_waddr;
  logic [127:0] mt_wdata;
  logic [1:0]   mt_ren;
  logic [13:0]  mt_raddr;
  logic [127:0] mt_rdata;

  // Undo records
  logic        ud_wen;
  logic [5:0]  ud_waddr;
  logic [63:0] ud_wdata0;
  logic [63:0] ud_wdata1;
  logic        ud_ren;
  logic [5:0]  ud_raddr;
  logic [63:0] ud_rdata0;
  logic [63:0] ud_rdata1;

  // Counter slots
  logic [1:0]  slot_a_op;
  logic [2:0]  slot_a_way;
  logic [7:0]  slot_a_set;
  logic [13:0] slot_a_bytes;
  logic [2:0]  slot_a_pit;
  logic [1:0]  slot_b_op;
  logic [2:0]  slot_b_way;
  logic [7:0]  slot_b_set;
  logic [13:0] slot_b_bytes;
  logic [2:0]  slot_b_pit;

  // Token returns
  logic        ret_push;
  logic [7:0]  ret_meter;
  logic [13:0] ret_bytes;
  logic        ret_full;

  // Counter SRAMs
  logic [WAYS-1:0]    cnt_ce;
  logic [WAYS-1:0]    cnt_we;
  logic [WAYS*8-1:0]  cnt_addr;
  logic [WAYS*64-1:0] cnt_wdata;
  logic [WAYS*64-1:0] cnt_rdata;

  // Register requests
  logic         rq_core;
  logic         rq_div2;
  logic         rq_epoch;
  logic [15:0]  rq_addr;
  logic         rq_write;
  logic [31:0]  rq_wdata;
  logic [127:0] tbl_data;
  logic         core_busy;
  logic         core_ack;
  logic         core_ack_epoch;
  logic [63:0]  core_rdata;
  logic         div2_busy;
  logic         div2_ack;
  logic         div2_ack_epoch;
  logic [127:0] div2_rdata;

  // Table accesses
  logic         lookup_start;
  logic         lookup_tenant;
  logic         table_write;
  logic [2:0]   table_way;
  logic [7:0]   table_index;
  logic [127:0] table_wdata;
  logic         lookup_done;
  logic [127:0] lookup_rdata;
  logic         meter_start;
  logic         meter_done;
  logic [63:0]  meter_rdata;
  logic         pop_start;
  logic         pop_confirm;
  logic         pop_done;
  logic         pop_valid;
  logic [2:0]   pop_way;
  logic [7:0]   pop_set;
  logic [11:0]  pop_tenant;
  logic [63:0]  pop_fold;
  logic         cnt_start;
  logic         cnt_write;
  logic [2:0]   cnt_way;
  logic [7:0]   cnt_index;
  logic [63:0]  cnt_reg_wdata;
  logic         cnt_waiting;
  logic         cnt_done;
  logic [63:0]  cnt_reg_rdata;

  // ==========================================================================
  // Lookup
  // ==========================================================================

  rxd_lookup #(
    .WAYS (WAYS)
  ) u_lookup (
    .clk_div2       (clk_div2),
    .rst_div2       (rst_div2),
    .rst_core       (rst_core),
    .rst_div4       (rst_div4),
    .scan_en        (scan_en),
    .lkq_a_valid    (lkq_a_valid),
    .lkq_a_seq      (lkq_a_seq),
    .lkq_a_vni      (lkq_a_vni),
    .lkq_a_bytes    (lkq_a_bytes),
    .lkq_a_kind     (lkq_a_kind),
    .lkq_b_valid    (lkq_b_valid),
    .lkq_b_seq      (lkq_b_seq),
    .lkq_b_fold     (lkq_b_fold),
    .lkq_b_lookup   (lkq_b_lookup),
    .lkq_b_class    (lkq_b_class),
    .tt_ce          (tt_ce),
    .tt_we          (tt_we),
    .tt_addr        (tt_addr),
    .tt_wdata       (tt_wdata),
    .tt_rdata       (tt_rdata),
    .fc_ce          (fc_ce),
    .fc_we          (fc_we),
    .fc_addr        (fc_addr),
    .fc_wdata       (fc_wdata),
    .fc_rdata       (fc_rdata),
    .hit_valid      (hit_valid),
    .hit_result     (hit_result),
    .hit_seq        (hit_seq),
    .hit_class      (hit_class),
    .hit_hit        (hit_hit),
    .hit_way        (hit_way),
    .hit_set        (hit_set),
    .hit_tenant     (hit_tenant),
    .hit_queue      (hit_queue),
    .hit_bytes      (hit_bytes),
    .hit_action     (hit_action),
    .hit_count_op   (hit_count_op),
    .hit_pit_user   (hit_pit_user),
    .hit_pit_index  (hit_pit_index),
    .ev_hit         (ev_hit),
    .ev_miss        (ev_miss),
    .ev_insert      (ev_insert),
    .ev_insert_drop (ev_insert_drop),
    .ev_update_drop (ev_update_drop),
    .ev_unknown_vni (ev_unknown_vni),
    .learn_space    (learn_space),
    .learn_tail     (learn_tail),
    .learn_reserve  (learn_reserve),
    .learn_way      (learn_way),
    .learn_set      (learn_set),
    .learn_tenant   (learn_tenant),
    .learn_fold     (learn_fold),
    .learn_release  (learn_release),
    .learn_discard  (learn_discard),
    .learn_index    (learn_index),
    .cmt_fire       (cmt_fire),
    .cmt_seq        (cmt_seq),
    .cmt_bad        (cmt_bad),
    .cmt_pit_user   (cmt_pit_user),
    .cmt_pit_index  (cmt_pit_index),
    .cmt_end_bad    (cmt_end_bad),
    .probe_set_next (probe_set_next),
    .probe_set      (probe_set),
    .queue_held     (queue_held),
    .queue_high     (queue_high),
    .restore_done   (restore_done),
    .restore_pit    (restore_pit),
    .tbl_start      (lookup_start),
    .tbl_tenant     (lookup_tenant),
    .tbl_write      (table_write),
    .tbl_way        (table_way),
    .tbl_index      (table_index),
    .tbl_wdata      (table_wdata),
    .tbl_done       (lookup_done),
    .tbl_rdata      (lookup_rdata),
    .req_seen       (req_seen),
    .req_seq        (req_seq),
    .flush          (flush),
    .init_busy      (init_busy),
    .init_running   (init_running),
    .init_config    (init_config),
    .init_index     (init_index)
  );

  for (genvar t = 0; t < 2; t++) begin : g_tenant
    rxd_ram_256x64 u_ram (
      .test_en (scan_en),
      .clk     (clk_div2),
      .ce      (tt_ce[t]),
      .we      (tt_we[t]),
      .addr    (tt_addr),
      .wdata   (tt_wdata),
      .rdata   (tt_rdata[t*64 +: 64])
    );
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_flow
    rxd_ram_256x128 u_ram (
      .test_en (scan_en),
      .clk     (clk_div2),
      .ce      (fc_ce[w]),
      .we      (fc_we[w]),
      .addr    (fc_addr),
      .wdata   (fc_wdata),
      .rdata   (fc_rdata[w*128 +: 128])
    );
  end

  // ==========================================================================
  // Actions
  // ==========================================================================

  rxd_action u_action (
    .clk_div2      (clk_div2),
    .rst_div2      (rst_div2),
    .flush         (flush),
    .hit_valid     (hit_valid),
    .hit_result    (hit_result),
    .hit_seq       (hit_seq),
    .hit_class     (hit_class),
    .hit_hit       (hit_hit),
    .hit_way       (hit_way),
    .hit_set       (hit_set),
    .hit_tenant    (hit_tenant),
    .hit_queue     (hit_queue),
    .hit_bytes     (hit_bytes),
    .hit_action    (hit_action),
    .hit_count_op  (hit_count_op),
    .hit_pit_user  (hit_pit_user),
    .hit_pit_index (hit_pit_index),
    .mt_wen        (mt_wen),
    .mt_waddr      (mt_waddr),
    .mt_wdata      (mt_wdata),
    .mt_ren        (mt_ren),
    .mt_raddr      (mt_raddr),
    .mt_rdata      (mt_rdata),
    .slot_a_op     (slot_a_op),
    .slot_a_way    (slot_a_way),
    .slot_a_set    (slot_a_set),
    .slot_a_bytes  (slot_a_bytes),
    .slot_a_pit    (slot_a_pit),
    .ud_wen        (ud_wen),
    .ud_waddr      (ud_waddr),
    .ud_wdata0     (ud_wdata0),
    .ud_wdata1     (ud_wdata1),
    .ret_push      (ret_push),
    .ret_meter     (ret_meter),
    .ret_bytes     (ret_bytes),
    .ret_full      (ret_full),
    .tbl_start     (meter_start),
    .tbl_write     (table_write),
    .tbl_bank      (table_way[0]),
    .tbl_row       (table_index[6:0]),
    .tbl_wdata     (table_wdata[63:0]),
    .tbl_done      (meter_done),
    .tbl_rdata     (meter_rdata),
    .init_running  (init_running),
    .init_config   (init_config),
    .init_index    (init_index),
    .res_valid     (res_valid),
    .res_seq       (res_seq),
    .res_class     (res_class),
    .res_hit       (res_hit),
    .res_way       (res_way),
    .res_set       (res_set),
    .res_tenant    (res_tenant),
    .res_queue     (res_queue),
    .res_color     (res_color)
  );

  for (genvar b = 0; b < 2; b++) begin : g_meter
    rxd_rf_128x64 u_rf (
      .test_en (scan_en),
      .wclk    (clk_div2),
      .wen     (mt_wen[b]),
      .waddr   (mt_waddr[b*7 +: 7]),
      .wdata   (mt_wdata[b*64 +: 64]),
      .rclk    (clk_div2),
      .ren     (mt_ren[b]),
      .raddr   (mt_raddr[b*7 +: 7]),
      .rdata   (mt_rdata[b*64 +: 64])
    );
  end

  rxd_rf_64x64 u_undo_0 (
    .test_en (scan_en),
    .wclk    (clk_div2),
    .wen     (ud_wen),
    .waddr   (ud_waddr),
    .wdata   (ud_wdata0),
    .rclk    (clk_div2),
    .ren     (ud_ren),
    .raddr   (ud_raddr),
    .rdata   (ud_rdata0)
  );

  rxd_rf_64x64 u_undo_1 (
    .test_en (scan_en),
    .wclk    (clk_div2),
    .wen     (ud_wen),
    .waddr   (ud_waddr),
    .wdata   (ud_wdata1),
    .rclk    (clk_div2),
    .ren     (ud_ren),
    .raddr   (ud_raddr),
    .rdata   (ud_rdata1)
  );

  // ==========================================================================
  // Counters
  // ==========================================================================

  rxd_counters #(
    .WAYS (WAYS)
  ) u_counters (
    .clk_core_t   (clk_core_t),
    .rst_core     (rst_core),
    .div2_first   (div2_first),
    .scan_en      (scan_en),
    .slot_a_op    (slot_a_op),
    .slot_a_way   (slot_a_way),
    .slot_a_set   (slot_a_set),
    .slot_a_bytes (slot_a_bytes),
    .slot_a_pit   (slot_a_pit),
    .slot_b_op    (slot_b_op),
    .slot_b_way   (slot_b_way),
    .slot_b_set   (slot_b_set),
    .slot_b_bytes (slot_b_bytes),
    .slot_b_pit   (slot_b_pit),
    .init_running (init_running),
    .init_index   (init_index),
    .reg_start    (cnt_start),
    .reg_write    (cnt_write),
    .reg_way      (cnt_way),
    .reg_index    (cnt_index),
    .reg_wdata    (cnt_reg_wdata),
    .reg_waiting  (cnt_waiting),
    .reg_done     (cnt_done),
    .reg_rdata    (cnt_reg_rdata),
    .cnt_ce       (cnt_ce),
    .cnt_we       (cnt_we),
    .cnt_addr     (cnt_addr),
    .cnt_wdata    (cnt_wdata),
    .cnt_rdata    (cnt_rdata)
  );

  for (genvar w = 0; w < WAYS; w++) begin : g_count
    rxd_ram_256x64 u_ram (
      .test_en (scan_en),
      .clk     (clk_core_t),
      .ce      (cnt_ce[w]),
      .we      (cnt_we[w]),
      .addr    (cnt_addr[w*8 +: 8]),
      .wdata   (cnt_wdata[w*64 +: 64]),
      .rdata   (cnt_rdata[w*64 +: 64])
    );
  end

  // ==========================================================================
  // Commit
  // ==========================================================================

  rxd_commit u_commit (
    .clk_div2       (clk_div2),
    .rst_div2       (rst_div2),
    .flush          (flush),
    .init_running   (init_running),
    .scan_en        (scan_en),
    .req_seen       (req_seen),
    .req_seq        (req_seq),
    .vrd_valid      (vrd_valid),
    .vrd_seq        (vrd_seq),
    .vrd_bad        (vrd_bad),
    .ud_wen         (ud_wen),
    .ud_waddr       (ud_waddr),
    .ud_ren         (ud_ren),
    .ud_raddr       (ud_raddr),
    .ud_rdata0      (ud_rdata0),
    .ud_rdata1      (ud_rdata1),
    .hit_valid      (hit_valid),
    .hit_count_op   (hit_count_op),
    .hit_way        (hit_way),
    .reg_waiting    (cnt_waiting),
    .reg_way        (cnt_way),
    .probe_set_next (probe_set_next),
    .probe_set      (probe_set),
    .queue_held     (queue_held),
    .queue_high     (queue_high),
    .restore_done   (restore_done),
    .restore_pit    (restore_pit),
    .slot_b_op      (slot_b_op),
    .slot_b_way     (slot_b_way),
    .slot_b_set     (slot_b_set),
    .slot_b_bytes   (slot_b_bytes),
    .slot_b_pit     (slot_b_pit),
    .ret_full       (ret_full),
    .ret_push       (ret_push),
    .ret_meter      (ret_meter),
    .ret_bytes      (ret_bytes),
    .cmt_fire       (cmt_fire),
    .cmt_seq        (cmt_seq),
    .cmt_bad        (cmt_bad),
    .cmt_pit_user   (cmt_pit_user),
    .cmt_pit_index  (cmt_pit_index),
    .cmt_end_bad    (cmt_end_bad),
    .ev_revert      (ev_revert)
  );

  // ==========================================================================
  // Learn queue
  // ==========================================================================

  rxd_learn u_learn (
    .clk_div2       (clk_div2),
    .rst_div2       (rst_div2),
    .flush          (flush),
    .scan_en        (scan_en),
    .reserve        (learn_reserve),
    .reserve_way    (learn_way),
    .reserve_set    (learn_set),
    .reserve_tenant (learn_tenant),
    .reserve_fold   (learn_fold),
    .space          (learn_space),
    .tail           (learn_tail),
    .release_record (learn_release),
    .discard_record (learn_discard),
    .record_index   (learn_index),
    .pop_start      (pop_start),
    .pop_confirm    (pop_confirm),
    .pop_done       (pop_done),
    .pop_valid      (pop_valid),
    .pop_way        (pop_way),
    .pop_set        (pop_set),
    .pop_tenant     (pop_tenant),
    .pop_fold       (pop_fold),
    .waiting        (learn_waiting)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  rxd_regs #(
    .WAYS (WAYS)
  ) u_regs (
    .clk_div4       (clk_div4),
    .rst_div4       (rst_div4),
    .rst_div4_next  (rst_div4_next),
    .rst_core       (rst_core),
    .rst_div2       (rst_div2),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_irq        (reg_irq),
    .init_busy      (init_busy),
    .learn_waiting  (learn_waiting),
    .learn_taken    (pop_confirm),
    .rq_core        (rq_core),
    .rq_div2        (rq_div2),
    .rq_epoch       (rq_epoch),
    .rq_addr        (rq_addr),
    .rq_write       (rq_write),
    .rq_wdata       (rq_wdata),
    .tbl_data       (tbl_data),
    .core_busy      (core_busy),
    .core_ack       (core_ack),
    .core_ack_epoch (core_ack_epoch),
    .core_rdata     (core_rdata),
    .div2_busy      (div2_busy),
    .div2_ack       (div2_ack),
    .div2_ack_epoch (div2_ack_epoch),
    .div2_rdata     (div2_rdata)
  );

  rxd_core_regs u_core_regs (
    .clk_core_t      (clk_core_t),
    .rst_core        (rst_core),
    .scan_en         (scan_en),
    .rq_core         (rq_core),
    .rq_epoch        (rq_epoch),
    .rq_addr         (rq_addr),
    .rq_write        (rq_write),
    .rq_wdata        (rq_wdata),
    .tbl_data        (tbl_data[63:0]),
    .core_busy       (core_busy),
    .core_ack        (core_ack),
    .core_ack_epoch  (core_ack_epoch),
    .core_rdata      (core_rdata),
    .cnt_start       (cnt_start),
    .cnt_write       (cnt_write),
    .cnt_way         (cnt_way),
    .cnt_index       (cnt_index),
    .cnt_wdata       (cnt_reg_wdata),
    .cnt_done        (cnt_done),
    .cnt_rdata       (cnt_reg_rdata),
    .ev_frame        (ev_frame),
    .ev_lookup       (ev_lookup),
    .ev_exception    (ev_exception),
    .ev_err_fcs      (ev_err_fcs),
    .ev_err_ip       (ev_err_ip),
    .ev_err_l4       (ev_err_l4),
    .ev_err_len      (ev_err_len),
    .cfg_vxlan_port  (cfg_vxlan_port),
    .cfg_geneve_port (cfg_geneve_port),
    .cfg_exc_queue   (cfg_exc_queue)
  );

  rxd_div2_regs u_div2_regs (
    .clk_div2       (clk_div2),
    .rst_div2       (rst_div2),
    .scan_en        (scan_en),
    .rq_div2        (rq_div2),
    .rq_epoch       (rq_epoch),
    .rq_addr        (rq_addr),
    .rq_write       (rq_write),
    .rq_wdata       (rq_wdata),
    .tbl_data       (tbl_data),
    .div2_busy      (div2_busy),
    .div2_ack       (div2_ack),
    .div2_ack_epoch (div2_ack_epoch),
    .div2_rdata     (div2_rdata),
    .lookup_start   (lookup_start),
    .lookup_tenant  (lookup_tenant),
    .table_write    (table_write),
    .table_way      (table_way),
    .table_index    (table_index),
    .table_wdata    (table_wdata),
    .lookup_done    (lookup_done),
    .lookup_rdata   (lookup_rdata),
    .meter_start    (meter_start),
    .meter_done     (meter_done),
    .meter_rdata    (meter_rdata),
    .pop_start      (pop_start),
    .pop_done       (pop_done),
    .pop_valid      (pop_valid),
    .pop_way        (pop_way),
    .pop_set        (pop_set),
    .pop_tenant     (pop_tenant),
    .pop_fold       (pop_fold),
    .ev_hit         (ev_hit),
    .ev_miss        (ev_miss),
    .ev_insert      (ev_insert),
    .ev_insert_drop (ev_insert_drop),
    .ev_update_drop (ev_update_drop),
    .ev_revert      (ev_revert),
    .ev_unknown_vni (ev_unknown_vni)
  );

endmodule
