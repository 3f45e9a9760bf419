// ============================================================================
// qemt_top.sv  Four-tile network simulator image, top level
// ============================================================================

module qemt_top #(
    parameter logic [31:0] IMAGE_VERSION = 32'h0000_0001,
    parameter bit          GOLDEN        = 1'b0,
    parameter logic [47:0] MAC_ADDRESS   = 48'h02_00_00_00_00_01,
    parameter logic [31:0] IP_ADDRESS    = 32'hC0_A8_00_32,
    parameter int          WATCHDOG_BITS = 25
) (
    // Clock and reset
    input  logic         clk_osc,
    input  logic         rst_n_in,

    // Gate inputs
    input  logic [31:0]  gate_in,

    // DAC buses, DAC d data on dac_d[14*d +: 14]
    output logic [111:0] dac_d,
    output logic [7:0]   dac_sel,
    output logic [7:0]   dac_wr,

    // RGMII and management
    output logic         rgmii_txc,
    output logic [3:0]   rgmii_txd,
    output logic         rgmii_tx_ctl,
    input  logic         rgmii_rxc,
    input  logic [3:0]   rgmii_rxd,
    input  logic         rgmii_rx_ctl,
    output logic         phy_mdc,
    inout  wire          phy_mdio,
    output logic         phy_rst_n,

    // SDRAM
    output logic         sdram_clk,
    output logic         sdram_cke,
    output logic         sdram_cs_n,
    output logic         sdram_ras_n,
    output logic         sdram_cas_n,
    output logic         sdram_we_n,
    output logic [1:0]   sdram_ba,
    output logic [12:0]  sdram_a,
    inout  wire  [15:0]  sdram_dq,
    output logic [1:0]   sdram_dqm,

    // Configuration flash, clock through USRMCLK
    output logic         flash_cs_n,
    inout  wire  [3:0]   flash_io,

    // Miscellaneous
    output logic [7:0]   enc_out,
    input  logic         trig_in,
    output logic         trig_out,
    output logic         step_marker,
    output wire          programn_out,
    output logic [1:0]   led

`ifdef QEMT_SIM_BUS
    ,
    input  logic         sim_sel,
    input  logic         sim_hb_req,
    input  logic         sim_hb_we,
    input  logic [23:0]  sim_hb_addr,
    input  logic [31:0]  sim_hb_wdata,
    output logic         sim_hb_ack,
    output logic [31:0]  sim_hb_rdata,
    output logic         sim_hb_err
`endif
);

    // ------------------------------------------------------------------------
    // Clocks and domain resets
    // ------------------------------------------------------------------------

    logic       clk_solver;
    logic       clk_gate;
    logic       clk_dac;
    logic       clk_host;
    logic       clk_host_tx90;
    logic       clk_sdram;
    logic       clk_sdram_out;
    logic       lock_a;
    logic       lock_b;

    logic       rst_host;
    logic       rst_solver;
    logic       rst_gate;
    logic       rst_dac;
    logic       rst_sdram;
    logic [3:0] domain_hold;

    qemt_clocks u_clocks (
        .clk_osc       (clk_osc),
        .clk_solver    (clk_solver),
        .clk_gate      (clk_gate),
        .clk_dac       (clk_dac),
        .lock_a        (lock_a),
        .clk_host      (clk_host),
        .clk_host_tx90 (clk_host_tx90),
        .clk_sdram     (clk_sdram),
        .clk_sdram_out (clk_sdram_out),
        .lock_b        (lock_b)
    );

    qemt_resets u_resets (
        .rst_n_in    (rst_n_in),
        .lock_a      (lock_a),
        .lock_b      (lock_b),
        .domain_hold (domain_hold),
        .clk_host    (clk_host),
        .clk_solver  (clk_solver),
        .clk_gate    (clk_gate),
        .clk_dac     (clk_dac),
        .clk_sdram   (clk_sdram),
        .rst_host    (rst_host),
        .rst_solver  (rst_solver),
        .rst_gate    (rst_gate),
        .rst_dac     (rst_dac),
        .rst_sdram   (rst_sdram)
    );

    // ------------------------------------------------------------------------
    // Crossing pairs
    // ------------------------------------------------------------------------

    logic host_solver_hold_h;
    logic host_solver_hold_s;
    logic host_gate_hold_h;
    logic host_gate_hold_g;
    logic solver_gate_hold_s;
    logic solver_gate_hold_g;
    logic solver_dac_hold_s;
    logic solver_dac_hold_d;

    pair_reset u_pair_host_solver (
        .clk_a(clk_host),   .rst_a(rst_host),   .clk_b(clk_solver), .rst_b(rst_solver),
        .hold_a(host_solver_hold_h), .hold_b(host_solver_hold_s)
    );

    pair_reset u_pair_host_gate (
        .clk_a(clk_host),   .rst_a(rst_host),   .clk_b(clk_gate),   .rst_b(rst_gate),
        .hold_a(host_gate_hold_h), .hold_b(host_gate_hold_g)
    );

    pair_reset u_pair_solver_gate (
        .clk_a(clk_solver), .rst_a(rst_solver), .clk_b(clk_gate),   .rst_b(rst_gate),
        .hold_a(solver_gate_hold_s), .hold_b(solver_gate_hold_g)
    );

    pair_reset u_pair_solver_dac (
        .clk_a(clk_solver), .rst_a(rst_solver), .clk_b(clk_dac),    .rst_b(rst_dac),
        .hold_a(solver_dac_hold_s), .hold_b(solver_dac_hold_d)
    );

    // ------------------------------------------------------------------------
    // Host port and register bus master
    // ------------------------------------------------------------------------

    logic        hb_req;
    logic        hb_we;
    logic [23:0] hb_addr;
    logic [31:0] hb_wdata;
    logic        hb_ack;
    logic [31:0] hb_rdata;
    logic        hb_err;

    logic        port_req;
    logic        port_we;
    logic [23:0] port_addr;
    logic [31:0] port_wdata;
    logic        port_ack;
    logic        phy_mdio_o;
    logic        phy_mdio_oe;
    logic        phy_mdio_i;

    logic [4:0]  cap_count;
    logic [31:0] cap_offset;
    logic [31:0] cap_data;
    logic        cap_read;
    logic        cap_frame;
    logic        cap_ack;
    logic [31:0] cap_ack_offset;
    logic        event_read;
    logic [45:0] event_data;
    logic        event_empty;
    logic [31:0] event_dropped;

    host_port u_host_port (
        .clk_host      (clk_host),
        .rst_host      (rst_host),
        .clk_host_tx90 (clk_host_tx90),
        .rgmii_rxc     (rgmii_rxc),
        .rgmii_rxd     (rgmii_rxd),
        .rgmii_rx_ctl  (rgmii_rx_ctl),
        .rgmii_txc     (rgmii_txc),
        .rgmii_txd     (rgmii_txd),
        .rgmii_tx_ctl  (rgmii_tx_ctl),
        .phy_mdc       (phy_mdc),
        .phy_mdio_o    (phy_mdio_o),
        .phy_mdio_oe   (phy_mdio_oe),
        .phy_mdio_i    (phy_mdio_i),
        .phy_rst_n     (phy_rst_n),
        .hb_req        (port_req),
        .hb_we         (port_we),
        .hb_addr       (port_addr),
        .hb_wdata      (port_wdata),
        .hb_ack        (port_ack),
        .hb_rdata      (hb_rdata),
        .hb_err        (hb_err),

        // Capture frames from the drain of the capture unit
        .cap_count      (cap_count),
        .cap_offset     (cap_offset),
        .cap_data       (cap_data),
        .cap_read       (cap_read),
        .cap_frame      (cap_frame),
        .cap_ack        (cap_ack),
        .cap_ack_offset (cap_ack_offset),

        .event_read    (event_read),
        .event_data    (event_data),
        .event_empty   (event_empty),
        .event_dropped (event_dropped),
        .mac_address   (MAC_ADDRESS),
        .ip_address    (IP_ADDRESS)
    );

    io_bidir u_mdio (.drive(phy_mdio_oe), .out(phy_mdio_o), .in(phy_mdio_i), .pad(phy_mdio));

`ifdef QEMT_SIM_BUS
    // The testbench loads images through this port. sim_sel must only
    // change while neither master has a request open.
    assign hb_req       = sim_sel ? sim_hb_req   : port_req;
    assign hb_we        = sim_sel ? sim_hb_we    : port_we;
    assign hb_addr      = sim_sel ? sim_hb_addr  : port_addr;
    assign hb_wdata     = sim_sel ? sim_hb_wdata : port_wdata;
    assign port_ack     = hb_ack && !sim_sel;
    assign sim_hb_ack   = hb_ack && sim_sel;
    assign sim_hb_rdata = hb_rdata;
    assign sim_hb_err   = hb_err;
`else
    assign hb_req   = port_req;
    assign hb_we    = port_we;
    assign hb_addr  = port_addr;
    assign hb_wdata = port_wdata;
    assign port_ack = hb_ack;
`endif

    // ------------------------------------------------------------------------
    // Register fabric
    // ------------------------------------------------------------------------

    logic        running;
    logic        running_host;
    logic        dac_in_reset;
    logic        sdram_in_reset;

    sync_bits u_running_sync (.clk(clk_host), .rst(rst_host), .d(running), .q(running_host));
    sync_bits #(.RESET_ONE(1'b1)) u_dac_reset_sync   (.clk(clk_host), .rst(rst_host), .d(rst_dac),   .q(dac_in_reset));
    sync_bits #(.RESET_ONE(1'b1)) u_sdram_reset_sync (.clk(clk_host), .rst(rst_host), .d(rst_sdram), .q(sdram_in_reset));

    logic        solver_req;
    logic [56:0] solver_payload;
    logic        solver_ack;
    logic [32:0] solver_resp;
    logic        solver_err;
    logic        solver_held;
    logic        gate_req;
    logic [56:0] gate_payload;
    logic        gate_ack;
    logic [32:0] gate_resp;
    logic        gate_err;
    logic        gate_held;

    logic        flash_req;
    logic        flash_we;
    logic [7:0]  flash_addr;
    logic [31:0] flash_wdata;
    logic        flash_ack;
    logic [31:0] flash_rdata;
    logic        flash_err;

    regbus_host #(
        .IMAGE_VERSION (IMAGE_VERSION),
        .GOLDEN        (GOLDEN)
    ) u_regbus_host (
        .clk_host       (clk_host),
        .rst_host       (rst_host),
        .hb_req         (hb_req),
        .hb_we          (hb_we),
        .hb_addr        (hb_addr),
        .hb_wdata       (hb_wdata),
        .hb_ack         (hb_ack),
        .hb_rdata       (hb_rdata),
        .hb_err         (hb_err),
        .solver_req     (solver_req),
        .solver_payload (solver_payload),
        .solver_ack     (solver_ack),
        .solver_resp    (solver_resp),
        .solver_err     (solver_err),
        .solver_held    (solver_held),
        .gate_req       (gate_req),
        .gate_payload   (gate_payload),
        .gate_ack       (gate_ack),
        .gate_resp      (gate_resp),
        .gate_err       (gate_err),
        .gate_held      (gate_held),
        .flash_req      (flash_req),
        .flash_we       (flash_we),
        .flash_addr     (flash_addr),
        .flash_wdata    (flash_wdata),
        .flash_ack      (flash_ack),
        .flash_rdata    (flash_rdata),
        .flash_err      (flash_err),
        .running        (running_host),
        .dac_in_reset   (dac_in_reset),
        .sdram_in_reset (sdram_in_reset),
        .domain_hold    (domain_hold)
    );

    logic        solver_strobe;
    logic [56:0] solver_command;
    logic        solver_done;
    logic [32:0] solver_answer;

    cdc_handshake u_bridge_solver (
        .clk_a     (clk_host),
        .rst_a     (rst_host),
        .hold_a    (host_solver_hold_h),
        .a_req     (solver_req),
        .a_payload (solver_payload),
        .a_ack     (solver_ack),
        .a_resp    (solver_resp),
        .a_err     (solver_err),
        .a_held    (solver_held),
        .clk_b     (clk_solver),
        .hold_b    (host_solver_hold_s),
        .b_strobe  (solver_strobe),
        .b_payload (solver_command),
        .b_done    (solver_done),
        .b_resp    (solver_answer)
    );

    logic        gate_strobe;
    logic [56:0] gate_command;
    logic        gate_done;
    logic [32:0] gate_answer;

    cdc_handshake u_bridge_gate (
        .clk_a     (clk_host),
        .rst_a     (rst_host),
        .hold_a    (host_gate_hold_h),
        .a_req     (gate_req),
        .a_payload (gate_payload),
        .a_ack     (gate_ack),
        .a_resp    (gate_resp),
        .a_err     (gate_err),
        .a_held    (gate_held),
        .clk_b     (clk_gate),
        .hold_b    (host_gate_hold_g),
        .b_strobe  (gate_strobe),
        .b_payload (gate_command),
        .b_done    (gate_done),
        .b_resp    (gate_answer)
    );

    logic         sb_we;
    logic [23:0]  sb_addr;
    logic [31:0]  sb_wdata;
    logic         core_req;
    logic         core_ack;
    logic [31:0]  core_rdata;
    logic [3:0]   source_req;
    logic [3:0]   source_ack;
    logic [127:0] source_rdata;
    logic [3:0]   source_err;
    logic         dac_req;
    logic         dac_ack;
    logic [31:0]  dac_rdata;
    logic         dac_err;
    logic         capture_req;
    logic         capture_ack;
    logic [31:0]  capture_rdata;
    logic         capture_err;
    logic         run;
    logic         clear;
    logic [31:0]  step;

    regbus_solver u_regbus_solver (
        .clk          (clk_solver),
        .rst          (host_solver_hold_s),
        .strobe       (solver_strobe),
        .payload      (solver_command),
        .done         (solver_done),
        .resp         (solver_answer),
        .sb_we        (sb_we),
        .sb_addr      (sb_addr),
        .sb_wdata     (sb_wdata),
        .core_req     (core_req),
        .core_ack     (core_ack),
        .core_rdata   (core_rdata),
        .source_req   (source_req),
        .source_ack   (source_ack),
        .source_rdata (source_rdata),
        .source_err   (source_err),
        .dac_req      (dac_req),
        .dac_ack      (dac_ack),
        .dac_rdata    (dac_rdata),
        .dac_err      (dac_err),
        .capture_req  (capture_req),
        .capture_ack  (capture_ack),
        .capture_rdata(capture_rdata),
        .capture_err  (capture_err),
        .run          (run),
        .clear        (clear),
        .running      (running),
        .step         (step)
    );

    // ------------------------------------------------------------------------
    // Solver tiles
    // ------------------------------------------------------------------------

    logic         stepping;
    logic [6:0]   cycle;
    logic         step_start;
    logic         sample_req;
    logic [31:0]  gate_levels;
    logic [511:0] src_values;
    logic [8:0]   probe_sel;
    logic [31:0]  probe_value;
    logic [3:0]   overflow;
    logic [3:0]   unloaded;

    // running stays set through the drain after the last step, as STATUS
    // shows it. The source generators and the capture take stepping, which
    // falls with the last step, so that a run started during the drain still
    // begins with their prologue.
    solver_core u_solver_core (
        .clk         (clk_solver),
        .rst         (rst_solver),
        .sb_req      (core_req),
        .sb_we       (sb_we),
        .sb_addr     (sb_addr),
        .sb_wdata    (sb_wdata),
        .sb_ack      (core_ack),
        .sb_rdata    (core_rdata),
        .run         (run),
        .clear       (clear),
        .running     (running),
        .stepping    (stepping),
        .cycle       (cycle),
        .step        (step),
        .step_start  (step_start),
        .sample_req  (sample_req),
        .gate_levels (gate_levels),
        .src_values  (src_values),
        .probe_sel   (probe_sel),
        .probe_value (probe_value),
        .overflow    (overflow),
        .unloaded    (unloaded)
    );

    // ------------------------------------------------------------------------
    // Source generators
    // ------------------------------------------------------------------------

    // Each generator takes the bus from registers of its own. With the bus
    // shared, synthesis merged the host decode of the four generators into
    // one copy far from three of them (runs/pnr/09-register-access-copies.md).
    for (genvar t = 0; t < 4; t++) begin : g_source
        logic        req_copy, we_copy;
        logic [11:0] addr_copy;
        logic [31:0] wdata_copy;

        (* keep *)
        always_ff @(posedge clk_solver) begin
            if (rst_solver)
                req_copy <= 1'b0;
            else
                req_copy <= source_req[t];
            we_copy    <= sb_we;
            addr_copy  <= sb_addr[11:0];
            wdata_copy <= sb_wdata;
        end

        source_gen u_source (
            .clk        (clk_solver),
            .rst        (rst_solver),
            .req        (req_copy),
            .we         (we_copy),
            .addr       (addr_copy),
            .wdata      (wdata_copy),
            .ack        (source_ack[t]),
            .rdata      (source_rdata[32*t +: 32]),
            .err        (source_err[t]),
            .step_start (step_start),
            .step       (step),
            .running    (stepping),
            .src_out    (src_values[128*t +: 128])
        );
    end

    // ------------------------------------------------------------------------
    // Gate capture
    // ------------------------------------------------------------------------

    logic [255:0] gate_ticks;

    gate_capture u_gate (
        .clk_gate         (clk_gate),
        .rst_gate         (rst_gate),
        .gate_hold_solver (solver_gate_hold_g),
        .gate_hold_host   (host_gate_hold_g),
        .gate_in          (gate_in),
        .reg_strobe       (gate_strobe),
        .reg_payload      (gate_command),
        .reg_done         (gate_done),
        .reg_resp         (gate_answer),
        .clk_solver       (clk_solver),
        .solver_hold      (solver_gate_hold_s),
        .sample_req       (sample_req),
        .step             (step),
        .gate_levels      (gate_levels),
        .gate_ticks       (gate_ticks),
        .clk_host         (clk_host),
        .host_hold        (host_gate_hold_h),
        .event_read       (event_read),
        .event_data       (event_data),
        .event_empty      (event_empty),
        .event_dropped    (event_dropped)
    );

    // ------------------------------------------------------------------------
    // DAC mapper and bus
    // ------------------------------------------------------------------------

    logic         codes_write;
    logic [223:0] codes;
    logic [8:0]   dac_probe_sel;
    logic [8:0]   capture_probe_sel;

    // The probe port serves the DAC mapper in cycles 27-84 (its reads are
    // 69-84) and the capture unit from cycle 85 to cycle 26 of the next
    // step. The mapper does not clear its select after its last read.
    assign probe_sel = (cycle >= 7'd85 || cycle < 7'd27) ? capture_probe_sel : dac_probe_sel;

    dac_mapper u_dac_mapper (
        .clk         (clk_solver),
        .rst         (rst_solver),
        .req         (dac_req),
        .we          (sb_we),
        .addr        (sb_addr[8:0]),
        .wdata       (sb_wdata),
        .ack         (dac_ack),
        .rdata       (dac_rdata),
        .err         (dac_err),
        .step_start  (step_start),
        .cycle       (cycle),
        .step        (step),
        .probe_sel   (dac_probe_sel),
        .probe_value (probe_value),
        .codes_write (codes_write),
        .codes       (codes)
    );

    dac_bus u_dac_bus (
        .clk_solver  (clk_solver),
        .solver_hold (solver_dac_hold_s),
        .codes_write (codes_write),
        .codes       (codes),
        .clk_dac     (clk_dac),
        .dac_hold    (solver_dac_hold_d),
        .dac_d       (dac_d),
        .dac_sel     (dac_sel),
        .dac_wr      (dac_wr)
    );

    // ------------------------------------------------------------------------
    // SDRAM capture and trigger
    // ------------------------------------------------------------------------

    // The capture unit keeps its own copy of the probe table from the
    // writes to PROBE k (0x700100 + k) on the way to the DAC mapper.
    logic        probe_write;
    logic [15:0] sdram_dq_in;
    logic [15:0] sdram_dq_out;
    logic        sdram_dq_oe;

    assign probe_write = dac_req && sb_we && sb_addr[8:5] == 4'b1000;

    // The host port has no capture stream yet, so no record is read and no
    // acknowledgement arrives.
    capture_unit u_capture (
        .clk_solver     (clk_solver),
        .rst_solver     (rst_solver),
        .req            (capture_req),
        .we             (sb_we),
        .addr           (sb_addr[7:0]),
        .wdata          (sb_wdata),
        .ack            (capture_ack),
        .rdata          (capture_rdata),
        .err            (capture_err),
        .probe_write    (probe_write),
        .probe_index    (sb_addr[4:0]),
        .probe_data     (sb_wdata[8:0]),
        .cycle          (cycle),
        .step           (step),
        .step_start     (step_start),
        .running        (stepping),
        .probe_sel      (capture_probe_sel),
        .probe_value    (probe_value),
        .gate_levels    (gate_levels),
        .gate_ticks     (gate_ticks),
        .trig_in        (trig_in),
        .trig_out       (trig_out),
        .clk_sdram      (clk_sdram),
        .rst_sdram      (rst_sdram),
        .sdram_cke      (sdram_cke),
        .sdram_cs_n     (sdram_cs_n),
        .sdram_ras_n    (sdram_ras_n),
        .sdram_cas_n    (sdram_cas_n),
        .sdram_we_n     (sdram_we_n),
        .sdram_ba       (sdram_ba),
        .sdram_a        (sdram_a),
        .sdram_dqm      (sdram_dqm),
        .sdram_dq_out   (sdram_dq_out),
        .sdram_dq_oe    (sdram_dq_oe),
        .sdram_dq_in    (sdram_dq_in),
        .clk_host       (clk_host),
        .rst_host       (rst_host),
        .cap_count      (cap_count),
        .cap_offset     (cap_offset),
        .cap_data       (cap_data),
        .cap_read       (cap_read),
        .cap_frame      (cap_frame),
        .cap_ack        (cap_ack),
        .cap_ack_offset (cap_ack_offset)
    );

    // The forwarding cell has no reset, so that no path leads from clk_sdram
    // into clk_sdram_out.
    io_clock_out u_sdram_clk (.clk(clk_sdram_out), .pad(sdram_clk));

    for (genvar i = 0; i < 16; i++) begin : g_sdram_dq
        io_bidir u_dq (.drive(sdram_dq_oe), .out(sdram_dq_out[i]), .in(sdram_dq_in[i]), .pad(sdram_dq[i]));
    end

    // ------------------------------------------------------------------------
    // Step marker and status lights
    // ------------------------------------------------------------------------

    // High for the first nine cycles (100 ns) of every step
    logic [3:0] marker_count;

    always_ff @(posedge clk_solver) begin
        if (rst_solver) begin
            marker_count <= '0;
            step_marker  <= 1'b0;
            led          <= '0;
        end else begin
            if (step_start)                 marker_count <= 4'd8;
            else if (marker_count != 4'd0)  marker_count <= marker_count - 1'b1;
            step_marker <= step_start || marker_count != 4'd0;
            led[0]      <= running;
            led[1]      <= |{overflow, unloaded};
        end
    end

    // ------------------------------------------------------------------------
    // Flash update and watchdog
    // ------------------------------------------------------------------------

    logic       clk_watchdog;
    logic [4:0] domains_held;
    logic       flash_clk;
    logic [3:0] flash_io_out;
    logic [3:0] flash_io_oe;
    logic [3:0] flash_io_in;
    logic       programn_low;

    flash_oscillator u_oscillator (.clk_watchdog(clk_watchdog));

    // Each reset flop crosses on its own, because an OR of resets of
    // different clocks can pulse on its way into the synchronizer
    assign domains_held = {rst_host, rst_solver, rst_gate, rst_dac, rst_sdram};

    flash_unit #(.GOLDEN(GOLDEN), .WATCHDOG_BITS(WATCHDOG_BITS)) u_flash (
        .clk_host      (clk_host),
        .rst_host      (rst_host),
        .req           (flash_req),
        .we            (flash_we),
        .addr          (flash_addr),
        .wdata         (flash_wdata),
        .ack           (flash_ack),
        .rdata         (flash_rdata),
        .err           (flash_err),
        .flash_clk     (flash_clk),
        .flash_cs_n    (flash_cs_n),
        .flash_io_out  (flash_io_out),
        .flash_io_oe   (flash_io_oe),
        .flash_io_in   (flash_io_in),
        .clk_watchdog  (clk_watchdog),
        .lock_a        (lock_a),
        .lock_b        (lock_b),
        .domains_held  (domains_held),
        .programn_low  (programn_low)
    );

    for (genvar i = 0; i < 4; i++) begin : g_flash_io
        io_bidir u_io (.drive(flash_io_oe[i]), .out(flash_io_out[i]), .in(flash_io_in[i]), .pad(flash_io[i]));
    end

    // The flash clock leaves through the CCLK pin, which only USRMCLK reaches
`ifdef SIM
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_flash_clk;
    assign unused_flash_clk = flash_clk;
    /* verilator lint_on UNUSEDSIGNAL */
`else
    USRMCLK u_flash_clk (.USRMCLKI(flash_clk), .USRMCLKTS(1'b0));
`endif

    io_open_drain u_programn (.low(programn_low), .pad(programn_out));

    // ------------------------------------------------------------------------
    // Encoder outputs, reserved for the machine models
    // ------------------------------------------------------------------------

    assign enc_out = '0;

endmodule
