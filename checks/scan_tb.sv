// ----------------------------------------------------------------------------
// scan_tb.sv   Shift flush through every scan chain of the netlist
// ----------------------------------------------------------------------------

module scan_tb;

  localparam int       CHAINS     = 16;
  localparam realtime  HALF_SHIFT = 5ns;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic                clk_core   = 1'b0;
  logic                scan_clk   = 1'b0;
  wire                 clk_reg;
  logic                rst_core_n = 1'b0;
  logic                rst_div2_n = 1'b0;
  logic                rst_div4_n = 1'b0;
  logic                scan_mode  = 1'b1;
  logic                scan_en    = 1'b1;
  logic [CHAINS-1:0]   scan_in    = '0;
  wire  [CHAINS-1:0]   scan_out;
  logic                mac_valid  = 1'b0;
  logic                mac_sop    = 1'b0;
  logic                mac_eop    = 1'b0;
  logic [5:0]          mac_empty  = 6'b0;
  logic                mac_err    = 1'b0;
  logic [511:0]        mac_data   = 512'b0;
  wire                 dec_valid;
  wire                 dec_sop;
  wire                 dec_eop;
  wire  [5:0]          dec_empty;
  wire                 dec_err;
  wire  [511:0]        dec_data;
  wire  [7:0]          dec_queue;
  wire  [11:0]         dec_flow;
  wire  [11:0]         dec_tenant;
  wire  [3:0]          dec_class;
  wire  [1:0]          dec_color;
  logic                reg_req    = 1'b0;
  logic                reg_we     = 1'b0;
  logic [15:0]         reg_addr   = 16'b0;
  logic [31:0]         reg_wdata  = 32'b0;
  wire                 reg_ack;
  wire  [31:0]         reg_rdata;
  wire                 reg_irq;

  brecon_rxd dut (.*);

  // ==========================================================================
  // Chain lengths and results
  // ==========================================================================

  int                  length     [CHAINS];
  int                  compared   [CHAINS];
  int                  mismatched [CHAINS];
  int                  unknown    [CHAINS];
  int                  first_bad  [CHAINS];
  int                  inverted   [CHAINS];
  logic [31:0]         lfsr       [CHAINS];
  logic [CHAINS-1:0]   sent       [$];
  int                  margin     = 256;
  int                  longest    = 0;
  int                  cycles;
  bit                  missing    = 0;

  // One Galois LFSR a chain (x^32 + x^22 + x^2 + x + 1), each from its own
  // seed, so that no two chains carry the same sequence.
  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  initial begin
    void'($value$plusargs("margin=%d", margin));
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $error("chain %0d has no length (+chain%0d=N)", chain, chain);
        missing = 1;
      end
      longest            = length[chain] > longest ? length[chain] : longest;
      compared[chain]    = 0;
      mismatched[chain]  = 0;
      unknown[chain]     = 0;
      first_bad[chain]   = -1;
      inverted[chain]    = -1;
      lfsr[chain]        = 32'h1357_9BDF ^ (32'h9E37_79B9 * (chain + 1));
    end
    if (missing) $fatal(1, "chain lengths incomplete");
    cycles = longest + margin;
    $display("info shift %0d cycles, longest chain %0d, margin %0d", cycles, longest, margin);

    // Sample just before the new bits go in: scan_out then shows the state
    // after the last rising edge, where the bit sent L edges ago has reached
    // the end of a chain of L flops.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) compare(chain, cycle);
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain]    = lfsr_step(lfsr[chain]);
        scan_in[chain] = lfsr[chain][0];
      end
      sent.push_back(scan_in);

      #(HALF_SHIFT) scan_clk = 1'b1;
      #(HALF_SHIFT) scan_clk = 1'b0;
    end

    report();
    $finish;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The polarity is taken from the first bit out and must then hold.
  task automatic compare(int chain, int cycle);
    logic expected;
    logic observed;

    expected = sent[cycle - length[chain]][chain];
    observed = scan_out[chain];
    compared[chain]++;

    if ($isunknown(observed)) begin
      unknown[chain]++;
      if (first_bad[chain] < 0) first_bad[chain] = cycle;
    end else begin
      if (inverted[chain] < 0) inverted[chain] = int'(observed != expected);
      if ((observed ^ inverted[chain][0]) !== expected) begin
        mismatched[chain]++;
        if (first_bad[chain] < 0) first_bad[chain] = cycle;
      end
    end
  endtask

  task automatic report();
    string polarity;
    int    failed = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      polarity = inverted[chain] < 0 ? "unknown" : inverted[chain] ? "inverted" : "straight";
      if (mismatched[chain] == 0 && unknown[chain] == 0 && compared[chain] > 0) begin
        $display("PASS chain %2d  length %5d  %8s  %0d bits compared",
                 chain, length[chain], polarity, compared[chain]);
      end else begin
        $display("FAIL chain %2d  length %5d  %8s  %0d bits compared, %0d mismatched, %0d unknown, first at cycle %0d",
                 chain, length[chain], polarity, compared[chain], mismatched[chain], unknown[chain],
                 first_bad[chain]);
        $error("scan chain %0d does not shift through %0d flops", chain, length[chain]);
        failed++;
      end
    end

    $display("%0d passed, %0d failed", CHAINS - failed, failed);
  endtask

endmodule
