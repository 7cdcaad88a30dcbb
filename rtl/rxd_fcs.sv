// ----------------------------------------------------------------------------
// rxd_fcs.sv   Outer frame CRC-32 check, 512 bits a cycle
// ----------------------------------------------------------------------------

module rxd_fcs (
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [5:0]   in_empty,
  input  logic [511:0] in_data,

  output logic         fcs_ok
);

  // ------------------------------------------------------------------------
  // CRC-32 constants
  // ------------------------------------------------------------------------

  // The state is the reflected CRC register. Wire bit j of a beat moves the
  // state by A^(512-j) e0, so one column table serves the data and, through
  // its first 32 columns, the 512-bit advance of the state.
  localparam logic [31:0] POLY    = 32'hEDB88320;
  localparam logic [31:0] RESIDUE = 32'hDEBB20E3;

  function automatic logic [31:0] step(input logic [31:0] state);
    return (state >> 1) ^ (POLY & {32{state[0]}});
  endfunction

  function automatic logic [511:0][31:0] make_columns();
    logic [511:0][31:0] columns;
    logic [31:0]        value;
    value = 32'd1;
    for (int n = 1; n <= 512; n++) begin
      value = step(value);
      columns[512 - n] = value;
    end
    return columns;
  endfunction

  // A good frame leaves the residue, and e trailing zero bytes move it by A^(8e).
  function automatic logic [63:0][31:0] make_residues();
    logic [63:0][31:0] residues;
    logic [31:0]       value;
    value = RESIDUE;
    for (int e = 0; e < 64; e++) begin
      residues[e] = value;
      for (int k = 0; k < 8; k++) begin
        value = step(value);
      end
    end
    return residues;
  endfunction

  function automatic logic [31:0] make_start();
    logic [31:0] value;
    value = 32'hFFFFFFFF;
    for (int n = 0; n < 512; n++) begin
      value = step(value);
    end
    return value;
  endfunction

  localparam logic [511:0][31:0] COLUMNS  = make_columns();
  localparam logic [63:0][31:0]  RESIDUES = make_residues();
  localparam logic [31:0]        START    = make_start();

  // ------------------------------------------------------------------------
  // Tail mask and eight partial contributions
  // ------------------------------------------------------------------------

  // Bytes past the end of the eop beat are zeroed. The state then runs
  // mac_empty bytes beyond the frame, which the residue table accounts for.
  logic [511:0]      masked;
  logic [7:0][31:0]  partial;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      masked[8*i +: 8] = (~in_eop | ((7'(i) + {1'b0, in_empty}) < 7'd64)) ? in_data[8*i +: 8] : 8'd0;
    end
  end

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      partial[g] = 32'd0;
      for (int j = 0; j < 64; j++) begin
        partial[g] = partial[g] ^ (COLUMNS[64*g + j] & {32{masked[64*g + j]}});
      end
    end
  end

  logic             s1_valid;
  logic             s1_sop;
  logic [5:0]       s1_empty;
  logic [7:0][31:0] s1_partial;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_sop     <= in_sop;
    s1_empty   <= in_empty;
    s1_partial <= partial;
  end

  // ------------------------------------------------------------------------
  // Beat contribution
  // ------------------------------------------------------------------------

  logic [31:0] contribution;

  always_comb begin
    contribution = 32'd0;
    for (int g = 0; g < 8; g++) begin
      contribution = contribution ^ s1_partial[g];
    end
  end

  logic        s2_valid;
  logic        s2_sop;
  logic [5:0]  s2_empty;
  logic [31:0] s2_contribution;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_sop          <= s1_sop;
    s2_empty        <= s1_empty;
    s2_contribution <= contribution;
  end

  // ------------------------------------------------------------------------
  // State loop
  // ------------------------------------------------------------------------

  logic [31:0] state;
  logic [31:0] advanced;
  logic [5:0]  s3_empty;

  always_comb begin
    advanced = 32'd0;
    for (int m = 0; m < 32; m++) begin
      advanced = advanced ^ (COLUMNS[m] & {32{state[m]}});
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      state <= (s2_sop ? START : advanced) ^ s2_contribution;
    end
  end

  always_ff @(posedge clk) begin
    s3_empty <= s2_empty;
  end

  // ------------------------------------------------------------------------
  // Residue check
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    fcs_ok <= state == RESIDUES[s3_empty];
  end

endmodule
