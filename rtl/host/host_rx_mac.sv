// ============================================================================
// host_rx_mac.sv  RGMII receive framing and FCS check
// ============================================================================

module host_rx_mac (
    input  logic       clk_rx,
    input  logic       rst_rx,

    input  logic [7:0] rx_data,
    input  logic       rx_dv,
    input  logic       rx_er,

    output logic       fifo_write,
    output logic [8:0] fifo_data,
    input  logic       fifo_full
);

    logic       entry_write;
    logic [8:0] entry_data;
    logic       entry_refused;

    localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;
    localparam int          MIN_LENGTH  = 64;
    localparam int          MAX_LENGTH  = 1518;

    localparam logic [1:0] STATE_IDLE     = 2'd0;
    localparam logic [1:0] STATE_PREAMBLE = 2'd1;
    localparam logic [1:0] STATE_FRAME    = 2'd2;
    localparam logic [1:0] STATE_DISCARD  = 2'd3;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    logic [7:0] data_q;
    logic       dv_q;
    logic       er_q;

    // Not reset, so the framing sees the line as it is when reset ends.
    always_ff @(posedge clk_rx) begin
        data_q <= rx_data;
        dv_q   <= rx_dv;
        er_q   <= rx_er;
    end

    // ------------------------------------------------------------------------
    // Framing
    // ------------------------------------------------------------------------

    logic [1:0]  state;
    logic [31:0] crc;
    logic [31:0] crc_next;
    logic [10:0] length;
    logic        crc_ok;
    logic        long_enough;
    logic        too_long;
    logic        at_limit;
    logic        error;
    logic [7:0]  delay [4];
    logic [2:0]  delay_fill;
    logic        kept;
    logic        cut;
    logic        marker_pending;
    logic [2:0]  pending_marker;
    logic [4:0]  lost;

    logic        start;
    logic        in_byte;
    logic        finish;
    logic        good;
    logic [2:0]  end_marker;

    host_crc32 u_crc (.crc_in(crc), .data(data_q), .crc_out(crc_next));

    assign start   = dv_q && data_q == 8'hD5 && (state == STATE_IDLE || state == STATE_PREAMBLE);
    assign in_byte = dv_q && state == STATE_FRAME;
    assign finish  = !dv_q && state == STATE_FRAME;

    // The checks are registered byte by byte so that the marker is ready
    // when RX_DV falls.
    assign good = crc_ok && !error && !cut && long_enough && !too_long;
    assign end_marker = {cut, !good && !cut, good};

    always_ff @(posedge clk_rx or posedge rst_rx) begin
        // Leave reset discarding, so a frame whose preamble began while
        // the port was held is dropped whole instead of joined at its SFD.
        if (rst_rx) begin
            state <= STATE_DISCARD;
        end else begin
            case (state)
                STATE_IDLE, STATE_PREAMBLE: begin
                    if (!dv_q)                state <= STATE_IDLE;
                    else if (data_q == 8'h55) state <= STATE_PREAMBLE;
                    else if (data_q == 8'hD5) state <= STATE_FRAME;
                    else                      state <= STATE_DISCARD;
                end
                STATE_FRAME:   if (!dv_q) state <= STATE_IDLE;
                default:       if (!dv_q) state <= STATE_IDLE;
            endcase
        end
    end

    always_ff @(posedge clk_rx) begin
        if (start) begin
            crc         <= '1;
            crc_ok      <= 1'b0;
            length      <= '0;
            long_enough <= 1'b0;
            too_long    <= 1'b0;
            at_limit    <= 1'b0;
            error       <= 1'b0;
            delay_fill  <= '0;
        end else if (in_byte) begin
            crc      <= crc_next;
            crc_ok   <= crc_next == CRC_RESIDUE;
            if (length == 11'(MIN_LENGTH - 1)) long_enough <= 1'b1;
            if (length == 11'(MAX_LENGTH - 1)) at_limit    <= 1'b1;
            if (length == 11'(MAX_LENGTH))     too_long    <= 1'b1;
            length   <= (length == '1) ? length : length + 1'b1;
            error    <= error | er_q;
            delay[0] <= data_q;
            for (int i = 1; i < 4; i++) delay[i] <= delay[i-1];
            if (delay_fill != 3'd4) delay_fill <= delay_fill + 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // FIFO writes
    // ------------------------------------------------------------------------

    // The FCS never enters the FIFO: a byte is written only once four newer
    // bytes have arrived. Data stops at the maximum frame length, and every
    // kept frame ends with one marker entry (bit 8 set).
    logic data_wanted;
    logic marker_now;
    logic pending_now;

    assign data_wanted = in_byte && kept && !cut && delay_fill == 3'd4 && !at_limit;
    assign marker_now  = finish && kept;
    assign pending_now = marker_pending && !start;

    always_comb begin
        entry_write = 1'b0;
        entry_data  = {1'b0, delay[3]};
        if (marker_now) begin
            entry_write = 1'b1;
            entry_data  = {1'b1, 5'd0, end_marker};
        end else if (data_wanted) begin
            entry_write = 1'b1;
        end else if (pending_now) begin
            entry_write = 1'b1;
            entry_data  = {1'b1, lost, pending_marker};
        end
    end

    // One registered entry sits in front of the FIFO so that its memory is
    // written from flops. It takes a new entry whenever it drains.
    assign entry_refused = fifo_write && fifo_full;

    always_ff @(posedge clk_rx or posedge rst_rx) begin
        if (rst_rx) begin
            fifo_write <= 1'b0;
            fifo_data  <= '0;
        end else if (entry_write && !entry_refused) begin
            fifo_write <= 1'b1;
            fifo_data  <= entry_data;
        end else if (!fifo_full) begin
            fifo_write <= 1'b0;
        end
    end

    always_ff @(posedge clk_rx or posedge rst_rx) begin
        if (rst_rx) begin
            kept           <= 1'b0;
            cut            <= 1'b0;
            marker_pending <= 1'b0;
            pending_marker <= '0;
            lost           <= '0;
        end else begin
            // a frame that starts while a marker waits is lost whole
            if (start) begin
                kept <= !marker_pending;
                cut  <= 1'b0;
                if (marker_pending && lost != '1) lost <= lost + 1'b1;
            end

            if (data_wanted && entry_refused) cut <= 1'b1;

            if (marker_now && entry_refused) begin
                marker_pending <= 1'b1;
                pending_marker <= end_marker;
            end

            if (!marker_now && !data_wanted && pending_now && !entry_refused) begin
                marker_pending <= 1'b0;
                lost           <= '0;
            end
        end
    end

endmodule
