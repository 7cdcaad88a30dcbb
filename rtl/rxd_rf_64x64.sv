// ----------------------------------------------------------------------------
// rxd_rf_64x64.sv   Two-port 64x64 register file wrapper
// ----------------------------------------------------------------------------

module rxd_rf_64x64 (
  input  logic           test_en,
  input  logic           wclk,
  input  logic           wen,
  input  logic [5:0]     waddr,
  input  logic [63:0]    wdata,
  input  logic           rclk,
  input  logic           ren,
  input  logic [5:0]     raddr,
  output logic [63:0]    rdata
);

  logic write_clock;
  logic read_clock;

  // Each port is clocked only at an edge that it samples with its enable high
  rxd_clock_gate u_write_gate (
    .clk     (wclk),
    .en      (wen),
    .test_en (test_en),
    .gclk    (write_clock)
  );

  rxd_clock_gate u_read_gate (
    .clk     (rclk),
    .en      (ren),
    .test_en (test_en),
    .gclk    (read_clock)
  );

  // Full-word writes only
  fakeregfile_64x64 u_macro (
    .wclk      (write_clock),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clock),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
