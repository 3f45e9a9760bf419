// ============================================================================
// mini_top.sv  Small top level for the constraint checker tests
// ============================================================================

module mini_top #(
    parameter int GATES = 3
) (
    input  logic             clk_osc,     // 25 MHz
    input  logic             rst_n_in,
    input  logic             rgmii_rxc,
    input  logic [3:0]       rgmii_rxd,
    inout  wire              phy_mdio,
    input  logic [GATES-1:0] gate_in,
    /* status */
    output logic [1:0]       led
`ifdef MINI_SIM
    ,
    input  logic             sim_clock
`endif
);

    assign led = {^gate_in, ^rgmii_rxd};

endmodule
