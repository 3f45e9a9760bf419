// ============================================================================
// acc_top.sv  Lane pair and readout with arithmetic taps
// ============================================================================

module acc_top (
    input  logic              clk,
    input  logic              rst,
    input  logic              clear,

    input  logic [6:0]        fetch_cycle,
    input  logic              issue_active,

    input  logic [11:0][31:0] j_values,
    input  logic [35:0][31:0] bus_values,
    input  logic [11:0][31:0] v_value,
    input  logic [1:0][31:0]  line_in,

    input  logic [1:0]        prog_we,
    input  logic [6:0]        prog_addr,
    input  logic [1:0]        coef_we,
    input  logic [4:0]        coef_addr,
    input  logic [1:0]        inv_we,
    input  logic [10:0]       inv_addr,
    input  logic [1:0]        frame_we,
    input  logic [3:0]        frame_addr,
    input  logic [35:0]       wr_data,

    // Results and status
    output logic              res_valid,
    output logic [31:0]       res_data,
    output logic              res_overflow,
    output logic [1:0]        lane_overflow,

    // Terms and sums of the add loops
    output logic [1:0]        add_valid,
    output logic [3:0]        add_target0,
    output logic [3:0]        add_target1,
    output logic [1:0]        add_present0,
    output logic [1:0]        add_present1,
    output logic [35:0]       add_field00,
    output logic [35:0]       add_field01,
    output logic [35:0]       add_field10,
    output logic [35:0]       add_field11,
    output logic [71:0]       add_term00,
    output logic [71:0]       add_term01,
    output logic [71:0]       add_term10,
    output logic [71:0]       add_term11,
    output logic [69:0]       add_sum0,
    output logic [69:0]       add_sum1,

    // Rounded sum and residual write
    output logic              sum_valid,
    output logic [70:0]       sum_value,
    output logic              residual_write,
    output logic [4:0]        residual_addr,
    output logic [47:0]       residual_data
);

    // ------------------------------------------------------------------------
    // Tile buses
    // ------------------------------------------------------------------------

    logic [4:0] j_request [2];
    logic [6:0] a_request [2];
    logic [6:0] b_request [2];

    logic [4:0]  j_select;
    logic [6:0]  a_select, b_select;
    logic [31:0] j_next, a_next, b_next;
    logic [31:0] j_bus, a_bus, b_bus;

    always_ff @(posedge clk) begin
        j_select <= j_request[0] | j_request[1];
        a_select <= a_request[0] | a_request[1];
        b_select <= b_request[0] | b_request[1];
    end

    always_comb begin
        j_next = j_select[4] ? j_values[j_select[3:0]] : 32'd0;
        a_next = a_select[6] ? bus_values[a_select[5:0]] : 32'd0;
        b_next = b_select[6] ? bus_values[b_select[5:0]] : 32'd0;
    end

    always_ff @(posedge clk) begin
        j_bus <= j_next;
        a_bus <= a_next;
        b_bus <= b_next;
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    logic [1:0]  read_take;
    logic [1:0][3:0] read_addr;
    logic        pair_issue [2];
    logic [2:0]  pair_kind  [2];
    logic [3:0]  pair_index [2];
    logic [69:0] pair_value [2];
    logic [9:0]  pair_frame [2];

    for (genvar h = 0; h < 2; h++) begin : g_lane
        logic        v_read;
        logic [3:0]  v_node;
        logic [31:0] v_operand;

        always_ff @(posedge clk)
            v_operand <= v_read && v_node < 4'd12 ? v_value[v_node] : 32'd0;

        lane #(
            .READ_LATE    (h == 0)
        ) u_lane (
            .clk          (clk),
            .rst          (rst),
            .clear        (clear),
            .fetch_cycle  (fetch_cycle),
            .issue_active (issue_active),
            .state_base   (11'd0),
            .j_request    (j_request[h]),
            .a_request    (a_request[h]),
            .b_request    (b_request[h]),
            .j_bus        (j_bus),
            .a_bus        (a_bus),
            .b_bus        (b_bus),
            .v_read       (v_read),
            .v_node       (v_node),
            .v_operand    (v_operand),
            .line_in      (line_in[h]),
            .ro_issue     (pair_issue[h]),
            .ro_kind      (pair_kind[h]),
            .ro_index     (pair_index[h]),
            .read_take    (read_take[h]),
            .read_addr    (read_addr[h]),
            .read_value   (pair_value[h]),
            .read_frame   (pair_frame[h]),
            .prog_we      (prog_we[h]),
            .prog_addr    (prog_addr),
            .coef_we      (coef_we[h]),
            .coef_addr    (coef_addr),
            .inv_we       (inv_we[h]),
            .inv_addr     (inv_addr),
            .frame_we     (frame_we[h]),
            .frame_addr   (frame_addr),
            .wr_data      (wr_data),
            .overflow     (lane_overflow[h])
        );
    end

    // ------------------------------------------------------------------------
    // Readout
    // ------------------------------------------------------------------------

    readout u_readout (
        .clk          (clk),
        .rst          (rst),
        .clear        (clear),
        .ro_issue     ({pair_issue[1], pair_issue[0]}),
        .ro_kind      (pair_kind),
        .ro_index     (pair_index),
        .read_take    (read_take),
        .read_addr    (read_addr),
        .read_value   (pair_value),
        .read_frame   (pair_frame),
        .res_valid    (res_valid),
        .res_lane     (),
        .res_kind     (),
        .res_index    (),
        .res_data     (res_data),
        .res_overflow (res_overflow)
    );

    // ------------------------------------------------------------------------
    // Taps
    // ------------------------------------------------------------------------

    assign add_valid    = {g_lane[1].u_lane.add_valid, g_lane[0].u_lane.add_valid};
    assign add_target0  = g_lane[0].u_lane.add_target;
    assign add_target1  = g_lane[1].u_lane.add_target;
    assign add_present0 = g_lane[0].u_lane.add_present;
    assign add_present1 = g_lane[1].u_lane.add_present;
    assign add_field00  = g_lane[0].u_lane.add_field[0];
    assign add_field01  = g_lane[0].u_lane.add_field[1];
    assign add_field10  = g_lane[1].u_lane.add_field[0];
    assign add_field11  = g_lane[1].u_lane.add_field[1];
    assign add_term00   = g_lane[0].u_lane.add_term[0];
    assign add_term01   = g_lane[0].u_lane.add_term[1];
    assign add_term10   = g_lane[1].u_lane.add_term[0];
    assign add_term11   = g_lane[1].u_lane.add_term[1];
    assign add_sum0     = g_lane[0].u_lane.add_sum;
    assign add_sum1     = g_lane[1].u_lane.add_sum;

    // The sweep that zeroes the residual store after a clear is not a
    // readout, so its writes are left out.
    assign sum_valid      = u_readout.r4_valid;
    assign sum_value      = u_readout.r4_sum;
    assign residual_write = u_readout.rem_we;
    assign residual_addr  = u_readout.rem_waddr;
    assign residual_data  = u_readout.rem_wdata;

endmodule
