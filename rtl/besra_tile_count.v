// Number of set bits among 32, by a tree of small adders.
module besra_tile_count (
    input  wire [31:0] bits,
    output wire [5:0]  count
);

    // ADDER TREE
    wire [16*2-1:0] level_1;
    wire [8*3-1:0]  level_2;
    wire [4*4-1:0]  level_3;
    wire [2*5-1:0]  level_4;

    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : stage_1
            assign level_1[2*i +: 2] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
        end
        for (i = 0; i < 8; i = i + 1) begin : stage_2
            assign level_2[3*i +: 3] = {1'b0, level_1[4*i +: 2]} + {1'b0, level_1[4*i+2 +: 2]};
        end
        for (i = 0; i < 4; i = i + 1) begin : stage_3
            assign level_3[4*i +: 4] = {1'b0, level_2[6*i +: 3]} + {1'b0, level_2[6*i+3 +: 3]};
        end
        for (i = 0; i < 2; i = i + 1) begin : stage_4
            assign level_4[5*i +: 5] = {1'b0, level_3[8*i +: 4]} + {1'b0, level_3[8*i+4 +: 4]};
        end
    endgenerate

    assign count = {1'b0, level_4[4:0]} + {1'b0, level_4[9:5]};

endmodule
