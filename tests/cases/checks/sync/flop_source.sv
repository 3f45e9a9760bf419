// ============================================================================
// flop_source.sv  Synchronizer fed by a flop or by a decode
// ============================================================================

module top #(
    parameter bit FROM_DECODE = 1'b0
) (
    input  logic       clk_a,
    input  logic       clk_b,
    input  logic       rst,
    input  logic [1:0] mode_next,
    output logic       seen
);

    logic [1:0] mode;
    logic       busy;

    always_ff @(posedge clk_a) begin
        mode <= mode_next;
        busy <= mode_next != 2'd0;
    end

    sync_bits u_busy_sync (.clk(clk_b), .rst(rst), .d(FROM_DECODE ? mode != 2'd0 : busy), .q(seen));

endmodule
