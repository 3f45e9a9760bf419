// ============================================================================
// source_gen.sv  Four-channel source generator of one tile
// ============================================================================

module source_gen (
    input  logic         clk,
    input  logic         rst,

    // Register slave
    input  logic         req,
    input  logic         we,
    input  logic [11:0]  addr,
    input  logic [31:0]  wdata,
    output logic         ack,
    output logic [31:0]  rdata,
    output logic         err,

    // Step timebase
    input  logic         step_start,
    input  logic [31:0]  step,
    input  logic         running,

    // src(n+1) of channel c at [32c +: 32]
    output logic [127:0] src_out
);

    localparam logic [1:0] MODE_OFF   = 2'd0;
    localparam logic [1:0] MODE_DC    = 2'd1;
    localparam logic [1:0] MODE_SINE  = 2'd2;
    localparam logic [1:0] MODE_TABLE = 2'd3;

    // x, y and z stay below 2^25 in magnitude, so 27 bits give the same
    // results as the 32-bit integers of the definition.
    localparam int CORDIC_BITS = 27;

    // ------------------------------------------------------------------------
    // Channel registers
    // ------------------------------------------------------------------------

    logic [1:0]  mode       [4];
    logic [31:0] value      [4];
    logic [31:0] phase0     [4];
    logic [31:0] phase_step [4];
    logic [23:0] amp        [4];
    logic [7:0]  amp_exp    [4];

    logic [1:0]  channel;
    logic [9:0]  offset;
    logic        table_hit;
    logic        register_hit;
    logic        table_read;
    logic        table_retry;
    logic        lookup_cycle;
    logic [1:0]  read_channel;
    logic [31:0] register_q;
    logic [31:0] table_q;

    assign channel      = addr[11:10];
    assign offset       = addr[9:0];
    assign table_hit    = offset[9];
    assign register_hit = offset < 10'h006;

    // Reads come from a copy of the registers in distributed RAM, which is
    // cheaper than a multiplexer over the flops. A valid bit per word clears
    // the copy with the registers.
    logic [31:0] written;
    logic [31:0] shadow [32];
    logic [31:0] shadow_valid;
    logic [4:0]  shadow_index;

    assign shadow_index = {channel, offset[2:0]};

    initial begin
        for (int i = 0; i < 32; i++) shadow[i] = '0;
    end

    always_comb begin
        case (offset[2:0])
            3'd0:    written = {30'h0, wdata[1:0]};
            3'd4:    written = {8'h0, wdata[23:0]};
            3'd5:    written = {24'h0, wdata[7:0]};
            default: written = wdata;
        endcase
    end

    always_ff @(posedge clk) begin
        if (req && we && register_hit) shadow[shadow_index] <= written;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int c = 0; c < 4; c++) begin
                mode[c]       <= MODE_OFF;
                value[c]      <= '0;
                phase0[c]     <= '0;
                phase_step[c] <= '0;
                amp[c]        <= '0;
                amp_exp[c]    <= '0;
            end
            shadow_valid <= '0;
            ack          <= 1'b0;
            err          <= 1'b0;
            table_retry  <= 1'b0;
            table_read   <= 1'b0;
            read_channel <= '0;
            register_q   <= '0;
        end else begin
            table_retry <= req && table_hit && !we && lookup_cycle;
            ack         <= (req && !(table_hit && !we && lookup_cycle)) || table_retry;
            err         <= req && !table_hit && !register_hit;
            if (req) begin
                table_read   <= table_hit;
                read_channel <= channel;
                register_q   <= (register_hit && shadow_valid[shadow_index]) ? shadow[shadow_index] : 32'h0;
            end
            if (req && we && register_hit) begin
                shadow_valid[shadow_index] <= 1'b1;
                case (offset[2:0])
                    3'd0:    mode[channel]       <= written[1:0];
                    3'd1:    value[channel]      <= written;
                    3'd2:    phase0[channel]     <= written;
                    3'd3:    phase_step[channel] <= written;
                    3'd4:    amp[channel]        <= written[23:0];
                    default: amp_exp[channel]    <= written[7:0];
                endcase
            end
        end
    end

    assign rdata = !ack ? 32'h0 : table_read ? table_q : register_q;

    // ------------------------------------------------------------------------
    // Step cycle counter
    // ------------------------------------------------------------------------

    // Holds k during cycle k of the step, from cycle 1 on
    logic [6:0] cycle_count;

    always_ff @(posedge clk) begin
        if (rst)                         cycle_count <= 7'd127;
        else if (step_start)             cycle_count <= 7'd1;
        else if (cycle_count != 7'd127)  cycle_count <= cycle_count + 1'b1;
    end

    // ------------------------------------------------------------------------
    // Phase of each channel
    // ------------------------------------------------------------------------

    // Step n uses P(n+2) and forms P(n+3) = PHASE0 + (n+3) x STEP serially,
    // LSB first, for the next step. A prologue, the first step after the core
    // was idle, breaks the sequence. After CLEAR it reads step 0xFFFFFFFF and
    // takes P(1) = PHASE0 + STEP, which the idle adder holds. A restart
    // without CLEAR repeats the last step number and keeps that step's phase.
    // step_start comes late from the core and would drive every phase
    // register, so the phases change at the end of cycle 1 from registered
    // flags, and channel 0 takes its new phase through a bypass.
    logic [31:0] multiplier;
    logic [4:0]  serial_count;
    logic        serial_busy;
    logic        was_running;
    logic        started;
    logic        prologue;
    logic        cleared;
    logic [31:0] phase_acc     [4];
    logic [31:0] phase_addend  [4];
    logic [31:0] phase_sum     [4];
    logic [31:0] phase_current [4];
    logic [31:0] phase_next    [4];
    logic [31:0] phase_new     [4];

    always_ff @(posedge clk) begin
        if (rst) begin
            was_running <= 1'b0;
            started     <= 1'b0;
            prologue    <= 1'b0;
            cleared     <= 1'b1;
        end else begin
            was_running <= running;
            started     <= step_start;
            prologue    <= !was_running;
            cleared     <= step == 32'hFFFF_FFFF;
        end
    end

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            phase_sum[c] = phase_acc[c] + (multiplier[0] ? phase_addend[c] : 32'h0);
            if (prologue && cleared) phase_new[c] = phase_sum[c];
            else if (prologue)       phase_new[c] = phase_current[c];
            else                     phase_new[c] = phase_next[c];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            multiplier   <= '0;
            serial_count <= '0;
            serial_busy  <= 1'b0;
            for (int c = 0; c < 4; c++) begin
                phase_acc[c]     <= '0;
                phase_addend[c]  <= '0;
                phase_current[c] <= '0;
                phase_next[c]    <= '0;
            end
        end else if (started) begin
            serial_busy  <= 1'b1;
            serial_count <= '0;
            multiplier   <= step + 32'd3;
            for (int c = 0; c < 4; c++) begin
                phase_acc[c]     <= phase0[c];
                phase_addend[c]  <= phase_step[c];
                phase_current[c] <= phase_new[c];
            end
        end else if (serial_busy) begin
            multiplier   <= multiplier >> 1;
            serial_count <= serial_count + 1'b1;
            for (int c = 0; c < 4; c++) begin
                phase_acc[c]    <= phase_sum[c];
                phase_addend[c] <= phase_addend[c] << 1;
            end
            if (serial_count == 5'd31) begin
                serial_busy <= 1'b0;
                for (int c = 0; c < 4; c++) phase_next[c] <= phase_sum[c];
            end
        end else begin
            multiplier <= 32'd1;
            for (int c = 0; c < 4; c++) begin
                phase_acc[c]    <= phase0[c];
                phase_addend[c] <= phase_step[c];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Tables
    // ------------------------------------------------------------------------

    // Each table has one read port, so the table stays in one DP16KD. The
    // lookup owns it in cycle 2, and a host read that meets that cycle is
    // answered one cycle later.
    logic [31:0] table_value [4];
    logic [31:0] read_word   [4];

    assign lookup_cycle = cycle_count == 7'd2;

    for (genvar c = 0; c < 4; c++) begin : g_table
        logic [31:0] memory [512];
        logic [8:0]  read_address;
        logic [31:0] read_q;

        assign read_address = lookup_cycle ? phase_current[c][31:23] : offset[8:0];

        always_ff @(posedge clk) begin
            if (req && we && table_hit && channel == c) memory[offset[8:0]] <= wdata;
        end

        always_ff @(posedge clk) begin
            read_q <= memory[read_address];
        end

        always_ff @(posedge clk) begin
            if (rst)                      table_value[c] <= '0;
            else if (cycle_count == 7'd3) table_value[c] <= read_q;
        end

        assign read_word[c] = read_q;
    end

    assign table_q = read_word[read_channel];

    // ------------------------------------------------------------------------
    // CORDIC, shared by the four channels
    // ------------------------------------------------------------------------

    // ATAN[i] = round(atan(2^-i) / (pi/2) x 2^24)
    function automatic logic [23:0] atan_step(input logic [4:0] i);
        case (i)
            5'd0:    return 24'd8388608;
            5'd1:    return 24'd4952084;
            5'd2:    return 24'd2616545;
            5'd3:    return 24'd1328199;
            5'd4:    return 24'd666677;
            5'd5:    return 24'd333664;
            5'd6:    return 24'd166872;
            5'd7:    return 24'd83441;
            5'd8:    return 24'd41721;
            5'd9:    return 24'd20861;
            5'd10:   return 24'd10430;
            5'd11:   return 24'd5215;
            5'd12:   return 24'd2608;
            5'd13:   return 24'd1304;
            5'd14:   return 24'd652;
            5'd15:   return 24'd326;
            5'd16:   return 24'd163;
            5'd17:   return 24'd81;
            5'd18:   return 24'd41;
            5'd19:   return 24'd20;
            default: return 24'd0;
        endcase
    endfunction

    logic signed [CORDIC_BITS-1:0] x;
    logic signed [CORDIC_BITS-1:0] y;
    logic signed [CORDIC_BITS-1:0] z;
    logic signed [CORDIC_BITS-1:0] dx;
    logic signed [CORDIC_BITS-1:0] dy;
    logic signed [CORDIC_BITS-1:0] angle;
    logic [1:0]                    quadrant;
    logic [1:0]                    cordic_channel;
    logic [4:0]                    cordic_iter;
    logic                          cordic_busy;
    logic                          convert_start;
    logic [1:0]                    convert_channel;
    logic [1:0]                    load_channel;
    logic                          load;

    assign dx    = y >>> cordic_iter;
    assign dy    = x >>> cordic_iter;
    assign angle = $signed({3'b000, atan_step(cordic_iter)});

    // Channel 0 loads in cycle 1, each further channel after 20 iterations.
    // Both conditions are registered, because a load drives every bit of x,
    // y and z.
    logic first_load;
    logic next_load;

    always_ff @(posedge clk) begin
        if (rst) begin
            first_load <= 1'b0;
            next_load  <= 1'b0;
        end else begin
            first_load <= step_start;
            next_load  <= cordic_busy && cordic_iter == 5'd19 && cordic_channel != 2'd3;
        end
    end

    logic [25:0] load_phase;

    assign load         = first_load || next_load;
    assign load_channel = first_load ? 2'd0 : cordic_channel + 1'b1;
    assign load_phase   = first_load ? phase_new[0][31:6] : phase_current[load_channel][31:6];

    always_ff @(posedge clk) begin
        if (rst) begin
            x               <= '0;
            y               <= '0;
            z               <= '0;
            quadrant        <= '0;
            cordic_channel  <= '0;
            cordic_iter     <= '0;
            cordic_busy     <= 1'b0;
            convert_start   <= 1'b0;
            convert_channel <= '0;
        end else begin
            convert_start <= cordic_busy && cordic_iter == 5'd20;
            if (cordic_busy && cordic_iter == 5'd20) begin
                convert_channel <= cordic_channel;
                if (cordic_channel == 2'd3) cordic_busy <= 1'b0;
            end

            if (load) begin
                x              <= $signed({3'b000, amp[load_channel]});
                y              <= '0;
                z              <= $signed({3'b000, load_phase[23:0]});
                quadrant       <= load_phase[25:24];
                cordic_channel <= load_channel;
                cordic_iter    <= '0;
                cordic_busy    <= 1'b1;
            end else if (cordic_busy && cordic_iter != 5'd20) begin
                cordic_iter <= cordic_iter + 1'b1;
                if (z >= 0) begin
                    x <= x - dx;
                    y <= y + dy;
                    z <= z - angle;
                end else begin
                    x <= x + dx;
                    y <= y - dy;
                    z <= z + angle;
                end
            end
        end
    end

    // Result captured before the next load overwrites x and y. The output
    // is x or y, negated in quadrants 2 and 3, so its magnitude needs only
    // one negation.
    logic signed [CORDIC_BITS-1:0] selected;
    logic                          result_negative;
    logic [CORDIC_BITS-1:0]        result_magnitude;

    assign selected = quadrant[0] ? x : y;

    always_ff @(posedge clk) begin
        if (rst) begin
            result_negative  <= 1'b0;
            result_magnitude <= '0;
        end else if (cordic_busy && cordic_iter == 5'd20) begin
            result_negative  <= (selected < 0) ^ quadrant[1];
            result_magnitude <= (selected < 0) ? CORDIC_BITS'(-selected) : CORDIC_BITS'(selected);
        end
    end

    // ------------------------------------------------------------------------
    // Integer to binary32, one rounding
    // ------------------------------------------------------------------------

    logic [31:0] sine_value [4];
    logic [31:0] converted;

    source_convert #(.WIDTH(CORDIC_BITS)) u_convert (
        .clk       (clk),
        .rst       (rst),
        .start     (convert_start),
        .negative  (result_negative),
        .magnitude (result_magnitude),
        .exponent  (amp_exp[convert_channel]),
        .result    (converted)
    );

    // The converter takes two cycles, so the last channel is written at the
    // end of cycle 88, in time for the output register at the end of cycle 89.
    logic [1:0] convert_done;
    logic [1:0] done_channel [2];

    always_ff @(posedge clk) begin
        if (rst) begin
            convert_done    <= '0;
            done_channel[0] <= '0;
            done_channel[1] <= '0;
            for (int c = 0; c < 4; c++) sine_value[c] <= '0;
        end else begin
            convert_done    <= {convert_done[0], convert_start};
            done_channel[0] <= convert_channel;
            done_channel[1] <= done_channel[0];
            if (convert_done[1]) sine_value[done_channel[1]] <= converted;
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    // Loaded at the end of cycle 89, so src(n+1) is in place from cycle 0 of
    // step n, where a pass term may already read it
    always_ff @(posedge clk) begin
        if (rst) begin
            src_out <= '0;
        end else if (cycle_count == 7'd89) begin
            for (int c = 0; c < 4; c++) begin
                case (mode[c])
                    MODE_OFF:   src_out[32*c +: 32] <= 32'h0;
                    MODE_DC:    src_out[32*c +: 32] <= value[c];
                    MODE_SINE:  src_out[32*c +: 32] <= sine_value[c];
                    MODE_TABLE: src_out[32*c +: 32] <= table_value[c];
                endcase
            end
        end
    end

endmodule
