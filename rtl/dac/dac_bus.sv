// ============================================================================
// dac_bus.sv  Crossing to clk_dac and dual-DAC bus writes
// ============================================================================

module dac_bus (
    input  logic         clk_solver,
    input  logic         solver_hold,
    input  logic         codes_write,
    input  logic [223:0] codes,

    input  logic         clk_dac,
    input  logic         dac_hold,
    output logic [111:0] dac_d,
    output logic [7:0]   dac_sel,
    output logic [7:0]   dac_wr
);

    // Offset-binary mid-scale, the code for 0
    localparam logic [13:0] MID_SCALE = 14'h2000;

    logic         frame_valid;
    logic         frame_take;
    logic [223:0] frame;
    logic         writer_ready;

    cdc_slots #(.WIDTH(224)) u_slots (
        .clk_w    (clk_solver),
        .hold_w   (solver_hold),
        .wr_en    (codes_write && writer_ready),
        .wr_data  (codes),
        .wr_ready (writer_ready),
        .clk_r    (clk_dac),
        .hold_r   (dac_hold),
        .rd_take  (frame_take),
        .rd_valid (frame_valid),
        .rd_data  (frame)
    );

    // ------------------------------------------------------------------------
    // Write sequence
    // ------------------------------------------------------------------------

    // Each DAC latches on the rising edge of its write strobe. The data of
    // both channels is held for one clk_dac period on either side of it.
    logic [2:0] phase;

    assign frame_take = phase == 3'd4;

    always_ff @(posedge clk_dac or posedge dac_hold) begin
        if (dac_hold) begin
            phase   <= '0;
            dac_d   <= {8{MID_SCALE}};
            dac_sel <= '0;
            dac_wr  <= '1;
        end else begin
            case (phase)
                3'd0: begin
                    if (frame_valid) begin
                        for (int d = 0; d < 8; d++) begin
                            dac_d[14*d +: 14] <= frame[28*d +: 14] ^ MID_SCALE;
                        end
                        dac_sel <= '0;
                        dac_wr  <= '0;
                        phase   <= 3'd1;
                    end
                end
                3'd1: begin
                    dac_wr <= '1;
                    phase  <= 3'd2;
                end
                3'd2: begin
                    for (int d = 0; d < 8; d++) begin
                        dac_d[14*d +: 14] <= frame[28*d + 14 +: 14] ^ MID_SCALE;
                    end
                    dac_sel <= '1;
                    dac_wr  <= '0;
                    phase   <= 3'd3;
                end
                3'd3: begin
                    dac_wr <= '1;
                    phase  <= 3'd4;
                end
                default: begin
                    phase <= 3'd0;
                end
            endcase
        end
    end

endmodule
