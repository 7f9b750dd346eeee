// LMS engine that sweeps the snapshot and forms the coefficient gradients.
module nle_lms_engine #(
    parameter int NUM_TAPS = 9
) (
    input  logic                      clk,
    input  logic                      rst,
    input  logic                      sweep_start,
    input  logic                      sweep_stop,         // configuration reset, drops the updates in flight
    input  logic [23:0]               sample_thresholds,
    input  logic [29:0]               decision_thresholds,
    input  logic [39:0]               levels,
    output logic                      row_read,
    output logic [6:0]                row_address,
    input  logic [511:0]              row_data,
    input  logic [NUM_TAPS*48-1:0]    products,
    input  logic [NUM_TAPS*20-1:0]    weights,
    input  logic [3*18-1:0]           tables,
    output logic                      update_enable,
    output logic [NUM_TAPS*21-1:0]    weight_gradients,
    output logic [3*27-1:0]           table_gradients,
    output logic                      sweep_busy,
    output logic                      sweep_done,
    output logic [15:0]               sample_errors,
    output logic [15:0]               estimate_errors,
    output logic [31:0]               sweep_error,        // sum of e(m)^2 over the symbols that update
    output logic [11:0]               sweep_updates       // number of those symbols
);

    // SIZES
    function automatic int ceiling_log2(input int value);
        int bits;
        bits = 0;
        while ((1 << bits) < value) begin
            bits = bits + 1;
        end
        return bits;
    endfunction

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

    localparam int HISTORY = NUM_TAPS + 3;                  // d(m-k) is read again in e3, e4 and e5
    localparam int TERMS = NUM_TAPS + 1;                    // estimate and one product per tap
    localparam int GROUPS = TERMS / 3;
    localparam int PARTIALS = TERMS - GROUPS;
    localparam int SUM_LEVELS = levels_to_two(PARTIALS);
    localparam int WEIGHT_SUM_BITS = 12 + ceiling_log2(NUM_TAPS);
    localparam int WEIGHT_SUM_LEVELS = levels_to_two(NUM_TAPS);
    localparam int TABLE_GRADIENT_BITS = WEIGHT_SUM_BITS + 10;
    localparam logic [3:0] FILL = 4'(NUM_TAPS - 1);
    localparam logic [3:0] PARITY_FILL = 4'(NUM_TAPS);

    // SWEEP CONTROL
    // The sweep runs from edge S to edge S+3208. Row r is read in cycle S+25r, so phase counts the
    // cycles of each 25-cycle row period and period counts the periods, 128 of them and a short tail.
    logic [4:0] phase;
    logic [7:0] period;
    logic       last_cycle;
    logic       row_arriving;                               // the macros' read data is valid

    always_ff @(posedge clk) begin
        if (sweep_start) begin
            phase <= '0;
            period <= '0;
        end else if (phase == 5'd24) begin
            phase <= '0;
            period <= period + 8'd1;
        end else begin
            phase <= phase + 5'd1;
        end
    end

    assign last_cycle = (period == 8'd128) && (phase == 5'd7);

    always_ff @(posedge clk) begin
        if (rst) begin
            sweep_busy <= 1'b0;
            sweep_done <= 1'b0;
            row_read <= 1'b0;
        end else if (sweep_stop) begin
            sweep_busy <= 1'b0;
            row_read <= 1'b0;
        end else if (sweep_start) begin
            sweep_busy <= 1'b1;
            sweep_done <= 1'b0;
            row_read <= 1'b1;
        end else begin
            if (sweep_busy && last_cycle) begin
                sweep_busy <= 1'b0;
                sweep_done <= 1'b1;
            end
            row_read <= sweep_busy && (phase == 5'd24) && (period < 8'd127);
        end
    end

    assign row_address = period[6:0];

    always_ff @(posedge clk) begin
        row_arriving <= row_read;
    end

    // ROW REGISTER
    // The row register shifts down by one symbol a cycle, so the symbol in e0 is always slot 0. Slot 24
    // takes the read data in every cycle; what it takes between loads never reaches slot 0 before the
    // next load replaces it.
    logic [24:0][19:0] row_symbols;
    logic              row_gap;

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < 24; slot++) begin
            row_symbols[slot] <= row_arriving ? row_data[20*slot +: 20] : row_symbols[slot+1];
        end
        row_symbols[24] <= row_data[480 +: 20];
    end

    always_ff @(posedge clk) begin
        if (row_arriving) begin
            row_gap <= row_data[500];
        end
    end

    // E0: SYMBOL AND PARITY
    logic              symbol_valid;
    logic              first_of_row;
    logic              stage1_valid;
    logic signed [7:0] stage1_sample;
    logic [9:0]        stage1_estimate;
    logic              stage1_sample_error;
    logic              stage1_estimate_error;
    logic              stage1_gap_start;

    assign symbol_valid = sweep_busy && ((period != 8'd0) || (phase >= 5'd2)) && ((period != 8'd128) || (phase < 5'd2));
    assign first_of_row = (phase == 5'd2);

    always_ff @(posedge clk) begin
        if (rst || sweep_stop) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= symbol_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage1_sample <= row_symbols[0][7:0];
        stage1_estimate <= row_symbols[0][17:8];
        stage1_sample_error <= ^{row_symbols[0][18], row_symbols[0][7:0]};
        stage1_estimate_error <= ^{row_symbols[0][19], row_symbols[0][17:8]};
        stage1_gap_start <= first_of_row && row_gap;
    end

    // E1: REGION, HISTORY AND UPDATE RULES
    logic signed [7:0]       sample_threshold0;
    logic signed [7:0]       sample_threshold1;
    logic signed [7:0]       sample_threshold2;
    logic [2:0]              sample_at_or_above;
    logic [1:0]              region;
    logic [HISTORY-1:0][1:0] history;                       // entry h is d(m-h) of the symbol in e2
    logic [3:0]              fill_remaining;                // later symbols that only fill the history
    logic [3:0]              fill_here;
    logic [3:0]              fill_total;
    logic                    stage2_update;
    logic [9:0]              stage2_estimate;

    assign sample_threshold0 = sample_thresholds[7:0];
    assign sample_threshold1 = sample_thresholds[15:8];
    assign sample_threshold2 = sample_thresholds[23:16];
    assign sample_at_or_above[0] = sample_threshold0 <= stage1_sample;
    assign sample_at_or_above[1] = sample_threshold1 <= stage1_sample;
    assign sample_at_or_above[2] = sample_threshold2 <= stage1_sample;
    assign region = 2'(sample_at_or_above[0]) + 2'(sample_at_or_above[1]) + 2'(sample_at_or_above[2]);

    // The history shifts in every cycle. Symbols arrive in every cycle of the sweep, and the first
    // symbols, whose taps reach before the sweep, never update.
    always_ff @(posedge clk) begin
        history <= {history[HISTORY-2:0], region};
        stage2_estimate <= stage1_estimate;
    end

    // fill_total counts the symbols, from the current one on, that may not update: K-1 at the sweep
    // start and at a marked row, and K from a sample parity error, whose region feeds K lookups.
    assign fill_here = stage1_gap_start ? FILL : fill_remaining;
    assign fill_total = stage1_sample_error ? PARITY_FILL : fill_here;

    always_ff @(posedge clk) begin
        if (sweep_start) begin
            fill_remaining <= FILL;
        end else if (stage1_valid) begin
            fill_remaining <= (fill_total == 4'd0) ? 4'd0 : fill_total - 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || sweep_stop) begin
            stage2_update <= 1'b0;
        end else begin
            stage2_update <= stage1_valid && (fill_total == 4'd0) && !stage1_estimate_error;
        end
    end

    // parity counts
    always_ff @(posedge clk) begin
        if (rst || sweep_start) begin
            sample_errors <= '0;
            estimate_errors <= '0;
        end else if (stage1_valid) begin
            if (stage1_sample_error && (sample_errors != 16'hFFFF)) begin
                sample_errors <= sample_errors + 16'd1;
            end
            if (stage1_estimate_error && (estimate_errors != 16'hFFFF)) begin
                estimate_errors <= estimate_errors + 16'd1;
            end
        end
    end

    // E2: LOOKUP AND FIRST COMPRESSOR LEVEL
    // Each 3:2 compressor keeps its sum and majority at 12 bits; their higher bits only repeat bit 11.
    logic [TERMS-1:0][11:0]    lookups;
    logic [PARTIALS-1:0][11:0] partials_next;
    logic [PARTIALS-1:0][11:0] stage3_partials;
    logic                      stage3_update;

    assign lookups[0] = {{2{stage2_estimate[9]}}, stage2_estimate};

    for (genvar k = 0; k < NUM_TAPS; k++) begin : tap_lookup
        assign lookups[k+1] = products[(4*k + 32'(history[k]))*12 +: 12];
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
        stage3_partials <= partials_next;
    end

    always_ff @(posedge clk) begin
        if (rst || sweep_stop) begin
            stage3_update <= 1'b0;
        end else begin
            stage3_update <= stage2_update;
        end
    end

    // E3: SUM AND SATURATION
    logic [15:0]       soft_sum;
    logic signed [9:0] soft_next;
    logic signed [9:0] stage4_soft;
    logic              stage4_update;

    for (genvar level = 0; level <= SUM_LEVELS; level++) begin : sum_level
        localparam int COUNT = terms_after(PARTIALS, level);
        logic [COUNT-1:0][15:0] terms;
        if (level == 0) begin : widen
            for (genvar g = 0; g < GROUPS; g++) begin : group
                assign terms[2*g] = {{4{stage3_partials[2*g][11]}}, stage3_partials[2*g]};
                assign terms[2*g+1] = {{3{stage3_partials[2*g+1][11]}}, stage3_partials[2*g+1], 1'b0};
            end
            for (genvar r = 2 * GROUPS; r < PARTIALS; r++) begin : rest
                assign terms[r] = {{4{stage3_partials[r][11]}}, stage3_partials[r]};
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

    assign soft_sum = sum_level[SUM_LEVELS].terms[0] + sum_level[SUM_LEVELS].terms[1];

    always_comb begin
        if (soft_sum[15] && (soft_sum[14:9] != 6'b111111)) begin
            soft_next = 10'sh200;
        end else if (!soft_sum[15] && (soft_sum[14:9] != 6'b000000)) begin
            soft_next = 10'sh1FF;
        end else begin
            soft_next = soft_sum[9:0];
        end
    end

    always_ff @(posedge clk) begin
        stage4_soft <= soft_next;
    end

    always_ff @(posedge clk) begin
        if (rst || sweep_stop) begin
            stage4_update <= 1'b0;
        end else begin
            stage4_update <= stage3_update;
        end
    end

    // E4: DECISION AND ERROR
    // The error against each of the four levels is formed beside the decision, which then selects one.
    logic signed [9:0]        decision_threshold0;
    logic signed [9:0]        decision_threshold1;
    logic signed [9:0]        decision_threshold2;
    logic [2:0]               soft_at_or_above;
    logic [1:0]               decision;
    logic [3:0][10:0]         errors_by_level;
    logic signed [10:0]       stage5_error;
    logic                     stage5_update;

    assign decision_threshold0 = decision_thresholds[9:0];
    assign decision_threshold1 = decision_thresholds[19:10];
    assign decision_threshold2 = decision_thresholds[29:20];
    assign soft_at_or_above[0] = decision_threshold0 <= stage4_soft;
    assign soft_at_or_above[1] = decision_threshold1 <= stage4_soft;
    assign soft_at_or_above[2] = decision_threshold2 <= stage4_soft;
    assign decision = 2'(soft_at_or_above[0]) + 2'(soft_at_or_above[1]) + 2'(soft_at_or_above[2]);

    for (genvar level = 0; level < 4; level++) begin : level_error
        logic signed [9:0] target;
        assign target = levels[10*level +: 10];
        assign errors_by_level[level] = stage4_soft - target;
    end

    always_ff @(posedge clk) begin
        stage5_error <= errors_by_level[decision];
    end

    always_ff @(posedge clk) begin
        if (rst || sweep_stop) begin
            stage5_update <= 1'b0;
        end else begin
            stage5_update <= stage4_update;
        end
    end

    // E4: WEIGHT SUMS
    // S[i] adds the weights in use of the taps whose region is i, with d(m-k) at history entry k+2.
    logic [2:0][WEIGHT_SUM_BITS-1:0] weight_sums_next;
    logic [2:0][WEIGHT_SUM_BITS-1:0] stage5_weight_sums;

    for (genvar i = 0; i < 3; i++) begin : weight_sum_tree
        for (genvar level = 0; level <= WEIGHT_SUM_LEVELS; level++) begin : sum_level
            localparam int COUNT = terms_after(NUM_TAPS, level);
            logic [COUNT-1:0][WEIGHT_SUM_BITS-1:0] terms;
            if (level == 0) begin : select
                for (genvar k = 0; k < NUM_TAPS; k++) begin : tap
                    logic [11:0] weight;
                    assign weight = 12'(weights[20*k +: 20] >> 8);
                    assign terms[k] = (history[k+2] == 2'(i)) ? {{(WEIGHT_SUM_BITS-12){weight[11]}}, weight} : '0;
                end
            end else begin : compress
                localparam int INPUTS = terms_after(NUM_TAPS, level - 1);
                for (genvar g = 0; g < INPUTS / 3; g++) begin : adder
                    logic [WEIGHT_SUM_BITS-1:0] first;
                    logic [WEIGHT_SUM_BITS-1:0] second;
                    logic [WEIGHT_SUM_BITS-1:0] third;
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
        assign weight_sums_next[i] = sum_level[WEIGHT_SUM_LEVELS].terms[0] + sum_level[WEIGHT_SUM_LEVELS].terms[1];
    end

    always_ff @(posedge clk) begin
        stage5_weight_sums <= weight_sums_next;
    end

    // E5: GRADIENTS
    // The error stays within +-1023, so e * L fits in 20 bits and e * S in WEIGHT_SUM_BITS + 10; the
    // registers keep only those bits and the outputs repeat the sign.
    logic [3:0][9:0]                              table_entries;
    logic [NUM_TAPS-1:0][19:0]                    weight_gradient_registers;
    logic [2:0][TABLE_GRADIENT_BITS-1:0]          table_gradient_registers;

    for (genvar i = 0; i < 3; i++) begin : table_entry
        assign table_entries[i] = 10'(tables[18*i +: 18] >> 8);
    end

    assign table_entries[3] = 10'd256;

    for (genvar k = 0; k < NUM_TAPS; k++) begin : weight_gradient
        logic signed [9:0]  entry;
        logic signed [19:0] product;
        assign entry = table_entries[history[k+3]];

        assign product = stage5_error * entry;
        always_ff @(posedge clk) begin
            weight_gradient_registers[k] <= product;
        end
        assign weight_gradients[21*k +: 21] = {weight_gradient_registers[k][19], weight_gradient_registers[k]};
    end

    for (genvar i = 0; i < 3; i++) begin : table_gradient
        logic signed [WEIGHT_SUM_BITS-1:0]     sum;
        logic signed [TABLE_GRADIENT_BITS-1:0] product;
        assign sum = stage5_weight_sums[i];
        assign product = stage5_error * sum;
        always_ff @(posedge clk) begin
            table_gradient_registers[i] <= product;
        end
        logic sign;
        assign sign = table_gradient_registers[i][TABLE_GRADIENT_BITS-1];
        assign table_gradients[27*i +: 27] = {{(27-TABLE_GRADIENT_BITS){sign}}, table_gradient_registers[i]};
    end

    always_ff @(posedge clk) begin
        if (rst || sweep_stop) begin
            update_enable <= 1'b0;
        end else begin
            update_enable <= stage5_update;
        end
    end

    // ERROR MONITOR
    // The monitor copies e(m) and the update enable into registers of its own beside e5 (edge T+5), so
    // that it adds no load to the gradient multipliers' inputs. The square is registered at T+6 and
    // summed at T+7, the edge at which the symbol's update reaches the coefficients; the valid bits
    // follow the update enable, so exactly the symbols that update are counted. e(m)^2 <= 2^20 and a
    // sweep updates at most 3,200 symbols, so neither figure can overflow.
    logic signed [10:0] monitor_error;
    logic               monitor_update;
    logic [20:0]        monitor_square;
    logic               monitor_square_valid;
    logic signed [21:0] monitor_product;

    always_ff @(posedge clk) begin
        monitor_error <= errors_by_level[decision];
    end

    assign monitor_product = monitor_error * monitor_error;

    always_ff @(posedge clk) begin
        monitor_square <= monitor_product[20:0];
    end

    always_ff @(posedge clk) begin
        if (rst || sweep_stop) begin
            monitor_update <= 1'b0;
            monitor_square_valid <= 1'b0;
        end else begin
            monitor_update <= stage4_update;
            monitor_square_valid <= monitor_update;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || sweep_start) begin
            sweep_error <= '0;
            sweep_updates <= '0;
        end else if (monitor_square_valid) begin
            sweep_error <= sweep_error + 32'(monitor_square);
            sweep_updates <= sweep_updates + 12'd1;
        end
    end

endmodule
