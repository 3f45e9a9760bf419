// ============================================================================
// operand_align.sv  Operand field in the frame of its accumulator
// ============================================================================

module operand_align (
    input  logic        clk,

    input  logic [9:0]  in_frame,
    input  logic [7:0]  in_coef_exp,
    input  logic [30:0] in_operand,
    input  logic        in_sign,

    output logic [36:0] out_field,
    output logic        out_overflow
);

    // ------------------------------------------------------------------------
    // Shift distance
    // ------------------------------------------------------------------------

    logic [10:0] distance;
    logic        zero;
    logic [23:0] mantissa;
    logic [5:0]  sticky_from;

    always_comb begin
        distance = {1'b0, in_frame} - {3'd0, in_coef_exp} - {3'd0, in_operand[30:23]};
        zero     = in_coef_exp == 8'd0 || in_operand[30:23] == 8'd0;
        mantissa = {1'b1, in_operand[22:0]};

        // Shift from which a one of the mantissa lies below the round bit
        sticky_from = 6'd37;
        for (int i = 22; i >= 0; i--)
            if (mantissa[i])
                sticky_from = 6'(i + 14);
    end

    logic        a_saturate, a_sign;
    logic [5:0]  a_shift;
    logic [23:0] a_mantissa;
    logic [5:0]  a_sticky_from;

    // A distance of 37 to 63 shifts the operand out by itself. Zero, 64 and
    // more, and a negative distance are all shifted by 63, so the shifter has
    // no per-bit force, and saturation is added back at the end.
    logic far;

    assign far = !distance[10] && |distance[9:6];

    always_ff @(posedge clk) begin
        a_shift       <= (zero || far || distance[10]) ? 6'd63 : distance[5:0];
        a_saturate    <= !zero && distance[10];
        a_sign        <= in_sign;
        a_mantissa    <= mantissa;
        a_sticky_from <= sticky_from;
    end

    // ------------------------------------------------------------------------
    // Shift and round decision
    // ------------------------------------------------------------------------

    // The window holds the field and the round bit. The sticky bit comes from
    // the trailing zero count of the mantissa, not from an OR tree per stage.
    logic [36:0] window;
    logic        sticky, increment;

    always_comb begin
        window    = {a_mantissa, 13'd0} >> a_shift;
        sticky    = a_shift >= a_sticky_from;
        increment = window[0] && (sticky || window[1]);
    end

    logic        b_sign, b_increment, b_saturate;
    logic [35:0] b_shifted;

    always_ff @(posedge clk) begin
        b_shifted    <= window[36:1] ^ {36{a_sign}};
        b_increment  <= increment;
        b_sign       <= a_sign;
        b_saturate   <= a_saturate;
        out_overflow <= a_saturate;
    end

    // ------------------------------------------------------------------------
    // Rounded and signed field
    // ------------------------------------------------------------------------

    // The sign is applied with the rounding carry, because -(F + i) equals
    // ~F + (1 - i). A saturated field is 0 here and takes 2^36 - 1 (or its
    // negative) from the second operand, which is a few replicated nets.
    logic [36:0] saturation;

    assign saturation = {b_saturate && b_sign, {35{b_saturate && !b_sign}}, b_saturate};

    always_ff @(posedge clk)
        out_field <= {b_sign, b_shifted} + saturation + 37'(b_increment ^ b_sign);

endmodule
