// Lane nonlinear equalizer top level.
module nle #(
    parameter int NUM_TAPS = 9
) (
    // CLOCK, PHASE AND RESETS
    input  logic         clk,
    input  logic         cfg_clk_en,
    input  logic         rst_n,
    input  logic         cfg_rst_n,

    // FFE INPUT
    input  logic         ffe_valid,
    input  logic [199:0] ffe_sample,
    input  logic [249:0] ffe_estimate,

    // FEC OUTPUT
    output logic         fec_valid,
    output logic [249:0] fec_soft,
    output logic [49:0]  fec_decision,

    // AXI4-LITE CONFIGURATION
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

    // SCAN
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    localparam int SOUTH_PATHS = 8;
    localparam int MIDDLE_PATHS = 9;

    logic                   cfg_clock_enable;
    logic                   cfg_clk;
    logic                   core_reset_n;
    logic                   core_reset_request;
    logic [5:1]             core_reset_delay;
    logic                   core_port_hold;
    logic                   rst;
    logic                   cfg_reset_n;
    logic                   cfg_reset;
    logic                   cfg_port_enable;

    logic                   in_valid;
    logic [199:0]           in_sample;
    logic [249:0]           in_estimate;
    logic                   region_valid;
    logic [49:0]            regions;
    logic [249:0]           region_estimate;
    logic [2*(NUM_TAPS-1)-1:0] region_history;

    logic [NUM_TAPS*48-1:0] products_south;
    logic [NUM_TAPS*48-1:0] products_middle;
    logic [NUM_TAPS*48-1:0] products_north;
    logic [NUM_TAPS*48-1:0] products_engine;
    logic [NUM_TAPS*20-1:0] weights;
    logic [3*18-1:0]        tables;
    logic                   update_enable;
    logic [NUM_TAPS*21-1:0] weight_gradients;
    logic [3*27-1:0]        table_gradients;
    logic                   weight_write;
    logic                   table_write;
    logic [3:0]             coef_index;
    logic [19:0]            coef_data;

    logic [23:0]            sample_thresholds;
    logic [29:0]            decision_thresholds;
    logic [39:0]            levels;
    logic [4:0]             mu_w;
    logic [4:0]             mu_l;

    logic                   sweep_start;
    logic                   sweep_busy;
    logic                   sweep_done;
    logic [15:0]            sample_errors;
    logic [15:0]            estimate_errors;
    logic [31:0]            sweep_error;
    logic [11:0]            sweep_updates;
    logic                   row_read;
    logic [6:0]             row_address;
    logic [511:0]           row_data;

    logic                   capture_start;
    logic                   capture_busy;
    logic                   capture_done;
    logic [6:0]             window_row;
    logic                   window_write_load;
    logic                   window_write;
    logic [3:0]             window_write_word;
    logic [31:0]            window_write_data;
    logic [3:0]             window_write_strobe;
    logic                   window_read;
    logic [3:0]             window_read_word;
    logic [31:0]            window_read_data;

    logic                   write_decide;
    logic [11:0]            write_address;
    logic [31:0]            write_data;
    logic [3:0]             write_strobe;
    logic                   write_error;
    logic                   read_decide;
    logic [11:0]            read_address;
    logic                   read_error;
    logic                   read_window;
    logic [31:0]            read_data;
    logic [31:0]            monitor_data;

    logic [24:0]            path_valid;

    // CONFIGURATION CLOCK
    // The enable pin is registered first, so the gate's enable path starts at a register beside it.
    always_ff @(posedge clk) begin
        cfg_clock_enable <= cfg_clk_en;
    end

    nle_clock_gate u_cfg_clock_gate (
        .clk        (clk),
        .enable     (cfg_clock_enable),
        .test_enable(scan_en),
        .gated_clk  (cfg_clk)
    );

    // RESET SYNCHRONIZERS
    nle_reset_sync u_core_reset_sync (
        .clk        (clk),
        .reset_pin_n(rst_n),
        .reset_n    (core_reset_n)
    );

    nle_reset_sync u_cfg_reset_sync (
        .clk        (cfg_clk),
        .reset_pin_n(cfg_rst_n),
        .reset_n    (cfg_reset_n)
    );

    // The AXI port closes as cfg_rst_n falls, ahead of the synchronized reset, so that no response is given
    // while the pin is low.
    nle_async_reset_sync u_cfg_port_reset_sync (
        .clk        (cfg_clk),
        .reset_pin_n(cfg_rst_n),
        .reset_n    (cfg_port_enable)
    );

    assign core_reset_request = ~core_reset_n;
    assign cfg_reset = ~cfg_reset_n;

    // CORE RESET SEQUENCE
    // The port closes before the core logic enters reset and opens four cycles after it leaves.
    // A request shorter than the delay still gives one cycle of core reset.
    always_ff @(posedge clk) begin
        core_reset_delay <= {core_reset_delay[4:1], core_reset_request};
        rst <= core_reset_delay[4] & (core_reset_request | ~core_reset_delay[5]);
    end

    assign core_port_hold = core_reset_request | (|core_reset_delay[3:1]);

    // LEVEL SLICER
    nle_level_slicer #(
        .NUM_TAPS(NUM_TAPS)
    ) u_level_slicer (
        .clk              (clk),
        .rst              (rst),
        .ffe_valid        (ffe_valid),
        .ffe_sample       (ffe_sample),
        .ffe_estimate     (ffe_estimate),
        .sample_thresholds(sample_thresholds),
        .in_valid         (in_valid),
        .in_sample        (in_sample),
        .in_estimate      (in_estimate),
        .region_valid     (region_valid),
        .regions          (regions),
        .region_estimate  (region_estimate),
        .region_history   (region_history)
    );

    // SYMBOL PATHS
    // Paths 0 to 7 take the south copy of the products, 8 to 16 the middle and 17 to 24 the north.
    for (genvar j = 0; j < 25; j++) begin : g_path
        logic [2*NUM_TAPS-1:0] tap_regions;
        logic [NUM_TAPS*48-1:0] products;

        for (genvar k = 0; k < NUM_TAPS; k++) begin : g_tap
            if (k <= j) begin : g_current
                assign tap_regions[2*k +: 2] = regions[2*(j-k) +: 2];
            end else begin : g_history
                assign tap_regions[2*k +: 2] = region_history[2*(k-j-1) +: 2];
            end
        end

        if (j < SOUTH_PATHS) begin : g_south
            assign products = products_south;
        end else if (j < SOUTH_PATHS + MIDDLE_PATHS) begin : g_middle
            assign products = products_middle;
        end else begin : g_north
            assign products = products_north;
        end

        nle_symbol_path #(
            .NUM_TAPS(NUM_TAPS)
        ) u_symbol_path (
            .clk                (clk),
            .rst                (rst),
            .valid              (region_valid),
            .tap_regions        (tap_regions),
            .estimate           (region_estimate[10*j +: 10]),
            .products           (products),
            .decision_thresholds(decision_thresholds),
            .out_valid          (path_valid[j]),
            .soft_value         (fec_soft[10*j +: 10]),
            .decision           (fec_decision[2*j +: 2])
        );
    end

    assign fec_valid = path_valid[0];

    // COEFFICIENT BANK
    nle_coef_bank #(
        .NUM_TAPS(NUM_TAPS)
    ) u_coef_bank (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .update_enable   (update_enable),
        .weight_gradients(weight_gradients),
        .table_gradients (table_gradients),
        .mu_w            (mu_w),
        .mu_l            (mu_l),
        .weight_write    (weight_write),
        .table_write     (table_write),
        .coef_index      (coef_index),
        .coef_data       (coef_data),
        .weights         (weights),
        .tables          (tables),
        .products_south  (products_south),
        .products_middle (products_middle),
        .products_north  (products_north),
        .products_engine (products_engine)
    );

    // LMS ENGINE
    nle_lms_engine #(
        .NUM_TAPS(NUM_TAPS)
    ) u_lms_engine (
        .clk                (clk),
        .rst                (rst),
        .sweep_start        (sweep_start),
        .sweep_stop         (cfg_reset),
        .sample_thresholds  (sample_thresholds),
        .decision_thresholds(decision_thresholds),
        .levels             (levels),
        .row_read           (row_read),
        .row_address        (row_address),
        .row_data           (row_data),
        .products           (products_engine),
        .weights            (weights),
        .tables             (tables),
        .update_enable      (update_enable),
        .weight_gradients   (weight_gradients),
        .table_gradients    (table_gradients),
        .sweep_busy         (sweep_busy),
        .sweep_done         (sweep_done),
        .sample_errors      (sample_errors),
        .estimate_errors    (estimate_errors),
        .sweep_error        (sweep_error),
        .sweep_updates      (sweep_updates)
    );

    // SNAPSHOT BUFFER
    nle_snapshot u_snapshot (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .in_valid           (in_valid),
        .in_sample          (in_sample),
        .in_estimate        (in_estimate),
        .capture_start      (capture_start),
        .capture_busy       (capture_busy),
        .capture_done       (capture_done),
        .row_read           (row_read),
        .row_address        (row_address),
        .row_data           (row_data),
        .window_row         (window_row),
        .window_write_load  (window_write_load),
        .window_write       (window_write),
        .window_write_word  (window_write_word),
        .window_write_data  (window_write_data),
        .window_write_strobe(window_write_strobe),
        .window_read        (window_read),
        .window_read_word   (window_read_word),
        .window_read_data   (window_read_data)
    );

    // AXI4-LITE SLAVE
    nle_axi_slave u_axi_slave (
        .cfg_clk       (cfg_clk),
        .cfg_reset     (cfg_reset),
        .port_enable   (cfg_port_enable),
        .core_port_hold(core_port_hold),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .write_decide  (write_decide),
        .write_address (write_address),
        .write_data    (write_data),
        .write_strobe  (write_strobe),
        .write_error   (write_error),
        .read_decide   (read_decide),
        .read_address  (read_address),
        .read_error    (read_error),
        .read_window   (read_window),
        .read_data     (read_data),
        .monitor_data  (monitor_data)
    );

    // REGISTER FILE
    nle_regs #(
        .NUM_TAPS(NUM_TAPS)
    ) u_regs (
        .cfg_clk            (cfg_clk),
        .cfg_reset          (cfg_reset),
        .clk                (clk),
        .rst                (rst),
        .cfg_clock_enable   (cfg_clock_enable),
        .write_decide       (write_decide),
        .write_address      (write_address),
        .write_data         (write_data),
        .write_strobe       (write_strobe),
        .write_error        (write_error),
        .read_decide        (read_decide),
        .read_address       (read_address),
        .read_error         (read_error),
        .read_window        (read_window),
        .read_data          (read_data),
        .monitor_data       (monitor_data),
        .sample_thresholds  (sample_thresholds),
        .decision_thresholds(decision_thresholds),
        .levels             (levels),
        .mu_w               (mu_w),
        .mu_l               (mu_l),
        .capture_start      (capture_start),
        .sweep_start        (sweep_start),
        .capture_busy       (capture_busy),
        .capture_done       (capture_done),
        .sweep_busy         (sweep_busy),
        .sweep_done         (sweep_done),
        .sample_errors      (sample_errors),
        .estimate_errors    (estimate_errors),
        .sweep_error        (sweep_error),
        .sweep_updates      (sweep_updates),
        .weights            (weights),
        .tables             (tables),
        .weight_write       (weight_write),
        .table_write        (table_write),
        .coef_index         (coef_index),
        .coef_data          (coef_data),
        .window_row         (window_row),
        .window_write_load  (window_write_load),
        .window_write       (window_write),
        .window_write_word  (window_write_word),
        .window_write_data  (window_write_data),
        .window_write_strobe(window_write_strobe),
        .window_read        (window_read),
        .window_read_word   (window_read_word),
        .window_read_data   (window_read_data)
    );

    // SCAN
    // The chains are stitched after placement and drive scan_out then.
    assign scan_out = 16'd0;

endmodule
