// ============================================================================
// step_counter.sv  Step timebase for the fault tool tests
// ============================================================================

module step_counter (
    input  logic       clk,
    input  logic       rst,
    input  logic       run,
    output logic [6:0] cycle,
    output logic       step_start,
    output logic       sample_req,
    output logic       upper_half
);

    localparam logic [6:0] LAST_CYCLE   = 7'd89;
    localparam logic [6:0] SAMPLE_CYCLE = 7'd80;

    logic active;

    always_ff @(posedge clk) begin
        if (rst) begin
            cycle  <= '0;
            active <= 1'b0;
        end else if (active) begin
            if (cycle == LAST_CYCLE) begin
                cycle  <= '0;
                active <= run;
            end else begin
                cycle <= cycle + 7'd1;
            end
        end else begin
            active <= run;
        end
    end

    assign step_start = active && cycle == 7'd0;
    assign sample_req = active && cycle == SAMPLE_CYCLE;
    assign upper_half = cycle[6];

endmodule
