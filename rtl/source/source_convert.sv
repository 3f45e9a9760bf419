// ============================================================================
// source_convert.sv  Signed integer times 2^e to binary32
// ============================================================================

module source_convert (
    input  logic        clk,
    input  logic        rst,
    input  logic        start,
    input  logic        negative,
    input  logic [24:0] magnitude,
    input  logic [7:0]  exponent,
    output logic [31:0] result
);

    // ------------------------------------------------------------------------
    // Stage 1  leading one, exponent
    // ------------------------------------------------------------------------

    logic [4:0] lead;

    always_comb begin
        lead = '0;
        for (int i = 0; i < 25; i++) begin
            if (magnitude[i]) lead = 5'(i);
        end
    end

    logic               sign1;
    logic               zero1;
    logic [24:0]        magnitude1;
    logic [4:0]         shift1;
    logic signed [10:0] biased1;

    always_ff @(posedge clk) begin
        if (rst) begin
            sign1      <= 1'b0;
            zero1      <= 1'b1;
            magnitude1 <= '0;
            shift1     <= '0;
            biased1    <= '0;
        end else if (start) begin
            sign1      <= negative;
            zero1      <= magnitude == '0;
            magnitude1 <= magnitude;
            shift1     <= 5'd24 - lead;
            biased1    <= 11'($signed(exponent)) + 11'(lead) + 11'sd127;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2  normalize
    // ------------------------------------------------------------------------

    // The magnitude stays below 2^25, so only a leading one at bit 24 leaves
    // a dropped bit, the guard. The sticky bit is always 0.
    logic [24:0] aligned;

    assign aligned = magnitude1 << shift1;

    logic        sign2;
    logic        zero2;
    logic [23:0] significand2;
    logic        round2;
    logic [7:0]  exponent2  [2];
    logic        underflow2 [2];
    logic        overflow2  [2];

    always_ff @(posedge clk) begin
        if (rst) begin
            sign2        <= 1'b0;
            zero2        <= 1'b1;
            significand2 <= '0;
            round2       <= 1'b0;
            for (int k = 0; k < 2; k++) begin
                exponent2[k]  <= '0;
                underflow2[k] <= 1'b1;
                overflow2[k]  <= 1'b0;
            end
        end else begin
            sign2         <= sign1;
            zero2         <= zero1;
            significand2  <= aligned[24:1];
            round2        <= aligned[0] && aligned[1];
            exponent2[0]  <= biased1[7:0];
            exponent2[1]  <= biased1[7:0] + 1'b1;
            underflow2[0] <= biased1 <= 0;
            underflow2[1] <= biased1 <= -1;
            overflow2[0]  <= biased1 >= 255;
            overflow2[1]  <= biased1 >= 254;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3  round to nearest even, range
    // ------------------------------------------------------------------------

    logic [24:0] rounded;
    logic        carry;

    always_comb begin
        rounded = {1'b0, significand2} + {24'h0, round2};
        carry   = rounded[24];

        if (zero2 || underflow2[carry])
            result = {sign2 && !zero2, 31'h0};
        else if (overflow2[carry])
            result = {sign2, 8'hFE, 23'h7FFFFF};
        else if (carry)
            result = {sign2, exponent2[1], rounded[23:1]};
        else
            result = {sign2, exponent2[0], rounded[22:0]};
    end

endmodule
