// ----------------------------------------------------------------------------
// carry_save_tree.sv
// Wallace reduction of 21 rows to a sum and a carry
// ----------------------------------------------------------------------------

module carry_save_tree #(
    parameter int WIDTH = 21
) (
    input  logic [20:0][WIDTH-1:0] rows,
    output logic [WIDTH-1:0]       sum,
    output logic [WIDTH-1:0]       carry
);

    // Three rows in, two out, modulo 2^WIDTH
    function automatic logic [1:0][WIDTH-1:0] compress(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                                        input logic [WIDTH-1:0] c);
        compress[0] = a ^ b ^ c;
        compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    // Level 1: 21 rows to 14
    logic [13:0][WIDTH-1:0] level1;

    for (genvar g = 0; g < 7; g++) begin : g_level1
        assign level1[2*g+1:2*g] = compress(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end

    // Level 2: 14 to 10
    logic [9:0][WIDTH-1:0] level2;

    for (genvar g = 0; g < 4; g++) begin : g_level2
        assign level2[2*g+1:2*g] = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end

    assign level2[9:8] = level1[13:12];

    // Level 3: 10 to 7
    logic [6:0][WIDTH-1:0] level3;

    for (genvar g = 0; g < 3; g++) begin : g_level3
        assign level3[2*g+1:2*g] = compress(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end

    assign level3[6] = level2[9];

    // Level 4: 7 to 5
    logic [4:0][WIDTH-1:0] level4;

    for (genvar g = 0; g < 2; g++) begin : g_level4
        assign level4[2*g+1:2*g] = compress(level3[3*g], level3[3*g+1], level3[3*g+2]);
    end

    assign level4[4] = level3[6];

    // Levels 5 to 7: 5 to 4, 3, 2
    logic [3:0][WIDTH-1:0] level5;
    logic [2:0][WIDTH-1:0] level6;

    assign level5[1:0] = compress(level4[0], level4[1], level4[2]);
    assign level5[3:2] = level4[4:3];
    assign level6[1:0] = compress(level5[0], level5[1], level5[2]);
    assign level6[2]   = level5[3];
    assign {carry, sum} = compress(level6[0], level6[1], level6[2]);

endmodule
