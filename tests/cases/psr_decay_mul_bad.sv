// Decay multiplier, faulty copy for the fail-once case of the multiplier check
module psr_decay_mul (
    input  logic [11:0] value,
    input  logic [11:0] factor,
    output logic [11:0] sum_high,
    output logic [11:0] carry_high,
    output logic [1:0]  low_generate,
    output logic        low_propagate
);

    // Partial products, one row for each bit of the trace value
    // Every row is non-negative, so the two carry-save vectors add to the product exactly with no wrap, and the
    // upper halves plus the carry out of the lower halves give the upper half of the product. That carry is left
    // as two 6-bit group generates and the upper group's propagate, which the add stage combines.
    logic [11:0][23:0] rows;

    for (genvar i = 0; i < 12; i++) begin : g_row
        assign rows[i] = {12'd0, {12{value[i]}} & factor} << i;
    end

    // Carry-save reduction, twelve rows to two in five levels
    function automatic logic [47:0] compress(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
        logic [23:0] sum;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [23:0] majority;
        /* verilator lint_on UNUSEDSIGNAL */
        sum = a ^ b ^ c;
        majority = (a & b) | (a & c) | (b & c);
        return {majority[22:0], 1'b0, sum};
    endfunction

    logic [7:0][23:0] level1;
    logic [5:0][23:0] level2;
    logic [3:0][23:0] level3;
    logic [2:0][23:0] level4;
    logic [1:0][23:0] level5;

    // Drop the partial product of value[0] and factor[1], the fault that the check must find
    assign level1[1:0] = compress(rows[0] & ~24'd2, rows[1], rows[2]);
    assign level1[3:2] = compress(rows[3], rows[4], rows[5]);
    assign level1[5:4] = compress(rows[6], rows[7], rows[8]);
    assign level1[7:6] = compress(rows[9], rows[10], rows[11]);

    assign level2[1:0] = compress(level1[0], level1[1], level1[2]);
    assign level2[3:2] = compress(level1[3], level1[4], level1[5]);
    assign level2[5:4] = level1[7:6];

    assign level3[1:0] = compress(level2[0], level2[1], level2[2]);
    assign level3[3:2] = compress(level2[3], level2[4], level2[5]);

    assign level4[1:0] = compress(level3[0], level3[1], level3[2]);
    assign level4[2] = level3[3];

    assign level5 = compress(level4[0], level4[1], level4[2]);

    // Group generates and propagate of the lower halves
    /* verilator lint_off UNUSEDSIGNAL */
    logic [6:0] first_group;
    logic [6:0] second_group;
    /* verilator lint_on UNUSEDSIGNAL */

    assign first_group = {1'b0, level5[0][5:0]} + {1'b0, level5[1][5:0]};
    assign second_group = {1'b0, level5[0][11:6]} + {1'b0, level5[1][11:6]};

    assign sum_high = level5[0][23:12];
    assign carry_high = level5[1][23:12];
    assign low_generate = {second_group[6], first_group[6]};
    assign low_propagate = &(level5[0][11:6] ^ level5[1][11:6]);

endmodule
