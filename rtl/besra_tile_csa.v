// One row of 3:2 carry-save compressors over a set of words.
module besra_tile_csa #(
    parameter WORDS = 3,
    parameter WIDTH = 30
) (
    input  wire [WORDS*WIDTH-1:0]                 in_words,
    output wire [(WORDS-WORDS/3)*WIDTH-1:0]       out_words
);

    localparam GROUPS = WORDS / 3;
    localparam REST = WORDS - 3 * GROUPS;

    genvar i;
    generate
        // COMPRESSORS
        // Carries leave the top bit, since the sum is taken modulo 2^WIDTH.
        for (i = 0; i < GROUPS; i = i + 1) begin : group
            wire [WIDTH-1:0] a = in_words[(3*i)*WIDTH +: WIDTH];
            wire [WIDTH-1:0] b = in_words[(3*i+1)*WIDTH +: WIDTH];
            wire [WIDTH-1:0] c = in_words[(3*i+2)*WIDTH +: WIDTH];
            wire [WIDTH-1:0] majority = (a & b) | (a & c) | (b & c);
            assign out_words[(2*i)*WIDTH +: WIDTH] = a ^ b ^ c;
            assign out_words[(2*i+1)*WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
        end

        // WORDS PASSED ON
        for (i = 0; i < REST; i = i + 1) begin : pass
            assign out_words[(2*GROUPS+i)*WIDTH +: WIDTH] = in_words[(3*GROUPS+i)*WIDTH +: WIDTH];
        end
    endgenerate

endmodule
