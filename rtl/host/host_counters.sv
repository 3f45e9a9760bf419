// ============================================================================
// host_counters.sv  Link event counters for LINK_READ
// ============================================================================

module host_counters (
    input  logic        clk_host,
    input  logic        rst_host,

    input  logic        count_good,
    input  logic        count_error,
    input  logic [5:0]  count_overflow,
    input  logic        count_ignored,
    input  logic        count_replay,
    input  logic        count_nak,
    input  logic        count_dropped,

    input  logic [2:0]  select,
    output logic [31:0] value
);

    logic [31:0] counters [7];
    logic [5:0]  increments [7];

    assign increments[0] = {5'd0, count_good};
    assign increments[1] = {5'd0, count_error};
    assign increments[2] = count_overflow;
    assign increments[3] = {5'd0, count_ignored};
    assign increments[4] = {5'd0, count_replay};
    assign increments[5] = {5'd0, count_nak};
    assign increments[6] = {5'd0, count_dropped};

    always_ff @(posedge clk_host or posedge rst_host) begin
        if (rst_host) begin
            for (int i = 0; i < 7; i++) counters[i] <= '0;
        end else begin
            for (int i = 0; i < 7; i++) counters[i] <= counters[i] + {26'd0, increments[i]};
        end
    end

    assign value = (select == 3'd7) ? 32'd0 : counters[select];

endmodule
