// ----------------------------------------------------------------------------
// xprop_tb.sv   Four-state check of control outputs after reset
// ----------------------------------------------------------------------------

module xprop_tb;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  real          period_ns  = 0.941;
  logic         clk_core   = 1'b0;
  logic         scan_clk   = 1'b0;
  wire          clk_reg;
  logic         rst_core_n = 1'b0;
  logic         rst_div2_n = 1'b0;
  logic         rst_div4_n = 1'b0;
  logic         scan_mode  = 1'b0;
  logic         scan_en    = 1'b0;
  logic [15:0]  scan_in    = 16'b0;
  wire  [15:0]  scan_out;
  logic         mac_valid  = 1'b0;
  logic         mac_sop    = 1'b0;
  logic         mac_eop    = 1'b0;
  logic [5:0]   mac_empty  = 6'b0;
  logic         mac_err    = 1'b0;
  logic [511:0] mac_data   = 512'b0;
  wire          dec_valid;
  wire          dec_sop;
  wire          dec_eop;
  wire  [5:0]   dec_empty;
  wire          dec_err;
  wire  [511:0] dec_data;
  wire  [7:0]   dec_queue;
  wire  [11:0]  dec_flow;
  wire  [11:0]  dec_tenant;
  wire  [3:0]   dec_class;
  wire  [1:0]   dec_color;
  logic         reg_req    = 1'b0;
  logic         reg_we     = 1'b0;
  logic [15:0]  reg_addr   = 16'b0;
  logic [31:0]  reg_wdata  = 32'b0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire          reg_irq;

  brecon_rxd dut (.*);

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // ==========================================================================
  // Flow-cache ways
  // ==========================================================================

  // The configuration's WAYS comes from make as +ways. A build that
  // elaborated another value did not get the configuration's define.
  int ways = 0;

  initial begin
    if (!$value$plusargs("ways=%d", ways)) begin
      $display("xprop: no +ways to compare the elaborated WAYS %0d with", dut.WAYS);
      $fatal(1, "xprop: no +ways");
    end
    if (dut.WAYS != ways) begin
      $display("xprop: elaborated WAYS %0d, the design description gives %0d", dut.WAYS, ways);
      $fatal(1, "xprop: WAYS %0d, expected %0d", dut.WAYS, ways);
    end
    $display("xprop: elaborated WAYS %0d, design description %0d", dut.WAYS, ways);
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The control outputs: stream framing and error, register handshake and
  // interrupt, the forwarded clock and the scan outputs
  logic [22:0] control;

  assign control = {dec_valid, dec_sop, dec_eop, dec_err, reg_ack, reg_irq, clk_reg, scan_out};

  bit checking = 1'b0;
  int unknown  = 0;

  always @(posedge clk_core) begin
    if (checking && $isunknown(control)) begin
      unknown++;
      if (unknown <= 5) begin
        $display("unknown control output at %0t: dec %b%b%b%b reg %b%b clk_reg %b scan_out %b", $time,
                 dec_valid, dec_sop, dec_eop, dec_err, reg_ack, reg_irq, clk_reg, scan_out);
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // One 64-byte plain frame, so that the stream path leaves its idle state
  task automatic send_plain();
    @(negedge clk_core);
    mac_valid = 1'b1;
    mac_sop   = 1'b1;
    mac_eop   = 1'b1;
    mac_data  = {448'b0, 16'h0008, 48'h0000_0000_0001};
    @(negedge clk_core);
    mac_valid = 1'b0;
    mac_sop   = 1'b0;
    mac_eop   = 1'b0;
  endtask

  initial begin
    // +skip_reset leaves the resets high from the start, which must fail
    if ($test$plusargs("skip_reset")) begin
      rst_core_n = 1'b1;
      rst_div2_n = 1'b1;
      rst_div4_n = 1'b1;
    end
    repeat (40) @(posedge clk_core);
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_core);
    rst_div2_n = 1'b1;
    repeat (4) @(posedge clk_core);
    rst_div4_n = 1'b1;
    repeat (64) @(posedge clk_core);
    checking = 1'b1;
    repeat (600) @(posedge clk_core);
    repeat (8) send_plain();
    repeat (200) @(posedge clk_core);
    reg_req  = 1'b1;
    reg_addr = 16'h0000;
    repeat (400) @(posedge clk_core);
    if (unknown != 0) begin
      $error("xprop: %0d cycles with an unknown control output after reset", unknown);
    end else begin
      $display("xprop: no control output unknown over %0d cycles after reset", 1200);
    end
    $finish;
  end

endmodule
