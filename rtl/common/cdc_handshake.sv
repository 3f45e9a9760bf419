// ============================================================================
// cdc_handshake.sv  Request and acknowledge toggle bridge with timeout
// ============================================================================

module cdc_handshake #(
    parameter int PAYLOAD  = 57,
    parameter int RESPONSE = 33,
    parameter int TIMEOUT  = 255
) (
    input  logic                clk_a,
    input  logic                rst_a,
    /* verilator lint_off SYNCASYNCNET */
    input  logic                hold_a,
    /* verilator lint_on SYNCASYNCNET */
    input  logic                a_req,
    input  logic [PAYLOAD-1:0]  a_payload,
    output logic                a_ack,
    output logic [RESPONSE-1:0] a_resp,
    output logic                a_err,
    output logic                a_held,

    input  logic                clk_b,
    input  logic                hold_b,
    output logic                b_strobe,
    output logic [PAYLOAD-1:0]  b_payload,
    input  logic                b_done,
    input  logic [RESPONSE-1:0] b_resp
);

    localparam logic STATE_IDLE = 1'b0;
    localparam logic STATE_WAIT = 1'b1;

    // ------------------------------------------------------------------------
    // Initiator half, held with the pair
    // ------------------------------------------------------------------------

    logic                req_toggle;
    logic                ack_seen;
    logic                pending;
    logic                issue;
    logic                done;
    logic [PAYLOAD-1:0]  payload_q;
    logic                ack_toggle;
    logic [RESPONSE-1:0] resp_q;

    sync_bits u_ack_sync (.clk(clk_a), .rst(hold_a), .d(ack_toggle), .q(ack_seen));

    always_ff @(posedge clk_a or posedge hold_a) begin
        if (hold_a) begin
            req_toggle <= 1'b0;
            pending    <= 1'b0;
        end else if (issue) begin
            req_toggle <= ~req_toggle;
            pending    <= 1'b1;
        end else if (done) begin
            pending    <= 1'b0;
        end
    end

    always_ff @(posedge clk_a) begin
        if (issue) payload_q <= a_payload;
    end

    assign done = pending && (ack_seen == req_toggle);

    // ------------------------------------------------------------------------
    // Initiator front, in the initiator domain reset
    // ------------------------------------------------------------------------

    // The front sees the pair hold only through this synchronizer. A request
    // issued in the two cycles before it rises is answered from WAIT.
    logic                       held;
    logic                       state;
    logic [$clog2(TIMEOUT+1)-1:0] timer;

    sync_bits #(.RESET_ONE(1'b1)) u_hold_sync (.clk(clk_a), .rst(rst_a), .d(hold_a), .q(held));

    assign issue  = (state == STATE_IDLE) && a_req && !a_ack && !held && !pending;
    assign a_held = held;

    always_ff @(posedge clk_a or posedge rst_a) begin
        if (rst_a) begin
            state  <= STATE_IDLE;
            timer  <= '0;
            a_ack  <= 1'b0;
            a_err  <= 1'b0;
            a_resp <= '0;
        end else begin
            a_ack <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    timer <= '0;
                    if (a_req && !a_ack) begin
                        if (held || pending) begin
                            a_ack  <= 1'b1;
                            a_err  <= 1'b1;
                            a_resp <= '0;
                        end else begin
                            state  <= STATE_WAIT;
                        end
                    end
                end
                default: begin
                    timer <= timer + 1'b1;
                    if (done) begin
                        a_ack  <= 1'b1;
                        a_err  <= 1'b0;
                        a_resp <= resp_q;
                        state  <= STATE_IDLE;
                    end else if (held || timer == TIMEOUT[$bits(timer)-1:0]) begin
                        a_ack  <= 1'b1;
                        a_err  <= 1'b1;
                        a_resp <= '0;
                        state  <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Target half
    // ------------------------------------------------------------------------

    logic req_seen;
    logic active;

    sync_bits u_req_sync (.clk(clk_b), .rst(hold_b), .d(req_toggle), .q(req_seen));

    always_ff @(posedge clk_b or posedge hold_b) begin
        if (hold_b) begin
            ack_toggle <= 1'b0;
            active     <= 1'b0;
            b_strobe   <= 1'b0;
            resp_q     <= '0;
        end else begin
            b_strobe <= 1'b0;
            if (!active && req_seen != ack_toggle) begin
                active   <= 1'b1;
                b_strobe <= 1'b1;
            end else if (active && b_done) begin
                resp_q     <= b_resp;
                ack_toggle <= ~ack_toggle;
                active     <= 1'b0;
            end
        end
    end

    assign b_payload = payload_q;

endmodule
