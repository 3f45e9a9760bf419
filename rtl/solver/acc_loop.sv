// ============================================================================
// acc_loop.sv  Accumulator bank with its one-cycle add loop
// ============================================================================

module acc_loop (
    input  logic        clk,
    input  logic        rst,
    input  logic        clear,

    input  logic        term_valid,
    input  logic [3:0]  term_target,
    input  logic [15:0] term_hit,
    input  logic [1:0]  term_present,
    input  logic [1:0]  term_sign,
    input  logic [42:0] term_field [2],
    input  logic [3:0]  term_block,
    input  logic [3:0]  term_below [2],

    input  logic [15:0] take_hit,
    input  logic        take_clear,
    output logic [3:0]  take_block,
    output logic        take_touched,

    input  logic [3:0]  read_addr,
    output logic [65:0] read_value
);

    // ------------------------------------------------------------------------
    // Bank state
    // ------------------------------------------------------------------------

    // The block exponents and touched bits are kept in flops and updated one
    // stage ahead of the values, so the add loop gets its selects registered.
    logic [3:0]  block_exp [16];
    logic [15:0] touched;

    (* ram_style = "distributed" *) logic [65:0] acc_mem [16];

    // ------------------------------------------------------------------------
    // Stage X1: block of the sum
    // ------------------------------------------------------------------------

    // Each entry compares its own block exponent with the largest term block,
    // so the exponent update stays local to the entry.
    logic [3:0] cur_block;
    logic       cur_touched;
    logic [4:0] cur_diff;

    always_comb begin
        cur_block = '0;
        for (int i = 0; i < 16; i++)
            cur_block |= term_hit[i] ? block_exp[i] : 4'd0;
        cur_touched = |(term_hit & touched);
        cur_diff    = {1'b0, cur_block} - {1'b0, term_block};
    end

    always_ff @(posedge clk) begin
        if (rst || clear) begin
            touched <= '0;
            for (int i = 0; i < 16; i++)
                block_exp[i] <= 4'd0;
        end else begin
            for (int i = 0; i < 16; i++) begin
                if (term_hit[i]) begin
                    if (!touched[i] || block_exp[i] < term_block)
                        block_exp[i] <= term_block;
                    touched[i] <= 1'b1;
                end else if (take_hit[i] && take_clear) begin
                    touched[i] <= 1'b0;
                end
            end
        end
    end

    logic [3:0] take_select;

    always_comb begin
        take_select = '0;
        for (int i = 0; i < 16; i++)
            take_select |= take_hit[i] ? block_exp[i] : 4'd0;
    end

    always_ff @(posedge clk) begin
        take_block   <= take_select;
        take_touched <= |(take_hit & touched);
    end

    logic        x2_valid;
    logic [3:0]  x2_target;
    logic        x2_touched;
    logic [4:0]  x2_diff;
    logic [1:0]  x2_present;
    logic [1:0]  x2_sign;
    logic [42:0] x2_field [2];
    logic [3:0]  x2_below [2];
    logic [1:0]  x2_low16_zero, x2_low32_zero;

    always_ff @(posedge clk) begin
        x2_target  <= term_target;
        x2_touched <= cur_touched;
        x2_diff    <= cur_diff;
        x2_present <= term_present;
        x2_sign    <= term_sign;
        for (int t = 0; t < 2; t++) begin
            x2_field[t]      <= term_field[t];
            x2_below[t]      <= term_below[t];
            x2_low16_zero[t] <= term_field[t][15:0] == 16'd0;
            x2_low32_zero[t] <= term_field[t][31:0] == 32'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Stage X2: terms shifted to the block of the sum
    // ------------------------------------------------------------------------

    // When the accumulator block is above the largest term block, the terms
    // move down by the difference, otherwise the accumulator does. A term is
    // kept only when its total distance is 3 blocks or less, so the distance
    // is formed from its low two bits and a carry.
    logic       lift_small, lift_large;
    logic [1:0] lift;
    logic [1:0] shift_acc;
    logic       keep_acc;
    logic [65:0] term_part [2];
    logic [1:0]  term_carry;

    always_comb begin
        lift_small = x2_touched && !x2_diff[4] && x2_diff[3:2] == 2'b00;
        lift_large = x2_touched && !x2_diff[4] && x2_diff[3:2] != 2'b00;
        lift       = lift_small ? x2_diff[1:0] : 2'd0;
        keep_acc   = x2_touched && (!x2_diff[4] || (x2_diff[3:2] == 2'b11 && x2_diff[1:0] != 2'b00));
        shift_acc  = x2_diff[4] ? 2'(-x2_diff[1:0]) : 2'd0;
    end

    // A negative term is formed as the complement of the shifted magnitude
    // plus a carry of one exactly when no one bit of the field was shifted
    // out.
    for (genvar t = 0; t < 2; t++) begin : g_term
        logic [2:0]  distance;
        logic [65:0] magnitude;
        logic        exact, keep;

        always_comb begin
            distance = {1'b0, x2_below[t][1:0]} + {1'b0, lift};
            keep     = x2_present[t] && x2_below[t][3:2] == 2'b00 && !distance[2] && !lift_large;
            case (distance[1:0])
                2'd0:    magnitude = {7'd0, x2_field[t], 16'd0};
                2'd1:    magnitude = {23'd0, x2_field[t]};
                2'd2:    magnitude = {39'd0, x2_field[t][42:16]};
                default: magnitude = {55'd0, x2_field[t][42:32]};
            endcase
            case (distance[1:0])
                2'd2:    exact = x2_low16_zero[t];
                2'd3:    exact = x2_low32_zero[t];
                default: exact = 1'b1;
            endcase
            if (!keep) begin
                term_part[t]  = '0;
                term_carry[t] = 1'b0;
            end else if (x2_sign[t]) begin
                term_part[t]  = ~magnitude;
                term_carry[t] = exact;
            end else begin
                term_part[t]  = magnitude;
                term_carry[t] = 1'b0;
            end
        end
    end

    logic        a_valid;
    logic [3:0]  a_target;
    logic        a_use_loop;
    logic [65:0] a_prefetch;
    logic [1:0]  a_shift_acc;
    logic [65:0] a_term [2];
    logic [1:0]  a_carry;
    logic [65:0] loop_value;

    function automatic logic [65:0] block_shift(input logic [65:0] value,
                                                input logic [1:0]  shift);
        logic [65:0] by16;
        by16 = shift[0] ? {{16{value[65]}}, value[65:16]} : value;
        return shift[1] ? {{32{by16[65]}}, by16[65:32]} : by16;
    endfunction

    // Consecutive adds into one accumulator take the loop register, because
    // the bank copy read here does not hold the sum of the previous cycle.
    // The bank copy is shifted here, and the loop register in the loop.
    logic same_target;
    assign same_target = a_valid && (a_target == x2_target);

    always_ff @(posedge clk) begin
        a_target    <= x2_target;
        a_use_loop  <= same_target && keep_acc;
        a_prefetch  <= (!same_target && keep_acc) ? block_shift(acc_mem[x2_target], shift_acc) : 66'd0;
        a_shift_acc <= shift_acc;
        a_term[0]   <= term_part[0];
        a_term[1]   <= term_part[1];
        a_carry     <= term_carry;
    end

    // ------------------------------------------------------------------------
    // Stage A: add loop
    // ------------------------------------------------------------------------

    // The accumulator and both terms meet in a carry-save stage, with the
    // two term carries in the free low bit and the adder carry input.
    logic [65:0] loop_by16, loop_operand;
    logic [65:0] save_sum, save_carry, loop_sum;

    always_comb begin
        loop_by16    = !a_use_loop ? 66'd0
                     : a_shift_acc[0] ? {{16{loop_value[65]}}, loop_value[65:16]} : loop_value;
        loop_operand = (a_shift_acc[1] ? {{32{loop_by16[65]}}, loop_by16[65:32]} : loop_by16) | a_prefetch;
        save_sum     = loop_operand ^ a_term[0] ^ a_term[1];
        save_carry   = {(loop_operand[64:0] & a_term[0][64:0]) | (loop_operand[64:0] & a_term[1][64:0])
                        | (a_term[0][64:0] & a_term[1][64:0]), a_carry[0]};
        loop_sum     = save_sum + save_carry + {65'd0, a_carry[1]};
    end

    always_ff @(posedge clk) begin
        if (a_valid) begin
            loop_value        <= loop_sum;
            acc_mem[a_target] <= loop_sum;
        end
    end

    assign read_value = acc_mem[read_addr];

    // ------------------------------------------------------------------------
    // Valid pipeline
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst || clear) begin
            x2_valid <= 1'b0;
            a_valid  <= 1'b0;
        end else begin
            x2_valid <= term_valid;
            a_valid  <= x2_valid;
        end
    end

endmodule
