// ============================================================================
// term_multiply.sv  Coefficient significand by operand field
// ============================================================================

module term_multiply (
    input  logic        clk,

    input  logic [27:0] in_coef,
    input  logic [35:0] in_field,

    output logic [63:0] out_product
);

    // ------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------

    // Each product is one MULT18X18D with its operands from registers.
    logic [35:0] low_low, low_high;
    logic [27:0] high_low, high_high;

    always_ff @(posedge clk) begin
        low_low   <= in_coef[17:0]  * in_field[17:0];
        low_high  <= in_coef[17:0]  * in_field[35:18];
        high_low  <= in_coef[27:18] * in_field[17:0];
        high_high <= in_coef[27:18] * in_field[35:18];
    end

    // ------------------------------------------------------------------------
    // Sum
    // ------------------------------------------------------------------------

    logic [36:0] middle;
    logic [63:0] outer;

    always_ff @(posedge clk) begin
        middle <= {1'b0, low_high} + {9'd0, high_low};
        outer  <= {high_high, low_low};
    end

    always_ff @(posedge clk)
        out_product <= {outer[63:18] + {9'd0, middle}, outer[17:0]};

endmodule
