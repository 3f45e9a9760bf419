// ============================================================================
// align_equiv.sv  Shift forms of operand_align compared
// ============================================================================

module align_equiv (
    input  logic        clk,

    input  logic [9:0]  in_frame,
    input  logic [7:0]  in_coef_exp,
    input  logic [30:0] in_operand,
    input  logic        in_sign
);

    // ------------------------------------------------------------------------
    // Both forms on the same inputs
    // ------------------------------------------------------------------------

    // A planted fault gives the multiplier form a frame one higher, which
    // moves every shift by one.
    logic [9:0] mult_frame;

`ifdef ALIGN_PLANTED_FRAME
    assign mult_frame = in_frame + 10'd1;
`else
    assign mult_frame = in_frame;
`endif

    logic [36:0] lut_field, mult_field;
    logic        lut_overflow, mult_overflow;

    operand_align #(
        .MULT_SHIFT    (1'b0)
    ) u_lut (
        .clk           (clk),
        .in_frame      (in_frame),
        .in_coef_exp   (in_coef_exp),
        .in_operand    (in_operand),
        .in_sign       (in_sign),
        .out_field     (lut_field),
        .out_overflow  (lut_overflow)
    );

    operand_align #(
        .MULT_SHIFT    (1'b1)
    ) u_mult (
        .clk           (clk),
        .in_frame      (mult_frame),
        .in_coef_exp   (in_coef_exp),
        .in_operand    (in_operand),
        .in_sign       (in_sign),
        .out_field     (mult_field),
        .out_overflow  (mult_overflow)
    );

    // ------------------------------------------------------------------------
    // Edges since the start
    // ------------------------------------------------------------------------

    // Only the counter has an initial value. The pipeline registers start
    // free, as they do in the device without a reset.
    logic [1:0] edges;

    initial edges = 2'd0;

    always_ff @(posedge clk)
        if (edges != 2'd3)
            edges <= edges + 2'd1;

    // ------------------------------------------------------------------------
    // Outputs equal once the pipeline is full
    // ------------------------------------------------------------------------

    // Planted faults
`ifdef ALIGN_PLANTED_EARLY
    localparam logic [1:0] FILLED = 2'd2;
`else
    localparam logic [1:0] FILLED = 2'd3;
`endif

`ifdef ALIGN_PLANTED_FIELD
    localparam logic [36:0] PLANTED = 37'h0_0000_0400;
`else
    localparam logic [36:0] PLANTED = 37'd0;
`endif

    always_comb
        if (edges >= FILLED) begin
            assert (mult_field == (lut_field ^ PLANTED));
            assert (mult_overflow == lut_overflow);
        end

endmodule
