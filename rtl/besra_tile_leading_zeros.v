// Leading-zero count of up to 31 bits by a binary tree; a zero value counts WIDTH.
module besra_tile_leading_zeros #(
    parameter WIDTH = 31
) (
    input  wire [WIDTH-1:0] value,
    output wire [4:0]       count
);

    // PADDING
    // A one just below the value stops the count at WIDTH when the value is zero.
    wire [32:0] extended = {value, 1'b1, {(32-WIDTH){1'b0}}};
    wire [31:0] padded = extended[32:1];

    // TREE
    // Level k has 32 >> k nodes, each with an all-zero flag and a k-bit count.
    wire [31:0] zero_0 = ~padded;
    wire [15:0] zero_1;
    wire [15:0] count_1;
    wire [7:0]  zero_2;
    wire [15:0] count_2;
    wire [3:0]  zero_3;
    wire [11:0] count_3;
    wire [1:0]  zero_4;
    wire [7:0]  count_4;

    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : node_1
            assign zero_1[i] = zero_0[2*i+1] & zero_0[2*i];
            assign count_1[i] = zero_0[2*i+1];
        end
        for (i = 0; i < 8; i = i + 1) begin : node_2
            assign zero_2[i] = zero_1[2*i+1] & zero_1[2*i];
            assign count_2[2*i +: 2] = zero_1[2*i+1] ? {1'b1, count_1[2*i]} : {1'b0, count_1[2*i+1]};
        end
        for (i = 0; i < 4; i = i + 1) begin : node_3
            assign zero_3[i] = zero_2[2*i+1] & zero_2[2*i];
            assign count_3[3*i +: 3] = zero_2[2*i+1] ? {1'b1, count_2[4*i +: 2]} : {1'b0, count_2[4*i+2 +: 2]};
        end
        for (i = 0; i < 2; i = i + 1) begin : node_4
            assign zero_4[i] = zero_3[2*i+1] & zero_3[2*i];
            assign count_4[4*i +: 4] = zero_3[2*i+1] ? {1'b1, count_3[6*i +: 3]} : {1'b0, count_3[6*i+3 +: 3]};
        end
    endgenerate

    assign count = zero_4[1] ? {1'b1, count_4[3:0]} : {1'b0, count_4[7:4]};

endmodule
