// ============================================================================
// tb_cdc.sv  Crossing cells under drifting clocks and one-sided resets
// ============================================================================

`timescale 1ns / 1ps

module tb_cdc;

    // ------------------------------------------------------------------------
    // Clocks with jitter, domain resets and the pair
    // ------------------------------------------------------------------------

    logic clk_a = 1'b0;
    logic clk_b = 1'b0;
    logic reset_a_in = 1'b1;
    logic reset_b_in = 1'b1;
    logic rst_a;
    logic rst_b;
    logic hold_a;
    logic hold_b;
    int   seed = 1;

    always begin
        #(4.0 + 0.4 * ($urandom(seed) % 100) / 100.0);
        clk_a = ~clk_a;
    end

    always begin
        #(5.55 + 0.6 * ($urandom % 100) / 100.0);
        clk_b = ~clk_b;
    end

    reset_sync u_rst_a (.clk(clk_a), .rst_in(reset_a_in), .rst_out(rst_a));
    reset_sync u_rst_b (.clk(clk_b), .rst_in(reset_b_in), .rst_out(rst_b));
    pair_reset u_pair (.clk_a(clk_a), .rst_a(rst_a), .clk_b(clk_b), .rst_b(rst_b),
                       .hold_a(hold_a), .hold_b(hold_b));

    int errors = 0;

    task automatic fail(input string text);
        errors++;
        if (errors <= 20) $display("FAIL %0t ns: %s", $time, text);
    endtask

    // Items written before the last hold are stale afterwards
    int hold_events = 0;

    always @(posedge hold_a or posedge hold_b) hold_events++;

    // ------------------------------------------------------------------------
    // Toggle handshake bridge
    // ------------------------------------------------------------------------

    logic        a_req;
    logic [56:0] a_payload;
    logic        a_ack;
    logic [32:0] a_resp;
    logic        a_err;
    logic        a_held;
    logic        b_strobe;
    logic [56:0] b_payload;
    logic        b_done;
    logic [32:0] b_resp;

    cdc_handshake #(.TIMEOUT(60)) u_bridge (
        .clk_a(clk_a), .rst_a(rst_a), .hold_a(hold_a),
        .a_req(a_req), .a_payload(a_payload), .a_ack(a_ack), .a_resp(a_resp), .a_err(a_err), .a_held(a_held),
        .clk_b(clk_b), .hold_b(hold_b),
        .b_strobe(b_strobe), .b_payload(b_payload), .b_done(b_done), .b_resp(b_resp)
    );

    // Initiator: sequence number in the payload, one request open
    int unsigned issued = 0;
    int unsigned request_seq;
    int unsigned answered_ok = 0;
    int unsigned answered_err = 0;
    int unsigned first_after_release = 0;
    int          request_age;
    logic        held_before;

    always @(posedge clk_a or posedge rst_a) begin
        if (rst_a) begin
            a_req     <= 1'b0;
            a_payload <= '0;
        end else begin
            held_before <= a_held;
            if (a_req && a_ack) begin
                a_req <= 1'b0;
                if (a_err) begin
                    answered_err++;
                    if (request_age > 30)
                        fail($sformatf("request %0d refused after %0d cycles", request_seq, request_age));
                    if (!held_before && request_age < 20 && !hold_a)
                        fail($sformatf("request %0d refused while the pair is up", request_seq));
                end else begin
                    answered_ok++;
                    if (a_resp !== {1'b0, a_payload[31:0] ^ 32'h5A5A_0F0F})
                        fail($sformatf("request %0d answered %h", request_seq, a_resp));
                end
            end else if (!a_req && ($urandom % 4 == 0 || (held_before && !a_held))) begin
                if (held_before && !a_held) first_after_release++;
                issued++;
                request_seq <= issued;
                a_payload   <= {1'b1, 24'(issued), 32'(issued * 7)};
                a_req       <= 1'b1;
                request_age <= 0;
            end
            if (a_req) request_age <= request_age + 1;
        end
    end

    // Target: answers after 1 to 4 cycles, records the order of execution
    int unsigned last_executed = 0;
    int unsigned executed = 0;
    int          answer_delay;
    logic        busy_b;

    always @(posedge clk_b or posedge rst_b) begin
        if (rst_b) begin
            b_done <= 1'b0;
            busy_b <= 1'b0;
        end else begin
            b_done <= 1'b0;
            if (b_strobe) begin
                if (b_payload[55:32] <= 24'(last_executed))
                    fail($sformatf("request %0d executed again or out of order after %0d",
                                   b_payload[55:32], last_executed));
                last_executed = b_payload[55:32];
                executed++;
                busy_b       <= 1'b1;
                answer_delay <= 1 + $urandom % 4;
            end else if (busy_b) begin
                if (answer_delay == 1) begin
                    b_done <= 1'b1;
                    b_resp <= {1'b0, b_payload[31:0] ^ 32'h5A5A_0F0F};
                    busy_b <= 1'b0;
                end
                answer_delay <= answer_delay - 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Two-slot buffer and asynchronous FIFO
    // ------------------------------------------------------------------------

    logic        slot_write;
    logic [31:0] slot_data;
    logic        slot_ready;
    logic        slot_take;
    logic        slot_valid;
    logic [31:0] slot_out;

    cdc_slots #(.WIDTH(32)) u_slots (
        .clk_w(clk_a), .hold_w(hold_a), .wr_en(slot_write), .wr_data(slot_data), .wr_ready(slot_ready),
        .clk_r(clk_b), .hold_r(hold_b), .rd_take(slot_take), .rd_valid(slot_valid), .rd_data(slot_out)
    );

    logic        fifo_write;
    logic [31:0] fifo_data;
    logic        fifo_full;
    logic        fifo_read;
    logic [31:0] fifo_out;
    logic        fifo_empty;

    cdc_fifo #(.WIDTH(32), .ADDR_BITS(3)) u_fifo (
        .clk_w(clk_a), .hold_w(hold_a), .wr_en(fifo_write), .wr_data(fifo_data), .wr_full(fifo_full),
        .clk_r(clk_b), .hold_r(hold_b), .rd_en(fifo_read), .rd_data(fifo_out), .rd_empty(fifo_empty)
    );

    // Each accepted item carries the hold count at its write. It must arrive
    // in order, exactly once, and only while that count still holds.
    int unsigned slot_next = 1;
    int unsigned fifo_next = 1;
    localparam int ITEMS = 1 << 18;

    int slot_sent [ITEMS];
    int fifo_sent [ITEMS];

    initial begin
        for (int i = 0; i < ITEMS; i++) begin
            slot_sent[i] = -1;
            fifo_sent[i] = -1;
        end
    end

    always @(posedge clk_a) begin
        if (slot_write && slot_ready) begin
            slot_sent[slot_data] = hold_events;
            slot_next++;
        end
        if (fifo_write && !fifo_full) begin
            fifo_sent[fifo_data] = hold_events;
            fifo_next++;
        end
        slot_write <= 1'b0;
        fifo_write <= 1'b0;
        if (!rst_a && !hold_a) begin
            if ($urandom % 3 == 0) begin
                slot_write <= 1'b1;
                slot_data  <= slot_next;
            end
            if ($urandom % 2 == 0) begin
                fifo_write <= 1'b1;
                fifo_data  <= fifo_next;
            end
        end
    end

    int unsigned slot_last = 0;
    int unsigned fifo_last = 0;
    int unsigned slot_received = 0;
    int unsigned fifo_received = 0;
    logic        fifo_pop;
    int          fifo_pop_epoch;

    logic slot_coin;
    logic fifo_coin;

    always @(posedge clk_b) begin
        slot_coin <= $urandom % 2 == 0;
        fifo_coin <= $urandom % 3 != 0;
    end

    assign slot_take = slot_valid && slot_coin;
    assign fifo_read = !fifo_empty && fifo_coin;

    always @(posedge clk_b) begin
        fifo_pop       <= fifo_read && !hold_b;
        fifo_pop_epoch <= hold_events;
        if (slot_take && !hold_b) begin
            slot_received++;
            if (slot_sent[slot_out] < 0)        fail($sformatf("slot item %0d never accepted", slot_out));
            else if (slot_sent[slot_out] != int'(hold_events)) fail($sformatf("slot item %0d is stale", slot_out));
            if (slot_out <= slot_last)              fail($sformatf("slot item %0d after %0d", slot_out, slot_last));
            slot_last = slot_out;
        end
        if (fifo_pop) begin
            fifo_received++;
            if (fifo_sent[fifo_out] < 0)        fail($sformatf("FIFO item %0d never accepted", fifo_out));
            else if (fifo_sent[fifo_out] != fifo_pop_epoch) fail($sformatf("FIFO item %0d is stale", fifo_out));
            if (fifo_out <= fifo_last)              fail($sformatf("FIFO item %0d after %0d", fifo_out, fifo_last));
            fifo_last = fifo_out;
        end
    end

    // Items accepted since the last hold must all arrive
    function automatic int unsigned slot_missing();
        int unsigned count = 0;
        for (int i = 0; i < ITEMS; i++) if (slot_sent[i] == int'(hold_events) && i > slot_last) count++;
        return count;
    endfunction

    function automatic int unsigned fifo_missing();
        int unsigned count = 0;
        for (int i = 0; i < ITEMS; i++) if (fifo_sent[i] == int'(hold_events) && i > fifo_last) count++;
        return count;
    endfunction

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        #100 reset_a_in = 1'b0;
        reset_b_in = 1'b0;

        for (int round = 0; round < 60; round++) begin
            #(200 + $urandom % 800);
            case ($urandom % 3)
                0: begin reset_a_in = 1'b1; #(1 + $urandom % 60); reset_a_in = 1'b0; end
                1: begin reset_b_in = 1'b1; #(1 + $urandom % 60); reset_b_in = 1'b0; end
                default: begin
                    reset_a_in = 1'b1; reset_b_in = 1'b1;
                    #(1 + $urandom % 60);
                    reset_b_in = 1'b0;
                    #($urandom % 40);
                    reset_a_in = 1'b0;
                end
            endcase
        end

        // Quiet end, then everything sent must have arrived
        #3000;
        @(negedge clk_a);
        force slot_write = 1'b0;
        force fifo_write = 1'b0;
        #2000;
        if (slot_missing() != 0) fail($sformatf("%0d slot items lost", slot_missing()));
        if (fifo_missing() != 0) fail($sformatf("%0d FIFO items lost", fifo_missing()));
        if (answered_ok < 150)      fail($sformatf("only %0d bridge accesses answered", answered_ok));
        if (first_after_release < 20) fail($sformatf("only %0d accesses right after a release", first_after_release));
        if (slot_received < 500 || fifo_received < 500) fail("too little buffer traffic");

        $display("bridge: %0d ok, %0d err, %0d executed, %0d first after release",
                 answered_ok, answered_err, executed, first_after_release);
        $display("slots: %0d received   fifo: %0d received   holds: %0d",
                 slot_received, fifo_received, hold_events);
        if (errors == 0) $display("tb_cdc: 1 passed, 0 failed");
        else             $display("tb_cdc: 0 passed, 1 failed (%0d errors)", errors);
        $finish;
    end

endmodule
