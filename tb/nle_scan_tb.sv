// Scan shift bench that checks every chain of a stitched netlist returns its input.
`timescale 1ns / 1ps

module nle_scan_tb;

    localparam int CHAINS = 16;
    localparam realtime PERIOD = 10.0;    // shift clock, 100 MHz
    localparam int SHOWN_ERRORS = 5;

    // PORTS OF THE DESIGN
    logic         clk = 1'b0;
    logic         cfg_clk_en = 1'b0;
    logic         rst_n = 1'b1;
    logic         cfg_rst_n = 1'b1;
    logic         ffe_valid = 1'b0;
    logic [199:0] ffe_sample = '0;
    logic [249:0] ffe_estimate = '0;
    logic         fec_valid;
    logic [249:0] fec_soft;
    logic [49:0]  fec_decision;
    logic         s_axi_awvalid = 1'b0;
    logic         s_axi_awready;
    logic [11:0]  s_axi_awaddr = '0;
    logic [2:0]   s_axi_awprot = '0;
    logic         s_axi_wvalid = 1'b0;
    logic         s_axi_wready;
    logic [31:0]  s_axi_wdata = '0;
    logic [3:0]   s_axi_wstrb = '0;
    logic         s_axi_bvalid;
    logic         s_axi_bready = 1'b0;
    logic [1:0]   s_axi_bresp;
    logic         s_axi_arvalid = 1'b0;
    logic         s_axi_arready;
    logic [11:0]  s_axi_araddr = '0;
    logic [2:0]   s_axi_arprot = '0;
    logic         s_axi_rvalid;
    logic         s_axi_rready = 1'b0;
    logic [31:0]  s_axi_rdata;
    logic [1:0]   s_axi_rresp;
    logic         scan_en = 1'b1;
    logic [15:0]  scan_in = '0;
    logic [15:0]  scan_out;

    nle dut (
        .clk          (clk),
        .cfg_clk_en   (cfg_clk_en),
        .rst_n        (rst_n),
        .cfg_rst_n    (cfg_rst_n),
        .ffe_valid    (ffe_valid),
        .ffe_sample   (ffe_sample),
        .ffe_estimate (ffe_estimate),
        .fec_valid    (fec_valid),
        .fec_soft     (fec_soft),
        .fec_decision (fec_decision),
        .s_axi_awvalid(s_axi_awvalid),
        .s_axi_awready(s_axi_awready),
        .s_axi_awaddr (s_axi_awaddr),
        .s_axi_awprot (s_axi_awprot),
        .s_axi_wvalid (s_axi_wvalid),
        .s_axi_wready (s_axi_wready),
        .s_axi_wdata  (s_axi_wdata),
        .s_axi_wstrb  (s_axi_wstrb),
        .s_axi_bvalid (s_axi_bvalid),
        .s_axi_bready (s_axi_bready),
        .s_axi_bresp  (s_axi_bresp),
        .s_axi_arvalid(s_axi_arvalid),
        .s_axi_arready(s_axi_arready),
        .s_axi_araddr (s_axi_araddr),
        .s_axi_arprot (s_axi_arprot),
        .s_axi_rvalid (s_axi_rvalid),
        .s_axi_rready (s_axi_rready),
        .s_axi_rdata  (s_axi_rdata),
        .s_axi_rresp  (s_axi_rresp),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    always #(PERIOD / 2) clk = ~clk;

    // CHAIN TABLE
    logic [19:0] chain_words [CHAINS];
    int          lengths [CHAINS];
    logic        inverts [CHAINS];
    int          longest;

    // RESULTS
    int passed [CHAINS];
    int failed [CHAINS];
    int shown;

    // PATTERN
    // The first part alternates and the second is random. An alternating pattern alone cannot tell a
    // chain one flop short, because the lost step and the lost inversion cancel on it.
    logic [15:0] pattern [];

    task automatic compare(input int shifts);
        for (int chain = 0; chain < CHAINS; chain++) begin
            int sent;
            logic expected;
            sent = shifts - lengths[chain];
            if (sent < 0 || sent >= 2 * longest) begin
                continue;
            end
            expected = pattern[sent][chain] ^ inverts[chain];
            if (scan_out[chain] === expected) begin
                passed[chain]++;
            end else begin
                failed[chain]++;
                if (shown < SHOWN_ERRORS) begin
                    shown++;
                    $display("scan: chain %0d bit %0d (%s) came out %b after %0d shifts, expected %b",
                             chain, sent, sent < longest ? "alternating" : "random", scan_out[chain], shifts,
                             expected);
                end
            end
        end
    endtask

    initial begin
        string path;
        int total_passed;
        int total_failed;

        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "scan: no chain table given (+chains=FILE)");
        end
        $readmemh(path, chain_words);
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if ($isunknown(chain_words[chain]) || chain_words[chain][19:4] == 0) begin
                $fatal(1, "scan: %s gives no length for chain %0d", path, chain);
            end
            lengths[chain] = chain_words[chain][19:4];
            inverts[chain] = chain_words[chain][0];
            longest = lengths[chain] > longest ? lengths[chain] : longest;
        end

        // alternating, random, then random bits that flush the longest chain
        pattern = new[3 * longest];
        for (int shift = 0; shift < 3 * longest; shift++) begin
            pattern[shift] = shift < longest ? ((shift % 2) ? 16'hAAAA : 16'h5555) : 16'($urandom);
        end

        // SHIFT
        // Inputs change at the falling edge, and scan_out is read there before they change, so after
        // k rising edges the chain of length L shows bit k-L.
        scan_in = pattern[0];
        for (int shifts = 1; shifts < 3 * longest; shifts++) begin
            @(negedge clk);
            compare(shifts);
            scan_in = pattern[shifts];
        end
        @(negedge clk);
        compare(3 * longest);

        // REPORT
        total_passed = 0;
        total_failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan: chain %2d  %4d flops  %s  %5d bits back, %5d wrong", chain, lengths[chain],
                     inverts[chain] ? "inverting    " : "same polarity", passed[chain], failed[chain]);
            total_passed += passed[chain];
            total_failed += failed[chain];
            if (passed[chain] + failed[chain] != 2 * longest) begin
                $display("scan: chain %0d compared %0d bits, expected %0d", chain, passed[chain] + failed[chain],
                         2 * longest);
                total_failed++;
            end
        end
        $display("%0d passed, %0d failed", total_passed, total_failed);
        if (total_failed != 0) begin
            $fatal(1, "scan: SHIFT FAIL");
        end
        $display("scan: SHIFT PASS");
        $finish;
    end

endmodule
