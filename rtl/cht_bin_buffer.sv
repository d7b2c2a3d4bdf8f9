// ============================================================================
// cht_bin_buffer.sv   Ping-pong buffer of tracked received bins
// ============================================================================

module cht_bin_buffer (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        en,
  input  logic        scan_en,
  input  logic        bb_we,
  input  logic        bb_bank,
  input  logic [6:0]  bb_addr,
  input  logic [47:0] bb_wdata,
  input  logic        bin_read,
  input  logic        bin_read_bank,
  input  logic [6:0]  bin_read_addr,
  output logic [47:0] bin_read_data
);

  logic [1:0]  bank_ce;
  logic [1:0]  bank_we;
  logic [6:0]  bank_addr [0:1];
  logic [63:0] bank_wdata [0:1];
  logic [63:0] bank_rdata [0:1];

  // ==========================================================================
  // Port arbitration
  // ==========================================================================

  // A write that meets a read of its bank waits one cycle. Reads and writes
  // each come L >= 2 enabled cycles apart, and a decision trails its bin by
  // at least 8 cycles, so the held write never meets a read of its address.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        read_here;
    logic        write_here;
    logic        conflict;
    logic        held_valid;
    logic [6:0]  held_addr;
    logic [47:0] held_data;
    logic        held_clock;

    assign read_here  = bin_read & (bin_read_bank == 1'(b));
    assign write_here = bb_we & (bb_bank == 1'(b));
    assign conflict   = read_here & write_here;

    always_ff @(posedge clk) begin
      if (core_rst) begin
        held_valid <= 1'b0;
      end else if (en) begin
        held_valid <= conflict;
      end
    end

    cht_clock_gate u_held_gate (
      .clk         (clk),
      .enable      ((en & conflict) | core_rst),
      .test_enable (scan_en),
      .gclk        (held_clock)
    );

    always_ff @(posedge held_clock) begin
      held_addr <= bb_addr;
      held_data <= bb_wdata;
    end

    always_comb begin
      if (held_valid) begin
        bank_ce[b]    = en;
        bank_we[b]    = 1'b1;
        bank_addr[b]  = held_addr;
        bank_wdata[b] = {16'd0, held_data};
      end else if (read_here) begin
        bank_ce[b]    = en;
        bank_we[b]    = 1'b0;
        bank_addr[b]  = bin_read_addr;
        bank_wdata[b] = {16'd0, bb_wdata};
      end else begin
        bank_ce[b]    = write_here & en;
        bank_we[b]    = 1'b1;
        bank_addr[b]  = bb_addr;
        bank_wdata[b] = {16'd0, bb_wdata};
      end
    end
  end

  // ==========================================================================
  // Memories
  // ==========================================================================

  cht_sram u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  cht_sram u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  // Read bank select, held with the memory outputs until the next read
  logic read_bank_q;

  always_ff @(posedge clk) begin
    if (en & bin_read) begin
      read_bank_q <= bin_read_bank;
    end
  end

  assign bin_read_data = read_bank_q ? bank_rdata[1][47:0] : bank_rdata[0][47:0];

endmodule
