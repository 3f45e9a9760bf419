// ============================================================================
// qemt_resets.sv  Per-domain reset synchronizers
// ============================================================================

module qemt_resets (
    input  logic       rst_n_in,
    input  logic       lock_a,
    input  logic       lock_b,
    input  logic [3:0] domain_hold,

    input  logic       clk_host,
    input  logic       clk_solver,
    input  logic       clk_gate,
    input  logic       clk_dac,
    input  logic       clk_sdram,

    output logic       rst_host,
    output logic       rst_solver,
    output logic       rst_gate,
    output logic       rst_dac,
    output logic       rst_sdram
);

    // Reset causes
    logic pll_a_down;
    logic pll_b_down;

    assign pll_a_down = !rst_n_in || !lock_a;
    assign pll_b_down = !rst_n_in || !lock_b;

    // Synchronizers, held bits from CONTROL 8-11
    reset_sync u_host   (.clk(clk_host),   .rst_in(pll_b_down),                  .rst_out(rst_host));
    reset_sync u_solver (.clk(clk_solver), .rst_in(pll_a_down || domain_hold[0]), .rst_out(rst_solver));
    reset_sync u_gate   (.clk(clk_gate),   .rst_in(pll_a_down || domain_hold[1]), .rst_out(rst_gate));
    reset_sync u_dac    (.clk(clk_dac),    .rst_in(pll_a_down || domain_hold[2]), .rst_out(rst_dac));
    reset_sync u_sdram  (.clk(clk_sdram),  .rst_in(pll_b_down || domain_hold[3]), .rst_out(rst_sdram));

endmodule
