// ============================================================================
// io_bidir.sv  Bidirectional pad, BB cell
// ============================================================================

module io_bidir (
    input  logic drive,
    input  logic out,
    output logic in,
    inout  wire  pad
);

`ifdef SIM
    assign pad = drive ? out : 1'bz;
    assign in  = pad;
`else
    BB u_pad (.I(out), .T(!drive), .O(in), .B(pad));
`endif

endmodule
