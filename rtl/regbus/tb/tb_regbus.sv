// ============================================================================
// tb_regbus.sv  Register fabric, bridges and domain resets
// ============================================================================

`timescale 1ns / 1ps

module tb_regbus;

    // ------------------------------------------------------------------------
    // Clocks and resets as in the image
    // ------------------------------------------------------------------------

    logic clk_osc = 1'b0;
    logic rst_n_in = 1'b0;

    always #20.0 clk_osc = ~clk_osc;

    logic       clk_solver, clk_gate, clk_dac, clk_host, clk_host_tx90, clk_sdram, clk_sdram_out;
    logic       lock_a, lock_b;
    logic       rst_host, rst_solver, rst_gate, rst_dac, rst_sdram;
    logic [3:0] domain_hold;

    qemt_clocks u_clocks (
        .clk_osc(clk_osc), .clk_solver(clk_solver), .clk_gate(clk_gate), .clk_dac(clk_dac), .lock_a(lock_a),
        .clk_host(clk_host), .clk_host_tx90(clk_host_tx90), .clk_sdram(clk_sdram), .clk_sdram_out(clk_sdram_out),
        .lock_b(lock_b)
    );

    qemt_resets u_resets (
        .rst_n_in(rst_n_in), .lock_a(lock_a), .lock_b(lock_b), .domain_hold(domain_hold),
        .clk_host(clk_host), .clk_solver(clk_solver), .clk_gate(clk_gate), .clk_dac(clk_dac), .clk_sdram(clk_sdram),
        .rst_host(rst_host), .rst_solver(rst_solver), .rst_gate(rst_gate), .rst_dac(rst_dac), .rst_sdram(rst_sdram)
    );

    logic hs_h, hs_s, hg_h, hg_g;

    pair_reset u_pair_hs (.clk_a(clk_host), .rst_a(rst_host), .clk_b(clk_solver), .rst_b(rst_solver),
                          .hold_a(hs_h), .hold_b(hs_s));
    pair_reset u_pair_hg (.clk_a(clk_host), .rst_a(rst_host), .clk_b(clk_gate), .rst_b(rst_gate),
                          .hold_a(hg_h), .hold_b(hg_g));

    // ------------------------------------------------------------------------
    // Fabric
    // ------------------------------------------------------------------------

    logic        hb_req = 1'b0;
    logic        hb_we = 1'b0;
    logic [23:0] hb_addr = '0;
    logic [31:0] hb_wdata = '0;
    logic        hb_ack;
    logic [31:0] hb_rdata;
    logic        hb_err;

    logic        solver_req, solver_ack, solver_err, solver_held;
    logic [56:0] solver_payload;
    logic [32:0] solver_resp;
    logic        gate_req, gate_ack, gate_err, gate_held;
    logic [56:0] gate_payload;
    logic [32:0] gate_resp;
    logic        running;
    logic        running_host;
    logic        dac_in_reset, sdram_in_reset;

    sync_bits u_running_sync (.clk(clk_host), .rst(rst_host), .d(running), .q(running_host));
    sync_bits #(.RESET_ONE(1'b1)) u_dac_sync   (.clk(clk_host), .rst(rst_host), .d(rst_dac),   .q(dac_in_reset));
    sync_bits #(.RESET_ONE(1'b1)) u_sdram_sync (.clk(clk_host), .rst(rst_host), .d(rst_sdram), .q(sdram_in_reset));

    // Flash target stand-in: answers one cycle later with its register
    // address, and refuses address 0xFF
    logic        flash_req, flash_we, flash_ack, flash_err;
    logic [7:0]  flash_addr;
    logic [31:0] flash_wdata, flash_rdata;

    always_ff @(posedge clk_host) begin
        flash_ack   <= flash_req && !flash_ack;
        flash_rdata <= {24'h0, flash_addr};
        flash_err   <= flash_addr == 8'hFF;
    end

    regbus_host #(.IMAGE_VERSION(32'h0000_0102), .GOLDEN(1'b1)) u_host (
        .clk_host(clk_host), .rst_host(rst_host),
        .hb_req(hb_req), .hb_we(hb_we), .hb_addr(hb_addr), .hb_wdata(hb_wdata),
        .hb_ack(hb_ack), .hb_rdata(hb_rdata), .hb_err(hb_err),
        .solver_req(solver_req), .solver_payload(solver_payload), .solver_ack(solver_ack),
        .solver_resp(solver_resp), .solver_err(solver_err), .solver_held(solver_held),
        .gate_req(gate_req), .gate_payload(gate_payload), .gate_ack(gate_ack),
        .gate_resp(gate_resp), .gate_err(gate_err), .gate_held(gate_held),
        .flash_req(flash_req), .flash_we(flash_we), .flash_addr(flash_addr), .flash_wdata(flash_wdata),
        .flash_ack(flash_ack), .flash_rdata(flash_rdata), .flash_err(flash_err),
        .running(running_host), .dac_in_reset(dac_in_reset), .sdram_in_reset(sdram_in_reset),
        .domain_hold(domain_hold)
    );

    logic        solver_strobe, solver_done;
    logic [56:0] solver_command;
    logic [32:0] solver_answer;
    logic        gate_strobe, gate_done;
    logic [56:0] gate_command;
    logic [32:0] gate_answer;

    cdc_handshake u_bridge_solver (
        .clk_a(clk_host), .rst_a(rst_host), .hold_a(hs_h),
        .a_req(solver_req), .a_payload(solver_payload), .a_ack(solver_ack), .a_resp(solver_resp),
        .a_err(solver_err), .a_held(solver_held),
        .clk_b(clk_solver), .hold_b(hs_s),
        .b_strobe(solver_strobe), .b_payload(solver_command), .b_done(solver_done), .b_resp(solver_answer)
    );

    cdc_handshake u_bridge_gate (
        .clk_a(clk_host), .rst_a(rst_host), .hold_a(hg_h),
        .a_req(gate_req), .a_payload(gate_payload), .a_ack(gate_ack), .a_resp(gate_resp),
        .a_err(gate_err), .a_held(gate_held),
        .clk_b(clk_gate), .hold_b(hg_g),
        .b_strobe(gate_strobe), .b_payload(gate_command), .b_done(gate_done), .b_resp(gate_answer)
    );

    logic         sb_we;
    logic [23:0]  sb_addr;
    logic [31:0]  sb_wdata;
    logic         core_req, core_ack;
    logic [31:0]  core_rdata;
    logic [3:0]   source_req, source_ack, source_err;
    logic [127:0] source_rdata;
    logic         dac_req, dac_ack, dac_err;
    logic [31:0]  dac_rdata;
    logic         capture_req, capture_ack, capture_err;
    logic [31:0]  capture_rdata;
    logic         run, clear;
    logic [31:0]  step;

    // Capture target stand-in: registers 0x00-0x0D echo their offset
    always_ff @(posedge clk_solver) begin
        capture_ack   <= capture_req;
        capture_err   <= capture_req && sb_addr[7:0] > 8'h0D;
        capture_rdata <= capture_req ? {24'hCA0000, sb_addr[7:0]} : 32'h0;
    end

    regbus_solver u_solver (
        .clk(clk_solver), .rst(hs_s),
        .strobe(solver_strobe), .payload(solver_command), .done(solver_done), .resp(solver_answer),
        .sb_we(sb_we), .sb_addr(sb_addr), .sb_wdata(sb_wdata),
        .core_req(core_req), .core_ack(core_ack), .core_rdata(core_rdata),
        .source_req(source_req), .source_ack(source_ack), .source_rdata(source_rdata), .source_err(source_err),
        .dac_req(dac_req), .dac_ack(dac_ack), .dac_rdata(dac_rdata), .dac_err(dac_err),
        .capture_req(capture_req), .capture_ack(capture_ack), .capture_rdata(capture_rdata),
        .capture_err(capture_err),
        .run(run), .clear(clear), .running(running), .step(step)
    );

    for (genvar t = 0; t < 4; t++) begin : g_source
        logic [127:0] unused_src;
        source_gen u_source (
            .clk(clk_solver), .rst(rst_solver), .req(source_req[t]), .we(sb_we), .addr(sb_addr[11:0]),
            .wdata(sb_wdata), .ack(source_ack[t]), .rdata(source_rdata[32*t +: 32]), .err(source_err[t]),
            .step_start(1'b0), .step(32'h0), .running(1'b0), .src_out(unused_src)
        );
    end

    logic         unused_codes_write;
    logic [223:0] unused_codes;
    logic [8:0]   unused_probe_sel;

    dac_mapper u_dac (
        .clk(clk_solver), .rst(rst_solver), .req(dac_req), .we(sb_we), .addr(sb_addr[8:0]), .wdata(sb_wdata),
        .ack(dac_ack), .rdata(dac_rdata), .err(dac_err),
        .step_start(1'b0), .cycle(7'd0), .step(32'h0), .probe_sel(unused_probe_sel), .probe_value(32'h0),
        .codes_write(unused_codes_write), .codes(unused_codes)
    );

    logic [31:0]  gate_levels;
    logic [255:0] gate_ticks;
    logic [45:0]  event_data;
    logic         event_empty;
    logic         sg_s, sg_g;

    pair_reset u_pair_sg (.clk_a(clk_solver), .rst_a(rst_solver), .clk_b(clk_gate), .rst_b(rst_gate),
                          .hold_a(sg_s), .hold_b(sg_g));

    gate_capture u_gate (
        .clk_gate(clk_gate), .rst_gate(rst_gate), .gate_hold_solver(sg_g), .gate_hold_host(hg_g),
        .gate_in(32'h1234_5678),
        .reg_strobe(gate_strobe), .reg_payload(gate_command), .reg_done(gate_done), .reg_resp(gate_answer),
        .clk_solver(clk_solver), .solver_hold(sg_s), .sample_req(1'b0), .step(32'h0),
        .gate_levels(gate_levels), .gate_ticks(gate_ticks),
        .clk_host(clk_host), .host_hold(hg_h), .event_read(1'b0), .event_data(event_data),
        .event_empty(event_empty)
    );

    // ------------------------------------------------------------------------
    // solver_core slave stand-in: 1 to 4 cycles, counts every write
    // ------------------------------------------------------------------------

    logic [31:0] core_memory [256];
    int          core_writes [256];
    int          core_delay = 0;
    logic        core_busy = 1'b0;
    int          clear_pulses = 0;

    initial for (int i = 0; i < 256; i++) begin
        core_memory[i] = 32'h0;
        core_writes[i] = 0;
    end

    always @(posedge clk_solver) begin
        core_ack <= 1'b0;
        if (rst_solver) begin
            core_busy <= 1'b0;
            step      <= 32'h0;
        end else begin
            step <= step + 1'b1;
            if (core_req) begin
                if (sb_we) begin
                    core_memory[sb_addr[7:0]] = sb_wdata;
                    core_writes[sb_addr[7:0]]++;
                end
                core_rdata <= core_memory[sb_addr[7:0]];
                core_delay <= $urandom % 4;
                core_busy  <= 1'b1;
            end else if (core_busy) begin
                if (core_delay == 0) begin
                    core_ack  <= 1'b1;
                    core_busy <= 1'b0;
                end
                core_delay <= core_delay - 1;
            end
            if (clear) clear_pulses++;
        end
    end

    assign running = run && !rst_solver;

    // ------------------------------------------------------------------------
    // Master
    // ------------------------------------------------------------------------

    int passed = 0;
    int failed = 0;

    task automatic check(input logic condition, input string text);
        if (condition) passed++;
        else begin
            failed++;
            if (failed <= 25) $display("FAIL %0t: %s", $time, text);
        end
    endtask

    task automatic access(input logic write, input logic [23:0] address, input logic [31:0] data,
                          output logic [31:0] read, output logic error, output int cycles);
        @(posedge clk_host);
        hb_req   <= 1'b1;
        hb_we    <= write;
        hb_addr  <= address;
        hb_wdata <= data;
        cycles = 0;
        do begin
            @(posedge clk_host);
            cycles++;
        end while (!hb_ack && cycles < 1000);
        hb_req <= 1'b0;
        read  = hb_rdata;
        error = hb_err;
    endtask

    task automatic expect_read(input logic [23:0] address, input logic [31:0] value, input logic [31:0] mask);
        logic [31:0] read;
        logic        error;
        int          cycles;
        access(1'b0, address, 32'h0, read, error, cycles);
        check(!error && (read & mask) == (value & mask),
              $sformatf("read %06h: %h err %b, expected %h", address, read, error, value));
    endtask

    task automatic expect_error(input logic write, input logic [23:0] address, input int limit);
        logic [31:0] read;
        logic        error;
        int          cycles;
        access(write, address, 32'h0, read, error, cycles);
        check(error && cycles <= limit,
              $sformatf("%s %06h: err %b after %0d cycles", write ? "write" : "read", address, error, cycles));
    endtask

    task automatic write_ok(input logic [23:0] address, input logic [31:0] data);
        logic [31:0] read;
        logic        error;
        int          cycles;
        access(1'b1, address, data, read, error, cycles);
        check(!error, $sformatf("write %06h refused", address));
    endtask

    task automatic wait_status(input int bit_index, input logic value);
        logic [31:0] read;
        logic        error;
        int          cycles;
        int          tries;
        tries = 0;
        do begin
            access(1'b0, 24'h000003, 32'h0, read, error, cycles);
            tries++;
        end while (read[bit_index] != value && tries < 200);
        check(read[bit_index] == value, $sformatf("STATUS bit %0d stays %b", bit_index, read[bit_index]));
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        logic [31:0] read;
        logic        error;
        int          cycles;
        int          ok_writes;
        int          lost;

        #500 rst_n_in = 1'b1;
        #500;

        // System registers
        expect_read(24'h000000, 32'h5145_4D54, '1);
        expect_read(24'h000001, 32'h8000_0102, '1);
        expect_read(24'h000002, 32'h0, '1);
        expect_read(24'h000003, 32'h0, '1);

        // Errors from the host decoder come at once
        expect_error(1'b0, 24'h000005, 3);
        expect_error(1'b1, 24'h0000FF, 3);
        expect_error(1'b0, 24'h000100, 3);
        expect_error(1'b0, 24'h900100, 3);
        expect_error(1'b0, 24'h9FFFFF, 3);

        // Flash target
        expect_read(24'h900005, 32'h5, '1);
        expect_read(24'h900040, 32'h40, '1);
        expect_error(1'b1, 24'h9000FF, 6);
        expect_error(1'b0, 24'hA00000, 3);
        expect_error(1'b0, 24'hFFFFFF, 3);

        // Holes behind the bridges
        expect_error(1'b0, 24'h504000, 40);
        expect_error(1'b0, 24'h5FFFFF, 40);
        expect_error(1'b0, 24'h700200, 40);
        expect_error(1'b0, 24'h700003, 40);
        expect_error(1'b0, 24'h500006, 40);
        expect_error(1'b0, 24'h600002, 40);
        expect_error(1'b1, 24'h8000FF, 40);
        expect_error(1'b0, 24'h800100, 40);
        expect_error(1'b0, 24'h8FFFFF, 40);
        expect_read(24'h800000, 32'hCA00_0000, '1);
        expect_read(24'h80000D, 32'hCA00_000D, '1);

        // Units behind the bridges
        write_ok(24'h100010, 32'hCAFE_0001);
        expect_read(24'h100010, 32'hCAFE_0001, '1);
        write_ok(24'h4FFFFF, 32'hCAFE_0002);
        expect_read(24'h4FFFFF, 32'hCAFE_0002, '1);
        write_ok(24'h503401, 32'h1234_5678);
        expect_read(24'h503401, 32'h1234_5678, '1);
        write_ok(24'h5017FF, 32'h8765_4321);
        expect_read(24'h5017FF, 32'h8765_4321, '1);
        write_ok(24'h700001, 32'h3F80_0000);
        expect_read(24'h700001, 32'h3F80_0000, '1);
        write_ok(24'h70011F, 32'h0000_01FF);
        expect_read(24'h70011F, 32'h0000_01FF, '1);
        write_ok(24'h600000, 32'd9);
        expect_read(24'h600000, 32'd9, '1);
        expect_read(24'h600001, 32'h1234_5678, '1);

        // Table regions take writes while stopped
        write_ok(24'h110005, 32'h5);
        check(core_writes[8'h05] == 1, "table write while stopped not executed");
        write_ok(24'h100006, 32'h0001_0003);
        check(core_writes[8'h06] == 1, "SLOT_READ write while stopped not executed");

        // RUN, CLEAR and STEP
        write_ok(24'h000002, 32'h2);
        repeat (20) @(posedge clk_solver);
        check(clear_pulses == 1, $sformatf("%0d CLEAR pulses", clear_pulses));
        write_ok(24'h000002, 32'h1);
        check(run, "RUN not delivered");
        expect_read(24'h000002, 32'h1, '1);
        wait_status(0, 1'b1);
        expect_error(1'b1, 24'h210000, 40);
        expect_error(1'b1, 24'h150007, 40);
        check(core_writes[8'h00] == 0 && core_writes[8'h07] == 0, "table write reached the core while running");

        // SLOT_READ, PARTSTEP and LINE_CFG keep their values while running
        expect_error(1'b1, 24'h100006, 40);
        expect_error(1'b1, 24'h200007, 40);
        expect_error(1'b1, 24'h40000D, 40);
        check(core_writes[8'h06] == 1 && core_writes[8'h0D] == 0, "tile control write reached the core while running");
        expect_read(24'h100006, 32'h0001_0003, '1);
        write_ok(24'h300005, 32'h0);
        write_ok(24'h10000E, 32'h0);
        write_ok(24'h100003, 32'h1);
        access(1'b0, 24'h000004, 32'h0, read, error, cycles);
        check(!error && read > 32'd0, $sformatf("STEP reads %h", read));
        write_ok(24'h000002, 32'h3);
        repeat (20) @(posedge clk_solver);
        check(clear_pulses == 1, "CLEAR taken with RUN set");
        write_ok(24'h000002, 32'h0);
        check(!run, "RUN not cleared");

        // Hold clk_solver: accesses are refused at once, RUN cannot be set
        write_ok(24'h000002, 32'h100);
        wait_status(8, 1'b1);
        expect_error(1'b0, 24'h100010, 6);
        expect_error(1'b1, 24'h700001, 6);
        expect_error(1'b0, 24'h000004, 6);
        access(1'b1, 24'h000002, 32'h101, read, error, cycles);
        check(error && cycles <= 3, "RUN written while clk_solver is held");
        expect_read(24'h000002, 32'h0, 32'h1);
        expect_read(24'h000002, 32'h100, 32'hF00);
        write_ok(24'h000002, 32'h000);

        // The first access after the release is answered once
        access(1'b1, 24'h100020, 32'hBEEF_0001, read, error, cycles);
        if (error) begin
            check(cycles <= 6, "refusal after release was slow");
            wait_status(8, 1'b0);
            write_ok(24'h100020, 32'hBEEF_0001);
        end
        check(core_writes[8'h20] == 1, $sformatf("first write after release executed %0d times", core_writes[8'h20]));
        expect_read(24'h100020, 32'hBEEF_0001, '1);

        // Hold clk_gate and clk_dac
        write_ok(24'h000002, 32'h200);
        wait_status(9, 1'b1);
        expect_error(1'b0, 24'h600000, 6);
        write_ok(24'h000002, 32'h600);
        wait_status(10, 1'b1);
        write_ok(24'h000002, 32'h800);
        wait_status(9, 1'b0);
        wait_status(10, 1'b0);
        wait_status(11, 1'b1);
        write_ok(24'h000002, 32'h000);
        wait_status(11, 1'b0);
        expect_read(24'h600000, 32'd0, '1);

        // clk_solver reset in mid-traffic, from the PLL lock
        ok_writes = 0;
        lost = 0;
        for (int i = 0; i < 120; i++) begin
            fork
                access(1'b1, 24'h100000 + 24'(64 + i), 32'(i), read, error, cycles);
                begin
                    if (i % 3 == 0) begin
                        #(($urandom % 200) * 1.0);
                        force u_resets.u_solver.rst_in = 1'b1;
                        #(($urandom % 50) * 1.0 + 1.0);
                        release u_resets.u_solver.rst_in;
                    end
                end
            join
            check(cycles < 1000, $sformatf("write %0d never answered", i));
            if (!error) begin
                ok_writes++;
                check(core_writes[64 + i] == 1,
                      $sformatf("write %0d acknowledged but executed %0d times", i, core_writes[64 + i]));
            end else begin
                check(core_writes[64 + i] <= 1,
                      $sformatf("write %0d refused and executed %0d times", i, core_writes[64 + i]));
                lost++;
            end
        end
        $display("mid-traffic: %0d acknowledged, %0d refused", ok_writes, lost);
        check(ok_writes >= 20, "too few writes got through");
        write_ok(24'h100030, 32'h0000_0030);
        expect_read(24'h100030, 32'h0000_0030, '1);

        $display("tb_regbus: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
