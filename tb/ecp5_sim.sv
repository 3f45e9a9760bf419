// ============================================================================
// ecp5_sim.sv  Behavioural models of the ECP5 DDR I/O cells
// ============================================================================

// Both outputs change at the rising edge: Q0 carries the rising-edge sample
// and Q1 the falling-edge sample that followed it.
module IDDRX1F (
    input  logic D,
    input  logic SCLK,
    input  logic RST,
    output logic Q0,
    output logic Q1
);

    parameter GSR = "ENABLED";

    logic rise_sample;
    logic fall_sample;

    always_ff @(posedge SCLK or posedge RST)
        if (RST) rise_sample <= 1'b0;
        else     rise_sample <= D;

    always_ff @(negedge SCLK or posedge RST)
        if (RST) fall_sample <= 1'b0;
        else     fall_sample <= D;

    always_ff @(posedge SCLK or posedge RST)
        if (RST) begin
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            Q0 <= rise_sample;
            Q1 <= fall_sample;
        end

endmodule

// D0 is driven while SCLK is high and D1 while it is low.
module ODDRX1F (
    input  logic SCLK,
    input  logic RST,
    input  logic D0,
    input  logic D1,
    output logic Q
);

    parameter GSR = "ENABLED";

    logic high_half;
    logic low_half;

    always_ff @(posedge SCLK or posedge RST)
        if (RST) begin
            high_half <= 1'b0;
            low_half  <= 1'b0;
        end else begin
            high_half <= D0;
            low_half  <= D1;
        end

    assign Q = SCLK ? high_half : low_half;

endmodule
