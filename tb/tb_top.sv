// ============================================================================
// tb_top.sv  Top-level testbench wrapper with trace taps
// ============================================================================

module tb_top #(
    parameter bit GOLDEN        = 1'b0,
    parameter int WATCHDOG_BITS = 25
) (
    // Clocks from the harness
    input  logic                 clk_osc,
    input  logic                 clk_solver,
    input  logic                 clk_gate,
    input  logic                 clk_dac,
    input  logic                 clk_host,
    input  logic                 clk_host_tx90,
    input  logic                 clk_sdram,
    input  logic                 clk_sdram_out,
    input  logic                 clk_rx,
    input  logic                 lock_a,
    input  logic                 lock_b,
    input  logic                 rst_n,

    // Pins
    input  logic [31:0]          gate_in,
    output logic [111:0]         dac_d,
    output logic [7:0]           dac_sel,
    output logic [7:0]           dac_wr,
    output logic                 step_marker,

    // RGMII
    input  logic [3:0]           rgmii_rxd,
    input  logic                 rgmii_rx_ctl,
    output logic                 rgmii_txc,
    output logic [3:0]           rgmii_txd,
    output logic                 rgmii_tx_ctl

    // The synthesized netlist has neither the simulation bus nor the names
    // inside the design, so its build keeps the pins above and nothing else.
`ifndef QEMT_NETLIST
    ,

    // Simulation bus master, selected by sim_sel
    input  logic                 sim_sel,
    input  logic                 hb_req,
    input  logic                 hb_we,
    input  logic [23:0]          hb_addr,
    input  logic [31:0]          hb_wdata,
    output logic                 hb_ack,
    output logic [31:0]          hb_rdata,
    output logic                 hb_err,

    // Register bus after the master select
    output logic                 bus_req,
    output logic                 bus_we,
    output logic [23:0]          bus_addr,
    output logic [31:0]          bus_wdata,
    output logic                 bus_ack,
    output logic [31:0]          bus_rdata,
    output logic                 bus_err,

    // Step timebase
    output logic [6:0]           core_cycle,
    output logic [31:0]          core_step,
    output logic                 core_step_start,
    output logic                 core_running,
    output logic                 core_run,
    output logic                 core_clear,
    output logic                 core_request,
    output logic [31:0]          core_gate_levels,
    output logic [4:0]           domain_reset,
    output logic                 all_ready,
    output logic                 dac_hold,
    output logic [31:0]          gate_edges,
    output logic [1:0]           bridge_toggles,

    // SDRAM model and the clk_host reset synchronizer
    input  logic                 host_reset,
    output logic [31:0]          sdram_errors,
    output logic [31:0]          sdram_error_rules,
    output logic [63:0]          sdram_write_words,
    output logic [63:0]          sdram_read_words,
    output logic                 capture_trig_out,

    // Tile taps, tile t at word t x (count) + index
    output logic [4*12*32-1:0]   tap_v,
    output logic [4*12*32-1:0]   tap_j,
    output logic [4*30*32-1:0]   tap_ih,
    output logic [4*30*32-1:0]   tap_i,
    output logic [4*6*32-1:0]    tap_line,
    output logic [4*6-1:0]       tap_state,
    output logic [4*8-1:0]       tap_status,

    // Watchdog clock and flash model
    input  logic                 clk_watchdog,
    input  logic                 flash_power,
    input  logic                 flash_poke,
    input  logic [23:0]          flash_poke_address,
    input  logic [7:0]           flash_poke_data,
    input  logic [23:0]          flash_peek_address,
    output logic [7:0]           flash_peek_data,
    output logic                 flash_busy,
    output logic [31:0]          flash_faults,
    output logic [31:0]          flash_programs,
    output logic [31:0]          flash_erases,
    output logic [31:0]          flash_busy_reads,
    output logic                 programn_level
`endif
);

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    wire        phy_mdio;
    wire [15:0] sdram_dq;
    wire [3:0]  flash_io;
    wire        programn_out;

    /* verilator lint_off UNUSEDSIGNAL */
    logic       phy_mdc, phy_rst_n;
    logic       sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    logic [1:0] sdram_ba, sdram_dqm, led;
    logic [12:0] sdram_a;
    logic       flash_cs_n, trig_out;
    logic [7:0] enc_out;
    /* verilator lint_on UNUSEDSIGNAL */

    // A synthesized netlist has no parameters left
`ifdef QEMT_NETLIST
    qemt_top dut (
`else
    qemt_top #(.GOLDEN(GOLDEN), .WATCHDOG_BITS(WATCHDOG_BITS)) dut (
`endif
        .clk_osc      (clk_osc),
        .rst_n_in     (rst_n),
        .gate_in      (gate_in),
        .dac_d        (dac_d),
        .dac_sel      (dac_sel),
        .dac_wr       (dac_wr),
        .rgmii_txc    (rgmii_txc),
        .rgmii_txd    (rgmii_txd),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rgmii_rxc    (clk_rx),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_rx_ctl (rgmii_rx_ctl),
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
        .led          (led)
`ifndef QEMT_NETLIST
        ,
        .sim_sel      (sim_sel),
        .sim_hb_req   (hb_req),
        .sim_hb_we    (hb_we),
        .sim_hb_addr  (hb_addr),
        .sim_hb_wdata (hb_wdata),
        .sim_hb_ack   (hb_ack),
        .sim_hb_rdata (hb_rdata),
        .sim_hb_err   (hb_err)
`endif
    );

`ifndef QEMT_NETLIST

    // ------------------------------------------------------------------------
    // Step timebase and domain resets
    // ------------------------------------------------------------------------

    assign core_cycle     = dut.u_solver_core.cycle;
    assign core_step      = dut.u_solver_core.step;
    assign core_step_start= dut.u_solver_core.step_start;
    assign core_running   = dut.u_solver_core.stepping;
    assign core_run       = dut.run;
    assign core_clear     = dut.clear;
    assign core_request   = dut.solver_strobe;
    assign core_gate_levels= dut.gate_levels;

    assign bus_req   = dut.hb_req;
    assign bus_we    = dut.hb_we;
    assign bus_addr  = dut.hb_addr;
    assign bus_wdata = dut.hb_wdata;
    assign bus_ack   = dut.hb_ack;
    assign bus_rdata = dut.hb_rdata;
    assign bus_err   = dut.hb_err;

    assign domain_reset   = {dut.rst_sdram, dut.rst_dac, dut.rst_gate, dut.rst_solver, dut.rst_host};
    assign all_ready      = domain_reset == 5'b0;
    assign dac_hold       = dut.solver_dac_hold_d;
    assign gate_edges     = dut.u_gate.edge_now;
    assign bridge_toggles = {dut.u_bridge_gate.req_toggle, dut.u_bridge_solver.req_toggle};

    // ------------------------------------------------------------------------
    // SDRAM on the pins
    // ------------------------------------------------------------------------

    // The model takes the controller's output enable from inside the pad
    // ring, because a tristate pin cannot tell who drives it.
    logic [15:0] sdram_model_dq;
    logic        sdram_model_drive;

    assign sdram_dq = sdram_model_drive ? sdram_model_dq : 16'bz;

    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] sdram_cycles, sdram_refreshes, sdram_refresh_cycles, sdram_busy_cycles;
    logic [63:0] sdram_unwritten_reads;
    logic        sdram_ready;
    /* verilator lint_on UNUSEDSIGNAL */

    // The whole device is stored. A folded store keeps the low address bits,
    // which drop the bank, so a record read again after its row was written
    // in another bank would come back as that bank's record.
    sdram_model u_sdram (
        .clk             (sdram_clk),
        .power           (1'b1),
        .refresh_restart (dut.rst_sdram),
        .cke             (sdram_cke),
        .cs_n            (sdram_cs_n),
        .ras_n           (sdram_ras_n),
        .cas_n           (sdram_cas_n),
        .we_n            (sdram_we_n),
        .ba              (sdram_ba),
        .a               (sdram_a),
        .dqm             (sdram_dqm),
        .dq_in           (sdram_dq),
        .dq_oe           (dut.sdram_dq_oe),
        .dq_out          (sdram_model_dq),
        .dq_drive        (sdram_model_drive),
        .cycles          (sdram_cycles),
        .write_words     (sdram_write_words),
        .read_words      (sdram_read_words),
        .refreshes       (sdram_refreshes),
        .refresh_cycles  (sdram_refresh_cycles),
        .busy_cycles     (sdram_busy_cycles),
        .unwritten_reads (sdram_unwritten_reads),
        .ready           (sdram_ready),
        .errors          (sdram_errors),
        .error_rules     (sdram_error_rules)
    );

    assign capture_trig_out = trig_out;

    // The clk_host synchronizer alone, as doc/resets.rst 10.4 asks, because
    // its board cause (PLL B) holds clk_sdram too.
    always @(host_reset) begin
        if (host_reset) force dut.u_resets.u_host.rst_in = 1'b1;
        else            release dut.u_resets.u_host.rst_in;
    end
    // Flash
    // ------------------------------------------------------------------------

    // USRMCLK has no simulation model, so the flash clock is taken where the
    // design hands it to that cell, and the line drive where it reaches the
    // pad cells. The model samples on clk_host_tx90, 2 ns after clk_host, so
    // that it sees the pins as the design left them at its edge.
    tb_flash_pins u_flash_pins (
        .clk_sample   (clk_host_tx90),
        .power        (flash_power),
        .sck          (dut.flash_clk),
        .cs_n         (flash_cs_n),
        .host_out     (dut.flash_io_out),
        .host_oe      (dut.flash_io_oe),
        .io           (flash_io),
        .poke         (flash_poke),
        .poke_address (flash_poke_address),
        .poke_data    (flash_poke_data),
        .peek_address (flash_peek_address),
        .peek_data    (flash_peek_data),
        .busy         (flash_busy),
        .faults       (flash_faults),
        .programs     (flash_programs),
        .erases       (flash_erases),
        .busy_reads   (flash_busy_reads)
    );

    pullup (programn_out);
    assign programn_level = programn_out;

    // ------------------------------------------------------------------------
    // Tile taps
    // ------------------------------------------------------------------------

    // The wide tile keeps no copy of v, J, i and Ih, so the taps are
    // registers here, written from the result stream of each lane at the edge
    // that ends the cycle in which the result leaves the readout.
    localparam logic [2:0] KIND_PLAIN   = 3'd1;
    localparam logic [2:0] KIND_CURRENT = 3'd2;
    localparam logic [2:0] KIND_HISTORY = 3'd3;

    for (genvar t = 0; t < 4; t++) begin : g_tap
        logic [31:0] v_tap  [12];
        logic [31:0] j_tap  [12];
        logic [31:0] i_tap  [30];
        logic [31:0] ih_tap [30];

        logic             restart;
        logic [1:0]       res_valid;
        logic [1:0][2:0]  res_kind;
        logic [1:0][4:0]  res_acc;
        logic [1:0]       res_line;
        logic [1:0][31:0] res_data;

        assign restart   = dut.u_solver_core.g_tile[t].u_tile.restart[0];
        assign res_valid = dut.u_solver_core.g_tile[t].u_tile.res_valid;
        assign res_kind  = dut.u_solver_core.g_tile[t].u_tile.res_kind;
        assign res_acc   = dut.u_solver_core.g_tile[t].u_tile.res_acc;
        assign res_line  = dut.u_solver_core.g_tile[t].u_tile.res_line;
        assign res_data  = dut.u_solver_core.g_tile[t].u_tile.res_data;

        always_ff @(posedge clk_solver)
            if (restart) begin
                for (int k = 0; k < 12; k++) begin
                    v_tap[k] <= '0;
                    j_tap[k] <= '0;
                end
                for (int k = 0; k < 30; k++) begin
                    i_tap[k]  <= '0;
                    ih_tap[k] <= '0;
                end
            end else begin
                for (int l = 0; l < 2; l++)
                    if (res_valid[l] && !res_line[l]) begin
                        if (res_kind[l] == KIND_PLAIN && res_acc[l] < 5'd6)
                            v_tap[6*l + int'(res_acc[l])] <= res_data[l];
                        if (res_kind[l] == KIND_PLAIN && res_acc[l] >= 5'd6 && res_acc[l] < 5'd12)
                            j_tap[6*l + int'(res_acc[l]) - 6] <= res_data[l];
                        if (res_kind[l] == KIND_CURRENT && res_acc[l] >= 5'd12 && res_acc[l] < 5'd25)
                            i_tap[16*l + int'(res_acc[l]) - 12] <= res_data[l];
                        if (res_kind[l] == KIND_HISTORY && res_acc[l] >= 5'd12 && res_acc[l] < 5'd25)
                            ih_tap[16*l + int'(res_acc[l]) - 12] <= res_data[l];
                    end
            end

        for (genvar k = 0; k < 12; k++) begin : g_node
            assign tap_v[(t*12 + k)*32 +: 32] = v_tap[k];
            assign tap_j[(t*12 + k)*32 +: 32] = j_tap[k];
        end
        for (genvar k = 0; k < 30; k++) begin : g_slot
            assign tap_ih[(t*30 + k)*32 +: 32] = ih_tap[k];
            assign tap_i[(t*30 + k)*32 +: 32]  = i_tap[k];
        end
        for (genvar k = 0; k < 6; k++) begin : g_line
            assign tap_line[(t*6 + k)*32 +: 32] = dut.u_solver_core.g_tile[t].u_tile.line_out[k];
        end
        assign tap_state[t*6 +: 6]  = dut.u_solver_core.g_tile[t].u_tile.state;
        assign tap_status[t*8 +: 8] = dut.u_solver_core.g_tile[t].u_tile.status;
    end

`endif

endmodule
