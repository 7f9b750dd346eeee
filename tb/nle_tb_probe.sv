`timescale 1ns / 1ps

// MACRO CLOCK PROBE
// Bound into the macro model, so that the bench sees the macro clock pins in the RTL and in every
// netlist. It looks inside the design, which the sign-off's bench must not do, so this file stays out
// of the bench's file list and only the macro clock runs compile it.
module nle_tb_macro_probe (
    input wire rclk,
    input wire wclk
);

  import nle_tb_pkg::*;

  int number = -1;

  initial begin
    number = macro_number($sformatf("%m"));
    if (number < 0) macro_probes_lost++;
    else macro_probes_found[number] = 1'b1;
  end

  always @(posedge wclk) if (number >= 0) macro_write_pulses[number]++;
  always @(posedge rclk) if (number >= 0) macro_read_pulses[number]++;

endmodule

bind fakeregfile_128x64 nle_tb_macro_probe macro_probe (
    .rclk(rclk),
    .wclk(wclk)
);
