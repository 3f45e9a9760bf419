// ============================================================================
// fourstate_tb.sv  Unknown-value check of control outputs after reset
// ============================================================================

`timescale 1ns / 1fs

module fourstate_tb;

    localparam real RELEASE_NS = 2000.0;
    localparam real RUN_NS     = 40000.0;

    // ------------------------------------------------------------------------
    // Board
    // ------------------------------------------------------------------------

    logic         clk_osc = 1'b0;
    logic         rgmii_rxc = 1'b0;
    logic         rst_n_in = 1'b0;
    logic [31:0]  gate_in = '0;

    always #20.0 clk_osc = ~clk_osc;
    always #4.0  rgmii_rxc = ~rgmii_rxc;

    wire  [111:0] dac_d;
    wire  [7:0]   dac_sel, dac_wr;
    wire          rgmii_txc, rgmii_tx_ctl, phy_mdc, phy_rst_n;
    wire  [3:0]   rgmii_txd;
    wire          sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire  [1:0]   sdram_ba, sdram_dqm, led;
    wire  [12:0]  sdram_a;
    wire          flash_cs_n, trig_out, step_marker;
    wire  [7:0]   enc_out;

    // PROGRAMN and the flash and MDIO lines have pull-ups on the board.
    tri1          phy_mdio;
    tri1 [3:0]    flash_io;
    tri1          programn_out;
    wire [15:0]   sdram_dq;

    logic         hb_req = 1'b0, hb_we = 1'b0;
    logic [23:0]  hb_addr = '0;
    logic [31:0]  hb_wdata = '0;
    wire          hb_ack, hb_err;
    wire  [31:0]  hb_rdata;

    qemt_top dut (
        .clk_osc      (clk_osc),
        .rst_n_in     (rst_n_in),
        .gate_in      (gate_in),
        .dac_d        (dac_d),
        .dac_sel      (dac_sel),
        .dac_wr       (dac_wr),
        .rgmii_txc    (rgmii_txc),
        .rgmii_txd    (rgmii_txd),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rgmii_rxc    (rgmii_rxc),
        .rgmii_rxd    (4'h0),
        .rgmii_rx_ctl (1'b0),
        .phy_mdc      (phy_mdc),
        .phy_mdio     (phy_mdio),
        .phy_rst_n    (phy_rst_n),
        .sdram_clk    (sdram_clk),
        .sdram_cke    (sdram_cke),
        .sdram_cs_n   (sdram_cs_n),
        .sdram_ras_n  (sdram_ras_n),
        .sdram_cas_n  (sdram_cas_n),
        .sdram_we_n   (sdram_we_n),
        .sdram_ba     (sdram_ba),
        .sdram_a      (sdram_a),
        .sdram_dq     (sdram_dq),
        .sdram_dqm    (sdram_dqm),
        .flash_cs_n   (flash_cs_n),
        .flash_io     (flash_io),
        .enc_out      (enc_out),
        .trig_in      (1'b0),
        .trig_out     (trig_out),
        .step_marker  (step_marker),
        .programn_out (programn_out),
        .led          (led),
        .sim_sel      (1'b1),
        .sim_hb_req   (hb_req),
        .sim_hb_we    (hb_we),
        .sim_hb_addr  (hb_addr),
        .sim_hb_wdata (hb_wdata),
        .sim_hb_ack   (hb_ack),
        .sim_hb_rdata (hb_rdata),
        .sim_hb_err   (hb_err)
    );

    // ------------------------------------------------------------------------
    // Control outputs
    // ------------------------------------------------------------------------

    wire [29:0] control = {dac_wr, dac_sel, sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n,
                           sdram_cas_n, sdram_we_n, flash_cs_n, programn_out, step_marker,
                           phy_rst_n, rgmii_tx_ctl, rgmii_txc, phy_mdc, trig_out};

    function automatic string control_name(int bit_index);
        string names [14] = '{"trig_out", "phy_mdc", "rgmii_txc", "rgmii_tx_ctl", "phy_rst_n",
                              "step_marker", "programn_out", "flash_cs_n", "sdram_we_n",
                              "sdram_cas_n", "sdram_ras_n", "sdram_cs_n", "sdram_cke",
                              "sdram_clk"};
        if (bit_index >= 22) return $sformatf("dac_wr[%0d]", bit_index - 22);
        if (bit_index >= 14) return $sformatf("dac_sel[%0d]", bit_index - 14);
        return names[bit_index];
    endfunction

    logic    checking = 1'b0;
    int      unknowns = 0;
    int      changes = 0;
    int      marker_edges = 0;
    int      strobe_edges = 0;
    longint  data_unknown = 0;

    always @(control) begin
        changes++;
        if (checking)
            for (int b = 0; b < 30; b++)
                if ($isunknown(control[b])) begin
                    unknowns++;
                    if (unknowns <= 10)
                        $display("MISS at %0.1f ns: %s is %b", $realtime, control_name(b), control[b]);
                end
    end

    always @(posedge step_marker) marker_edges++;
    always @(posedge dac_wr[0]) begin
        strobe_edges++;
        if (checking && $isunknown(dac_d))
            data_unknown++;
    end

    // ------------------------------------------------------------------------
    // Register bus, clk_host of the behavioural PLL
    // ------------------------------------------------------------------------

    task automatic bus_write(input logic [23:0] addr, input logic [31:0] data);
        @(posedge dut.clk_host);
        hb_req   <= 1'b1;
        hb_we    <= 1'b1;
        hb_addr  <= addr;
        hb_wdata <= data;
        @(posedge dut.clk_host);
        while (hb_ack !== 1'b1)
            @(posedge dut.clk_host);
        if (hb_err !== 1'b0)
            $display("MISS: write %06x answered with hb_err %b", addr, hb_err);
        hb_req <= 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        #(RELEASE_NS);
        rst_n_in = 1'b1;
        checking = 1'b1;
        for (int b = 0; b < 30; b++)
            if ($isunknown(control[b])) begin
                unknowns++;
                $display("MISS at release: %s is %b", control_name(b), control[b]);
            end

        // Start the solver with no image, so the timebase, the step marker
        // and the DAC bus run on whatever the memories hold.
        wait (dut.rst_host === 1'b0 && dut.rst_solver === 1'b0);
        #1000.0;
        bus_write(24'h000002, 32'h2);
        bus_write(24'h000002, 32'h1);

        #(RUN_NS);
        $display("fourstate: %0d control output changes, %0d step markers, %0d DAC 0 strobes",
                 changes, marker_edges, strobe_edges);
        $display("fourstate: %0d strobes with unknown DAC data (no image loaded, not checked)",
                 data_unknown);
        if (marker_edges == 0 || strobe_edges == 0)
            $display("MISS: the solver or the DAC bus did not run");
        if (unknowns == 0 && marker_edges > 0 && strobe_edges > 0)
            $display("PASS");
        else
            $display("FAIL: %0d unknown control values", unknowns);
        $finish;
    end

endmodule
