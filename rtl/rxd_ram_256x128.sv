// ----------------------------------------------------------------------------
// rxd_ram_256x128.sv   Single-port 256x128 SRAM wrapper
// ----------------------------------------------------------------------------

module rxd_ram_256x128 (
  input  logic           clk,
  input  logic           test_en,
  input  logic           ce,
  input  logic           we,
  input  logic [7:0]     addr,
  input  logic [127:0]   wdata,
  output logic [127:0]   rdata
);

  logic macro_clock;

  // The macro is clocked only at an edge that it samples with ce high
  rxd_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (ce),
    .test_en (test_en),
    .gclk    (macro_clock)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clock),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
