// Reset synchronizer. The pin passes two plain flops, so the reset asserts and releases at
// clock edges. port_reset clears the port registers one edge ahead of reset, which clears the
// logic behind them, so no port takes a transfer at an edge at which that logic is cleared.
// It holds until reset is released, so the ports and the logic leave reset at the same edge.
module hl_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic port_reset,
  output logic reset
);

  logic stage_1_n;
  logic stage_2_n;

  always_ff @(posedge clk) begin
    stage_1_n <= reset_n;
    stage_2_n <= stage_1_n;
    reset <= !stage_2_n;
  end

  assign port_reset = !stage_2_n || reset;

endmodule

// Core reset seen from the ring domain. The asynchronous clear catches a core reset shorter
// than a ring cycle, and two plain flops follow it, so ring logic reads only a ring_clk register.
// The catch is the only flop with an asynchronous clear, so it stays out of the scan chains.
module hl_reset_catch (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic caught_n;
  logic stage_1_n;
  logic stage_2_n;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      caught_n <= 1'b0;
    end else begin
      caught_n <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    stage_1_n <= caught_n;
    stage_2_n <= stage_1_n;
  end

  assign reset = !stage_2_n;

endmodule
