// ============================================================================
// fp_mul.sv  Coefficient by operand product, rounded to 28 bits
// ============================================================================

module fp_mul (
    input  logic        clk,
    input  logic        rst,

    input  logic        in_valid,
    input  logic [35:0] coef,
    input  logic [31:0] opnd,
    input  logic        negate,

    output logic        out_valid,
    output logic        out_sign,
    output logic [7:0]  out_exp,
    output logic [27:0] out_sig,
    output logic        out_zero,
    output logic        out_overflow
);

    // ------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------

    logic [27:0] coef_sig;
    logic [23:0] opnd_sig;
    logic        input_zero;

    assign coef_sig   = {1'b1, coef[26:0]};
    assign opnd_sig   = {1'b1, opnd[22:0]};
    assign input_zero = (coef[34:27] == 8'd0) || (opnd[30:23] == 8'd0);

    logic        mul_valid;
    logic [35:0] pp_low_low;
    logic [23:0] pp_low_high;
    logic [27:0] pp_high_low;
    logic [15:0] pp_high_high;
    logic [9:0]  mul_exp;
    logic        mul_sign, mul_zero;

    always_ff @(posedge clk) begin
        pp_low_low      <= coef_sig[17:0]  * opnd_sig[17:0];
        pp_low_high     <= coef_sig[17:0]  * opnd_sig[23:18];
        pp_high_low     <= coef_sig[27:18] * opnd_sig[17:0];
        pp_high_high    <= coef_sig[27:18] * opnd_sig[23:18];
        mul_exp         <= {2'b00, coef[34:27]} + {2'b00, opnd[30:23]} - 10'd127;
        mul_sign        <= coef[35] ^ opnd[31] ^ negate;
        mul_zero        <= input_zero;
    end

    // ------------------------------------------------------------------------
    // Product sum
    // ------------------------------------------------------------------------

    logic        sum_valid;
    logic [51:0] product;
    logic [9:0]  sum_exp;
    logic        sum_sign, sum_zero;

    always_ff @(posedge clk) begin
        product         <= {pp_high_high, pp_low_low}
                         + {10'd0, pp_low_high, 18'd0}
                         + {6'd0, pp_high_low, 18'd0};
        sum_exp         <= mul_exp;
        sum_sign        <= mul_sign;
        sum_zero        <= mul_zero;
    end

    // ------------------------------------------------------------------------
    // Normalize and round decision
    // ------------------------------------------------------------------------

    // The exponent classes are formed for all three possible increments (a
    // significand product of 2.0 or more, a rounding carry) while the product
    // is normalized, and the right one is picked in the next stage.
    logic [27:0] norm_sig;
    logic        norm_round, norm_sticky, norm_increment, norm_carry;

    always_comb begin
        if (product[51]) begin
            norm_sig    = product[51:24];
            norm_round  = product[23];
            norm_sticky = |product[22:0];
        end else begin
            norm_sig    = product[50:23];
            norm_round  = product[22];
            norm_sticky = |product[21:0];
        end
        norm_increment = norm_round && (norm_sticky || norm_sig[0]);
        norm_carry     = norm_increment && (&norm_sig);
    end

    logic [9:0] exp_option [3];

    always_comb
        for (int k = 0; k < 3; k++)
            exp_option[k] = sum_exp + 10'(k);

    logic        rnd_valid;
    logic [27:0] rnd_sig;
    logic        rnd_increment, rnd_carry, rnd_high;
    logic [7:0]  rnd_exp [3];
    logic        rnd_low [3];
    logic        rnd_top [3];
    logic        rnd_sign, rnd_zero;

    always_ff @(posedge clk) begin
        rnd_sig        <= norm_sig;
        rnd_increment  <= norm_increment;
        rnd_carry      <= norm_carry;
        rnd_high       <= product[51];
        rnd_sign       <= sum_sign;
        rnd_zero       <= sum_zero;
        for (int k = 0; k < 3; k++) begin
            rnd_exp[k] <= exp_option[k][7:0];
            rnd_low[k] <= $signed(exp_option[k]) <= 0;
            rnd_top[k] <= $signed(exp_option[k]) >= 255;
        end
    end

    // ------------------------------------------------------------------------
    // Round and flush
    // ------------------------------------------------------------------------

    logic [1:0]  pick;
    logic [27:0] rounded_sig;
    logic        flush, saturate;

    always_comb begin
        pick        = 2'(rnd_high) + 2'(rnd_carry);
        rounded_sig = rnd_sig + {27'd0, rnd_increment};
        flush       = rnd_zero || rnd_low[pick];
        saturate    = !rnd_zero && rnd_top[pick];
    end

    always_ff @(posedge clk) begin
        out_sign     <= rnd_sign;
        out_zero     <= flush;
        out_overflow <= rnd_valid && saturate;
        if (saturate) begin
            out_sig <= '1;
            out_exp <= 8'd254;
        end else begin
            out_sig <= rnd_carry ? 28'h800_0000 : rounded_sig;
            out_exp <= rnd_exp[pick];
        end
    end

    // ------------------------------------------------------------------------
    // Valid pipeline
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            mul_valid <= 1'b0;
            sum_valid <= 1'b0;
            rnd_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            mul_valid <= in_valid;
            sum_valid <= mul_valid;
            rnd_valid <= sum_valid;
            out_valid <= rnd_valid;
        end
    end

endmodule
