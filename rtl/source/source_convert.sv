// ============================================================================
// source_convert.sv  Rounded integer times 2^e to binary32
// ============================================================================

module source_convert (
    input  logic        clk,
    input  logic        rst,
    input  logic        start,
    input  logic        negative,
    input  logic [25:0] magnitude,
    input  logic [7:0]  exponent,
    output logic [31:0] result
);

    // The magnitude arrives already rounded to 24 significant bits, so the
    // bits below the significand are dropped here. A stage 1 word that is
    // not new is passed on as zero, so the result is +0 in every cycle but
    // the one after a conversion.

    // ------------------------------------------------------------------------
    // Stage 1  leading one, exponent
    // ------------------------------------------------------------------------

    logic [4:0] lead;

    always_comb begin
        lead = '0;
        for (int i = 0; i < 26; i++) begin
            if (magnitude[i]) lead = 5'(i);
        end
    end

    logic               fresh1;
    logic               sign1;
    logic               zero1;
    logic [25:0]        magnitude1;
    logic [4:0]         shift1;
    logic signed [10:0] biased1;

    always_ff @(posedge clk) begin
        if (rst) fresh1 <= 1'b0;
        else     fresh1 <= start;
    end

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
            shift1     <= 5'd25 - lead;
            biased1    <= 11'($signed(exponent)) + 11'(lead) + 11'sd127;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2  normalize
    // ------------------------------------------------------------------------

    // Fraction bits below the hidden one, at bit 25 after the shift
    logic [22:0] aligned;

    assign aligned = 23'((magnitude1 << shift1) >> 2);

    logic        sign2;
    logic        zero2;
    logic [22:0] fraction2;
    logic [7:0]  exponent2;
    logic        underflow2;
    logic        overflow2;

    always_ff @(posedge clk) begin
        if (rst) begin
            sign2      <= 1'b0;
            zero2      <= 1'b1;
            fraction2  <= '0;
            exponent2  <= '0;
            underflow2 <= 1'b1;
            overflow2  <= 1'b0;
        end else begin
            sign2      <= sign1;
            zero2      <= zero1 || !fresh1;
            fraction2  <= aligned;
            exponent2  <= biased1[7:0];
            underflow2 <= biased1 <= 0;
            overflow2  <= biased1 >= 255;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3  range
    // ------------------------------------------------------------------------

    always_comb begin
        if (zero2 || underflow2) result = {sign2 && !zero2, 31'h0};
        else if (overflow2)      result = {sign2, 8'hFE, 23'h7FFFFF};
        else                     result = {sign2, exponent2, fraction2};
    end

endmodule
