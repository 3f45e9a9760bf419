// ============================================================================
// pins_top.sv  Top level for the fault tool constraint tests
// ============================================================================

module pins_top (
    input  logic       clk_osc,
    input  logic       run_in,
    output logic [1:0] led
);

    logic [6:0] cycle;
    logic       step_start;
    logic       sample_req;
    logic       upper_half;

    step_counter u_counter (
        .clk        (clk_osc),
        .rst        (1'b0),
        .run        (run_in),
        .cycle      (cycle),
        .step_start (step_start),
        .sample_req (sample_req),
        .upper_half (upper_half)
    );

    assign led = {sample_req, step_start};

endmodule
