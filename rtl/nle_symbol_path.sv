// One symbol path: nonlinear terms, saturation and output slicer.
module nle_symbol_path #(
    parameter int NUM_TAPS = 9
) (
    input  logic                      clk,
    input  logic                      rst,
    input  logic                      valid,
    input  logic [2*NUM_TAPS-1:0]     tap_regions,
    input  logic [9:0]                estimate,
    input  logic [NUM_TAPS*48-1:0]    products,
    input  logic [29:0]               decision_thresholds,
    output logic                      out_valid,
    output logic [9:0]                soft_value,
    output logic [1:0]                decision
);

    // SIZES
    function automatic int terms_after(input int count, input int levels_done);
        int remaining;
        remaining = count;
        for (int level = 0; level < levels_done; level++) begin
            remaining = remaining - remaining / 3;
        end
        return remaining;
    endfunction

    function automatic int levels_to_two(input int count);
        int level;
        level = 0;
        while (terms_after(count, level) > 2) begin
            level = level + 1;
        end
        return level;
    endfunction

    localparam int TERMS = NUM_TAPS + 1;                    // estimate and one product per tap
    localparam int GROUPS = TERMS / 3;
    localparam int PARTIALS = TERMS - GROUPS;
    localparam int SUM_LEVELS = levels_to_two(PARTIALS);

    // RANK 3: LOOKUP AND FIRST COMPRESSOR LEVEL
    // Each 3:2 compressor keeps its sum and majority at 12 bits; their higher bits only repeat bit 11.
    logic [TERMS-1:0][11:0]    lookups;
    logic [PARTIALS-1:0][11:0] partials_next;
    logic [PARTIALS-1:0][11:0] partials;
    logic                      partials_valid;

    assign lookups[0] = {{2{estimate[9]}}, estimate};

    for (genvar k = 0; k < NUM_TAPS; k++) begin : tap_lookup
        assign lookups[k+1] = products[(4*k + 32'(tap_regions[2*k +: 2]))*12 +: 12];
    end

    for (genvar g = 0; g < GROUPS; g++) begin : first_level
        logic [11:0] first;
        logic [11:0] second;
        logic [11:0] third;
        assign first = lookups[3*g];
        assign second = lookups[3*g+1];
        assign third = lookups[3*g+2];
        assign partials_next[2*g] = first ^ second ^ third;
        assign partials_next[2*g+1] = (first & second) | (first & third) | (second & third);
    end

    for (genvar r = 0; r < TERMS - 3 * GROUPS; r++) begin : first_level_rest
        assign partials_next[2*GROUPS+r] = lookups[3*GROUPS+r];
    end

    always_ff @(posedge clk) begin
        partials <= partials_next;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            partials_valid <= 1'b0;
        end else begin
            partials_valid <= valid;
        end
    end

    // RANK 4: SUM AND SATURATION
    logic [15:0]       sum;
    logic signed [9:0] sum_soft_next;
    logic signed [9:0] sum_soft;
    logic              sum_valid;

    for (genvar level = 0; level <= SUM_LEVELS; level++) begin : sum_level
        localparam int COUNT = terms_after(PARTIALS, level);
        logic [COUNT-1:0][15:0] terms;
        if (level == 0) begin : widen
            for (genvar g = 0; g < GROUPS; g++) begin : group
                assign terms[2*g] = {{4{partials[2*g][11]}}, partials[2*g]};
                assign terms[2*g+1] = {{3{partials[2*g+1][11]}}, partials[2*g+1], 1'b0};
            end
            for (genvar r = 2 * GROUPS; r < PARTIALS; r++) begin : rest
                assign terms[r] = {{4{partials[r][11]}}, partials[r]};
            end
        end else begin : compress
            localparam int INPUTS = terms_after(PARTIALS, level - 1);
            for (genvar g = 0; g < INPUTS / 3; g++) begin : adder
                logic [15:0] first;
                logic [15:0] second;
                logic [15:0] third;
                assign first = sum_level[level-1].terms[3*g];
                assign second = sum_level[level-1].terms[3*g+1];
                assign third = sum_level[level-1].terms[3*g+2];
                assign terms[2*g] = first ^ second ^ third;
                assign terms[2*g+1] = ((first & second) | (first & third) | (second & third)) << 1;
            end
            for (genvar r = 0; r < INPUTS % 3; r++) begin : rest
                assign terms[2*(INPUTS/3)+r] = sum_level[level-1].terms[3*(INPUTS/3)+r];
            end
        end
    end

    // The sum of up to eleven products and the estimate fits in 16 bits, so the dropped carries of
    // the compressors never matter and only the end saturates.
    assign sum = sum_level[SUM_LEVELS].terms[0] + sum_level[SUM_LEVELS].terms[1];

    always_comb begin
        if (sum[15] && (sum[14:9] != 6'b111111)) begin
            sum_soft_next = 10'sh200;
        end else if (!sum[15] && (sum[14:9] != 6'b000000)) begin
            sum_soft_next = 10'sh1FF;
        end else begin
            sum_soft_next = sum[9:0];
        end
    end

    always_ff @(posedge clk) begin
        sum_soft <= sum_soft_next;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= partials_valid;
        end
    end

    // RANK 5: TRANSIT
    logic signed [9:0] transit_soft;
    logic              transit_valid;

    always_ff @(posedge clk) begin
        transit_soft <= sum_soft;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            transit_valid <= 1'b0;
        end else begin
            transit_valid <= sum_valid;
        end
    end

    // RANK 6: DECISION AND OUTPUT REGISTERS
    // The outputs reset with the valid, because a reset edge must not leave data beside a low valid.
    logic signed [9:0] decision_threshold0;
    logic signed [9:0] decision_threshold1;
    logic signed [9:0] decision_threshold2;
    logic [2:0]        soft_at_or_above;
    logic [1:0]        decision_next;

    assign decision_threshold0 = decision_thresholds[9:0];
    assign decision_threshold1 = decision_thresholds[19:10];
    assign decision_threshold2 = decision_thresholds[29:20];
    assign soft_at_or_above[0] = decision_threshold0 <= transit_soft;
    assign soft_at_or_above[1] = decision_threshold1 <= transit_soft;
    assign soft_at_or_above[2] = decision_threshold2 <= transit_soft;
    assign decision_next = 2'(soft_at_or_above[0]) + 2'(soft_at_or_above[1]) + 2'(soft_at_or_above[2]);

    always_ff @(posedge clk) begin
        if (rst || !transit_valid) begin
            out_valid <= 1'b0;
            soft_value <= '0;
            decision <= '0;
        end else begin
            out_valid <= 1'b1;
            soft_value <= transit_soft;
            decision <= decision_next;
        end
    end

endmodule
