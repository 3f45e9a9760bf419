// ============================================================================
// qemt_clocks.sv  PLL A and PLL B clock generation
// ============================================================================

module qemt_clocks (
    input  logic clk_osc,

    output logic clk_solver,
    output logic clk_gate,
    output logic clk_dac,
    output logic lock_a,

    output logic clk_host,
    output logic clk_host_tx90,
    output logic clk_sdram,
    output logic clk_sdram_out,
    output logic lock_b
);

`ifdef SIM

    timeunit 1ns;
    timeprecision 1fs;

    // ------------------------------------------------------------------------
    // Behavioural PLLs
    // ------------------------------------------------------------------------

    // EHXPLLL has no simulation model in the yosys cell library. Each output
    // starts low and runs at its nominal period once eight reference edges
    // have been seen. Phase offsets are plain delays.
    int osc_edges;

    initial begin
        osc_edges     = 0;
        lock_a        = 1'b0;
        lock_b        = 1'b0;
        clk_solver    = 1'b0;
        clk_gate      = 1'b0;
        clk_dac       = 1'b0;
        clk_host      = 1'b0;
        clk_host_tx90 = 1'b0;
        clk_sdram     = 1'b0;
        clk_sdram_out = 1'b0;
    end

    always @(posedge clk_osc) begin
        if (osc_edges < 8) osc_edges <= osc_edges + 1;
        else begin
            lock_a <= 1'b1;
            lock_b <= 1'b1;
        end
    end

    always begin
        wait (lock_a);
        #5.555555556 clk_solver = ~clk_solver;
    end

    always begin
        wait (lock_a);
        #3.333333333 clk_gate = ~clk_gate;
    end

    always begin
        wait (lock_a);
        #10.0 clk_dac = ~clk_dac;
    end

    always begin
        wait (lock_b);
        #4.0 clk_host = ~clk_host;
    end

    always @(clk_host) clk_host_tx90 <= #2.0 clk_host;

    always begin
        wait (lock_b);
        #5.0 clk_sdram = ~clk_sdram;
    end

    always @(clk_sdram) clk_sdram_out <= #5.0 clk_sdram;

`else

    // ------------------------------------------------------------------------
    // PLL A  VCO 450 MHz, PFD 5 MHz
    // ------------------------------------------------------------------------

    logic unused_a_clkos3;
    logic unused_a_intlock;
    logic unused_a_refclk;
    logic unused_a_clkintfb;

    (* FREQUENCY_PIN_CLKI   = "25" *)
    (* FREQUENCY_PIN_CLKOP  = "90" *)
    (* FREQUENCY_PIN_CLKOS  = "150" *)
    (* FREQUENCY_PIN_CLKOS2 = "50" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA      ("DISABLED"),
        .INTFB_WAKE      ("DISABLED"),
        .STDBY_ENABLE    ("DISABLED"),
        .DPHASE_SOURCE   ("DISABLED"),
        .OUTDIVIDER_MUXA ("DIVA"),
        .OUTDIVIDER_MUXB ("DIVB"),
        .OUTDIVIDER_MUXC ("DIVC"),
        .OUTDIVIDER_MUXD ("DIVD"),
        .FEEDBK_PATH     ("CLKOP"),
        .CLKI_DIV        (5),
        .CLKFB_DIV       (18),
        .CLKOP_ENABLE    ("ENABLED"),
        .CLKOP_DIV       (5),
        .CLKOP_CPHASE    (2),
        .CLKOP_FPHASE    (0),
        .CLKOS_ENABLE    ("ENABLED"),
        .CLKOS_DIV       (3),
        .CLKOS_CPHASE    (2),
        .CLKOS_FPHASE    (0),
        .CLKOS2_ENABLE   ("ENABLED"),
        .CLKOS2_DIV      (9),
        .CLKOS2_CPHASE   (2),
        .CLKOS2_FPHASE   (0),
        .CLKOS3_ENABLE   ("DISABLED")
    ) u_pll_a (
        .CLKI         (clk_osc),
        .CLKFB        (clk_solver),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b1),
        .PHASESTEP    (1'b1),
        .PHASELOADREG (1'b1),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (clk_solver),
        .CLKOS        (clk_gate),
        .CLKOS2       (clk_dac),
        .CLKOS3       (unused_a_clkos3),
        .LOCK         (lock_a),
        .INTLOCK      (unused_a_intlock),
        .REFCLK       (unused_a_refclk),
        .CLKINTFB     (unused_a_clkintfb)
    );

    // ------------------------------------------------------------------------
    // PLL B  VCO 500 MHz, PFD 25 MHz
    // ------------------------------------------------------------------------

    logic unused_b_intlock;
    logic unused_b_refclk;
    logic unused_b_clkintfb;

    // CLKOS is one VCO period (90 degrees) behind CLKOP. CLKOS3 is 2.5 VCO
    // periods (180 degrees) behind CLKOS2, to be revised with the SDRAM budget.
    (* FREQUENCY_PIN_CLKI   = "25" *)
    (* FREQUENCY_PIN_CLKOP  = "125" *)
    (* FREQUENCY_PIN_CLKOS  = "125" *)
    (* FREQUENCY_PIN_CLKOS2 = "100" *)
    (* FREQUENCY_PIN_CLKOS3 = "100" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA      ("DISABLED"),
        .INTFB_WAKE      ("DISABLED"),
        .STDBY_ENABLE    ("DISABLED"),
        .DPHASE_SOURCE   ("DISABLED"),
        .OUTDIVIDER_MUXA ("DIVA"),
        .OUTDIVIDER_MUXB ("DIVB"),
        .OUTDIVIDER_MUXC ("DIVC"),
        .OUTDIVIDER_MUXD ("DIVD"),
        .FEEDBK_PATH     ("CLKOP"),
        .CLKI_DIV        (1),
        .CLKFB_DIV       (5),
        .CLKOP_ENABLE    ("ENABLED"),
        .CLKOP_DIV       (4),
        .CLKOP_CPHASE    (2),
        .CLKOP_FPHASE    (0),
        .CLKOS_ENABLE    ("ENABLED"),
        .CLKOS_DIV       (4),
        .CLKOS_CPHASE    (3),
        .CLKOS_FPHASE    (0),
        .CLKOS2_ENABLE   ("ENABLED"),
        .CLKOS2_DIV      (5),
        .CLKOS2_CPHASE   (2),
        .CLKOS2_FPHASE   (0),
        .CLKOS3_ENABLE   ("ENABLED"),
        .CLKOS3_DIV      (5),
        .CLKOS3_CPHASE   (4),
        .CLKOS3_FPHASE   (4)
    ) u_pll_b (
        .CLKI         (clk_osc),
        .CLKFB        (clk_host),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b1),
        .PHASESTEP    (1'b1),
        .PHASELOADREG (1'b1),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (clk_host),
        .CLKOS        (clk_host_tx90),
        .CLKOS2       (clk_sdram),
        .CLKOS3       (clk_sdram_out),
        .LOCK         (lock_b),
        .INTLOCK      (unused_b_intlock),
        .REFCLK       (unused_b_refclk),
        .CLKINTFB     (unused_b_clkintfb)
    );

`endif

endmodule
