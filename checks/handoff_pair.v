// ------------------------------------------------------------------------------
// handoff_pair.v   Two brecon_rxd instances for the read-back check
// ------------------------------------------------------------------------------

module brecon_rxd_pair (
    clk_core,
    scan_clk,
    rx0_clk_reg,
    rx0_dec_eop,
    rx0_dec_err,
    rx0_dec_sop,
    rx0_dec_valid,
    rx0_mac_eop,
    rx0_mac_err,
    rx0_mac_sop,
    rx0_mac_valid,
    rx0_reg_ack,
    rx0_reg_irq,
    rx0_reg_req,
    rx0_reg_we,
    rx0_rst_core_n,
    rx0_rst_div2_n,
    rx0_rst_div4_n,
    rx0_scan_en,
    rx0_scan_mode,
    rx0_dec_class,
    rx0_dec_color,
    rx0_dec_data,
    rx0_dec_empty,
    rx0_dec_flow,
    rx0_dec_queue,
    rx0_dec_tenant,
    rx0_mac_data,
    rx0_mac_empty,
    rx0_reg_addr,
    rx0_reg_rdata,
    rx0_reg_wdata,
    rx0_scan_in,
    rx0_scan_out,
    rx1_clk_reg,
    rx1_dec_eop,
    rx1_dec_err,
    rx1_dec_sop,
    rx1_dec_valid,
    rx1_mac_eop,
    rx1_mac_err,
    rx1_mac_sop,
    rx1_mac_valid,
    rx1_reg_ack,
    rx1_reg_irq,
    rx1_reg_req,
    rx1_reg_we,
    rx1_rst_core_n,
    rx1_rst_div2_n,
    rx1_rst_div4_n,
    rx1_scan_en,
    rx1_scan_mode,
    rx1_dec_class,
    rx1_dec_color,
    rx1_dec_data,
    rx1_dec_empty,
    rx1_dec_flow,
    rx1_dec_queue,
    rx1_dec_tenant,
    rx1_mac_data,
    rx1_mac_empty,
    rx1_reg_addr,
    rx1_reg_rdata,
    rx1_reg_wdata,
    rx1_scan_in,
    rx1_scan_out
);

    input           clk_core;
    input           scan_clk;

    output          rx0_clk_reg;
    output          rx0_dec_eop;
    output          rx0_dec_err;
    output          rx0_dec_sop;
    output          rx0_dec_valid;
    input           rx0_mac_eop;
    input           rx0_mac_err;
    input           rx0_mac_sop;
    input           rx0_mac_valid;
    output          rx0_reg_ack;
    output          rx0_reg_irq;
    input           rx0_reg_req;
    input           rx0_reg_we;
    input           rx0_rst_core_n;
    input           rx0_rst_div2_n;
    input           rx0_rst_div4_n;
    input           rx0_scan_en;
    input           rx0_scan_mode;
    output [3:0]    rx0_dec_class;
    output [1:0]    rx0_dec_color;
    output [511:0]  rx0_dec_data;
    output [5:0]    rx0_dec_empty;
    output [11:0]   rx0_dec_flow;
    output [7:0]    rx0_dec_queue;
    output [11:0]   rx0_dec_tenant;
    input  [511:0]  rx0_mac_data;
    input  [5:0]    rx0_mac_empty;
    input  [15:0]   rx0_reg_addr;
    output [31:0]   rx0_reg_rdata;
    input  [31:0]   rx0_reg_wdata;
    input  [15:0]   rx0_scan_in;
    output [15:0]   rx0_scan_out;

    output          rx1_clk_reg;
    output          rx1_dec_eop;
    output          rx1_dec_err;
    output          rx1_dec_sop;
    output          rx1_dec_valid;
    input           rx1_mac_eop;
    input           rx1_mac_err;
    input           rx1_mac_sop;
    input           rx1_mac_valid;
    output          rx1_reg_ack;
    output          rx1_reg_irq;
    input           rx1_reg_req;
    input           rx1_reg_we;
    input           rx1_rst_core_n;
    input           rx1_rst_div2_n;
    input           rx1_rst_div4_n;
    input           rx1_scan_en;
    input           rx1_scan_mode;
    output [3:0]    rx1_dec_class;
    output [1:0]    rx1_dec_color;
    output [511:0]  rx1_dec_data;
    output [5:0]    rx1_dec_empty;
    output [11:0]   rx1_dec_flow;
    output [7:0]    rx1_dec_queue;
    output [11:0]   rx1_dec_tenant;
    input  [511:0]  rx1_mac_data;
    input  [5:0]    rx1_mac_empty;
    input  [15:0]   rx1_reg_addr;
    output [31:0]   rx1_reg_rdata;
    input  [31:0]   rx1_reg_wdata;
    input  [15:0]   rx1_scan_in;
    output [15:0]   rx1_scan_out;

    brecon_rxd u_rx0 (
        .clk_core   (clk_core),
        .clk_reg    (rx0_clk_reg),
        .dec_eop    (rx0_dec_eop),
        .dec_err    (rx0_dec_err),
        .dec_sop    (rx0_dec_sop),
        .dec_valid  (rx0_dec_valid),
        .mac_eop    (rx0_mac_eop),
        .mac_err    (rx0_mac_err),
        .mac_sop    (rx0_mac_sop),
        .mac_valid  (rx0_mac_valid),
        .reg_ack    (rx0_reg_ack),
        .reg_irq    (rx0_reg_irq),
        .reg_req    (rx0_reg_req),
        .reg_we     (rx0_reg_we),
        .rst_core_n (rx0_rst_core_n),
        .rst_div2_n (rx0_rst_div2_n),
        .rst_div4_n (rx0_rst_div4_n),
        .scan_clk   (scan_clk),
        .scan_en    (rx0_scan_en),
        .scan_mode  (rx0_scan_mode),
        .dec_class  (rx0_dec_class),
        .dec_color  (rx0_dec_color),
        .dec_data   (rx0_dec_data),
        .dec_empty  (rx0_dec_empty),
        .dec_flow   (rx0_dec_flow),
        .dec_queue  (rx0_dec_queue),
        .dec_tenant (rx0_dec_tenant),
        .mac_data   (rx0_mac_data),
        .mac_empty  (rx0_mac_empty),
        .reg_addr   (rx0_reg_addr),
        .reg_rdata  (rx0_reg_rdata),
        .reg_wdata  (rx0_reg_wdata),
        .scan_in    (rx0_scan_in),
        .scan_out   (rx0_scan_out)
    );

    brecon_rxd u_rx1 (
        .clk_core   (clk_core),
        .clk_reg    (rx1_clk_reg),
        .dec_eop    (rx1_dec_eop),
        .dec_err    (rx1_dec_err),
        .dec_sop    (rx1_dec_sop),
        .dec_valid  (rx1_dec_valid),
        .mac_eop    (rx1_mac_eop),
        .mac_err    (rx1_mac_err),
        .mac_sop    (rx1_mac_sop),
        .mac_valid  (rx1_mac_valid),
        .reg_ack    (rx1_reg_ack),
        .reg_irq    (rx1_reg_irq),
        .reg_req    (rx1_reg_req),
        .reg_we     (rx1_reg_we),
        .rst_core_n (rx1_rst_core_n),
        .rst_div2_n (rx1_rst_div2_n),
        .rst_div4_n (rx1_rst_div4_n),
        .scan_clk   (scan_clk),
        .scan_en    (rx1_scan_en),
        .scan_mode  (rx1_scan_mode),
        .dec_class  (rx1_dec_class),
        .dec_color  (rx1_dec_color),
        .dec_data   (rx1_dec_data),
        .dec_empty  (rx1_dec_empty),
        .dec_flow   (rx1_dec_flow),
        .dec_queue  (rx1_dec_queue),
        .dec_tenant (rx1_dec_tenant),
        .mac_data   (rx1_mac_data),
        .mac_empty  (rx1_mac_empty),
        .reg_addr   (rx1_reg_addr),
        .reg_rdata  (rx1_reg_rdata),
        .reg_wdata  (rx1_reg_wdata),
        .scan_in    (rx1_scan_in),
        .scan_out   (rx1_scan_out)
    );

endmodule
