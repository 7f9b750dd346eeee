// Coefficient bank with the accumulators, the refresh multipliers and the product copies.
module nle_coef_bank #(
    parameter int NUM_TAPS = 9
) (
    input  logic                      clk,
    input  logic                      rst,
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
    logic [NUM_TAPS-1:0][11:0] weights_in_use;
    logic [2:0][9:0]           entries_in_use;

    always_ff @(posedge clk) begin
        if (rst) begin
            weights_in_use <= '0;
            entries_in_use <= ENTRY_DEFAULT;
        end else begin
            for (int k = 0; k < NUM_TAPS; k++) begin
                weights_in_use[k] <= weight_accumulators[k][19:8];
            end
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

    always_ff @(posedge clk) begin
        if (rst) begin
            product_registers <= '0;
        end else begin
            product_registers <= products_next;
        end
    end

    // BROADCAST COPIES
    // One copy for each third of the path stack and one for the engine, so that every lookup reads a
    // nearby register. The copies are equal by design.
    always_ff @(posedge clk) begin
        if (rst) begin
            products_south <= '0;
            products_middle <= '0;
            products_north <= '0;
            products_engine <= '0;
        end else begin
            products_south <= product_registers;
            products_middle <= product_registers;
            products_north <= product_registers;
            products_engine <= product_registers;
        end
    end

endmodule
