// ============================================================================
// io_clock_out.sv  Clock forwarded through an output DDR cell
// ============================================================================

module io_clock_out (
    input  logic clk,
    output logic pad
);

`ifdef SIM
    assign pad = clk;
`else
    ODDRX1F u_ddr (.SCLK(clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(pad));
`endif

endmodule
