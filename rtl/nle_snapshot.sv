// Snapshot buffer of 128 input rows in eight register file macros, with capture and shared read port.
module nle_snapshot (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // CAPTURE
    input  logic         in_valid,
    input  logic [199:0] in_sample,
    input  logic [249:0] in_estimate,
    input  logic         capture_start,
    output logic         capture_busy,
    output logic         capture_done,

    // ENGINE READ PORT
    input  logic         row_read,
    input  logic [6:0]   row_address,
    output logic [511:0] row_data,

    // WINDOW ACCESS
    input  logic [6:0]   window_row,
    input  logic         window_write_load,    // row register takes the window word at the next edge
    input  logic         window_write,         // macros write the window word at the next edge
    input  logic [3:0]   window_write_word,
    input  logic [31:0]  window_write_data,
    input  logic [3:0]   window_write_strobe,
    input  logic         window_read,          // one-cycle request
    input  logic [3:0]   window_read_word,
    output logic [31:0]  window_read_data
);

    logic         capture_full;
    logic [6:0]   capture_row;
    logic         capture_accept;
    logic         previous_valid;
    logic [511:0] capture_word;
    logic         row_write_enable;
    logic [6:0]   row_write_address;
    logic [511:0] row_write_data;
    logic [63:0]  window_byte_enable;
    logic [7:0]   macro_write_enable;
    logic [511:0] macro_write_mask;
    logic         window_pending;
    logic         window_waiting;
    logic         window_go;
    logic         window_arriving;
    logic         macro_read_enable;
    logic [6:0]   macro_read_address;

    // CAPTURE CONTROL
    assign capture_accept = capture_busy & ~capture_full & in_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            capture_busy <= 1'b0;
            capture_done <= 1'b0;
            row_write_enable <= 1'b0;
        end else begin
            if (capture_start) begin
                capture_busy <= 1'b1;
                capture_done <= 1'b0;
            end else if (row_write_enable & capture_full) begin
                capture_busy <= 1'b0;
                capture_done <= 1'b1;
            end
            row_write_enable <= capture_accept;
        end
    end

    // ROW COUNT
    always_ff @(posedge clk) begin
        if (capture_start) begin
            capture_row <= 7'd0;
            capture_full <= 1'b0;
        end else if (capture_accept) begin
            capture_row <= capture_row + 7'd1;
            capture_full <= capture_row == 7'd127;
        end
    end

    // GAP MARK
    always_ff @(posedge clk) begin
        previous_valid <= in_valid;
    end

    // ROW FORMAT WITH PARITY
    always_comb begin
        capture_word = '0;
        for (int j = 0; j < 25; j++) begin
            capture_word[20*j +: 8] = in_sample[8*j +: 8];
            capture_word[20*j+8 +: 10] = in_estimate[10*j +: 10];
            capture_word[20*j+18] = ^in_sample[8*j +: 8];
            capture_word[20*j+19] = ^in_estimate[10*j +: 10];
        end
        capture_word[500] = ~previous_valid;
    end

    // ROW WRITE REGISTER
    // A window write places its word in every word position and selects one by the mask. The register
    // loads only for an accepted capture row or a window word, so its address and each macro's slice sit
    // behind clock gates of their own that open on those loads. Like every gate of the core domain, they
    // open in the core reset too; the register has no reset and takes the window word then.
    logic row_load;
    logic row_gate_enable;
    logic row_address_clock;

    assign row_load = capture_accept | window_write_load;
    assign row_gate_enable = row_load | rst;

    nle_clock_gate u_row_address_gate (
        .clk        (clk),
        .enable     (row_gate_enable),
        .test_enable(scan_en),
        .gated_clk  (row_address_clock)
    );

    always_ff @(posedge row_address_clock) begin
        row_write_address <= capture_accept ? capture_row : window_row;
    end

    for (genvar q = 0; q < 8; q++) begin : g_row_slice
        logic slice_clock;

        nle_clock_gate u_row_gate (
            .clk        (clk),
            .enable     (row_gate_enable),
            .test_enable(scan_en),
            .gated_clk  (slice_clock)
        );

        always_ff @(posedge slice_clock) begin
            row_write_data[64*q +: 64] <= capture_accept ? capture_word[64*q +: 64] : {2{window_write_data}};
        end
    end

    // WRITE ENABLES AND MASKS
    always_comb begin
        for (int b = 0; b < 64; b++) begin
            window_byte_enable[b] = window_write_strobe[b % 4] & (window_write_word == 4'(b / 4));
        end
        for (int q = 0; q < 8; q++) begin
            macro_write_enable[q] = row_write_enable | (window_write & (window_write_word[3:1] == 3'(q)));
        end
        for (int i = 0; i < 512; i++) begin
            macro_write_mask[i] = row_write_enable | window_byte_enable[i / 8];
        end
    end

    // READ ARBITRATION
    // The engine reads one row in 25 cycles and goes first, so a window read waits at most one cycle.
    assign window_pending = window_read | window_waiting;
    assign window_go = window_pending & ~row_read;
    assign macro_read_enable = row_read | window_go;
    assign macro_read_address = row_read ? row_address : window_row;

    always_ff @(posedge clk) begin
        window_waiting <= window_pending & row_read;
        window_arriving <= window_go;
    end

    // WINDOW READ REGISTER
    always_ff @(posedge clk) begin
        if (window_arriving) begin
            window_read_data <= row_data[32*window_read_word +: 32];
        end
    end

    // MACROS
    for (genvar q = 0; q < 8; q++) begin : g_macro
        nle_sram_128x64 u_sram (
            .clk          (clk),
            .scan_en      (scan_en),
            .read_enable  (macro_read_enable),
            .read_address (macro_read_address),
            .read_data    (row_data[64*q +: 64]),
            .write_enable (macro_write_enable[q]),
            .write_address(row_write_address),
            .write_data   (row_write_data[64*q +: 64]),
            .write_mask   (macro_write_mask[64*q +: 64])
        );
    end

endmodule
