// Block sum to sign, FP32 biased exponent and normalized 29-bit significand.
module besra_tile_normalize (
    input  wire [29:0] block_sum,        // B
    input  wire [5:0]  maximum,          // emax + 30
    output wire        sign,
    output wire [7:0]  exponent,         // 0 for a zero block
    output wire [28:0] significand       // leading one at bit 28
);

    // MAGNITUDE
    // Every block sum is below 2^29 in magnitude, so bit 29 is the sign alone.
    wire [28:0] magnitude = block_sum[29] ? (~block_sum[28:0] + 29'd1) : block_sum[28:0];

    // LEADING ZEROS
    wire [4:0] shift;

    besra_tile_leading_zeros #(.WIDTH(29)) u_leading_zeros (
        .value (magnitude),
        .count (shift)
    );

    // NORMALIZE
    // The value is B * 2^(emax - 22), so the biased exponent is emax + 30 + 103 - shift.
    wire [7:0] biased = {2'b00, maximum} + 8'd103 - {3'b000, shift};

    wire zero = ~|magnitude;

    assign sign = block_sum[29];
    assign significand = magnitude << shift;
    assign exponent = zero ? 8'd0 : biased;

endmodule
