// Largest of the 32 product exponents, by a tree of pairwise comparisons.
module besra_tile_maximum (
    input  wire [32*6-1:0] exponents,
    output wire [5:0]      maximum
);

    // COMPARISON TREE
    // Level k holds 32 >> k candidates, packed at bit 6*i of its bus.
    wire [32*6-1:0] level_0 = exponents;
    wire [16*6-1:0] level_1;
    wire [8*6-1:0]  level_2;
    wire [4*6-1:0]  level_3;
    wire [2*6-1:0]  level_4;

    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : stage_1
            wire [5:0] left = level_0[12*i +: 6];
            wire [5:0] right = level_0[12*i+6 +: 6];
            assign level_1[6*i +: 6] = (left > right) ? left : right;
        end
        for (i = 0; i < 8; i = i + 1) begin : stage_2
            wire [5:0] left = level_1[12*i +: 6];
            wire [5:0] right = level_1[12*i+6 +: 6];
            assign level_2[6*i +: 6] = (left > right) ? left : right;
        end
        for (i = 0; i < 4; i = i + 1) begin : stage_3
            wire [5:0] left = level_2[12*i +: 6];
            wire [5:0] right = level_2[12*i+6 +: 6];
            assign level_3[6*i +: 6] = (left > right) ? left : right;
        end
        for (i = 0; i < 2; i = i + 1) begin : stage_4
            wire [5:0] left = level_3[12*i +: 6];
            wire [5:0] right = level_3[12*i+6 +: 6];
            assign level_4[6*i +: 6] = (left > right) ? left : right;
        end
    endgenerate

    assign maximum = (level_4[5:0] > level_4[11:6]) ? level_4[5:0] : level_4[11:6];

endmodule
