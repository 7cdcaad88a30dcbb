// ----------------------------------------------------------------------------
// rxd_datapath.sv   clk_core frame datapath and verdict path
// ----------------------------------------------------------------------------

module rxd_datapath (
  input  logic         clk_core_t,
  input  logic         rst_core,
  input  logic         scan_en,

  input  logic         mac_valid,
  input  logic         mac_sop,
  input  logic         mac_eop,
  input  logic         mac_err,
  input  logic [5:0]   mac_empty,
  input  logic [511:0] mac_data,

  output logic         dec_valid,
  output logic         dec_sop,
  output logic         dec_eop,
  output logic         dec_err,
  output logic [5:0]   dec_empty,
  output logic [511:0] dec_data,
  output logic [7:0]   dec_queue,
  output logic [11:0]  dec_flow,
  output logic [11:0]  dec_tenant,
  output logic [3:0]   dec_class,
  output logic [1:0]   dec_color,

  output logic         lkq_a_valid,
  output logic [5:0]   lkq_a_seq,
  output logic [23:0]  lkq_a_vni,
  output logic [13:0]  lkq_a_bytes,
  output logic         lkq_a_kind,
  output logic         lkq_b_valid,
  output logic [5:0]   lkq_b_seq,
  output logic [63:0]  lkq_b_fold,
  output logic         lkq_b_lookup,
  output logic [3:0]   lkq_b_class,

  output logic         vrd_valid,
  output logic [5:0]   vrd_seq,
  output logic         vrd_bad,

  output logic         ev_frame,
  output logic         ev_lookup,
  output logic         ev_exception,
  output logic         ev_err_fcs,
  output logic         ev_err_ip,
  output logic         ev_err_l4,
  output logic         ev_err_len,

  input  logic         res_valid,
  input  logic [5:0]   res_seq,
  input  logic [3:0]   res_class,
  input  logic         res_hit,
  input  logic [2:0]   res_way,
  input  logic [7:0]   res_set,
  input  logic [11:0]  res_tenant,
  input  logic [7:0]   res_queue,
  input  logic [1:0]   res_color,

  input  logic [15:0]  cfg_vxlan_port,
  input  logic [15:0]  cfg_geneve_port,
  input  logic [7:0]   cfg_exc_queue
);

  logic clk;
  logic rst;

  assign clk = clk_core_t;
  assign rst = rst_core;

  // ------------------------------------------------------------------------
  // Ingress
  // ------------------------------------------------------------------------

  logic         in_valid;
  logic         in_sop;
  logic         in_eop;
  logic [5:0]   in_empty;
  logic         in_err;
  logic [7:0]   in_index;
  logic [511:0] in_data;
  logic [511:0] beat_d1;
  logic [511:0] beat_d2;
  logic [511:0] beat_d4;
  logic         lb_wen;
  logic [5:0]   lb_waddr;
  logic         seq_take;
  logic [5:0]   seq_value;

  rxd_ingress u_ingress (
    .clk       (clk),
    .rst       (rst),
    .mac_valid (mac_valid),
    .mac_sop   (mac_sop),
    .mac_eop   (mac_eop),
    .mac_empty (mac_empty),
    .mac_err   (mac_err),
    .mac_data  (mac_data),
    .in_valid  (in_valid),
    .in_sop    (in_sop),
    .in_eop    (in_eop),
    .in_empty  (in_empty),
    .in_err    (in_err),
    .in_index  (in_index),
    .in_data   (in_data),
    .beat_d1   (beat_d1),
    .beat_d2   (beat_d2),
    .beat_d4   (beat_d4),
    .lb_wen    (lb_wen),
    .lb_waddr  (lb_waddr),
    .seq_take  (seq_take),
    .seq_value (seq_value)
  );

  // ------------------------------------------------------------------------
  // Parser
  // ------------------------------------------------------------------------

  logic [159:0] hdr_words;
  logic         hdr_valid;
  logic         rec_valid;
  logic         rec_request;
  logic [5:0]   rec_seq;
  logic [3:0]   rec_class;
  logic [5:0]   rec_shift;
  logic         rec_lookup;
  logic [13:0]  rec_bytes;
  logic         rec_long;
  logic [16:0]  rec_cs_end;
  logic [63:0]  rec_cs_mask;
  logic [16:0]  rec_cs_extra;
  logic [7:0]   rec_cs_start;
  logic         rec_chk_ip;
  logic         rec_chk_l4;

  rxd_parser u_parser (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cfg_vxlan_port  (cfg_vxlan_port),
    .cfg_geneve_port (cfg_geneve_port),
    .in_valid        (in_valid),
    .in_sop          (in_sop),
    .in_eop          (in_eop),
    .in_empty        (in_empty),
    .in_data         (in_data),
    .beat_d1         (beat_d1),
    .beat_d2         (beat_d2),
    .seq_take        (seq_take),
    .seq_value       (seq_value),
    .lkq_a_valid     (lkq_a_valid),
    .lkq_a_seq       (lkq_a_seq),
    .lkq_a_vni       (lkq_a_vni),
    .lkq_a_bytes     (lkq_a_bytes),
    .lkq_a_kind      (lkq_a_kind),
    .lkq_b_valid     (lkq_b_valid),
    .lkq_b_seq       (lkq_b_seq),
    .lkq_b_fold      (lkq_b_fold),
    .lkq_b_lookup    (lkq_b_lookup),
    .lkq_b_class     (lkq_b_class),
    .hdr_words       (hdr_words),
    .hdr_valid       (hdr_valid),
    .rec_valid       (rec_valid),
    .rec_request     (rec_request),
    .rec_seq         (rec_seq),
    .rec_class       (rec_class),
    .rec_shift       (rec_shift),
    .rec_lookup      (rec_lookup),
    .rec_bytes       (rec_bytes),
    .rec_long        (rec_long),
    .rec_cs_end      (rec_cs_end),
    .rec_cs_mask     (rec_cs_mask),
    .rec_cs_extra    (rec_cs_extra),
    .rec_cs_start    (rec_cs_start),
    .rec_chk_ip      (rec_chk_ip),
    .rec_chk_l4      (rec_chk_l4)
  );

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

  logic fcs_ok;

  rxd_fcs u_fcs (
    .clk      (clk),
    .rst      (rst),
    .in_valid (in_valid),
    .in_sop   (in_sop),
    .in_eop   (in_eop),
    .in_empty (in_empty),
    .in_data  (in_data),
    .fcs_ok   (fcs_ok)
  );

  logic ip_done;
  logic ip_ok;
  logic l4_ok;

  rxd_csum u_csum (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (in_valid),
    .in_index     (in_index),
    .beat_d4      (beat_d4),
    .hdr_words    (hdr_words),
    .hdr_valid    (hdr_valid),
    .rec_valid    (rec_valid),
    .rec_cs_start (rec_cs_start),
    .rec_cs_end   (rec_cs_end),
    .rec_cs_mask  (rec_cs_mask),
    .rec_cs_extra (rec_cs_extra),
    .ip_done      (ip_done),
    .ip_ok        (ip_ok),
    .l4_ok        (l4_ok)
  );

  // ------------------------------------------------------------------------
  // Verdict path, aligned to the eop beat
  // ------------------------------------------------------------------------

  // Stage k holds the eop beat that was in the input register k cycles ago.
  // Each check joins at the stage where its result is registered, and the
  // verdict leaves at stage 12.
  logic [11:1]  vd_line_valid;
  logic [4:1]   vd_line_err;
  logic [14:0]  vd_line_length [1:5];
  logic [11:5]  vd_line_fcs;
  logic [11:6]  vd_line_request;
  logic [5:0]   vd_line_seq    [6:11];
  logic [11:6]  vd_line_len;
  logic [9:6]   vd_line_chk_ip;
  logic [11:6]  vd_line_chk_l4;
  logic [11:10] vd_line_ip;

  always_ff @(posedge clk) begin
    if (rst) begin
      vd_line_valid <= '0;
    end else begin
      vd_line_valid <= {vd_line_valid[10:1], in_valid & in_eop};
    end
  end

  always_ff @(posedge clk) begin
    vd_line_err[1]    <= in_err;
    vd_line_length[1] <= {1'b0, in_index, 6'd0} + 15'd64 - {9'd0, in_empty};
    for (int k = 2; k <= 4; k++) begin
      vd_line_err[k] <= vd_line_err[k-1];
    end
    for (int k = 2; k <= 5; k++) begin
      vd_line_length[k] <= vd_line_length[k-1];
    end
  end

  // FCS result is registered at stage 4
  always_ff @(posedge clk) begin
    vd_line_fcs[5] <= ~fcs_ok | vd_line_err[4];
    for (int k = 6; k <= 11; k++) begin
      vd_line_fcs[k] <= vd_line_fcs[k-1];
    end
  end

  // The frame record is read at stage 5 of the eop. A 1-beat frame reads the
  // record itself, a longer one the held copy, which the next frame replaces
  // only after that stage.
  logic        held_request;
  logic [5:0]  held_seq;
  logic        held_lookup;
  logic [13:0] held_bytes;
  logic        held_long;
  logic [16:0] held_end;
  logic        held_chk_ip;
  logic        held_chk_l4;

  always_ff @(posedge clk) begin
    if (rec_valid) begin
      held_request <= rec_request;
      held_seq     <= rec_seq;
      held_lookup  <= rec_lookup;
      held_bytes   <= rec_bytes;
      held_long    <= rec_long;
      held_end     <= rec_cs_end;
      held_chk_ip  <= rec_chk_ip;
      held_chk_l4  <= rec_chk_l4;
    end
  end

  logic        frame_request;
  logic [5:0]  frame_seq;
  logic        frame_lookup;
  logic [13:0] frame_bytes;
  logic        frame_long;
  logic [16:0] frame_end;
  logic        frame_chk_ip;
  logic        frame_chk_l4;

  assign frame_request = rec_valid ? rec_request : held_request;
  assign frame_seq     = rec_valid ? rec_seq : held_seq;
  assign frame_lookup  = rec_valid ? rec_lookup : held_lookup;
  assign frame_bytes   = rec_valid ? rec_bytes : held_bytes;
  assign frame_long    = rec_valid ? rec_long : held_long;
  assign frame_end     = rec_valid ? rec_cs_end : held_end;
  assign frame_chk_ip  = rec_valid ? rec_chk_ip : held_chk_ip;
  assign frame_chk_l4  = rec_valid ? rec_chk_l4 : held_chk_l4;

  // A length error means that the frame differs from the outer IP length,
  // or that the inner IP packet runs into the FCS. An outer IP length that
  // implies over 16383 bytes is always a length error, since frame_bytes
  // holds only its low 14 bits.
  logic [14:0] frame_length;
  logic        length_bad;

  assign frame_length = vd_line_length[5];
  assign length_bad   = frame_lookup & (frame_long | ({1'b0, frame_bytes} != frame_length)
                      | (frame_end > ({2'd0, frame_length} - 17'd4)));

  always_ff @(posedge clk) begin
    vd_line_request[6] <= frame_request;
    vd_line_seq[6]     <= frame_seq;
    vd_line_len[6]     <= length_bad;
    vd_line_chk_ip[6]  <= frame_chk_ip;
    vd_line_chk_l4[6]  <= frame_chk_l4;
    for (int k = 7; k <= 11; k++) begin
      vd_line_request[k] <= vd_line_request[k-1];
      vd_line_seq[k]     <= vd_line_seq[k-1];
      vd_line_len[k]     <= vd_line_len[k-1];
      vd_line_chk_l4[k]  <= vd_line_chk_l4[k-1];
    end
    for (int k = 7; k <= 9; k++) begin
      vd_line_chk_ip[k] <= vd_line_chk_ip[k-1];
    end
  end

  // IPv4 header result, registered at frame start + 9, picked up at eop + 9
  logic held_ip_ok;
  logic frame_ip_ok;

  always_ff @(posedge clk) begin
    if (ip_done) begin
      held_ip_ok <= ip_ok;
    end
  end

  assign frame_ip_ok = ip_done ? ip_ok : held_ip_ok;

  always_ff @(posedge clk) begin
    vd_line_ip[10] <= vd_line_chk_ip[9] & ~frame_ip_ok;
    vd_line_ip[11] <= vd_line_ip[10];
  end

  // TCP/UDP result is registered at stage 11, just before the verdict.
  logic l4_bad;

  assign l4_bad = vd_line_chk_l4[11] & ~l4_ok;

  // Verdict register, E(T+12)
  logic vd_valid;
  logic vd_fcs_bad;
  logic vd_ip_bad;
  logic vd_l4_bad;
  logic vd_len_bad;

  always_ff @(posedge clk) begin
    if (rst) begin
      vd_valid <= 1'b0;
    end else begin
      vd_valid <= vd_line_valid[11];
    end
  end

  always_ff @(posedge clk) begin
    vd_fcs_bad <= vd_line_fcs[11];
    vd_ip_bad  <= vd_line_ip[11];
    vd_l4_bad  <= l4_bad;
    vd_len_bad <= vd_line_len[11];
  end

  // Request frames send the verdict to commit, held for two cycles.
  logic vrd_load;
  logic vrd_second;

  assign vrd_load = vd_line_valid[11] & vd_line_request[11];

  always_ff @(posedge clk) begin
    if (rst) begin
      vrd_valid  <= 1'b0;
      vrd_second <= 1'b0;
    end else if (vrd_load) begin
      vrd_valid  <= 1'b1;
      vrd_second <= 1'b0;
    end else if (vrd_valid & ~vrd_second) begin
      vrd_second <= 1'b1;
    end else begin
      vrd_valid  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      vrd_seq <= 6'd0;
      vrd_bad <= 1'b0;
    end else if (vrd_load) begin
      vrd_seq <= vd_line_seq[11];
      vrd_bad <= vd_line_fcs[11] | vd_line_ip[11] | l4_bad | vd_line_len[11];
    end
  end

  // ------------------------------------------------------------------------
  // Latency buffer, one 64-bit lane a macro
  // ------------------------------------------------------------------------

  logic         lb_ren;
  logic [5:0]   lb_raddr;
  logic [511:0] lb_rdata;

  for (genvar lane = 0; lane < 8; lane++) begin : g_buffer
      rxd_rf_64x64 u_lane (
      .test_en (scan_en),
      .wclk    (clk),
      .wen     (lb_wen),
      .waddr   (lb_waddr),
      .wdata   (in_data[64*lane +: 64]),
      .rclk    (clk),
      .ren     (lb_ren),
      .raddr   (lb_raddr),
      .rdata   (lb_rdata[64*lane +: 64])
    );
  end

  // ------------------------------------------------------------------------
  // Shifter and output
  // ------------------------------------------------------------------------

  rxd_shifter u_shifter (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_sop        (in_sop),
    .in_eop        (in_eop),
    .in_empty      (in_empty),
    .rec_valid     (rec_valid),
    .rec_request   (rec_request),
    .rec_seq       (rec_seq),
    .rec_class     (rec_class),
    .rec_shift     (rec_shift),
    .vd_valid      (vd_valid),
    .vd_fcs_bad    (vd_fcs_bad),
    .vd_ip_bad     (vd_ip_bad),
    .vd_l4_bad     (vd_l4_bad),
    .vd_len_bad    (vd_len_bad),
    .clear_valid   (seq_take),
    .clear_seq     (seq_value),
    .res_valid     (res_valid),
    .res_seq       (res_seq),
    .res_class     (res_class),
    .res_hit       (res_hit),
    .res_way       (res_way),
    .res_set       (res_set),
    .res_tenant    (res_tenant),
    .res_queue     (res_queue),
    .res_color     (res_color),
    .cfg_exc_queue (cfg_exc_queue),
    .lb_ren        (lb_ren),
    .lb_raddr      (lb_raddr),
    .lb_rdata      (lb_rdata),
    .dec_valid     (dec_valid),
    .dec_sop       (dec_sop),
    .dec_eop       (dec_eop),
    .dec_err       (dec_err),
    .dec_empty     (dec_empty),
    .dec_data      (dec_data),
    .dec_queue     (dec_queue),
    .dec_flow      (dec_flow),
    .dec_tenant    (dec_tenant),
    .dec_class     (dec_class),
    .dec_color     (dec_color),
    .ev_frame      (ev_frame),
    .ev_lookup     (ev_lookup),
    .ev_exception  (ev_exception),
    .ev_err_fcs    (ev_err_fcs),
    .ev_err_ip     (ev_err_ip),
    .ev_err_l4     (ev_err_l4),
    .ev_err_len    (ev_err_len)
  );

endmodule
