// FP8 dot-product tile with a double-buffered stationary operand and FP32 accumulators.
module besra_tile #(
    parameter NUM_ACC = 24
) (
    input  wire         clk_core,
    input  wire         rst_n,

    input  wire [255:0] vec_data,
    input  wire         vec_valid,
    input  wire [4:0]   vec_acc,
    input  wire         vec_first,
    input  wire         vec_last,
    input  wire         vec_swap,
    input  wire [1:0]   vec_format,

    input  wire [63:0]  load_data,
    input  wire         load_valid,
    input  wire [1:0]   load_word,

    input  wire         hold,

    output wire [31:0]  sum_data,
    output wire         sum_valid,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out
);

    genvar i;

    // HOLD
    // The registered hold freezes the vector path from T0 to T9 and the accumulators.
    reg  hold_registered;
    wire advance = ~hold_registered;

    always @(posedge clk_core) begin
        if (!rst_n) begin
            hold_registered <= 1'b0;
        end else begin
            hold_registered <= hold;
        end
    end

    // VALID BITS
    reg t0_valid;
    reg t1_valid;
    reg t2_valid;
    reg t3_valid;
    reg t4_valid;
    reg t5_valid;
    reg t6_valid;
    reg t7_valid;
    reg t8_valid;                        // a result, not every vector
    reg t9_valid;

    wire capture = vec_valid & advance;

    reg t7_last;

    always @(posedge clk_core) begin
        if (!rst_n) begin
            t0_valid <= 1'b0;
            t1_valid <= 1'b0;
            t2_valid <= 1'b0;
            t3_valid <= 1'b0;
            t4_valid <= 1'b0;
            t5_valid <= 1'b0;
            t6_valid <= 1'b0;
            t7_valid <= 1'b0;
            t8_valid <= 1'b0;
            t9_valid <= 1'b0;
        end else if (advance) begin
            t0_valid <= vec_valid;
            t1_valid <= t0_valid;
            t2_valid <= t1_valid;
            t3_valid <= t2_valid;
            t4_valid <= t3_valid;
            t5_valid <= t4_valid;
            t6_valid <= t5_valid;
            t7_valid <= t6_valid;
            t8_valid <= t7_valid & t7_last;
            t9_valid <= t8_valid;
        end
    end

    // T0 VECTOR AND TAGS
    reg [255:0] t0_vector;
    reg [4:0]   t0_acc;
    reg         t0_first;
    reg         t0_last;
    reg [1:0]   t0_format;

    always @(posedge clk_core) begin
        if (capture) begin
            t0_vector <= vec_data;
            t0_acc <= vec_acc;
            t0_first <= vec_first;
            t0_last <= vec_last;
            t0_format <= vec_format;
        end
    end

    // T0 LOAD BEAT
    // The load path ignores hold, so a granted beat always lands.
    reg        load_t0_valid;
    reg [1:0]  load_t0_word;
    reg [63:0] load_t0_data;

    always @(posedge clk_core) begin
        if (!rst_n) begin
            load_t0_valid <= 1'b0;
        end else begin
            load_t0_valid <= load_valid;
        end
    end

    always @(posedge clk_core) begin
        if (load_valid) begin
            load_t0_word <= load_word;
            load_t0_data <= load_data;
        end
    end

    // STATIONARY REGISTERS
    // The active copy takes the shadow on the edge that captures a swap vector, so
    // that vector already multiplies by the new operand in T1.
    wire [255:0] shadow;
    reg  [255:0] active;
    wire         swap = capture & vec_swap;

    generate
        for (i = 0; i < 4; i = i + 1) begin : shadow_word
            reg [63:0] value;
            wire       write = load_t0_valid & (load_t0_word == i);

            always @(posedge clk_core) begin
                if (write) begin
                    value <= load_t0_data;
                end
            end

            assign shadow[64*i +: 64] = value;
        end
    endgenerate

    always @(posedge clk_core) begin
        if (swap) begin
            active <= shadow;
        end
    end

    // T1 PRODUCTS
    wire [31:0]     product_sign;
    wire [32*8-1:0] product_significand;
    wire [32*6-1:0] product_exponent;
    wire [31:0]     product_nan;
    wire [31:0]     product_inf;

    generate
        for (i = 0; i < 32; i = i + 1) begin : product
            besra_tile_product u_product (
                .stream_code     (t0_vector[8*i +: 8]),
                .stationary_code (active[8*i +: 8]),
                .format          (t0_format),
                .sign            (product_sign[i]),
                .significand     (product_significand[8*i +: 8]),
                .exponent        (product_exponent[6*i +: 6]),
                .is_nan          (product_nan[i]),
                .is_inf          (product_inf[i])
            );
        end
    endgenerate

    // Infinities of both signs make the block NaN.
    wire any_nan = |product_nan;
    wire any_pos_inf = |(product_inf & ~product_sign);
    wire any_neg_inf = |(product_inf & product_sign);
    wire block_nan = any_nan | (any_pos_inf & any_neg_inf);

    wire t1_load = advance & t0_valid;

    reg [31:0]     t1_sign;
    reg [32*8-1:0] t1_significand;
    reg [32*6-1:0] t1_exponent;
    reg            t1_nan;
    reg            t1_inf;
    reg            t1_inf_sign;
    reg [4:0]      t1_acc;
    reg            t1_first;
    reg            t1_last;

    always @(posedge clk_core) begin
        if (t1_load) begin
            t1_sign <= product_sign;
            t1_significand <= product_significand;
            t1_exponent <= product_exponent;
            t1_nan <= block_nan;
            t1_inf <= any_pos_inf | any_neg_inf;
            t1_inf_sign <= any_neg_inf;
            t1_acc <= t0_acc;
            t1_first <= t0_first;
            t1_last <= t0_last;
        end
    end

    // T2 LARGEST EXPONENT
    wire [5:0] maximum;
    wire [5:0] negations;

    besra_tile_maximum u_maximum (
        .exponents (t1_exponent),
        .maximum   (maximum)
    );

    besra_tile_count u_negations (
        .bits  (t1_sign),
        .count (negations)
    );

    wire t2_load = advance & t1_valid;

    reg [31:0]     t2_sign;
    reg [32*8-1:0] t2_significand;
    reg [32*6-1:0] t2_exponent;
    reg [5:0]      t2_maximum;
    reg [5:0]      t2_negations;
    reg            t2_nan;
    reg            t2_inf;
    reg            t2_inf_sign;
    reg [4:0]      t2_acc;
    reg            t2_first;
    reg            t2_last;

    always @(posedge clk_core) begin
        if (t2_load) begin
            t2_sign <= t1_sign;
            t2_significand <= t1_significand;
            t2_exponent <= t1_exponent;
            t2_maximum <= maximum;
            t2_negations <= negations;
            t2_nan <= t1_nan;
            t2_inf <= t1_inf;
            t2_inf_sign <= t1_inf_sign;
            t2_acc <= t1_acc;
            t2_first <= t1_first;
            t2_last <= t1_last;
        end
    end

    // T3 ALIGNMENT
    wire [32*25-1:0] terms;

    generate
        for (i = 0; i < 32; i = i + 1) begin : align
            besra_tile_align u_align (
                .significand (t2_significand[8*i +: 8]),
                .exponent    (t2_exponent[6*i +: 6]),
                .sign        (t2_sign[i]),
                .maximum     (t2_maximum),
                .term        (terms[25*i +: 25])
            );
        end
    endgenerate

    wire t3_load = advance & t2_valid;

    reg [32*25-1:0] t3_terms;
    reg [5:0]       t3_negations;
    reg [5:0]       t3_maximum;
    reg             t3_nan;
    reg             t3_inf;
    reg             t3_inf_sign;
    reg [4:0]       t3_acc;
    reg             t3_first;
    reg             t3_last;

    always @(posedge clk_core) begin
        if (t3_load) begin
            t3_terms <= terms;
            t3_negations <= t2_negations;
            t3_maximum <= t2_maximum;
            t3_nan <= t2_nan;
            t3_inf <= t2_inf;
            t3_inf_sign <= t2_inf_sign;
            t3_acc <= t2_acc;
            t3_first <= t2_first;
            t3_last <= t2_last;
        end
    end

    // T4 CARRY-SAVE 32 TO 4
    wire [4*30-1:0] words;

    besra_tile_compress u_compress (
        .terms     (t3_terms),
        .negations (t3_negations),
        .words     (words)
    );

    wire t4_load = advance & t3_valid;

    // Bits that the tree never sets are not stored: the top bits of each word, and the low
    // bits that its carries were shifted past.
    reg [27:0] t4_word_0;
    reg [28:1] t4_word_1;
    reg [28:2] t4_word_2;
    reg [26:2] t4_word_3;
    reg [5:0]  t4_maximum;
    reg        t4_nan;
    reg        t4_inf;
    reg        t4_inf_sign;
    reg [4:0]  t4_acc;
    reg        t4_first;
    reg        t4_last;

    always @(posedge clk_core) begin
        if (t4_load) begin
            t4_word_0 <= words[27:0];
            t4_word_1 <= words[58:31];
            t4_word_2 <= words[88:62];
            t4_word_3 <= words[116:92];
            t4_maximum <= t3_maximum;
            t4_nan <= t3_nan;
            t4_inf <= t3_inf;
            t4_inf_sign <= t3_inf_sign;
            t4_acc <= t3_acc;
            t4_first <= t3_first;
            t4_last <= t3_last;
        end
    end

    wire [4*30-1:0] t4_words = {3'd0, t4_word_3, 2'd0, 1'd0, t4_word_2, 2'd0, 1'd0, t4_word_1, 1'd0, 2'd0, t4_word_0};

    // T5 BLOCK SUM
    wire [29:0] block_sum;

    besra_tile_block_sum u_block_sum (
        .words     (t4_words),
        .block_sum (block_sum)
    );

    wire t5_load = advance & t4_valid;

    reg [29:0] t5_block_sum;
    reg [5:0]  t5_maximum;
    reg        t5_nan;
    reg        t5_inf;
    reg        t5_inf_sign;
    reg [4:0]  t5_acc;
    reg        t5_first;
    reg        t5_last;

    always @(posedge clk_core) begin
        if (t5_load) begin
            t5_block_sum <= block_sum;
            t5_maximum <= t4_maximum;
            t5_nan <= t4_nan;
            t5_inf <= t4_inf;
            t5_inf_sign <= t4_inf_sign;
            t5_acc <= t4_acc;
            t5_first <= t4_first;
            t5_last <= t4_last;
        end
    end

    // T6 NORMALIZE
    wire        block_sign;
    wire [7:0]  block_exponent;
    wire [28:0] block_significand;

    besra_tile_normalize u_normalize (
        .block_sum   (t5_block_sum),
        .maximum     (t5_maximum),
        .sign        (block_sign),
        .exponent    (block_exponent),
        .significand (block_significand)
    );

    // The read select is decoded a stage early to keep it off the T7 path. It stays zero for
    // the first slice of a reduction, which starts from +0 instead of the stored word.
    wire [NUM_ACC-1:0] read_select;

    generate
        for (i = 0; i < NUM_ACC; i = i + 1) begin : select
            assign read_select[i] = ~t5_first & (t5_acc == i);
        end
    endgenerate

    wire t6_load = advance & t5_valid;

    reg [NUM_ACC-1:0] t6_read_select;
    reg               t6_sign;
    reg [7:0]         t6_exponent;
    reg [28:0]        t6_significand;
    reg               t6_nan;
    reg               t6_inf;
    reg               t6_inf_sign;
    reg [4:0]         t6_acc;
    reg               t6_last;

    always @(posedge clk_core) begin
        if (t6_load) begin
            t6_sign <= block_sign;
            t6_exponent <= block_exponent;
            t6_significand <= block_significand;
            t6_nan <= t5_nan;
            t6_inf <= t5_inf;
            t6_inf_sign <= t5_inf_sign;
            t6_read_select <= read_select;
            t6_acc <= t5_acc;
            t6_last <= t5_last;
        end
    end

    // ACCUMULATOR READ
    wire [32*NUM_ACC-1:0] accumulators;
    reg  [31:0]           acc_operand;
    integer               word;

    always @(*) begin
        acc_operand = 32'd0;
        for (word = 0; word < NUM_ACC; word = word + 1) begin
            acc_operand = acc_operand | (accumulators[32*word +: 32] & {32{t6_read_select[word]}});
        end
    end

    // T7 ALIGN THE ACCUMULATE
    wire        special_nan;
    wire        special_inf;
    wire        special_sign;
    wire        sum_sign;
    wire        subtract;
    wire [7:0]  sum_exponent;
    wire [28:0] larger;
    wire [29:0] smaller;

    besra_tile_add_align u_add_align (
        .accumulator       (acc_operand),
        .block_sign        (t6_sign),
        .block_exponent    (t6_exponent),
        .block_significand (t6_significand),
        .block_nan         (t6_nan),
        .block_inf         (t6_inf),
        .block_inf_sign    (t6_inf_sign),
        .special_nan       (special_nan),
        .special_inf       (special_inf),
        .special_sign      (special_sign),
        .sign              (sum_sign),
        .subtract          (subtract),
        .exponent          (sum_exponent),
        .larger            (larger),
        .smaller           (smaller)
    );

    wire t7_load = advance & t6_valid;

    reg        t7_special_nan;
    reg        t7_special_inf;
    reg        t7_special_sign;
    reg        t7_sign;
    reg        t7_subtract;
    reg [7:0]  t7_exponent;
    reg [28:0] t7_larger;
    reg [29:0] t7_smaller;
    reg [4:0]  t7_acc;

    always @(posedge clk_core) begin
        if (t7_load) begin
            t7_special_nan <= special_nan;
            t7_special_inf <= special_inf;
            t7_special_sign <= special_sign;
            t7_sign <= sum_sign;
            t7_subtract <= subtract;
            t7_exponent <= sum_exponent;
            t7_larger <= larger;
            t7_smaller <= smaller;
            t7_acc <= t6_acc;
            t7_last <= t6_last;
        end
    end

    // T8 ROUND AND WRITE
    wire [31:0] sum;

    besra_tile_add_round u_add_round (
        .special_nan  (t7_special_nan),
        .special_inf  (t7_special_inf),
        .special_sign (t7_special_sign),
        .sign         (t7_sign),
        .subtract     (t7_subtract),
        .exponent     (t7_exponent),
        .larger       (t7_larger),
        .smaller      (t7_smaller),
        .result       (sum)
    );

    wire t8_write = advance & t7_valid;

    generate
        for (i = 0; i < NUM_ACC; i = i + 1) begin : accumulator
            reg  [31:0] value;
            wire        write = t8_write & (t7_acc == i);

            always @(posedge clk_core) begin
                if (write) begin
                    value <= sum;
                end
            end

            assign accumulators[32*i +: 32] = value;
        end
    endgenerate

    // The result of a reduction waits one stage here before the T9 register.
    wire t8_load = t8_write & t7_last;

    reg [31:0] t8_result;

    always @(posedge clk_core) begin
        if (t8_load) begin
            t8_result <= sum;
        end
    end

    // T9 RESULT
    wire t9_load = advance & t8_valid;

    reg [31:0] t9_result;

    always @(posedge clk_core) begin
        if (t9_load) begin
            t9_result <= t8_result;
        end
    end

    assign sum_data = t9_result;
    assign sum_valid = t9_valid & advance;

    // SCAN
    // The chains are stitched in the layout, so the RTL ties the chain output low.
    assign scan_out = 4'd0;

    // ASSERTIONS
    // Properties are plain expressions over $past, because the synthesis readers take no sequence operators.
    generate
        for (i = 0; i < 4; i = i + 1) begin : shadow_check
            shadow_written: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1)
                !$past(rst_n && load_valid && load_word == i, 2) || shadow[64*i +: 64] == $past(load_data, 2));
        end
    endgenerate

    frozen_in_hold: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1)
        !$past(rst_n && hold_registered) || (t0_valid == $past(t0_valid) && t9_valid == $past(t9_valid)
        && (!t0_valid || t0_vector == $past(t0_vector)) && (!t9_valid || t9_result == $past(t9_result))));

endmodule
