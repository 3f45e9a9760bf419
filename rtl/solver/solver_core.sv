// ============================================================================
// solver_core.sv  Four wide tiles, step timebase and line exchange
// ============================================================================

module solver_core (
    input  logic         clk,
    input  logic         rst,

    input  logic         sb_req,
    input  logic         sb_we,
    input  logic [23:0]  sb_addr,
    input  logic [31:0]  sb_wdata,
    output logic         sb_ack,
    output logic [31:0]  sb_rdata,

    input  logic         run,
    input  logic         clear,
    output logic         running,
    output logic         stepping,

    output logic [6:0]   cycle,
    output logic [31:0]  step,
    output logic         step_start,
    output logic         sample_req,

    input  logic [31:0]  gate_levels,
    input  logic [511:0] src_values,

    input  logic [8:0]   probe_sel,
    output logic [31:0]  probe_value,

    output logic [3:0]   overflow,
    output logic [3:0]   unloaded
);

    localparam logic [1:0] MODE_IDLE     = 2'd0;
    localparam logic [1:0] MODE_PROLOGUE = 2'd1;
    localparam logic [1:0] MODE_STEP     = 2'd2;
    localparam logic [1:0] MODE_DRAIN    = 2'd3;

    localparam logic [6:0] LAST_CYCLE   = 7'd89;
    localparam logic [6:0] SAMPLE_CYCLE = 7'd80;
    localparam logic [6:0] SOURCE_COPY  = 7'd67;

    // A readout issued in cycle 89 of the last step writes the value RAMs,
    // the line in registers and the switch unit at the edge that ends the
    // 16th cycle after the step.
    localparam logic [3:0] DRAIN_LAST   = 4'd15;

    // The value RAM fill of a tile starts one cycle after its restart copy
    // and writes 128 words, the last one two cycles after it is issued.
    localparam logic [7:0] FILL_CYCLES  = 8'd130;

    // ------------------------------------------------------------------------
    // Step timebase
    // ------------------------------------------------------------------------

    logic [1:0]  mode, mode_next;
    logic [6:0]  cycle_next;
    logic [31:0] step_next;
    logic [3:0]  drain_count;
    logic [7:0]  fill_wait;
    logic        clear_pending, clear_wanted, clear_now;

    // CLEAR with RUN clear may arrive while the last step runs or drains.
    // It is kept until the timebase is idle, because a restart of the tiles
    // before then would meet readouts still in flight. A RUN written while
    // it waits takes effect after the fill, so the step in progress is the
    // last one even when RUN is set again before it ends.
    assign clear_wanted = clear || clear_pending;
    assign clear_now    = clear_wanted && mode == MODE_IDLE;

    always_ff @(posedge clk)
        if (rst)
            clear_pending <= 1'b0;
        else
            clear_pending <= clear_wanted && !clear_now;

    // The tiles zero their value RAMs over the tile bus after a reset or
    // CLEAR, which would take the bus slots of the first step, so RUN waits
    // for the fill to end.
    always_ff @(posedge clk)
        if (rst || clear_now)
            fill_wait <= FILL_CYCLES;
        else if (fill_wait != 8'd0)
            fill_wait <= fill_wait - 8'd1;

    always_comb begin
        mode_next  = mode;
        cycle_next = cycle + 7'd1;
        step_next  = step;
        case (mode)
            MODE_IDLE: begin
                cycle_next = '0;
                if (clear_now)
                    step_next = '1;
                else if (run && fill_wait == 8'd0)
                    mode_next = MODE_PROLOGUE;
            end
            MODE_DRAIN: begin
                cycle_next = '0;
                if (drain_count == DRAIN_LAST)
                    mode_next = (run && !clear_wanted) ? MODE_PROLOGUE : MODE_IDLE;
            end
            default:
                if (cycle == LAST_CYCLE) begin
                    cycle_next = '0;
                    if (run && !clear_wanted) begin
                        mode_next = MODE_STEP;
                        step_next = step + 32'd1;
                    end else begin
                        mode_next = MODE_DRAIN;
                    end
                end
        endcase
    end

    // running crosses into clk_host, so it is a flop of its own. A decode of
    // the mode bits could pulse low while two of them change.
    always_ff @(posedge clk) begin
        if (rst) begin
            mode        <= MODE_IDLE;
            cycle       <= '0;
            step        <= '1;
            drain_count <= '0;
            running     <= 1'b0;
            stepping    <= 1'b0;
        end else begin
            mode        <= mode_next;
            cycle       <= cycle_next;
            step        <= step_next;
            drain_count <= mode == MODE_DRAIN ? drain_count + 4'd1 : 4'd0;
            running     <= mode_next != MODE_IDLE;
            stepping    <= mode_next == MODE_PROLOGUE || mode_next == MODE_STEP;
        end
    end

    assign step_start = stepping && cycle == 7'd0;
    assign sample_req = stepping && cycle == SAMPLE_CYCLE;

    // Tile copies of the timebase
    //
    // Each tile takes its reset, clear, cycle, fetch cycle and step flags
    // from registers of its own, so that no control net spans the four
    // tiles. The copies load the next-state values and so equal the
    // timebase in every cycle. Reset and clear reach the tiles one cycle
    // later, which no register access can observe, because an access reaches
    // a tile one cycle after this unit takes it. The copies are kept, because
    // synthesis would otherwise merge the four equal registers into one.
    logic       tile_rst     [4];
    logic       tile_clear   [4];
    logic [6:0] tile_cycle   [4];
    logic [6:0] tile_fetch   [4];
    logic       tile_active  [4];
    logic       tile_running [4];
    logic [4:0] tile_restart [4];

    // The registers are local to each copy, because a keep on a process that
    // writes into the arrays above is lost and the copies are merged again.
    for (genvar t = 0; t < 4; t++) begin : g_timebase
        logic       rst_copy, clear_copy, active_copy, running_copy;
        logic [6:0] cycle_copy, fetch_copy;

        (* keep *)
        always_ff @(posedge clk) begin
            rst_copy   <= rst;
            clear_copy <= clear_now;
            if (rst) begin
                cycle_copy   <= '0;
                fetch_copy   <= 7'd3;
                active_copy  <= 1'b0;
                running_copy <= 1'b0;
            end else begin
                cycle_copy   <= cycle_next;
                fetch_copy   <= (cycle_next >= 7'd87) ? cycle_next - 7'd87 : cycle_next + 7'd3;
                active_copy  <= mode_next == MODE_STEP;
                running_copy <= mode_next != MODE_IDLE;
            end
        end

        // Reset or clear, one register per group of the tile (top, pairs 0
        // to 2, switch unit), so that no restart net spans the whole tile
        logic [4:0] restart_copy;

        for (genvar g = 0; g < 5; g++) begin : g_restart
            logic restart_bit;

            (* keep *)
            always_ff @(posedge clk)
                restart_bit <= rst || clear_now;

            assign restart_copy[g] = restart_bit;
        end

        assign tile_restart[t] = restart_copy;
        assign tile_rst[t]     = rst_copy;
        assign tile_clear[t]   = clear_copy;
        assign tile_cycle[t]   = cycle_copy;
        assign tile_fetch[t]   = fetch_copy;
        assign tile_active[t]  = active_copy;
        assign tile_running[t] = running_copy;
    end

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------

    // A read is answered four cycles after the request: address register,
    // the tile's own copy of it, tile read register, then this unit's data
    // register.
    logic        access, answer, answer_late;
    logic        access_we;
    logic [23:0] access_addr;
    logic [31:0] access_wdata;
    logic [2:0]  access_tile;
    logic        access_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            access      <= 1'b0;
            answer      <= 1'b0;
            answer_late <= 1'b0;
            sb_ack      <= 1'b0;
        end else begin
            access      <= sb_req;
            answer      <= access;
            answer_late <= answer;
            sb_ack      <= answer_late;
        end
    end

    always_ff @(posedge clk)
        if (sb_req) begin
            access_we    <= sb_we;
            access_addr  <= sb_addr;
            access_wdata <= sb_wdata;
        end

    assign access_tile  = 3'(access_addr[23:20] - 4'd1);
    assign access_valid = access_addr[23:20] >= 4'd1 && access_addr[23:20] <= 4'd4;

    logic [31:0] tile_rdata [4];

    always_ff @(posedge clk) begin
        sb_rdata <= '0;
        if (answer_late && access_valid)
            sb_rdata <= tile_rdata[access_tile[1:0]];
    end

    // Each tile decodes the access from a register of its own. With one
    // shared copy, synthesis merged the decode of the four tiles and the
    // worst clk_solver path crossed the die twice.
    logic        tile_we    [4];
    logic [19:0] tile_addr  [4];
    logic [31:0] tile_wdata [4];

    for (genvar t = 0; t < 4; t++) begin : g_access
        logic        we_copy;
        logic [19:0] addr_copy;
        logic [31:0] wdata_copy;

        (* keep *)
        always_ff @(posedge clk) begin
            if (rst)
                we_copy <= 1'b0;
            else
                we_copy <= access && access_we && access_valid && access_tile == 3'(t);
            addr_copy  <= access_addr[19:0];
            wdata_copy <= access_wdata;
        end

        assign tile_we[t]    = we_copy;
        assign tile_addr[t]  = addr_copy;
        assign tile_wdata[t] = wdata_copy;
    end

    // ------------------------------------------------------------------------
    // Probe decode
    // ------------------------------------------------------------------------

    // The probe address keeps the form of the six-lane tile (lane pair, lane
    // bit and destination code), which the wide tile turns into its own lane
    // and accumulator. A node or wide slot number passes through unchanged.
    // Source probes read a copy
    // of src_values taken at cycle 67 instead of the tiles' inputs, which
    // change to src(n+2) at the step boundary while the capture unit still
    // reads src(n+1) up to cycle 26 of step n+1.
    logic [1:0] probe_tile;
    logic [1:0] probe_pair;
    logic [4:0] probe_addr;
    logic       probe_source;
    logic [1:0] probe_channel;
    logic       probe_none;

    logic [4:0] probe_index;
    logic [2:0] probe_lane;
    logic [2:0] probe_slot;

    logic [511:0] source_copy;
    logic         probe_copy;
    logic [31:0]  probe_copy_value;

    initial source_copy = '0;

    always_ff @(posedge clk)
        if (cycle == SOURCE_COPY) source_copy <= src_values;

    assign probe_index = probe_sel[4:0];
    assign probe_lane  = 3'(probe_index / 5'd5);
    assign probe_slot  = 3'(probe_index % 5'd5);

    always_ff @(posedge clk) begin
        probe_tile    <= probe_sel[8:7];
        probe_pair    <= '0;
        probe_addr    <= '0;
        probe_source  <= 1'b0;
        probe_channel <= probe_index[1:0];
        probe_none    <= 1'b1;
        probe_copy    <= probe_sel[6:5] == 2'd2 && probe_index < 5'd4;
        probe_copy_value <= source_copy[{probe_sel[8:7], probe_index[1:0], 5'd0} +: 32];
        case (probe_sel[6:5])
            2'd0: if (probe_index < 5'd12) begin
                probe_pair <= probe_index[3:2];
                probe_addr <= {probe_index[1], 3'd0, probe_index[0]};
                probe_none <= 1'b0;
            end
            2'd1: if (probe_index < 5'd30) begin
                probe_pair <= 2'(probe_lane >> 1);
                probe_addr <= {probe_lane[0], 4'd9 + {1'b0, probe_slot}};
                probe_none <= 1'b0;
            end
            2'd2: ;
            default: if (probe_index < 5'd6) begin
                probe_pair <= 2'(probe_index[2:1]);
                probe_addr <= {probe_index[0], 4'd14};
                probe_none <= 1'b0;
            end
        endcase
    end

    logic [31:0] tile_probe [4];

    always_ff @(posedge clk)
        probe_value <= probe_copy ? probe_copy_value : tile_probe[probe_tile];

    // ------------------------------------------------------------------------
    // Tiles and line exchange
    // ------------------------------------------------------------------------

    logic [5:0][31:0] line_value   [4];
    logic [5:0]       line_written [4];
    logic [5:0]       line_strobe  [4];
    logic [5:0]       line_enable  [4];
    logic [5:0][1:0]  line_partner [4];
    logic [5:0][31:0] line_in      [4];

    for (genvar t = 0; t < 4; t++) begin : g_tile
        logic [3:0][31:0] src_value;

        for (genvar c = 0; c < 4; c++) begin : g_src
            assign src_value[c] = src_values[(4*t + c)*32 +: 32];
        end

        // A line value reaches the partner's line-in register one cycle after
        // it is written in its own tile.
        always_ff @(posedge clk)
            line_strobe[t] <= tile_restart[t][0] ? 6'd0 : line_written[t];

        // A partner is one of the three other tiles, so each bit of a line
        // in is an AND-OR of three values instead of a four-way select.
        logic        line_take [6];
        logic [31:0] line_next [6];

        for (genvar l = 0; l < 6; l++) begin : g_line
            logic [3:0] from;

            for (genvar u = 0; u < 4; u++) begin : g_from
                assign from[u] = u != t && line_enable[t][l] && line_partner[t][l] == 2'(u);
            end

            assign line_take[l] = (from[0] && line_strobe[0][l]) || (from[1] && line_strobe[1][l])
                               || (from[2] && line_strobe[2][l]) || (from[3] && line_strobe[3][l]);
            assign line_next[l] = ({32{from[0]}} & line_value[0][l]) | ({32{from[1]}} & line_value[1][l])
                               | ({32{from[2]}} & line_value[2][l]) | ({32{from[3]}} & line_value[3][l]);
        end

        always_ff @(posedge clk)
            for (int l = 0; l < 6; l++)
                if (tile_restart[t][0])
                    line_in[t][l] <= '0;
                else if (line_take[l])
                    line_in[t][l] <= line_next[l];

        // The gate unit gives no high counts yet, so gate_high is tied to
        // zero and the host leaves PARTSTEP clear.
        tile_wide u_tile (
            .clk           (clk),
            .rst           (tile_rst[t]),
            .clear         (tile_clear[t]),
            .restart       (tile_restart[t]),
            .cycle         (tile_cycle[t]),
            .fetch_cycle   (tile_fetch[t]),
            .active        (tile_active[t]),
            .running       (tile_running[t]),
            .gate_levels   (gate_levels),
            .gate_high     ('0),
            .src_value     (src_value),
            .line_in       (line_in[t]),
            .line_value    (line_value[t]),
            .line_written  (line_written[t]),
            .line_enable   (line_enable[t]),
            .line_partner  (line_partner[t]),
            .reg_we        (tile_we[t]),
            .reg_addr      (tile_addr[t]),
            .reg_wdata     (tile_wdata[t]),
            .reg_rdata     (tile_rdata[t]),
            .probe_pair    (probe_pair),
            .probe_addr    (probe_addr),
            .probe_source  (probe_source),
            .probe_channel (probe_channel),
            .probe_none    (probe_none),
            .probe_value   (tile_probe[t]),
            .overflow_flag (overflow[t]),
            .unloaded_flag (unloaded[t])
        );
    end

endmodule
