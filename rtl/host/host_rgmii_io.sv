// ============================================================================
// host_rgmii_io.sv  RGMII double-data-rate pad registers
// ============================================================================

module host_rgmii_io (
    // Receive, clk_rx
    input  logic       rgmii_rxc,
    input  logic [3:0] rgmii_rxd,
    input  logic       rgmii_rx_ctl,
    output logic [7:0] rx_data,
    output logic       rx_dv,
    output logic       rx_er,

    // Transmit, clk_host
    input  logic       clk_host,
    input  logic       clk_host_tx90,
    input  logic       rst_host,
    input  logic [7:0] tx_data,
    input  logic       tx_en,
    output logic       rgmii_txc,
    output logic [3:0] rgmii_txd,
    output logic       rgmii_tx_ctl
);

    // ------------------------------------------------------------------------
    // Receive
    // ------------------------------------------------------------------------

    // Q0 holds the rising-edge half (bits 3:0, RX_DV) and Q1 the falling-edge
    // half that follows it (bits 7:4, RX_DV xor RX_ER).
    logic [3:0] rise_nibble;
    logic [3:0] fall_nibble;
    logic       rise_ctl;
    logic       fall_ctl;

    for (genvar i = 0; i < 4; i++) begin : g_rxd
        IDDRX1F u_iddr (
            .D    (rgmii_rxd[i]),
            .SCLK (rgmii_rxc),
            .RST  (1'b0),
            .Q0   (rise_nibble[i]),
            .Q1   (fall_nibble[i])
        );
    end

    IDDRX1F u_iddr_ctl (
        .D    (rgmii_rx_ctl),
        .SCLK (rgmii_rxc),
        .RST  (1'b0),
        .Q0   (rise_ctl),
        .Q1   (fall_ctl)
    );

    assign rx_data = {fall_nibble, rise_nibble};
    assign rx_dv   = rise_ctl;
    assign rx_er   = rise_ctl ^ fall_ctl;

    // ------------------------------------------------------------------------
    // Transmit
    // ------------------------------------------------------------------------

    for (genvar i = 0; i < 4; i++) begin : g_txd
        ODDRX1F u_oddr (
            .SCLK (clk_host),
            .RST  (rst_host),
            .D0   (tx_data[i]),
            .D1   (tx_data[i+4]),
            .Q    (rgmii_txd[i])
        );
    end

    ODDRX1F u_oddr_ctl (
        .SCLK (clk_host),
        .RST  (rst_host),
        .D0   (tx_en),
        .D1   (tx_en),
        .Q    (rgmii_tx_ctl)
    );

    // TXC is forwarded from the 90 degree clock so that its edges fall in the
    // middle of the data eye for a PHY without a transmit delay.
    ODDRX1F u_oddr_txc (
        .SCLK (clk_host_tx90),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (rgmii_txc)
    );

endmodule
