// ----------------------------------------------------------------------------
// brecon_rxd.sv   VXLAN and Geneve receive and decapsulation block
// ----------------------------------------------------------------------------

// Flow-cache ways (3 to 5) come from the configuration's design description
// as RXD_WAYS; without it the block has its default of three.
`ifndef RXD_WAYS
`define RXD_WAYS 3
`endif

module brecon_rxd #(
  parameter int WAYS = `RXD_WAYS
) (
  // Clocks and resets
  input  logic         clk_core,
  input  logic         scan_clk,
  output logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_div2_n,
  input  logic         rst_div4_n,

  // Scan
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // MAC stream, west
  input  logic         mac_valid,
  input  logic         mac_sop,
  input  logic         mac_eop,
  input  logic [5:0]   mac_empty,
  input  logic         mac_err,
  input  logic [511:0] mac_data,

  // Decapsulated stream, east
  output logic         dec_valid,
  output logic         dec_sop,
  output logic         dec_eop,
  output logic [5:0]   dec_empty,
  output logic         dec_err,
  output logic [511:0] dec_data,
  output logic [7:0]   dec_queue,
  output logic [11:0]  dec_flow,
  output logic [11:0]  dec_tenant,
  output logic [3:0]   dec_class,
  output logic [1:0]   dec_color,

  // Register port, north
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_core_t;
  logic clk_div2;
  logic clk_div4;
  logic rst_core;
  logic rst_div2;
  logic rst_div4;
  logic rst_div4_next;
  logic div2_first;

  rxd_clocks u_clocks (
    .clk_core   (clk_core),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .rst_core_n (rst_core_n),
    .rst_div2_n (rst_div2_n),
    .rst_div4_n (rst_div4_n),
    .clk_core_t (clk_core_t),
    .clk_div2   (clk_div2),
    .clk_div4   (clk_div4),
    .clk_reg    (clk_reg),
    .rst_core   (rst_core),
    .rst_div2   (rst_div2),
    .rst_div4      (rst_div4),
    .rst_div4_next (rst_div4_next),
    .div2_first    (div2_first)
  );

  // ==========================================================================
  // Boundary between the datapath and the tables
  // ==========================================================================

  logic        lkq_a_valid;
  logic [5:0]  lkq_a_seq;
  logic [23:0] lkq_a_vni;
  logic [13:0] lkq_a_bytes;
  logic        lkq_a_kind;
  logic        lkq_b_valid;
  logic [5:0]  lkq_b_seq;
  logic [63:0] lkq_b_fold;
  logic        lkq_b_lookup;
  logic [3:0]  lkq_b_class;
  logic        vrd_valid;
  logic [5:0]  vrd_seq;
  logic        vrd_bad;
  logic        ev_frame;
  logic        ev_lookup;
  logic        ev_exception;
  logic        ev_err_fcs;
  logic        ev_err_ip;
  logic        ev_err_l4;
  logic        ev_err_len;
  logic        res_valid;
  logic [5:0]  res_seq;
  logic [3:0]  res_class;
  logic        res_hit;
  logic [2:0]  res_way;
  logic [7:0]  res_set;
  logic [11:0] res_tenant;
  logic [7:0]  res_queue;
  logic [1:0]  res_color;
  logic [15:0] cfg_vxlan_port;
  logic [15:0] cfg_geneve_port;
  logic [7:0]  cfg_exc_queue;

  // ==========================================================================
  // clk_core datapath
  // ==========================================================================

  rxd_datapath u_datapath (
    .clk_core_t      (clk_core_t),
    .rst_core        (rst_core),
    .scan_en         (scan_en),
    .mac_valid       (mac_valid),
    .mac_sop         (mac_sop),
    .mac_eop         (mac_eop),
    .mac_empty       (mac_empty),
    .mac_err         (mac_err),
    .mac_data        (mac_data),
    .dec_valid       (dec_valid),
    .dec_sop         (dec_sop),
    .dec_eop         (dec_eop),
    .dec_empty       (dec_empty),
    .dec_err         (dec_err),
    .dec_data        (dec_data),
    .dec_queue       (dec_queue),
    .dec_flow        (dec_flow),
    .dec_tenant      (dec_tenant),
    .dec_class       (dec_class),
    .dec_color       (dec_color),
    .lkq_a_valid     (lkq_a_valid),
    .lkq_a_seq       (lkq_a_seq),
    .lkq_a_vni       (lkq_a_vni),
    .lkq_a_bytes     (lkq_a_bytes),
    .lkq_a_kind      (lkq_a_kind),
    .lkq_b_valid     (lkq_b_valid),
    .lkq_b_seq       (lkq_b_seq),
    .lkq_b_fold      (lkq_b_fold),
    .lkq_b_lookup    (lkq_b_lookup),
    .lkq_b_class     (lkq_b_class),
    .vrd_valid       (vrd_valid),
    .vrd_seq         (vrd_seq),
    .vrd_bad         (vrd_bad),
    .ev_frame        (ev_frame),
    .ev_lookup       (ev_lookup),
    .ev_exception    (ev_exception),
    .ev_err_fcs      (ev_err_fcs),
    .ev_err_ip       (ev_err_ip),
    .ev_err_l4       (ev_err_l4),
    .ev_err_len      (ev_err_len),
    .res_valid       (res_valid),
    .res_seq         (res_seq),
    .res_class       (res_class),
    .res_hit         (res_hit),
    .res_way         (res_way),
    .res_set         (res_set),
    .res_tenant      (res_tenant),
    .res_queue       (res_queue),
    .res_color       (res_color),
    .cfg_vxlan_port  (cfg_vxlan_port),
    .cfg_geneve_port (cfg_geneve_port),
    .cfg_exc_queue   (cfg_exc_queue)
  );

  // ==========================================================================
  // Lookup, actions, commit and registers
  // ==========================================================================

  rxd_tables #(
    .WAYS (WAYS)
  ) u_tables (
    .clk_core_t      (clk_core_t),
    .clk_div2        (clk_div2),
    .clk_div4        (clk_div4),
    .rst_core        (rst_core),
    .rst_div2        (rst_div2),
    .rst_div4        (rst_div4),
    .rst_div4_next   (rst_div4_next),
    .div2_first      (div2_first),
    .scan_en         (scan_en),
    .lkq_a_valid     (lkq_a_valid),
    .lkq_a_seq       (lkq_a_seq),
    .lkq_a_vni       (lkq_a_vni),
    .lkq_a_bytes     (lkq_a_bytes),
    .lkq_a_kind      (lkq_a_kind),
    .lkq_b_valid     (lkq_b_valid),
    .lkq_b_seq       (lkq_b_seq),
    .lkq_b_fold      (lkq_b_fold),
    .lkq_b_lookup    (lkq_b_lookup),
    .lkq_b_class     (lkq_b_class),
    .vrd_valid       (vrd_valid),
    .vrd_seq         (vrd_seq),
    .vrd_bad         (vrd_bad),
    .ev_frame        (ev_frame),
    .ev_lookup       (ev_lookup),
    .ev_exception    (ev_exception),
    .ev_err_fcs      (ev_err_fcs),
    .ev_err_ip       (ev_err_ip),
    .ev_err_l4       (ev_err_l4),
    .ev_err_len      (ev_err_len),
    .res_valid       (res_valid),
    .res_seq         (res_seq),
    .res_class       (res_class),
    .res_hit         (res_hit),
    .res_way         (res_way),
    .res_set         (res_set),
    .res_tenant      (res_tenant),
    .res_queue       (res_queue),
    .res_color       (res_color),
    .cfg_vxlan_port  (cfg_vxlan_port),
    .cfg_geneve_port (cfg_geneve_port),
    .cfg_exc_queue   (cfg_exc_queue),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_irq         (reg_irq)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched in the layout; until then the outputs stay low
  assign scan_out = 16'b0;

endmodule
