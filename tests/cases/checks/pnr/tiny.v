// ============================================================================
// tiny.v  Two-clock design for the place-and-route checker tests
// ============================================================================

module tiny (
    input  wire       clk_osc,
    input  wire       rxc,
    input  wire [1:0] d,
    output reg        q_solver,
    output reg        q_gate,
    output reg        q_rx
);

    wire clk_solver;
    wire clk_gate;
    wire lock;

    // 25 MHz in, VCO 450 MHz, 90 MHz on CLKOP and 150 MHz on CLKOS
    (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "90", FREQUENCY_PIN_CLKOS = "150" *)
    EHXPLLL #(
        .CLKI_DIV      (5),
        .CLKFB_DIV     (18),
        .CLKOP_DIV     (5),
        .CLKOS_DIV     (3),
        .CLKOP_ENABLE  ("ENABLED"),
        .CLKOS_ENABLE  ("ENABLED"),
        .CLKOP_CPHASE  (4),
        .CLKOS_CPHASE  (2),
        .FEEDBK_PATH   ("CLKOP")
    ) u_pll (
        .CLKI          (clk_osc),
        .CLKFB         (clk_solver),
        .CLKOP         (clk_solver),
        .CLKOS         (clk_gate),
        .LOCK          (lock),
        .RST           (1'b0),
        .STDBY         (1'b0),
        .PHASESEL0     (1'b0),
        .PHASESEL1     (1'b0),
        .PHASEDIR      (1'b0),
        .PHASESTEP     (1'b0),
        .PHASELOADREG  (1'b0),
        .PLLWAKESYNC   (1'b0),
        .ENCLKOP       (1'b0)
    );

    reg [7:0] count;

    always @(posedge clk_solver) begin
        count    <= count + {6'd0, d};
        q_solver <= ^count;
    end

    always @(posedge clk_gate)
        q_gate <= d[0] ^ q_gate;

    always @(posedge rxc)
        q_rx <= d[1] ^ q_rx ^ lock;

endmodule
