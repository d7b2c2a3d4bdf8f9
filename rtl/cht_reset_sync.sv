// ============================================================================
// cht_reset_sync.sv   Reset synchronizer, asynchronous assert, synchronous release
// ============================================================================

module cht_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic q
);

  logic first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      q     <= 1'b0;
    end else begin
      first <= 1'b1;
      q     <= first;
    end
  end

endmodule
