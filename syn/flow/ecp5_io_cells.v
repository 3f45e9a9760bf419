// ============================================================================
// ecp5_io_cells.v  Pad cells that yosys maps but does not declare
// ============================================================================

(* blackbox *)
module BB (
    input  I,
    input  T,
    output O,
    inout  B
);
endmodule

(* blackbox *)
module OBZ (
    input  I,
    input  T,
    output O
);
endmodule
