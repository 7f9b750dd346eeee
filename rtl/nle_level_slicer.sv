// Input registers, level slicer and region history of the datapath.
module nle_level_slicer #(
    parameter int NUM_TAPS = 9
) (
    input  logic                         clk,
    input  logic                         rst,
    input  logic                         ffe_valid,
    input  logic [199:0]                 ffe_sample,
    input  logic [249:0]                 ffe_estimate,
    input  logic [23:0]                  sample_thresholds,
    output logic                         in_valid,
    output logic [199:0]                 in_sample,
    output logic [249:0]                 in_estimate,
    output logic                         region_valid,
    output logic [49:0]                  regions,
    output logic [249:0]                 region_estimate,
    output logic [2*(NUM_TAPS-1)-1:0]    region_history
);

    // RANK 1: INPUT REGISTERS
    always_ff @(posedge clk) begin
        if (rst) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= ffe_valid;
        end
    end

    always_ff @(posedge clk) begin
        in_sample <= ffe_sample;
        in_estimate <= ffe_estimate;
    end

    // RANK 2: REGIONS
    logic signed [7:0] sample_threshold0;
    logic signed [7:0] sample_threshold1;
    logic signed [7:0] sample_threshold2;
    logic [49:0]       regions_next;

    assign sample_threshold0 = sample_thresholds[7:0];
    assign sample_threshold1 = sample_thresholds[15:8];
    assign sample_threshold2 = sample_thresholds[23:16];

    for (genvar j = 0; j < 25; j++) begin : symbol
        logic signed [7:0] sample;
        logic [2:0]        at_or_above;
        assign sample = in_sample[8*j +: 8];
        assign at_or_above[0] = sample_threshold0 <= sample;
        assign at_or_above[1] = sample_threshold1 <= sample;
        assign at_or_above[2] = sample_threshold2 <= sample;
        assign regions_next[2*j +: 2] = 2'(at_or_above[0]) + 2'(at_or_above[1]) + 2'(at_or_above[2]);
    end

    always_ff @(posedge clk) begin
        regions <= regions_next;
        region_estimate <= in_estimate;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            region_valid <= 1'b0;
        end else begin
            region_valid <= in_valid;
        end
    end

    // REGION HISTORY
    // Entry h holds symbol 24-h of the last earlier valid cycle. It moves only with valid cycles, so
    // gaps in the input are invisible to the taps, and a core reset clears it to region 0.
    always_ff @(posedge clk) begin
        if (rst) begin
            region_history <= '0;
        end else if (region_valid) begin
            for (int h = 0; h < NUM_TAPS - 1; h++) begin
                region_history[2*h +: 2] <= regions[2*(24-h) +: 2];
            end
        end
    end

endmodule
