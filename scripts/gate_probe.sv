`timescale 1ns / 1ps

// GATED CLOCK PROBE
// Bound into every clock gate and into the top level. It looks inside the design, which the sign-off's
// bench must not do, so only the gated clock runs compile it.
package nle_gate_probe_pkg;

    localparam int MAX_TAPS = 11;
    localparam int TAP_GROUPS = 6;
    localparam int ENTRY_GROUP = TAP_GROUPS * MAX_TAPS;
    localparam int CFG_GROUP = ENTRY_GROUP + 1;
    localparam int MACRO_READ_GROUP = CFG_GROUP + 1;
    localparam int MACRO_WRITE_GROUP = MACRO_READ_GROUP + 8;
    localparam int ROW_ADDRESS_GROUP = MACRO_WRITE_GROUP + 8;
    localparam int ROW_SLICE_GROUP = ROW_ADDRESS_GROUP + 1;
    localparam int GROUPS = ROW_SLICE_GROUP + 8;

    localparam string TAP_GROUP_NAMES [TAP_GROUPS] = '{
        "weight operand", "product", "south copy", "middle copy", "north copy", "engine copy"
    };

    int gate_pulses [GROUPS] = '{default: 0};
    int gate_unknowns [GROUPS] = '{default: 0};
    int gate_probes [GROUPS] = '{default: 0};
    string unplaced_gates [$];

    function automatic string group_name(int group);
        if (group < ENTRY_GROUP) return $sformatf("tap %0d %s", group / TAP_GROUPS, TAP_GROUP_NAMES[group % TAP_GROUPS]);
        if (group == ENTRY_GROUP) return "entry operands";
        if (group == CFG_GROUP) return "cfg_clk";
        if (group < MACRO_WRITE_GROUP) return $sformatf("macro %0d read clock", group - MACRO_READ_GROUP);
        if (group < ROW_ADDRESS_GROUP) return $sformatf("macro %0d write clock", group - MACRO_WRITE_GROUP);
        if (group == ROW_ADDRESS_GROUP) return "row write address";
        return $sformatf("row write slice %0d", group - ROW_SLICE_GROUP);
    endfunction

    // PATH SEARCH
    function automatic int find(string path, string key);
        for (int i = 0; i + key.len() <= path.len(); i++) begin
            if (path.substr(i, i + key.len() - 1) == key) return i;
        end
        return -1;
    endfunction

    function automatic int index_after(string path, string key);
        int position;
        int value;
        position = find(path, key);
        if (position < 0) return -1;
        position += key.len();
        value = 0;
        if (position >= path.len() || path.getc(position) < "0" || path.getc(position) > "9") return -1;
        while (position < path.len() && path.getc(position) >= "0" && path.getc(position) <= "9") begin
            value = 10 * value + int'(path.getc(position) - "0");
            position++;
        end
        return value;
    endfunction

    function automatic int group_of(string path);
        int tap;
        int macro;
        int slice;
        if (find(path, ".u_cfg_clock_gate.") >= 0) return CFG_GROUP;
        if (find(path, ".u_coef_bank.u_entry_clock_gate.") >= 0) return ENTRY_GROUP;
        tap = index_after(path, ".u_coef_bank.tap_clock[");
        if (tap >= 0 && tap < MAX_TAPS) begin
            if (find(path, "].u_weight_gate.") >= 0) return TAP_GROUPS * tap + 0;
            if (find(path, "].u_product_gate.") >= 0) return TAP_GROUPS * tap + 1;
            if (find(path, "].u_south_gate.") >= 0) return TAP_GROUPS * tap + 2;
            if (find(path, "].u_middle_gate.") >= 0) return TAP_GROUPS * tap + 3;
            if (find(path, "].u_north_gate.") >= 0) return TAP_GROUPS * tap + 4;
            if (find(path, "].u_engine_gate.") >= 0) return TAP_GROUPS * tap + 5;
        end
        macro = index_after(path, ".u_snapshot.g_macro[");
        if (macro >= 0 && macro < 8) begin
            if (find(path, ".u_read_clock_gate.") >= 0) return MACRO_READ_GROUP + macro;
            if (find(path, ".u_write_clock_gate.") >= 0) return MACRO_WRITE_GROUP + macro;
        end
        if (find(path, ".u_snapshot.u_row_address_gate.") >= 0) return ROW_ADDRESS_GROUP;
        slice = index_after(path, ".u_snapshot.g_row_slice[");
        if (slice >= 0 && slice < 8 && find(path, "].u_row_gate.") >= 0) return ROW_SLICE_GROUP + slice;
        return -1;
    endfunction

endpackage

// PULSE COUNTER
// One in every clock gate. A gate that it can't place in a group is listed, and the check fails.
module nle_gate_pulse_probe (
    input wire gated_clk
);

    import nle_gate_probe_pkg::*;

    int group = -1;

    initial begin
        group = group_of($sformatf("%m"));
        if (group < 0) unplaced_gates.push_back($sformatf("%m"));
        else gate_probes[group]++;
    end

    always @(posedge gated_clk) if (group >= 0) gate_pulses[group]++;

    always @(gated_clk) if (group >= 0 && $isunknown(gated_clk)) gate_unknowns[group]++;

endmodule

// ENABLE CHECK
// The expected pulse at each rising edge of clk comes from the registers' values in the cycle that the
// edge ends, read before the edge, and is judged at the next falling edge against the pulses counted
// since the last one. Judging starts at the first edge in the core reset, when every register is known.
// An edge in the core reset resets the operand, product and copy registers together, so it counts as
// neither an operand change nor a product load for the edge after it. The snapshot's row write register
// has no reset, but its nine gates open in the core reset like every other gate of the domain.
module nle_gate_check #(
    parameter int NUM_TAPS = 9
) (
    input logic                       clk,
    input logic                       rst,
    input logic                       scan_en,
    input logic                       cfg_clk_en,
    input logic [NUM_TAPS-1:0][19:0]  weight_accumulators,
    input logic [2:0][17:0]           table_accumulators,
    input logic [NUM_TAPS-1:0][11:0]  weights_in_use,
    input logic [2:0][9:0]            entries_in_use,
    input logic [NUM_TAPS-1:0][47:0]  product_registers,
    input logic [NUM_TAPS-1:0][47:0]  products_south,
    input logic [NUM_TAPS-1:0][47:0]  products_middle,
    input logic [NUM_TAPS-1:0][47:0]  products_north,
    input logic [NUM_TAPS-1:0][47:0]  products_engine,
    input logic                       capture_busy,
    input logic                       capture_full,
    input logic                       in_valid,
    input logic                       window_write_load,
    input logic [6:0]                 row_write_address,
    input logic [511:0]               row_write_data
);

    import nle_gate_probe_pkg::*;

    localparam int REPORTED_FAILURES = 20;

    bit checked [GROUPS];
    bit expected [GROUPS];
    bit pending = 0;
    bit started = 0;
    int edge_number = 0;
    int edges_judged = 0;
    int failures = 0;
    string first_failure = "";
    int counted [GROUPS] = '{default: 0};
    int pulses [GROUPS] = '{default: 0};
    int unknowns_seen [GROUPS] = '{default: 0};
    int unchanged [GROUPS] = '{default: 0};
    logic [63:0] before_edge [GROUPS];
    bit product_loaded [NUM_TAPS] = '{default: 0};
    bit edge_in_reset = 0;

    // SAMPLES OF THE LAST EDGE
    logic [NUM_TAPS-1:0][11:0] last_weights_in_use;
    logic [2:0][9:0]           last_entries_in_use;
    logic                      last_cfg_clk_en;
    logic                      last_rst;
    bit                        have_last = 0;

    initial begin
        for (int group = 0; group < GROUPS; group++) begin
            checked[group] = (group < TAP_GROUPS * NUM_TAPS) || group == ENTRY_GROUP || group == CFG_GROUP
                || group >= ROW_ADDRESS_GROUP;
        end
    end

    // REGISTER CONTENTS
    // Pulses that leave a register as it was are counted apart, as the gate's idle loads.
    function automatic bit has_contents(int group);
        return group <= ENTRY_GROUP || group >= ROW_ADDRESS_GROUP;
    endfunction

    function automatic logic [63:0] contents(int group);
        int k;
        k = group / TAP_GROUPS;
        if (group == ROW_ADDRESS_GROUP) return 64'(row_write_address);
        if (group > ROW_ADDRESS_GROUP) return row_write_data[64 * (group - ROW_SLICE_GROUP) +: 64];
        if (group == ENTRY_GROUP) return 64'(entries_in_use);
        if (group > ENTRY_GROUP || k >= NUM_TAPS) return '0;
        case (group % TAP_GROUPS)
            0: return 48'(weights_in_use[k]);
            1: return product_registers[k];
            2: return products_south[k];
            3: return products_middle[k];
            4: return products_north[k];
            default: return products_engine[k];
        endcase
    endfunction

    function automatic void fail(string what);
        failures++;
        if (first_failure == "") first_failure = what;
        if (failures <= REPORTED_FAILURES) begin
            $display("gate_clocks: edge %0d, %s", edge_number, what);
            $error("gate_clocks: %s", what);
        end
    endfunction

    // EXPECTED PULSES
    always @(posedge clk) begin
        bit open;
        bit any_entry_changing;
        bit entries_changed;
        logic row_load;
        edge_number++;
        if (!started && rst === 1'b1) started = 1;

        if (started) begin
            open = (rst === 1'b1) || (scan_en === 1'b1);
            if ($isunknown({rst, scan_en, weight_accumulators, table_accumulators, weights_in_use, entries_in_use})) begin
                if (!open) fail("a register or control that sets an enable is unknown");
            end

            any_entry_changing = 0;
            for (int i = 0; i < 3; i++) begin
                if (table_accumulators[i][17:8] != entries_in_use[i]) any_entry_changing = 1;
            end
            expected[ENTRY_GROUP] = open || any_entry_changing;

            entries_changed = have_last && last_rst === 1'b0 && (entries_in_use !== last_entries_in_use);
            for (int k = 0; k < NUM_TAPS; k++) begin
                bit weight_changed;
                weight_changed = have_last && last_rst === 1'b0 && (weights_in_use[k] !== last_weights_in_use[k]);
                expected[TAP_GROUPS * k + 0] = open || (weight_accumulators[k][19:8] != weights_in_use[k]);
                expected[TAP_GROUPS * k + 1] = open || weight_changed || entries_changed;
                for (int copy = 2; copy < TAP_GROUPS; copy++) begin
                    expected[TAP_GROUPS * k + copy] = open || product_loaded[k];
                end
            end

            // The configuration clock has no reset term, so it follows cfg_clk_en of the cycle before.
            expected[CFG_GROUP] = (scan_en === 1'b1) || (have_last && last_cfg_clk_en === 1'b1);

            // Row write register, loaded by an accepted capture row or a window word
            row_load = (capture_busy & ~capture_full & in_valid) | window_write_load;
            if ($isunknown(row_load) && !open) fail("row write: capture or window state unknown");
            for (int group = ROW_ADDRESS_GROUP; group < GROUPS; group++) begin
                expected[group] = open || (row_load === 1'b1);
            end

            edge_in_reset = rst === 1'b1;
            for (int group = 0; group < GROUPS; group++) begin
                if (has_contents(group)) before_edge[group] = contents(group);
            end
            pending = 1;
        end

        last_weights_in_use = weights_in_use;
        last_entries_in_use = entries_in_use;
        last_cfg_clk_en = cfg_clk_en;
        last_rst = rst;
        have_last = 1;
    end

    // JUDGEMENT
    function automatic void judge();
        for (int group = 0; group < GROUPS; group++) begin
            int seen;
            seen = gate_pulses[group] - counted[group];
            pulses[group] += seen;
            if (checked[group]) begin
                if (gate_unknowns[group] != unknowns_seen[group]) begin
                    fail($sformatf("%s: unknown gated clock", group_name(group)));
                end
                if (seen > 1) fail($sformatf("%s: %0d pulses in one cycle", group_name(group), seen));
                else if (seen == 1 && !expected[group]) fail($sformatf("%s: unexpected pulse", group_name(group)));
                else if (seen == 0 && expected[group]) fail($sformatf("%s: missing pulse", group_name(group)));
                if (seen > 0 && has_contents(group) && contents(group) === before_edge[group]) begin
                    if (!edge_in_reset) unchanged[group]++;
                end
            end
        end
        for (int k = 0; k < NUM_TAPS; k++) begin
            product_loaded[k] = !edge_in_reset && gate_pulses[TAP_GROUPS * k + 1] != counted[TAP_GROUPS * k + 1];
        end
        edges_judged++;
        pending = 0;
    endfunction

    always @(negedge clk) begin
        if (pending) judge();
        counted = gate_pulses;
        unknowns_seen = gate_unknowns;
    end

    // REPORT
    function automatic void report_line(string name, int count, int edges, int idle, string note = "");
        string padded;
        padded = name;
        while (padded.len() < 22) padded = {padded, " "};
        $display("gate_clocks: %s %7d %7d %6.2f%% %7s%s", padded, count, edges, edges > 0 ? 100.0 * count / edges : 0.0,
                 idle < 0 ? "-" : $sformatf("%0d", idle), note);
    endfunction

    final begin
        int kind_pulses [TAP_GROUPS];
        int kind_unchanged [TAP_GROUPS];
        if (pending) judge();
        foreach (unplaced_gates[i]) fail($sformatf("clock gate in no known group: %s", unplaced_gates[i]));
        for (int group = 0; group < GROUPS; group++) begin
            if (checked[group] && gate_probes[group] != 1) begin
                fail($sformatf("%s: %0d gates found, 1 expected", group_name(group), gate_probes[group]));
            end
        end
        if (edges_judged == 0) fail("no edge judged");

        $display("gate_clocks: group                   pulses   edges    duty    idle");
        for (int group = 0; group < GROUPS; group++) begin
            if (checked[group]) report_line(group_name(group), pulses[group], edges_judged, has_contents(group) ? unchanged[group] : -1);
        end

        kind_pulses = '{default: 0};
        kind_unchanged = '{default: 0};
        for (int k = 0; k < NUM_TAPS; k++) begin
            for (int kind = 0; kind < TAP_GROUPS; kind++) begin
                kind_pulses[kind] += pulses[TAP_GROUPS * k + kind];
                kind_unchanged[kind] += unchanged[TAP_GROUPS * k + kind];
            end
        end
        for (int kind = 0; kind < TAP_GROUPS; kind++) begin
            report_line({"every ", TAP_GROUP_NAMES[kind]}, kind_pulses[kind], NUM_TAPS * edges_judged, kind_unchanged[kind]);
        end

        for (int group = MACRO_READ_GROUP; group < ROW_ADDRESS_GROUP; group++) begin
            if (gate_probes[group] > 0) report_line(group_name(group), pulses[group], edges_judged, -1, ", judged by the macro clock runs");
        end

        if (failures == 0) begin
            $display("gate_clocks: PASS %0d gates over %0d edges", TAP_GROUPS * NUM_TAPS + 2 + GROUPS - ROW_ADDRESS_GROUP, edges_judged);
        end else begin
            $display("gate_clocks: FAIL %0d mismatches, first %s", failures, first_failure);
        end
    end

endmodule

bind nle_clock_gate nle_gate_pulse_probe gate_probe (
    .gated_clk(gated_clk)
);

bind nle nle_gate_check #(
    .NUM_TAPS(NUM_TAPS)
) gate_check (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .cfg_clk_en         (cfg_clk_en),
    .weight_accumulators(u_coef_bank.weight_accumulators),
    .table_accumulators (u_coef_bank.table_accumulators),
    .weights_in_use     (u_coef_bank.weights_in_use),
    .entries_in_use     (u_coef_bank.entries_in_use),
    .product_registers  (u_coef_bank.product_registers),
    .products_south     (products_south),
    .products_middle    (products_middle),
    .products_north     (products_north),
    .products_engine    (products_engine),
    .capture_busy       (u_snapshot.capture_busy),
    .capture_full       (u_snapshot.capture_full),
    .in_valid           (in_valid),
    .window_write_load  (window_write_load),
    .row_write_address  (u_snapshot.row_write_address),
    .row_write_data     (u_snapshot.row_write_data)
);
