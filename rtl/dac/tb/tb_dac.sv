// ============================================================================
// tb_dac.sv  DAC mapper and bus against the reference codes
// ============================================================================

`timescale 1ns / 1ps

module tb_dac;

    logic         clk_solver = 1'b0;
    logic         clk_dac = 1'b0;
    logic         rst_solver = 1'b1;
    logic         rst_dac = 1'b1;
    logic         hold_solver;
    logic         hold_dac;

    always #5.5556 clk_solver = ~clk_solver;

    initial begin
        #3.7;
        forever #10.0 clk_dac = ~clk_dac;
    end

    pair_reset u_pair (.clk_a(clk_solver), .rst_a(rst_solver), .clk_b(clk_dac), .rst_b(rst_dac),
                       .hold_a(hold_solver), .hold_b(hold_dac));

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic         req = 1'b0;
    logic         we = 1'b0;
    logic [8:0]   addr = '0;
    logic [31:0]  wdata = '0;
    logic         ack;
    logic [31:0]  rdata;
    logic         err;
    logic         step_start;
    logic [6:0]   cycle;
    logic [31:0]  step;
    logic [8:0]   probe_sel;
    logic [31:0]  probe_value;
    logic         codes_write;
    logic [223:0] codes;
    logic [111:0] dac_d;
    logic [7:0]   dac_sel;
    logic [7:0]   dac_wr;

    dac_mapper u_mapper (
        .clk(clk_solver), .rst(rst_solver),
        .req(req), .we(we), .addr(addr), .wdata(wdata), .ack(ack), .rdata(rdata), .err(err),
        .step_start(step_start), .cycle(cycle), .step(step),
        .probe_sel(probe_sel), .probe_value(probe_value),
        .codes_write(codes_write), .codes(codes)
    );

    dac_bus u_bus (
        .clk_solver(clk_solver), .solver_hold(hold_solver), .codes_write(codes_write), .codes(codes),
        .clk_dac(clk_dac), .dac_hold(hold_dac), .dac_d(dac_d), .dac_sel(dac_sel), .dac_wr(dac_wr)
    );

    // ------------------------------------------------------------------------
    // Step timebase and probe port, as solver_core presents them
    // ------------------------------------------------------------------------

    logic        running = 1'b0;
    logic [31:0] probe_memory [512];
    logic [8:0]  probe_sel_q;
    realtime     step_time [0:255];

    always @(posedge clk_solver) begin
        if (!running) begin
            cycle <= 7'd0;
            step  <= 32'hFFFF_FFFF;
        end else if (cycle == 7'd89) begin
            cycle <= 7'd0;
            step  <= step + 1'b1;
        end else begin
            cycle <= cycle + 1'b1;
        end
        probe_sel_q <= probe_sel;
        probe_value <= probe_memory[probe_sel_q];
    end

    assign step_start = running && cycle == 7'd0;

    // The last probe value of step n is seen from cycle 69
    always @(posedge clk_solver) begin
        if (running && cycle == 7'd68 && step != 32'hFFFF_FFFF && step < 256) step_time[step] = $realtime;
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    int passed = 0;
    int failed = 0;

    task automatic check(input logic condition, input string text);
        if (condition) passed++;
        else begin
            failed++;
            if (failed <= 20) $display("FAIL %0t: %s", $time, text);
        end
    endtask

    logic [13:0] expected [0:255][16];
    logic [15:0] seen_mask = '0;
    int          bus_step = 0;
    realtime     worst_latency;
    realtime     latency_limit;

    initial begin
        worst_latency = 0.0;
        latency_limit = 402.8;
    end
    logic [7:0]  wr_last = 8'hFF;

    // Codes are taken at each rising edge of a write strobe
    always @(dac_wr) begin
        for (int d = 0; d < 8; d++) begin
            if (dac_wr[d] && !wr_last[d]) begin
                int          channel;
                logic [13:0] bus;
                channel = 2 * d + dac_sel[d];
                bus     = dac_d[14*d +: 14] ^ 14'h2000;
                check(bus == expected[bus_step][channel],
                      $sformatf("step %0d channel %0d: code %h, expected %h", bus_step, channel, bus,
                                expected[bus_step][channel]));
                check(!seen_mask[channel], $sformatf("step %0d channel %0d written twice", bus_step, channel));
                seen_mask[channel] = 1'b1;
            end
        end
        wr_last = dac_wr;
        if (seen_mask == 16'hFFFF) begin
            if ($realtime - step_time[bus_step] > worst_latency) worst_latency = $realtime - step_time[bus_step];
            seen_mask = '0;
            bus_step++;
        end
    end

    task automatic access(input logic write, input logic [8:0] address, input logic [31:0] data,
                          output logic [31:0] read, output logic error);
        @(posedge clk_solver);
        req   <= 1'b1;
        we    <= write;
        addr  <= address;
        wdata <= data;
        @(posedge clk_solver);
        req <= 1'b0;
        @(posedge clk_solver);
        check(ack, $sformatf("no acknowledge at %03h", address));
        read  = rdata;
        error = err;
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        string       cases;
        int          writes_file;
        int          steps_file;
        logic [8:0]  address;
        logic [31:0] data;
        logic [31:0] read;
        logic        error;
        int          number;
        int          count;
        logic [8:0]  word;
        logic [31:0] value;
        logic [13:0] code;
        logic [31:0] pending [0:255][0:15];
        logic [8:0]  pending_word [0:255][0:15];
        int          pending_count [0:255];
        int          steps;
        int          r;

        if (!$value$plusargs("cases=%s", cases)) cases = "build/top/sim/dac";
        writes_file = $fopen({cases, "/writes.txt"}, "r");
        steps_file  = $fopen({cases, "/steps.txt"}, "r");
        if (writes_file == 0 || steps_file == 0) begin
            $display("tb_dac: 0 passed, 1 failed (cannot open the cases in %s)", cases);
            $finish;
        end
        steps = 0;
        for (int i = 0; i < 512; i++) probe_memory[i] = 32'h0;

        while ($fscanf(steps_file, "%d %d", number, count) == 2) begin
            pending_count[number] = count;
            for (int i = 0; i < count; i++) begin
                r = $fscanf(steps_file, " %h:%h", word, value);
                pending_word[number][i] = word;
                pending[number][i]      = value;
            end
            for (int c = 0; c < 16; c++) begin
                r = $fscanf(steps_file, " %h", code);
                expected[number][c] = code;
            end
            steps++;
        end

        repeat (4) @(posedge clk_solver);
        rst_solver <= 1'b0;
        rst_dac    <= 1'b0;
        repeat (10) @(posedge clk_solver);

        // Registers, read back, holes
        while ($fscanf(writes_file, "%h %h\n", address, data) == 2) begin
            access(1'b1, address, data, read, error);
            check(!error, $sformatf("write %03h refused", address));
            access(1'b0, address, 32'h0, read, error);
            check(!error && read == (data & (address[8] ? 32'h1FF : address[1:0] == 2'd0 ? 32'h1F :
                                             address[1:0] == 2'd2 ? 32'hFFFF : 32'hFFFFFFFF)),
                  $sformatf("register %03h reads %h after %h", address, read, data));
        end
        for (int i = 0; i < 4; i++) begin
            address = (i == 0) ? 9'h003 : (i == 1) ? 9'h040 : (i == 2) ? 9'h0FF : 9'h120;
            access(1'b0, address, 32'h0, read, error);
            check(error, $sformatf("hole %03h answered without an error", address));
        end

        // Probe values of step n are in place from cycle 1 of step n
        running <= 1'b1;
        for (int n = -1; n < steps; n++) begin
            @(posedge clk_solver);
            while (cycle != 7'd1) @(posedge clk_solver);
            if (n >= 0) begin
                for (int i = 0; i < pending_count[n]; i++) probe_memory[pending_word[n][i]] = pending[n][i];
            end
        end
        while (cycle != 7'd89) @(posedge clk_solver);
        running <= 1'b0;
        repeat (200) @(posedge clk_solver);

        check(bus_step == steps, $sformatf("%0d steps written to the bus, expected %0d", bus_step, steps));
        check(worst_latency <= latency_limit,
              $sformatf("cycle 69 to the last write strobe takes %0.1f ns", worst_latency));
        $display("worst latency from cycle 69 to the last write strobe: %0.1f ns", worst_latency);
        $display("tb_dac: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
