// ============================================================================
// dac_mapper.sv  Probe scaling and 14-bit code conversion
// ============================================================================

module dac_mapper (
    input  logic         clk,
    input  logic         rst,

    // Register slave, word offset from 0x700000
    input  logic         req,
    input  logic         we,
    input  logic [8:0]   addr,
    input  logic [31:0]  wdata,
    output logic         ack,
    output logic [31:0]  rdata,
    output logic         err,

    // Step timebase
    input  logic         step_start,
    input  logic [6:0]   cycle,
    input  logic [31:0]  step,

    // Probe port of solver_core
    output logic [8:0]   probe_sel,
    input  logic [31:0]  probe_value,

    // Codes of channels 0-15, two's complement
    output logic         codes_write,
    output logic [223:0] codes
);

    // The current of slot 4 in an odd lane is the last probe value of a step
    // to be seen, from cycle 69
    localparam logic [6:0] FIRST_READ = 7'd69;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    logic [4:0]  dac_probe [16];
    logic [31:0] dac_gain  [16];
    logic [15:0] dac_offs  [16];
    logic [8:0]  probe     [32];

    logic [3:0]  reg_channel;
    logic [4:0]  reg_probe;
    logic        channel_hit;
    logic        probe_hit;

    assign reg_channel = addr[5:2];
    assign reg_probe   = addr[4:0];
    assign channel_hit = !addr[8] && addr[7:6] == 2'b00 && addr[1:0] != 2'b11;
    assign probe_hit   = addr[8] && addr[7:5] == 3'b000;

    // The settings sit in distributed RAM, which has no reset. They start at
    // zero from the bitstream and keep their values through a domain reset.
    initial begin
        for (int c = 0; c < 16; c++) begin
            dac_probe[c] = '0;
            dac_gain[c]  = '0;
            dac_offs[c]  = '0;
        end
        for (int k = 0; k < 32; k++) probe[k] = '0;
    end

    always_ff @(posedge clk) begin
        if (req && we && channel_hit && addr[1:0] == 2'd0) dac_probe[reg_channel] <= wdata[4:0];
        if (req && we && channel_hit && addr[1:0] == 2'd1) dac_gain[reg_channel]  <= wdata;
        if (req && we && channel_hit && addr[1:0] == 2'd2) dac_offs[reg_channel]  <= wdata[15:0];
        if (req && we && probe_hit)                        probe[reg_probe]       <= wdata[8:0];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            ack   <= 1'b0;
            err   <= 1'b0;
            rdata <= '0;
        end else begin
            ack <= req;
            err <= req && !channel_hit && !probe_hit;
            if (req && channel_hit && addr[1:0] == 2'd0)      rdata <= {27'h0, dac_probe[reg_channel]};
            else if (req && channel_hit && addr[1:0] == 2'd1) rdata <= dac_gain[reg_channel];
            else if (req && channel_hit)                      rdata <= {16'h0, dac_offs[reg_channel]};
            else if (req && probe_hit)                        rdata <= {23'h0, probe[reg_probe]};
            else                                              rdata <= '0;
        end
    end

    // ------------------------------------------------------------------------
    // Probe reads, one channel per cycle from FIRST_READ
    // ------------------------------------------------------------------------

    // A prologue shows no new values, so its step is skipped. It reads
    // 0xFFFFFFFF after CLEAR and repeats the last step number otherwise.
    logic        armed;
    logic        skip;
    logic [31:0] last_step;
    logic       issuing;
    logic [3:0] issue_channel;
    logic [1:0] read_valid;
    logic [3:0] read_channel [2];

    always_ff @(posedge clk) begin
        if (rst) begin
            armed           <= 1'b0;
            skip            <= 1'b0;
            last_step       <= 32'hFFFF_FFFF;
            issuing         <= 1'b0;
            issue_channel   <= '0;
            probe_sel       <= '0;
            read_valid      <= '0;
            read_channel[0] <= '0;
            read_channel[1] <= '0;
        end else begin
            if (step_start) armed <= 1'b1;
            if (armed && cycle == 7'd1) begin
                skip      <= step == 32'hFFFF_FFFF || step == last_step;
                last_step <= step;
            end

            if (armed && cycle == FIRST_READ - 1'b1) begin
                armed         <= 1'b0;
                issuing       <= !skip;
                issue_channel <= '0;
                probe_sel     <= probe[dac_probe[0]];
            end else if (issuing) begin
                issue_channel <= issue_channel + 1'b1;
                probe_sel     <= probe[dac_probe[issue_channel + 1'b1]];
                if (issue_channel == 4'd15) issuing <= 1'b0;
            end

            read_valid      <= {read_valid[0], issuing};
            read_channel[0] <= issue_channel;
            read_channel[1] <= read_channel[0];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1  partial products
    // ------------------------------------------------------------------------

    // probe_value comes from a register of solver_core, and the gain and
    // offset from distributed RAM, so they feed the multipliers directly.
    logic [31:0] x0;
    logic [31:0] gain0;
    logic [23:0] mant_x;
    logic [23:0] mant_g;

    assign x0     = probe_value;
    assign gain0  = dac_gain[read_channel[1]];
    assign mant_x = {x0[30:23] != 8'h0, x0[22:0]};
    assign mant_g = {gain0[30:23] != 8'h0, gain0[22:0]};

    logic              valid1;
    logic [3:0]        channel1;
    logic [15:0]       offs1;
    logic              sign1;
    logic              zero1;
    logic signed [9:0] exp1;
    logic [35:0]       part_ll;
    logic [23:0]       part_hl;
    logic [23:0]       part_lh;
    logic [11:0]       part_hh;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid1   <= 1'b0;
            channel1 <= '0;
            offs1    <= '0;
            sign1    <= 1'b0;
            zero1    <= 1'b1;
            exp1     <= '0;
            part_ll  <= '0;
            part_hl  <= '0;
            part_lh  <= '0;
            part_hh  <= '0;
        end else begin
            valid1   <= read_valid[1];
            channel1 <= read_channel[1];
            offs1    <= dac_offs[read_channel[1]];
            sign1    <= x0[31] ^ gain0[31];
            zero1    <= x0[30:23] == 8'h0 || gain0[30:23] == 8'h0;
            exp1     <= $signed({2'b00, x0[30:23]}) + $signed({2'b00, gain0[30:23]}) - 10'sd127;
            part_ll  <= mant_x[17:0]  * mant_g[17:0];
            part_hl  <= mant_x[23:18] * mant_g[17:0];
            part_lh  <= mant_x[17:0]  * mant_g[23:18];
            part_hh  <= mant_x[23:18] * mant_g[23:18];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2  significand product
    // ------------------------------------------------------------------------

    logic              valid2;
    logic [3:0]        channel2;
    logic [15:0]       offs2;
    logic              sign2;
    logic              zero2;
    logic signed [9:0] exp2;
    logic [47:0]       product2;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid2   <= 1'b0;
            channel2 <= '0;
            offs2    <= '0;
            sign2    <= 1'b0;
            zero2    <= 1'b1;
            exp2     <= '0;
            product2 <= '0;
        end else begin
            valid2   <= valid1;
            channel2 <= channel1;
            offs2    <= offs1;
            sign2    <= sign1;
            zero2    <= zero1;
            exp2     <= exp1;
            product2 <= {12'h0, part_ll}
                      + ({24'h0, part_hl} << 18)
                      + ({24'h0, part_lh} << 18)
                      + ({36'h0, part_hh} << 36);
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3  normalize the product
    // ------------------------------------------------------------------------

    logic              valid3n;
    logic [3:0]        channel3n;
    logic [15:0]       offs3n;
    logic              sign3n;
    logic              zero3n;
    logic signed [9:0] exp3n;
    logic [23:0]       sig3n;
    logic              guard3n;
    logic              sticky3n;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid3n   <= 1'b0;
            channel3n <= '0;
            offs3n    <= '0;
            sign3n    <= 1'b0;
            zero3n    <= 1'b1;
            exp3n     <= '0;
            sig3n     <= '0;
            guard3n   <= 1'b0;
            sticky3n  <= 1'b0;
        end else begin
            valid3n   <= valid2;
            channel3n <= channel2;
            offs3n    <= offs2;
            sign3n    <= sign2;
            zero3n    <= zero2;
            exp3n     <= exp2 + (product2[47] ? 10'sd1 : 10'sd0);
            sig3n     <= product2[47] ? product2[47:24] : product2[46:23];
            guard3n   <= product2[47] ? product2[23] : product2[22];
            sticky3n  <= product2[47] ? |product2[22:0] : |product2[21:0];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 4  binary32 product, round to nearest even
    // ------------------------------------------------------------------------

    logic [24:0]       sig_round;
    logic signed [9:0] exp_round;

    assign sig_round = {1'b0, sig3n} + {24'h0, guard3n && (sticky3n || sig3n[0])};
    assign exp_round = exp3n + (sig_round[24] ? 10'sd1 : 10'sd0);

    logic        valid3;
    logic [3:0]  channel3;
    logic [15:0] offs3;
    logic        sign3;
    logic [7:0]  exp3;
    logic [23:0] sig3;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid3   <= 1'b0;
            channel3 <= '0;
            offs3    <= '0;
            sign3    <= 1'b0;
            exp3     <= '0;
            sig3     <= '0;
        end else begin
            valid3   <= valid3n;
            channel3 <= channel3n;
            offs3    <= offs3n;
            sign3    <= sign3n;
            if (zero3n || exp_round <= 0) begin
                exp3 <= 8'h00;
                sig3 <= 24'h0;
            end else if (exp_round >= 255) begin
                exp3 <= 8'hFE;
                sig3 <= 24'hFFFFFF;
            end else begin
                exp3 <= exp_round[7:0];
                sig3 <= sig_round[24] ? sig_round[24:1] : sig_round[23:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage 5  integer part and rounding bits
    // ------------------------------------------------------------------------

    // A product of 2^20 or more gives a code at a rail whatever the offset,
    // so larger magnitudes are clamped to 2^20 here.
    logic [4:0]  shift;
    logic [19:0] kept;
    logic [23:0] lost_mask;

    always_comb begin
        shift     = 5'(8'd150 - exp3);
        kept      = 20'(sig3 >> shift);
        lost_mask = ~(24'hFFFFFF << shift);
    end

    logic        valid4;
    logic [3:0]  channel4;
    logic [15:0] offs4;
    logic        sign4;
    logic        rail4;
    logic [19:0] whole4;
    logic        guard4;
    logic        sticky4;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid4   <= 1'b0;
            channel4 <= '0;
            offs4    <= '0;
            sign4    <= 1'b0;
            rail4    <= 1'b0;
            whole4   <= '0;
            guard4   <= 1'b0;
            sticky4  <= 1'b0;
        end else begin
            valid4   <= valid3;
            channel4 <= channel3;
            offs4    <= offs3;
            sign4    <= sign3;
            rail4    <= exp3 >= 8'd147;
            if (exp3 >= 8'd147 || exp3 < 8'd126) begin
                whole4  <= '0;
                guard4  <= 1'b0;
                sticky4 <= 1'b0;
            end else begin
                whole4  <= kept;
                guard4  <= |(sig3 & (lost_mask ^ (lost_mask >> 1)));
                sticky4 <= |(sig3 & (lost_mask >> 1));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage 6  round to nearest even, sign
    // ------------------------------------------------------------------------

    logic [20:0] magnitude;

    assign magnitude = rail4 ? 21'h100000
                             : {1'b0, whole4} + {20'h0, guard4 && (sticky4 || whole4[0])};

    logic               valid5;
    logic [3:0]         channel5;
    logic [15:0]        offs5;
    logic signed [21:0] integer5;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid5   <= 1'b0;
            channel5 <= '0;
            offs5    <= '0;
            integer5 <= '0;
        end else begin
            valid5   <= valid4;
            channel5 <= channel4;
            offs5    <= offs4;
            integer5 <= sign4 ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
        end
    end

    // ------------------------------------------------------------------------
    // Stage 7  offset and 14-bit limit
    // ------------------------------------------------------------------------

    logic signed [22:0] with_offset;

    assign with_offset = 23'(integer5) + 23'($signed(offs5));

    always_ff @(posedge clk) begin
        if (rst) begin
            codes       <= '0;
            codes_write <= 1'b0;
        end else begin
            codes_write <= valid5 && channel5 == 4'd15;
            for (int c = 0; c < 16; c++) begin
                if (valid5 && channel5 == 4'(c)) begin
                    if (with_offset > 23'sd8191)
                        codes[14*c +: 14] <= 14'h1FFF;
                    else if (with_offset < -23'sd8192)
                        codes[14*c +: 14] <= 14'h2000;
                    else
                        codes[14*c +: 14] <= with_offset[13:0];
                end
            end
        end
    end

endmodule
