// Register file on the configuration clock, with commands and coefficient writes passed to the core.
module nle_regs #(
    parameter int NUM_TAPS = 9
) (
    input  logic                   cfg_clk,
    input  logic                   cfg_reset,
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   cfg_clock_enable,    // the next core edge is a configuration edge

    // REQUESTS FROM THE SLAVE
    input  logic                   write_decide,
    input  logic [11:0]            write_address,
    input  logic [31:0]            write_data,
    input  logic [3:0]             write_strobe,
    output logic                   write_error,
    input  logic                   read_decide,
    input  logic [11:0]            read_address,
    output logic                   read_error,
    output logic                   read_window,
    output logic [31:0]            read_data,
    output logic [31:0]            monitor_data,        // ORed into the read data registers' inputs

    // SETTINGS
    output logic [23:0]            sample_thresholds,
    output logic [29:0]            decision_thresholds,
    output logic [39:0]            levels,
    output logic [4:0]             mu_w,
    output logic [4:0]             mu_l,

    // CAPTURE AND SWEEP
    output logic                   capture_start,
    output logic                   sweep_start,
    input  logic                   capture_busy,
    input  logic                   capture_done,
    input  logic                   sweep_busy,
    input  logic                   sweep_done,
    input  logic [15:0]            sample_errors,
    input  logic [15:0]            estimate_errors,
    input  logic [31:0]            sweep_error,
    input  logic [11:0]            sweep_updates,

    // COEFFICIENTS
    input  logic [NUM_TAPS*20-1:0] weights,
    input  logic [3*18-1:0]        tables,
    output logic                   weight_write,
    output logic                   table_write,
    output logic [3:0]             coef_index,
    output logic [19:0]            coef_data,

    // SNAPSHOT WINDOW
    output logic [6:0]             window_row,
    output logic                   window_write_load,
    output logic                   window_write,
    output logic [3:0]             window_write_word,
    output logic [31:0]            window_write_data,
    output logic [3:0]             window_write_strobe,
    output logic                   window_read,
    output logic [3:0]             window_read_word,
    input  logic [31:0]            window_read_data
);

    typedef enum logic [3:0] {
        UNMAPPED,
        INFO,
        CONTROL,
        STATUS,
        PARITY,
        ROW_SELECT,
        STEP,
        SAMPLE_THRESHOLD,
        DECISION_THRESHOLD,
        LEVEL,
        TABLE,
        TABLE_CONSTANT,
        WEIGHT,
        WINDOW,
        REVISION
    } register_kind;

    // ADDRESS DECODE
    // Addresses that are not word aligned are unmapped.
    function automatic register_kind decode(input logic [11:0] address);
        register_kind kind;
        kind = UNMAPPED;
        if (address[1:0] == 2'd0) begin
            if (address == 12'h000) begin
                kind = INFO;
            end else if (address == 12'h004) begin
                kind = CONTROL;
            end else if (address == 12'h008) begin
                kind = STATUS;
            end else if (address == 12'h00C) begin
                kind = PARITY;
            end else if (address == 12'h010) begin
                kind = ROW_SELECT;
            end else if (address == 12'h014) begin
                kind = STEP;
            end else if (address[11:4] == 8'h02 && address[3:2] != 2'd3) begin
                kind = SAMPLE_THRESHOLD;
            end else if (address[11:4] == 8'h03 && address[3:2] != 2'd3) begin
                kind = DECISION_THRESHOLD;
            end else if (address[11:4] == 8'h04) begin
                kind = LEVEL;
            end else if (address[11:4] == 8'h08 && address[3:2] != 2'd3) begin
                kind = TABLE;
            end else if (address == 12'h08C) begin
                kind = TABLE_CONSTANT;
            end else if (address[11:8] == 4'h1 && address[7:2] < 6'(NUM_TAPS)) begin
                kind = WEIGHT;
            end else if (address[11:6] == 6'b001000) begin
                kind = WINDOW;
            end else if (address == 12'h0FC) begin
                kind = REVISION;
            end
        end
        return kind;
    endfunction

    // RELEASE NUMBER
    // Release 3.1. Each bit has a tie cell pair of its own, so a metal-only release changes the number
    // by moving bit nets between the cells of their pairs.
    localparam logic [15:0] RELEASE_NUMBER = 16'h0301;   // major 3, minor 1

    logic [15:0] revision;

    for (genvar b = 0; b < 16; b++) begin : g_revision
        nle_revision_bit #(.VALUE(RELEASE_NUMBER[b])) u_bit (.value(revision[b]));
    end

    register_kind     write_kind;
    register_kind     read_kind;
    logic [3:0]       write_index;
    logic [3:0]       read_index;
    logic             sweep_active;
    logic             capture_request;
    logic             sweep_request;
    logic             write_accept;
    logic [6:0]       row_select;
    logic [2:0][7:0]  sample_threshold;
    logic [2:0][9:0]  decision_threshold;
    logic [3:0][9:0]  level;
    logic [19:0]      coefficient_current;
    logic [19:0]      coefficient_merged;
    logic             coefficient_is_table;
    logic             capture_toggle;
    logic             sweep_toggle;
    logic             coefficient_toggle;
    logic             window_read_toggle;
    logic             cfg_reset_delayed;
    logic             capture_seen;
    logic             sweep_seen;
    logic             coefficient_seen;
    logic             window_read_seen;
    logic             capture_command;
    logic             sweep_command;
    logic             coefficient_command;
    logic             sweep_pending;

    assign write_kind = decode(write_address);
    assign read_kind = decode(read_address);
    assign write_index = write_address[5:2];
    assign read_index = read_address[5:2];

    // WRITE DECISION
    assign sweep_active = sweep_busy | sweep_pending;
    assign capture_request = write_strobe[0] & write_data[0];
    assign sweep_request = write_strobe[0] & write_data[1];

    // The error monitor's two read-only words (release 1.1) lie outside the decode above, so that the
    // read multiplexer gives zero there; only the decode that answers SLVERR knows them.
    logic write_monitor;
    logic read_monitor;

    assign write_monitor = (write_address == 12'h018) | (write_address == 12'h01C);
    assign read_monitor = (read_address == 12'h018) | (read_address == 12'h01C);

    always_comb begin
        case (write_kind)
            UNMAPPED:  write_error = ~write_monitor;
            CONTROL:   write_error = (capture_request | sweep_request) & sweep_active;
            TABLE:     write_error = sweep_active;
            WEIGHT:    write_error = sweep_active;
            WINDOW:    write_error = capture_busy | sweep_active;
            default:   write_error = 1'b0;
        endcase
    end

    assign write_accept = write_decide & ~write_error;

    // COEFFICIENT MERGE
    // Bytes without their strobe keep the accumulator's present value.
    always_comb begin
        if (write_kind == TABLE) begin
            coefficient_current = {2'd0, tables[18*write_index[1:0] +: 18]};
        end else begin
            coefficient_current = weights[20*write_index +: 20];
        end
        coefficient_merged[7:0] = write_strobe[0] ? write_data[7:0] : coefficient_current[7:0];
        coefficient_merged[15:8] = write_strobe[1] ? write_data[15:8] : coefficient_current[15:8];
        coefficient_merged[19:16] = write_strobe[2] ? write_data[19:16] : coefficient_current[19:16];
    end

    // CONFIGURATION REGISTERS AND COMMAND TOGGLES
    always_ff @(posedge cfg_clk) begin
        if (cfg_reset) begin
            row_select <= 7'd0;
            mu_w <= 5'd8;
            mu_l <= 5'd6;
            sample_threshold <= {8'h40, 8'h00, 8'hC0};
            decision_threshold <= {10'h100, 10'h000, 10'h300};
            level <= {10'h180, 10'h080, 10'h380, 10'h280};
            capture_toggle <= 1'b0;
            sweep_toggle <= 1'b0;
            coefficient_toggle <= 1'b0;
            window_read_toggle <= 1'b0;
        end else begin
            if (write_accept) begin
                case (write_kind)
                    ROW_SELECT: begin
                        if (write_strobe[0]) begin
                            row_select <= write_data[6:0];
                        end
                    end
                    STEP: begin
                        if (write_strobe[0]) begin
                            mu_w <= write_data[4:0];
                        end
                        if (write_strobe[1]) begin
                            mu_l <= write_data[12:8];
                        end
                    end
                    SAMPLE_THRESHOLD: begin
                        if (write_strobe[0]) begin
                            sample_threshold[write_index[1:0]] <= write_data[7:0];
                        end
                    end
                    DECISION_THRESHOLD: begin
                        if (write_strobe[0]) begin
                            decision_threshold[write_index[1:0]][7:0] <= write_data[7:0];
                        end
                        if (write_strobe[1]) begin
                            decision_threshold[write_index[1:0]][9:8] <= write_data[9:8];
                        end
                    end
                    LEVEL: begin
                        if (write_strobe[0]) begin
                            level[write_index[1:0]][7:0] <= write_data[7:0];
                        end
                        if (write_strobe[1]) begin
                            level[write_index[1:0]][9:8] <= write_data[9:8];
                        end
                    end
                    CONTROL: begin
                        if (capture_request & ~capture_busy) begin
                            capture_toggle <= ~capture_toggle;
                        end
                        if (sweep_request & ~sweep_active) begin
                            sweep_toggle <= ~sweep_toggle;
                        end
                    end
                    TABLE, WEIGHT: begin
                        coefficient_toggle <= ~coefficient_toggle;
                    end
                    default: begin
                    end
                endcase
            end
            if (read_decide & read_window) begin
                window_read_toggle <= ~window_read_toggle;
            end
        end
    end

    // COEFFICIENT WRITE DATA
    always_ff @(posedge cfg_clk) begin
        if (write_accept & (write_kind == TABLE | write_kind == WEIGHT)) begin
            coef_data <= coefficient_merged;
            coef_index <= write_index;
            coefficient_is_table <= write_kind == TABLE;
        end
    end

    // SETTINGS TO THE CORE
    assign sample_thresholds = sample_threshold;
    assign decision_thresholds = decision_threshold;
    assign levels = level;

    // COMMANDS TO THE CORE
    // Each toggle becomes a pulse in the first core cycle after the configuration edge that flipped it.
    // The pulse is masked for one configuration cycle after a configuration reset, which clears the toggles.
    always_ff @(posedge cfg_clk) begin
        cfg_reset_delayed <= cfg_reset;
    end

    always_ff @(posedge clk) begin
        capture_seen <= capture_toggle;
        sweep_seen <= sweep_toggle;
        coefficient_seen <= coefficient_toggle;
        window_read_seen <= window_read_toggle;
    end

    assign capture_command = (capture_toggle ^ capture_seen) & ~cfg_reset_delayed;
    assign sweep_command = (sweep_toggle ^ sweep_seen) & ~cfg_reset_delayed;
    assign coefficient_command = (coefficient_toggle ^ coefficient_seen) & ~cfg_reset_delayed;
    assign window_read = (window_read_toggle ^ window_read_seen) & ~cfg_reset_delayed;

    assign weight_write = coefficient_command & ~coefficient_is_table;
    assign table_write = coefficient_command & coefficient_is_table;

    // SWEEP PENDING
    // A sweep that meets a capture waits for it and starts in the cycle after the capture ends.
    // A configuration reset drops a pending sweep, a core cycle before the settings take their defaults.
    assign capture_start = capture_command;
    assign sweep_start = (sweep_command | sweep_pending) & ~capture_busy & ~capture_command & ~cfg_reset;

    always_ff @(posedge clk) begin
        if (rst | cfg_reset) begin
            sweep_pending <= 1'b0;
        end else if (sweep_start) begin
            sweep_pending <= 1'b0;
        end else if (sweep_command) begin
            sweep_pending <= 1'b1;
        end
    end

    // SNAPSHOT WINDOW
    // A window write reaches the macros at the configuration edge that decides it.
    assign window_row = row_select;
    assign window_write_load = write_decide & (write_kind == WINDOW);
    assign window_write = window_write_load & ~write_error & cfg_clock_enable;
    assign window_write_word = write_index;
    assign window_write_data = write_data;
    assign window_write_strobe = write_strobe;
    assign window_read_word = read_index;

    // READ DECISION AND DATA
    assign read_error = ((read_kind == UNMAPPED) & ~read_monitor) | ((read_kind == WINDOW) & capture_busy);
    assign read_window = (read_kind == WINDOW) & ~capture_busy;

    always_comb begin
        case (read_kind)
            INFO:               read_data = {24'h4E4C45, 8'(NUM_TAPS)};
            STATUS:             read_data = {27'd0, sweep_done, capture_done, sweep_busy, sweep_pending, capture_busy};
            PARITY:             read_data = {estimate_errors, sample_errors};
            ROW_SELECT:         read_data = {25'd0, row_select};
            STEP:               read_data = {19'd0, mu_l, 3'd0, mu_w};
            SAMPLE_THRESHOLD:   read_data = {24'd0, sample_threshold[read_index[1:0]]};
            DECISION_THRESHOLD: read_data = {22'd0, decision_threshold[read_index[1:0]]};
            LEVEL:              read_data = {22'd0, level[read_index[1:0]]};
            TABLE:              read_data = {14'd0, tables[18*read_index[1:0] +: 18]};
            TABLE_CONSTANT:     read_data = 32'h0001_0000;
            WEIGHT:             read_data = {12'd0, weights[20*read_index +: 20]};
            WINDOW:             read_data = window_read_data;
            REVISION:           read_data = {16'd0, revision};
            default:            read_data = 32'd0;
        endcase
    end

    // ERROR MONITOR WORDS
    // SWEEP_ERROR and SWEEP_UPDATES are core registers, read across to the configuration clock within
    // one core period as every other register is.
    assign monitor_data = ({32{read_address == 12'h018}} & sweep_error)
                        | ({32{read_address == 12'h01C}} & {20'd0, sweep_updates});

endmodule
