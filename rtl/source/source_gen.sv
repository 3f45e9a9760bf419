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

    localparam logic [1:0] MODE_DC    = 2'd1;
    localparam logic [1:0] MODE_SINE  = 2'd2;
    localparam logic [1:0] MODE_TABLE = 2'd3;

    // Words of a channel in the host copy, PHASE0 and STEP at 2 and 3
    localparam logic [1:0] FIELD_AMP   = 2'd0;
    localparam logic [1:0] FIELD_VALUE = 2'd1;

    // x and y stay below 2^25 in magnitude and z below 2^24, so 26 and 25
    // bits give the same results as the 32-bit integers of the definition.
    localparam int XY_BITS = 26;
    localparam int Z_BITS  = 25;

    // ------------------------------------------------------------------------
    // Register decode
    // ------------------------------------------------------------------------

    logic [1:0]  channel;
    logic [9:0]  offset;
    logic        table_hit;
    logic        register_hit;
    logic        register_write;
    logic [1:0]  host_field;

    assign channel        = addr[11:10];
    assign offset         = addr[9:0];
    assign table_hit      = offset[9];
    assign register_hit   = offset < 10'h006;
    assign register_write = req && we && register_hit;
    assign host_field     = offset[2] ? FIELD_AMP : offset[1:0];

    // MODE lives in flops, because its reset is the channel's reset
    logic [3:0][1:0] mode;

    always_ff @(posedge clk) begin
        if (rst) mode <= '0;
        else if (register_write && offset[2:0] == 3'd0) mode[channel] <= wdata[1:0];
    end

    // A valid bit per word stands in for the reset of the memories
    logic [3:0] value_valid;
    logic [3:0] phase0_valid;
    logic [3:0] step_valid;
    logic [3:0] amp_valid;
    logic [3:0] exponent_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            value_valid    <= '0;
            phase0_valid   <= '0;
            step_valid     <= '0;
            amp_valid      <= '0;
            exponent_valid <= '0;
        end else if (register_write) begin
            if (offset[2:0] == 3'd1) value_valid[channel]    <= 1'b1;
            if (offset[2:0] == 3'd2) phase0_valid[channel]   <= 1'b1;
            if (offset[2:0] == 3'd3) step_valid[channel]     <= 1'b1;
            if (offset[2:0] == 3'd4) amp_valid[channel]      <= 1'b1;
            if (offset[2:0] == 3'd5) exponent_valid[channel] <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Parameter memories
    // ------------------------------------------------------------------------

    // Both memories take every write. The host copy holds VALUE, PHASE0,
    // STEP and {AMP_EXP, AMP}, and serves host reads and the CORDIC. The
    // phase copy holds PHASE0 and STEP for the phase engine alone.
    logic        low_write;
    logic        high_write;
    logic [7:0]  high_data;

    assign low_write  = register_write && offset[2:0] != 3'd0 && offset[2:0] != 3'd5;
    assign high_write = register_write && offset[2:0] != 3'd0 && offset[2:0] != 3'd4;
    assign high_data  = offset[2] ? wdata[7:0] : wdata[31:24];

    logic [23:0] host_low  [16];
    logic [7:0]  host_high [16];
    logic [31:0] phase_memory [8];

    logic [3:0]  host_address;
    logic [31:0] host_word;
    logic [2:0]  engine_address;
    logic [31:0] engine_word;

    initial begin
        for (int i = 0; i < 16; i++) begin
            host_low[i]  = '0;
            host_high[i] = '0;
        end
        for (int i = 0; i < 8; i++) phase_memory[i] = '0;
    end

    always_ff @(posedge clk) begin
        if (low_write)  host_low[{channel, host_field}]  <= wdata[23:0];
        if (high_write) host_high[{channel, host_field}] <= high_data;
        if (register_write && offset[2:1] == 2'b01)
            phase_memory[{channel, offset[0]}] <= wdata;
    end

    assign host_word   = {host_high[host_address], host_low[host_address]};
    assign engine_word = phase_memory[engine_address];

    // ------------------------------------------------------------------------
    // Host reads
    // ------------------------------------------------------------------------

    // The CORDIC reads the host copy and the tables in a few cycles of each
    // channel. A host read that meets one of them waits for the next free
    // cycle. No more than two such cycles are adjacent, so every read is
    // answered within three cycles.
    logic        engine_busy;
    logic        read_blocked;
    logic        read_waiting;
    logic        read_serve;
    logic        answer;
    logic [2:0]  read_offset;
    logic [31:0] register_q;
    logic [31:0] table_q;

    assign read_blocked = req && !we && engine_busy;
    assign read_serve   = ((req && !we) || read_waiting) && !engine_busy;
    assign answer       = (req && !read_blocked) || (read_waiting && !engine_busy);

    always_ff @(posedge clk) begin
        if (rst) begin
            ack          <= 1'b0;
            err          <= 1'b0;
            read_waiting <= 1'b0;
        end else begin
            ack          <= answer;
            err          <= answer && !table_hit && !register_hit;
            read_waiting <= read_blocked || (read_waiting && engine_busy);
        end
    end

    assign read_offset = offset[2:0];

    // register_q is cleared in every cycle without a register read, so it is
    // non-zero only in the acknowledge cycle and needs no gating there. In a
    // lookup cycle it takes VALUE of a DC channel for the value bus instead.
    logic word_valid;
    logic read_clear;
    logic dc_lookup;
    logic format_mode;
    logic format_amp;
    logic format_exponent;

    always_comb begin
        case (read_offset)
            3'd1:    word_valid = value_valid[channel];
            3'd2:    word_valid = phase0_valid[channel];
            3'd3:    word_valid = step_valid[channel];
            3'd4:    word_valid = amp_valid[channel];
            3'd5:    word_valid = exponent_valid[channel];
            default: word_valid = 1'b1;
        endcase
    end

    assign read_clear      = rst || !(dc_lookup || (read_serve && !table_hit && register_hit && word_valid));
    assign format_mode     = !dc_lookup && read_offset == 3'd0;
    assign format_amp      = !dc_lookup && read_offset == 3'd4;
    assign format_exponent = !dc_lookup && read_offset == 3'd5;

    always_ff @(posedge clk) begin
        if (read_clear)           register_q[1:0] <= '0;
        else if (format_mode)     register_q[1:0] <= mode[channel];
        else if (format_exponent) register_q[1:0] <= host_word[25:24];
        else                      register_q[1:0] <= host_word[1:0];

        if (read_clear || format_mode) register_q[7:2] <= '0;
        else if (format_exponent)      register_q[7:2] <= host_word[31:26];
        else                           register_q[7:2] <= host_word[7:2];

        if (read_clear || format_mode || format_exponent) register_q[23:8] <= '0;
        else                                              register_q[23:8] <= host_word[23:8];

        if (read_clear || format_mode || format_amp || format_exponent) register_q[31:24] <= '0;
        else                                                            register_q[31:24] <= host_word[31:24];
    end

    // The read data doubles as the value bus. Outside its own cycles each
    // source on it is +0, and host reads are held off those cycles.
    logic [31:0] converted;

    assign rdata = register_q | table_q | converted;

    // ------------------------------------------------------------------------
    // Step start
    // ------------------------------------------------------------------------

    // The first step after the core was idle is a prologue. After CLEAR it
    // reads step 0xFFFFFFFF and needs P(1) = PHASE0 + STEP at once. A restart
    // without CLEAR repeats the last step number, so the slot is kept and
    // still holds the phase that the stopped run formed.
    logic was_running;
    logic cleared;
    logic prologue;
    logic quick_start;
    logic slot;

    always_ff @(posedge clk) begin
        if (rst) begin
            was_running <= 1'b0;
            cleared     <= 1'b1;
            slot        <= 1'b0;
        end else begin
            was_running <= running;
            cleared     <= step == 32'hFFFF_FFFF;
            if (step_start && !prologue) slot <= !slot;
        end
    end

    assign prologue    = !was_running;
    assign quick_start = step_start && prologue && cleared;

    // ------------------------------------------------------------------------
    // Phase engine, shared by the four channels
    // ------------------------------------------------------------------------

    // Step n forms P(n+3) = PHASE0 + (n+3) x STEP of every channel into the
    // slot that step n+1 reads. The product is formed two bits a cycle, LSB
    // first, with radix-4 Booth digits of n+3, so a channel takes 17 cycles:
    // PHASE0 into the accumulator, then 16 additions. Only bits 31:6 of a
    // phase are ever read, and the last 13 additions produce them. The
    // quick pass of a prologue after CLEAR takes two cycles a channel, from
    // cycle 0, and writes P(1) into the slot being read.
    //
    // An idle engine loads PHASE0 of channel 0 in every cycle, which is the
    // first load of the quick pass, so no address depends on the step start.
    logic        quick_mode;
    logic        regular_mode;
    logic        engine_active;
    logic [1:0]  engine_channel;
    logic [4:0]  engine_iter;
    logic        engine_load;
    logic        engine_add;
    logic        engine_last;
    logic        engine_write;

    assign engine_active  = quick_mode || regular_mode;
    assign engine_load    = !engine_add;
    assign engine_last    = quick_mode ? engine_iter == 5'd1 : engine_iter == 5'd16;
    assign engine_write   = engine_add && engine_last;
    assign engine_address = {engine_channel, engine_add};

    always_ff @(posedge clk) begin
        if (rst)              engine_add <= 1'b0;
        else if (step_start)  engine_add <= quick_start;
        else                  engine_add <= engine_active && !(engine_add && engine_last);
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            quick_mode     <= 1'b0;
            regular_mode   <= 1'b0;
            engine_channel <= '0;
            engine_iter    <= '0;
        end else if (step_start) begin
            quick_mode     <= quick_start;
            regular_mode   <= !quick_start;
            engine_channel <= '0;
            engine_iter    <= quick_start ? 5'd1 : 5'd0;
        end else if (engine_active) begin
            engine_iter <= engine_last ? 5'd0 : engine_iter + 1'b1;
            if (engine_last) engine_channel <= engine_channel + 1'b1;
            if (engine_last && engine_channel == 2'd3) begin
                quick_mode   <= 1'b0;
                regular_mode <= quick_mode;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Booth digits of n+3
    // ------------------------------------------------------------------------

    // Digit k is formed in the cycle before addition k from bits 2k+1 and 2k
    // of n+3, which a serial adder forms from the step number, and bit 2k-1.
    logic [1:0] step_pair;
    logic [2:0] pair_sum;
    logic       pair_carry;
    logic       previous_bit;
    logic       first_digit;
    logic       next_valid;
    logic       digit_one;
    logic       digit_two;
    logic       digit_negative;
    logic       channel_phase0_valid;

    assign first_digit = engine_load;
    assign step_pair   = step[{engine_iter[3:0], 1'b0} +: 2];
    assign pair_sum    = {1'b0, step_pair} + (first_digit ? 3'd3 : {2'b00, pair_carry});
    assign next_valid  = step_valid[engine_channel];

    assign channel_phase0_valid = phase0_valid[engine_channel];

    always_ff @(posedge clk) begin
        pair_carry   <= pair_sum[2];
        previous_bit <= pair_sum[1];

        if (!next_valid) begin
            digit_one      <= 1'b0;
            digit_two      <= 1'b0;
            digit_negative <= 1'b0;
        end else if (quick_start || quick_mode) begin
            digit_one      <= 1'b1;
            digit_two      <= 1'b0;
            digit_negative <= 1'b0;
        end else begin
            digit_one      <= pair_sum[0] ^ (previous_bit && !first_digit);
            digit_two      <= (pair_sum[1] && !pair_sum[0] && !(previous_bit && !first_digit)) ||
                              (!pair_sum[1] && pair_sum[0] && previous_bit && !first_digit);
            digit_negative <= pair_sum[1];
        end
    end

    // ------------------------------------------------------------------------
    // Accumulator
    // ------------------------------------------------------------------------

    logic [31:0] accumulator;
    logic [31:0] operand;
    logic [31:0] sum;
    logic [23:0] phase_bits;

    assign operand = (digit_one ? engine_word : digit_two ? {engine_word[30:0], 1'b0} : 32'h0) ^
                     {32{digit_negative}};
    assign sum     = accumulator + operand + 32'(digit_negative);

    always_ff @(posedge clk) begin
        if (engine_load) accumulator <= channel_phase0_valid ? engine_word : 32'h0;
        else             accumulator <= {2'b00, sum[31:2]};
        phase_bits <= {sum[1:0], phase_bits[23:2]};
    end

    // ------------------------------------------------------------------------
    // Phase slots
    // ------------------------------------------------------------------------

    logic [25:0] phase_slot [8];
    logic [2:0]  write_slot;
    logic [25:0] write_phase;
    logic [25:0] angle_phase;

    assign write_slot  = {quick_mode ? slot : !slot, engine_channel};
    assign write_phase = quick_mode ? sum[31:6] : {sum[1:0], phase_bits};

    always_ff @(posedge clk) begin
        if (engine_write) phase_slot[write_slot] <= write_phase;
    end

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

    // Iteration 0 has y = 0 and z0 >= 0, so it always rotates down and takes
    // z0 - ATAN[0] from the phase directly. The phase is read in that cycle.
    assign cordic_step = cordic_busy && cordic_iter != 5'd20;
    assign cordic_done = cordic_busy && cordic_iter == 5'd20;
    assign rotate_down = cordic_iter == 5'd0 || !z[Z_BITS-1];
    assign angle_phase = phase_slot[{slot, cordic_channel}];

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

    logic        lookup;
    logic        visit;
    logic [1:0]  visit_mode;
    logic [23:0] amp_word;
    logic [7:0]  load_exponent;
    logic [7:0]  convert_exponent;

    assign load         = first_load || next_load;
    assign load_channel = first_load ? 2'd0 : cordic_channel + 1'b1;
    assign lookup       = cordic_busy && cordic_iter == 5'd2;
    assign visit        = cordic_busy && cordic_iter == 5'd3;
    assign amp_word     = amp_valid[load_channel] ? host_word[23:0] : 24'h0;

    always_comb begin
        if (load)       host_address = {load_channel, FIELD_AMP};
        else if (lookup) host_address = {cordic_channel, FIELD_VALUE};
        else            host_address = {channel, host_field};
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            x                <= '0;
            z                <= '0;
            quadrant         <= '0;
            cordic_channel   <= '0;
            cordic_iter      <= '0;
            cordic_busy      <= 1'b0;
            convert_start    <= 1'b0;
            convert_channel  <= '0;
            load_exponent    <= '0;
            convert_exponent <= '0;
        end else begin
            convert_start <= cordic_done;
            if (cordic_done) begin
                convert_channel  <= cordic_channel;
                convert_exponent <= load_exponent;
                if (cordic_channel == 2'd3) cordic_busy <= 1'b0;
            end

            if (load) begin
                x              <= XY_BITS'(amp_word);
                load_exponent  <= exponent_valid[load_channel] ? host_word[31:24] : 8'h0;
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

    // Result captured before the next load overwrites x and y. The output is
    // x or y, negated in quadrants 2 and 3, so its magnitude needs only one
    // negation. A magnitude of 2^24 or more has one bit below the binary32
    // significand, and the same adder rounds it to nearest even by adding 2
    // when the two low bits of the magnitude are both set. The sum can reach
    // 2^25 + 1, so 26 bits are kept.
    logic signed [XY_BITS-1:0] selected;
    logic                      selected_negative;
    logic [XY_BITS-1:0]        inverted;
    logic                      round_up;
    logic                      result_negative;
    logic [25:0]               result_magnitude;

    assign selected          = quadrant[0] ? x : y;
    assign selected_negative = selected[XY_BITS-1];
    assign inverted          = selected ^ {XY_BITS{selected_negative}};
    assign round_up          = inverted[24] && selected[0] && (selected[1] ^ (selected_negative && selected[0]));

    always_ff @(posedge clk) begin
        if (rst) begin
            result_negative  <= 1'b0;
            result_magnitude <= '0;
        end else if (cordic_done) begin
            result_negative  <= selected_negative ^ quadrant[1];
            result_magnitude <= inverted + {24'h0, round_up, selected_negative};
        end
    end

    // ------------------------------------------------------------------------
    // Integer to binary32, one rounding
    // ------------------------------------------------------------------------

    // The converter output is +0 outside the cycle of its result
    source_convert u_convert (
        .clk       (clk),
        .rst       (rst),
        .start     (convert_start),
        .negative  (result_negative),
        .magnitude (result_magnitude),
        .exponent  (convert_exponent),
        .result    (converted)
    );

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

    // ------------------------------------------------------------------------
    // Tables
    // ------------------------------------------------------------------------

    // The four tables form one 2048-word memory, which maps to four DP16KD
    // of 2048 x 9, each holding one byte of every entry. A cycle without a
    // read clears the output register, so the read data can be merged into
    // the value bus with an OR and is seen only in the cycle after its read.
    logic        host_table_read;
    logic        table_enable;
    logic [10:0] table_address;
    logic [31:0] table_memory [2048];

    assign engine_busy     = load || lookup || convert_done[0];
    assign host_table_read = read_serve && table_hit;
    assign table_enable    = lookup ? mode[cordic_channel] == MODE_TABLE : host_table_read;
    assign table_address   = lookup ? {cordic_channel, angle_phase[25:17]} : {channel, offset[8:0]};

    always_ff @(posedge clk) begin
        if (req && we && table_hit) table_memory[{channel, offset[8:0]}] <= wdata;
    end

    always_ff @(posedge clk) begin
        if (!table_enable) table_q <= '0;
        else               table_q <= table_memory[table_address];
    end

    // ------------------------------------------------------------------------
    // Value bus and output registers
    // ------------------------------------------------------------------------

    // A channel's MODE is read once, in its lookup cycle. In the next cycle
    // the channel's word takes VALUE, its table entry or +0, and a sine
    // replaces it when its conversion is done.
    logic [3:0]  sine_mode;
    logic [31:0] value_bus;
    logic [3:0][31:0] next_value;
    logic        output_load;

    always_ff @(posedge clk) begin
        if (rst) visit_mode <= '0;
        else if (lookup) visit_mode <= mode[cordic_channel];
    end

    assign dc_lookup = lookup && mode[cordic_channel] == MODE_DC && value_valid[cordic_channel];
    assign value_bus = rdata;

    for (genvar c = 0; c < 4; c++) begin : g_output
        logic visit_write;
        logic sine_write;

        assign visit_write = visit && cordic_channel == c;
        assign sine_write  = convert_done[1] && write_channel == c && sine_mode[c];

        always_ff @(posedge clk) begin
            if (rst) begin
                sine_mode[c]  <= 1'b0;
                next_value[c] <= '0;
            end else begin
                if (visit_write) sine_mode[c] <= visit_mode == MODE_SINE;
                if (visit_write || sine_write) next_value[c] <= value_bus;
            end
        end
    end

    // Loaded at the end of cycle 89, one cycle after the last conversion, so
    // src(n+1) is in place from cycle 0 of step n.
    always_ff @(posedge clk) begin
        if (rst) output_load <= 1'b0;
        else     output_load <= convert_done[1] && write_channel == 2'd3;
    end

    always_ff @(posedge clk) begin
        if (rst)              src_out <= '0;
        else if (output_load) src_out <= next_value;
    end

endmodule
