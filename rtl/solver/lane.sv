// ============================================================================
// lane.sv  Solver lane: program, coefficients, multiplier, add loop
// ============================================================================

module lane (
    input  logic              clk,
    input  logic              rst,
    input  logic              clear,

    input  logic [6:0]        fetch_cycle,
    input  logic              issue_active,
    input  logic [10:0]       state_base,

    output logic [11:0]       j_request,
    output logic [35:0]       a_request,
    output logic [35:0]       b_request,
    input  logic [31:0]       j_bus,
    input  logic [31:0]       a_bus,
    input  logic [31:0]       b_bus,

    input  logic [11:0][31:0] v_value,
    input  logic [31:0]       line_in,

    output logic              ro_issue,
    output logic [2:0]        ro_kind,
    output logic [3:0]        ro_index,
    output logic [3:0]        take_block,
    output logic              take_touched,
    input  logic [3:0]        read_addr,
    output logic [65:0]       read_value,

    input  logic              prog_we,
    input  logic [6:0]        prog_addr,
    input  logic              coef_we,
    input  logic [4:0]        coef_addr,
    input  logic              inv_we,
    input  logic [10:0]       inv_addr,
    input  logic [35:0]       wr_data,

    output logic              overflow
);

    localparam logic [35:0] COEF_ONE = 36'h3F800_0000;

    // ------------------------------------------------------------------------
    // Memories
    // ------------------------------------------------------------------------

    // Program bits 2:0 are reserved and not stored.
    (* ram_style = "block", no_rw_check *) logic [32:0] prog_mem [128];
    (* no_rw_check *) logic [35:0] inv_mem [1536];
    (* ram_style = "block", no_rw_check *) logic [35:0] coef_mem [32];

    logic [32:0] prog_rdata;
    logic [35:0] inv_rdata, coef_rdata;
    logic [10:0] inv_raddr;
    logic [4:0]  coef_raddr;

    always_ff @(posedge clk) begin
        if (prog_we)
            prog_mem[prog_addr] <= wr_data[35:3];
        prog_rdata <= prog_mem[fetch_cycle];
    end

    always_ff @(posedge clk) begin
        if (inv_we)
            inv_mem[inv_addr] <= wr_data;
        inv_rdata <= inv_mem[inv_raddr];
    end

    always_ff @(posedge clk) begin
        if (coef_we)
            coef_mem[coef_addr] <= wr_data;
        coef_rdata <= coef_mem[coef_raddr];
    end

    // ------------------------------------------------------------------------
    // Program fetch and decode
    // ------------------------------------------------------------------------

    logic [35:3] word;

    always_ff @(posedge clk)
        word <= prog_rdata;

    logic [1:0] w_p1_kind;
    logic [5:0] w_p1_index;
    logic [3:0] w_p1_vector;
    logic       w_p1_negate;
    logic [1:0] w_p2_kind;
    logic [5:0] w_p2_index;
    logic       w_p2_negate;
    logic [3:0] w_target;
    logic [2:0] w_ro_kind;
    logic [3:0] w_ro_index;

    assign w_p1_kind   = word[35:34];
    assign w_p1_index  = word[33:28];
    assign w_p1_vector = word[27:24];
    assign w_p1_negate = word[23];
    assign w_p2_kind   = word[22:21];
    assign w_p2_index  = word[20:15];
    assign w_p2_negate = word[14];
    assign w_target    = word[13:10];
    assign w_ro_kind   = word[9:7];
    assign w_ro_index  = word[6:3];

    // One-hot bus requests of the coming issue cycle, merged over the lanes
    // by the tile. A bus index of 0-29 names an Ih slot and 32-35 a source.
    always_comb begin
        j_request = '0;
        a_request = '0;
        b_request = '0;
        if (w_p1_kind == 2'd1 && w_p1_vector < 4'd12)
            j_request[w_p1_vector] = 1'b1;
        if (w_p1_kind == 2'd3 && w_p1_index < 6'd36)
            a_request[w_p1_index] = 1'b1;
        if (w_p2_kind == 2'd1 && w_p2_index < 6'd36)
            b_request[w_p2_index] = 1'b1;
    end

    logic [1:0]  s0_p1_kind;
    logic [5:0]  s0_p1_index;
    logic [11:0] s0_v_select;
    logic        s0_p1_negate;
    logic [1:0]  s0_p2_kind;
    logic        s0_p2_negate;
    logic [3:0]  s0_target;
    logic [2:0]  s0_ro_kind;
    logic [3:0]  s0_ro_index;
    logic [15:0] s0_take_hit;
    logic [3:0]  w_take_acc;

    always_comb
        case (w_ro_kind)
            3'd1:    w_take_acc = w_ro_index;
            3'd4:    w_take_acc = 4'd14;
            default: w_take_acc = 4'd4 + w_ro_index;
        endcase

    always_ff @(posedge clk) begin
        s0_p1_kind   <= w_p1_kind;
        s0_p1_index  <= w_p1_index;
        s0_v_select  <= (w_p1_vector < 4'd12) ? 12'(1) << w_p1_vector : 12'd0;
        s0_p1_negate <= w_p1_negate;
        s0_p2_kind   <= (w_p2_kind == 2'd3) ? 2'd0 : w_p2_kind;
        s0_p2_negate <= w_p2_negate;
        s0_target    <= w_target;
        s0_ro_kind   <= (w_ro_kind > 3'd4) ? 3'd0 : w_ro_kind;
        s0_ro_index  <= w_ro_index;
        s0_take_hit  <= (w_ro_kind != 3'd0 && w_ro_kind <= 3'd4) ? 16'(1) << w_take_acc : 16'd0;
    end

    // ------------------------------------------------------------------------
    // S0: issue, lane operands
    // ------------------------------------------------------------------------

    logic [31:0] v_operand;

    always_comb begin
        v_operand = '0;
        for (int n = 0; n < 12; n++)
            v_operand |= {32{s0_v_select[n]}} & v_value[n];
    end

    assign inv_raddr  = state_base + {5'd0, s0_p1_index};
    assign coef_raddr = s0_p1_index[4:0];

    assign ro_issue = issue_active && s0_ro_kind != 3'd0;
    assign ro_kind  = s0_ro_kind;
    assign ro_index = s0_ro_index;

    // The lane takes the block exponent and touched bit of its own readout,
    // and every readout but a current one clears the touched bit.
    logic [15:0] take_hit;
    logic        take_clear;

    assign take_hit   = issue_active ? s0_take_hit : 16'd0;
    assign take_clear = s0_ro_kind != 3'd2;

    logic        s1_p1_valid, s1_p2_valid;
    logic [1:0]  s1_p1_kind;
    logic        s1_p1_negate;
    logic [31:0] s1_v_operand, s1_line_in;
    logic        s1_p2_line, s1_p2_negate;
    logic [3:0]  s1_target;

    always_ff @(posedge clk) begin
        s1_p1_kind   <= s0_p1_kind;
        s1_p1_negate <= s0_p1_negate;
        s1_v_operand <= v_operand;
        s1_line_in   <= line_in;
        s1_p2_line   <= s0_p2_kind == 2'd2;
        s1_p2_negate <= s0_p2_negate;
        s1_target    <= s0_target;
    end

    // ------------------------------------------------------------------------
    // S1: coefficient and operand select, pass term unpack
    // ------------------------------------------------------------------------

    // The bus registers hold the values in force at the issue cycle.
    logic        s2_p1_valid, s2_p2_valid;
    logic        s2_p1_negate;
    logic [35:0] s2_coef;
    logic [31:0] s2_operand;
    logic [3:0]  s2_target;
    logic        s2_pass_sign, s2_pass_zero;
    logic [7:0]  s2_pass_exp;
    logic [22:0] s2_pass_frac;

    logic [31:0] pass_value;
    assign pass_value = s1_p2_line ? s1_line_in : b_bus;

    always_ff @(posedge clk) begin
        s2_p1_negate <= s1_p1_negate;
        s2_target    <= s1_target;
        case (s1_p1_kind)
            2'd1:    s2_coef <= inv_rdata;
            2'd2:    s2_coef <= coef_rdata;
            default: s2_coef <= COEF_ONE;
        endcase
        case (s1_p1_kind)
            2'd1:    s2_operand <= j_bus;
            2'd2:    s2_operand <= s1_v_operand;
            default: s2_operand <= a_bus;
        endcase
        s2_pass_sign <= pass_value[31] ^ s1_p2_negate;
        s2_pass_exp  <= pass_value[30:23];
        s2_pass_zero <= pass_value[30:23] == 8'd0;
        s2_pass_frac <= pass_value[22:0];
    end

    // ------------------------------------------------------------------------
    // S2 to S5: product, pass term delay
    // ------------------------------------------------------------------------

    logic        mul_valid, mul_sign, mul_zero, mul_overflow;
    logic [7:0]  mul_exp;
    logic [27:0] mul_sig;

    fp_mul u_mul (
        .clk          (clk),
        .rst          (rst || clear),
        .in_valid     (s2_p1_valid),
        .coef         (s2_coef),
        .opnd         (s2_operand),
        .negate       (s2_p1_negate),
        .out_valid    (mul_valid),
        .out_sign     (mul_sign),
        .out_exp      (mul_exp),
        .out_sig      (mul_sig),
        .out_zero     (mul_zero),
        .out_overflow (mul_overflow)
    );

    localparam int PASS_DELAY = 4;

    logic [3:0]  target_pipe    [PASS_DELAY];
    logic        p2_valid_pipe  [PASS_DELAY];
    logic        pass_sign_pipe [PASS_DELAY];
    logic        pass_zero_pipe [PASS_DELAY];
    logic [7:0]  pass_exp_pipe  [PASS_DELAY];
    logic [22:0] pass_frac_pipe [PASS_DELAY];

    always_ff @(posedge clk) begin
        target_pipe[0]    <= s2_target;
        pass_sign_pipe[0] <= s2_pass_sign;
        pass_zero_pipe[0] <= s2_pass_zero;
        pass_exp_pipe[0]  <= s2_pass_exp;
        pass_frac_pipe[0] <= s2_pass_frac;
        for (int i = 1; i < PASS_DELAY; i++) begin
            target_pipe[i]    <= target_pipe[i-1];
            pass_sign_pipe[i] <= pass_sign_pipe[i-1];
            pass_zero_pipe[i] <= pass_zero_pipe[i-1];
            pass_exp_pipe[i]  <= pass_exp_pipe[i-1];
            pass_frac_pipe[i] <= pass_frac_pipe[i-1];
        end
    end

    // ------------------------------------------------------------------------
    // S6: pre-align, S7 to S9: add loop
    // ------------------------------------------------------------------------

    logic        t_valid;
    logic [3:0]  t_target;
    logic [15:0] t_hit;
    logic [1:0]  t_present, t_sign;
    logic [42:0] t_field [2];
    logic [3:0]  t_block;
    logic [3:0]  t_below [2];

    term_align u_align (
        .clk         (clk),
        .rst         (rst || clear),
        .in_target   (target_pipe[PASS_DELAY-1]),
        .in1_valid   (mul_valid),
        .in1_sign    (mul_sign),
        .in1_exp     (mul_exp),
        .in1_sig     (mul_sig),
        .in1_zero    (mul_zero),
        .in2_valid   (p2_valid_pipe[PASS_DELAY-1]),
        .in2_sign    (pass_sign_pipe[PASS_DELAY-1]),
        .in2_exp     (pass_exp_pipe[PASS_DELAY-1]),
        .in2_sig     ({1'b1, pass_frac_pipe[PASS_DELAY-1], 4'd0}),
        .in2_zero    (pass_zero_pipe[PASS_DELAY-1]),
        .out_valid   (t_valid),
        .out_target  (t_target),
        .out_hit     (t_hit),
        .out_present (t_present),
        .out_sign    (t_sign),
        .out_field   (t_field),
        .out_block   (t_block),
        .out_below   (t_below)
    );

    acc_loop u_loop (
        .clk          (clk),
        .rst          (rst),
        .clear        (clear),
        .term_valid   (t_valid),
        .term_target  (t_target),
        .term_hit     (t_hit),
        .term_present (t_present),
        .term_sign    (t_sign),
        .term_field   (t_field),
        .term_block   (t_block),
        .term_below   (t_below),
        .take_hit     (take_hit),
        .take_clear   (take_clear),
        .take_block   (take_block),
        .take_touched (take_touched),
        .read_addr    (read_addr),
        .read_value   (read_value)
    );

    assign overflow = mul_overflow;

    // ------------------------------------------------------------------------
    // Valid pipeline
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst || clear) begin
            s1_p1_valid <= 1'b0;
            s1_p2_valid <= 1'b0;
            s2_p1_valid <= 1'b0;
            s2_p2_valid <= 1'b0;
            for (int i = 0; i < PASS_DELAY; i++)
                p2_valid_pipe[i] <= 1'b0;
        end else begin
            s1_p1_valid <= issue_active && s0_p1_kind != 2'd0;
            s1_p2_valid <= issue_active && s0_p2_kind != 2'd0;
            s2_p1_valid <= s1_p1_valid;
            s2_p2_valid <= s1_p2_valid;
            p2_valid_pipe[0] <= s2_p2_valid;
            for (int i = 1; i < PASS_DELAY; i++)
                p2_valid_pipe[i] <= p2_valid_pipe[i-1];
        end
    end

endmodule
