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

    input  logic [3:0]        take_block [2],
    input  logic              take_touched [2],
    output logic [3:0]        read_addr,
    input  logic [65:0]       read_value [2],

    input  logic [7:0][3:0]   slot_entry [2],
    input  logic [9:0][31:0]  ih_value,
    input  logic [1:0][31:0]  line_hist,
    input  logic [1:0][31:0]  line_in,
    input  logic              hist_loads,

    output logic              res_valid,
    output logic              res_lane,
    output logic [2:0]        res_kind,
    output logic [3:0]        res_index,
    output logic [31:0]       res_data,
    output logic [31:0]       res_key,
    output logic              res_overflow
);

    localparam logic [2:0] KIND_PLAIN   = 3'd1;
    localparam logic [2:0] KIND_CURRENT = 3'd2;
    localparam logic [2:0] KIND_HISTORY = 3'd3;
    localparam logic [2:0] KIND_LINE    = 3'd4;

    // ------------------------------------------------------------------------
    // R0: request
    // ------------------------------------------------------------------------

    logic       req_lane;
    logic [2:0] req_kind;
    logic [3:0] req_index;
    logic [3:0] req_acc;
    logic       req_keeps;

    always_comb begin
        req_lane  = !ro_issue[0];
        req_kind  = ro_issue[0] ? ro_kind[0] : ro_kind[1];
        req_index = ro_issue[0] ? ro_index[0] : ro_index[1];
        case (req_kind)
            KIND_PLAIN: req_acc = req_index;
            KIND_LINE:  req_acc = 4'd14;
            default:    req_acc = 4'd4 + req_index;
        endcase
        req_keeps = req_kind != KIND_CURRENT;
    end

    // A stored remainder term is sign, exponent and 28-bit significand.
    (* ram_style = "distributed" *) logic [36:0] rem_mem [32];
    logic [31:0] rem_present;

    logic        rem_we, rem_keep;
    logic [4:0]  rem_waddr;
    logic [36:0] rem_wdata;

    always_ff @(posedge clk)
        if (rem_we)
            rem_mem[rem_waddr] <= rem_wdata;

    always_ff @(posedge clk) begin
        if (rst || clear)
            rem_present <= '0;
        else if (rem_we)
            rem_present[rem_waddr] <= rem_keep;
    end

    logic        r1_valid;
    logic        r1_lane;
    logic [2:0]  r1_kind;
    logic [3:0]  r1_index, r1_acc;
    logic        r1_keeps;
    logic [3:0]  r1_entry;
    logic [9:0]  r1_ih_select;

    always_ff @(posedge clk) begin
        r1_lane   <= req_lane;
        r1_kind   <= req_kind;
        r1_index  <= req_index;
        r1_acc    <= req_acc;
        r1_keeps  <= req_keeps;
        r1_entry  <= slot_entry[req_lane][req_index[2:0]];
        r1_ih_select <= '0;
        for (int l = 0; l < 2; l++)
            for (int j = 0; j < 5; j++)
                if (req_lane == 1'(l) && req_index == 4'(j))
                    r1_ih_select[5*l + j] <= 1'b1;
    end

    // ------------------------------------------------------------------------
    // R1: term part value, remainder read
    // ------------------------------------------------------------------------

    // The remainder is stored in R8 and read here, one cycle after issue, so
    // two readouts of one accumulator 8 cycles apart still meet it.
    logic        rem_on;
    logic [36:0] rem_read;

    assign rem_on   = r1_keeps && rem_present[{r1_lane, r1_acc}];
    assign rem_read = rem_mem[{r1_lane, r1_acc}];

    // The Ih value must be the one in force two cycles after issue. The only
    // write it can miss here is a history readout of this pipeline leaving
    // R7 now, which is taken directly.
    logic        r7_valid;
    logic        r7_lane;
    logic [2:0]  r7_kind;
    logic [3:0]  r7_index, r7_acc;
    logic [22:0] r7_sig, r7_sig_up;
    logic [7:0]  r7_exp, r7_exp_up;
    logic        r7_increment, r7_carry;
    logic [27:0] r7_low;
    logic        r7_low_zero, r7_low_ones;
    logic        r7_rest;
    logic        r7_saturate, r7_underflow, r7_exp_ge25;
    logic        r7_sign, r7_zero;

    logic [31:0] ih_read, term_raw;
    logic        ih_bypass;
    logic        term_zero_now;
    logic [3:0]  term_block_now;
    logic        r7_out_zero;
    logic [3:0]  r7_out_block;
    logic [3:0]  bank_block_now, rem_block_now, early_block;

    always_comb begin
        ih_read = '0;
        for (int s = 0; s < 10; s++)
            ih_read |= {32{r1_ih_select[s]}} & ih_value[s];
        ih_bypass = r7_valid && r7_kind == KIND_HISTORY && r7_lane == r1_lane
                    && r7_index == r1_index;
        if (r1_kind == KIND_LINE)
            term_raw = hist_loads ? line_in[r1_lane] : line_hist[r1_lane];
        else if (ih_bypass)
            term_raw = res_data;
        else
            term_raw = ih_read;

        // Exponent flags of a bypassed result come from the R7 registers
        // rather than from its packed word.
        r7_out_zero  = r7_zero || (!r7_saturate && r7_underflow);
        r7_out_block = r7_saturate ? 4'd15 : r7_carry ? r7_exp_up[7:4] : r7_exp[7:4];
        if (r1_kind != KIND_LINE && ih_bypass) begin
            term_zero_now  = r7_out_zero;
            term_block_now = r7_out_zero ? 4'd0 : r7_out_block;
        end else begin
            term_zero_now  = term_raw[30:23] == 8'd0;
            term_block_now = term_zero_now ? 4'd0 : term_raw[30:27];
        end

        // Larger block of the bank and remainder parts, ahead of the term
        bank_block_now = take_touched[r1_lane] ? take_block[r1_lane] : 4'd0;
        rem_block_now  = rem_on ? rem_read[35:32] : 4'd0;
        early_block    = (bank_block_now > rem_block_now) ? bank_block_now : rem_block_now;
    end

    logic        r2_valid;
    logic        r2_lane;
    logic [2:0]  r2_kind;
    logic [3:0]  r2_index, r2_acc;
    logic [3:0]  r2_bank_block;
    logic        r2_bank_on;
    logic [3:0]  r2_term_block;
    logic        r2_term_zero;
    logic [3:0]  r2_early_block;
    logic        r2_half, r2_negate;
    logic        r2_term_on, r2_term_sign;
    logic [26:0] r2_term;
    logic        r2_rem_on, r2_rem_sign;
    logic [3:0]  r2_rem_block;
    logic [42:0] r2_rem_field;

    always_ff @(posedge clk) begin
        r2_lane       <= r1_lane;
        r2_kind       <= r1_kind;
        r2_index      <= r1_index;
        r2_acc        <= r1_acc;
        r2_bank_block <= take_block[r1_lane];
        r2_bank_on    <= take_touched[r1_lane];
        r2_term_zero  <= term_zero_now;
        r2_term_block <= term_block_now;
        r2_early_block <= early_block;
        r2_half       <= r1_kind == KIND_CURRENT && r1_entry[3];
        r2_negate     <= r1_kind == KIND_CURRENT && r1_entry[2];
        r2_term       <= term_raw[26:0];
        case (r1_kind)
            KIND_CURRENT: begin
                r2_term_on   <= 1'b1;
                r2_term_sign <= term_raw[31];
            end
            KIND_HISTORY: begin
                r2_term_on   <= r1_entry[1:0] != 2'd0;
                r2_term_sign <= term_raw[31] ^ (r1_entry[1:0] == 2'd3);
            end
            KIND_LINE: begin
                r2_term_on   <= 1'b1;
                r2_term_sign <= !term_raw[31];
            end
            default: begin
                r2_term_on   <= 1'b0;
                r2_term_sign <= 1'b0;
            end
        endcase
        r2_rem_on    <= rem_on;
        r2_rem_sign  <= rem_read[36];
        r2_rem_block <= rem_read[35:32];
        r2_rem_field <= {15'd0, rem_read[27:0]} << rem_read[31:28];
    end

    // ------------------------------------------------------------------------
    // R2: bank part, term field, common block
    // ------------------------------------------------------------------------

    assign read_addr = r2_acc;

    logic [65:0] bank_raw, bank_scaled;
    logic [42:0] term_field;
    logic [3:0]  part_block [3];
    logic [2:0]  part_on;
    logic [3:0]  merge_block;

    always_comb begin
        bank_raw    = read_value[r2_lane];
        bank_scaled = r2_half ? {bank_raw[65], bank_raw[65:1]} : bank_raw;
        term_field  = r2_term_zero ? 43'd0 : {15'd0, 1'b1, r2_term[22:0], 4'd0} << r2_term[26:23];

        part_block[0] = r2_bank_block;
        part_block[1] = r2_term_block;
        part_block[2] = r2_rem_block;
        part_on       = {r2_rem_on, r2_term_on, r2_bank_on};
        merge_block   = (r2_term_on && r2_term_block > r2_early_block) ? r2_term_block : r2_early_block;
    end

    logic        r3_valid;
    logic        r3_lane;
    logic [2:0]  r3_kind;
    logic [3:0]  r3_index, r3_acc;
    logic [3:0]  r3_block;
    logic [1:0]  r3_shift [3];
    logic [2:0]  r3_keep;
    logic [65:0] r3_bank;
    logic        r3_negate;
    logic [42:0] r3_term_field, r3_rem_field;
    logic        r3_term_sign, r3_rem_sign;

    always_ff @(posedge clk) begin
        r3_lane       <= r2_lane;
        r3_kind       <= r2_kind;
        r3_index      <= r2_index;
        r3_acc        <= r2_acc;
        r3_block      <= merge_block;
        for (int i = 0; i < 3; i++) begin
            logic [3:0] distance;
            distance    = merge_block - part_block[i];
            r3_shift[i] <= distance[1:0];
            r3_keep[i]  <= part_on[i] && distance <= 4'd3;
        end
        r3_bank       <= bank_scaled;
        r3_negate     <= r2_negate;
        r3_term_field <= term_field;
        r3_term_sign  <= r2_term_sign;
        r3_rem_field  <= r2_rem_field;
        r3_rem_sign   <= r2_rem_sign;
    end

    // ------------------------------------------------------------------------
    // R3: align by whole blocks and sum
    // ------------------------------------------------------------------------

    // A negative part is taken as the complement of the shifted value plus a
    // carry of one exactly when no one bit was shifted out. The bank part is
    // negated only in a current readout, which has no remainder part, so two
    // carry slots of the sum are enough.
    function automatic logic [67:0] align_signed(input logic [67:0] value,
                                                 input logic [1:0]  shift);
        logic [67:0] by16;
        by16 = shift[0] ? {{16{value[67]}}, value[67:16]} : value;
        return shift[1] ? {{32{by16[67]}}, by16[67:32]} : by16;
    endfunction

    function automatic logic [67:0] align_term(input logic [42:0] field,
                                               input logic [1:0]  shift);
        case (shift)
            2'd0:    return {9'd0, field, 16'd0};
            2'd1:    return {25'd0, field};
            2'd2:    return {41'd0, field[42:16]};
            default: return {57'd0, field[42:32]};
        endcase
    endfunction

    function automatic logic term_exact(input logic [31:0] low_bits,
                                        input logic [1:0]  shift);
        case (shift)
            2'd2:    return low_bits[15:0] == 16'd0;
            2'd3:    return low_bits == 32'd0;
            default: return 1'b1;
        endcase
    endfunction

    logic [67:0] bank_aligned, term_aligned, rem_aligned;
    logic        bank_exact;
    logic [67:0] part [3];
    logic [1:0]  carry_in;
    logic [67:0] csa_sum, csa_carry;

    always_comb begin
        bank_aligned = align_signed({{2{r3_bank[65]}}, r3_bank}, r3_shift[0]);
        term_aligned = align_term(r3_term_field, r3_shift[1]);
        rem_aligned  = align_term(r3_rem_field, r3_shift[2]);
        case (r3_shift[0])
            2'd1:    bank_exact = r3_bank[15:0] == 16'd0;
            2'd2:    bank_exact = r3_bank[31:0] == 32'd0;
            2'd3:    bank_exact = r3_bank[47:0] == 48'd0;
            default: bank_exact = 1'b1;
        endcase

        part[0]     = !r3_keep[0] ? 68'd0 : r3_negate ? ~bank_aligned : bank_aligned;
        part[1]     = !r3_keep[1] ? 68'd0 : r3_term_sign ? ~term_aligned : term_aligned;
        part[2]     = !r3_keep[2] ? 68'd0 : r3_rem_sign ? ~rem_aligned : rem_aligned;
        carry_in[0] = (r3_keep[0] && r3_negate && bank_exact)
                      || (r3_keep[2] && r3_rem_sign && term_exact(r3_rem_field[31:0], r3_shift[2]));
        carry_in[1] = r3_keep[1] && r3_term_sign && term_exact(r3_term_field[31:0], r3_shift[1]);

        csa_sum   = part[0] ^ part[1] ^ part[2];
        csa_carry = {(part[0][66:0] & part[1][66:0]) | (part[0][66:0] & part[2][66:0])
                     | (part[1][66:0] & part[2][66:0]), carry_in[0]};
    end

    logic        r4_valid;
    logic        r4_lane;
    logic [2:0]  r4_kind;
    logic [3:0]  r4_index, r4_acc;
    logic [3:0]  r4_block;
    logic [67:0] r4_sum;

    always_ff @(posedge clk) begin
        r4_lane  <= r3_lane;
        r4_kind  <= r3_kind;
        r4_index <= r3_index;
        r4_acc   <= r3_acc;
        r4_block <= r3_block;
        r4_sum   <= csa_sum + csa_carry + {67'd0, carry_in[1]};
    end

    // ------------------------------------------------------------------------
    // R4: magnitude and leading one
    // ------------------------------------------------------------------------

    // The leading one is searched in the ones' complement of a negative sum,
    // which runs beside the magnitude adder. It is one place low only when the
    // magnitude is a power of two, which the normalizer catches in its top bit.
    logic        sum_sign;
    logic [66:0] ones;
    logic [15:0] ones_block [5];
    logic [2:0]  lead_block;
    logic [3:0]  lead_bit [5];

    always_comb begin
        sum_sign = r4_sum[67];
        ones     = r4_sum[66:0] ^ {67{sum_sign}};
        for (int b = 0; b < 4; b++)
            ones_block[b] = ones[16*b +: 16];
        ones_block[4] = {13'd0, ones[66:64]};

        lead_block = 3'd0;
        for (int b = 1; b < 5; b++)
            if (ones_block[b] != 16'd0)
                lead_block = 3'(b);

        for (int b = 0; b < 5; b++) begin
            lead_bit[b] = 4'd0;
            for (int i = 0; i < 16; i++)
                if (ones_block[b][i])
                    lead_bit[b] = 4'(i);
        end
    end

    logic        r5_valid;
    logic        r5_lane;
    logic [2:0]  r5_kind;
    logic [3:0]  r5_index, r5_acc;
    logic [3:0]  r5_block;
    logic [66:0] r5_mag;
    logic        r5_sign, r5_zero;
    logic [2:0]  r5_lead_block;
    logic [3:0]  r5_lead_bit;

    always_ff @(posedge clk) begin
        r5_lane       <= r4_lane;
        r5_kind       <= r4_kind;
        r5_index      <= r4_index;
        r5_acc        <= r4_acc;
        r5_block      <= r4_block;
        r5_mag        <= ones + {66'd0, sum_sign};
        r5_sign       <= sum_sign;
        r5_zero       <= r4_sum == 68'd0;
        r5_lead_block <= lead_block;
        case (lead_block)
            3'd4:    r5_lead_bit <= lead_bit[4];
            3'd3:    r5_lead_bit <= lead_bit[3];
            3'd2:    r5_lead_bit <= lead_bit[2];
            3'd1:    r5_lead_bit <= lead_bit[1];
            default: r5_lead_bit <= lead_bit[0];
        endcase
    end

    // ------------------------------------------------------------------------
    // R5: coarse shift by blocks
    // ------------------------------------------------------------------------

    // The window holds the leading one at bit 51 + r, with the bit above it
    // for a power of two and everything down to 52 places below. The shift
    // that brings the leading one to bit 66 is split over this stage and the
    // next.
    logic [67:0] coarse, coarse_by4;
    logic [1:0]  by4;
    logic        below_window;
    logic [9:0]  lead_exp;
    logic [3:0]  sticky_or, rest_or;

    always_comb begin
        case (r5_lead_block)
            3'd4:    coarse = {14'd0, r5_mag[66:13]};
            3'd3:    coarse = {r5_mag[64:0], 3'd0};
            3'd2:    coarse = {r5_mag[48:0], 19'd0};
            3'd1:    coarse = {r5_mag[32:0], 35'd0};
            default: coarse = {r5_mag[16:0], 51'd0};
        endcase
        by4          = 2'd3 - r5_lead_bit[3:2];
        coarse_by4   = coarse << {by4, 2'b00};

        // The bits below the round bit and below the remainder field end at
        // bit 41 - d and 14 - d of the window after the last shift by d. Here
        // the ORs up to bit 38 and 11 of that window are formed for each step
        // of the shift by four, ahead of the shift itself.
        sticky_or = {coarse[26:0] != 27'd0, coarse[30:0] != 31'd0,
                     coarse[34:0] != 35'd0, coarse[38:0] != 39'd0};
        rest_or   = {1'b0, coarse[3:0] != 4'd0, coarse[7:0] != 8'd0, coarse[11:0] != 12'd0};
        below_window = r5_lead_block == 3'd4 && r5_mag[12:0] != 13'd0;
        lead_exp = {3'd0, r5_lead_block, r5_lead_bit} + {2'd0, r5_block, 4'd0} - 10'd43;
    end

    logic        r6_valid;
    logic        r6_lane;
    logic [2:0]  r6_kind;
    logic [3:0]  r6_index, r6_acc;
    logic [67:0] r6_coarse;
    logic [1:0]  r6_lead_bit;
    logic        r6_sticky_or, r6_rest_or;
    logic        r6_below_window;
    logic [9:0]  r6_lead_exp;
    logic        r6_sign, r6_zero;

    always_ff @(posedge clk) begin
        r6_lane         <= r5_lane;
        r6_kind         <= r5_kind;
        r6_index        <= r5_index;
        r6_acc          <= r5_acc;
        r6_coarse       <= coarse_by4;
        r6_lead_bit     <= r5_lead_bit[1:0];
        r6_sticky_or    <= sticky_or[by4];
        r6_rest_or      <= rest_or[by4];
        r6_below_window <= below_window;
        r6_lead_exp     <= lead_exp;
        r6_sign         <= r5_sign;
        r6_zero         <= r5_zero;
    end

    // ------------------------------------------------------------------------
    // R6: fine shift, round decision
    // ------------------------------------------------------------------------

    logic [67:15] fine;
    logic [1:0]  last;
    logic        power_two, rest, sticky, increment, all_ones;
    logic [9:0]  top_exp;

    always_comb begin
        last      = 2'd3 - r6_lead_bit;
        fine      = 53'((r6_coarse << last) >> 15);
        power_two = fine[67];
        top_exp   = r6_lead_exp + {9'd0, power_two};
        rest      = r6_below_window || r6_rest_or
                    || (last <= 2'd2 && r6_coarse[12]) || (last <= 2'd1 && r6_coarse[13])
                    || (last == 2'd0 && r6_coarse[14]);
        sticky    = r6_below_window || r6_sticky_or
                    || (last <= 2'd2 && r6_coarse[39]) || (last <= 2'd1 && r6_coarse[40])
                    || (last == 2'd0 && r6_coarse[41]);
        increment = fine[42] && (sticky || fine[43]);
        all_ones  = &fine[66:43];
    end

    // The rounded significand, its exponent and their classes are prepared
    // here, so the last stage only selects and packs before the result fans
    // out over the tile.
    always_ff @(posedge clk) begin
        r7_lane      <= r6_lane;
        r7_kind      <= r6_kind;
        r7_index     <= r6_index;
        r7_acc       <= r6_acc;
        r7_sig       <= fine[65:43];
        r7_sig_up    <= fine[65:43] + 23'd1;
        r7_exp_up    <= top_exp[7:0] + 8'd1;
        r7_increment <= increment;
        r7_carry     <= increment && all_ones;
        r7_low       <= fine[42:15];
        r7_low_zero  <= fine[42:15] == 28'd0;
        r7_low_ones  <= &fine[42:15];
        r7_rest      <= rest;
        r7_exp       <= top_exp[7:0];
        r7_saturate  <= $signed(top_exp) >= 255 || (top_exp == 10'd254 && increment && all_ones);
        r7_underflow <= $signed(top_exp) < 0 || (top_exp == 10'd0 && !(increment && all_ones));
        r7_exp_ge25  <= $signed(top_exp) >= 25;
        r7_sign      <= r6_sign;
        r7_zero      <= r6_zero;
    end

    // ------------------------------------------------------------------------
    // R7: pack
    // ------------------------------------------------------------------------

    logic [22:0] rounded_sig;
    logic [7:0]  final_exp;

    always_comb begin
        rounded_sig = r7_increment ? r7_sig_up : r7_sig;
        final_exp   = r7_carry ? r7_exp_up : r7_exp;
        if (r7_zero)
            res_data = 32'd0;
        else if (r7_saturate)
            res_data = {r7_sign, 31'h7F7F_FFFF};
        else if (r7_underflow)
            res_data = {r7_sign, 31'd0};
        else
            res_data = {r7_sign, final_exp, r7_carry ? 23'd0 : rounded_sig};

        // Order key for the switch watches: the result mapped to an unsigned
        // integer of the same order, with both zeros on one key
        if (r7_zero || (r7_underflow && !r7_saturate))
            res_key = 32'h8000_0000;
        else if (r7_sign)
            res_key = {1'b0, ~res_data[30:0]};
        else
            res_key = {1'b1, res_data[30:0]};
    end

    assign res_valid    = r7_valid;
    assign res_lane     = r7_lane;
    assign res_kind     = r7_kind;
    assign res_index    = r7_index;
    assign res_overflow = r7_valid && !r7_zero && r7_saturate;

    // ------------------------------------------------------------------------
    // R8: remainder term
    // ------------------------------------------------------------------------

    // The remainder significand is the discarded part truncated to 28 bits,
    // which for a rounding up is 2^28 less the discarded bits, less one more
    // when bits below them are set. It is zero only for no discarded bits, or
    // for all-ones discarded bits with more set below them.
    logic        r8_valid;
    logic        r8_lane;
    logic [2:0]  r8_kind;
    logic [3:0]  r8_acc;
    logic        r8_increment, r8_rest, r8_normal, r8_sign, r8_exists;
    logic [27:0] r8_low;
    logic [7:0]  r8_exp;

    always_ff @(posedge clk) begin
        r8_lane      <= r7_lane;
        r8_kind      <= r7_kind;
        r8_acc       <= r7_acc;
        r8_increment <= r7_increment;
        r8_rest      <= r7_rest;
        r8_normal    <= !r7_zero && !r7_saturate && !r7_underflow && r7_exp_ge25;
        r8_exists    <= r7_increment ? !(r7_low_ones && r7_rest) : !r7_low_zero;
        r8_sign      <= r7_sign;
        r8_low       <= r7_low;
        r8_exp       <= r7_exp;
    end

    logic [27:0] rem_sig;

    always_comb begin
        rem_sig   = r8_increment ? ~r8_low + {27'd0, !r8_rest} : r8_low;
        rem_waddr = {r8_lane, r8_acc};
        rem_we    = r8_valid && r8_kind != KIND_CURRENT;
        rem_keep  = r8_normal && r8_exists;
        rem_wdata = {r8_sign ^ r8_increment, r8_exp - 8'd24, rem_sig};
    end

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
            r8_valid <= 1'b0;
        end else begin
            r1_valid <= ro_issue != 2'b00;
            r2_valid <= r1_valid;
            r3_valid <= r2_valid;
            r4_valid <= r3_valid;
            r5_valid <= r4_valid;
            r6_valid <= r5_valid;
            r7_valid <= r6_valid;
            r8_valid <= r7_valid;
        end
    end

endmodule
