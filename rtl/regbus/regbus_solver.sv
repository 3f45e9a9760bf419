// ============================================================================
// regbus_solver.sv  clk_solver address decoder and run control
// ============================================================================

module regbus_solver (
    input  logic         clk,
    input  logic         rst,

    // Bridge target side
    input  logic         strobe,
    input  logic [56:0]  payload,
    output logic         done,
    output logic [32:0]  resp,

    // Shared slave bus
    output logic         sb_we,
    output logic [23:0]  sb_addr,
    output logic [31:0]  sb_wdata,

    // solver_core, 0x100000-0x4FFFFF
    output logic         core_req,
    input  logic         core_ack,
    input  logic [31:0]  core_rdata,

    // Source generators, 0x500000-0x503FFF
    output logic [3:0]   source_req,
    input  logic [3:0]   source_ack,
    input  logic [127:0] source_rdata,
    input  logic [3:0]   source_err,

    // DAC mapper and probes, 0x700000-0x7001FF
    output logic         dac_req,
    input  logic         dac_ack,
    input  logic [31:0]  dac_rdata,
    input  logic         dac_err,

    // SDRAM capture, 0x800000-0x8000FF
    output logic         capture_req,
    input  logic         capture_ack,
    input  logic [31:0]  capture_rdata,
    input  logic         capture_err,

    // Run control
    output logic         run,
    output logic         clear,
    input  logic         running,
    input  logic [31:0]  step
);

    localparam logic [1:0] STATE_IDLE   = 2'd0;
    localparam logic [1:0] STATE_DECODE = 2'd1;
    localparam logic [1:0] STATE_WAIT   = 2'd2;

    // Every target answers within four cycles, and its answer is registered
    // once more here, so seven means no answer.
    localparam logic [2:0] ACK_LIMIT = 3'd7;

    logic [1:0]  state;
    logic [2:0]  timer;
    logic [1:0]  tile;
    logic        in_core;
    logic        table_region;
    logic        in_source;
    logic        in_dac;
    logic        in_capture;
    logic [31:0] source_word;
    logic        any_ack;
    logic [31:0] ack_rdata;
    logic        ack_err;

    assign tile      = sb_addr[13:12];
    assign in_core   = (sb_addr >= 24'h100000) && (sb_addr <= 24'h4FFFFF);
    assign in_source = sb_addr[23:14] == 10'b0101_0000_00;
    assign in_dac    = sb_addr[23:9] == 15'b0111_0000_0000_000;
    assign in_capture = sb_addr[23:8] == 16'h8000;

    // Inverse, coefficient, program, switch and slot regions of a tile, and
    // its SLOT_READ, PARTSTEP and LINE_CFG words
    assign table_region = (sb_addr[19:16] >= 4'h1 && sb_addr[19:16] <= 4'h5)
                       || (sb_addr[19:16] == 4'h0 && sb_addr[15:0] >= 16'h6 && sb_addr[15:0] <= 16'hD);

    // Answers are registered per target before they are merged, so that a
    // table read from EBR has a cycle of its own.
    logic         core_ack_q;
    logic [31:0]  core_rdata_q;
    logic [3:0]   source_ack_q;
    logic [3:0]   source_err_q;
    logic [127:0] source_rdata_q;
    logic         dac_ack_q;
    logic         dac_err_q;
    logic [31:0]  dac_rdata_q;
    logic         capture_ack_q;
    logic         capture_err_q;
    logic [31:0]  capture_rdata_q;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            core_ack_q     <= 1'b0;
            core_rdata_q   <= '0;
            source_ack_q   <= '0;
            source_err_q   <= '0;
            source_rdata_q <= '0;
            dac_ack_q      <= 1'b0;
            dac_err_q      <= 1'b0;
            dac_rdata_q    <= '0;
            capture_ack_q   <= 1'b0;
            capture_err_q   <= 1'b0;
            capture_rdata_q <= '0;
        end else begin
            core_ack_q     <= core_ack;
            core_rdata_q   <= core_rdata;
            source_ack_q   <= source_ack;
            source_err_q   <= source_err;
            source_rdata_q <= source_rdata;
            dac_ack_q      <= dac_ack;
            dac_err_q      <= dac_err;
            dac_rdata_q    <= dac_rdata;
            capture_ack_q   <= capture_ack;
            capture_err_q   <= capture_err;
            capture_rdata_q <= capture_rdata;
        end
    end

    always_comb begin
        source_word = '0;
        for (int t = 0; t < 4; t++) begin
            if (source_ack_q[t]) source_word = source_word | source_rdata_q[32*t +: 32];
        end
    end

    assign any_ack   = core_ack_q || (|source_ack_q) || dac_ack_q || capture_ack_q;
    assign ack_rdata = (core_ack_q ? core_rdata_q : 32'h0) | source_word | (dac_ack_q ? dac_rdata_q : 32'h0)
                     | (capture_ack_q ? capture_rdata_q : 32'h0);
    assign ack_err   = (|(source_ack_q & source_err_q)) || (dac_ack_q && dac_err_q)
                     || (capture_ack_q && capture_err_q);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state      <= STATE_IDLE;
            timer      <= '0;
            sb_we      <= 1'b0;
            sb_addr    <= '0;
            sb_wdata   <= '0;
            core_req   <= 1'b0;
            source_req <= '0;
            dac_req    <= 1'b0;
            capture_req <= 1'b0;
            done       <= 1'b0;
            resp       <= '0;
            run        <= 1'b0;
            clear      <= 1'b0;
        end else begin
            done       <= 1'b0;
            clear      <= 1'b0;
            core_req   <= 1'b0;
            source_req <= '0;
            dac_req    <= 1'b0;
            capture_req <= 1'b0;

            case (state)
                STATE_IDLE: begin
                    if (strobe) begin
                        sb_we    <= payload[56];
                        sb_addr  <= payload[55:32];
                        sb_wdata <= payload[31:0];
                        state    <= STATE_DECODE;
                    end
                end

                STATE_DECODE: begin
                    timer <= '0;
                    state <= STATE_WAIT;
                    if (sb_addr == 24'h000002) begin
                        // CONTROL as forwarded by the clk_host decoder
                        if (sb_we) begin
                            run   <= sb_wdata[0];
                            clear <= sb_wdata[1] && !sb_wdata[0];
                        end
                        done  <= 1'b1;
                        resp  <= {1'b0, 31'h0, run};
                        state <= STATE_IDLE;
                    end else if (sb_addr == 24'h000004) begin
                        done  <= 1'b1;
                        resp  <= {1'b0, step};
                        state <= STATE_IDLE;
                    end else if (in_core && sb_we && table_region && (run || running)) begin
                        // The tiles drop these writes until the drain after
                        // the last step has ended, so they are refused for
                        // that long.
                        done  <= 1'b1;
                        resp  <= {1'b1, 32'h0};
                        state <= STATE_IDLE;
                    end else if (in_core) begin
                        core_req <= 1'b1;
                    end else if (in_source) begin
                        source_req[tile] <= 1'b1;
                    end else if (in_dac) begin
                        dac_req <= 1'b1;
                    end else if (in_capture) begin
                        capture_req <= 1'b1;
                    end else begin
                        done  <= 1'b1;
                        resp  <= {1'b1, 32'h0};
                        state <= STATE_IDLE;
                    end
                end

                default: begin
                    timer <= timer + 1'b1;
                    if (any_ack) begin
                        done  <= 1'b1;
                        resp  <= {ack_err, ack_rdata};
                        state <= STATE_IDLE;
                    end else if (timer == ACK_LIMIT) begin
                        done  <= 1'b1;
                        resp  <= {1'b1, 32'h0};
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

endmodule
