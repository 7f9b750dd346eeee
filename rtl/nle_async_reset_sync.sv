// Two-stage synchronizer for an asynchronous active-low reset pin, asserted with the pin and released on the clock.
module nle_async_reset_sync (
    input  logic clk,
    input  logic reset_pin_n,
    output logic reset_n
);

    logic first_stage_n;

    // SYNCHRONIZER STAGES
    always_ff @(posedge clk or negedge reset_pin_n) begin
        if (!reset_pin_n) begin
            first_stage_n <= 1'b0;
            reset_n <= 1'b0;
        end else begin
            first_stage_n <= 1'b1;
            reset_n <= first_stage_n;
        end
    end

endmodule
