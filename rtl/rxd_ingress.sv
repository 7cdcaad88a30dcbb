// ----------------------------------------------------------------------------
// rxd_ingress.sv   MAC input registers, beat tracking, buffer write
// ----------------------------------------------------------------------------

module rxd_ingress (
  input  logic         clk,
  input  logic         rst,

  input  logic         mac_valid,
  input  logic         mac_sop,
  input  logic         mac_eop,
  input  logic [5:0]   mac_empty,
  input  logic         mac_err,
  input  logic [511:0] mac_data,

  output logic         in_valid,
  output logic         in_sop,
  output logic         in_eop,
  output logic [5:0]   in_empty,
  output logic         in_err,
  output logic [7:0]   in_index,
  output logic [511:0] in_data,
  output logic [511:0] beat_d1,
  output logic [511:0] beat_d2,
  output logic [511:0] beat_d4,

  output logic         lb_wen,
  output logic [5:0]   lb_waddr,

  input  logic         seq_take,
  output logic [5:0]   seq_value
);

  // ------------------------------------------------------------------------
  // Frame tracking
  // ------------------------------------------------------------------------

  // A beat is taken only inside a frame that began with a sop after reset,
  // so the tail of a frame cut by reset never enters the pipeline.
  logic in_frame;
  logic accept;

  assign accept = mac_valid & (mac_sop | in_frame);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
    end else if (accept) begin
      in_frame <= ~mac_eop;
    end
  end

  // ------------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_sop   <= 1'b0;
      in_eop   <= 1'b0;
    end else begin
      in_valid <= accept;
      in_sop   <= accept & mac_sop;
      in_eop   <= accept & mac_eop;
    end
  end

  always_ff @(posedge clk) begin
    in_data  <= mac_data;
    in_empty <= mac_eop ? mac_empty : 6'd0;
    in_err   <= mac_eop & mac_err;
  end

  // Beat index within the frame, saturating
  always_ff @(posedge clk) begin
    if (rst) begin
      in_index <= 8'd0;
    end else if (accept) begin
      if (mac_sop) begin
        in_index <= 8'd0;
      end else if (in_index != 8'hFF) begin
        in_index <= in_index + 8'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Beat delay line read by the parser and the checksum unit
  // ------------------------------------------------------------------------

  logic [511:0] beat_d3;

  always_ff @(posedge clk) begin
    beat_d1 <= in_data;
    beat_d2 <= beat_d1;
    beat_d3 <= beat_d2;
    beat_d4 <= beat_d3;
  end

  // ------------------------------------------------------------------------
  // Latency buffer write pointer
  // ------------------------------------------------------------------------

  assign lb_wen = in_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      lb_waddr <= 6'd0;
    end else if (in_valid) begin
      lb_waddr <= lb_waddr + 6'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Frame sequence number
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_value <= 6'd0;
    end else if (seq_take) begin
      seq_value <= seq_value + 6'd1;
    end
  end

endmodule
