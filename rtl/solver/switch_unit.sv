// ============================================================================
// switch_unit.sv  Next switch state from gates, voltages and currents
// ============================================================================

module switch_unit (
    input  logic             clk,
    input  logic             rst,

    input  logic [6:0]       cycle,
    input  logic             active,

    input  logic             res_valid [3],
    input  logic             res_lane  [3],
    input  logic [2:0]       res_kind  [3],
    input  logic [3:0]       res_index [3],
    input  logic [31:0]      res_data  [3],

    input  logic [31:0]      gate_levels,
    input  logic [5:0][23:0] entry,

    output logic [5:0]       on_bits
);

    localparam logic [6:0] DECIDE_CYCLE = 7'd86;
    localparam logic [6:0] SCAN_CYCLE   = 7'd71;

    // Binary32 values mapped to unsigned integers of the same order, with
    // both zeros on one key.
    function automatic logic [31:0] order_key(input logic [31:0] value);
        if (value[30:23] == 8'd0)
            return 32'h8000_0000;
        else if (value[31])
            return {1'b0, ~value[30:0]};
        else
            return {1'b1, value[30:0]};
    endfunction

    // ------------------------------------------------------------------------
    // Table fields
    // ------------------------------------------------------------------------

    logic [1:0] kind      [6];
    logic [4:0] gate      [6];
    logic [3:0] anode     [6];
    logic [3:0] cathode   [6];
    logic [4:0] reference [6];
    logic       ref_sign  [6];
    logic [2:0] partner   [6];

    always_comb
        for (int k = 0; k < 6; k++) begin
            logic [23:0] fields;
            fields       = entry[k];
            kind[k]      = fields[1:0];
            gate[k]      = fields[6:2];
            anode[k]     = fields[10:7];
            cathode[k]   = fields[14:11];
            reference[k] = fields[19:15];
            ref_sign[k]  = fields[20];
            partner[k]   = fields[23:21];
        end

    // ------------------------------------------------------------------------
    // Copies of the node voltages and current signs
    // ------------------------------------------------------------------------

    // Node x is written by pair x/4 and slot s by pair s/10, so each pair
    // has its own RAM and write port. The RAM words are not reset, and a
    // written flag makes a node read as zero until its first result.
    logic [31:0] node_read [3];
    logic [11:0] node_written;
    logic [29:0] slot_negative, slot_nonzero;
    logic [1:0]  read_node;

    for (genvar m = 0; m < 3; m++) begin : g_copy
        (* ram_style = "distributed" *) logic [31:0] node_mem [4];
        logic       node_we, slot_we;
        logic [1:0] node_addr;
        logic [3:0] slot_addr;
        logic [3:0] written;
        logic [9:0] negative, nonzero;

        assign node_we   = res_valid[m] && res_kind[m] == 3'd1 && res_index[m][3:1] == 3'd0;
        assign node_addr = {res_lane[m], res_index[m][0]};
        assign slot_we   = res_valid[m] && res_kind[m] == 3'd2 && res_index[m] < 4'd5;
        assign slot_addr = res_lane[m] ? res_index[m] + 4'd5 : res_index[m];

        always_ff @(posedge clk)
            if (node_we)
                node_mem[node_addr] <= res_data[m];

        always_ff @(posedge clk) begin
            if (rst)
                written <= '0;
            else if (node_we)
                written[node_addr] <= 1'b1;

            for (int s = 0; s < 10; s++) begin
                if (slot_we && slot_addr == 4'(s))
                    negative[s] <= res_data[m][31];
                if (rst)
                    nonzero[s] <= 1'b0;
                else if (slot_we && slot_addr == 4'(s))
                    nonzero[s] <= res_data[m][30:23] != 8'd0;
            end
        end

        assign node_read[m]              = node_mem[read_node];
        assign node_written[4*m +: 4]    = written;
        assign slot_negative[10*m +: 10] = negative;
        assign slot_nonzero[10*m +: 10]  = nonzero;
    end

    // ------------------------------------------------------------------------
    // Voltage and current scan
    // ------------------------------------------------------------------------

    // One comparator serves all six switches. A terminal address is picked
    // in cycles 72 to 83, read in the next cycle and compared in the one
    // after, so the last compare ends with cycle 85.
    //
    // A voltage or current result that leaves a readout in cycles 73 to 85
    // is missed by the decision of that step. The template writes the last
    // node voltage in cycle 41 and the last element current in cycle 68.
    logic [3:0] scan_step;
    logic       plan_valid;
    logic [3:0] plan_step;
    logic [3:0] plan_node;
    logic [4:0] plan_ref;
    logic       plan_sign;

    // Scan counter
    always_ff @(posedge clk) begin
        if (rst)
            scan_step <= 4'd15;
        else if (cycle == SCAN_CYCLE)
            scan_step <= 4'd0;
        else if (scan_step != 4'd15)
            scan_step <= scan_step + 4'd1;
    end

    // Address stage
    always_ff @(posedge clk) begin
        plan_valid <= scan_step < 4'd12;
        plan_step  <= scan_step;
        for (int k = 0; k < 6; k++)
            if (scan_step[3:1] == 3'(k)) begin
                plan_node <= scan_step[0] ? cathode[k] : anode[k];
                plan_ref  <= reference[k];
                plan_sign <= ref_sign[k];
            end
    end

    assign read_node = plan_node[1:0];

    // Read stage
    logic [31:0] read_value;
    logic        read_forward;

    always_comb begin
        case (plan_node[3:2])
            2'd0:    read_value = node_read[0];
            2'd1:    read_value = node_read[1];
            2'd2:    read_value = node_read[2];
            default: read_value = '0;
        endcase
        if (plan_node >= 4'd12 || !node_written[plan_node])
            read_value = '0;
        read_forward = plan_ref < 5'd30 && slot_nonzero[plan_ref] && slot_negative[plan_ref] == plan_sign;
    end

    logic        key_valid;
    logic [3:0]  key_step;
    logic [31:0] key;
    logic        key_forward;

    always_ff @(posedge clk) begin
        key_valid   <= plan_valid;
        key_step    <= plan_step;
        key         <= order_key(read_value);
        key_forward <= read_forward;
    end

    // Compare stage
    logic [31:0] anode_hold;
    logic [5:0]  above, forward;

    always_ff @(posedge clk)
        if (key_valid) begin
            if (!key_step[0]) begin
                anode_hold <= key;
            end else begin
                above[key_step[3:1]]   <= anode_hold > key;
                forward[key_step[3:1]] <= key_forward;
            end
        end

    // ------------------------------------------------------------------------
    // Decision
    // ------------------------------------------------------------------------

    // The table does not change while running, so its gate and partner
    // numbers are kept as one-hot selects.
    logic [31:0] gate_select    [6];
    logic [5:0]  partner_select [6];

    always_ff @(posedge clk)
        for (int k = 0; k < 6; k++) begin
            gate_select[k]    <= (kind[k] == 2'd1 || kind[k] == 2'd3) ? 32'(1) << gate[k] : 32'd0;
            partner_select[k] <= (partner[k] <= 3'd5) ? 6'(1) << partner[k] : 6'd0;
        end

    // Gate and diode parts
    logic [5:0] gate_on, diode_free, when_open, when_gated, partner_gated, decided;

    always_comb
        for (int k = 0; k < 6; k++) begin
            logic paired;
            paired         = partner[k] != 3'd7;
            gate_on[k]     = |(gate_select[k] & gate_levels);
            diode_free[k]  = above[k] || (paired && forward[k]);
            case (kind[k])
                2'd1: begin
                    when_open[k]  = gate_on[k];
                    when_gated[k] = gate_on[k];
                end
                2'd2: begin
                    when_open[k]  = diode_free[k];
                    when_gated[k] = diode_free[k] && !paired;
                end
                2'd3: begin
                    when_open[k]  = gate_on[k] || diode_free[k];
                    when_gated[k] = gate_on[k] || (diode_free[k] && !paired);
                end
                default: begin
                    when_open[k]  = 1'b0;
                    when_gated[k] = 1'b0;
                end
            endcase
        end

    always_comb
        for (int k = 0; k < 6; k++) begin
            partner_gated[k] = |(partner_select[k] & gate_on);
            decided[k]       = partner_gated[k] ? when_gated[k] : when_open[k];
        end

    always_ff @(posedge clk) begin
        if (rst)
            on_bits <= '0;
        else if (active && cycle == DECIDE_CYCLE)
            on_bits <= decided;
    end

endmodule
