// ============================================================================
// readout.sv  Readout pipeline shared by a lane pair
// ============================================================================

module readout (
    input  logic              clk,
    input  logic              rst,
    input  logic              clear,

    input  logic [1:0]        ro_issue,
    input  logic [2:0]        ro_kind [2],
    input  logic [3:0]        ro_index [2],

    output logic [1:0]        read_take,
    output logic [1:0][3:0]   read_addr,
    input  logic [69:0]       read_value [2],
    input  logic [9:0]        read_frame [2],

    output logic              res_valid,
    output logic              res_lane,
    output logic [2:0]        res_kind,
    output logic [3:0]        res_index,
    output logic [31:0]       res_data,
    output logic              res_overflow
);

    localparam logic [2:0] KIND_PLAIN   = 3'd1;
    localparam logic [2:0] KIND_CURRENT = 3'd2;
    localparam logic [2:0] KIND_LINE    = 3'd4;

    // One frame unit is worth 2^(Q - 316), so the biased exponent of a
    // leading one at p is E0 = p + Q - 189. The pipeline forms S = p + Q + 1
    // and folds the constant into the exponent field and the range tests.
    localparam logic [7:0] FIELD_OFFSET = 8'd66;

    // x >= limit for a constant limit, written out so that yosys builds
    // LUTs instead of a carry chain for every test
    function automatic logic at_least(input logic [10:0] x, input logic [10:0] limit);
        logic result;
        result = 1'b1;
        for (int i = 0; i < 11; i++)
            result = limit[i] ? x[i] && result : x[i] || result;
        return result;
    endfunction

    typedef struct packed {
        logic       lane;
        logic [2:0] kind;
        logic [3:0] index;
        logic [3:0] acc;
        logic       keeps;
    } request_t;

    // ------------------------------------------------------------------------
    // R0: request
    // ------------------------------------------------------------------------

    request_t request;

    always_comb begin
        request.lane  = !ro_issue[0];
        request.kind  = ro_issue[0] ? ro_kind[0] : ro_kind[1];
        request.index = ro_issue[0] ? ro_index[0] : ro_index[1];
        case (request.kind)
            KIND_PLAIN: request.acc = request.index;
            KIND_LINE:  request.acc = 4'd14;
            default:    request.acc = 4'd4 + request.index;
        endcase
        request.keeps = request.kind != KIND_CURRENT;
    end

    logic     r1_valid, r2_valid, r3_valid, r4_valid, r5_valid, r6_valid, r7_valid;
    request_t r1_req, r2_req, r3_req, r4_req, r5_req, r6_req, r7_req;

    always_ff @(posedge clk) begin
        r1_req <= request;
        r2_req <= r1_req;
        r3_req <= r2_req;
        r4_req <= r3_req;
        r5_req <= r4_req;
        r6_req <= r5_req;
        r7_req <= r6_req;
    end

    // ------------------------------------------------------------------------
    // Residual store
    // ------------------------------------------------------------------------

    (* ram_style = "block", no_rw_check *) logic [47:0] rem [32];
    logic [31:0] rem_present;

    logic        rem_we;
    logic [4:0]  rem_waddr;
    logic [47:0] rem_wdata;

    always_ff @(posedge clk)
        if (rem_we)
            rem[rem_waddr] <= rem_wdata;

    always_ff @(posedge clk)
        if (rst || clear)
            rem_present <= '0;
        else if (rem_we)
            rem_present[rem_waddr] <= 1'b1;

    // ------------------------------------------------------------------------
    // R2: bank, frame and residual read
    // ------------------------------------------------------------------------

    // The even lane's bank is read in R2 and the odd lane's in R1, so that a
    // readout pair takes both read ports in one cycle. The residual block
    // RAM takes its address in R1. A residual is written at the edge that
    // ends c+7, so a second readout of the same accumulator sees it only when
    // issued at c+7 or later.
    logic [4:0]  rem_early_addr, rem_raddr;
    logic [47:0] rem_rdata;
    logic [69:0] r3_bank;
    logic [9:0]  r3_frame;
    logic [47:0] r3_residual;

    assign read_take[0]   = r2_valid && !r2_req.lane;
    assign read_addr[0]   = r2_req.acc;
    assign read_take[1]   = r1_valid && r1_req.lane;
    assign read_addr[1]   = r1_req.acc;
    assign rem_early_addr = {r1_req.lane, r1_req.acc};
    assign rem_raddr      = {r2_req.lane, r2_req.acc};

    always_ff @(posedge clk)
        rem_rdata <= rem[rem_early_addr];

    always_ff @(posedge clk) begin
        r3_bank  <= read_value[r2_req.lane];
        r3_frame <= read_frame[r2_req.lane];
        if (r2_req.keeps && rem_present[rem_raddr])
            r3_residual <= rem_rdata;
        else
            r3_residual <= '0;
    end

    // ------------------------------------------------------------------------
    // R3: V = A + R, group flags
    // ------------------------------------------------------------------------

    // V needs 71 bits, because the residual can carry A past the 70-bit range.
    // The leading one is taken from the ones' complement of a negative V. It
    // sits one place low only when |V| is a power of two, and the rounding
    // carry of R6 corrects that case. Its position is the highest bit that
    // differs from the bit above, which keeps the sign bit off a 70-way
    // fanout.
    //
    // The byte flags of the search are formed behind the carry chain, which
    // takes well under half of the cycle, so R4 only has to pick the top byte.
    logic [70:0] sum;
    logic [69:0] change;
    logic [71:0] padded;
    logic [8:0]  group_any;
    logic [2:0]  group_lead [9];
    logic [4:0]  group_zero;

    always_comb begin
        sum    = {r3_bank[69], r3_bank} + {{23{r3_residual[47]}}, r3_residual};
        change = sum[69:0] ^ sum[70:1];
        padded = {2'b00, change};

        for (int g = 0; g < 9; g++) begin
            group_any[g]  = padded[8*g +: 8] != 8'd0;
            group_lead[g] = 3'd0;
            for (int i = 0; i < 8; i++)
                if (padded[8*g + i])
                    group_lead[g] = 3'(i);
        end

        for (int g = 0; g < 5; g++)
            group_zero[g] = sum[8*g +: 8] == 8'd0;
    end

    logic [70:0] r4_sum;
    logic [9:0]  r4_frame;
    logic [8:0]  r4_group_any;
    logic [2:0]  r4_group_lead [9];
    logic [4:0]  r4_group_zero;

    always_ff @(posedge clk) begin
        r4_sum        <= sum;
        r4_frame      <= r3_frame;
        r4_group_any  <= group_any;
        r4_group_zero <= group_zero;
        for (int g = 0; g < 9; g++)
            r4_group_lead[g] <= group_lead[g];
    end

    // ------------------------------------------------------------------------
    // R4: leading one, byte shift
    // ------------------------------------------------------------------------

    // The window holds the 23 fraction bits and the round bit, and the leading
    // one sits just above it. Below the ones' complement sit 24 copies of the
    // sign, so that a negative V below 2^24 comes out exact once the carry of
    // R6 is added. The lead is at most 69, so no bit from above the sum reaches
    // the window.
    //
    // R4 shifts V by whole bytes into a 31-bit field and R5 shifts the field
    // by the bit position. Byte 8 leaves the three lower index bits at zero,
    // so its shift is a last 2:1 select.
    logic        sign;
    logic [3:0]  top_group;
    logic [6:0]  lead;
    logic [93:0] extended, byte_shifted;
    logic [30:0] field;
    logic        low_zero;

    always_comb begin
        sign = r4_sum[70];

        top_group = 4'd0;
        for (int g = 1; g < 9; g++)
            if (r4_group_any[g])
                top_group = 4'(g);
        lead = {top_group, r4_group_lead[top_group]};

        extended     = {r4_sum[69:0], 24'd0};
        byte_shifted = extended;
        for (int k = 2; k >= 0; k--)
            if (top_group[k])
                byte_shifted = byte_shifted >> (8 << k);
        field = top_group[3] ? {1'b0, extended[93:64]} : byte_shifted[30:0];

        // V is zero below the field when every byte of V under byte
        // top_group - 3 is zero.
        low_zero = 1'b1;
        for (int g = 0; g < 5; g++)
            if (at_least({7'd0, top_group}, 11'(g + 4)))
                low_zero = low_zero && r4_group_zero[g];
    end

    logic        r5_sign;
    logic [45:0] r5_value;
    logic [6:0]  r5_lead;
    logic [30:0] r5_field;
    logic        r5_low_zero;
    logic        r5_zero, r5_minus_one;
    logic [9:0]  r5_frame;

    always_ff @(posedge clk) begin
        r5_sign      <= sign;
        r5_value     <= r4_sum[45:0];
        r5_lead      <= lead;
        r5_field     <= field;
        r5_low_zero  <= low_zero;
        r5_zero      <= !sign && r4_group_any == 9'd0;
        r5_minus_one <= sign && r4_group_any == 9'd0;
        r5_frame     <= r4_frame;
    end

    // ------------------------------------------------------------------------
    // R5: bit shift, masks, rounding, exponent
    // ------------------------------------------------------------------------

    // The complement is taken after the shift on the 24 window bits only.
    logic [23:0] shifted;
    logic [6:0]  under_lead;
    logic [8:0]  group_at, group_above;
    logic [7:0]  bit_from;
    logic [45:0] low_mask;
    logic        below_zero;
    logic        round_bit, round_up, carry_in, increment, extend;
    logic [10:0] scale;

    always_comb begin
        shifted = 24'(r5_field >> r5_lead[2:0]) ^ {24{r5_sign}};

        // Bit i of the mask is set below bit q = p - 23.
        for (int g = 0; g < 9; g++) begin
            group_at[g]    = r5_lead[6:3] == 4'(g);
            group_above[g] = at_least({7'd0, r5_lead[6:3]}, 11'(g + 1));
        end
        for (int b = 0; b < 8; b++)
            bit_from[b] = at_least({8'd0, r5_lead[2:0]}, 11'(b));
        for (int i = 0; i < 46; i++)
            low_mask[i] = group_above[(i + 24) / 8]
                          || (group_at[(i + 24) / 8] && bit_from[(i + 24) % 8]);

        for (int b = 0; b < 7; b++)
            under_lead[b] = bit_from[b + 1];
        below_zero = r5_low_zero && (r5_field[6:0] & under_lead) == 7'd0;

        // For a negative V the bits of |V| are the window plus one carried in
        // from below, which arrives only when every bit of V under the window
        // is zero. That carry and a round up never occur together.
        round_bit = shifted[0] ^ (r5_sign && below_zero);
        round_up  = round_bit && (!below_zero || shifted[1]);
        carry_in  = r5_sign && below_zero && shifted[0];
        increment = round_up || carry_in;

        // R' is V mod 2^q, taken down by 2^q when the rounding went the other
        // way.
        extend = r5_sign ? !round_up && !carry_in : round_up;

        // V = -1 has no leading one in its ones' complement. Its window is
        // all ones below a zero, so the rounding carry lifts the exponent by
        // one, and S is taken one lower to make up for it.
        scale = {1'b0, r5_frame} + {4'd0, r5_lead} + {10'd0, !r5_minus_one};
    end

    logic [23:1] r6_fraction;
    logic        r6_increment, r6_extend;
    logic        r6_sign;
    logic [45:0] r6_value, r6_mask;
    logic [7:0]  r6_field;
    logic        r6_high, r6_high_up, r6_low, r6_low_up;
    logic        r6_outside, r6_outside_up;

    always_ff @(posedge clk) begin
        r6_fraction   <= shifted[23:1];
        r6_increment  <= increment;
        r6_extend     <= extend;
        r6_sign       <= r5_sign;
        r6_value      <= r5_value;
        r6_mask       <= low_mask;
        r6_field      <= scale[7:0];
        r6_high       <= !r5_zero && at_least(scale, 11'd445);
        r6_high_up    <= !r5_zero && at_least(scale, 11'd444);
        r6_low        <= r5_zero || !at_least(scale, 11'd191);
        r6_low_up     <= r5_zero || !at_least(scale, 11'd190);
        r6_outside    <= r5_zero || at_least(scale, 11'd445) || !at_least(scale, 11'd191);
        r6_outside_up <= r5_zero || at_least(scale, 11'd444) || !at_least(scale, 11'd190);
    end

    // ------------------------------------------------------------------------
    // R6: round, classify, residual
    // ------------------------------------------------------------------------

    logic [30:0] magnitude;
    logic        carry, saturate, flush, clear_residual;
    logic [47:0] residual;
    logic [31:0] packed_value;

    always_comb begin
        // A carry out of the fraction lifts the exponent field. It is read
        // back from the low exponent bit, whose offset bit is zero, so that
        // saturate and flush sit one LUT behind the add. The residual clear
        // has its own range flags, because a clear shared with the result
        // register drew one LUT between the residual store and the result.
        magnitude      = {r6_field, r6_fraction} + {FIELD_OFFSET, 22'd0, r6_increment};
        carry          = magnitude[23] ^ r6_field[0];
        saturate       = carry ? r6_high_up : r6_high;
        flush          = carry ? r6_low_up : r6_low;
        clear_residual = carry ? r6_outside_up : r6_outside;

        for (int i = 0; i < 46; i++)
            residual[i] = r6_extend ? r6_value[i] || !r6_mask[i] : r6_value[i] && r6_mask[i];
        residual[47:46] = {2{r6_extend}};

        if (saturate)
            packed_value = {r6_sign, 31'h7F7F_FFFF};
        else if (flush)
            packed_value = {r6_sign, 31'd0};
        else
            packed_value = {r6_sign, magnitude};
    end

    logic [31:0] r7_data;
    logic        r7_saturate;
    logic [47:0] r7_residual;

    always_ff @(posedge clk) begin
        r7_data     <= packed_value;
        r7_saturate <= saturate;
        if (clear_residual)
            r7_residual <= '0;
        else
            r7_residual <= residual;
    end

    // ------------------------------------------------------------------------
    // R7: result and residual write
    // ------------------------------------------------------------------------

    assign res_valid    = r7_valid;
    assign res_lane     = r7_req.lane;
    assign res_kind     = r7_req.kind;
    assign res_index    = r7_req.index;
    assign res_data     = r7_data;
    assign res_overflow = r7_valid && r7_saturate;

    assign rem_we    = r7_valid && r7_req.keeps;
    assign rem_waddr = {r7_req.lane, r7_req.acc};
    assign rem_wdata = r7_residual;

    // ------------------------------------------------------------------------
    // Valid pipeline
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst || clear) begin
            r1_valid <= 1'b0;
            r2_valid <= 1'b0;
            r3_valid <= 1'b0;
            r4_valid <= 1'b0;
            r5_valid <= 1'b0;
            r6_valid <= 1'b0;
            r7_valid <= 1'b0;
        end else begin
            r1_valid <= ro_issue != 2'b00;
            r2_valid <= r1_valid;
            r3_valid <= r2_valid;
            r4_valid <= r3_valid;
            r5_valid <= r4_valid;
            r6_valid <= r5_valid;
            r7_valid <= r6_valid;
        end
    end

endmodule
