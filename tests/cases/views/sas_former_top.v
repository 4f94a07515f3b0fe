// sas_former as the top level sees it, for the read-back of its hand-off views

module sas_former_top (
    input         clk,
    input         rst_n,

    input  [31:0] echo_tdata,
    input         echo_tvalid,
    output        echo_tready,
    input         echo_tlast,

    output        cfg_aclk,
    input  [11:0] cfg_awaddr,
    input         cfg_awvalid,
    output        cfg_awready,
    input  [31:0] cfg_wdata,
    input  [3:0]  cfg_wstrb,
    input         cfg_wvalid,
    output        cfg_wready,
    output [1:0]  cfg_bresp,
    output        cfg_bvalid,
    input         cfg_bready,
    input  [11:0] cfg_araddr,
    input         cfg_arvalid,
    output        cfg_arready,
    output [31:0] cfg_rdata,
    output [1:0]  cfg_rresp,
    output        cfg_rvalid,
    input         cfg_rready,
    output        cfg_irq,

    input         tap_tck,
    input         tap_tms,
    input         tap_tdi,
    input         tap_trst_n,
    output        tap_tdo,
    output        tap_tdo_en,

    input         test_mode,
    input         scan_en,
    input  [23:0] scan_in,
    output [23:0] scan_out,

    output [31:0] image_tdata,
    output        image_tvalid,
    input         image_tready,
    output        image_tlast,
    output        image_tuser
);

    sas_former u_block (
        .clk(clk),
        .rst_n(rst_n),

        .echo_tdata(echo_tdata),
        .echo_tvalid(echo_tvalid),
        .echo_tready(echo_tready),
        .echo_tlast(echo_tlast),

        .cfg_aclk(cfg_aclk),
        .cfg_awaddr(cfg_awaddr),
        .cfg_awvalid(cfg_awvalid),
        .cfg_awready(cfg_awready),
        .cfg_wdata(cfg_wdata),
        .cfg_wstrb(cfg_wstrb),
        .cfg_wvalid(cfg_wvalid),
        .cfg_wready(cfg_wready),
        .cfg_bresp(cfg_bresp),
        .cfg_bvalid(cfg_bvalid),
        .cfg_bready(cfg_bready),
        .cfg_araddr(cfg_araddr),
        .cfg_arvalid(cfg_arvalid),
        .cfg_arready(cfg_arready),
        .cfg_rdata(cfg_rdata),
        .cfg_rresp(cfg_rresp),
        .cfg_rvalid(cfg_rvalid),
        .cfg_rready(cfg_rready),
        .cfg_irq(cfg_irq),

        .tap_tck(tap_tck),
        .tap_tms(tap_tms),
        .tap_tdi(tap_tdi),
        .tap_trst_n(tap_trst_n),
        .tap_tdo(tap_tdo),
        .tap_tdo_en(tap_tdo_en),

        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out),

        .image_tdata(image_tdata),
        .image_tvalid(image_tvalid),
        .image_tready(image_tready),
        .image_tlast(image_tlast),
        .image_tuser(image_tuser)
    );

endmodule
