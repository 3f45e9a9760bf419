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

    localparam logic [1:0] MODE_OFF = 2'd0;

    // x and y stay below 2^25 in magnitude and z below 2^24, so 26 and 25
    // bits give the same results as the 32-bit integers of the definition.
    localparam int XY_BITS = 26;
    localparam int Z_BITS  = 25;

    // ------------------------------------------------------------------------
    // Channel registers
    // ------------------------------------------------------------------------

    logic [3:0][1:0]  mode;
    logic [3:0][31:0] value;
    logic [3:0][31:0] phase0;
    logic [3:0][31:0] phase_step;

    logic [1:0]  channel;
    logic [9:0]  offset;
    logic        table_hit;
    logic        register_hit;
    logic        register_write;
    logic        table_read;
    logic        table_retry;
    logic        lookup_cycle;
    logic [1:0]  read_channel;
    logic [31:0] register_q;
    logic [31:0] table_q;

    assign channel        = addr[11:10];
    assign offset         = addr[9:0];
    assign table_hit      = offset[9];
    assign register_hit   = offset < 10'h006;
    assign register_write = req && we && register_hit;

    // Reads come from a copy of the registers in distributed RAM, which is
    // cheaper than a multiplexer over the flops. A valid bit per word clears
    // the copy with the registers. The copy holds the written word as it
    // came, and the bits above a register's width are cleared on the read.
    logic [31:0] shadow [32];
    logic [31:0] shadow_valid;
    logic [4:0]  shadow_index;

    assign shadow_index = {channel, offset[2:0]};

    initial begin
        for (int i = 0; i < 32; i++) shadow[i] = '0;
    end

    always_ff @(posedge clk) begin
        if (register_write) shadow[shadow_index] <= wdata;
    end

    // AMP and AMP_EXP are read by one channel at a time, so they live in
    // distributed RAM only. The shadow valid bits stand in for their reset.
    logic [23:0] amp_memory [4];
    logic [7:0]  exponent_memory [4];

    initial begin
        for (int i = 0; i < 4; i++) begin
            amp_memory[i]      = '0;
            exponent_memory[i] = '0;
        end
    end

    always_ff @(posedge clk) begin
        if (register_write && offset[2:0] == 3'd4) amp_memory[channel]      <= wdata[23:0];
        if (register_write && offset[2:0] == 3'd5) exponent_memory[channel] <= wdata[7:0];
    end

    for (genvar c = 0; c < 4; c++) begin : g_register
        logic hit;

        assign hit = register_write && channel == c;

        always_ff @(posedge clk) begin
            if (rst) begin
                mode[c]       <= MODE_OFF;
                value[c]      <= '0;
                phase0[c]     <= '0;
                phase_step[c] <= '0;
            end else begin
                if (hit && offset[2:0] == 3'd0) mode[c]       <= wdata[1:0];
                if (hit && offset[2:0] == 3'd1) value[c]      <= wdata;
                if (hit && offset[2:0] == 3'd2) phase0[c]     <= wdata;
                if (hit && offset[2:0] == 3'd3) phase_step[c] <= wdata;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            shadow_valid <= '0;
            ack          <= 1'b0;
            err          <= 1'b0;
            table_retry  <= 1'b0;
            table_read   <= 1'b0;
            read_channel <= '0;
        end else begin
            table_retry <= req && table_hit && !we && lookup_cycle;
            ack         <= (req && !(table_hit && !we && lookup_cycle)) || table_retry;
            err         <= req && !table_hit && !register_hit;
            if (req) begin
                table_read   <= table_hit;
                read_channel <= channel;
            end
            if (register_write) shadow_valid[shadow_index] <= 1'b1;
        end
    end

    // register_q is cleared in every cycle without a register access, so it
    // is non-zero only in the acknowledge cycle and needs no gating there.
    // Each byte group has its own clear for the register widths.
    logic read_clear;

    assign read_clear = rst || !req || !register_hit || !shadow_valid[shadow_index];

    always_ff @(posedge clk) begin
        if (read_clear) register_q[1:0] <= '0;
        else            register_q[1:0] <= shadow[shadow_index][1:0];

        if (read_clear || offset[2:0] == 3'd0) register_q[7:2] <= '0;
        else                                   register_q[7:2] <= shadow[shadow_index][7:2];

        if (read_clear || offset[2:0] == 3'd0 || offset[2:0] == 3'd5) register_q[23:8] <= '0;
        else                                                          register_q[23:8] <= shadow[shadow_index][23:8];

        if (read_clear || offset[2:0] == 3'd0 || offset[2:0] >= 3'd4) register_q[31:24] <= '0;
        else                                                          register_q[31:24] <= shadow[shadow_index][31:24];
    end

    assign rdata = register_q | table_q;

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

    // Step n uses P(n+2) and forms P(n+3) = PHASE0 + (n+3) x STEP serially
    // for the next step. A prologue, the first step after the core was idle,
    // breaks the sequence. After CLEAR it reads step 0xFFFFFFFF and takes
    // P(1) = PHASE0 + STEP, which the idle adder holds. A restart without
    // CLEAR repeats the last step number and keeps that step's phase.
    //
    // The product is formed LSB first. The accumulator shifts right one bit
    // a cycle while STEP stays in place, and the bits of step + 3 come from
    // a serial adder. Only bits 31:6 of a phase are ever read, so only they
    // are kept. The next phase is shifted in over cycles 8 to 33, so steps
    // must start at least 34 cycles apart (the timebase gives 90).
    logic [31:0] step_bits;
    logic        step_carry;
    logic        multiplier_bit;
    logic [4:0]  serial_count;
    logic        serial_busy;
    logic        was_running;
    logic        started;
    logic        prologue;
    logic        cleared;
    logic        take_sum;
    logic        keep_current;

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

    assign take_sum     = prologue && cleared;
    assign keep_current = prologue && !cleared;

    // Bit j of step + 3, with the carry of bits below j
    logic three_bit;

    assign three_bit      = serial_count[4:1] == 4'd0;
    assign multiplier_bit = !serial_busy || (step_bits[0] ^ three_bit ^ step_carry);

    always_ff @(posedge clk) begin
        if (rst) begin
            step_bits    <= '0;
            step_carry   <= 1'b0;
            serial_count <= '0;
            serial_busy  <= 1'b0;
        end else if (started) begin
            step_bits    <= step;
            step_carry   <= 1'b0;
            serial_count <= '0;
            serial_busy  <= 1'b1;
        end else if (serial_busy) begin
            step_bits    <= step_bits >> 1;
            step_carry   <= (step_bits[0] && three_bit) || (step_bits[0] && step_carry) ||
                            (three_bit && step_carry);
            serial_count <= serial_count + 1'b1;
            if (serial_count == 5'd31) serial_busy <= 1'b0;
        end
    end

    logic [3:0][31:0] phase_acc;
    logic [3:0][31:0] step_hold;
    logic [3:0][32:0] phase_sum;
    logic [3:0][25:0] phase_current;
    logic [3:0][25:0] phase_next;

    for (genvar c = 0; c < 4; c++) begin : g_phase
        assign phase_sum[c] = {1'b0, phase_acc[c]} + {1'b0, multiplier_bit ? step_hold[c] : 32'h0};

        always_ff @(posedge clk) begin
            if (rst) begin
                phase_acc[c]     <= '0;
                step_hold[c]     <= '0;
                phase_current[c] <= '0;
                phase_next[c]    <= '0;
            end else begin
                if (started || !serial_busy) begin
                    phase_acc[c] <= phase0[c];
                    step_hold[c] <= phase_step[c];
                end else begin
                    phase_acc[c] <= phase_sum[c][32:1];
                end
                if (serial_busy && !started && serial_count >= 5'd6)
                    phase_next[c] <= {phase_sum[c][0], phase_next[c][25:1]};
                if (started && !keep_current)
                    phase_current[c] <= take_sum ? phase_sum[c][31:6] : phase_next[c];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Tables
    // ------------------------------------------------------------------------

    // Each table has one read port, so the table stays in one DP16KD. The
    // lookup owns it in cycle 2, and a host read that meets that cycle is
    // answered one cycle later.
    logic [3:0][31:0] table_value;
    logic [3:0][31:0] read_gated;

    assign lookup_cycle = cycle_count == 7'd2;

    for (genvar c = 0; c < 4; c++) begin : g_table
        logic [31:0] memory [512];
        logic [8:0]  read_address;
        logic [31:0] read_q;

        assign read_address = lookup_cycle ? phase_current[c][25:17] : offset[8:0];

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

        assign read_gated[c] = (ack && table_read && read_channel == c) ? read_q : 32'h0;
    end

    assign table_q = read_gated[0] | read_gated[1] | read_gated[2] | read_gated[3];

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

    logic signed [XY_BITS-1:0] x;
    logic signed [XY_BITS-1:0] y;
    logic signed [Z_BITS-1:0]  z;
    logic signed [XY_BITS-1:0] dx;
    logic signed [XY_BITS-1:0] dy;
    logic signed [Z_BITS-1:0]  angle;
    logic                      rotate_down;
    logic [1:0]                quadrant;
    logic [1:0]                cordic_channel;
    logic [4:0]                cordic_iter;
    logic                      cordic_busy;
    logic                      cordic_step;
    logic                      cordic_done;
    logic                      convert_start;
    logic [1:0]                convert_channel;
    logic [1:0]                load_channel;
    logic                      load;

    // Iteration 0 has y = 0 and z0 >= 0, so it always rotates down and
    // takes z0 - ATAN[0] from the phase directly. The angle is therefore
    // read one cycle after the load, when a new phase of channel 0 has
    // reached its register.
    logic [25:0] angle_phase;

    assign cordic_step = cordic_busy && cordic_iter != 5'd20;
    assign cordic_done = cordic_busy && cordic_iter == 5'd20;
    assign rotate_down = cordic_iter == 5'd0 || !z[Z_BITS-1];
    assign angle_phase = phase_current[cordic_channel];

    // The shifts are kept apart from the inversion, which is unsigned and
    // would turn them into logical shifts.
    logic signed [XY_BITS-1:0] y_shifted;
    logic signed [XY_BITS-1:0] x_shifted;

    assign y_shifted = y >>> cordic_iter;
    assign x_shifted = x >>> cordic_iter;
    assign dx        = y_shifted ^ {XY_BITS{rotate_down}};
    assign dy        = x_shifted ^ {XY_BITS{!rotate_down}};
    assign angle     = $signed({1'b0, atan_step(cordic_iter)}) ^ {Z_BITS{rotate_down}};

    // Channel 0 loads in cycle 1, each further channel after 20 iterations.
    // Both conditions are registered, because a load drives every bit of x.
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

    logic [23:0] amp_word;

    assign load         = first_load || next_load;
    assign load_channel = first_load ? 2'd0 : cordic_channel + 1'b1;
    assign amp_word     = shadow_valid[{load_channel, 3'd4}] ? amp_memory[load_channel] : 24'h0;

    always_ff @(posedge clk) begin
        if (rst) begin
            x               <= '0;
            z               <= '0;
            quadrant        <= '0;
            cordic_channel  <= '0;
            cordic_iter     <= '0;
            cordic_busy     <= 1'b0;
            convert_start   <= 1'b0;
            convert_channel <= '0;
        end else begin
            convert_start <= cordic_done;
            if (cordic_done) begin
                convert_channel <= cordic_channel;
                if (cordic_channel == 2'd3) cordic_busy <= 1'b0;
            end

            if (load) begin
                x              <= XY_BITS'(amp_word);
                cordic_channel <= load_channel;
                cordic_iter    <= '0;
                cordic_busy    <= 1'b1;
            end else if (cordic_step) begin
                cordic_iter <= cordic_iter + 1'b1;
                x           <= x + dx + XY_BITS'(rotate_down);
                if (cordic_iter == 5'd0) begin
                    z        <= {{2{!angle_phase[23]}}, angle_phase[22:0]};
                    quadrant <= angle_phase[25:24];
                end else begin
                    z <= z + angle + Z_BITS'(rotate_down);
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst || load)      y <= '0;
        else if (cordic_step) y <= y + dy + XY_BITS'(!rotate_down);
    end

    // Result captured before the next load overwrites x and y. The output
    // is x or y, negated in quadrants 2 and 3, so its magnitude needs only
    // one negation.
    logic signed [XY_BITS-1:0] selected;
    logic                      result_negative;
    logic [24:0]               result_magnitude;

    assign selected = quadrant[0] ? x : y;

    always_ff @(posedge clk) begin
        if (rst) begin
            result_negative  <= 1'b0;
            result_magnitude <= '0;
        end else if (cordic_done) begin
            result_negative  <= selected[XY_BITS-1] ^ quadrant[1];
            result_magnitude <= 25'((selected ^ {XY_BITS{selected[XY_BITS-1]}}) + XY_BITS'(selected[XY_BITS-1]));
        end
    end

    // ------------------------------------------------------------------------
    // Integer to binary32, one rounding
    // ------------------------------------------------------------------------

    logic [3:0][31:0] sine_value;
    logic [31:0]      converted;
    logic [7:0]  exponent_word;

    assign exponent_word = shadow_valid[{convert_channel, 3'd5}] ? exponent_memory[convert_channel] : 8'h0;

    source_convert u_convert (
        .clk       (clk),
        .rst       (rst),
        .start     (convert_start),
        .negative  (result_negative),
        .magnitude (result_magnitude),
        .exponent  (exponent_word),
        .result    (converted)
    );

    // The converter takes two cycles, so the last channel is written at the
    // end of cycle 88, in time for the output register at the end of cycle 89.
    logic [1:0] convert_done;
    logic [1:0] done_channel;
    logic [1:0] write_channel;

    always_ff @(posedge clk) begin
        if (rst) begin
            convert_done  <= '0;
            done_channel  <= '0;
            write_channel <= '0;
        end else begin
            convert_done  <= {convert_done[0], convert_start};
            done_channel  <= convert_channel;
            write_channel <= done_channel;
        end
    end

    for (genvar c = 0; c < 4; c++) begin : g_sine
        always_ff @(posedge clk) begin
            if (rst)                                       sine_value[c] <= '0;
            else if (convert_done[1] && write_channel == c) sine_value[c] <= converted;
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    // Loaded at the end of cycle 89, so src(n+1) is in place from cycle 0 of
    // step n, where a pass term may already read it. MODE_OFF clears the
    // word through the flop reset, and mode bit 1 then picks a waveform
    // (2 sine, 3 table) over VALUE.
    for (genvar c = 0; c < 4; c++) begin : g_output
        always_ff @(posedge clk) begin
            if (rst || (cycle_count == 7'd89 && mode[c] == MODE_OFF))
                src_out[32*c +: 32] <= '0;
            else if (cycle_count == 7'd89)
                src_out[32*c +: 32] <= mode[c][1] ? (mode[c][0] ? table_value[c] : sine_value[c]) : value[c];
        end
    end

endmodule
