// ============================================================================
// step_counter_tb.sv  Self-checking testbench of step_counter
// ============================================================================

module step_counter_tb;

    logic       clk = 1'b0;
    logic       rst = 1'b1;
    logic       run = 1'b0;
    logic [6:0] cycle;
    logic       step_start;
    logic       sample_req;
    logic       upper_half;

    step_counter dut (
        .clk        (clk),
        .rst        (rst),
        .run        (run),
        .cycle      (cycle),
        .step_start (step_start),
        .sample_req (sample_req),
        .upper_half (upper_half)
    );

    always #5 clk = ~clk;

    // reference
    int  model_cycle;
    bit  model_active;
    int  errors;
    int  steps;

    always @(posedge clk) begin
        if (rst) begin
            model_cycle  <= 0;
            model_active <= 1'b0;
        end else if (!model_active) begin
            model_active <= run;
        end else if (model_cycle == 89) begin
            model_cycle  <= 0;
            model_active <= run;
            steps        <= steps + 1;
        end else begin
            model_cycle <= model_cycle + 1;
        end
    end

    // compare
    always @(negedge clk) begin
        if (!rst) begin
            if (cycle !== 7'(model_cycle) || step_start !== (model_active && model_cycle == 0)
                    || sample_req !== (model_active && model_cycle == 80) || upper_half !== (model_cycle >= 64)) begin
                errors = errors + 1;
                if (errors < 5)
                    $display("ERROR at %0t: cycle %0d step_start %b sample_req %b upper_half %b, expected cycle %0d",
                             $time, cycle, step_start, sample_req, upper_half, model_cycle);
            end
        end
    end

    initial begin
        errors = 0;
        steps  = 0;
        repeat (3) @(posedge clk);
        rst <= 1'b0;
        repeat (2) @(posedge clk);
        run <= 1'b1;
        repeat (300) @(posedge clk);
        run <= 1'b0;
        repeat (200) @(posedge clk);
        if (steps < 3 || cycle !== 7'd0)
            errors = errors + 1;
        if (errors == 0)
            $display("PASS %0d steps", steps);
        else
            $display("FAIL %0d errors", errors);
        $finish;
    end

endmodule
