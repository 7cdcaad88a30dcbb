// ----------------------------------------------------------------------------
// rxd_clocks.sv   Clock dividers, scan muxes and reset synchronizers
// ----------------------------------------------------------------------------

module rxd_clocks (
  input  logic clk_core,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_core_n,
  input  logic rst_div2_n,
  input  logic rst_div4_n,
  output logic clk_core_t,
  output logic clk_div2,
  output logic clk_div4,
  output logic clk_reg,
  output logic rst_core,
  output logic rst_div2,
  output logic rst_div4,
  output logic rst_div4_next,
  output logic div2_first
);

  // ==========================================================================
  // Core clock
  // ==========================================================================

  rxd_clock_mux u_mux_core (
    .clk0 (clk_core),
    .clk1 (scan_clk),
    .sel  (scan_mode),
    .clk  (clk_core_t)
  );

  // ==========================================================================
  // Raw resets seen in clk_core
  // ==========================================================================

  logic [2:0] raw_n;

  rxd_sync #(.WIDTH(3)) u_sync_raw (
    .clk (clk_core_t),
    .d   ({rst_div4_n, rst_div2_n, rst_core_n}),
    .q   (raw_n)
  );

  // Power-on is the only case with all three resets asserted
  logic por;

  assign por = ~raw_n[0] & ~raw_n[1] & ~raw_n[2];

  // ==========================================================================
  // Dividers
  // ==========================================================================

  // Both divider registers rise on the same clk_core edge every fourth cycle.
  // They are cleared only at power-on, so a lone reset never stops a clock.
  // The clear waits until both divided domains hold their own reset flop
  // set, so that the first divided edge after power-on is a reset edge. If
  // those flops are unknown, as at the start of a simulation, the clear
  // comes eight cycles into power-on regardless.
  logic       div2_q;
  logic       div4_q;
  logic       phase_q;
  logic       divided_reset_q;
  logic [7:0] por_age_q;
  logic       stop;
  logic       rst_div2_q;
  logic       rst_div4_q;

  always_ff @(posedge clk_core_t) begin
    divided_reset_q <= rst_div2_q && rst_div4_q;
    por_age_q       <= {por_age_q[6:0], por};
  end

  assign stop = por && (divided_reset_q || por_age_q[7]);

  always_ff @(posedge clk_core_t) begin
    if (stop) begin
      div2_q <= 1'b0;
      div4_q <= 1'b0;
    end else begin
      div2_q <= ~div2_q;
      if (!div2_q) begin
        div4_q <= ~div4_q;
      end
    end
  end

  // Copy of the clk_div2 phase for data use, kept off the clock net
  always_ff @(posedge clk_core_t) begin
    if (stop) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= ~phase_q;
    end
  end

  assign div2_first = phase_q;

  rxd_clock_mux u_mux_div2 (
    .clk0 (div2_q),
    .clk1 (scan_clk),
    .sel  (scan_mode),
    .clk  (clk_div2)
  );

  rxd_clock_mux u_mux_div4 (
    .clk0 (div4_q),
    .clk1 (scan_clk),
    .sel  (scan_mode),
    .clk  (clk_div4)
  );

  rxd_clock_buf u_buf_reg (
    .clk_in  (clk_div4),
    .clk_out (clk_reg)
  );

  // ==========================================================================
  // Power-on stretch
  // ==========================================================================

  // Keeps the divided domains in reset for 32 clk_core cycles after the
  // dividers start, so that their synchronous resets see enough edges.
  logic [4:0] stretch_q;
  logic       hold_q;

  always_ff @(posedge clk_core_t) begin
    if (por) begin
      stretch_q <= 5'd31;
    end else if (stretch_q != 5'd0) begin
      stretch_q <= stretch_q - 5'd1;
    end
  end

  always_ff @(posedge clk_core_t) begin
    hold_q <= por | (stretch_q != 5'd0);
  end

  // ==========================================================================
  // clk_core domain reset
  // ==========================================================================

  // Every domain reset lasts at least eight clk_core cycles, so that the
  // other domains can sample it.
  logic [2:0] core_count_q;
  logic       rst_core_q;

  always_ff @(posedge clk_core_t) begin
    if (!raw_n[0] || hold_q) begin
      core_count_q <= 3'd7;
    end else if (core_count_q != 3'd0) begin
      core_count_q <= core_count_q - 3'd1;
    end
  end

  always_ff @(posedge clk_core_t) begin
    rst_core_q <= !raw_n[0] || hold_q || (core_count_q != 3'd0);
  end

  assign rst_core = rst_core_q;

  // ==========================================================================
  // clk_div2 domain reset
  // ==========================================================================

  logic       div2_n;
  logic [1:0] div2_count_q;

  rxd_sync u_sync_div2 (
    .clk (clk_div2),
    .d   (rst_div2_n),
    .q   (div2_n)
  );

  always_ff @(posedge clk_div2) begin
    if (!div2_n || hold_q) begin
      div2_count_q <= 2'd3;
    end else if (div2_count_q != 2'd0) begin
      div2_count_q <= div2_count_q - 2'd1;
    end
  end

  always_ff @(posedge clk_div2) begin
    rst_div2_q <= !div2_n || hold_q || (div2_count_q != 2'd0);
  end

  assign rst_div2 = rst_div2_q;

  // ==========================================================================
  // clk_div4 domain reset
  // ==========================================================================

  logic div4_n;
  logic div4_count_q;

  rxd_sync u_sync_div4 (
    .clk (clk_div4),
    .d   (rst_div4_n),
    .q   (div4_n)
  );

  always_ff @(posedge clk_div4) begin
    if (!div4_n || hold_q) begin
      div4_count_q <= 1'b1;
    end else begin
      div4_count_q <= 1'b0;
    end
  end

  // The register port needs the reset one edge early, so that it completes no
  // access at the edge at which the domain enters reset.
  assign rst_div4_next = !div4_n || hold_q || div4_count_q;

  always_ff @(posedge clk_div4) begin
    rst_div4_q <= rst_div4_next;
  end

  assign rst_div4 = rst_div4_q;

endmodule
