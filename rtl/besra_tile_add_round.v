// Second half of the FP32 accumulate: add, normalize and round to nearest even.
module besra_tile_add_round (
    input  wire        special_nan,
    input  wire        special_inf,
    input  wire        special_sign,
    input  wire        sign,
    input  wire        subtract,
    input  wire [7:0]  exponent,
    input  wire [28:0] larger,
    input  wire [29:0] smaller,
    output wire [31:0] result
);

    // ADD
    // The larger operand is never below the smaller, so a difference is never negative. The
    // subtraction's carry-in rides in an extra low bit of both words.
    wire [31:0] augend = {1'b0, larger, 1'b0, 1'b1};
    wire [31:0] addend = {{1'b0, smaller} ^ {31{subtract}}, subtract};
    wire [31:0] carried = augend + addend;
    wire [30:0] total = carried[31:1];

    // NORMALIZE A WIDE RESULT
    // A leading one in the top seven bits leaves bits below the fraction, which need rounding.
    wire [2:0]  wide_shift;
    wire [4:0]  wide_count;

    besra_tile_leading_zeros #(.WIDTH(7)) u_wide_zeros (
        .value (total[30:24]),
        .count (wide_count)
    );

    assign wide_shift = wide_count[2:0];

    wire [30:0] wide = total << wide_shift;
    wire [7:0]  wide_exponent = exponent + 8'd1 - {5'd0, wide_shift};
    wire        guard = wide[6];
    wire        sticky = |wide[5:0];
    wire        round_up = guard & (sticky | wide[7]);

    // A carry out of the fraction moves into the exponent field, which is the right result.
    wire [30:0] rounded = {wide_exponent, wide[29:7]} + {30'd0, round_up};

    // NORMALIZE A NARROW RESULT
    // Cancellation that clears the top seven bits leaves at most 24 bits, so no rounding.
    wire        narrow = ~|total[30:24];
    wire [4:0]  narrow_shift;

    besra_tile_leading_zeros #(.WIDTH(24)) u_narrow_zeros (
        .value (total[23:0]),
        .count (narrow_shift)
    );

    wire [23:0] aligned = total[23:0] << narrow_shift;
    wire [7:0]  narrow_exponent = exponent - 8'd6 - {3'd0, narrow_shift};
    wire        zero = narrow & ~|total[23:0];

    // RESULT
    assign result = special_nan ? 32'h7fc00000 :
                    special_inf ? {special_sign, 8'hff, 23'd0} :
                    zero        ? 32'd0 :
                    narrow      ? {sign, narrow_exponent, aligned[22:0]} :
                                  {sign, rounded};

endmodule
