// ============================================================================
// cht_sync.sv   Two-flop synchronizer for one crossing bit
// ============================================================================

module cht_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first;

  // Reset of the receiving domain, applied synchronously
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= 1'b0;
      q     <= 1'b0;
    end else begin
      first <= d;
      q     <= first;
    end
  end

endmodule
