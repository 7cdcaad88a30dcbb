// ----------------------------------------------------------------------------
// rxd_clock_buf.sv   Clock buffer for a forwarded clock
// ----------------------------------------------------------------------------

module rxd_clock_buf (
  input  logic clk_in,
  output logic clk_out
);

  BUFx4_ASAP7_75t_L u_buf (
    .A (clk_in),
    .Y (clk_out)
  );

endmodule
