// Asynchronous assertion, synchronous release. These two flops are the only ones
// with an asynchronous clear, so they stay out of the scan chains.
module hl_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic stage_1_n;
  logic stage_2_n;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_1_n <= 1'b0;
      stage_2_n <= 1'b0;
    end else begin
      stage_1_n <= 1'b1;
      stage_2_n <= stage_1_n;
    end
  end

  assign reset = !stage_2_n;

endmodule
