// ============================================================================
// cdc_slots.sv  Two-slot buffer with toggle synchronizers
// ============================================================================

module cdc_slots #(
    parameter int WIDTH = 32
) (
    input  logic             clk_w,
    input  logic             hold_w,
    input  logic             wr_en,
    input  logic [WIDTH-1:0] wr_data,
    output logic             wr_ready,

    input  logic             clk_r,
    input  logic             hold_r,
    input  logic             rd_take,
    output logic             rd_valid,
    output logic [WIDTH-1:0] rd_data
);

    // A slot is full while its fill toggle differs from its drain toggle.
    logic [WIDTH-1:0] slot0;
    logic [WIDTH-1:0] slot1;
    logic [1:0]       fill;
    logic [1:0]       drain;

    // ------------------------------------------------------------------------
    // Writer
    // ------------------------------------------------------------------------

    logic       write_select;
    logic [1:0] drain_seen;

    sync_bits #(.WIDTH(2)) u_drain_sync (.clk(clk_w), .rst(hold_w), .d(drain), .q(drain_seen));

    assign wr_ready = !hold_w && (fill[write_select] == drain_seen[write_select]);

    always_ff @(posedge clk_w or posedge hold_w) begin
        if (hold_w) begin
            fill         <= '0;
            write_select <= 1'b0;
        end else if (wr_en && wr_ready) begin
            fill[write_select] <= ~fill[write_select];
            write_select       <= ~write_select;
        end
    end

    always_ff @(posedge clk_w) begin
        if (wr_en && wr_ready && !write_select) slot0 <= wr_data;
        if (wr_en && wr_ready &&  write_select) slot1 <= wr_data;
    end

    // ------------------------------------------------------------------------
    // Reader
    // ------------------------------------------------------------------------

    logic       read_select;
    logic [1:0] fill_seen;

    sync_bits #(.WIDTH(2)) u_fill_sync (.clk(clk_r), .rst(hold_r), .d(fill), .q(fill_seen));

    assign rd_valid = fill_seen[read_select] != drain[read_select];
    assign rd_data  = read_select ? slot1 : slot0;

    always_ff @(posedge clk_r or posedge hold_r) begin
        if (hold_r) begin
            drain       <= '0;
            read_select <= 1'b0;
        end else if (rd_take && rd_valid) begin
            drain[read_select] <= ~drain[read_select];
            read_select        <= ~read_select;
        end
    end

endmodule
