// ============================================================================
// term_align.sv  Pre-aligner for the two terms of one add
// ============================================================================

module term_align (
    input  logic        clk,
    input  logic        rst,

    input  logic [3:0]  in_target,
    input  logic        in1_valid,
    input  logic        in1_sign,
    input  logic [7:0]  in1_exp,
    input  logic [27:0] in1_sig,
    input  logic        in1_zero,
    input  logic        in2_valid,
    input  logic        in2_sign,
    input  logic [7:0]  in2_exp,
    input  logic [27:0] in2_sig,
    input  logic        in2_zero,

    output logic        out_valid,
    output logic [3:0]  out_target,
    output logic [15:0] out_hit,
    output logic [1:0]  out_present,
    output logic [1:0]  out_sign,
    output logic [42:0] out_field [2],
    output logic [3:0]  out_block,
    output logic [3:0]  out_below [2]
);

    // ------------------------------------------------------------------------
    // Field and block of each term
    // ------------------------------------------------------------------------

    logic [3:0]  block   [2];
    logic [42:0] field   [2];
    logic [1:0]  present;

    always_comb begin
        block[0] = in1_zero ? 4'd0 : in1_exp[7:4];
        block[1] = in2_zero ? 4'd0 : in2_exp[7:4];
        field[0] = in1_zero ? 43'd0 : {15'd0, in1_sig} << in1_exp[3:0];
        field[1] = in2_zero ? 43'd0 : {15'd0, in2_sig} << in2_exp[3:0];
        present  = {in2_valid, in1_valid};
    end

    // ------------------------------------------------------------------------
    // Largest block of the terms and the distance of each term below it
    // ------------------------------------------------------------------------

    logic [3:0] top;

    always_comb begin
        case (present)
            2'b01:   top = block[0];
            2'b10:   top = block[1];
            default: top = (block[0] > block[1]) ? block[0] : block[1];
        endcase
    end

    always_ff @(posedge clk) begin
        out_target   <= in_target;
        out_present  <= present;
        out_sign[0]  <= in1_sign && !in1_zero;
        out_sign[1]  <= in2_sign && !in2_zero;
        out_field[0] <= field[0];
        out_field[1] <= field[1];
        out_block    <= top;
        out_below[0] <= top - block[0];
        out_below[1] <= top - block[1];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            out_hit   <= '0;
        end else begin
            out_valid <= |present;
            out_hit   <= |present ? 16'(1) << in_target : 16'd0;
        end
    end

endmodule
