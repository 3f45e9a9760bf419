// ============================================================================
// io_release.sv  Output pad left at high impedance
// ============================================================================

module io_release (
    output wire pad
);

`ifdef SIM
    assign pad = 1'bz;
`else
    OBZ u_pad (.I(1'b0), .T(1'b1), .O(pad));
`endif

endmodule
