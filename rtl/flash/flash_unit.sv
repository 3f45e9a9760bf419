// ============================================================================
// flash_unit.sv  Flash update engine, status records and watchdog
// ============================================================================

module flash_unit #(
    parameter bit GOLDEN        = 1'b0,
    parameter int WATCHDOG_BITS = 25
) (
    input  logic        clk_host,
    input  logic        rst_host,

    // Register target, 0x900000-0x9000FF
    input  logic        req,
    input  logic        we,
    input  logic [7:0]  addr,
    input  logic [31:0] wdata,
    output logic        ack,
    output logic [31:0] rdata,
    output logic        err,

    // Flash pins, the clock through USRMCLK
    output logic        flash_clk,
    output logic        flash_cs_n,
    output logic [3:0]  flash_io_out,
    output logic [3:0]  flash_io_oe,
    input  logic [3:0]  flash_io_in,

    // Watchdog
    input  logic        clk_watchdog,
    input  logic        lock_a,
    input  logic        lock_b,
    input  logic [4:0]  domains_held,
    output logic        programn_low
);

    // ========================================================================
    // Constants
    // ========================================================================

    localparam logic [3:0] COMMAND_ERASE   = 4'd1;
    localparam logic [3:0] COMMAND_PROGRAM = 4'd2;
    localparam logic [3:0] COMMAND_READ    = 4'd3;
    localparam logic [3:0] COMMAND_COMMIT  = 4'd4;
    localparam logic [3:0] COMMAND_CONFIRM = 4'd5;
    localparam logic [3:0] COMMAND_ENABLE  = 4'd6;
    localparam logic [3:0] COMMAND_JUMP    = 4'd7;

    // Task codes beyond the host commands
    localparam logic [3:0] TASK_SCAN       = 4'd8;
    localparam logic [3:0] TASK_START      = 4'd9;
    localparam logic [3:0] TASK_STARTED    = 4'd10;

    localparam logic [3:0] ERROR_NONE      = 4'd0;
    localparam logic [3:0] ERROR_OUTSIDE   = 4'd1;
    localparam logic [3:0] ERROR_CRC       = 4'd2;
    localparam logic [3:0] ERROR_IMAGE     = 4'd3;
    localparam logic [3:0] ERROR_TIMEOUT   = 4'd4;
    localparam logic [3:0] ERROR_BUSY      = 4'd5;
    localparam logic [3:0] ERROR_NEAR      = 4'd6;
    localparam logic [3:0] ERROR_COMMIT    = 4'd7;
    localparam logic [3:0] ERROR_DEVICE    = 4'd8;

    localparam logic [2:0] KIND_HEAD       = 3'd0;
    localparam logic [2:0] KIND_COMMIT     = 3'd1;
    localparam logic [2:0] KIND_INVALIDATE = 3'd2;
    localparam logic [2:0] KIND_START      = 3'd3;
    localparam logic [2:0] KIND_CONFIRM    = 3'd4;
    localparam logic [2:0] KIND_STARTED    = 3'd5;
    localparam logic [2:0] KIND_ENABLE     = 3'd6;
    localparam logic [2:0] KIND_OTHER      = 3'd7;

    localparam logic [23:0] SLOT_BASE      = 24'h400000;
    localparam logic [22:0] SLOT_SIZE      = 23'h400000;
    localparam logic [1:0]  MAX_STARTS     = 2'd3;

    // Four ASCII characters with the first in bits 7:0, as stored in flash
    function automatic logic [31:0] ascii_word(input logic [31:0] text);
        return {text[7:0], text[15:8], text[23:16], text[31:24]};
    endfunction

    function automatic logic [31:0] kind_word(input logic [2:0] kind);
        case (kind)
            KIND_HEAD:       return ascii_word("HEAD");
            KIND_COMMIT:     return ascii_word("COMT");
            KIND_INVALIDATE: return ascii_word("INVL");
            KIND_START:      return ascii_word("STRT");
            KIND_CONFIRM:    return ascii_word("CONF");
            KIND_STARTED:    return ascii_word("STED");
            KIND_ENABLE:     return ascii_word("ENBL");
            default:         return 32'hFFFF_FFFF;
        endcase
    endfunction

    function automatic logic [23:0] record_address(input logic sector, input logic [7:0] index);
        return {8'h80, 3'b000, sector, index, 4'h0};
    endfunction

    // ========================================================================
    // Engine state
    // ========================================================================

    localparam logic [4:0] S_IDLE          = 5'd0;
    localparam logic [4:0] S_SCAN_POLL     = 5'd1;
    localparam logic [4:0] S_SCAN_HEAD_A   = 5'd2;
    localparam logic [4:0] S_SCAN_HEAD_B   = 5'd3;
    localparam logic [4:0] S_SCAN_BODY     = 5'd4;
    localparam logic [4:0] S_CHECK         = 5'd5;
    localparam logic [4:0] S_IMAGE_CRC     = 5'd6;
    localparam logic [4:0] S_APPEND        = 5'd7;
    localparam logic [4:0] S_APPEND_WRITE  = 5'd8;
    localparam logic [4:0] S_APPEND_VERIFY = 5'd9;
    localparam logic [4:0] S_SWITCH_ERASE  = 5'd10;
    localparam logic [4:0] S_SWITCH_NEXT   = 5'd11;
    localparam logic [4:0] S_SWITCH_WRITE  = 5'd12;
    localparam logic [4:0] S_SWITCH_VERIFY = 5'd13;
    localparam logic [4:0] S_AFTER_APPEND  = 5'd14;
    localparam logic [4:0] S_SLOT          = 5'd15;
    localparam logic [4:0] S_PAGE_READ     = 5'd16;
    localparam logic [4:0] S_PROGRAMN      = 5'd17;
    localparam logic [4:0] S_SCAN_SELECT   = 5'd18;

    logic [4:0]  state;
    logic [3:0]  task_code;

    // Register block requests
    logic        command_go;
    logic [3:0]  command_code;
    logic        command_refused;
    logic [3:0]  command_error;

    // State read from the status records
    logic        status_known;
    logic        has_active;
    logic        active;
    logic [15:0] active_generation;
    logic [15:0] generation_next;
    logic [15:0] head_generation;
    logic        copying;
    logic [8:0]  next_index;
    logic        committed;
    logic [31:0] commit_crc;
    logic [22:0] commit_length;
    logic        confirmed;
    logic [1:0]  starts;
    logic        crc_failed;
    logic        head_a_valid;

    // Sector switch and record retries
    logic [1:0]  append_tries;
    logic [2:0]  copy_index;
    logic [2:0]  copy_count;
    logic        target;

    logic [22:0] fl_length;
    logic [31:0] fl_crc;
    logic [31:0] fl_crc_result;
    logic [3:0]  last_error;

    logic        auto_started;
    logic [1:0]  page_read_pending;
    logic        image_is_running;
    logic        op_idle;
    logic        release_pulse;
    logic        programn_pulse;


    // ========================================================================
    // Watchdog and its crossings
    // ========================================================================

    logic        near;
    logic        stable;
    logic        released;
    logic        expired;
    logic        watchdog_fire;
    logic [24:0] remaining;

    // Set by configuration only, so that a clk_host reset neither sends a
    // second release nor forgets the image that was started.
    /* verilator lint_off PROCASSINIT */
    logic        release_toggle  = 1'b0;
    logic        release_sent    = 1'b0;
    logic        boot_taken      = 1'b0;
    logic        boot_valid      = 1'b0;
    logic [31:0] boot_crc        = '0;
    logic        programn_golden = 1'b0;
    /* verilator lint_on PROCASSINIT */

    if (GOLDEN) begin : g_no_watchdog
        assign near          = 1'b0;
        assign stable        = 1'b0;
        assign released      = 1'b0;
        assign expired       = 1'b0;
        assign watchdog_fire = 1'b0;
        assign remaining     = '0;

        /* verilator lint_off UNUSEDSIGNAL */
        logic unused_watchdog;
        assign unused_watchdog = ^{clk_watchdog, lock_a, lock_b, domains_held, release_toggle};
        /* verilator lint_on UNUSEDSIGNAL */
    end else begin : g_watchdog
        logic [24:0] snapshot;
        logic [4:0]  status_sync;
        logic [4:0]  status_host;

        flash_watchdog #(.TIMEOUT_BITS(WATCHDOG_BITS)) u_watchdog (
            .clk_watchdog    (clk_watchdog),
            .lock_a          (lock_a),
            .lock_b          (lock_b),
            .domains_held    (domains_held),
            .release_toggle  (release_toggle),
            .fire            (watchdog_fire),
            .near            (status_sync[0]),
            .stable          (status_sync[1]),
            .released        (status_sync[2]),
            .snapshot        (snapshot),
            .snapshot_toggle (status_sync[3])
        );
        assign status_sync[4] = watchdog_fire;

        // The crossing and the snapshot copy take their values from
        // configuration and ignore rst_host, so that the first access after a
        // clk_host reset sees the watchdog as it is and not a reset value.
        sync_bits #(.WIDTH(5)) u_status_sync (.clk(clk_host), .rst(1'b0), .d(status_sync), .q(status_host));

        /* verilator lint_off PROCASSINIT */
        logic        snapshot_seen = 1'b0;
        logic [24:0] snapshot_host = 25'((1 << WATCHDOG_BITS) - 1);
        /* verilator lint_on PROCASSINIT */

        // The snapshot changes every 16 watchdog cycles, so it is stable
        // long before and after its toggle is seen here.
        always_ff @(posedge clk_host) begin
            snapshot_seen <= status_host[3];
            if (status_host[3] != snapshot_seen) snapshot_host <= snapshot;
        end

        assign near      = status_host[0];
        assign stable    = status_host[1];
        assign released  = status_host[2];
        assign expired   = status_host[4];
        // Zero from the release on, as FL_STATUS bit 13 shows it, and not only
        // from the next snapshot
        assign remaining = released ? '0 : snapshot_host;
    end

    assign programn_low = watchdog_fire || programn_golden;

    // ========================================================================
    // Byte transfers and CRC
    // ========================================================================

    logic       tx_valid;
    logic [1:0] tx_mode;
    logic [7:0] tx_data;
    logic       tx_take;
    logic       rx_valid;
    logic [7:0] rx_data;
    logic       spi_active;

    flash_spi u_spi (
        .clk_host     (clk_host),
        .rst_host     (rst_host),
        .tx_valid     (tx_valid),
        .tx_mode      (tx_mode),
        .tx_data      (tx_data),
        .tx_take      (tx_take),
        .rx_valid     (rx_valid),
        .rx_data      (rx_data),
        .active       (spi_active),
        .flash_clk    (flash_clk),
        .flash_io_out (flash_io_out),
        .flash_io_oe  (flash_io_oe),
        .flash_io_in  (flash_io_in)
    );

    logic [31:0] crc;
    logic [7:0]  crc_byte;
    logic [31:0] crc_next;

    host_crc32 u_crc (.crc_in(crc), .data(crc_byte), .crc_out(crc_next));

    // ========================================================================
    // Flash operations
    // ========================================================================

    localparam logic [1:0] OP_POLL  = 2'd0;
    localparam logic [1:0] OP_READ  = 2'd1;
    localparam logic [1:0] OP_WRITE = 2'd2;
    localparam logic [1:0] OP_ERASE = 2'd3;

    localparam logic [1:0] SPI_SINGLE   = 2'd0;
    localparam logic [1:0] SPI_QUAD_OUT = 2'd1;
    localparam logic [1:0] SPI_QUAD_IN  = 2'd2;

    // Byte steps of one command
    localparam logic [2:0] STEP_COMMAND = 3'd0;
    localparam logic [2:0] STEP_ADDRESS = 3'd1;
    localparam logic [2:0] STEP_MODE    = 3'd2;
    localparam logic [2:0] STEP_DUMMY   = 3'd3;
    localparam logic [2:0] STEP_DATA    = 3'd4;
    localparam logic [2:0] STEP_STATUS  = 3'd5;
    localparam logic [2:0] STEP_END     = 3'd6;

    localparam logic [1:0] PASS_ENABLE  = 2'd0;
    localparam logic [1:0] PASS_MAIN    = 2'd1;
    localparam logic [1:0] PASS_POLL    = 2'd2;

    localparam logic [22:0] POLL_LIMIT  = 23'h200000;

    localparam logic [1:0] SIZE_RECORD = 2'd0;
    localparam logic [1:0] SIZE_SECTOR = 2'd1;
    localparam logic [1:0] SIZE_PAGE   = 2'd2;
    localparam logic [1:0] SIZE_IMAGE  = 2'd3;

    localparam logic [1:0] AT_RECORD = 2'd0;
    localparam logic [1:0] AT_SLOT   = 2'd1;
    localparam logic [1:0] AT_SECTOR = 2'd2;
    localparam logic [1:0] AT_PAGE   = 2'd3;

    logic        op_start;
    logic [1:0]  op_kind;
    logic [1:0]  op_at;
    logic [23:0] op_address;
    logic        position_sector;
    logic [7:0]  position_index;
    logic [23:0] fl_address;
    logic [1:0]  op_size;
    logic [22:0] op_length;
    logic        op_done;
    logic        op_error;

    logic        op_busy;
    logic [1:0]  op_pass;
    logic [2:0]  op_step;
    logic [1:0]  op_byte;
    logic [22:0] op_left;
    logic [2:0]  op_gap;
    logic [1:0]  op_refill;
    logic        op_flight_data;
    logic        op_flight_status;
    logic        op_poll_done;

    logic [11:0] rx_count;
    logic [7:0]  tx_index;
    logic [7:0]  source_byte;
    logic        data_rx;
    logic        data_take;

    assign data_rx   = rx_valid && op_flight_data;

    // Bytes of data: a record, the records of a sector after its HEAD, a
    // page, or the image of COMMIT or of the start check
    always_comb begin
        case (op_size)
            SIZE_RECORD: op_length = 23'd16;
            SIZE_SECTOR: op_length = 23'd4080;
            SIZE_PAGE:   op_length = 23'd256;
            default:     op_length = (task_code == COMMAND_COMMIT) ? fl_length : commit_length;
        endcase
    end

    always_comb begin
        case (op_at)
            AT_RECORD: op_address = record_address(position_sector, position_index);
            AT_SLOT:   op_address = SLOT_BASE;
            AT_SECTOR: op_address = {fl_address[23:12], 12'h000};
            default:   op_address = {fl_address[23:8], 8'h00};
        endcase
    end
    assign data_take = tx_take && op_step == STEP_DATA && op_kind == OP_WRITE && op_pass == PASS_MAIN;

    // Command byte of each pass
    logic [7:0] command_byte;

    always_comb begin
        if (op_pass == PASS_ENABLE)     command_byte = 8'h06;
        else if (op_pass == PASS_POLL)  command_byte = 8'h05;
        else begin
            case (op_kind)
                OP_READ:  command_byte = 8'hEB;
                OP_WRITE: command_byte = 8'h32;
                OP_ERASE: command_byte = 8'h20;
                default:  command_byte = 8'h05;
            endcase
        end
    end

    always_ff @(posedge clk_host or posedge rst_host) begin
        if (rst_host) begin
            op_busy          <= 1'b0;
            op_done          <= 1'b0;
            op_error         <= 1'b0;
            op_pass          <= PASS_MAIN;
            op_step          <= STEP_END;
            op_byte          <= '0;
            op_left          <= '0;
            op_gap           <= '0;
            op_refill        <= '0;
            op_flight_data   <= 1'b0;
            op_flight_status <= 1'b0;
            op_poll_done     <= 1'b0;
            flash_cs_n       <= 1'b1;
            tx_valid         <= 1'b0;
            tx_mode          <= SPI_SINGLE;
            tx_data          <= '0;
            rx_count         <= '0;
            tx_index         <= '0;
        end else begin
            op_done  <= 1'b0;
            op_error <= 1'b0;

            if (flash_cs_n && op_gap != 3'd7) op_gap <= op_gap + 1'b1;

            if (data_rx) rx_count <= rx_count + 1'b1;
            if (rx_valid && op_flight_status && !rx_data[0]) op_poll_done <= 1'b1;

            if (op_start) begin
                op_busy      <= 1'b1;
                op_left      <= op_length;
                op_poll_done <= 1'b0;
                rx_count     <= '0;
                tx_index     <= '0;
                op_step      <= STEP_END;
                if (op_kind == OP_WRITE || op_kind == OP_ERASE) begin
                    if (near) begin
                        op_busy  <= 1'b0;
                        op_done  <= 1'b1;
                        op_error <= 1'b1;
                    end
                    op_pass <= PASS_ENABLE;
                end else if (op_kind == OP_POLL) begin
                    op_pass <= PASS_POLL;
                    op_left <= POLL_LIMIT;
                end else begin
                    op_pass <= PASS_MAIN;
                end
            end else if (op_busy) begin
                if (tx_take) begin
                    op_flight_data   <= op_step == STEP_DATA && op_kind == OP_READ;
                    op_flight_status <= op_step == STEP_STATUS;
                    tx_valid         <= 1'b0;
                    op_refill        <= 2'd3;
                    case (op_step)
                        STEP_COMMAND: begin
                            op_byte <= 2'd2;
                            if (op_pass == PASS_POLL)
                                op_step <= STEP_STATUS;
                            else if (op_pass == PASS_ENABLE)
                                op_step <= STEP_END;
                            else
                                op_step <= STEP_ADDRESS;
                        end
                        STEP_ADDRESS: begin
                            op_byte <= op_byte - 1'b1;
                            if (op_byte == 2'd0) begin
                                if (op_kind == OP_READ)       op_step <= STEP_MODE;
                                else if (op_kind == OP_WRITE) op_step <= STEP_DATA;
                                else                          op_step <= STEP_END;
                            end
                        end
                        STEP_MODE: begin
                            op_byte <= 2'd1;
                            op_step <= STEP_DUMMY;
                        end
                        STEP_DUMMY: begin
                            op_byte <= op_byte - 1'b1;
                            if (op_byte == 2'd0) op_step <= STEP_DATA;
                        end
                        STEP_DATA: begin
                            op_left  <= op_left - 1'b1;
                            tx_index <= tx_index + 1'b1;
                            if (op_left == 23'd1) op_step <= STEP_END;
                        end
                        STEP_STATUS: op_left <= op_left - 1'b1;
                        default: ;
                    endcase
                end else if (op_refill != 2'd0) begin
                    op_refill <= op_refill - 1'b1;
                end else if (op_step == STEP_END || (op_step == STEP_STATUS && op_poll_done)) begin
                    // Last byte out, then chip select high and the next pass
                    tx_valid <= 1'b0;
                    if (!spi_active && !tx_valid && !flash_cs_n) begin
                        flash_cs_n <= 1'b1;
                        op_gap     <= '0;
                        if (op_pass == PASS_ENABLE) begin
                            op_pass <= PASS_MAIN;
                        end else if (op_pass == PASS_MAIN && (op_kind == OP_WRITE || op_kind == OP_ERASE)) begin
                            op_pass      <= PASS_POLL;
                            op_poll_done <= 1'b0;
                            op_left      <= POLL_LIMIT;
                        end else begin
                            op_busy <= 1'b0;
                            op_done <= 1'b1;
                        end
                    end else if (flash_cs_n && op_gap == 3'd7) begin
                        flash_cs_n <= 1'b0;
                        op_step    <= STEP_COMMAND;
                    end
                end else if (!tx_valid) begin
                    tx_valid <= 1'b1;
                    case (op_step)
                        STEP_COMMAND: begin tx_mode <= SPI_SINGLE;   tx_data <= command_byte; end
                        STEP_ADDRESS: begin
                            tx_mode <= (op_kind == OP_READ) ? SPI_QUAD_OUT : SPI_SINGLE;
                            tx_data <= op_address[8*op_byte +: 8];
                        end
                        STEP_MODE:    begin tx_mode <= SPI_QUAD_OUT; tx_data <= 8'hFF; end
                        STEP_DATA: begin
                            tx_mode <= (op_kind == OP_READ) ? SPI_QUAD_IN : SPI_QUAD_OUT;
                            tx_data <= source_byte;
                        end
                        STEP_STATUS:  begin tx_mode <= SPI_SINGLE;   tx_data <= 8'h00; end
                        default:      begin tx_mode <= SPI_QUAD_IN;  tx_data <= 8'h00; end
                    endcase
                end

                // Status polling gives up after 2^21 status bytes (0.54 s)
                if (op_pass == PASS_POLL && op_step == STEP_STATUS && op_left == '0) begin
                    begin
                        op_busy    <= 1'b0;
                        op_done    <= 1'b1;
                        op_error   <= 1'b1;
                        tx_valid   <= 1'b0;
                        flash_cs_n <= 1'b1;
                        op_gap     <= '0;
                    end
                end
            end
        end
    end

    // ========================================================================
    // Page buffer
    // ========================================================================

    // One port, taken by the register block while the engine is idle
    (* ram_style = "block" *)
    logic [31:0] page_ram [64];
    logic [5:0]  bus_page_address;
    logic        bus_page_write;
    logic [5:0]  page_address;
    logic        page_write;
    logic [31:0] page_wdata;
    logic [31:0] page_q;
    logic [31:0] page_data;
    logic [23:0] page_word;
    logic [5:0]  ram_address;
    logic        ram_write;
    logic [31:0] ram_wdata;

    // The port inputs are registered, which keeps the owner decode off the
    // block RAM pins. A bus request holds its address until the acknowledge,
    // and the engine's byte counters move at most every eight cycles.
    always_ff @(posedge clk_host) begin
        ram_address <= page_address;
        ram_write   <= page_write;
        ram_wdata   <= page_wdata;
    end

    always_ff @(posedge clk_host) begin
        // No read in a write cycle, so the block RAM needs no bypass logic
        if (ram_write) page_ram[ram_address] <= ram_wdata;
        else           page_q <= page_ram[ram_address];

        // Output register of the block RAM, whose own clock-to-out is slow
        page_data <= page_q;
    end

    // ========================================================================
    // Records
    // ========================================================================

    logic [2:0]  record_kind;
    logic [31:0] record_image;
    logic [31:0] record_value;
    logic [95:0] record_fields;
    logic [3:0]  byte_position;
    logic [7:0]  record_byte;
    logic [3:0]  tx_position;
    logic [3:0]  rx_position;

    // A record copied in a sector switch describes the state, one of the
    // task carries FL_CRC and FL_LENGTH. CONFIRM and STARTED are accepted
    // only while the running image is the committed one, so their CRC is
    // the committed CRC too.
    always_comb begin
        record_image = (record_kind == KIND_COMMIT && !copying) ? fl_crc : commit_crc;
        record_value = '0;
        case (record_kind)
            KIND_HEAD:   begin
                record_image = '0;
                record_value = {16'd0, head_generation};
            end
            KIND_COMMIT: record_value = {9'd0, copying ? commit_length : fl_length};
            default: ;
        endcase
    end

    // Registered, because the kind and its task settle many cycles before
    // the first record byte goes out
    always_ff @(posedge clk_host) record_fields <= {record_value, record_image, kind_word(record_kind)};
    assign tx_position   = tx_index[3:0];
    assign rx_position   = rx_count[3:0];
    assign byte_position = (op_kind == OP_READ) ? rx_position : tx_position;

    // Bytes 12 to 15 are the CRC of the first twelve, which the CRC register
    // holds when they are sent or read back. Comparing a record read back
    // with this byte stream therefore checks both its contents and its CRC.
    // The byte is registered, because the counters and the CRC settle at
    // least six cycles before it is used.
    always_ff @(posedge clk_host) begin
        if (byte_position < 4'd12) record_byte <= record_fields[8*byte_position +: 8];
        else                       record_byte <= ~crc[8*byte_position[1:0] +: 8];
    end

    // Page program of the slot from the page buffer, records otherwise
    assign source_byte = (state == S_SLOT) ? page_data[8*tx_index[1:0] +: 8] : record_byte;

    // Parser of records read back or scanned. Each byte is compared in the
    // cycle it arrives and the flags are kept one cycle later, so the
    // record end and its apply follow the last byte by two cycles.
    logic        sink_record;
    logic        sink_page;
    logic        sink_crc;
    logic [95:0] fields;
    logic        byte_record;
    logic [3:0]  byte_index;
    logic        byte_equal;
    logic        byte_ones;
    logic        field_crc_ok;
    logic        field_match;
    logic        field_erased;
    logic        record_end;
    logic        record_valid;
    logic        record_erased;
    logic        record_matches;
    logic [2:0]  decoded_kind;
    logic [2:0]  parsed_kind;
    logic        parsed_current;
    logic [31:0] parsed_image;
    logic [31:0] parsed_value;

    assign parsed_image = fields[63:32];
    assign parsed_value = fields[95:64];

    // The first and third characters tell the seven kinds apart.
    always_comb begin
        decoded_kind = KIND_OTHER;
        for (int k = 0; k < 7; k++) begin
            if (((fields[31:0] ^ kind_word(k[2:0])) & 32'h00FF_00FF) == '0) decoded_kind = k[2:0];
        end
    end

    always_ff @(posedge clk_host) begin
        byte_record    <= data_rx && sink_record;
        byte_index     <= rx_position;
        byte_equal     <= rx_data == record_byte;
        byte_ones      <= rx_data == 8'hFF;
        parsed_kind    <= decoded_kind;
        parsed_current <= parsed_image == commit_crc;

        if (byte_record) begin
            if (byte_index == 4'd0) begin
                field_match  <= byte_equal;
                field_crc_ok <= 1'b1;
                field_erased <= byte_ones;
            end else begin
                field_erased <= field_erased && byte_ones;
                if (byte_index < 4'd12) field_match  <= field_match && byte_equal;
                else                    field_crc_ok <= field_crc_ok && byte_equal;
            end
        end

        record_end <= byte_record && byte_index == 4'd15;
        if (byte_record && byte_index == 4'd15) begin
            record_valid   <= field_crc_ok && byte_equal;
            record_matches <= field_match && field_crc_ok && byte_equal;
            record_erased  <= field_erased && byte_ones;
        end
    end

    // CRC of image bytes, or of the first twelve bytes of each record. The
    // byte enters one cycle after it is sent or received, which is early
    // enough, because the next byte follows at least eight cycles later.
    logic crc_step;
    logic crc_clear;

    always_ff @(posedge clk_host) begin
        crc_byte <= data_take ? tx_data : rx_data;
        crc_step <= (data_rx && (sink_crc || (sink_record && rx_position < 4'd12)))
                     || (data_take && state != S_SLOT && tx_position < 4'd12);
        crc_clear <= op_start || (data_rx && sink_record && rx_position == 4'd15)
                     || (data_take && tx_position == 4'd15);

        if (crc_clear)     crc <= '1;
        else if (crc_step) crc <= crc_next;

        if (data_rx && sink_record && rx_position < 4'd12) fields <= {rx_data, fields[95:8]};
    end

    // ========================================================================
    // Device check of COMMIT
    // ========================================================================

    // The image must carry the preamble within its first 256 bytes, then
    // only dummy bytes, LSC_RESET_CRC or SPI_MODE up to a VERIFY_ID with the
    // LFE5U-85F device ID.
    localparam logic [31:0] PREAMBLE  = 32'hFFFF_BDB3;
    localparam logic [55:0] VERIFY_ID = 56'h00_0000_4111_3043;

    localparam logic [2:0] ID_SEEK    = 3'd0;
    localparam logic [2:0] ID_COMMAND = 3'd1;
    localparam logic [2:0] ID_SKIP    = 3'd2;
    localparam logic [2:0] ID_VERIFY  = 3'd3;
    localparam logic [2:0] ID_PASS    = 3'd4;
    localparam logic [2:0] ID_FAIL    = 3'd5;

    logic [2:0]  id_state;
    logic        id_step;
    logic [7:0]  id_index;
    logic [23:0] id_window;
    logic [2:0]  id_count;
    logic [7:0]  id_expected;
    logic        id_pass;

    assign id_expected = VERIFY_ID[8*(3'd6 - id_count) +: 8];

    always_ff @(posedge clk_host) begin
        id_step <= data_rx && sink_crc;
        id_pass <= id_state == ID_PASS;

        if (state == S_IDLE) begin
            id_state  <= ID_SEEK;
            id_index  <= '0;
            id_count  <= '0;
            id_window <= '0;
        end else if (id_step) begin
            id_window <= {id_window[15:0], crc_byte};
            id_index  <= id_index + 1'b1;
            case (id_state)
                ID_SEEK: begin
                    if ({id_window, crc_byte} == PREAMBLE) id_state <= ID_COMMAND;
                    else if (id_index == 8'd255)           id_state <= ID_FAIL;
                end
                ID_COMMAND: begin
                    id_count <= '0;
                    case (crc_byte)
                        8'hFF:        ;
                        8'h3B, 8'h79: id_state <= ID_SKIP;
                        8'hE2:        id_state <= ID_VERIFY;
                        default:      id_state <= ID_FAIL;
                    endcase
                end
                ID_SKIP: begin
                    id_count <= id_count + 1'b1;
                    if (id_count == 3'd2) id_state <= ID_COMMAND;
                end
                ID_VERIFY: begin
                    id_count <= id_count + 1'b1;
                    if (crc_byte != id_expected) id_state <= ID_FAIL;
                    else if (id_count == 3'd6)   id_state <= ID_PASS;
                end
                default: ;
            endcase
        end
    end

    // ========================================================================
    // Task engine
    // ========================================================================


    assign op_idle = !op_busy && !op_start;

    // Slow conditions, registered to keep them off the command decode
    logic started_ready;
    logic crc_expected;
    logic image_done;

    always_ff @(posedge clk_host) begin
        image_is_running <= boot_valid && committed && commit_crc == boot_crc;
        crc_expected     <= ~crc == ((task_code == COMMAND_COMMIT) ? fl_crc : commit_crc);
        started_ready    <= !GOLDEN && status_known && stable && !release_sent && !release_pulse
                            && image_is_running && confirmed && !near;
    end
    assign generation_next  = active_generation + 1'b1;

    always_ff @(posedge clk_host) begin
        head_generation <= has_active ? generation_next : 16'd1;
        copying         <= state == S_SWITCH_NEXT || state == S_SWITCH_WRITE || state == S_SWITCH_VERIFY;
    end
    assign copy_count       = committed ? 3'd1 + 3'(confirmed) + 3'(starts) : 3'd0;
    assign target           = has_active ? !active : 1'b0;

    // The update image writes STARTED once the lock rule has held. The
    // engine is idle again while its release pulse is high, and started_ready
    // falls one cycle later, so the pulse holds off a second STARTED. A
    // command written in the same cycle goes first.
    assign auto_started = started_ready && !release_pulse && state == S_IDLE && !command_go
                          && page_read_pending == '0 && !(req && !ack && we && addr == 8'h00);

    // Apply one valid record to the state
    task automatic apply_record();
        case (parsed_kind)
            KIND_COMMIT: begin
                committed     <= 1'b1;
                commit_crc    <= parsed_image;
                commit_length <= parsed_value[22:0];
                confirmed     <= 1'b0;
                starts        <= '0;
            end
            KIND_INVALIDATE: begin
                committed <= 1'b0;
                confirmed <= 1'b0;
                starts    <= '0;
            end
            KIND_START: begin
                if (starts != MAX_STARTS) starts <= starts + 1'b1;
            end
            KIND_CONFIRM: begin
                if (committed && parsed_current) begin
                    confirmed <= 1'b1;
                    starts    <= '0;
                end
            end
            KIND_STARTED, KIND_ENABLE: begin
                if (committed && parsed_current) starts <= '0;
            end
            default: ;
        endcase
    endtask

    always_ff @(posedge clk_host or posedge rst_host) begin
        if (rst_host) begin
            state             <= S_SCAN_POLL;
            task_code         <= TASK_SCAN;
            op_start          <= 1'b1;
            op_kind           <= OP_POLL;
            op_at             <= AT_RECORD;
            position_sector   <= 1'b0;
            position_index    <= '0;
            op_size           <= SIZE_RECORD;
            sink_record       <= 1'b0;
            sink_page         <= 1'b0;
            sink_crc          <= 1'b0;
            status_known      <= 1'b0;
            has_active        <= 1'b0;
            active            <= 1'b0;
            active_generation <= '0;
            next_index        <= '0;
            committed         <= 1'b0;
            commit_crc        <= '0;
            commit_length     <= '0;
            confirmed         <= 1'b0;
            starts            <= '0;
            crc_failed        <= 1'b0;
            head_a_valid      <= 1'b0;
            image_done        <= 1'b0;
            copy_index        <= '0;
            append_tries      <= '0;
            record_kind       <= KIND_OTHER;
            fl_crc_result     <= '0;
            last_error        <= ERROR_NONE;
            page_word         <= '0;
            release_pulse     <= 1'b0;
            programn_pulse    <= 1'b0;
        end else begin
            op_start       <= 1'b0;
            release_pulse  <= 1'b0;
            programn_pulse <= 1'b0;

            if (command_refused) last_error <= command_error;

            // READ into the page buffer, one word per four bytes
            if (data_rx && sink_page) page_word <= {rx_data, page_word[23:8]};

            case (state)

                // ------------------------------------------------------------
                // Status scan after every reset
                // ------------------------------------------------------------

                S_SCAN_POLL: begin
                    if (op_done) begin
                        if (op_error) begin
                            last_error <= ERROR_TIMEOUT;
                            state      <= S_IDLE;
                        end else begin
                            committed       <= 1'b0;
                            confirmed       <= 1'b0;
                            starts          <= '0;
                            sink_record     <= 1'b1;
                            op_start        <= 1'b1;
                            op_kind         <= OP_READ;
                            op_at           <= AT_RECORD;
                            position_sector <= 1'b0;
                            position_index  <= 8'd0;
                            op_size         <= SIZE_RECORD;
                            state           <= S_SCAN_HEAD_A;
                        end
                    end
                end

                S_SCAN_HEAD_A: begin
                    if (record_end) begin
                        head_a_valid      <= record_valid && parsed_kind == KIND_HEAD;
                        active_generation <= parsed_value[15:0];
                    end
                    if (op_done) begin
                        op_start        <= 1'b1;
                        op_at           <= AT_RECORD;
                        position_sector <= 1'b1;
                        position_index  <= 8'd0;
                        state           <= S_SCAN_HEAD_B;
                    end
                end

                // Sector B is active when its HEAD is valid and one generation
                // ahead of a valid HEAD in sector A
                S_SCAN_HEAD_B: begin
                    if (record_end) begin
                        has_active <= head_a_valid || (record_valid && parsed_kind == KIND_HEAD);
                        if (record_valid && parsed_kind == KIND_HEAD
                            && (!head_a_valid || parsed_value == {16'd0, generation_next})) begin
                            active            <= 1'b1;
                            active_generation <= parsed_value[15:0];
                        end else begin
                            active <= 1'b0;
                        end
                    end
                    if (op_done) state <= S_SCAN_SELECT;
                end

                S_SCAN_SELECT: begin
                    next_index <= 9'd1;
                    if (has_active) begin
                        op_start        <= 1'b1;
                        op_at           <= AT_RECORD;
                        position_sector <= active;
                        position_index  <= 8'd1;
                        op_size         <= SIZE_SECTOR;
                        state           <= S_SCAN_BODY;
                    end else begin
                        next_index <= 9'd256;
                        state      <= S_CHECK;
                    end
                end

                // Records follow the last position that does not read as erased
                S_SCAN_BODY: begin
                    if (record_end) begin
                        if (!record_erased) next_index <= {1'b0, rx_count[11:4]} + 9'd1;
                        if (record_valid) apply_record();
                    end
                    if (op_done) state <= S_CHECK;
                end

                // The golden image checks the slot once after configuration
                S_CHECK: begin
                    sink_record  <= 1'b0;
                    status_known <= 1'b1;
                    if ((GOLDEN && !boot_taken) || task_code == COMMAND_JUMP) begin
                        task_code <= TASK_START;
                        if (committed && starts != MAX_STARTS && commit_length != '0) begin
                            sink_crc <= 1'b1;
                            op_start <= 1'b1;
                            op_kind  <= OP_READ;
                            op_at    <= AT_SLOT;
                            op_size  <= SIZE_IMAGE;
                            state    <= S_IMAGE_CRC;
                        end else begin
                            if (task_code == COMMAND_JUMP) last_error <= ERROR_COMMIT;
                            state <= S_IDLE;
                        end
                    end else begin
                        state <= S_IDLE;
                    end
                end

                // CRC-32 of the slot for COMMIT or the start check
                // The comparison is registered, so the verdict follows
                // op_done by one cycle
                S_IMAGE_CRC: begin
                    append_tries <= '0;
                    image_done   <= op_done;
                    if (op_done) begin
                        sink_crc      <= 1'b0;
                        fl_crc_result <= ~crc;
                    end
                    if (image_done) begin
                        if (task_code == COMMAND_COMMIT) begin
                            if (!crc_expected) begin
                                last_error <= ERROR_CRC;
                                state      <= S_IDLE;
                            end else if (!id_pass) begin
                                last_error <= ERROR_DEVICE;
                                state      <= S_IDLE;
                            end else begin
                                state <= S_APPEND;
                            end
                        end else begin
                            crc_failed <= !crc_expected;
                            if (crc_expected) begin
                                state <= S_APPEND;
                            end else begin
                                last_error <= ERROR_CRC;
                                state      <= S_IDLE;
                            end
                        end
                    end
                end

                // ------------------------------------------------------------
                // Append one record, switching sectors when full
                // ------------------------------------------------------------

                // The record of each task
                S_APPEND: begin
                    case (task_code)
                        COMMAND_COMMIT:                 record_kind <= KIND_COMMIT;
                        COMMAND_ERASE, COMMAND_PROGRAM: record_kind <= KIND_INVALIDATE;
                        COMMAND_CONFIRM:                record_kind <= KIND_CONFIRM;
                        TASK_STARTED:                   record_kind <= KIND_STARTED;
                        TASK_START:                     record_kind <= KIND_START;
                        default:                        record_kind <= KIND_ENABLE;
                    endcase
                    if (op_idle) begin
                        op_start <= 1'b1;
                        if (!has_active || next_index[8]) begin
                            op_kind         <= OP_ERASE;
                            op_at           <= AT_RECORD;
                            position_sector <= target;
                            position_index  <= 8'd0;
                            copy_index      <= '0;
                            state           <= S_SWITCH_ERASE;
                        end else begin
                            op_kind         <= OP_WRITE;
                            op_at           <= AT_RECORD;
                            position_sector <= active;
                            position_index  <= next_index[7:0];
                            op_size         <= SIZE_RECORD;
                            state           <= S_APPEND_WRITE;
                        end
                    end
                end

                S_APPEND_WRITE, S_SWITCH_WRITE: begin
                    if (op_done) begin
                        if (op_error) begin
                            last_error <= near ? ERROR_NEAR : ERROR_TIMEOUT;
                            state      <= S_IDLE;
                        end else begin
                            sink_record <= 1'b1;
                            op_start    <= 1'b1;
                            op_kind     <= OP_READ;
                            state       <= (state == S_APPEND_WRITE) ? S_APPEND_VERIFY : S_SWITCH_VERIFY;
                        end
                    end
                end

                // A record that does not read back is written again further
                // on. A third failure in a row is a flash fault.
                S_APPEND_VERIFY: begin
                    if (record_end && record_matches) apply_record();
                    if (record_end) begin
                        next_index   <= next_index + 1'b1;
                        append_tries <= append_tries + 1'b1;
                        if (record_matches) begin
                            state <= S_AFTER_APPEND;
                        end else if (append_tries == 2'd2) begin
                            last_error <= ERROR_TIMEOUT;
                            state      <= S_IDLE;
                        end else begin
                            state <= S_APPEND;
                        end
                    end
                end

                S_SWITCH_ERASE: begin
                    if (op_done) begin
                        if (op_error) begin
                            last_error <= near ? ERROR_NEAR : ERROR_TIMEOUT;
                            state      <= S_IDLE;
                        end else begin
                            state <= S_SWITCH_NEXT;
                        end
                    end
                end

                // State records at positions 1 and on, the HEAD last
                S_SWITCH_NEXT: begin
                    op_kind <= OP_WRITE;
                    op_size <= SIZE_RECORD;
                    if (op_idle) begin
                        op_start <= 1'b1;
                        state    <= S_SWITCH_WRITE;
                    end
                    if (copy_index != copy_count) begin
                        op_at           <= AT_RECORD;
                        position_sector <= target;
                        position_index  <= {5'd0, copy_index} + 8'd1;
                        if (copy_index == 3'd0)
                            record_kind <= KIND_COMMIT;
                        else
                            record_kind <= (copy_index == 3'd1 && confirmed) ? KIND_CONFIRM : KIND_START;
                    end else begin
                        op_at           <= AT_RECORD;
                        position_sector <= target;
                        position_index  <= 8'd0;
                        record_kind     <= KIND_HEAD;
                    end
                end

                // A fault on a freshly erased sector ends the task, the
                // active sector is still complete.
                S_SWITCH_VERIFY: begin
                    if (record_end) begin
                        if (!record_matches) begin
                            last_error <= ERROR_TIMEOUT;
                            state      <= S_IDLE;
                        end else if (record_kind == KIND_HEAD) begin
                            has_active        <= 1'b1;
                            active            <= target;
                            active_generation <= head_generation;
                            next_index        <= {6'd0, copy_count} + 9'd1;
                            state             <= S_APPEND;
                        end else begin
                            copy_index <= copy_index + 1'b1;
                            state      <= S_SWITCH_NEXT;
                        end
                    end
                end

                // ------------------------------------------------------------
                // Continuation of each task after its record
                // ------------------------------------------------------------

                S_AFTER_APPEND: begin
                    sink_record <= 1'b0;
                    if (op_idle) begin
                        case (task_code)
                            COMMAND_ERASE: begin
                                op_start <= 1'b1;
                                op_kind  <= OP_ERASE;
                                op_at    <= AT_SECTOR;
                                state    <= S_SLOT;
                            end
                            COMMAND_PROGRAM: begin
                                op_start <= 1'b1;
                                op_kind  <= OP_WRITE;
                                op_at    <= AT_PAGE;
                                op_size  <= SIZE_PAGE;
                                state    <= S_SLOT;
                            end
                            TASK_START: begin
                                programn_pulse <= 1'b1;
                                state          <= S_PROGRAMN;
                            end
                            COMMAND_CONFIRM, TASK_STARTED: begin
                                release_pulse <= 1'b1;
                                state         <= S_IDLE;
                            end
                            default: state <= S_IDLE;
                        endcase
                    end
                end

                S_SLOT: begin
                    if (op_done) begin
                        if (op_error) last_error <= near ? ERROR_NEAR : ERROR_TIMEOUT;
                        state <= S_IDLE;
                    end
                end

                S_PAGE_READ: begin
                    if (op_done) begin
                        sink_page <= 1'b0;
                        state     <= S_IDLE;
                    end
                end

                // PROGRAMN is held low until configuration starts
                S_PROGRAMN: ;

                // ------------------------------------------------------------
                // Idle: host commands and the STARTED record
                // ------------------------------------------------------------

                default: begin
                    sink_record  <= 1'b0;
                    sink_crc     <= 1'b0;
                    sink_page    <= 1'b0;
                    append_tries <= '0;
                    if (command_go) begin
                        task_code  <= command_code;
                        last_error <= ERROR_NONE;
                        case (command_code)
                            COMMAND_ERASE, COMMAND_PROGRAM: begin
                                if (committed) begin
                                    state <= S_APPEND;
                                end else begin
                                    state <= S_AFTER_APPEND;
                                end
                            end
                            COMMAND_READ: begin
                                sink_page <= 1'b1;
                                op_start  <= 1'b1;
                                op_kind   <= OP_READ;
                                op_at     <= AT_PAGE;
                                op_size   <= SIZE_PAGE;
                                state     <= S_PAGE_READ;
                            end
                            COMMAND_COMMIT: begin
                                sink_crc <= 1'b1;
                                op_start <= 1'b1;
                                op_kind  <= OP_READ;
                                op_at    <= AT_SLOT;
                                op_size  <= SIZE_IMAGE;
                                state    <= S_IMAGE_CRC;
                            end
                            COMMAND_CONFIRM: begin
                                state <= S_APPEND;
                            end
                            COMMAND_ENABLE: begin
                                state <= S_APPEND;
                            end
                            default: state <= S_CHECK;
                        endcase
                    end else if (auto_started) begin
                        task_code <= TASK_STARTED;
                        state     <= S_APPEND;
                    end
                end
            endcase
        end
    end

    // Image started from the slot, taken at the first scan after
    // configuration. In the golden image the same flag marks its start check.
    always_ff @(posedge clk_host) begin
        if (state == S_CHECK && !boot_taken) begin
            boot_taken <= 1'b1;
            boot_valid <= committed;
            boot_crc   <= commit_crc;
        end
        if (release_pulse) begin
            release_toggle <= !release_toggle;
            release_sent   <= 1'b1;
        end
        if (programn_pulse) programn_golden <= 1'b1;
    end

    always_comb begin
        if (state == S_IDLE) begin
            page_address = bus_page_address;
            page_write   = bus_page_write;
            page_wdata   = wdata;
        end else begin
            page_address = sink_page ? rx_count[7:2] : tx_index[7:2];
            page_write   = data_rx && sink_page && rx_position[1:0] == 2'd3;
            page_wdata   = {rx_data, page_word};
        end
    end

    // ========================================================================
    // Registers
    // ========================================================================

    logic        busy;
    logic        engine_busy;
    logic [31:0] status_word;
    logic        slot_address;
    logic        length_ok;

    assign busy         = state != S_IDLE || command_go || auto_started;

    // Register accesses ignore the STARTED decision of this cycle, which
    // would otherwise sit in front of their enables. A command write holds
    // that decision off, and the STARTED record uses neither the page buffer
    // nor the address, length and CRC registers.
    assign engine_busy  = state != S_IDLE || command_go;

    // From registers that a bus write changes, so both are valid from the
    // next access on
    always_ff @(posedge clk_host) begin
        slot_address <= fl_address[23:22] == 2'b01;
        length_ok    <= fl_length != '0 && fl_length <= SLOT_SIZE;
    end
    assign status_word  = {16'h0, !has_active, GOLDEN, !GOLDEN && !released && !expired,
                           crc_failed, starts, confirmed, committed, last_error, 3'b000, busy};

    assign bus_page_address = addr[5:0];

    // Refusal of a command written now
    logic [3:0] command_check;
    logic       near_refusal;

    assign near_refusal = near && wdata[3:0] != COMMAND_READ && wdata[3:0] != COMMAND_JUMP;

    always_comb begin
        if (engine_busy)                 command_check = ERROR_BUSY;
        else if (!status_known)          command_check = ERROR_TIMEOUT;
        else begin
            case (wdata[3:0])
                COMMAND_ERASE, COMMAND_PROGRAM: command_check = slot_address ? ERROR_NONE : ERROR_OUTSIDE;
                COMMAND_READ:                   command_check = ERROR_NONE;
                COMMAND_COMMIT:                 command_check = length_ok ? ERROR_NONE : ERROR_OUTSIDE;
                COMMAND_CONFIRM:                command_check = GOLDEN ? ERROR_IMAGE
                                                              : (image_is_running ? ERROR_NONE : ERROR_COMMIT);
                COMMAND_ENABLE:                 command_check = committed ? ERROR_NONE : ERROR_COMMIT;
                COMMAND_JUMP:                   command_check = GOLDEN ? ERROR_NONE : ERROR_IMAGE;
                default:                        command_check = ERROR_IMAGE;
            endcase
            if (command_check == ERROR_NONE && near_refusal) command_check = ERROR_NEAR;
        end
    end
    assign bus_page_write   = req && !ack && page_read_pending == '0 && we && addr[7:6] == 2'b01 && !engine_busy;

    always_ff @(posedge clk_host or posedge rst_host) begin
        if (rst_host) begin
            ack               <= 1'b0;
            rdata             <= '0;
            err               <= 1'b0;
            page_read_pending <= '0;
            command_go        <= 1'b0;
            command_code      <= '0;
            command_refused   <= 1'b0;
            command_error     <= ERROR_NONE;
            fl_address        <= '0;
            fl_length         <= '0;
            fl_crc            <= '0;
        end else begin
            ack             <= 1'b0;
            command_go      <= 1'b0;
            command_refused <= 1'b0;

            if (page_read_pending == 2'd1 || page_read_pending == 2'd2) begin
                page_read_pending <= page_read_pending + 1'b1;
            end else if (page_read_pending == 2'd3) begin
                page_read_pending <= '0;
                ack               <= 1'b1;
                rdata             <= page_data;
            end else if (req && !ack) begin
                ack   <= 1'b1;
                rdata <= '0;
                err   <= 1'b0;
                case (addr)
                    8'h00: begin
                        if (we) begin
                            if (command_check == ERROR_NONE) begin
                                command_go   <= 1'b1;
                                command_code <= wdata[3:0];
                            end else begin
                                err             <= 1'b1;
                                command_refused <= 1'b1;
                                command_error   <= command_check;
                            end
                        end
                    end
                    8'h01: rdata <= status_word;
                    8'h02: begin
                        rdata <= {8'h0, fl_address};
                        if (we && engine_busy) begin err <= 1'b1; command_refused <= 1'b1; command_error <= ERROR_BUSY; end
                        else if (we)    fl_address <= wdata[23:0];
                    end
                    8'h03: begin
                        rdata <= {9'h0, fl_length};
                        if (we && engine_busy) begin err <= 1'b1; command_refused <= 1'b1; command_error <= ERROR_BUSY; end
                        else if (we)    fl_length <= wdata[22:0];
                    end
                    8'h04: begin
                        rdata <= fl_crc;
                        if (we && engine_busy) begin err <= 1'b1; command_refused <= 1'b1; command_error <= ERROR_BUSY; end
                        else if (we)    fl_crc <= wdata;
                    end
                    8'h05: rdata <= fl_crc_result;
                    8'h06: rdata <= {7'h0, remaining};
                    default: begin
                        if (addr[7:6] == 2'b01 && engine_busy) begin
                            err <= 1'b1; command_refused <= 1'b1; command_error <= ERROR_BUSY;
                        end else if (addr[7:6] == 2'b01) begin
                            if (!we) begin
                                ack               <= 1'b0;
                                page_read_pending <= 2'd1;
                            end
                        end else begin
                            err <= 1'b1;
                        end
                    end
                endcase
            end
        end
    end

endmodule
