// Four-state bench that starts the block from unknown inputs and checks its outputs are known after reset.
`timescale 1ns / 100fs

module nle_xcheck_tb;

    localparam realtime PERIOD = 0.941;
    localparam int RESET_CYCLES = 24;          // both reset pins low
    localparam int SETTLE_CYCLES = 12;         // past the last event of the reset sequence
    localparam int AXI_TIMEOUT = 64;
    localparam int SWEEP_TIMEOUT = 4000;
    localparam int SHOWN_ERRORS = 10;

    // PORTS OF THE DESIGN
    // Every input but the clock starts unknown.
    logic         clk = 1'b0;
    logic         cfg_clk_en = 1'bx;
    logic         rst_n = 1'bx;
    logic         cfg_rst_n = 1'bx;
    logic         ffe_valid = 1'bx;
    logic [199:0] ffe_sample = 'x;
    logic [249:0] ffe_estimate = 'x;
    logic         fec_valid;
    logic [249:0] fec_soft;
    logic [49:0]  fec_decision;
    logic         s_axi_awvalid = 1'bx;
    logic         s_axi_awready;
    logic [11:0]  s_axi_awaddr = 'x;
    logic [2:0]   s_axi_awprot = 'x;
    logic         s_axi_wvalid = 1'bx;
    logic         s_axi_wready;
    logic [31:0]  s_axi_wdata = 'x;
    logic [3:0]   s_axi_wstrb = 'x;
    logic         s_axi_bvalid;
    logic         s_axi_bready = 1'bx;
    logic [1:0]   s_axi_bresp;
    logic         s_axi_arvalid = 1'bx;
    logic         s_axi_arready;
    logic [11:0]  s_axi_araddr = 'x;
    logic [2:0]   s_axi_arprot = 'x;
    logic         s_axi_rvalid;
    logic         s_axi_rready = 1'bx;
    logic [31:0]  s_axi_rdata;
    logic [1:0]   s_axi_rresp;
    logic         scan_en = 1'bx;
    logic [15:0]  scan_in = 'x;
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

    // BENCH STATE
    // Cycle k runs from rising edge k to k+1, and the bench acts at its falling edge. The clock
    // generator drives cfg_clk_en in even cycles, so cfg_clk rises at the even edges.
    int    cycle = 0;
    bit    clock_generator_on = 1'b0;
    bit    traffic = 1'b0;
    string phase = "";
    int    passed = 0;
    int    failed = 0;
    int    shown = 0;

    // CHECKS
    function automatic void check(input bit condition, input string failure, input string detail = "");
        if (condition) begin
            passed++;
        end else begin
            failed++;
            if (shown < SHOWN_ERRORS) begin
                shown++;
                $display("xcheck: cycle %0d (%s): %s %s", cycle, phase, failure, detail);
            end
        end
    endfunction

    function automatic void check_outputs();
        if (phase == "") begin
            return;
        end
        check(!$isunknown(fec_valid), "fec_valid unknown");
        check(!$isunknown(s_axi_awready), "s_axi_awready unknown");
        check(!$isunknown(s_axi_wready), "s_axi_wready unknown");
        check(!$isunknown(s_axi_arready), "s_axi_arready unknown");
        check(!$isunknown(s_axi_bvalid), "s_axi_bvalid unknown");
        check(!$isunknown(s_axi_rvalid), "s_axi_rvalid unknown");
        check(!$isunknown(scan_out), "scan_out unknown", $sformatf("%b", scan_out));
        if (fec_valid === 1'b0 || traffic) begin
            check(!$isunknown(fec_soft), "fec_soft unknown");
            check(!$isunknown(fec_decision), "fec_decision unknown");
        end
        if (s_axi_bvalid === 1'b1) begin
            check(!$isunknown(s_axi_bresp), "s_axi_bresp unknown with bvalid");
        end
        if (s_axi_rvalid === 1'b1) begin
            check(!$isunknown({s_axi_rdata, s_axi_rresp}), "s_axi_rdata or rresp unknown with rvalid");
        end
    endfunction

    // CYCLE STEP
    task automatic random_symbols();
        for (int word = 0; word < 7; word++) begin
            ffe_sample[32*word +: 32] = $urandom;
        end
        for (int word = 0; word < 8; word++) begin
            ffe_estimate[32*word +: 32] = $urandom;
        end
    endtask

    task automatic tick();
        @(negedge clk);
        cycle++;
        check_outputs();
        if (clock_generator_on) begin
            cfg_clk_en = (cycle % 2 == 0);
        end
        if (traffic) begin
            ffe_valid = ($urandom_range(7) != 0);
            random_symbols();
        end
    endtask

    function automatic bit configuration_edge_next();
        return cycle % 2 == 1;
    endfunction

    // AXI ACCESS
    task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
        bit address_done = 1'b0;
        bit data_done = 1'b0;
        int waited = 0;
        response = 2'bxx;
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = address;
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        while (!(address_done && data_done) && waited < AXI_TIMEOUT) begin
            bit take_address;
            bit take_data;
            take_address = configuration_edge_next() && s_axi_awvalid && s_axi_awready === 1'b1;
            take_data = configuration_edge_next() && s_axi_wvalid && s_axi_wready === 1'b1;
            tick();
            waited++;
            if (take_address) begin
                address_done = 1'b1;
                s_axi_awvalid = 1'b0;
            end
            if (take_data) begin
                data_done = 1'b1;
                s_axi_wvalid = 1'b0;
            end
        end
        while (waited < AXI_TIMEOUT) begin
            bit take_response;
            take_response = configuration_edge_next() && s_axi_bvalid === 1'b1;
            if (take_response) begin
                response = s_axi_bresp;
            end
            tick();
            waited++;
            if (take_response) begin
                break;
            end
        end
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        check(waited < AXI_TIMEOUT, "no write response", $sformatf("address 0x%03h", address));
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
        bit address_done = 1'b0;
        int waited = 0;
        data = 'x;
        response = 2'bxx;
        s_axi_arvalid = 1'b1;
        s_axi_araddr = address;
        while (!address_done && waited < AXI_TIMEOUT) begin
            bit take_address;
            take_address = configuration_edge_next() && s_axi_arready === 1'b1;
            tick();
            waited++;
            if (take_address) begin
                address_done = 1'b1;
                s_axi_arvalid = 1'b0;
            end
        end
        while (waited < AXI_TIMEOUT) begin
            bit take_data;
            take_data = configuration_edge_next() && s_axi_rvalid === 1'b1;
            if (take_data) begin
                data = s_axi_rdata;
                response = s_axi_rresp;
            end
            tick();
            waited++;
            if (take_data) begin
                break;
            end
        end
        s_axi_arvalid = 1'b0;
        check(waited < AXI_TIMEOUT, "no read response", $sformatf("address 0x%03h", address));
    endtask

    task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] expected_response);
        logic [31:0] data;
        logic [1:0]  response;
        axi_read(address, data, response);
        check(data === expected && response === expected_response, "wrong read",
                    $sformatf("address 0x%03h gave 0x%08h response %0d, expected 0x%08h response %0d", address, data,
                              response, expected, expected_response));
    endtask

    task automatic read_known(input logic [11:0] address);
        logic [31:0] data;
        logic [1:0]  response;
        axi_read(address, data, response);
        check(!$isunknown({data, response}) && response == 2'd0, "unknown read",
                    $sformatf("address 0x%03h gave 0x%08h response %b", address, data, response));
    endtask

    task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected_response);
        logic [1:0] response;
        axi_write(address, data, response);
        check(response === expected_response, "wrong write response",
                    $sformatf("address 0x%03h answered %b, expected %0d", address, response, expected_response));
    endtask

    // SEQUENCE
    initial begin
        logic [31:0] status;
        logic [1:0]  response;
        int          waited;

        // unknown inputs, clock running
        repeat (4) begin
            tick();
        end

        // RESET
        // Both pins low with every other input defined. Checking starts once both domains have
        // reached their reset edge (core edge E+8, configuration edge G+3 of the specification).
        clock_generator_on = 1'b1;
        rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        cfg_clk_en = (cycle % 2 == 0);
        ffe_valid = 1'b0;
        random_symbols();
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = '0;
        s_axi_awprot = '0;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = '0;
        s_axi_wstrb = '0;
        s_axi_bready = 1'b1;
        s_axi_arvalid = 1'b0;
        s_axi_araddr = '0;
        s_axi_arprot = '0;
        s_axi_rready = 1'b1;
        scan_en = 1'b0;
        scan_in = '0;
        repeat (RESET_CYCLES - SETTLE_CYCLES) begin
            tick();
        end
        phase = "in reset";
        repeat (SETTLE_CYCLES) begin
            tick();
        end

        // RELEASE
        // The first input is processed from core edge F+3 and the port opens at F+8, so the sequence
        // has ended by F+12.
        phase = "release";
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        repeat (SETTLE_CYCLES) begin
            tick();
        end
        phase = "after reset";
        repeat (8) begin
            tick();
        end

        // TRAFFIC
        phase = "traffic";
        traffic = 1'b1;
        repeat (20) begin
            tick();
        end
        read_expect(12'h000, 32'h4E4C_4509, 2'd0);
        write_expect(12'h024, 32'h0000_0010, 2'd0);
        read_expect(12'h024, 32'h0000_0010, 2'd0);
        write_expect(12'h100, 32'h0000_0800, 2'd0);
        read_expect(12'h100, 32'h0000_0800, 2'd0);
        read_known(12'h008);
        read_known(12'h00C);
        read_known(12'h080);
        read_expect(12'hFFC, 32'h0000_0000, 2'd2);
        repeat (20) begin
            tick();
        end

        // CAPTURE AND SWEEP
        // The snapshot has no reset, so a capture fills it before the engine reads it.
        phase = "capture and sweep";
        write_expect(12'h004, 32'h0000_0003, 2'd0);
        waited = 0;
        status = 32'h0000_0004;
        while (waited < SWEEP_TIMEOUT && (status[4:0] !== 5'b11000)) begin
            axi_read(12'h008, status, response);
            repeat (64) begin
                tick();
            end
            waited += 64;
        end
        check(status[4:0] === 5'b11000, "capture and sweep did not end", $sformatf("STATUS 0x%08h", status));
        read_known(12'h100);
        read_known(12'h080);
        write_expect(12'h010, 32'h0000_0005, 2'd0);
        read_known(12'h200);
        repeat (20) begin
            tick();
        end

        // REPORT
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "xcheck: FAIL");
        end
        $display("xcheck: PASS");
        $finish;
    end

endmodule
