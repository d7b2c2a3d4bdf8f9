// ============================================================================
// fakeram7_128x64.sv   Behavioural model of the 128x64 single-port SRAM
// ============================================================================

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] words [128];

  // Write port
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      words[addr_in] <= wd_in;
    end
  end

  // Read data changes only on a read edge and is held while ce_in is low,
  // as the compiled macro does.
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= words[addr_in];
    end
  end

endmodule
