// ----------------------------------------------------------------------------
// brecon_rxd_tb.sv   Self-checking top-level testbench of Brecon-RXD
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module brecon_rxd_tb;

  import rxd_model_pkg::*;
  import rxd_tb_pkg::*;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk_core   = 1'b0;
  logic         scan_clk   = 1'b0;
  wire          clk_reg;
  logic         rst_core_n = 1'b0;
  logic         rst_div2_n = 1'b0;
  logic         rst_div4_n = 1'b0;
  logic         scan_mode  = 1'b0;
  logic         scan_en    = 1'b0;
  logic [15:0]  scan_in    = 16'h0;
  wire  [15:0]  scan_out;
  logic         mac_valid  = 1'b0;
  logic         mac_sop    = 1'b0;
  logic         mac_eop    = 1'b0;
  logic [5:0]   mac_empty  = 6'h0;
  logic         mac_err    = 1'b0;
  logic [511:0] mac_data   = 512'h0;
  wire          dec_valid;
  wire          dec_sop;
  wire          dec_eop;
  wire  [5:0]   dec_empty;
  wire          dec_err;
  wire  [511:0] dec_data;
  wire  [7:0]   dec_queue;
  wire  [11:0]  dec_flow;
  wire  [11:0]  dec_tenant;
  wire  [3:0]   dec_class;
  wire  [1:0]   dec_color;
  logic         reg_req    = 1'b0;
  logic         reg_we     = 1'b0;
  logic [15:0]  reg_addr   = 16'h0;
  logic [31:0]  reg_wdata  = 32'h0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire          reg_irq;

  brecon_rxd dut (
    .clk_core   (clk_core),
    .scan_clk   (scan_clk),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_div2_n (rst_div2_n),
    .rst_div4_n (rst_div4_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .mac_valid  (mac_valid),
    .mac_sop    (mac_sop),
    .mac_eop    (mac_eop),
    .mac_empty  (mac_empty),
    .mac_err    (mac_err),
    .mac_data   (mac_data),
    .dec_valid  (dec_valid),
    .dec_sop    (dec_sop),
    .dec_eop    (dec_eop),
    .dec_empty  (dec_empty),
    .dec_err    (dec_err),
    .dec_data   (dec_data),
    .dec_queue  (dec_queue),
    .dec_flow   (dec_flow),
    .dec_tenant (dec_tenant),
    .dec_class  (dec_class),
    .dec_color  (dec_color),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_irq    (reg_irq)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  string    test_name;
  bit       debug_on = $test$plusargs("debug");
  real      period_ns;
  int       errors = 0;
  int       ways = 0;
  rxd_model model;
  rxd_rng   rng;
  rxd_builder build;

  // Comparisons made, printed at the end of the run. A statistic that a reset
  // or a lost request leaves open is compared against a range and counted
  // apart, and an undefined L4 checksum count is read but not compared.
  int       compared_frames = 0;
  int       compared_lines = 0;
  int       compared_counters = 0;
  int       compared_meters = 0;
  int       compared_stats = 0;
  int       ranged_stats = 0;
  int       compared_records = 0;
  int       compared_valid_bits = 0;

  function automatic void fail(string msg);
    errors++;
    $display("[%0t] CHECK FAILED: %s", $time, msg);
    if (errors >= 40) begin
      $display("too many failures, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real half_high;
  real half_low;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    half_high = $floor(period_ns * 500.0) / 1000.0;
    half_low = period_ns - half_high;
    #(half_low);
    forever begin
      clk_core = 1'b1;
      #(half_high);
      clk_core = 1'b0;
      #(half_low);
    end
  end

  int cyc = 0;

  always @(posedge clk_core) cyc <= cyc + 1;

  // ==========================================================================
  // Expected frames
  // ==========================================================================

  class rxd_send;
    rxd_frame frame;
    int       gap = 0;
    int       not_before = 0;
    bit       lost_ok = 0;
    bit       force13 = 0;
    bit       maybe13 = 0;
  endclass

  class rxd_expect;
    rxd_frame     frame;
    parse_t       p;
    rxd_record    rec;
    bit           has_rec = 0;
    int           index = 0;
    int           sop_edge = 0;
    bit           lost_ok = 0;
    byte unsigned out[];
    int           beat = 0;
    int           beats = 0;
    int           cls = 0;
    bit           err = 0;
  endclass

  rxd_send   sendq[$];
  rxd_expect expq[$];
  rxd_expect out_cur;
  bit        out_busy = 0;
  rxd_frame  tx_frame;
  bit        tx_busy = 0;
  int        tx_beat = 0;
  int        tx_idle = 0;
  int        frame_count = 0;
  int        frames_out = 0;
  int        frames_lost = 0;
  int        lost_requests = 0;
  int        latency_max = 0;
  int        starts_window[$];

  // Sets checked over the register port at most in one pass
  localparam int SET_SAMPLE = 24;

  // Window around a reset in which frames may be lost and beats must stop
  int        quiet_from = -1;
  int        quiet_to = -2;
  int        resume_from = 32'h7FFF_FFFF;
  bit        resumed = 0;

  // Windows by sop edge: frames that may be lost, or get class 13
  int        lost_from = -1;
  int        lost_to = -2;
  int        force13_from = -1;
  int        force13_to = -2;
  int        maybe13_from = -1;
  int        maybe13_to = -2;
  bit        envelope_on = 1;
  int        refuse_from = -1;
  int        refuse_to = -2;

  // Statistics that a reset or an undefined checksum leaves open
  bit        stats_loose_div2 = 0;
  bit        stats_loose_l4 = 0;

  // Lookup rate window for the workload figure
  bit        rate_on = 0;
  int        rate_count = 0;
  int        rate_first = 0;
  int        rate_last = 0;

  // ==========================================================================
  // Clock phase tracking and the register clock
  // ==========================================================================

  bit   reg_clk_prev = 0;
  bit   div4_quiet = 0;
  bit   checks_on = 0;
  int   div4_rise = -1;
  int   div4_count = 0;
  event div4_point;

  // ==========================================================================
  // Main clk_core step, on the falling edge
  // ==========================================================================

  // Inputs change and outputs are sampled half a cycle away from every rising
  // edge, so that no bench process races the divided clocks of the design.
  always @(negedge clk_core) begin
    if (clk_reg === 1'b1 && reg_clk_prev == 1'b0) div4_rise = cyc;
    reg_clk_prev = (clk_reg === 1'b1);
    if (checks_on && scan_out !== 16'h0) fail($sformatf("scan_out is %h, expected 0", scan_out));
    if (checks_on) monitor_step();
    driver_step();
    if (div4_rise == cyc) begin
      div4_count++;
      if (checks_on) reg_port_rules();
      -> div4_point;
    end
  end

  // --------------------------------------------------------------------------
  // MAC driver
  // --------------------------------------------------------------------------

  function automatic void driver_step();
    bit start;
    if (!tx_busy && sendq.size() > 0) begin
      start = (tx_idle >= sendq[0].gap) && (cyc + 1 >= sendq[0].not_before);
      if (envelope_on && starts_window.size() > 0) begin
        int recent;
        recent = 0;
        foreach (starts_window[i]) if (starts_window[i] > cyc + 1 - 64) recent++;
        if (recent >= 24) start = 0;
      end
      if (start) begin
        rxd_send s;
        s = sendq.pop_front();
        tx_frame = s.frame;
        tx_busy = 1;
        tx_beat = 0;
        frame_started(s, cyc + 1);
      end
    end
    if (tx_busy) begin
      int beats;
      logic [511:0] word;
      beats = tx_frame.beats();
      word = '0;
      for (int i = 0; i < 64; i++) begin
        if (64 * tx_beat + i < tx_frame.length()) word[8 * i +: 8] = tx_frame.data[64 * tx_beat + i];
      end
      mac_valid <= 1'b1;
      mac_sop <= (tx_beat == 0);
      mac_eop <= (tx_beat == beats - 1);
      mac_empty <= (tx_beat == beats - 1) ? 6'(64 * beats - tx_frame.length()) : 6'h0;
      mac_err <= (tx_beat == beats - 1) ? tx_frame.mac_err : 1'b0;
      mac_data <= word;
      tx_beat++;
      if (tx_beat == beats) begin
        tx_busy = 0;
        tx_idle = 0;
      end
    end else begin
      mac_valid <= 1'b0;
      mac_sop <= 1'b0;
      mac_eop <= 1'b0;
      mac_empty <= 6'h0;
      mac_err <= 1'b0;
      mac_data <= '0;
      tx_idle++;
    end
  endfunction

  function automatic void frame_started(rxd_send s, int sop_edge);
    rxd_expect e;
    int phase;
    e = new();
    e.frame = s.frame;
    e.index = frame_count++;
    e.sop_edge = sop_edge;
    e.lost_ok = s.lost_ok || (sop_edge >= lost_from && sop_edge <= lost_to);
    e.p = model.parser.parse(s.frame);
    phase = (div4_rise - sop_edge) & 1;
    e.rec = model.add_frame(s.frame, e.p, sop_edge, phase);
    e.has_rec = e.p.request;
    if (e.has_rec) begin
      e.rec.force13 = s.force13 || (sop_edge >= force13_from && sop_edge <= force13_to);
      e.rec.maybe13 = s.maybe13 || (sop_edge >= maybe13_from && sop_edge <= maybe13_to);
    end
    e.beats = -1;
    expq.push_back(e);
    starts_window.push_back(sop_edge);
    while (starts_window.size() > 0 && starts_window[0] <= sop_edge - 64) void'(starts_window.pop_front());
  endfunction

  // --------------------------------------------------------------------------
  // East monitor
  // --------------------------------------------------------------------------

  function automatic string frame_name(rxd_expect e);
    return $sformatf("frame %0d (%s, sop at E%0d)", e.index, e.frame.label, e.sop_edge);
  endfunction

  function automatic void monitor_step();
    bit in_quiet;
    bit skip;
    in_quiet = (cyc >= quiet_from && cyc <= quiet_to);
    skip = 0;

    // Frames whose first beat was due and did not come
    if (!out_busy) begin
      while (expq.size() > 0 && expq[0].sop_edge + LATENCY < cyc) begin
        rxd_expect e;
        e = expq.pop_front();
        if (e.lost_ok) begin
          frames_lost++;
          if (e.has_rec) lost_requests++;
          if (resumed && e.sop_edge >= resume_from) begin
            fail($sformatf("%s lost after a later frame was sent", frame_name(e)));
          end
        end else begin
          fail($sformatf("%s missing: no first beat at E%0d", frame_name(e), e.sop_edge + LATENCY + 1));
        end
      end
    end

    // Beats during a reset
    if (in_quiet && dec_valid === 1'b1) begin
      fail($sformatf("beat sent at E%0d while clk_core is in reset", cyc + 1));
    end

    // First beat of the next frame
    if (!out_busy && dec_valid === 1'b1) begin
      if (expq.size() > 0 && expq[0].sop_edge + LATENCY == cyc && dec_sop === 1'b1) begin
        out_cur = expq.pop_front();
        out_busy = 1;
        if (out_cur.sop_edge >= refuse_from && out_cur.sop_edge <= refuse_to) begin
          fail($sformatf("%s was accepted while clk_core was in reset", frame_name(out_cur)));
        end
        start_output(out_cur);
      end else if (expq.size() > 0 && dec_sop === 1'b1) begin
        int lat;
        lat = cyc - expq[0].sop_edge;
        if (lat > latency_max) latency_max = lat;
        fail($sformatf("first beat of %s sampled at E%0d, latency %0d cycles, expected %0d",
                       frame_name(expq[0]), cyc + 1, lat, LATENCY));
        skip = 1;
      end else begin
        fail($sformatf("unexpected beat at E%0d (sop %0b eop %0b)", cyc + 1, dec_sop, dec_eop));
        skip = 1;
      end
    end

    if (skip) begin
    end else if (out_busy) begin
      if (dec_valid !== 1'b1) begin
        if (out_cur.lost_ok) begin
          frames_lost++;
        end else begin
          fail($sformatf("%s: beat %0d missing", frame_name(out_cur), out_cur.beat));
        end
        out_busy = 0;
      end else begin
        check_beat(out_cur);
        out_cur.beat++;
        if (out_cur.beat == out_cur.beats) begin
          frame_done(out_cur);
          out_busy = 0;
        end
      end
    end else if (dec_valid !== 1'b1) begin
      if ({dec_sop, dec_eop, dec_empty, dec_err, dec_queue, dec_flow, dec_tenant, dec_class, dec_color} !== '0 ||
          dec_data !== '0) begin
        fail($sformatf("dec_ outputs not zero while dec_valid is low at E%0d", cyc + 1));
      end
    end
  endfunction

  function automatic outcome_t normal(outcome_t o);
    outcome_t n;
    n = o;
    if (n.cls >= 8) begin
      n.queue = model.exc_queue;
      n.flow = 12'h7FF;
      n.tenant = 12'h0;
      n.color = 2'd0;
    end
    return n;
  endfunction

  function automatic string outcome_text(outcome_t o);
    return $sformatf("class %0d flow %h tenant %h queue %h color %0d", o.cls, o.flow, o.tenant,
                     o.queue, o.color);
  endfunction

  function automatic void start_output(rxd_expect e);
    outcome_t seen;
    outcome_t chosen;
    int n;
    int h;
    if (e.sop_edge + LATENCY - e.sop_edge > latency_max) latency_max = LATENCY;
    seen = '{default: 0};
    seen.cls = int'(dec_class);
    seen.flow = dec_flow;
    seen.tenant = dec_tenant;
    seen.queue = dec_queue;
    seen.color = dec_color;
    if (e.has_rec) begin
      outcome_t list[$];
      int done[$];
      int nows[$];
      int pick;
      model.candidates(e.rec, list, done, nows);
      pick = -1;
      foreach (list[i]) begin
        if (pick < 0 && rxd_model::same_port(normal(list[i]), seen)) pick = i;
      end
      if (pick < 0) begin
        string alts;
        alts = "";
        foreach (list[i]) alts = {alts, " | ", outcome_text(normal(list[i]))};
        fail($sformatf("%s metadata: got %s, expected%s", frame_name(e), outcome_text(seen), alts));
        pick = 0;
      end
      begin
        bit forced;
        forced = 0;
        foreach (list[i]) if (nows[i] != nows[pick]) forced = 1;
        model.apply(e.rec, list[pick], done[pick], nows[pick], forced);
      end
      chosen = normal(list[pick]);
      e.cls = chosen.cls;
      if (debug_on) $display("DBG %s: %s, kind %0d", frame_name(e), outcome_text(seen), list[pick].kind);
    end else begin
      chosen = '{default: 0};
      chosen.cls = e.p.cls;
      chosen = normal(chosen);
      e.cls = e.p.cls;
      if (!rxd_model::same_port(chosen, seen)) begin
        fail($sformatf("%s metadata: got %s, expected %s", frame_name(e), outcome_text(seen),
                       outcome_text(chosen)));
      end
    end

    // Expected bytes
    n = e.frame.length();
    if (e.cls <= 1) begin
      h = e.p.inner;
      e.out = new[n - 4 - h];
      for (int i = 0; i < n - 4 - h; i++) e.out[i] = e.frame.data[h + i];
      e.err = e.rec.bad;
      if (rate_on) begin
        if (rate_count == 0) rate_first = cyc;
        rate_last = cyc;
        rate_count++;
      end
    end else begin
      e.out = e.frame.data;
      e.err = e.p.fcs_bad;
    end
    e.beats = (e.out.size() + 63) / 64;
    e.beat = 0;
    if (cyc >= resume_from && cyc - LATENCY >= resume_from) resumed = 1;
  endfunction

  function automatic void check_beat(rxd_expect e);
    int j;
    int valid_bytes;
    bit last;
    j = e.beat;
    last = (j == e.beats - 1);
    valid_bytes = last ? e.out.size() - 64 * j : 64;
    if (dec_sop !== (j == 0)) fail($sformatf("%s beat %0d: dec_sop %b", frame_name(e), j, dec_sop));
    if (dec_eop !== last) fail($sformatf("%s beat %0d: dec_eop %b", frame_name(e), j, dec_eop));
    if (dec_empty !== (last ? 6'(64 - valid_bytes) : 6'h0)) begin
      fail($sformatf("%s beat %0d: dec_empty %0d, expected %0d", frame_name(e), j, dec_empty,
                     last ? 64 - valid_bytes : 0));
    end
    for (int i = 0; i < valid_bytes; i++) begin
      if (dec_data[8 * i +: 8] !== e.out[64 * j + i]) begin
        fail($sformatf("%s beat %0d byte %0d: got %h, expected %h", frame_name(e), j, i,
                       dec_data[8 * i +: 8], e.out[64 * j + i]));
        break;
      end
    end
    if (j != 0 && {dec_queue, dec_flow, dec_tenant, dec_class, dec_color} !== '0) begin
      fail($sformatf("%s beat %0d: metadata not zero after the first beat", frame_name(e), j));
    end
    if (dec_err !== (last ? e.err : 1'b0)) begin
      fail($sformatf("%s beat %0d: dec_err %b, expected %b", frame_name(e), j, dec_err, last ? e.err : 1'b0));
    end
  endfunction

  // Statistics counted when the last beat leaves
  function automatic void frame_done(rxd_expect e);
    frames_out++;
    compared_frames++;
    model.st.stats[ST_FRAMES_IN]++;
    if (e.cls <= 1) begin
      model.st.stats[ST_FRAMES_LOOKUP]++;
      if (e.p.ip_bad) model.st.stats[ST_ERR_IP]++;
      if (e.p.l4_bad) model.st.stats[ST_ERR_L4]++;
      if (e.p.len_bad) model.st.stats[ST_ERR_LEN]++;
      // The L4 checksum of a segment cut short by the frame end is not defined
      if (e.p.l4_unsure) stats_loose_l4 = 1;
    end else begin
      model.st.stats[ST_FRAMES_EXC]++;
    end
    if (e.p.fcs_bad) model.st.stats[ST_ERR_FCS]++;
  endfunction

  function automatic void finish_run();
    $display("comparisons: %s, %s",
             $sformatf("frames %0d, flow lines %0d, counters %0d, meter tokens %0d", compared_frames, compared_lines,
                       compared_counters, compared_meters),
             $sformatf("statistics %0d, statistics in a range %0d, learn records %0d, learn valid bits %0d",
                       compared_stats, ranged_stats, compared_records, compared_valid_bits));
    $display("%0d clk_core cycles, %0d frames sent, %0d checked, %0d lost", cyc, frame_count, frames_out, frames_lost);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // ==========================================================================
  // Traffic
  // ==========================================================================

  function automatic void send(rxd_frame f, int gap = 0, string label = "");
    rxd_send s;
    s = new();
    s.frame = f;
    s.gap = gap;
    s.not_before = 0;
    if (label != "") f.label = label;
    sendq.push_back(s);
  endfunction

  function automatic void send_at(rxd_frame f, int start_at, bit lost_ok, bit force13, bit maybe13, string label);
    rxd_send s;
    s = new();
    s.frame = f;
    s.gap = 0;
    s.not_before = start_at;
    s.lost_ok = lost_ok;
    s.force13 = force13;
    s.maybe13 = maybe13;
    f.label = label;
    sendq.push_back(s);
  endfunction

  task automatic cycles(int n);
    repeat (n) @(negedge clk_core);
  endtask

  // Waits until every frame has been sent and checked, and commits are done
  task automatic drain(int extra = 80);
    while (sendq.size() > 0 || tx_busy || expq.size() > 0 || out_busy) begin
      @(negedge clk_core);
    end
    cycles(extra);
    model.settle(cyc + 1000);
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

  int reg_wait_max = 0;
  bit reg_lock = 0;
  bit reg_kept = 0;
  int reg_wait_limit = 4000;

  task automatic reg_access(input bit we, input bit [15:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, input bit keep = 0);
    int waited;
    // One access at a time: scenario threads share the port
    while (reg_lock && !reg_kept) @(div4_point);
    reg_lock = 1;
    reg_kept = 0;
    @(div4_point);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    waited = 0;
    forever begin
      @(div4_point);
      waited++;
      if (reg_ack === 1'b1) begin
        rdata = reg_rdata;
        break;
      end
      if (waited > reg_wait_limit) begin
        fail($sformatf("register access to %h not acknowledged after %0d clk_reg cycles", addr, waited));
        rdata = 0;
        break;
      end
    end
    if (waited > reg_wait_max) reg_wait_max = waited;
    if (!keep) begin
      @(div4_point);
      reg_req = 1'b0;
      reg_we = 1'b0;
      reg_addr = 16'h0;
      reg_wdata = 32'h0;
      reg_lock = 0;
    end else begin
      reg_kept = 1;
    end
  endtask

  // Port rules, checked once a clk_reg cycle before the bench drives
  function automatic void reg_port_rules();
    if (reg_ack === 1'b1 && reg_req !== 1'b1) fail("reg_ack high without reg_req");
    if (reg_ack !== 1'b1 && reg_rdata !== 32'h0) fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
    if (reg_ack === 1'b1 && reg_we && reg_rdata !== 32'h0) fail("reg_rdata not zero for a write");
    if (div4_quiet && reg_ack === 1'b1) fail("reg_ack while clk_div4 is in reset");
  endfunction


  task automatic reg_read(input bit [15:0] addr, output bit [31:0] data);
    reg_access(1'b0, addr, 32'h0, data);
  endtask

  task automatic reg_write(input bit [15:0] addr, input bit [31:0] data);
    bit [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_expect(input bit [15:0] addr, input bit [31:0] want, input bit [31:0] mask, input string what);
    bit [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (want & mask)) begin
      fail($sformatf("%s: register %h read %h, expected %h (mask %h)", what, addr, data, want, mask));
    end
  endtask

  task automatic tbl_read(input int table_id, input int way, input int index, output bit [127:0] data);
    bit [31:0] word;
    reg_write(A_TBL_CMD, {1'b0, 3'b0, 4'(table_id), 1'b0, 3'(way), 12'h0, 8'(index)});
    for (int i = 0; i < 4; i++) begin
      if (table_id != 0 && i >= 2) begin
        data[32 * i +: 32] = 0;
      end else begin
        reg_read(A_TBL_DATA0 + 16'(4 * i), word);
        data[32 * i +: 32] = word;
      end
    end
  endtask

  task automatic tbl_write(input int table_id, input int way, input int index, input bit [127:0] data);
    for (int i = 0; i < ((table_id == 0) ? 4 : 2); i++) reg_write(A_TBL_DATA0 + 16'(4 * i), data[32 * i +: 32]);
    reg_write(A_TBL_CMD, {1'b1, 3'b0, 4'(table_id), 1'b0, 3'(way), 12'h0, 8'(index)});
  endtask

  // ==========================================================================
  // Model checks over the register port
  // ==========================================================================

  // Every statistics register. The call fails when no register could be
  // compared exactly.
  task automatic check_stats(string what);
    bit [31:0] data;
    int exact;
    exact = 0;
    for (int i = 0; i < ST_COUNT; i++) begin
      bit [15:0] addr;
      int want;
      addr = (i <= ST_ERR_LEN) ? 16'h0100 + 16'(4 * i) : 16'h0120 + 16'(4 * (i - ST_HITS));
      reg_read(addr, data);
      want = model.st.stats[i];
      if (i == ST_ERR_L4 && stats_loose_l4) continue;
      if (i == ST_MISSES && !stats_loose_div2 && model.misses_loose > 0) begin
        if (int'(data) < want || int'(data) > want + model.misses_loose) begin
          fail($sformatf("%s: statistic at %h is %0d, expected %0d to %0d", what, addr, data, want,
                         want + model.misses_loose));
        end
        model.st.stats[i] = int'(data);
        model.misses_loose = 0;
        ranged_stats++;
        continue;
      end
      if (stats_loose_div2 && ((i >= ST_HITS && i <= ST_DROPS) || i == ST_UPDATE_DROPS)) begin
        if (int'(data) < want || int'(data) > want + lost_requests) begin
          fail($sformatf("%s: statistic at %h is %0d, expected %0d to %0d", what, addr, data, want,
                         want + lost_requests));
        end
        model.st.stats[i] = int'(data);
        ranged_stats++;
        continue;
      end
      if (data !== 32'(want)) fail($sformatf("%s: statistic at %h is %0d, expected %0d", what, addr, data, want));
      exact++;
    end
    compared_stats += exact;
    if (exact == 0) fail($sformatf("%s: check_stats compared no statistic exactly", what));
  endtask

  // Every way of the sets in use, flow-cache line and counter. Long lists are
  // sampled evenly to bound the run time. An empty list fails the call, and
  // +empty_set_list empties every list to show that it does.
  task automatic check_sets(bit [7:0] all_sets[$], string what);
    bit [127:0] data;
    bit [7:0] sets[$];
    int step;
    int lines;
    lines = 0;
    if ($test$plusargs("empty_set_list")) all_sets.delete();
    step = (all_sets.size() + SET_SAMPLE - 1) / SET_SAMPLE;
    if (step < 1) step = 1;
    for (int i = 0; i < all_sets.size(); i += step) sets.push_back(all_sets[i]);
    foreach (sets[k]) begin
      for (int w = 0; w < ways; w++) begin
        tbl_read(0, w, sets[k], data);
        if (data !== model.st.flow_mem[w][sets[k]]) begin
          fail($sformatf("%s: flow line set %h way %0d is %h, expected %h", what, sets[k], w, data,
                         model.st.flow_mem[w][sets[k]]));
        end
        lines++;
        tbl_read(1, w, sets[k], data);
        if (data[63:0] !== model.st.ctr_mem[w][sets[k]]) begin
          fail($sformatf("%s: counter set %h way %0d is %h, expected %h", what, sets[k], w, data[63:0],
                         model.st.ctr_mem[w][sets[k]]));
        end
        compared_counters++;
      end
    end
    compared_lines += lines;
    if (lines == 0) begin
      fail($sformatf("%s: check_sets compared no flow line (%0d sets, %0d ways)", what, sets.size(), ways));
    end
  endtask

  // One meter word. Only a meter outside the table leaves nothing to compare.
  task automatic check_meter(int meter, string what);
    bit [127:0] data;
    bit [63:0] want;
    if (meter < 0 || meter > 255) begin
      fail($sformatf("%s: check_meter compared nothing, meter %0d is outside the table", what, meter));
      return;
    end
    tbl_read(3, meter & 1, meter >> 1, data);
    want = model.st.meter_mem[meter];
    if (debug_on) $display("DBG meter %0d stamp %0d at E%0d stamped %0d", meter, data[39:24], model.meter_edge_last[meter], model.meter_stamped[meter]);
    if (data[63:0] === want) begin
      if (model.meter_stamped[meter]) model.tick_narrow(model.meter_edge_last[meter], int'(data[39:24]));
    end else if (model.meter_alt_valid[meter] && data[63:0] === model.meter_alt[meter]) begin
      model.st.meter_mem[meter] = model.meter_alt[meter];
      if (model.meter_stamped[meter]) model.tick_narrow(model.meter_edge_last[meter], int'(data[39:24]));
    end else begin
      fail($sformatf("%s: meter %0d word %h, expected %h (alternative %h, meter edge E%0d, tick start E%0d to E%0d)",
                     what, meter, data[63:0], want, model.meter_alt_valid[meter] ? model.meter_alt[meter] : 64'h0,
                     model.meter_edge_last[meter], model.tick_lo, model.tick_hi));
      model.st.meter_mem[meter] = data[63:0];
    end
    compared_meters++;
    model.meter_alt_valid[meter] = 0;
    if (model.tick_broken) begin
      fail($sformatf("%s: meter stamps fit no tick counter of 64 clk_div2 cycles a tick", what));
      model.tick_broken = 0;
    end
  endtask

  // Pops every released learn record and compares it with the model. An empty
  // queue is a valid answer, since every LEARN_0 read compares the valid bit
  // with the model, so the call compares nothing only when no LEARN_0 read
  // was compared.
  task automatic drain_learn(string what, int expect_count = -1);
    bit [31:0] word;
    bit [31:0] fold_lo;
    bit [31:0] fold_hi;
    learn_t l;
    bit have;
    int count;
    int valid_bits;
    count = 0;
    valid_bits = 0;
    forever begin
      reg_read(A_LEARN_0, word);
      have = model.learn_pop(l);
      valid_bits++;
      if (debug_on) $display("DBG %s pop %h, model %0d way %0d set %h", what, word, have, l.way, l.set);
      if (word[31] !== have) begin
        fail($sformatf("%s: LEARN_0 valid %b, expected %b", what, word[31], have));
        if (!word[31]) break;
      end
      if (!word[31]) break;
      reg_read(A_LEARN_1, fold_lo);
      reg_read(A_LEARN_2, fold_hi);
      if (have && (word[26:24] !== 3'(l.way) || word[23:16] !== l.set || word[11:0] !== l.tenant ||
                   {fold_hi, fold_lo} !== l.fold)) begin
        fail($sformatf("%s: learn record way %0d set %h tenant %h fold %h, expected way %0d set %h tenant %h fold %h",
                       what, word[26:24], word[23:16], word[11:0], {fold_hi, fold_lo}, l.way, l.set,
                       l.tenant, l.fold));
      end
      if (have) compared_records++;
      count++;
      if (count > 40) break;
    end
    if (expect_count >= 0 && count != expect_count) begin
      fail($sformatf("%s: %0d learn records popped, expected %0d", what, count, expect_count));
    end
    compared_valid_bits += valid_bits;
    if (valid_bits == 0) fail($sformatf("%s: drain_learn compared no LEARN_0 read", what));
  endtask

  // ==========================================================================
  // Tenants and flows
  // ==========================================================================

  rxd_tenant tenants[$];
  rxd_flow   flows[$];
  int        set_users[256];

  function automatic rxd_tenant make_tenant(bit [23:0] vni, bit [11:0] id, bit [15:0] action,
                                            bit [7:0] qbase, bit [2:0] qlog);
    rxd_tenant t;
    t = new();
    t.vni = vni;
    t.id = id;
    t.action = action;
    t.qbase = qbase;
    t.qlog = qlog;
    t.way = 0;
    foreach (tenants[i]) if (tenant_index(tenants[i].vni) == tenant_index(vni)) t.way = 1;
    tenants.push_back(t);
    return t;
  endfunction

  task automatic load_tenant(rxd_tenant t);
    tbl_write(2, t.way, tenant_index(t.vni), {64'h0, t.word()});
    model.tenant_write(t.way, tenant_index(t.vni), t.word());
  endtask

  // A flow in a set that holds at most max_per_set flows of the pool
  function automatic rxd_flow make_flow(rxd_tenant t, int max_per_set = 2, int want_set = -1);
    rxd_flow f;
    for (int tries = 0; tries < 5000; tries++) begin
      f = new();
      f.tenant = t;
      f.kind = rng.chance(50);
      f.ipv6 = rng.chance(30);
      f.vlan = rng.chance(20);
      f.proto = rng.chance(60) ? 8'd6 : (rng.chance(85) ? 8'd17 : (f.ipv6 ? 8'd58 : 8'd1));
      f.src = {rng.next(), rng.next(), rng.next(), rng.next()};
      f.dst = {rng.next(), rng.next(), rng.next(), rng.next()};
      f.sport = 16'(rng.next());
      f.dport = 16'(rng.range(1, 1023));
      f.finish();
      if (want_set >= 0 && f.set != 8'(want_set)) continue;
      if (want_set < 0 && set_users[f.set] >= max_per_set) continue;
      set_users[f.set]++;
      flows.push_back(f);
      return f;
    end
    fail("no flow found for the requested set");
    return f;
  endfunction

  function automatic rxd_frame flow_frame(rxd_flow f, int length = 0, opts_t o = no_opts());
    rxd_frame fr;
    o.length = length;
    if (f.kind == 1 && o.options == 0 && length > 200) o.options = rng.range(0, 8);
    fr = build.tunnel(f, o);
    fr.label = $sformatf("%s flow set %h", f.kind ? "Geneve" : "VXLAN", f.set);
    f.sent++;
    return fr;
  endfunction

  function automatic void sets_of_flows(ref bit [7:0] sets[$]);
    bit seen[256];
    sets.delete();
    foreach (seen[i]) seen[i] = 0;
    foreach (flows[i]) begin
      if (!seen[flows[i].set]) begin
        sets.push_back(flows[i].set);
        seen[flows[i].set] = 1;
      end
    end
  endfunction

  // ==========================================================================
  // Bring-up
  // ==========================================================================

  task automatic power_on();
    bit [31:0] data;
    rst_core_n = 1'b0;
    rst_div2_n = 1'b0;
    rst_div4_n = 1'b0;
    cycles(20);
    rst_core_n = 1'b1;
    rst_div2_n = 1'b1;
    rst_div4_n = 1'b1;
    model.set_tick_window(cyc + 20, cyc + 80);
    cycles(40);
    checks_on = 1;
    reg_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after power-on");
    reg_read(A_WAYS, data);
    if (data < 3 || data > 5) fail($sformatf("WAYS register reads %0d", data));
    ways = int'(data);
    model.st.ways = ways;
    wait_pass("power-on");
  endtask

  task automatic wait_pass(string what);
    bit [31:0] data;
    int polls;
    polls = 0;
    do begin
      reg_read(A_STATUS, data);
      polls++;
      if (polls > 400) begin
        fail($sformatf("%s: initialisation pass still running", what));
        break;
      end
    end while (data[3]);
  endtask

  // Tenant set used by most runs: even-numbered tenants meter nothing
  task automatic load_tenants();
    rxd_tenant t;
    t = make_tenant(24'h00_1000, 12'h101, 16'h0000, 8'h10, 3'd2);
    t = make_tenant(24'h00_2000, 12'h202, 16'h0000, 8'h20, 3'd3);
    t = make_tenant(24'h12_3456, 12'h303, 16'h0000, 8'hF8, 3'd4);
    t = make_tenant(24'h34_5612, 12'h404, 16'h0000, 8'h40, 3'd0);
    t = make_tenant(24'hAB_CDEF, 12'h5A5, 16'h0000, 8'h50, 3'd7);
    t = make_tenant(24'h00_0778, 12'h606, 16'h0000, 8'h60, 3'd1);
    foreach (tenants[i]) load_tenant(tenants[i]);
  endtask

  // Learns every flow of a list with one good frame each, in batches that fit
  // the learn queue, and pops the records
  task automatic establish(rxd_flow list[$], string what);
    int batch;
    batch = 0;
    foreach (list[i]) begin
      send(flow_frame(list[i], 0), 6, $sformatf("%s learn", what));
      batch++;
      if (batch == 12 || i == list.size() - 1) begin
        drain();
        drain_learn(what, batch);
        batch = 0;
      end
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Each run has an initial block of its own, which starts once power-on is
  // over, with the run's task as a statement at the top of the block. Verilator
  // inlines every task and splits a process into functions only at its
  // top-level statements, so a dispatch on the run name, or all runs in one
  // block, makes one function that the C++ compiler optimizes for over 25
  // minutes. The split can part a fork-join from its join counter, so a
  // fork-join at the top of a run sits inside an if.
  typedef enum int {
    NO_RUN, RUN_WORKLOAD, RUN_MIXED, RUN_ERRORS, RUN_LEARN, RUN_REGS, RUN_METERS, RUN_RESET_CORE, RUN_RESET_DIV2,
    RUN_RESET_DIV4, RUN_REVIEW1, RUN_REVIEW2, RUN_REVIEW3, RUN_GENEVE_OC
  } run_t;

  run_t run_selected = NO_RUN;

  initial begin
    errors = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    rng = new(32'hB4EC_0001 ^ 32'(test_name.len()) * 32'h9E37_79B9);
    build = new(rng);
    model = new(4);
    model.debug = debug_on;
    trace_on = debug_on;
    ways = 4;
    quiet_from = -1;
    quiet_to = -2;
    resume_from = 32'h7FFF_FFFF;
    foreach (set_users[i]) set_users[i] = 0;
    $display("run %s, clk_core period %0.3f ns", test_name, period_ns);
    power_on();
    case (test_name)
      "workload":   run_selected = RUN_WORKLOAD;
      "mixed":      run_selected = RUN_MIXED;
      "errors":     run_selected = RUN_ERRORS;
      "learn":      run_selected = RUN_LEARN;
      "regs":       run_selected = RUN_REGS;
      "meters":     run_selected = RUN_METERS;
      "reset_core": run_selected = RUN_RESET_CORE;
      "reset_div2": run_selected = RUN_RESET_DIV2;
      "reset_div4": run_selected = RUN_RESET_DIV4;
      "review1":    run_selected = RUN_REVIEW1;
      "review2":    run_selected = RUN_REVIEW2;
      "review3":    run_selected = RUN_REVIEW3;
      "geneve_oc":  run_selected = RUN_GENEVE_OC;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        drain();
        finish_run();
      end
    endcase
  end

  initial begin
    wait (run_selected == RUN_WORKLOAD);
    run_workload();
    drain();
    finish_run();
  end

  initial begin
    wait (run_selected == RUN_MIXED);
    run_mixed();
    drain();
    finish_run();
  end

  initial begin
    wait (run_selected == RUN_ERRORS);
    run_errors();
    drain();
    finish_run();
  end

  initial begin
    wait (run_selected == RUN_LEARN);
    run_learn();
    drain();
    finish_run();
  end

  initial begin
    wait (run_selected == RUN_REGS);
    run_regs();
    drain();
    finish_run();
  end

  initial begin
    wait (run_selected == RUN_METERS);
    run_meters();
    drain();
    finish_run();
  end

  initial begin
    wait (run_selected == RUN_RESET_CORE);
    run_reset_core();
    drain();
    finish_run();
  end

  initial begin
    wait (run_selected == RUN_RESET_DIV2);
    run_reset_div2();
    drain();
    finish_run();
  end

  initial begin
    wait (run_selected == RUN_RESET_DIV4);
    run_reset_div4();
    drain();
    finish_run();
  end

  initial begin
    wait (run_selected == RUN_REVIEW1);
    run_review1();
    drain();
    finish_run();
  end

  initial begin
    wait (run_selected == RUN_REVIEW2);
    run_review2();
    drain();
    finish_run();
  end

  initial begin
    wait (run_selected == RUN_REVIEW3);
    // The release 1.2 cases follow here to keep the sign-off at twelve runs
    run_review3();
    run_geneve_oc();
    drain();
    finish_run();
  end

  initial begin
    wait (run_selected == RUN_GENEVE_OC);
    run_geneve_oc();
    drain();
    finish_run();
  end

  initial begin
    #1;
    #(400_000.0 * period_ns);
    fail("watchdog: run did not finish");
    finish_run();
  end

  `include "brecon_rxd_tests.svh"

endmodule
