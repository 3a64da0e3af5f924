// Vector lane

module vector_lane (
    input  logic        clk,
    input  logic        scan_en,

    input  logic [4:0]  stage_enable,
    input  logic        multiply,
    input  logic        compare_equal,
    input  logic        compare_less,
    input  logic [31:0] operand_a,
    input  logic [15:0] operand_b,
    input  logic [31:0] operand_c,

    output logic [31:0] result,
    output logic        compare
);

    localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

    logic operand_clk;
    logic multiply_clk;
    logic align_clk;
    logic add_clk;
    logic round_clk;

    // Gate each stage register group with the valid bit of its input
    clock_gate u_operand_gate (
        .clk       (clk),
        .enable    (stage_enable[0]),
        .scan_en   (scan_en),
        .gated_clk (operand_clk)
    );

    clock_gate u_multiply_gate (
        .clk       (clk),
        .enable    (stage_enable[1]),
        .scan_en   (scan_en),
        .gated_clk (multiply_clk)
    );

    clock_gate u_align_gate (
        .clk       (clk),
        .enable    (stage_enable[2]),
        .scan_en   (scan_en),
        .gated_clk (align_clk)
    );

    clock_gate u_add_gate (
        .clk       (clk),
        .enable    (stage_enable[3]),
        .scan_en   (scan_en),
        .gated_clk (add_clk)
    );

    clock_gate u_round_gate (
        .clk       (clk),
        .enable    (stage_enable[4]),
        .scan_en   (scan_en),
        .gated_clk (round_clk)
    );

    // Operand registers, loaded in VR

    logic        l1_multiply;
    logic        l1_equal;
    logic        l1_less;
    logic [31:0] l1_a;
    logic [15:0] l1_b;
    logic [31:0] l1_c;

    always_ff @(posedge operand_clk) begin
        l1_multiply <= multiply;
        l1_equal <= compare_equal;
        l1_less <= compare_less;
        l1_a <= operand_a;
        l1_b <= operand_b;
        l1_c <= operand_c;
    end

    // L1: multiply, decode and compare

    logic [7:0]  c_exponent;
    logic        c_zero;
    logic        c_nan;
    logic        c_inf;
    logic [23:0] c_mantissa;

    logic [7:0]  float_exponent;
    logic        float_zero;
    logic        float_nan;
    logic        float_inf;

    logic [7:0]  multiplicand_exponent;
    logic        multiplicand_zero;
    logic        multiplicand_nan;
    logic        multiplicand_inf;
    logic [7:0]  multiplier_exponent;
    logic        multiplier_zero;
    logic        multiplier_nan;
    logic        multiplier_inf;

    logic [15:0] product;
    logic [23:0] product_mantissa;
    logic [8:0]  exponent_sum;
    logic [9:0]  product_exponent_high;
    logic [9:0]  product_exponent_low;
    logic [9:0]  difference_high;
    logic [9:0]  difference_low;
    logic [9:0]  difference_float;

    logic [23:0] float_mantissa;
    logic        product_high;
    logic        term_zero;
    logic        term_nan;
    logic        term_inf;
    logic        term_sign;
    logic [23:0] term_mantissa;
    logic [9:0]  term_exponent;
    logic [9:0]  exponent_difference;

    logic        special_nan;
    logic        special_inf;
    logic        special_sign;
    logic        negative_zero;

    logic [30:0] compare_c_magnitude;
    logic [30:0] compare_a_magnitude;
    logic        compare_c_negative;
    logic        compare_a_negative;
    logic        magnitude_equal;
    logic        magnitude_less;
    logic        is_equal;
    logic        is_less;
    logic        compare_result;

    // Decode the FP32 addend (accumulator or vs2 element)
    // Subnormal inputs are taken as zero, so the mantissa is cleared for any zero exponent.
    assign c_exponent = l1_c[30:23];
    assign c_zero = c_exponent == 8'd0;
    assign c_nan = c_exponent == 8'hFF && l1_c[22:0] != 23'd0;
    assign c_inf = c_exponent == 8'hFF && l1_c[22:0] == 23'd0;
    assign c_mantissa = c_zero ? 24'd0 : {1'b1, l1_c[22:0]};

    // Decode the FP32 vs1 element
    assign float_exponent = l1_a[30:23];
    assign float_zero = float_exponent == 8'd0;
    assign float_nan = float_exponent == 8'hFF && l1_a[22:0] != 23'd0;
    assign float_inf = float_exponent == 8'hFF && l1_a[22:0] == 23'd0;
    assign float_mantissa = {1'b1, l1_a[22:0]};

    // Decode the BF16 multiplicand and multiplier
    assign multiplicand_exponent = l1_a[14:7];
    assign multiplicand_zero = multiplicand_exponent == 8'd0;
    assign multiplicand_nan = multiplicand_exponent == 8'hFF && l1_a[6:0] != 7'd0;
    assign multiplicand_inf = multiplicand_exponent == 8'hFF && l1_a[6:0] == 7'd0;
    assign multiplier_exponent = l1_b[14:7];
    assign multiplier_zero = multiplier_exponent == 8'd0;
    assign multiplier_nan = multiplier_exponent == 8'hFF && l1_b[6:0] != 7'd0;
    assign multiplier_inf = multiplier_exponent == 8'hFF && l1_b[6:0] == 7'd0;

    // Multiply the 8-bit mantissas exactly
    assign product = {1'b1, l1_a[6:0]} * {1'b1, l1_b[6:0]};

    // Normalize the product to a 24-bit mantissa with its leading one at bit 23
    assign product_high = product[15];
    assign product_mantissa = product_high ? {product, 8'd0} : {product[14:0], 9'd0};

    // Form both product exponents ahead of the multiplier's top bit
    // The product exponent has no range limit, so it is kept as a 10-bit signed value and
    // the result's range is checked only after rounding.
    assign exponent_sum = {1'b0, multiplicand_exponent} + {1'b0, multiplier_exponent};
    assign product_exponent_high = {1'b0, exponent_sum} - 10'd126;
    assign product_exponent_low = {1'b0, exponent_sum} - 10'd127;
    assign difference_high = {2'b0, c_exponent} - product_exponent_high;
    assign difference_low = {2'b0, c_exponent} - product_exponent_low;
    assign difference_float = {2'b0, c_exponent} - {2'b0, float_exponent};

    // Select the second addend: the product or the FP32 vs1 element
    assign term_zero = l1_multiply ? multiplicand_zero || multiplier_zero : float_zero;
    assign term_sign = l1_multiply ? l1_a[15] ^ l1_b[15] : l1_a[31];

    always_comb begin
        if (term_zero) begin
            term_mantissa = 24'd0;
        end else if (l1_multiply) begin
            term_mantissa = product_mantissa;
        end else begin
            term_mantissa = float_mantissa;
        end
    end

    always_comb begin
        if (!l1_multiply) begin
            term_exponent = {2'b0, float_exponent};
            exponent_difference = difference_float;
        end else if (product_high) begin
            term_exponent = product_exponent_high;
            exponent_difference = difference_high;
        end else begin
            term_exponent = product_exponent_low;
            exponent_difference = difference_low;
        end
    end

    // Resolve NaN and infinity operands
    always_comb begin
        if (l1_multiply) begin
            term_nan = multiplicand_nan
                    || multiplier_nan
                    || (multiplicand_inf && multiplier_zero)
                    || (multiplier_inf && multiplicand_zero);
            term_inf = multiplicand_inf || multiplier_inf;
        end else begin
            term_nan = float_nan;
            term_inf = float_inf;
        end
    end

    assign special_nan = term_nan || c_nan || (term_inf && c_inf && (term_sign != l1_c[31]));
    assign special_inf = term_inf || c_inf;
    assign special_sign = term_inf ? term_sign : l1_c[31];

    // An exact zero sum is -0 only when both addends are -0
    assign negative_zero = term_zero && c_zero && term_sign && l1_c[31];

    // Compare vs2 (operand c) with vs1 (operand a)
    // Zeros compare as +0, so -0 == +0 and subnormals equal zero.
    assign compare_c_magnitude = c_zero ? 31'd0 : l1_c[30:0];
    assign compare_a_magnitude = float_zero ? 31'd0 : l1_a[30:0];
    assign compare_c_negative = l1_c[31] && !c_zero;
    assign compare_a_negative = l1_a[31] && !float_zero;
    assign magnitude_equal = compare_c_magnitude == compare_a_magnitude;
    assign magnitude_less = compare_c_magnitude < compare_a_magnitude;
    assign is_equal = compare_c_negative == compare_a_negative && magnitude_equal;

    always_comb begin
        if (compare_c_negative != compare_a_negative) begin
            is_less = compare_c_negative;
        end else if (compare_c_negative) begin
            is_less = !magnitude_less && !magnitude_equal;
        end else begin
            is_less = magnitude_less;
        end
    end

    assign compare_result = !c_nan
                         && !float_nan
                         && ((l1_equal && is_equal) || (l1_less && is_less));

    logic [23:0] l2_c_mantissa;
    logic [7:0]  l2_c_exponent;
    logic        l2_c_sign;
    logic        l2_c_zero;
    logic [23:0] l2_term_mantissa;
    logic [9:0]  l2_term_exponent;
    logic        l2_term_sign;
    logic        l2_term_zero;
    logic [9:0]  l2_difference;
    logic        l2_nan;
    logic        l2_inf;
    logic        l2_inf_sign;
    logic        l2_negative_zero;
    logic        l2_compare;

    always_ff @(posedge multiply_clk) begin
        l2_c_mantissa <= c_mantissa;
        l2_c_exponent <= c_exponent;
        l2_c_sign <= l1_c[31];
        l2_c_zero <= c_zero;
        l2_term_mantissa <= term_mantissa;
        l2_term_exponent <= term_exponent;
        l2_term_sign <= term_sign;
        l2_term_zero <= term_zero;
        l2_difference <= exponent_difference;
        l2_nan <= special_nan;
        l2_inf <= special_inf;
        l2_inf_sign <= special_sign;
        l2_negative_zero <= negative_zero;
        l2_compare <= compare_result;
    end

    // L2: order and align the addends

    logic        difference_negative;
    logic [9:0]  difference_magnitude;
    logic [4:0]  shift;
    logic        mantissa_less;
    logic        swap;
    logic [23:0] big_mantissa;
    logic [23:0] small_mantissa;
    logic [9:0]  big_exponent;
    logic        big_sign;
    logic [26:0] shifted;
    logic [23:0] lost_mask;
    logic        lost_sticky;
    logic [26:0] aligned;

    // Take the shift from the exponent difference alone
    // When the exponents are equal the shift is zero whichever addend is larger.
    assign difference_negative = l2_difference[9];
    assign difference_magnitude = difference_negative ? -l2_difference : l2_difference;
    assign shift = difference_magnitude > 10'd31 ? 5'd31 : difference_magnitude[4:0];

    // Put the larger magnitude first so a subtraction never goes negative
    assign mantissa_less = l2_c_mantissa < l2_term_mantissa;
    assign swap = l2_c_zero
               || (!l2_term_zero && (difference_negative || (l2_difference == 10'd0 && mantissa_less)));
    assign big_mantissa = swap ? l2_term_mantissa : l2_c_mantissa;
    assign small_mantissa = swap ? l2_c_mantissa : l2_term_mantissa;
    assign big_exponent = swap ? l2_term_exponent : {2'b0, l2_c_exponent};
    assign big_sign = swap ? l2_term_sign : l2_c_sign;

    // Shift right into a frame with guard, round and sticky bits
    assign shifted = {small_mantissa, 3'd0} >> shift;

    // Fold every bit shifted below the sticky position into it
    always_comb begin
        for (int bit_index = 0; bit_index < 24; bit_index++) begin
            lost_mask[bit_index] = 5'(bit_index + 4) <= shift;
        end
    end

    assign lost_sticky = (small_mantissa & lost_mask) != 24'd0;
    assign aligned = {shifted[26:1], shifted[0] || lost_sticky};

    logic [23:0] l3_big_mantissa;
    logic [26:0] l3_aligned;
    logic [9:0]  l3_exponent;
    logic        l3_sign;
    logic        l3_subtract;
    logic        l3_nan;
    logic        l3_inf;
    logic        l3_inf_sign;
    logic        l3_negative_zero;
    logic        l3_compare;

    always_ff @(posedge align_clk) begin
        l3_big_mantissa <= big_mantissa;
        l3_aligned <= aligned;
        l3_exponent <= big_exponent;
        l3_sign <= big_sign;
        l3_subtract <= l2_c_sign ^ l2_term_sign;
        l3_nan <= l2_nan;
        l3_inf <= l2_inf;
        l3_inf_sign <= l2_inf_sign;
        l3_negative_zero <= l2_negative_zero;
        l3_compare <= l2_compare;
    end

    // L3: add and count leading zeros

    logic [27:0] augend;
    logic [27:0] addend;
    logic [27:0] sum;
    logic [4:0]  leading_zeros;

    assign augend = {1'b0, l3_big_mantissa, 3'd0};
    assign addend = {1'b0, l3_aligned};
    assign sum = l3_subtract ? augend - addend : augend + addend;

    // Count leading zeros of the sum
    always_comb begin
        leading_zeros = 5'd27;
        for (int bit_index = 0; bit_index < 28; bit_index++) begin
            if (sum[bit_index]) begin
                leading_zeros = 5'(27 - bit_index);
            end
        end
    end

    logic [27:0] l4_sum;
    logic [4:0]  l4_leading_zeros;
    logic        l4_sum_zero;
    logic [9:0]  l4_exponent;
    logic        l4_sign;
    logic        l4_nan;
    logic        l4_inf;
    logic        l4_inf_sign;
    logic        l4_negative_zero;
    logic        l4_compare;

    always_ff @(posedge add_clk) begin
        l4_sum <= sum;
        l4_leading_zeros <= leading_zeros;
        l4_sum_zero <= sum == 28'd0;
        l4_exponent <= l3_exponent;
        l4_sign <= l3_sign;
        l4_nan <= l3_nan;
        l4_inf <= l3_inf;
        l4_inf_sign <= l3_inf_sign;
        l4_negative_zero <= l3_negative_zero;
        l4_compare <= l3_compare;
    end

    // L4: normalize and round

    logic [27:0] normalized;
    logic [23:0] mantissa;
    logic        guard;
    logic        sticky;
    logic        round_up;
    logic [22:0] fraction;
    logic        round_carry;
    logic [9:0]  exponent_plain;
    logic [9:0]  exponent_carry;
    logic [9:0]  exponent;
    logic        overflow;
    logic        underflow;
    logic [31:0] normal_result;

    // Shift the leading one to bit 27
    assign normalized = l4_sum << l4_leading_zeros;
    assign mantissa = normalized[27:4];
    assign guard = normalized[3];
    assign sticky = normalized[2:0] != 3'd0;

    // Round to nearest, ties to even
    assign round_up = guard && (sticky || mantissa[0]);
    assign fraction = mantissa[22:0] + {22'd0, round_up};
    assign round_carry = round_up && mantissa == 24'hFF_FFFF;

    // Form both exponents so the rounding carry only selects
    assign exponent_plain = l4_exponent + 10'd1 - {5'd0, l4_leading_zeros};
    assign exponent_carry = l4_exponent + 10'd2 - {5'd0, l4_leading_zeros};
    assign exponent = round_carry ? exponent_carry : exponent_plain;

    // Flag results below the smallest normal and above the largest finite
    assign overflow = !exponent[9] && (exponent[8] || exponent[7:0] == 8'hFF);
    assign underflow = exponent[9] || exponent == 10'd0;
    assign normal_result = {l4_sign, exponent[7:0], fraction};

    logic [31:0] vw_normal;
    logic        vw_nan;
    logic        vw_inf;
    logic        vw_inf_sign;
    logic        vw_sum_zero;
    logic        vw_negative_zero;
    logic        vw_overflow;
    logic        vw_underflow;
    logic        vw_sign;

    assign vw_sign = vw_normal[31];

    always_ff @(posedge round_clk) begin
        vw_normal <= normal_result;
        vw_nan <= l4_nan;
        vw_inf <= l4_inf;
        vw_inf_sign <= l4_inf_sign;
        vw_sum_zero <= l4_sum_zero;
        vw_negative_zero <= l4_negative_zero;
        vw_overflow <= overflow;
        vw_underflow <= underflow;
        compare <= l4_compare;
    end

    // VW: substitute special results
    // The final select sits in VW, whose only other logic is the register file write mux.
    always_comb begin
        if (vw_nan) begin
            result = CANONICAL_NAN;
        end else if (vw_inf) begin
            result = {vw_inf_sign, 8'hFF, 23'd0};
        end else if (vw_sum_zero) begin
            result = {vw_negative_zero, 31'd0};
        end else if (vw_overflow) begin
            result = {vw_sign, 8'hFF, 23'd0};
        end else if (vw_underflow) begin
            result = {vw_sign, 31'd0};
        end else begin
            result = vw_normal;
        end
    end

endmodule
