// One product aligned to the largest exponent, truncated, in one's complement.
module besra_tile_align (
    input  wire [7:0]  significand,
    input  wire [5:0]  exponent,
    input  wire        sign,
    input  wire [5:0]  maximum,
    output wire [24:0] term              // {~sign, magnitude ^ sign}
);

    // ALIGNMENT
    // A distance of 24 to 31 already shifts every bit out, so only bit 5 needs its own test.
    wire [5:0]  distance = maximum - exponent;
    wire [23:0] window = {significand, 16'd0};
    wire [23:0] shifted = window >> distance[4:0];
    wire [23:0] magnitude = distance[5] ? 24'd0 : shifted;

    // SIGN
    // A negative term is only complemented here. The tree adds the missing ones as a count.
    assign term = {~sign, magnitude ^ {24{sign}}};

endmodule
