// ============================================================================
// sync_bits.sv  Flop chain for independent single-bit crossings
// ============================================================================

module sync_bits #(
    parameter int WIDTH     = 1,
    parameter int STAGES    = 2,
    parameter bit RESET_ONE = 1'b0
) (
    input  logic             clk,
    input  logic             rst,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] chain [STAGES];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            for (int i = 0; i < STAGES; i++) chain[i] <= {WIDTH{RESET_ONE}};
        end else begin
            chain[0] <= d;
            for (int i = 1; i < STAGES; i++) chain[i] <= chain[i-1];
        end
    end

    assign q = chain[STAGES-1];

endmodule
