// ============================================================================
// cdc_fifo.sv  Asynchronous FIFO with Gray-coded pointers
// ============================================================================

module cdc_fifo #(
    parameter int WIDTH     = 46,
    parameter int ADDR_BITS = 9
) (
    input  logic             clk_w,
    input  logic             hold_w,
    input  logic             wr_en,
    input  logic [WIDTH-1:0] wr_data,
    output logic             wr_full,

    input  logic             clk_r,
    input  logic             hold_r,
    input  logic             rd_en,
    output logic [WIDTH-1:0] rd_data,
    output logic             rd_empty
);

    localparam int DEPTH = 1 << ADDR_BITS;

    logic [WIDTH-1:0]   memory [DEPTH];
    logic [ADDR_BITS:0] write_gray;
    logic [ADDR_BITS:0] read_gray;

    function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] value);
        return value ^ (value >> 1);
    endfunction

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    logic [ADDR_BITS:0] write_bin;
    logic [ADDR_BITS:0] read_gray_seen;
    logic               full;
    logic               push;

    sync_bits #(.WIDTH(ADDR_BITS+1)) u_read_sync (
        .clk(clk_w), .rst(hold_w), .d(read_gray), .q(read_gray_seen)
    );

    assign full = write_gray == {~read_gray_seen[ADDR_BITS:ADDR_BITS-1],
                                 read_gray_seen[ADDR_BITS-2:0]};
    assign push    = wr_en && !full && !hold_w;
    assign wr_full = full || hold_w;

    always_ff @(posedge clk_w or posedge hold_w) begin
        if (hold_w) begin
            write_bin  <= '0;
            write_gray <= '0;
        end else if (push) begin
            write_bin  <= write_bin + 1'b1;
            write_gray <= to_gray(write_bin + 1'b1);
        end
    end

    always_ff @(posedge clk_w) begin
        if (push) memory[write_bin[ADDR_BITS-1:0]] <= wr_data;
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    logic [ADDR_BITS:0] read_bin;
    logic [ADDR_BITS:0] write_gray_seen;
    logic               empty;
    logic               pop;

    sync_bits #(.WIDTH(ADDR_BITS+1)) u_write_sync (
        .clk(clk_r), .rst(hold_r), .d(write_gray), .q(write_gray_seen)
    );

    assign empty    = read_gray == write_gray_seen;
    assign pop      = rd_en && !empty && !hold_r;
    assign rd_empty = empty || hold_r;

    always_ff @(posedge clk_r or posedge hold_r) begin
        if (hold_r) begin
            read_bin  <= '0;
            read_gray <= '0;
        end else if (pop) begin
            read_bin  <= read_bin + 1'b1;
            read_gray <= to_gray(read_bin + 1'b1);
        end
    end

    always_ff @(posedge clk_r) begin
        if (pop) rd_data <= memory[read_bin[ADDR_BITS-1:0]];
    end

endmodule
