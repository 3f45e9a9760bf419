// ============================================================================
// pair_reset.sv  Joint reset of the two halves of a crossing
// ============================================================================

module pair_reset (
    input  logic clk_a,
    input  logic rst_a,
    input  logic clk_b,
    input  logic rst_b,
    output logic hold_a,
    output logic hold_b
);

    // Both resets are flop outputs, so the OR cannot pulse high on its own.
    logic either;
    assign either = rst_a | rst_b;

    reset_sync u_sync_a (.clk(clk_a), .rst_in(either), .rst_out(hold_a));
    reset_sync u_sync_b (.clk(clk_b), .rst_in(either), .rst_out(hold_b));

endmodule
