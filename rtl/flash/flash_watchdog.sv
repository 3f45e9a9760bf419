// ============================================================================
// flash_watchdog.sv  Update image watchdog on the internal oscillator
// ============================================================================

// Every flop of this module takes its value from configuration and has no
// reset, so that no clock, lock or domain reset of the image can hold it.
module flash_watchdog #(
    parameter int TIMEOUT_BITS = 25
) (
    input  logic        clk_watchdog,

    input  logic        lock_a,
    input  logic        lock_b,
    input  logic [4:0]  domains_held,
    input  logic        release_toggle,

    output logic        fire,
    output logic        near,
    output logic        stable,
    output logic        released,
    output logic [24:0] snapshot,
    output logic        snapshot_toggle
);

    localparam int STABLE_BITS = TIMEOUT_BITS - 4;

    // The snapshot starts at the full count, so WD_REMAINING never reads 0
    // while armed
    /* verilator lint_off PROCASSINIT */
    logic [TIMEOUT_BITS-1:0] count          = '0;
    logic                    expired        = 1'b0;
    logic                    near_flag      = 1'b0;
    logic [6:0]              ready_meta     = '0;
    logic [6:0]              ready_sync     = '0;
    logic                    release_meta   = 1'b0;
    logic                    release_sync   = 1'b0;
    logic                    release_seen   = 1'b0;
    logic                    released_flag  = 1'b0;
    logic [STABLE_BITS:0]    stable_count   = '0;
    logic [3:0]              divider        = '0;
    logic [TIMEOUT_BITS-1:0] snapshot_value = '1;
    logic                    snapshot_flip  = 1'b0;
    /* verilator lint_on PROCASSINIT */

    // Synchronizers
    always_ff @(posedge clk_watchdog) begin
        ready_meta   <= {lock_a, lock_b, domains_held};
        ready_sync   <= ready_meta;
        release_meta <= release_toggle;
        release_sync <= release_meta;
    end

    // Timeout of 2^TIMEOUT_BITS cycles, held expired until configuration restarts
    always_ff @(posedge clk_watchdog) begin
        release_seen <= release_sync;
        if (release_sync != release_seen) released_flag <= 1'b1;

        if (!released_flag && !expired) begin
            if (&count) expired <= 1'b1;
            else        count   <= count + 1'b1;
        end

        // Near leaves from a flop, because the decode of the top three count
        // bits can pulse where two of them change at once
        near_flag <= &count[TIMEOUT_BITS-1:TIMEOUT_BITS-3];
    end

    // Locks and resets stable for a sixteenth of the timeout
    always_ff @(posedge clk_watchdog) begin
        if (!(ready_sync[6] && ready_sync[5] && !(|ready_sync[4:0])))
            stable_count <= '0;
        else if (!stable_count[STABLE_BITS])
            stable_count <= stable_count + 1'b1;
    end

    // Remaining cycles, copied every 16 cycles for clk_host
    always_ff @(posedge clk_watchdog) begin
        divider <= divider + 1'b1;
        if (&divider) begin
            snapshot_value <= (released_flag || expired) ? '0 : ~count;
            snapshot_flip  <= !snapshot_flip;
        end
    end

    assign fire            = expired;
    assign near            = near_flag;
    assign stable          = stable_count[STABLE_BITS];
    assign released        = released_flag;
    assign snapshot        = 25'(snapshot_value);
    assign snapshot_toggle = snapshot_flip;

endmodule
