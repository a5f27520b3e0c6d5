// Final carry-save levels and carry-propagate add of the 30-bit block sum.
module besra_tile_block_sum (
    input  wire [4*30-1:0] words,
    output wire [29:0]     block_sum     // two's complement B
);

    wire [3*30-1:0] level_1;
    wire [2*30-1:0] level_2;

    besra_tile_csa #(.WORDS(4), .WIDTH(30)) u_level_1 (.in_words(words), .out_words(level_1));
    besra_tile_csa #(.WORDS(3), .WIDTH(30)) u_level_2 (.in_words(level_1), .out_words(level_2));

    // CARRY-PROPAGATE ADD
    // Inverting the sign bits of the 32 terms left -2^29 to add, which modulo 2^30 flips bit 29.
    wire [29:0] total = level_2[29:0] + level_2[59:30];

    assign block_sum = {~total[29], total[28:0]};

endmodule
