// Coefficient bank with the accumulators, the refresh multipliers and the product copies.
module nle_coef_bank #(
    parameter int NUM_TAPS = 9
) (
    input  logic                      clk,
    input  logic                      rst,
    input  logic                      scan_en,
    input  logic                      update_enable,
    input  logic [NUM_TAPS*21-1:0]    weight_gradients,
    input  logic [3*27-1:0]           table_gradients,
    input  logic [4:0]                mu_w,
    input  logic [4:0]                mu_l,
    input  logic                      weight_write,
    input  logic                      table_write,
    input  logic [3:0]                coef_index,
    input  logic [19:0]               coef_data,
    output logic [NUM_TAPS*20-1:0]    weights,
    output logic [3*18-1:0]           tables,
    output logic [NUM_TAPS*48-1:0]    products_south,
    output logic [NUM_TAPS*48-1:0]    products_middle,
    output logic [NUM_TAPS*48-1:0]    products_north,
    output logic [NUM_TAPS*48-1:0]    products_engine
);

    // DEFAULTS
    localparam logic [2:0][17:0] TABLE_DEFAULT = {18'h05500, 18'h3AB00, 18'h30000};
    localparam logic [2:0][9:0]  ENTRY_DEFAULT = {10'h055, 10'h3AB, 10'h300};

    // STEP SIZES
    // The step sizes come from the configuration registers at the south edge. A local copy takes that
    // route out of the update cycle, and a step change may reach the updates a cycle later.
    logic [4:0] weight_step;
    logic [4:0] table_step;

    always_ff @(posedge clk) begin
        weight_step <= mu_w;
        table_step <= mu_l;
    end

    // WEIGHT ACCUMULATORS
    logic [NUM_TAPS-1:0][19:0] weight_accumulators;

    for (genvar k = 0; k < NUM_TAPS; k++) begin : weight_update
        logic signed [20:0] gradient;
        logic signed [20:0] step;
        logic [21:0]        difference;
        logic [19:0]        saturated;

        assign gradient = weight_gradients[21*k +: 21];
        assign step = gradient >>> weight_step;
        assign difference = {{2{weight_accumulators[k][19]}}, weight_accumulators[k]} - {step[20], step};

        always_comb begin
            if (difference[21] && (difference[20:19] != 2'b11)) begin
                saturated = 20'h80000;
            end else if (!difference[21] && (difference[20:19] != 2'b00)) begin
                saturated = 20'h7FFFF;
            end else begin
                saturated = difference[19:0];
            end
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                weight_accumulators[k] <= '0;
            end else if (weight_write && (coef_index == 4'(k))) begin
                weight_accumulators[k] <= coef_data;
            end else if (update_enable) begin
                weight_accumulators[k] <= saturated;
            end
        end
    end

    // TABLE ACCUMULATORS
    logic [2:0][17:0] table_accumulators;

    for (genvar i = 0; i < 3; i++) begin : table_update
        logic signed [26:0] gradient;
        logic signed [26:0] step;
        logic [27:0]        difference;
        logic [17:0]        saturated;

        assign gradient = table_gradients[27*i +: 27];
        assign step = gradient >>> table_step;
        assign difference = {{10{table_accumulators[i][17]}}, table_accumulators[i]} - {step[26], step};

        always_comb begin
            if (difference[27] && (difference[26:17] != 10'h3FF)) begin
                saturated = 18'h20000;
            end else if (!difference[27] && (difference[26:17] != 10'h000)) begin
                saturated = 18'h1FFFF;
            end else begin
                saturated = difference[17:0];
            end
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                table_accumulators[i] <= TABLE_DEFAULT[i];
            end else if (table_write && (coef_index == 4'(i))) begin
                table_accumulators[i] <= coef_data[17:0];
            end else if (update_enable) begin
                table_accumulators[i] <= saturated;
            end
        end
    end

    assign weights = weight_accumulators;
    assign tables = table_accumulators;

    // OPERAND REGISTERS
    // The multipliers take w and L from registers of their own, so that the accumulators' update loop
    // does not also drive the multipliers' wide input fanout. This is the first of the three cycles
    // from the accumulators to the products in use.
    //
    // CLOCK GATES
    // The operand, product and copy registers of a tap load only when their value can change, each
    // group on a clock gate of its own. Every gate opens in its domain's synchronous reset too, and takes
    // scan_en at its test enable. Each register still loads, in every cycle, the value that it would load
    // without its gate, so the latencies stay as they were:
    // - an operand register loads where its accumulator's upper bits differ from it;
    // - a tap's product register loads in the cycle after its weight operand or any table entry
    //   operand changed, as the registered flags weight_changed and entries_changed say;
    // - each of a tap's four copies loads in the cycle after that tap's product register loaded
    //   (product_loaded), one gate for each copy.
    logic [NUM_TAPS-1:0][11:0] weights_in_use;
    logic [2:0][9:0]           entries_in_use;
    logic [NUM_TAPS-1:0]       weight_changing;
    logic                      entries_changing;
    logic [NUM_TAPS-1:0]       weight_changed;
    logic                      entries_changed;
    logic [NUM_TAPS-1:0]       product_loaded;
    logic                      entry_clock;

    for (genvar k = 0; k < NUM_TAPS; k++) begin : weight_change
        assign weight_changing[k] = weight_accumulators[k][19:8] != weights_in_use[k];
    end

    assign entries_changing = (table_accumulators[0][17:8] != entries_in_use[0])
                           || (table_accumulators[1][17:8] != entries_in_use[1])
                           || (table_accumulators[2][17:8] != entries_in_use[2]);

    always_ff @(posedge clk) begin
        if (rst) begin
            weight_changed <= '0;
            entries_changed <= 1'b0;
            product_loaded <= '0;
        end else begin
            weight_changed <= weight_changing;
            entries_changed <= entries_changing;
            product_loaded <= weight_changed | {NUM_TAPS{entries_changed}};
        end
    end

    nle_clock_gate u_entry_clock_gate (
        .clk        (clk),
        .enable     (entries_changing || rst),
        .test_enable(scan_en),
        .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
        if (rst) begin
            entries_in_use <= ENTRY_DEFAULT;
        end else begin
            for (int i = 0; i < 3; i++) begin
                entries_in_use[i] <= table_accumulators[i][17:8];
            end
        end
    end

    // REFRESH MULTIPLIERS AND PRODUCT REGISTERS
    logic [NUM_TAPS-1:0][3:0][11:0] products_next;
    logic [NUM_TAPS-1:0][3:0][11:0] product_registers;

    for (genvar k = 0; k < NUM_TAPS; k++) begin : tap
        logic signed [11:0] weight;
        assign weight = weights_in_use[k];

        for (genvar i = 0; i < 3; i++) begin : entry
            logic signed [9:0]  level;
            logic signed [21:0] product;
            logic signed [13:0] scaled;
            assign level = entries_in_use[i];
            assign product = weight * level;
            assign scaled = 14'(product >>> 8);

            always_comb begin
                if (scaled[13] && (scaled[12:11] != 2'b11)) begin
                    products_next[k][i] = 12'h800;
                end else if (!scaled[13] && (scaled[12:11] != 2'b00)) begin
                    products_next[k][i] = 12'h7FF;
                end else begin
                    products_next[k][i] = scaled[11:0];
                end
            end
        end

        assign products_next[k][3] = weights_in_use[k];
    end

    // TAP CLOCKS
    // The broadcast copies: one for each third of the path stack and one for the engine, so that every
    // lookup reads a nearby register. The copies are equal by design.
    for (genvar k = 0; k < NUM_TAPS; k++) begin : tap_clock
        logic weight_clock;
        logic product_clock;
        logic south_clock;
        logic middle_clock;
        logic north_clock;
        logic engine_clock;

        nle_clock_gate u_weight_gate (
            .clk        (clk),
            .enable     (weight_changing[k] || rst),
            .test_enable(scan_en),
            .gated_clk  (weight_clock)
        );

        nle_clock_gate u_product_gate (
            .clk        (clk),
            .enable     (weight_changed[k] || entries_changed || rst),
            .test_enable(scan_en),
            .gated_clk  (product_clock)
        );

        nle_clock_gate u_south_gate (
            .clk        (clk),
            .enable     (product_loaded[k] || rst),
            .test_enable(scan_en),
            .gated_clk  (south_clock)
        );

        nle_clock_gate u_middle_gate (
            .clk        (clk),
            .enable     (product_loaded[k] || rst),
            .test_enable(scan_en),
            .gated_clk  (middle_clock)
        );

        nle_clock_gate u_north_gate (
            .clk        (clk),
            .enable     (product_loaded[k] || rst),
            .test_enable(scan_en),
            .gated_clk  (north_clock)
        );

        nle_clock_gate u_engine_gate (
            .clk        (clk),
            .enable     (product_loaded[k] || rst),
            .test_enable(scan_en),
            .gated_clk  (engine_clock)
        );

        always_ff @(posedge weight_clock) begin
            if (rst) begin
                weights_in_use[k] <= '0;
            end else begin
                weights_in_use[k] <= weight_accumulators[k][19:8];
            end
        end

        always_ff @(posedge product_clock) begin
            if (rst) begin
                product_registers[k] <= '0;
            end else begin
                product_registers[k] <= products_next[k];
            end
        end

        always_ff @(posedge south_clock) begin
            if (rst) begin
                products_south[48*k +: 48] <= '0;
            end else begin
                products_south[48*k +: 48] <= product_registers[k];
            end
        end

        always_ff @(posedge middle_clock) begin
            if (rst) begin
                products_middle[48*k +: 48] <= '0;
            end else begin
                products_middle[48*k +: 48] <= product_registers[k];
            end
        end

        always_ff @(posedge north_clock) begin
            if (rst) begin
                products_north[48*k +: 48] <= '0;
            end else begin
                products_north[48*k +: 48] <= product_registers[k];
            end
        end

        always_ff @(posedge engine_clock) begin
            if (rst) begin
                products_engine[48*k +: 48] <= '0;
            end else begin
                products_engine[48*k +: 48] <= product_registers[k];
            end
        end
    end

endmodule
