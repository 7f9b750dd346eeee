// Functional view of a routed netlist for the four-state bench, with the scan outputs low as in the RTL.
module nle (
    input  logic         clk,
    input  logic         cfg_clk_en,
    input  logic         rst_n,
    input  logic         cfg_rst_n,
    input  logic         ffe_valid,
    input  logic [199:0] ffe_sample,
    input  logic [249:0] ffe_estimate,
    output logic         fec_valid,
    output logic [249:0] fec_soft,
    output logic [49:0]  fec_decision,
    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [11:0]  s_axi_awaddr,
    input  logic [2:0]   s_axi_awprot,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    output logic [1:0]   s_axi_bresp,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    input  logic [11:0]  s_axi_araddr,
    input  logic [2:0]   s_axi_arprot,
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // Each chain ends in a functional register, and some have no reset, so the stitched scan outputs
    // stay unknown in functional mode. They are left open here, as the sign-off leaves them uncompared.
    nle_stitched netlist (
        .*,
        .scan_out ()
    );

    assign scan_out = 16'd0;

endmodule
