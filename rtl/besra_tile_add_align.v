// First half of the FP32 accumulate: classify, order by magnitude and align the smaller operand.
module besra_tile_add_align (
    input  wire [31:0] accumulator,
    input  wire        block_sign,
    input  wire [7:0]  block_exponent,
    input  wire [28:0] block_significand,
    input  wire        block_nan,
    input  wire        block_inf,
    input  wire        block_inf_sign,
    output wire        special_nan,
    output wire        special_inf,
    output wire        special_sign,
    output wire        sign,
    output wire        subtract,
    output wire [7:0]  exponent,
    output wire [28:0] larger,           // leading one at bit 28
    output wire [29:0] smaller           // aligned one bit below larger, sticky in bit 0
);

    // ACCUMULATOR FIELDS
    // An accumulator is never subnormal, so a zero exponent field means +0.
    wire        acc_sign = accumulator[31];
    wire [7:0]  acc_exponent = accumulator[30:23];
    wire [22:0] acc_fraction = accumulator[22:0];
    wire        acc_special = &acc_exponent;
    wire        acc_nan = acc_special & |acc_fraction;
    wire        acc_inf = acc_special & ~|acc_fraction;
    wire [28:0] acc_significand = {|acc_exponent, acc_fraction, 5'd0};

    // SPECIAL RESULTS
    assign special_nan = acc_nan | block_nan | (acc_inf & block_inf & (acc_sign ^ block_inf_sign));
    assign special_inf = acc_inf | block_inf;
    assign special_sign = acc_inf ? acc_sign : block_inf_sign;

    // ORDER BY MAGNITUDE
    // The shifter follows the exponents alone and the full comparison runs beside it. With
    // equal exponents nothing shifts, and only the choice of the smaller operand changes.
    wire block_ahead = block_exponent > acc_exponent;
    wire same_exponent = block_exponent == acc_exponent;
    wire block_larger = {block_exponent, block_significand} > {acc_exponent, acc_significand};

    assign sign = block_larger ? block_sign : acc_sign;
    assign subtract = acc_sign ^ block_sign;
    assign exponent = block_ahead ? block_exponent : acc_exponent;
    assign larger = block_larger ? block_significand : acc_significand;

    // ALIGN
    // Bits shifted below the frame fold into bit 0, which is below every rounding position.
    wire [7:0]  acc_lead = acc_exponent - block_exponent;
    wire [7:0]  block_lead = block_exponent - acc_exponent;
    wire [7:0]  distance = block_ahead ? block_lead : acc_lead;
    wire [29:0] unaligned = {block_ahead ? acc_significand : block_significand, 1'b0};
    wire [29:0] shifted = unaligned >> distance[4:0];
    wire [29:0] below = ~(30'h3fffffff << distance[4:0]);
    wire        sticky = |(unaligned & below);
    wire        far = |distance[7:5];
    wire [29:0] aligned = far ? {29'd0, |unaligned} : {shifted[29:1], shifted[0] | sticky};

    assign smaller = (same_exponent & block_larger) ? {acc_significand, 1'b0} : aligned;

endmodule
