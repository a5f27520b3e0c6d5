// Carry-save reduction of the 32 aligned terms and their count of negations to four words.
module besra_tile_compress (
    input  wire [32*25-1:0] terms,
    input  wire [5:0]       negations,
    output wire [4*30-1:0]  words
);

    // OPERANDS
    wire [33*30-1:0] level_0;

    genvar i;
    generate
        for (i = 0; i < 32; i = i + 1) begin : operand
            assign level_0[30*i +: 30] = {5'd0, terms[25*i +: 25]};
        end
    endgenerate

    assign level_0[30*32 +: 30] = {24'd0, negations};

    // LEVELS
    // 33, 22, 15, 10, 7, 5 and 4 words.
    wire [22*30-1:0] level_1;
    wire [15*30-1:0] level_2;
    wire [10*30-1:0] level_3;
    wire [7*30-1:0]  level_4;
    wire [5*30-1:0]  level_5;

    besra_tile_csa #(.WORDS(33), .WIDTH(30)) u_level_1 (.in_words(level_0), .out_words(level_1));
    besra_tile_csa #(.WORDS(22), .WIDTH(30)) u_level_2 (.in_words(level_1), .out_words(level_2));
    besra_tile_csa #(.WORDS(15), .WIDTH(30)) u_level_3 (.in_words(level_2), .out_words(level_3));
    besra_tile_csa #(.WORDS(10), .WIDTH(30)) u_level_4 (.in_words(level_3), .out_words(level_4));
    besra_tile_csa #(.WORDS(7), .WIDTH(30))  u_level_5 (.in_words(level_4), .out_words(level_5));
    besra_tile_csa #(.WORDS(5), .WIDTH(30))  u_level_6 (.in_words(level_5), .out_words(words));

endmodule
