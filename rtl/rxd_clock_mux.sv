// ----------------------------------------------------------------------------
// rxd_clock_mux.sv   Static two-input clock multiplexer
// ----------------------------------------------------------------------------

module rxd_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk
);

  logic sel_n;

  // sel is static in each mode, so the AND-OR form needs no glitch guard
  INVx2_ASAP7_75t_L u_inv (
    .A (sel),
    .Y (sel_n)
  );

  AO22x2_ASAP7_75t_L u_ao (
    .A1 (clk0),
    .A2 (sel_n),
    .B1 (clk1),
    .B2 (sel),
    .Y  (clk)
  );

endmodule
