// Exact product of one stream element and one stationary element.
module besra_tile_product (
    input  wire [7:0] stream_code,
    input  wire [7:0] stationary_code,
    input  wire [1:0] format,            // [0] stream, [1] stationary
    output wire       sign,
    output wire [7:0] significand,       // M
    output wire [5:0] exponent,          // E + 30, 0 when M is zero
    output wire       is_nan,
    output wire       is_inf
);

    wire       stream_sign;
    wire [3:0] stream_significand;
    wire [4:0] stream_exponent;
    wire       stream_nan;
    wire       stream_inf;
    wire       stream_zero;

    wire       stationary_sign;
    wire [3:0] stationary_significand;
    wire [4:0] stationary_exponent;
    wire       stationary_nan;
    wire       stationary_inf;
    wire       stationary_zero;

    // OPERAND DECODE
    besra_tile_decode u_stream (
        .code        (stream_code),
        .format      (format[0]),
        .sign        (stream_sign),
        .significand (stream_significand),
        .exponent    (stream_exponent),
        .is_nan      (stream_nan),
        .is_inf      (stream_inf),
        .is_zero     (stream_zero)
    );

    besra_tile_decode u_stationary (
        .code        (stationary_code),
        .format      (format[1]),
        .sign        (stationary_sign),
        .significand (stationary_significand),
        .exponent    (stationary_exponent),
        .is_nan      (stationary_nan),
        .is_inf      (stationary_inf),
        .is_zero     (stationary_zero)
    );

    // PRODUCT
    wire       zero = stream_zero | stationary_zero;
    wire [5:0] exponent_sum = {1'b0, stream_exponent} + {1'b0, stationary_exponent};

    assign sign = stream_sign ^ stationary_sign;
    assign significand = stream_significand * stationary_significand;
    assign exponent = zero ? 6'd0 : exponent_sum;

    // CLASS
    // Infinity times zero is NaN, so a zero operand turns an infinite product into NaN.
    assign is_nan = stream_nan | stationary_nan | (stream_inf & stationary_zero) | (stationary_inf & stream_zero);
    assign is_inf = (stream_inf | stationary_inf) & ~is_nan;

endmodule
