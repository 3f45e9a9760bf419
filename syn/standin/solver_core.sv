// ============================================================================
// solver_core.sv  Solver stand-in for timing the periphery alone
// ============================================================================

// Keeps the ports, the step timebase and a register echo of solver_core so
// the periphery, its crossings and the pins can be placed and routed while
// the four tiles do not fit the device. It is never part of the image.
module solver_core (
  input  logic         clk,
  input  logic         rst,
  input  logic         sb_req,
  input  logic         sb_we,
  input  logic [23:0]  sb_addr,
  input  logic [31:0]  sb_wdata,
  output logic         sb_ack,
  output logic [31:0]  sb_rdata,
  input  logic         run,
  input  logic         clear,
  output logic         running,
  output logic         stepping,
  output logic [6:0]   cycle,
  output logic [31:0]  step,
  output logic         step_start,
  output logic         sample_req,
  input  logic [31:0]  gate_levels,
  input  logic [511:0] src_values,
  input  logic [8:0]   probe_sel,
  output logic [31:0]  probe_value,
  output logic [3:0]   overflow,
  output logic [3:0]   unloaded
);

  logic [1:0]  mode;
  logic [3:0]  drain_count;
  logic [31:0] memory [256];
  logic        request;
  logic [31:0] mix;
  logic [8:0]  select;

  // Timebase with the drain, and a register echo
  always_ff @(posedge clk) begin
    if (rst) begin
      mode        <= 2'd0;
      cycle       <= '0;
      step        <= '1;
      drain_count <= '0;
      running     <= 1'b0;
      stepping    <= 1'b0;
    end else if (mode == 2'd0) begin
      cycle <= '0;
      if (clear) step <= '1;
      if (run) begin
        mode     <= 2'd1;
        running  <= 1'b1;
        stepping <= 1'b1;
      end
    end else if (mode == 2'd3) begin
      drain_count <= drain_count + 1'b1;
      if (drain_count == 4'd15) begin
        mode    <= 2'd0;
        running <= 1'b0;
      end
    end else if (cycle == 7'd89) begin
      cycle <= '0;
      if (run) begin
        mode <= 2'd2;
        step <= step + 1'b1;
      end else begin
        mode     <= 2'd3;
        stepping <= 1'b0;
      end
    end else begin
      cycle <= cycle + 1'b1;
    end

    request <= sb_req;
    sb_ack  <= request;
    if (sb_req && sb_we) memory[sb_addr[7:0]] <= sb_wdata;
    sb_rdata <= memory[sb_addr[7:0]];
  end

  // Inputs folded into the probe value
  always_ff @(posedge clk) begin
    mix         <= mix ^ src_values[32 * cycle[3:0] +: 32] ^ gate_levels;
    select      <= probe_sel;
    probe_value <= mix ^ {23'h0, select};
  end

  assign step_start = stepping && cycle == 7'd0;
  assign sample_req = stepping && cycle == 7'd80;
  assign overflow   = mix[3:0];
  assign unloaded   = mix[7:4];

endmodule
