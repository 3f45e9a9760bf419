// ============================================================================
// tb_flash_smoke.sv  Bring-up smoke test of the flash unit
// ============================================================================

`timescale 1ns/1ps

// Quad SPI NOR with the commands the engine uses. Only address bits 23, 22
// and 13:0 are kept, which separates the golden image, the slot and the two
// status sectors.
module smoke_flash (
    input  logic       clk,
    input  logic       cs_n,
    input  logic [3:0] io_out,
    input  logic [3:0] io_oe,
    output logic [3:0] io_in
);

    logic [7:0]  memory [65536];
    logic [7:0]  command;
    logic [23:0] address;
    int          bits;
    logic [7:0]  shift;
    logic        write_enable;
    logic        busy;
    logic [3:0]  drive;
    logic        driving;
    logic [7:0]  page [256];
    int          page_bytes;
    int          erases;
    int          programs;
    int          nibble;

    function automatic int index(input logic [23:0] a);
        return {a[23:22], a[13:0]};
    endfunction

    initial begin
        for (int i = 0; i < 65536; i++) memory[i] = 8'hFF;
        write_enable = 1'b0;
        busy         = 1'b0;
        driving      = 1'b0;
        erases       = 0;
        programs     = 0;
    end

    assign io_in = driving ? drive : 4'b1111;

    always @(negedge cs_n) begin
        bits       = 0;
        command    = '0;
        address    = '0;
        page_bytes = 0;
        nibble     = 0;
    end

    // Inputs on the rising edge
    always @(posedge clk) begin
        if (!cs_n) begin
            if (bits < 8) begin
                command = {command[6:0], io_out[0]};
                bits++;
            end else begin
                case (command)
                    8'h20, 8'h32: begin
                        if (bits < 32) address = {address[22:0], io_out[0]};
                        else begin
                            shift = {shift[3:0], io_out};
                            if ((bits - 32) % 2 == 1) begin
                                page[page_bytes % 256] = shift;
                                page_bytes++;
                            end
                        end
                        bits++;
                    end
                    8'hEB: begin
                        if (bits < 14) address = {address[19:0], io_out};
                        bits++;
                    end
                    default: bits++;
                endcase
            end
        end
    end

    // Outputs 7 ns after the falling edge
    always @(negedge clk) begin
        if (!cs_n) begin
            if (command == 8'h05 && bits >= 8) begin
                drive   <= #7 {2'b11, busy, 1'b1};
                driving <= #7 1'b1;
            end else if (command == 8'hEB && bits >= 20) begin
                drive   <= #7 (nibble % 2 == 0) ? memory[index(address)][7:4] : memory[index(address)][3:0];
                driving <= #7 1'b1;
                if (nibble % 2 == 1) address = address + 1;
                nibble++;
            end
        end
    end

    // Erase and program take effect at the end of the busy time, with the
    // command latched because chip select toggles while the engine polls.
    logic [23:0] target;
    logic [7:0]  data [256];
    int          count;

    always @(posedge cs_n) begin
        driving <= #5 1'b0;
        if (busy) begin
        end else if (command == 8'h06) begin
            write_enable = 1'b1;
        end else if (command == 8'h20 && write_enable && bits == 32) begin
            write_enable = 1'b0;
            busy = 1'b1;
            erases++;
            target = address;
            #2000;
            for (int i = 0; i < 4096; i++) memory[index({target[23:12], 12'h000} + 24'(i))] = 8'hFF;
            busy = 1'b0;
        end else if (command == 8'h32 && write_enable && page_bytes > 0) begin
            write_enable = 1'b0;
            busy = 1'b1;
            programs++;
            target = address;
            count  = page_bytes;
            for (int i = 0; i < 256; i++) data[i] = page[i];
            #500;
            for (int i = 0; i < count; i++)
                memory[index({target[23:8], target[7:0] + 8'(i)})] &= data[i];
            busy = 1'b0;
        end
    end

endmodule

module tb_flash_smoke;

    logic        clk_host = 1'b0;
    logic        clk_watchdog = 1'b0;
    logic        rst_host;
    int          failures = 0;
    int          checks   = 0;

    always #4    clk_host     = !clk_host;
    always #50   clk_watchdog = !clk_watchdog;

    // Two images, each with its own flash, run one after the other
    logic        req [2];
    logic        we;
    logic [7:0]  addr;
    logic [31:0] wdata;
    logic        ack [2];
    logic [31:0] rdata [2];
    logic        err [2];
    logic        flash_clk [2];
    logic        flash_cs_n [2];
    logic [3:0]  flash_io_out [2];
    logic [3:0]  flash_io_oe [2];
    logic [3:0]  flash_io_in [2];
    logic        programn_low [2];
    logic        rst [2];

    for (genvar g = 0; g < 2; g++) begin : g_image
        flash_unit #(.GOLDEN(g == 0)) u_unit (
            .clk_host      (clk_host),
            .rst_host      (rst[g]),
            .req           (req[g]),
            .we            (we),
            .addr          (addr),
            .wdata         (wdata),
            .ack           (ack[g]),
            .rdata         (rdata[g]),
            .err           (err[g]),
            .flash_clk     (flash_clk[g]),
            .flash_cs_n    (flash_cs_n[g]),
            .flash_io_out  (flash_io_out[g]),
            .flash_io_oe   (flash_io_oe[g]),
            .flash_io_in   (flash_io_in[g]),
            .clk_watchdog  (clk_watchdog),
            .lock_a        (1'b1),
            .lock_b        (1'b1),
            .domains_held  (5'h1F),
            .programn_low  (programn_low[g])
        );

        smoke_flash u_flash (
            .clk    (flash_clk[g]),
            .cs_n   (flash_cs_n[g]),
            .io_out (flash_io_out[g]),
            .io_oe  (flash_io_oe[g]),
            .io_in  (flash_io_in[g])
        );
    end

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    function automatic logic [31:0] crc32(input logic [31:0] state, input logic [7:0] data);
        logic [31:0] c;
        c = state;
        for (int i = 0; i < 8; i++) c = (c >> 1) ^ ((c[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
        return c;
    endfunction

    task automatic access(input int image, input logic write, input logic [7:0] a,
                          input logic [31:0] d, output logic [31:0] q, output logic e);
        @(posedge clk_host);
        req[image] <= 1'b1;
        we         <= write;
        addr       <= a;
        wdata      <= d;
        do @(posedge clk_host); while (!ack[image]);
        q = rdata[image];
        e = err[image];
        req[image] <= 1'b0;
        @(posedge clk_host);
    endtask

    task automatic check(input string name, input logic ok);
        checks++;
        if (ok !== 1'b1) begin
            failures++;
            $display("FAIL %s", name);
        end
    endtask

    task automatic wait_idle(input int image);
        logic [31:0] q;
        logic        e;
        do begin
            repeat (200) @(posedge clk_host);
            access(image, 1'b0, 8'h01, 0, q, e);
        end while (q[0]);
    endtask

    // Record at a flash address, checked for kind and CRC
    function automatic logic record_is(input int image, input logic [23:0] a, input string kind,
                                       input logic [31:0] value);
        logic [31:0] c;
        logic [7:0]  b [16];
        logic [31:0] stored;
        for (int i = 0; i < 16; i++) begin
            if (image == 0) b[i] = g_image[0].u_flash.memory[g_image[0].u_flash.index(a + 24'(i))];
            else            b[i] = g_image[1].u_flash.memory[g_image[1].u_flash.index(a + 24'(i))];
        end
        c = 32'hFFFFFFFF;
        for (int i = 0; i < 12; i++) c = crc32(c, b[i]);
        stored = {b[15], b[14], b[13], b[12]};
        return stored == ~c && b[0] == kind[0] && b[1] == kind[1] && b[2] == kind[2] && b[3] == kind[3]
               && {b[11], b[10], b[9], b[8]} == value;
    endfunction

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    logic [31:0] q;
    logic        e;
    logic [31:0] image_crc;
    logic [31:0] word;

    initial begin
        req[0] = 1'b0;
        req[1] = 1'b0;
        rst[0] = 1'b1;
        rst[1] = 1'b1;
        we     = 1'b0;
        addr   = '0;
        wdata  = '0;
        repeat (10) @(posedge clk_host);
        rst[0] = 1'b0;

        // Golden image on a blank flash
        wait_idle(0);
        access(0, 1'b0, 8'h01, 0, q, e);
        check("blank flash status", q[15] && q[14] && !q[8]);

        access(0, 1'b1, 8'h02, 32'h000000, q, e);
        access(0, 1'b1, 8'h00, 1, q, e);
        access(0, 1'b0, 8'h01, 0, q, e);
        check("golden image erase refused", e === 1'b0 && q[7:4] == 4'd1);

        // Two pages of image
        image_crc = 32'hFFFFFFFF;
        access(0, 1'b1, 8'h02, 32'h400000, q, e);
        access(0, 1'b1, 8'h00, 1, q, e);
        check("erase accepted", !e);
        wait_idle(0);
        for (int p = 0; p < 2; p++) begin
            for (int w = 0; w < 64; w++) begin
                word = {8'(p), 8'(w), 8'(w * 7 + 3), 8'(w ^ 8'h5A)};

                // Preamble and VERIFY_ID of the LFE5U-85F at the head
                if (p == 0 && w == 0) word = 32'hB3BD_FFFF;
                if (p == 0 && w == 1) word = 32'h0000_00E2;
                if (p == 0 && w == 2) word = 32'h4330_1141;
                access(0, 1'b1, 8'h40 + 8'(w), word, q, e);
                for (int b = 0; b < 4; b++) image_crc = crc32(image_crc, word[8*b +: 8]);
            end
            access(0, 1'b1, 8'h02, 32'h400000 + 32'(p * 256), q, e);
            access(0, 1'b1, 8'h00, 2, q, e);
            check("program accepted", !e);
            wait_idle(0);
        end
        image_crc = ~image_crc;

        access(0, 1'b1, 8'h03, 512, q, e);
        access(0, 1'b1, 8'h04, image_crc ^ 32'h1, q, e);
        access(0, 1'b1, 8'h00, 4, q, e);
        wait_idle(0);
        access(0, 1'b0, 8'h01, 0, q, e);
        check("corrupted commit refused", q[7:4] == 4'd2 && !q[8]);
        access(0, 1'b0, 8'h05, 0, q, e);
        check("CRC result", q == image_crc);

        access(0, 1'b1, 8'h04, image_crc, q, e);
        access(0, 1'b1, 8'h00, 4, q, e);
        wait_idle(0);
        access(0, 1'b0, 8'h01, 0, q, e);
        check("commit", q[7:4] == 4'd0 && q[8] && !q[15]);
        check("HEAD record", record_is(0, 24'h800000, "HEAD", 1));
        check("COMMIT record", record_is(0, 24'h800010, "COMT", 512));

        // Read back the first page
        access(0, 1'b1, 8'h02, 32'h400000, q, e);
        access(0, 1'b1, 8'h00, 3, q, e);
        wait_idle(0);
        access(0, 1'b0, 8'h40 + 8'd9, 0, q, e);
        check("page read back", q == {8'd0, 8'd9, 8'd66, 8'(9 ^ 8'h5A)});

        // JUMP: START record, then PROGRAMN
        access(0, 1'b1, 8'h00, 7, q, e);
        repeat (20000) @(posedge clk_host);
        check("START record", record_is(0, 24'h800020, "STRT", 0));
        check("PROGRAMN driven", programn_low[0] === 1'b1);

        // Update image on a copy of that flash
        for (int i = 0; i < 65536; i++) g_image[1].u_flash.memory[i] = g_image[0].u_flash.memory[i];
        rst[1] = 1'b0;
        wait_idle(1);
        access(1, 1'b0, 8'h01, 0, q, e);
        check("update image status", q[8] && !q[9] && q[11:10] == 2'd1 && q[13] && !q[14]);

        access(1, 1'b1, 8'h00, 7, q, e);
        check("JUMP refused in the update image", e);

        access(1, 1'b1, 8'h00, 5, q, e);
        check("confirm accepted", !e);
        wait_idle(1);
        repeat (2000) @(posedge clk_host);
        access(1, 1'b0, 8'h01, 0, q, e);
        check("confirmed and released", q[9] && q[11:10] == 2'd0 && !q[13]);
        check("CONFIRM record", record_is(1, 24'h800030, "CONF", 0));
        access(1, 1'b0, 8'h06, 0, q, e);
        check("watchdog remaining 0 after release", q == 0);

        // Enough ENABLE records to switch to sector B
        for (int i = 0; i < 253; i++) begin
            access(1, 1'b1, 8'h00, 6, q, e);
            wait_idle(1);
        end
        access(1, 1'b0, 8'h01, 0, q, e);
        check("state kept over the switch", q[8] && q[9] && q[11:10] == 2'd0 && q[7:4] == 0);
        check("sector B HEAD", record_is(1, 24'h801000, "HEAD", 2));
        check("sector B COMMIT", record_is(1, 24'h801010, "COMT", 512));
        check("sector B CONFIRM", record_is(1, 24'h801020, "CONF", 0));
        check("sector B ENABLE", record_is(1, 24'h801030, "ENBL", 0));

        // A reset reads the same state back
        rst[1] = 1'b1;
        repeat (10) @(posedge clk_host);
        rst[1] = 1'b0;
        wait_idle(1);
        access(1, 1'b0, 8'h01, 0, q, e);
        check("state after reset", q[8] && q[9] && q[11:10] == 2'd0 && !q[15]);

        // A program of the committed slot invalidates it first
        access(1, 1'b1, 8'h02, 32'h400100, q, e);
        access(1, 1'b1, 8'h00, 2, q, e);
        check("program accepted", !e);
        wait_idle(1);
        access(1, 1'b0, 8'h01, 0, q, e);
        check("invalidated", !q[8] && !q[9] && q[7:4] == 0);
        check("INVALIDATE record", record_is(1, 24'h801040, "INVL", 0));

        $display("tb_flash_smoke: %0d passed, %0d failed", checks - failures, failures);
        $finish;
    end

    initial begin
        #20ms;
        $display("tb_flash_smoke: time-out");
        $display("tb_flash_smoke: %0d passed, %0d failed", checks - failures, failures + 1);
        $finish;
    end

endmodule
