// ----------------------------------------------------------------------------
// rxd_csum.sv   Inner IPv4 header and TCP/UDP checksums
// ----------------------------------------------------------------------------

module rxd_csum (
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,
  input  logic [7:0]   in_index,
  input  logic [511:0] beat_d4,

  input  logic [159:0] hdr_words,
  input  logic         hdr_valid,

  input  logic         rec_valid,
  input  logic [7:0]   rec_cs_start,
  input  logic [16:0]  rec_cs_end,
  input  logic [63:0]  rec_cs_mask,
  input  logic [16:0]  rec_cs_extra,

  output logic         ip_done,
  output logic         ip_ok,
  output logic         l4_ok
);

  // ------------------------------------------------------------------------
  // IPv4 header sum, from the parser window
  // ------------------------------------------------------------------------

  function automatic logic [15:0] hdr_word(input logic [159:0] words, input int index);
    return {words[16*index +: 8], words[16*index + 8 +: 8]};
  endfunction

  logic [3:0]       h_valid;
  logic [4:0][16:0] h1_pair;
  logic [18:0]      h2_first;
  logic [17:0]      h2_second;
  logic [19:0]      h3_sum;
  logic [16:0]      h4_fold;

  always_ff @(posedge clk) begin
    if (rst) begin
      h_valid <= 4'd0;
      ip_done <= 1'b0;
    end else begin
      h_valid <= {h_valid[2:0], hdr_valid};
      ip_done <= h_valid[3];
    end
  end

  // The sum of ten words is below 2^20, so a single fold leaves 17 bits and
  // the header is good exactly when that fold is 0xFFFF.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 5; k++) begin
      h1_pair[k] <= 17'(hdr_word(hdr_words, 2*k)) + 17'(hdr_word(hdr_words, 2*k + 1));
    end
    h2_first  <= 19'(h1_pair[0]) + 19'(h1_pair[1]) + 19'(h1_pair[2]);
    h2_second <= 18'(h1_pair[3]) + 18'(h1_pair[4]);
    h3_sum    <= 20'(h2_first) + 20'(h2_second);
    h4_fold   <= {1'b0, h3_sum[15:0]} + {13'd0, h3_sum[19:16]};
    ip_ok     <= h4_fold == 17'h0FFFF;
  end

  // ------------------------------------------------------------------------
  // Beat index and flags at delays 1 to 4
  // ------------------------------------------------------------------------

  logic [3:0]      valid_line;
  logic [3:0][7:0] index_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_line <= 4'd0;
    end else begin
      valid_line <= {valid_line[2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    index_line <= {index_line[2:0], in_index};
  end

  // ------------------------------------------------------------------------
  // Byte mask of the L4 range
  // ------------------------------------------------------------------------

  // The range runs from the pseudo-header addresses to the inner IP end.
  // Beat 1 takes its mask from the parser record, which arrives in the same
  // cycle. Later beats get theirs one cycle early, from the record in its
  // first cycle and from a held copy after that.
  logic [7:0]  held_start;
  logic [16:0] held_end;
  logic [7:0]  range_start;
  logic [16:0] range_end;

  always_ff @(posedge clk) begin
    if (rec_valid) begin
      held_start <= rec_cs_start;
      held_end   <= rec_cs_end;
    end
  end

  assign range_start = rec_valid ? rec_cs_start : held_start;
  assign range_end   = rec_valid ? rec_cs_end : held_end;

  logic [7:0]  next_index;
  logic        next_late;
  logic [63:0] next_mask;

  assign next_index = index_line[2];
  assign next_late  = valid_line[2] & (next_index >= 8'd2);

  always_comb begin
    for (int p = 0; p < 64; p++) begin
      next_mask[p] = next_late
                   & ({1'b0, next_index, 6'(p)} >= {7'd0, range_start})
                   & ({1'b0, next_index, 6'(p)} < range_end[14:0] | (range_end[16:15] != 2'd0));
    end
  end

  logic [63:0] late_mask;
  logic        take_record;

  always_ff @(posedge clk) begin
    late_mask   <= next_mask;
    take_record <= valid_line[2] & (next_index == 8'd1);
  end

  // ------------------------------------------------------------------------
  // Beat sum
  // ------------------------------------------------------------------------

  logic [63:0]      mask;
  logic [31:0][15:0] words;
  logic [16:0]      extra;

  assign mask  = take_record ? rec_cs_mask : late_mask;
  assign extra = take_record ? rec_cs_extra : 17'd0;

  always_comb begin
    for (int w = 0; w < 32; w++) begin
      words[w] = {beat_d4[16*w +: 8] & {8{mask[2*w]}}, beat_d4[16*w + 8 +: 8] & {8{mask[2*w + 1]}}};
    end
  end

  logic [3:0] c_valid;
  logic [3:0] c_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 4'd0;
    end else begin
      c_valid <= {c_valid[2:0], valid_line[3]};
    end
  end

  always_ff @(posedge clk) begin
    c_first <= {c_first[2:0], index_line[3] == 8'd0};
  end

  logic [15:0][16:0] c1_pair;
  logic [16:0]       c1_extra;
  logic [3:0][18:0]  c2_quad;
  logic [16:0]       c2_extra;
  logic [20:0]       c3_first_part;
  logic [19:0]       c3_second_part;
  logic [21:0]       c4_sum;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      c1_pair[k] <= 17'(words[2*k]) + 17'(words[2*k + 1]);
    end
    c1_extra <= extra;
    for (int k = 0; k < 4; k++) begin
      c2_quad[k] <= 19'(c1_pair[4*k]) + 19'(c1_pair[4*k + 1]) + 19'(c1_pair[4*k + 2]) + 19'(c1_pair[4*k + 3]);
    end
    c2_extra       <= c1_extra;
    c3_first_part  <= 21'(c2_quad[0]) + 21'(c2_quad[1]) + 21'(c2_quad[2]);
    c3_second_part <= 20'(c2_quad[3]) + 20'(c2_extra);
    c4_sum         <= 22'(c3_first_part) + 22'(c3_second_part);
  end

  // ------------------------------------------------------------------------
  // Frame accumulator and fold
  // ------------------------------------------------------------------------

  // The loop is a plain 30-bit add, and the end-around carries are folded
  // in after the last beat.
  logic [29:0] total;

  always_ff @(posedge clk) begin
    if (c_valid[3]) begin
      total <= (c_first[3] ? 30'd0 : total) + 30'(c4_sum);
    end
  end

  logic [16:0] fold;

  // The end-around carry leaves 0xFFFF exactly when the fold is 0x0FFFF or 0x1FFFE.
  always_ff @(posedge clk) begin
    fold  <= {1'b0, total[15:0]} + {3'd0, total[29:16]};
    l4_ok <= (fold == 17'h0FFFF) | (fold == 17'h1FFFE);
  end

endmodule
