// ----------------------------------------------------------------------------
// rxd_shifter.sv   Buffer read, outer-header strip and output register
// ----------------------------------------------------------------------------

module rxd_shifter (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [5:0]   in_empty,

  input  logic         rec_valid,
  input  logic         rec_request,
  input  logic [5:0]   rec_seq,
  input  logic [3:0]   rec_class,
  input  logic [5:0]   rec_shift,

  input  logic         vd_valid,
  input  logic         vd_fcs_bad,
  input  logic         vd_ip_bad,
  input  logic         vd_l4_bad,
  input  logic         vd_len_bad,

  input  logic         clear_valid,
  input  logic [5:0]   clear_seq,

  input  logic         res_valid,
  input  logic [5:0]   res_seq,
  input  logic [3:0]   res_class,
  input  logic         res_hit,
  input  logic [2:0]   res_way,
  input  logic [7:0]   res_set,
  input  logic [11:0]  res_tenant,
  input  logic [7:0]   res_queue,
  input  logic [1:0]   res_color,

  input  logic [7:0]   cfg_exc_queue,

  output logic         lb_ren,
  output logic [5:0]   lb_raddr,
  input  logic [511:0] lb_rdata,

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

  output logic         ev_frame,
  output logic         ev_lookup,
  output logic         ev_exception,
  output logic         ev_err_fcs,
  output logic         ev_err_ip,
  output logic         ev_err_l4,
  output logic         ev_err_len
);

  // ------------------------------------------------------------------------
  // Beat line, one stage per cycle from the input register
  // ------------------------------------------------------------------------

  // Depth k holds the beat that was in the input register k cycles ago.
  // The frame record joins at depth 6 and is copied onto every beat of the
  // frame; the verdict joins the eop beat at depth 13.
  localparam int READ  = 17;
  localparam int SLOT  = 20;

  logic [SLOT:1]  line_valid;
  logic [SLOT:1]  line_sop;
  logic [SLOT:1]  line_eop;
  logic [5:0]     line_empty   [1:SLOT];
  logic           line_request [6:SLOT];
  logic [5:0]     line_seq     [6:SLOT];
  logic [3:0]     line_class   [6:SLOT];
  logic [5:0]     line_shift   [6:SLOT];
  logic [3:0]     line_verdict [13:SLOT];

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[SLOT-1:1], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    line_sop      <= {line_sop[SLOT-1:1], in_sop};
    line_eop      <= {line_eop[SLOT-1:1], in_eop};
    line_empty[1] <= in_empty;
    for (int k = 2; k <= SLOT; k++) begin
      line_empty[k] <= line_empty[k-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rec_valid) begin
      line_request[6] <= rec_request;
      line_seq[6]     <= rec_seq;
      line_class[6]   <= rec_class;
      line_shift[6]   <= rec_shift;
    end
    for (int k = 7; k <= SLOT; k++) begin
      line_request[k] <= line_request[k-1];
      line_seq[k]     <= line_seq[k-1];
      line_class[k]   <= line_class[k-1];
      line_shift[k]   <= line_shift[k-1];
    end
  end

  always_ff @(posedge clk) begin
    line_verdict[13] <= vd_valid ? {vd_fcs_bad, vd_ip_bad, vd_l4_bad, vd_len_bad} : 4'd0;
    for (int k = 14; k <= SLOT; k++) begin
      line_verdict[k] <= line_verdict[k-1];
    end
  end

  // ------------------------------------------------------------------------
  // Latency buffer read, three-beat window
  // ------------------------------------------------------------------------

  assign lb_ren = line_valid[READ];

  always_ff @(posedge clk) begin
    if (rst) begin
      lb_raddr <= 6'd0;
    end else if (lb_ren) begin
      lb_raddr <= lb_raddr + 6'd1;
    end
  end

  logic         next_clock;
  logic         last_clock;
  logic [511:0] window_next;
  logic [511:0] window_last;

  rxd_clock_gate u_next_gate (
    .clk     (clk),
    .en      (line_valid[SLOT-2]),
    .test_en (scan_en),
    .gclk    (next_clock)
  );

  rxd_clock_gate u_last_gate (
    .clk     (clk),
    .en      (line_valid[SLOT-1]),
    .test_en (scan_en),
    .gclk    (last_clock)
  );

  always_ff @(posedge next_clock) begin
    window_next <= lb_rdata;
  end

  always_ff @(posedge last_clock) begin
    window_last <= window_next;
  end

  // ------------------------------------------------------------------------
  // Result table by seq
  // ------------------------------------------------------------------------

  logic [63:0] table_valid;
  logic [37:0] table_data [0:63];

  always_ff @(posedge clk) begin
    if (rst) begin
      table_valid <= '0;
    end else begin
      if (res_valid) begin
        table_valid[res_seq] <= 1'b1;
      end
      if (clear_valid) begin
        table_valid[clear_seq] <= 1'b0;
      end
    end
  end

  // Each entry is written once per 64 requests, so it sits behind its own gate.
  for (genvar i = 0; i < 64; i++) begin : g_entry
      logic        entry_clock;
    logic [37:0] entry_value;

    rxd_clock_gate u_gate (
      .clk     (clk),
      .en      (res_valid & (res_seq == 6'(i))),
      .test_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_value <= {res_class, res_hit, res_way, res_set, res_tenant, res_queue, res_color};
    end

    assign table_data[i] = entry_value;
  end

  // ------------------------------------------------------------------------
  // Class, metadata and coarse shift of a slot
  // ------------------------------------------------------------------------

  logic        slot_sop;
  logic        entry_valid;
  logic [3:0]  entry_class;
  logic        entry_hit;
  logic [2:0]  entry_way;
  logic [7:0]  entry_set;
  logic [11:0] entry_tenant;
  logic [7:0]  entry_queue;
  logic [1:0]  entry_color;
  logic [3:0]  final_class;
  logic        strip_now;
  logic        use_strip;
  logic        current_strip;

  assign slot_sop    = line_valid[SLOT] & line_sop[SLOT];
  assign entry_valid = table_valid[line_seq[SLOT]];
  assign {entry_class, entry_hit, entry_way, entry_set, entry_tenant, entry_queue, entry_color} = table_data[line_seq[SLOT]];

  // A frame that sent a request is class 13 without a result. With one, a
  // class found from the frame alone stands, and the result gives 0, 1 or 12.
  always_comb begin
    if (~line_request[SLOT]) begin
      final_class = line_class[SLOT];
    end else if (~entry_valid) begin
      final_class = 4'd13;
    end else if (line_class[SLOT][3]) begin
      final_class = line_class[SLOT];
    end else begin
      final_class = entry_class;
    end
  end

  assign strip_now = final_class[3:1] == 3'd0;
  assign use_strip = slot_sop ? strip_now : current_strip;

  always_ff @(posedge clk) begin
    if (rst) begin
      current_strip <= 1'b0;
    end else if (slot_sop) begin
      current_strip <= strip_now;
    end
  end

  // Output length of the stripped frame from the first eop in the window
  logic        eop_at_0;
  logic        eop_at_1;
  logic        eop_at_2;
  logic        eop_seen;
  logic [7:0]  eop_end;
  logic [5:0]  eop_empty;
  logic [3:0]  eop_verdict;
  logic [9:0]  remaining;
  logic        strip_valid;
  logic        strip_eop;

  assign eop_at_0 = line_eop[SLOT];
  assign eop_at_1 = line_valid[SLOT-1] & line_eop[SLOT-1];
  assign eop_at_2 = line_valid[SLOT-2] & line_eop[SLOT-2];
  assign eop_seen = eop_at_0 | eop_at_1 | eop_at_2;

  always_comb begin
    if (eop_at_0) begin
      eop_end     = 8'd64;
      eop_empty   = line_empty[SLOT];
      eop_verdict = line_verdict[SLOT];
    end else if (eop_at_1) begin
      eop_end     = 8'd128;
      eop_empty   = line_empty[SLOT-1];
      eop_verdict = line_verdict[SLOT-1];
    end else begin
      eop_end     = 8'd192;
      eop_empty   = line_empty[SLOT-2];
      eop_verdict = line_verdict[SLOT-2];
    end
  end

  // Inner bytes left from this output beat on, signed. It is the end of the
  // eop beat less its empty bytes, the FCS and the outer headers.
  assign remaining   = {2'd0, eop_end} - {4'd0, eop_empty} - 10'd4 - {3'd0, line_shift[SLOT], 1'b0};
  assign strip_valid = line_valid[SLOT] & (~eop_seen | ~remaining[9] & (remaining != 10'd0));
  assign strip_eop   = eop_seen & ~remaining[9] & (remaining != 10'd0) & (remaining <= 10'd64);

  logic        a_valid;
  logic        a_sop;
  logic        a_eop;
  logic [5:0]  a_empty;
  logic        a_strip;
  logic        a_fcs_bad;
  logic        a_ip_bad;
  logic        a_l4_bad;
  logic        a_len_bad;
  logic [7:0]  a_queue;
  logic [11:0] a_flow;
  logic [11:0] a_tenant;
  logic [3:0]  a_class;
  logic [1:0]  a_color;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= use_strip ? strip_valid : line_valid[SLOT];
    end
  end

  always_ff @(posedge clk) begin
    a_sop   <= line_sop[SLOT];
    a_strip <= use_strip;
    if (use_strip) begin
      a_eop     <= strip_eop;
      a_empty   <= 6'(-remaining);
      a_fcs_bad <= eop_verdict[3];
      a_ip_bad  <= eop_verdict[2];
      a_l4_bad  <= eop_verdict[1];
      a_len_bad <= eop_verdict[0];
    end else begin
      a_eop     <= line_eop[SLOT];
      a_empty   <= line_empty[SLOT];
      a_fcs_bad <= line_verdict[SLOT][3];
      a_ip_bad  <= 1'b0;
      a_l4_bad  <= 1'b0;
      a_len_bad <= 1'b0;
    end
    a_class <= final_class;
    if (strip_now) begin
      a_queue  <= entry_queue;
      a_flow   <= {entry_hit, entry_way, entry_set};
      a_tenant <= entry_tenant;
      a_color  <= entry_color;
    end else begin
      a_queue  <= cfg_exc_queue;
      a_flow   <= 12'h7FF;
      a_tenant <= 12'd0;
      a_color  <= 2'd0;
    end
  end

  // Coarse shift by a multiple of four words over the window. The unshifted
  // beat rides beside it, because the strip decision of a first beat is only
  // known in this cycle.
  logic [1151:0] window_from_24;
  logic [2:0]    coarse_index;
  logic [559:0]  coarse;
  logic          data_clock;
  logic [559:0]  a_coarse;
  logic [511:0]  a_plain;
  logic [1:0]    a_fine;

  assign window_from_24 = {lb_rdata, window_next, window_last[511:384]};
  assign coarse_index   = line_shift[SLOT][4:2] - 3'd6;
  assign coarse         = 560'(window_from_24 >> {coarse_index, 6'd0});

  rxd_clock_gate u_data_gate (
    .clk     (clk),
    .en      (line_valid[SLOT]),
    .test_en (scan_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock) begin
    a_coarse <= coarse;
    a_plain  <= window_last;
    a_fine   <= line_shift[SLOT][1:0];
  end

  // ------------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------------

  logic [511:0] fine;
  logic [511:0] out_data;
  logic         out_clock;

  assign fine     = 512'(a_coarse >> {a_fine, 4'd0});
  assign out_data = a_strip ? fine : a_plain;

  rxd_clock_gate u_out_gate (
    .clk     (clk),
    .en      (a_valid | dec_valid | rst),
    .test_en (scan_en),
    .gclk    (out_clock)
  );

  always_ff @(posedge out_clock) begin
    dec_data <= (a_valid & ~rst) ? out_data : 512'd0;
  end

  logic first;
  logic last;

  assign first = a_valid & a_sop;
  assign last  = a_valid & a_eop;

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid    <= 1'b0;
      dec_sop      <= 1'b0;
      dec_eop      <= 1'b0;
      dec_err      <= 1'b0;
      dec_empty    <= 6'd0;
      dec_queue    <= 8'd0;
      dec_flow     <= 12'd0;
      dec_tenant   <= 12'd0;
      dec_class    <= 4'd0;
      dec_color    <= 2'd0;
      ev_frame     <= 1'b0;
      ev_lookup    <= 1'b0;
      ev_exception <= 1'b0;
      ev_err_fcs   <= 1'b0;
      ev_err_ip    <= 1'b0;
      ev_err_l4    <= 1'b0;
      ev_err_len   <= 1'b0;
    end else begin
      dec_valid    <= a_valid;
      dec_sop      <= first;
      dec_eop      <= last;
      dec_err      <= last & (a_fcs_bad | a_ip_bad | a_l4_bad | a_len_bad);
      dec_empty    <= last ? a_empty : 6'd0;
      dec_queue    <= first ? a_queue : 8'd0;
      dec_flow     <= first ? a_flow : 12'd0;
      dec_tenant   <= first ? a_tenant : 12'd0;
      dec_class    <= first ? a_class : 4'd0;
      dec_color    <= first ? a_color : 2'd0;
      ev_frame     <= last;
      ev_lookup    <= last & a_strip;
      ev_exception <= last & ~a_strip;
      ev_err_fcs   <= last & a_fcs_bad;
      ev_err_ip    <= last & a_ip_bad;
      ev_err_l4    <= last & a_l4_bad;
      ev_err_len   <= last & a_len_bad;
    end
  end

endmodule
