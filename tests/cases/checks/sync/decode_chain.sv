// ============================================================================
// decode_chain.sv  Two-flop chain of its own fed by a decode
// ============================================================================

module top (
    input  logic clk_a,
    input  logic clk_b,
    input  logic [2:0] count_next,
    input  logic rst,
    input  logic pin,
    input  logic enable,
    output logic near_seen,
    output logic pin_seen,
    output logic enable_seen
);

    logic [2:0] count;
    logic       near_meta, pin_meta;

    always_ff @(posedge clk_a)
        count <= count_next;

    always_ff @(posedge clk_b) begin
        near_meta <= &count;
        near_seen <= near_meta;
        pin_meta  <= pin;
        pin_seen  <= pin_meta;
    end

    sync_bits u_enable_sync (.clk(clk_b), .rst(rst), .d(enable), .q(enable_seen));

endmodule
