// ============================================================================
// acc_top.sv  Lane and readout wrapper with arithmetic taps
// ============================================================================

// One lane in the even position of a pair and the pair's readout pipeline,
// wired as in the tile. The tile buses are rebuilt here from value tables,
// so every operand of a window is a plain input.
module acc_top (
    input  logic              clk,
    input  logic              rst,
    input  logic              clear,

    input  logic [6:0]        fetch_cycle,
    input  logic              issue_active,

    input  logic [11:0][31:0] j_values,
    input  logic [35:0][31:0] bus_values,
    input  logic [11:0][31:0] v_value,
    input  logic [31:0]       line_in,

    input  logic [7:0][3:0]   slot_entry,
    input  logic [4:0][31:0]  ih_value,
    input  logic [31:0]       line_hist,

    input  logic              prog_we,
    input  logic [6:0]        prog_addr,
    input  logic              coef_we,
    input  logic [4:0]        coef_addr,
    input  logic              inv_we,
    input  logic [10:0]       inv_addr,
    input  logic [35:0]       wr_data,

    // Results
    output logic              res_valid,
    output logic [31:0]       res_data,
    output logic              res_overflow,
    output logic              mul_overflow,

    // Terms entering the pre-aligner
    output logic              p1_valid,
    output logic              p1_sign,
    output logic [7:0]        p1_exp,
    output logic [27:0]       p1_sig,
    output logic              p1_zero,
    output logic              p2_valid,
    output logic              p2_sign,
    output logic [7:0]        p2_exp,
    output logic [27:0]       p2_sig,
    output logic              p2_zero,

    // Aligned terms of one add
    output logic              add_valid,
    output logic [1:0]        add_present,
    output logic [1:0]        add_sign,
    output logic [42:0]       add_field0,
    output logic [42:0]       add_field1,
    output logic [3:0]        add_block,
    output logic [3:0]        add_below0,
    output logic [3:0]        add_below1,

    // Bank after the add
    output logic              bank_block_valid,
    output logic [3:0]        bank_block,
    output logic              bank_sum_valid,
    output logic [65:0]       bank_sum,

    // Readout merge and stored remainder term
    output logic              merge_valid,
    output logic [3:0]        merge_block,
    output logic [67:0]       merge_sum,
    output logic              rem_write,
    output logic              rem_keep,
    output logic [36:0]       rem_data
);

    // ------------------------------------------------------------------------
    // Tile buses
    // ------------------------------------------------------------------------

    logic [11:0] j_request, j_select;
    logic [35:0] a_request, b_request, a_select, b_select;
    logic [31:0] j_next, a_next, b_next;
    logic [31:0] j_bus, a_bus, b_bus;

    always_comb begin
        j_next = '0;
        a_next = '0;
        b_next = '0;
        for (int n = 0; n < 12; n++)
            j_next |= {32{j_select[n]}} & j_values[n];
        for (int k = 0; k < 36; k++) begin
            a_next |= {32{a_select[k]}} & bus_values[k];
            b_next |= {32{b_select[k]}} & bus_values[k];
        end
    end

    always_ff @(posedge clk) begin
        j_select <= j_request;
        a_select <= a_request;
        b_select <= b_request;
        j_bus    <= j_next;
        a_bus    <= a_next;
        b_bus    <= b_next;
    end

    // ------------------------------------------------------------------------
    // Lane and readout
    // ------------------------------------------------------------------------

    logic        ro_issue;
    logic [2:0]  ro_kind;
    logic [3:0]  ro_index;
    logic [3:0]  take_block;
    logic        take_touched;
    logic [3:0]  read_addr;
    logic [65:0] read_value;

    lane u_lane (
        .clk          (clk),
        .rst          (rst),
        .clear        (clear),
        .fetch_cycle  (fetch_cycle),
        .issue_active (issue_active),
        .state_base   (11'd0),
        .j_request    (j_request),
        .a_request    (a_request),
        .b_request    (b_request),
        .j_bus        (j_bus),
        .a_bus        (a_bus),
        .b_bus        (b_bus),
        .v_value      (v_value),
        .line_in      (line_in),
        .ro_issue     (ro_issue),
        .ro_kind      (ro_kind),
        .ro_index     (ro_index),
        .take_block   (take_block),
        .take_touched (take_touched),
        .read_addr    (read_addr),
        .read_value   (read_value),
        .prog_we      (prog_we),
        .prog_addr    (prog_addr),
        .coef_we      (coef_we),
        .coef_addr    (coef_addr),
        .inv_we       (inv_we),
        .inv_addr     (inv_addr),
        .wr_data      (wr_data),
        .overflow     (mul_overflow)
    );

    logic [2:0]       pair_kind  [2];
    logic [3:0]       pair_index [2];
    logic [3:0]       pair_block [2];
    logic             pair_touched [2];
    logic [65:0]      pair_value [2];
    logic [7:0][3:0]  pair_slots [2];
    logic [9:0][31:0] pair_ih;
    logic             res_lane;
    logic [2:0]       res_kind;
    logic [3:0]       res_index;

    always_comb begin
        pair_kind[0]    = ro_kind;
        pair_kind[1]    = 3'd0;
        pair_index[0]   = ro_index;
        pair_index[1]   = 4'd0;
        pair_block[0]   = take_block;
        pair_block[1]   = 4'd0;
        pair_touched[0] = take_touched;
        pair_touched[1] = 1'b0;
        pair_value[0]   = read_value;
        pair_value[1]   = 66'd0;
        pair_slots[0]   = slot_entry;
        pair_slots[1]   = '0;
        pair_ih         = {160'd0, ih_value};
    end

    readout u_readout (
        .clk          (clk),
        .rst          (rst),
        .clear        (clear),
        .ro_issue     ({1'b0, ro_issue}),
        .ro_kind      (pair_kind),
        .ro_index     (pair_index),
        .take_block   (pair_block),
        .take_touched (pair_touched),
        .read_addr    (read_addr),
        .read_value   (pair_value),
        .slot_entry   (pair_slots),
        .ih_value     (pair_ih),
        .line_hist    ({32'd0, line_hist}),
        .line_in      ({32'd0, line_in}),
        .hist_loads   (1'b0),
        .res_valid    (res_valid),
        .res_lane     (res_lane),
        .res_kind     (res_kind),
        .res_index    (res_index),
        .res_data     (res_data),
        .res_overflow (res_overflow)
    );

    // ------------------------------------------------------------------------
    // Taps
    // ------------------------------------------------------------------------

    assign p1_valid = u_lane.u_align.in1_valid;
    assign p1_sign  = u_lane.u_align.in1_sign;
    assign p1_exp   = u_lane.u_align.in1_exp;
    assign p1_sig   = u_lane.u_align.in1_sig;
    assign p1_zero  = u_lane.u_align.in1_zero;
    assign p2_valid = u_lane.u_align.in2_valid;
    assign p2_sign  = u_lane.u_align.in2_sign;
    assign p2_exp   = u_lane.u_align.in2_exp;
    assign p2_sig   = u_lane.u_align.in2_sig;
    assign p2_zero  = u_lane.u_align.in2_zero;

    assign add_valid   = u_lane.u_align.out_valid;
    assign add_present = u_lane.u_align.out_present;
    assign add_sign    = u_lane.u_align.out_sign;
    assign add_field0  = u_lane.u_align.out_field[0];
    assign add_field1  = u_lane.u_align.out_field[1];
    assign add_block   = u_lane.u_align.out_block;
    assign add_below0  = u_lane.u_align.out_below[0];
    assign add_below1  = u_lane.u_align.out_below[1];

    // The block exponent of the target is updated at the end of the cycle in
    // which the add enters the loop, so it is read one cycle later.
    logic [3:0] block_target;

    always_ff @(posedge clk) begin
        bank_block_valid <= u_lane.u_loop.term_valid && !(rst || clear);
        block_target     <= u_lane.u_loop.term_target;
    end

    assign bank_block     = u_lane.u_loop.block_exp[block_target];
    assign bank_sum_valid = u_lane.u_loop.a_valid;
    assign bank_sum       = u_lane.u_loop.loop_sum;

    assign merge_valid = u_readout.r4_valid;
    assign merge_block = u_readout.r4_block;
    assign merge_sum   = u_readout.r4_sum;
    assign rem_write   = u_readout.rem_we;
    assign rem_keep    = u_readout.rem_keep;
    assign rem_data    = u_readout.rem_wdata;

    /* verilator lint_off UNUSEDSIGNAL */
    logic unused;
    assign unused = ^{res_lane, res_kind, res_index};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
