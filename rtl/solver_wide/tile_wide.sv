// ============================================================================
// tile_wide.sv  Nodal solver tile of two wide lanes
// ============================================================================

module tile_wide #(
    parameter bit PARTSTEP = 1'b1
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             clear,
    input  logic [4:0]       restart,

    input  logic [6:0]       cycle,
    input  logic [6:0]       fetch_cycle,
    input  logic             active,
    input  logic             running,

    input  logic [31:0]      gate_levels,
    input  logic [31:0][7:0] gate_high,
    input  logic [3:0][31:0] src_value,
    input  logic [5:0][31:0] line_in,
    output logic [5:0][31:0] line_value,
    output logic [5:0]       line_written,
    output logic [5:0]       line_enable,
    output logic [5:0][1:0]  line_partner,

    input  logic             reg_we,
    input  logic [19:0]      reg_addr,
    input  logic [31:0]      reg_wdata,
    output logic [31:0]      reg_rdata,

    input  logic [1:0]       probe_pair,
    input  logic [4:0]       probe_addr,
    input  logic             probe_source,
    input  logic [1:0]       probe_channel,
    input  logic             probe_none,
    output logic [31:0]      probe_value,

    output logic             overflow_flag,
    output logic             unloaded_flag
);

    localparam logic [2:0] KIND_PLAIN   = 3'd1;
    localparam logic [2:0] KIND_CURRENT = 3'd2;

    localparam logic [4:0] ACC_SLOT = 5'd12;
    localparam logic [4:0] ACC_LINE = 5'd28;

    localparam logic [6:0] HELD_CYCLE = 7'd30;

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------

    logic [5:0]  init_state;
    logic [63:0] loaded;
    logic [31:0] unloaded_count;
    logic [2:0]  line_cfg [6];
    logic [23:0] switch_entry [6];
    logic [31:0] slot_read;
    logic [5:0]  partstep;
    logic [31:0] held_word;
    logic [5:0]  state;
    logic [10:0] state_base;
    logic [7:0]  status;

    logic [3:0]  region;
    logic [15:0] offset;
    logic [14:0] entry;
    logic        table_write, wide_commit;

    // Inverses, coefficients, programs, the switch table, SLOT_READ,
    // PARTSTEP and LINE_CFG take writes only while the timebase is idle.
    // regbus_solver refuses the others, so none arrives here.
    assign region      = reg_addr[19:16];
    assign offset      = reg_addr[15:0];
    assign entry       = offset[15:1];
    assign table_write = reg_we && !running;
    assign wide_commit = table_write && offset[0] && region >= 4'd1 && region <= 4'd3;

    logic [1:0] lane_overflow;
    logic       any_overflow;
    logic       decide, decided_loaded;
    logic [5:0] on_bits;

    assign any_overflow   = |lane_overflow;
    assign decide         = active && cycle == 7'd87;
    assign decided_loaded = loaded[on_bits];

    always_ff @(posedge clk) begin
        if (rst) begin
            init_state <= '0;
            loaded     <= '0;
            held_word  <= '0;
            slot_read  <= '0;
            partstep   <= '0;
            for (int k = 0; k < 6; k++)
                line_cfg[k] <= '0;
            for (int k = 0; k < 6; k++)
                switch_entry[k] <= '0;
        end else begin
            if (reg_we && region == 4'd0) begin
                case (offset)
                    16'h0: init_state    <= reg_wdata[5:0];
                    16'h1: loaded[31:0]  <= reg_wdata;
                    16'h2: loaded[63:32] <= reg_wdata;
                    default: ;
                endcase
            end
            if (table_write && region == 4'd0) begin
                case (offset)
                    16'h6: slot_read <= reg_wdata;
                    16'h7: partstep  <= reg_wdata[5:0];
                    16'h8, 16'h9, 16'hA, 16'hB, 16'hC, 16'hD:
                           line_cfg[offset[2:0]] <= reg_wdata[2:0];
                    default: ;
                endcase
            end
            if (table_write && region == 4'd4 && offset < 16'd6)
                switch_entry[offset[2:0]] <= reg_wdata[23:0];
            if (table_write && region >= 4'd1 && region <= 4'd3)
                held_word <= offset[0] ? 32'd0 : reg_wdata;
        end
    end

    always_ff @(posedge clk) begin
        if (restart[0])
            status <= '0;
        else begin
            if (reg_we && region == 4'd0 && offset == 16'h3)
                status[1:0] <= status[1:0] & ~reg_wdata[1:0];
            if (any_overflow)
                status[0] <= 1'b1;
            if (decide && !decided_loaded)
                status[1] <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        reg_rdata <= '0;
        if (region == 4'd0) begin
            case (offset)
                16'h0: reg_rdata <= {26'd0, init_state};
                16'h1: reg_rdata <= loaded[31:0];
                16'h2: reg_rdata <= loaded[63:32];
                16'h3: reg_rdata <= {24'd0, status};
                16'h4: reg_rdata <= {26'd0, state};
                16'h5: reg_rdata <= unloaded_count;
                16'h6: reg_rdata <= slot_read;
                16'h7: reg_rdata <= {26'd0, partstep};
                16'h8, 16'h9, 16'hA, 16'hB, 16'hC, 16'hD:
                       reg_rdata <= {29'd0, line_cfg[offset[2:0]]};
                default: ;
            endcase
        end else if (region == 4'd4 && offset < 16'd6) begin
            reg_rdata <= {8'd0, switch_entry[offset[2:0]]};
        end
    end

    // ------------------------------------------------------------------------
    // Switch state
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            state          <= '0;
            state_base     <= '0;
            unloaded_count <= '0;
        end else if (clear) begin
            state          <= init_state;
            state_base     <= {init_state, 4'd0} + {1'b0, init_state, 3'd0};
            unloaded_count <= '0;
        end else if (decide) begin
            if (decided_loaded) begin
                state      <= on_bits;
                state_base <= {on_bits, 4'd0} + {1'b0, on_bits, 3'd0};
            end else begin
                unloaded_count <= unloaded_count + 32'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Table writes
    // ------------------------------------------------------------------------

    // An inverse entry is lane x 4608 + port x 1536 + offset, and 1536 is
    // three blocks of 512. Lane, port and block come from a table.
    logic [5:0]  inv_block;
    logic [1:0]  inv_lane, inv_port, inv_part;
    logic [1:0]  coef_lane, coef_port;
    logic [61:0] lane_data;

    assign inv_block = entry[14:9];

    always_comb begin
        inv_lane = 2'd3;
        inv_port = 2'd3;
        inv_part = 2'd0;
        for (int b = 0; b < 18; b++)
            if (inv_block == 6'(b)) begin
                inv_lane = 2'(b / 9);
                inv_port = 2'((b % 9) / 3);
                inv_part = 2'(b % 3);
            end
        coef_lane = 2'd3;
        coef_port = 2'd3;
        for (int b = 0; b < 6; b++)
            if (entry[14:7] == 8'(b)) begin
                coef_lane = 2'(b / 3);
                coef_port = 2'(b % 3);
            end
    end

    assign lane_data = {reg_wdata[29:0], held_word};

    // Each lane takes its writes from registers of its own beside its block
    // RAMs.
    logic [61:0] write_data  [2];
    logic [10:0] write_entry [2];
    logic [2:0]  write_inv   [2];
    logic [2:0]  write_coef  [2];
    logic        write_prog  [2];

    for (genvar l = 0; l < 2; l++) begin : g_write
        (* keep *)
        always_ff @(posedge clk) begin
            write_data[l]  <= lane_data;
            write_entry[l] <= region == 4'd1 ? {inv_part, entry[8:0]} : {4'd0, entry[6:0]};
            if (restart[1 + l]) begin
                write_inv[l]  <= '0;
                write_coef[l] <= '0;
                write_prog[l] <= 1'b0;
            end else begin
                for (int p = 0; p < 3; p++) begin
                    write_inv[l][p]  <= wide_commit && region == 4'd1 && inv_lane == 2'(l) && inv_port == 2'(p);
                    write_coef[l][p] <= wide_commit && region == 4'd2 && coef_lane == 2'(l) && coef_port == 2'(p);
                end
                write_prog[l] <= wide_commit && region == 4'd3 && entry[14:7] == 8'(l);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lanes and tile bus
    // ------------------------------------------------------------------------

    logic [1:0]       res_valid;
    logic [1:0][2:0]  res_kind;
    logic [1:0][4:0]  res_acc;
    logic [1:0]       res_line;
    logic [1:0][31:0] res_data;

    logic        parity, parity_ahead, filling;
    logic [5:0][8:0] partstep_m;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [6:0]  fill_addr;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        value_we;
    logic [6:0]  value_addr;
    logic [31:0] value_data;

    for (genvar l = 0; l < 2; l++) begin : g_lane
        // The part-step product takes two multipliers per lane, which
        // leaves two of the 34 for the port 2 aligner of one lane.
        lane_wide #(
            .PARTSTEP     (PARTSTEP),
            .PORT2_MULT   (l == 0 || !PARTSTEP)
        ) u_lane (
            .clk          (clk),
            .rst          (restart[1 + l]),
            .fetch_cycle  (fetch_cycle),
            .issue_active (active),
            .state_base   (state_base),
            .parity       (parity),
            .parity_ahead (parity_ahead),
            .partstep_m   (partstep_m),
            .value_we     (value_we),
            .value_addr   (value_addr),
            .value_data   (value_data),
            .line_in      (line_in[3*l +: 3]),
            .res_valid    (res_valid[l]),
            .res_kind     (res_kind[l]),
            .res_acc      (res_acc[l]),
            .res_line     (res_line[l]),
            .res_data     (res_data[l]),
            .prog_we      (write_prog[l]),
            .prog_addr    (write_entry[l][6:0]),
            .coef_we      (write_coef[l]),
            .coef_addr    (write_entry[l][6:0]),
            .inv_we       (write_inv[l]),
            .inv_addr     (write_entry[l]),
            .wr_data      (write_data[l]),
            .overflow     (lane_overflow[l])
        );
    end

    bus_wide u_bus (
        .clk          (clk),
        .restart      (restart[3]),
        .cycle        (cycle),
        .active       (active),
        .parity       (parity),
        .parity_ahead (parity_ahead),
        .filling      (filling),
        .fill_addr    (fill_addr),
        .res_valid    (res_valid),
        .res_kind     (res_kind),
        .res_acc      (res_acc),
        .res_line     (res_line),
        .res_data     (res_data),
        .src_value    (src_value),
        .slot_read    (slot_read),
        .value_we     (value_we),
        .value_addr   (value_addr),
        .value_data   (value_data)
    );

    // ------------------------------------------------------------------------
    // Switch unit
    // ------------------------------------------------------------------------

    // The switch unit takes three result streams, node x from stream x / 4
    // and reference slots from streams 0 and 2. Node x is row x mod 6 of
    // lane x / 6, so stream 0 and 2 see one lane each and stream 1 takes
    // rows 4-5 of lane 0 and rows 0-1 of lane 1, whose v readouts fall in
    // different cycles. A reference current goes to its lane's stream at the
    // number of the first switch that names it, and the entries handed to
    // the unit name that number instead of the tile slot.
    logic [5:0][23:0] switch_value;
    logic [4:0]       reference_first [6];
    logic [5:0]       reference_valid;

    always_ff @(posedge clk)
        for (int k = 0; k < 6; k++) begin
            logic [4:0] reference;
            reference          = switch_entry[k][19:15];
            reference_valid[k] <= reference[3:0] < 4'd13;
            reference_first[k] <= 5'(k);
            for (int j = 5; j >= 0; j--)
                if (j < k && switch_entry[j][19:15] == reference)
                    reference_first[k] <= 5'(j);
        end

    // The entry is built in a variable, because Icarus stops on a part
    // select of an indexed element on the left-hand side.
    always_comb
        for (int k = 0; k < 6; k++) begin
            logic [23:0] value;
            value = switch_entry[k];
            if (reference_valid[k])
                value[19:15] = switch_entry[k][19] ? 5'd20 + reference_first[k] : reference_first[k];
            else
                value[19:15] = 5'd31;
            switch_value[k] = value;
        end

    logic [1:0]      node_take;
    logic [1:0][3:0] node;
    logic [1:0]      current_take;
    logic [1:0][2:0] current_switch;

    always_comb
        for (int l = 0; l < 2; l++) begin
            node_take[l] = res_valid[l] && res_kind[l] == KIND_PLAIN && !res_line[l] && res_acc[l] < 5'd6;
            node[l]      = 4'(6 * l) + 4'(res_acc[l]);

            current_take[l]   = 1'b0;
            current_switch[l] = '0;
            for (int k = 5; k >= 0; k--)
                if (res_valid[l] && res_kind[l] == KIND_CURRENT && reference_valid[k]
                        && switch_entry[k][19] == 1'(l)
                        && {1'b0, switch_entry[k][18:15]} == res_acc[l] - ACC_SLOT) begin
                    current_take[l]   = 1'b1;
                    current_switch[l] = 3'(k);
                end
        end

    // The streams are registered, so the switch unit sees a result one cycle
    // after the tile does. The last current (issued by cycle 56) still lands
    // before the scan reads it at cycle 73.
    logic        stream_valid [3];
    logic        stream_lane  [3];
    logic [2:0]  stream_kind  [3];
    logic [3:0]  stream_index [3];
    logic [31:0] stream_data  [3];

    always_ff @(posedge clk)
        for (int m = 0; m < 3; m++) begin
            stream_valid[m] <= 1'b0;
            stream_lane[m]  <= 1'b0;
            stream_kind[m]  <= KIND_PLAIN;
            stream_index[m] <= '0;
            stream_data[m]  <= (m == 2 || (m == 1 && node_take[1] && node[1][3:2] == 2'd1)) ? res_data[1] : res_data[0];
            for (int l = 1; l >= 0; l--) begin
                if (node_take[l] && (node[l] >> 2) == 4'(m) && !restart[4]) begin
                    stream_valid[m] <= 1'b1;
                    stream_lane[m]  <= 1'(node[l] >> 1);
                    stream_kind[m]  <= KIND_PLAIN;
                    stream_index[m] <= {3'd0, 1'(node[l])};
                end
                if (current_take[l] && m == 2 * l && !restart[4]) begin
                    stream_valid[m] <= 1'b1;
                    stream_lane[m]  <= current_switch[l] == 3'd5;
                    stream_kind[m]  <= KIND_CURRENT;
                    stream_index[m] <= current_switch[l] == 3'd5 ? 4'd0 : {1'b0, current_switch[l]};
                end
            end
        end

    switch_unit u_switch (
        .clk         (clk),
        .rst         (restart[4]),
        .cycle       (cycle),
        .active      (active),
        .res_valid   (stream_valid),
        .res_lane    (stream_lane),
        .res_kind    (stream_kind),
        .res_index   (stream_index),
        .res_data    (stream_data),
        .gate_levels (gate_levels),
        .entry       (switch_value),
        .on_bits     (on_bits)
    );

    // ------------------------------------------------------------------------
    // Part-step multipliers
    // ------------------------------------------------------------------------

    // Sign and nonzero of every switch entry's reference current, as the
    // switch unit keeps them
    logic [5:0] reference_negative, reference_nonzero;

    always_ff @(posedge clk)
        for (int k = 0; k < 6; k++)
            for (int l = 0; l < 2; l++)
                if (restart[0]) begin
                    reference_negative[k] <= 1'b0;
                    reference_nonzero[k]  <= 1'b0;
                end else if (res_valid[l] && res_kind[l] == KIND_CURRENT && reference_valid[k]
                             && switch_entry[k][19] == 1'(l)
                             && {1'b0, switch_entry[k][18:15]} == res_acc[l] - ACC_SLOT) begin
                    reference_negative[k] <= 1'(res_data[l] >> 31);
                    reference_nonzero[k]  <= 8'(res_data[l] >> 23) != 8'd0;
                end

    // The gate levels and high counts hold from the sample answer after
    // cycle 80 to the next, so h_p - 150 g_p is formed for one entry per
    // cycle, in three stages over cycles 63 to 70, and taken at cycle 72
    // with the reference current in force then.
    logic [5:0][4:0] partner_gate;
    logic [5:0]      partner_valid;

    always_ff @(posedge clk)
        for (int k = 0; k < 6; k++) begin
            logic [2:0] partner;
            partner          = switch_entry[k][23:21];
            partner_valid[k] <= partner <= 3'd5;
            partner_gate[k]  <= '0;
            for (int j = 0; j < 6; j++)
                if (partner == 3'(j))
                    partner_gate[k] <= switch_entry[j][6:2];
        end

    logic [2:0]      gate_step, gate_entry, part_entry;
    logic            gate_busy, part_busy, gate_taken, part_taken;
    logic [4:0]      gate_select;
    logic [7:0]      gate_count;
    logic            gate_level;
    logic [5:0][8:0] gate_part;

    assign gate_step = 3'(cycle - 7'd63);

    always_ff @(posedge clk) begin
        gate_busy   <= cycle >= 7'd63 && cycle <= 7'd68;
        gate_entry  <= gate_step;
        gate_select <= partner_gate[gate_step];
        gate_taken  <= partner_valid[gate_step];

        part_busy   <= gate_busy;
        part_entry  <= gate_entry;
        part_taken  <= gate_taken;
        gate_count  <= gate_high[gate_select];
        gate_level  <= gate_levels[gate_select];

        if (part_busy) begin
            if (!part_taken)
                gate_part[part_entry] <= '0;
            else if (gate_level)
                gate_part[part_entry] <= {gate_count != 8'd150, 8'd150 - gate_count};
            else
                gate_part[part_entry] <= {1'b0, gate_count};
        end
    end

    always_ff @(posedge clk)
        for (int k = 0; k < 6; k++)
            if (restart[0])
                partstep_m[k] <= '0;
            else if (active && cycle == 7'd72 && PARTSTEP)
                partstep_m[k] <= (partstep[k] && reference_nonzero[k]
                                  && reference_negative[k] == switch_entry[k][20]) ? gate_part[k] : 9'd0;

    // ------------------------------------------------------------------------
    // Line ports
    // ------------------------------------------------------------------------

    // Line port k sits on row 2 (k mod 3) of lane k / 3.
    logic [31:0] line_out [6];

    for (genvar k = 0; k < 6; k++) begin : g_line
        localparam int LANE = k / 3;

        logic taken;

        assign taken = res_valid[LANE] && res_line[LANE] && res_acc[LANE] == ACC_LINE + 5'(k % 3);

        always_ff @(posedge clk)
            if (restart[0])
                line_out[k] <= '0;
            else if (taken)
                line_out[k] <= res_data[LANE];

        assign line_value[k]   = line_out[k];
        assign line_enable[k]  = line_cfg[k][0];
        assign line_partner[k] = line_cfg[k][2:1];
        assign line_written[k] = taken;
    end

    // ------------------------------------------------------------------------
    // Probe port
    // ------------------------------------------------------------------------

    // The probe address arrives in the form of the tile of six lanes, with
    // lane pair, lane bit and destination code (v rows at 0-1, i slots at
    // 9-13, the line value at 14), and is turned into a lane and accumulator
    // here.
    logic       probe_lane;
    logic [4:0] probe_acc;

    always_comb begin
        logic [3:0] code;
        logic [2:0] pair_lane;
        logic [4:0] slot;
        logic [3:0] node_index;

        code       = probe_addr[3:0];
        pair_lane  = {probe_pair, probe_addr[4]};
        slot       = {pair_lane, 2'b00} + 5'(pair_lane) + 5'(code - 4'd9);
        node_index = {probe_pair, probe_addr[4], probe_addr[0]};
        if (code >= 4'd14) begin
            probe_lane = pair_lane >= 3'd3;
            probe_acc  = ACC_LINE + (pair_lane >= 3'd3 ? 5'(pair_lane - 3'd3) : 5'(pair_lane));
        end else if (code >= 4'd9) begin
            probe_lane = slot[4];
            probe_acc  = ACC_SLOT + {1'b0, slot[3:0]};
        end else begin
            probe_lane = node_index >= 4'd6;
            probe_acc  = node_index >= 4'd6 ? 5'(node_index - 4'd6) : {1'b0, node_index};
        end
    end

    // Each lane keeps v, i and its line values in LUT RAM at the accumulator
    // index, read in the cycle of the probe address, so the probe port keeps
    // the two-cycle timing of the DAC mapper. The RAMs are zero-filled with
    // the value RAMs.
    logic [1:0][31:0] probe_word;
    logic             held_turn;

    assign held_turn = cycle == HELD_CYCLE || cycle == HELD_CYCLE + 7'd1;

    for (genvar l = 0; l < 2; l++) begin : g_probe
        (* ram_style = "distributed" *) logic [31:0] copy_mem [32];
        logic        kept, early, held_write;
        logic [4:0]  copy_addr;
        logic [31:0] copy_data;

        // The v readouts of rows 0 and 1 leave the lane at cycles 20 + l and
        // 24 + l, while the capture unit still reads v of the step before up
        // to cycle 27. They wait in a queue of two and enter the copy at
        // cycles 30 and 31, in which no other readout enters the copy.
        logic        held_valid [2];
        logic        held_row   [2];
        logic [31:0] held_data  [2];

        assign early = res_valid[l] && res_kind[l] == KIND_PLAIN && !res_line[l] && res_acc[l] < 5'd2;
        assign kept  = res_valid[l] && (res_kind[l] == KIND_CURRENT || res_line[l]
                                        || (res_kind[l] == KIND_PLAIN && res_acc[l] < 5'd6 && !early));

        always_ff @(posedge clk) begin
            if (early || held_turn) begin
                held_row[0]  <= held_row[1];
                held_data[0] <= held_data[1];
                held_row[1]  <= res_acc[l][0];
                held_data[1] <= res_data[l];
            end
            if (restart[1 + l]) begin
                held_valid[0] <= 1'b0;
                held_valid[1] <= 1'b0;
            end else if (early || held_turn) begin
                held_valid[0] <= held_valid[1];
                held_valid[1] <= early;
            end
        end

        assign held_write = held_turn && held_valid[0];
        assign copy_addr  = filling ? fill_addr[4:0] : held_write ? {4'd0, held_row[0]} : res_acc[l];
        assign copy_data  = filling ? 32'd0 : held_write ? held_data[0] : res_data[l];

        always_ff @(posedge clk)
            if (filling || kept || held_write)
                copy_mem[copy_addr] <= copy_data;

        assign probe_word[l] = copy_mem[probe_acc];
    end

    always_comb
        if (probe_none)
            probe_value = '0;
        else if (probe_source)
            probe_value = src_value[probe_channel];
        else
            probe_value = probe_word[probe_lane];

    assign overflow_flag = status[0];
    assign unloaded_flag = status[1];

endmodule
