// ============================================================================
// tb_source.sv  Source generator against the reference values
// ============================================================================

`timescale 1ns / 1ps

module tb_source;

    logic         clk = 1'b0;
    logic         rst = 1'b1;
    logic         req = 1'b0;
    logic         we = 1'b0;
    logic [11:0]  addr = '0;
    logic [31:0]  wdata = '0;
    logic         ack;
    logic [31:0]  rdata;
    logic         err;
    logic         step_start = 1'b0;
    logic [31:0]  step = 32'hFFFF_FFFF;
    logic         running = 1'b0;
    logic [127:0] src_out;

    always #5.555 clk = ~clk;

    source_gen u_dut (
        .clk(clk), .rst(rst), .req(req), .we(we), .addr(addr), .wdata(wdata),
        .ack(ack), .rdata(rdata), .err(err),
        .step_start(step_start), .step(step), .running(running), .src_out(src_out)
    );

    int passed = 0;
    int failed = 0;

    // Holds k during cycle k of the step, from cycle 1 on
    logic [6:0] cycle_count = 7'd127;

    always @(posedge clk) begin
        if (step_start)                 cycle_count <= 7'd1;
        else if (cycle_count != 7'd127) cycle_count <= cycle_count + 1'b1;
    end

    task automatic check(input logic condition, input string text);
        if (condition) passed++;
        else begin
            failed++;
            if (failed <= 20) $display("FAIL %0t: %s", $time, text);
        end
    endtask

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------

    task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read, output logic error, output int cycles);
        @(posedge clk);
        req   <= 1'b1;
        we    <= write;
        addr  <= address;
        wdata <= data;
        @(posedge clk);
        req <= 1'b0;
        cycles = 1;
        while (!ack) begin
            @(posedge clk);
            cycles++;
            if (cycles > 4) break;
        end
        read  = rdata;
        error = err;
    endtask

    // ------------------------------------------------------------------------
    // Step timebase
    // ------------------------------------------------------------------------

    // A table read is issued in one of cycles 2 to 6 of every step, which
    // covers cycles where a lookup holds the read port. Every read must be
    // answered within three cycles.
    logic [31:0] table_shadow [4096];
    logic        table_known  [4096];

    task automatic run_step(input logic [31:0] number, input logic checked, input logic [127:0] expected,
                            input int config_index);
        logic [31:0] read;
        logic        error;
        int          cycles;
        int          entry;
        logic [6:0]  late;

        @(posedge clk);
        step_start <= 1'b1;
        step       <= number;
        running    <= 1'b1;
        @(posedge clk);
        step_start <= 1'b0;

        // The value of the step must already be in place in cycle 0
        if (checked) begin
            for (int c = 0; c < 4; c++) begin
                check(src_out[32*c +: 32] == expected[32*c +: 32],
                      $sformatf("config %0d step %0d channel %0d in cycle 0: %h, expected %h",
                                config_index, number, c, src_out[32*c +: 32], expected[32*c +: 32]));
            end
        end

        // Table read presented in cycle 2 to 6
        entry = ($urandom % 4) * 1024 + 512 + $urandom % 512;
        if (table_known[entry]) begin
            repeat (1 + $urandom % 5) @(posedge clk);
            req  <= 1'b1;
            we   <= 1'b0;
            addr <= 12'(entry);
            @(posedge clk);
            req <= 1'b0;
            cycles = 1;
            while (!ack && cycles <= 4) begin
                @(posedge clk);
                cycles++;
            end
            read = rdata;
            check(!err && read == table_shadow[entry] && cycles <= 3,
                  $sformatf("table %03h read %h in %0d cycles, wrote %h", entry, read, cycles, table_shadow[entry]));
        end

        // Late in the step the value is still in place. A table read in
        // cycles 85 to 87 meets the cycle before the last sine result.
        late = 7'd84 + 7'($urandom % 3);
        while (cycle_count != late) @(posedge clk);
        if (checked) begin
            for (int c = 0; c < 4; c++) begin
                check(src_out[32*c +: 32] == expected[32*c +: 32],
                      $sformatf("config %0d step %0d channel %0d: %h, expected %h",
                                config_index, number, c, src_out[32*c +: 32], expected[32*c +: 32]));
            end
        end

        entry = ($urandom % 4) * 1024 + 512 + $urandom % 512;
        if (table_known[entry]) begin
            access(1'b0, 12'(entry), 32'h0, read, error, cycles);
            check(!error && read == table_shadow[entry] && cycles <= 3,
                  $sformatf("late table %03h read %h in %0d cycles, wrote %h", entry, read, cycles, table_shadow[entry]));
        end
        while (cycle_count < 7'd90) @(posedge clk);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        string       cases;
        int          writes_file;
        int          steps_file;
        int          config_index;
        int          line_config;
        int          write_config;
        int          kind;
        int          check_flag;
        logic [23:0] address;
        logic [31:0] data;
        logic [31:0] number;
        logic [31:0] value [4];
        logic [31:0] read;
        logic        error;
        int          cycles;
        logic        pending_write;

        if (!$value$plusargs("cases=%s", cases)) cases = "build/top/sim/source";
        writes_file = $fopen({cases, "/writes.txt"}, "r");
        steps_file  = $fopen({cases, "/steps.txt"}, "r");
        if (writes_file == 0 || steps_file == 0) begin
            $display("tb_source: 0 passed, 1 failed (cannot open the cases in %s)", cases);
            $finish;
        end
        for (int i = 0; i < 4096; i++) table_known[i] = 1'b0;

        repeat (4) @(posedge clk);
        rst <= 1'b0;

        // Unmapped offsets answer with an error
        access(1'b0, 12'h006, 32'h0, read, error, cycles);
        check(error, "offset 0x006 accepted");
        access(1'b1, 12'h1FF, 32'h0, read, error, cycles);
        check(error, "offset 0x1FF accepted");

        pending_write = $fscanf(writes_file, "%d %h %h\n", write_config, address, data) == 3;
        config_index  = -1;

        while ($fscanf(steps_file, "%d %d %h %d %h %h %h %h\n", line_config, kind, number, check_flag,
                       value[0], value[1], value[2], value[3]) == 8) begin
            if (line_config != config_index) begin
                config_index = line_config;
                running <= 1'b0;
                repeat (50) @(posedge clk);
                while (pending_write && write_config == config_index) begin
                    access(1'b1, address[11:0], data, read, error, cycles);
                    check(!error && cycles <= 3, $sformatf("write %03h refused", address));
                    if (address[9]) begin
                        table_shadow[address[11:0]] = data;
                        table_known[address[11:0]]  = 1'b1;
                    end else begin
                        access(1'b0, address[11:0], 32'h0, read, error, cycles);
                        check(!error && read == (data & (address[2:0] == 3'd0 ? 32'h3 :
                                                         address[2:0] == 3'd4 ? 32'hFFFFFF :
                                                         address[2:0] == 3'd5 ? 32'hFF : 32'hFFFFFFFF)),
                              $sformatf("register %03h reads %h after %h", address, read, data));
                    end
                    pending_write = $fscanf(writes_file, "%d %h %h\n", write_config, address, data) == 3;
                end
            end
            if (kind == 2) begin
                running <= 1'b0;
                repeat (37) @(posedge clk);
            end
            // CLEAR sets the step number while the core is idle
            if (kind == 1) begin
                step <= 32'hFFFF_FFFF;
                repeat (3) @(posedge clk);
            end
            run_step(number, check_flag[0], {value[3], value[2], value[1], value[0]}, config_index);
        end

        $display("tb_source: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
