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
    input  logic [31:0]      res_key   [3],

    input  logic [31:0]      gate_levels,
    input  logic [5:0][23:0] entry,

    output logic [5:0]       on_bits
);

    localparam logic [6:0] DECIDE_CYCLE = 7'd86;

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
    // Watched values
    // ------------------------------------------------------------------------

    // Each switch keeps the order keys of its anode and cathode voltages and
    // the sign of its reference current, taken from the readout results one
    // cycle after the broadcast registers. The decision takes the results of
    // the cycle before it directly, so it sees the values in force at cycle
    // 86 and all six switches are decided at once. A node v[x] is written by
    // pair x/4 and a slot i[s] by pair s/10. The watches start from zero at
    // reset and CLEAR, like the registers they follow.
    logic        seen_negative[3];
    logic        seen_nonzero [3];

    always_ff @(posedge clk)
        for (int m = 0; m < 3; m++) begin
            seen_negative[m] <= res_data[m][31];
            seen_nonzero[m]  <= res_data[m][30:23] != 8'd0;
        end

    function automatic logic writes_node(input logic        valid,
                                         input logic        lane,
                                         input logic [2:0]  result_kind,
                                         input logic [3:0]  index,
                                         input logic [1:0]  node);
        return valid && result_kind == 3'd1 && index[3:1] == 3'd0
               && lane == node[1] && index[0] == node[0];
    endfunction

    function automatic logic [31:0] pick_key(input logic [1:0]  pair,
                                             input logic [31:0] key0,
                                             input logic [31:0] key1,
                                             input logic [31:0] key2);
        return ({32{pair == 2'd0}} & key0) | ({32{pair == 2'd1}} & key1)
             | ({32{pair == 2'd2}} & key2);
    endfunction

    logic [31:0] anode_key   [6];
    logic [31:0] cathode_key [6];
    logic [5:0]  ref_negative, ref_nonzero;
    logic [31:0] anode_now   [6];
    logic [31:0] cathode_now [6];
    logic [5:0]  forward_now;

    for (genvar k = 0; k < 6; k++) begin : g_watch
        logic [1:0] anode_pair, cathode_pair, ref_pair;
        logic       ref_lane;
        logic [2:0] ref_slot;
        logic       anode_hit, cathode_hit, ref_hit;
        logic       anode_seen, cathode_seen, ref_seen;
        logic [31:0] anode_incoming, cathode_incoming;

        always_comb begin
            anode_pair   = anode[k][3:2];
            cathode_pair = cathode[k][3:2];
            case (reference[k])
                5'd0, 5'd1, 5'd2, 5'd3, 5'd4:      {ref_pair, ref_lane, ref_slot} = {2'd0, 1'b0, 3'(reference[k])};
                5'd5, 5'd6, 5'd7, 5'd8, 5'd9:      {ref_pair, ref_lane, ref_slot} = {2'd0, 1'b1, 3'(reference[k] - 5'd5)};
                5'd10, 5'd11, 5'd12, 5'd13, 5'd14: {ref_pair, ref_lane, ref_slot} = {2'd1, 1'b0, 3'(reference[k] - 5'd10)};
                5'd15, 5'd16, 5'd17, 5'd18, 5'd19: {ref_pair, ref_lane, ref_slot} = {2'd1, 1'b1, 3'(reference[k] - 5'd15)};
                5'd20, 5'd21, 5'd22, 5'd23, 5'd24: {ref_pair, ref_lane, ref_slot} = {2'd2, 1'b0, 3'(reference[k] - 5'd20)};
                5'd25, 5'd26, 5'd27, 5'd28, 5'd29: {ref_pair, ref_lane, ref_slot} = {2'd2, 1'b1, 3'(reference[k] - 5'd25)};
                default:                           {ref_pair, ref_lane, ref_slot} = {2'd3, 1'b0, 3'd0};
            endcase

            // Hits of the results now leaving the readout pipelines
            anode_hit   = anode_pair != 2'd3
                          && writes_node(res_valid[anode_pair], res_lane[anode_pair], res_kind[anode_pair],
                                         res_index[anode_pair], anode[k][1:0]);
            cathode_hit = cathode_pair != 2'd3
                          && writes_node(res_valid[cathode_pair], res_lane[cathode_pair], res_kind[cathode_pair],
                                         res_index[cathode_pair], cathode[k][1:0]);
            ref_hit     = ref_pair != 2'd3 && res_valid[ref_pair] && res_kind[ref_pair] == 3'd2
                          && res_lane[ref_pair] == ref_lane && res_index[ref_pair] == {1'b0, ref_slot};

            anode_now[k]   = anode_seen ? anode_incoming : anode_key[k];
            cathode_now[k] = cathode_seen ? cathode_incoming : cathode_key[k];
            forward_now[k] = ref_seen ? seen_nonzero[ref_pair] && seen_negative[ref_pair] == ref_sign[k]
                                      : ref_nonzero[k] && ref_negative[k] == ref_sign[k];
        end

        // Each watch keeps its own copy of the key it may take, so only a
        // two-way select stands before the compare of the decision cycle.
        always_ff @(posedge clk) begin
            anode_seen       <= anode_hit && !rst;
            cathode_seen     <= cathode_hit && !rst;
            ref_seen         <= ref_hit && !rst;
            anode_incoming   <= pick_key(anode_pair, res_key[0], res_key[1], res_key[2]);
            cathode_incoming <= pick_key(cathode_pair, res_key[0], res_key[1], res_key[2]);
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                anode_key[k]    <= 32'h8000_0000;
                cathode_key[k]  <= 32'h8000_0000;
                ref_negative[k] <= 1'b0;
                ref_nonzero[k]  <= 1'b0;
            end else begin
                anode_key[k]   <= anode_now[k];
                cathode_key[k] <= cathode_now[k];
                if (ref_seen) begin
                    ref_negative[k] <= seen_negative[ref_pair];
                    ref_nonzero[k]  <= seen_nonzero[ref_pair];
                end
            end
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

    // Both outcomes of the partner's gate are formed beside its select.
    logic [5:0] gate_on, diode_free, when_open, when_gated, partner_gated, decided;

    always_comb
        for (int k = 0; k < 6; k++) begin
            logic paired;
            paired         = partner[k] != 3'd7;
            gate_on[k]     = |(gate_select[k] & gate_levels);
            diode_free[k]  = anode_now[k] > cathode_now[k] || (paired && forward_now[k]);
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
