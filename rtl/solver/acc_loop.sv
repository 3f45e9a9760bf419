// ============================================================================
// acc_loop.sv  Accumulator bank, frame table and add loop
// ============================================================================

module acc_loop #(
    parameter bit READ_LATE = 1'b0
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        clear,

    input  logic        term_valid,
    input  logic [3:0]  term_target,
    input  logic [1:0]  term_op,
    input  logic        term_sign,
    input  logic [63:0] term_product,
    input  logic [36:0] term_pass,

    input  logic        take_clear,
    input  logic [3:0]  take_acc,

    input  logic        frame_we,
    input  logic [3:0]  frame_addr,
    input  logic [9:0]  frame_data,
    input  logic [3:0]  frame_raddr,
    output logic [9:0]  frame_rdata,

    input  logic        read_take,
    input  logic [3:0]  read_addr,
    output logic [69:0] read_value,
    output logic [9:0]  read_frame,

    output logic        add_valid,
    output logic [3:0]  add_target,
    output logic [69:0] add_sum,
    output logic        overflow
);

    localparam logic [1:0] OP_NEGATE = 2'd1;
    localparam logic [1:0] OP_CLEAR  = 2'd2;

    // ------------------------------------------------------------------------
    // Bank and frame table
    // ------------------------------------------------------------------------

    // One LUT RAM bank serves the loop and the readout, which takes the read
    // port in the cycles of read_take. The frame table is built twice.
    (* ram_style = "distributed" *) logic [69:0] bank [16];
    (* ram_style = "distributed" *) logic [9:0]  frame_mem [16];
    logic [15:0] filled;
    logic [3:0]  bank_addr;
    logic [69:0] bank_rdata;

    always_ff @(posedge clk)
        if (frame_we)
            frame_mem[frame_addr] <= frame_data;

    assign frame_rdata = frame_mem[frame_raddr];
    assign bank_rdata  = bank[bank_addr];

    // ------------------------------------------------------------------------
    // Readout port
    // ------------------------------------------------------------------------

    // The even lane of a pair is read in the readout's R2 cycle, directly
    // into the readout register. The odd lane is read in R1 into a register
    // here, and a sum written at that same edge is taken from the loop
    // register instead. Both reads fall into the same cycle of a readout
    // pair, where the loop needs no bank read (doc/tile.rst section 2.4).
    logic [69:0] loop_value;

    if (READ_LATE) begin : g_read_late
        assign read_frame = frame_mem[read_addr];
        assign read_value = filled[read_addr] ? bank_rdata : 70'd0;
    end else begin : g_read_early
        logic [3:0]  copy_addr;
        logic [69:0] copy_rdata;
        logic        copy_bypass;

        always_ff @(posedge clk) begin
            copy_rdata  <= bank_rdata;
            copy_addr   <= read_addr;
            copy_bypass <= add_valid && add_target == read_addr;
        end

        assign read_frame = frame_mem[copy_addr];
        assign read_value = !filled[copy_addr] ? 70'd0 : copy_bypass ? loop_value : copy_rdata;
    end

    // ------------------------------------------------------------------------
    // Term sum and bank read
    // ------------------------------------------------------------------------

    // The +1 of a negated product sits in bit 0 of the pass term, which is
    // always 0 there, and the carry input takes the +1 of a negated
    // accumulator.
    logic        negate, keep, same_target;
    logic [69:0] product_part, pass_part;

    always_comb begin
        negate       = term_op == OP_NEGATE;
        keep         = term_op != OP_CLEAR;
        same_target  = add_valid && add_target == term_target;
        product_part = {{6{term_sign}}, term_product ^ {64{term_sign}}};
        pass_part    = {{6{term_pass[36]}}, term_pass, 26'd0, term_sign};
    end

    logic        add_negate, add_use_loop;
    logic [69:0] add_terms, add_bank;

    assign bank_addr = read_take ? read_addr : term_target;

    always_ff @(posedge clk) begin
        add_terms    <= product_part + pass_part + 70'(negate);
        add_negate   <= negate;
        add_use_loop <= same_target && keep;
        add_target   <= term_target;
        if (filled[term_target] && !same_target && keep)
            add_bank <= bank_rdata;
        else
            add_bank <= '0;
    end

    // ------------------------------------------------------------------------
    // Add loop
    // ------------------------------------------------------------------------

    // A sum into the accumulator of the previous cycle takes the loop
    // register, because the bank read above missed that write.
    logic [69:0] operand;

    always_comb begin
        operand = (add_use_loop ? loop_value : add_bank) ^ {70{add_negate}};
        add_sum = operand + add_terms;
    end

    always_ff @(posedge clk)
        if (add_valid) begin
            loop_value       <= add_sum;
            bank[add_target] <= add_sum;
        end

    always_ff @(posedge clk)
        overflow <= add_valid && operand[69] == add_terms[69] && add_sum[69] != operand[69];

    // ------------------------------------------------------------------------
    // Valid bits
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst || clear) begin
            filled    <= '0;
            add_valid <= 1'b0;
        end else begin
            if (take_clear)
                filled[take_acc] <= 1'b0;
            if (add_valid)
                filled[add_target] <= 1'b1;
            add_valid <= term_valid;
        end
    end

endmodule
