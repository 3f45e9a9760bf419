// ============================================================================
// non_ansi_top.sv  Top level with a non-ANSI port list
// ============================================================================

module mini_top (clk_osc, led);
    input  clk_osc;
    output [1:0] led;
    assign led = 2'b00;
endmodule
