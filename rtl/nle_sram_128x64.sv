// Wrapper of one 128 x 64 register file macro with its read and write clocks gated by their enables.
module nle_sram_128x64 (
    input  logic        clk,
    input  logic        scan_en,

    // READ PORT
    input  logic        read_enable,
    input  logic [6:0]  read_address,
    output logic [63:0] read_data,

    // WRITE PORT
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data,
    input  logic [63:0] write_mask
);

    logic read_clk;
    logic write_clk;

    // Each macro clock edge costs 1.345 pJ, so both clocks run only in cycles that access the macro.
    nle_clock_gate u_read_clock_gate (
        .clk        (clk),
        .enable     (read_enable),
        .test_enable(scan_en),
        .gated_clk  (read_clk)
    );

    nle_clock_gate u_write_clock_gate (
        .clk        (clk),
        .enable     (write_enable),
        .test_enable(scan_en),
        .gated_clk  (write_clk)
    );

    // MACRO
    fakeregfile_128x64 u_macro (
        .rclk     (read_clk),
        .ren_in   (read_enable),
        .raddr_in (read_address),
        .rdata_out(read_data),
        .wclk     (write_clk),
        .wen_in   (write_enable),
        .waddr_in (write_address),
        .wdata_in (write_data),
        .wmask_in (write_mask)
    );

endmodule
