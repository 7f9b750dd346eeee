`timescale 1ns / 1ps

// POWER PROBE
// Bound into the top level. It looks inside the design, which the sign-off's bench must not do, so only
// the power measurement's RTL run compiles it. Each line holds the values of one core cycle, sampled at
// its falling edge, ahead of the rising edge that ends it.
module nle_power_probe #(
    parameter int NUM_TAPS = 9
) (
    input logic                       clk,
    input logic                       rst,
    input logic                       cfg_reset,
    input logic                       cfg_clock_enable,

    // ENGINE AND SNAPSHOT STATE
    input logic                       sweep_busy,
    input logic                       capture_busy,
    input logic                       sweep_start,
    input logic                       stage1_valid,
    input logic                       stage1_sample_error,
    input logic                       stage1_estimate_error,
    input logic [15:0]                sample_errors,
    input logic [15:0]                estimate_errors,
    input logic                       row_arriving,
    input logic                       monitor_square_valid,
    input logic                       capture_start,
    input logic                       capture_accept,
    input logic                       window_write_load,
    input logic                       window_arriving,
    input logic                       region_valid,

    // COEFFICIENTS
    input logic                       update_enable,
    input logic                       weight_write,
    input logic                       table_write,
    input logic [3:0]                 coef_index,
    input logic [NUM_TAPS-1:0][11:0]  weights_in_use,
    input logic [2:0][9:0]            entries_in_use,

    // CONFIGURATION SIDE
    input logic                       write_accept,
    input logic [3:0]                 write_kind,
    input logic                       read_decide,
    input logic                       read_window,
    input logic                       address_handshake,
    input logic                       data_handshake,
    input logic                       read_handshake,
    input logic                       read_issued,
    input logic                       read_data_load
);

    int cycle = 0;

    initial begin
        $display("power_probe: fields cycle rst cfg_reset cfg_edge sweep_busy capture_busy sweep_start stage1_valid",
                 " sample_error estimate_error sample_errors_full estimate_errors_full row_arriving",
                 " monitor_square_valid capture_start capture_accept window_write_load window_arriving region_valid",
                 " update_enable weight_write table_write coef_index write_accept write_kind read_decide read_window",
                 " address_handshake data_handshake read_handshake read_issued read_data_load",
                 " weights_in_use entries_in_use");
    end

    always @(negedge clk) begin
        $display("power_probe: %0d %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %0d %b %0d %b %b %b %b %b %b %b %h %h",
                 cycle, rst, cfg_reset, cfg_clock_enable, sweep_busy, capture_busy, sweep_start, stage1_valid,
                 stage1_sample_error, stage1_estimate_error, sample_errors == 16'hFFFF, estimate_errors == 16'hFFFF,
                 row_arriving, monitor_square_valid, capture_start, capture_accept, window_write_load,
                 window_arriving, region_valid, update_enable, weight_write, table_write, coef_index,
                 write_accept, write_kind, read_decide, read_window, address_handshake, data_handshake,
                 read_handshake, read_issued, read_data_load, weights_in_use, entries_in_use);
        cycle++;
    end

endmodule

bind nle nle_power_probe #(
    .NUM_TAPS(NUM_TAPS)
) power_probe (
    .clk                  (clk),
    .rst                  (rst),
    .cfg_reset            (cfg_reset),
    .cfg_clock_enable     (cfg_clock_enable),
    .sweep_busy           (sweep_busy),
    .capture_busy         (capture_busy),
    .sweep_start          (sweep_start),
    .stage1_valid         (u_lms_engine.stage1_valid),
    .stage1_sample_error  (u_lms_engine.stage1_sample_error),
    .stage1_estimate_error(u_lms_engine.stage1_estimate_error),
    .sample_errors        (sample_errors),
    .estimate_errors      (estimate_errors),
    .row_arriving         (u_lms_engine.row_arriving),
    .monitor_square_valid (u_lms_engine.monitor_square_valid),
    .capture_start        (capture_start),
    .capture_accept       (u_snapshot.capture_accept),
    .window_write_load    (window_write_load),
    .window_arriving      (u_snapshot.window_arriving),
    .region_valid         (region_valid),
    .update_enable        (update_enable),
    .weight_write         (weight_write),
    .table_write          (table_write),
    .coef_index           (coef_index),
    .weights_in_use       (u_coef_bank.weights_in_use),
    .entries_in_use       (u_coef_bank.entries_in_use),
    .write_accept         (u_regs.write_accept),
    .write_kind           (u_regs.write_kind),
    .read_decide          (read_decide),
    .read_window          (read_window),
    .address_handshake    (u_axi_slave.address_handshake),
    .data_handshake       (u_axi_slave.data_handshake),
    .read_handshake       (u_axi_slave.read_handshake),
    .read_issued          (u_axi_slave.read_issued),
    .read_data_load       (u_axi_slave.read_data_load)
);
