// ============================================================================
// tb_clocks.sv  Testbench clock source in place of the PLLs
// ============================================================================

// The harness drives every PLL output as a free-running clock with its own
// drift, so this module replaces rtl/clock/qemt_clocks.sv in the testbench.
module qemt_clocks (
    input  logic clk_osc,

    output logic clk_solver,
    output logic clk_gate,
    output logic clk_dac,
    output logic lock_a,

    output logic clk_host,
    output logic clk_host_tx90,
    output logic clk_sdram,
    output logic clk_sdram_out,
    output logic lock_b
);

    assign clk_solver    = tb_top.clk_solver;
    assign clk_gate      = tb_top.clk_gate;
    assign clk_dac       = tb_top.clk_dac;
    assign lock_a        = tb_top.lock_a;

    assign clk_host      = tb_top.clk_host;
    assign clk_host_tx90 = tb_top.clk_host_tx90;
    assign clk_sdram     = tb_top.clk_sdram;
    assign clk_sdram_out = tb_top.clk_sdram_out;
    assign lock_b        = tb_top.lock_b;

    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_osc;
    assign unused_osc = clk_osc;
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
