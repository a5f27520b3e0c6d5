// FP8 operand decode into sign, 4-bit significand, biased exponent and class.
module besra_tile_decode (
    input  wire [7:0] code,
    input  wire       format,          // 0 E4M3, 1 E5M2
    output wire       sign,
    output wire [3:0] significand,
    output wire [4:0] exponent,        // ea + 15
    output wire       is_nan,
    output wire       is_inf,
    output wire       is_zero
);

    // E4M3 FIELDS
    wire [3:0] e4m3_exponent = code[6:3];
    wire [2:0] e4m3_mantissa = code[2:0];
    wire       e4m3_normal = |e4m3_exponent;
    wire       e4m3_low = ~|e4m3_exponent[3:1];
    wire [4:0] e4m3_biased = {1'b0, e4m3_exponent[3:1], e4m3_exponent[0] | e4m3_low} + 5'd8;
    wire       e4m3_nan = &e4m3_exponent & &e4m3_mantissa;

    // E5M2 FIELDS
    wire [4:0] e5m2_exponent = code[6:2];
    wire [1:0] e5m2_mantissa = code[1:0];
    wire       e5m2_normal = |e5m2_exponent;
    wire       e5m2_low = ~|e5m2_exponent[4:1];
    wire [4:0] e5m2_biased = {e5m2_exponent[4:1], e5m2_exponent[0] | e5m2_low};
    wire       e5m2_special = &e5m2_exponent;
    wire       e5m2_nan = e5m2_special & |e5m2_mantissa;
    wire       e5m2_inf = e5m2_special & ~|e5m2_mantissa;

    // SELECT BY FORMAT
    assign sign = code[7];
    assign significand = format ? {e5m2_normal, e5m2_mantissa, 1'b0} : {e4m3_normal, e4m3_mantissa};
    assign exponent = format ? e5m2_biased : e4m3_biased;
    assign is_nan = format ? e5m2_nan : e4m3_nan;
    assign is_inf = format & e5m2_inf;
    assign is_zero = ~|significand;

endmodule
