// Two-stage synchronizer for an asynchronous active-low reset pin.
module nle_reset_sync (
    input  logic clk,
    input  logic reset_pin_n,
    output logic reset_n
);

    logic first_stage_n;

    // SYNCHRONIZER STAGES
    always_ff @(posedge clk) begin
        first_stage_n <= reset_pin_n;
        reset_n <= first_stage_n;
    end

endmodule
