// ============================================================================
// cht_sync.sv   Two-flop synchronizer for one crossing bit
// ============================================================================

module cht_sync #(
  // Value of both flops in reset: the value that the receiving side assumes
  // until the input has crossed
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first;

  // Reset of the receiving domain, applied synchronously
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= RESET_VALUE;
      q     <= RESET_VALUE;
    end else begin
      first <= d;
      q     <= first;
    end
  end

endmodule
