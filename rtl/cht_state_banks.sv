// ============================================================================
// cht_state_banks.sv   Channel rows and state memories with write hold
// ============================================================================

module cht_state_banks (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        en,
  input  logic        scan_en,
  input  logic        sweep_active,
  input  logic        sweep_we,
  input  logic [6:0]  sweep_addr,
  input  logic        state_read,
  input  logic [6:0]  state_read_addr,
  output logic [55:0] state_h_row0,
  output logic [55:0] state_h_row1,
  output logic [35:0] state_p_diag,
  output logic [35:0] state_p_off,
  output logic [31:0] state_carry,
  input  logic        h_write,
  input  logic [6:0]  h_write_addr,
  input  logic [55:0] h_row0_wdata,
  input  logic [55:0] h_row1_wdata,
  input  logic        p_write,
  input  logic [6:0]  p_write_addr,
  input  logic [35:0] p_diag_wdata,
  input  logic [35:0] p_off_wdata,
  input  logic [31:0] carry_wdata
);

  // Bank order: h_row0, h_row1, p_diag, p_off. The P banks also hold the
  // rotation carries, those of row 0 with p_diag and of row 1 with p_off.
  localparam logic [63:0] P_DIAG_INIT = {28'd0, 18'd65536, 18'd65536};

  logic [3:0]  write_request;
  logic [6:0]  write_addr [0:3];
  logic [63:0] write_data [0:3];
  logic [63:0] sweep_data [0:3];
  logic [3:0]  bank_ce;
  logic [3:0]  bank_we;
  logic [6:0]  bank_addr [0:3];
  logic [63:0] bank_wdata [0:3];
  logic [63:0] bank_rdata [0:3];

  assign write_request = {p_write, p_write, h_write, h_write};
  assign write_addr[0] = h_write_addr;
  assign write_addr[1] = h_write_addr;
  assign write_addr[2] = p_write_addr;
  assign write_addr[3] = p_write_addr;
  assign write_data[0] = {8'd0, h_row0_wdata};
  assign write_data[1] = {8'd0, h_row1_wdata};
  assign write_data[2] = {12'd0, carry_wdata[15:0], p_diag_wdata};
  assign write_data[3] = {12'd0, carry_wdata[31:16], p_off_wdata};
  assign sweep_data[0] = '0;
  assign sweep_data[1] = '0;
  assign sweep_data[2] = P_DIAG_INIT;
  assign sweep_data[3] = '0;

  // ==========================================================================
  // Port arbitration
  // ==========================================================================

  // The read of an update slot takes the port and a write in the same cycle
  // waits one cycle. Reads and writes of a bank each come at least two
  // enabled cycles apart, so the held write never meets a read or a new write.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic        held_valid;
    logic [6:0]  held_addr;
    logic [63:0] held_data;
    logic        conflict;
    logic        held_clock;

    assign conflict = state_read & write_request[b] & ~sweep_active;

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
      held_addr <= write_addr[b];
      held_data <= write_data[b];
    end

    always_comb begin
      if (sweep_active) begin
        bank_ce[b]    = sweep_we & en;
        bank_we[b]    = 1'b1;
        bank_addr[b]  = sweep_addr;
        bank_wdata[b] = sweep_data[b];
      end else if (held_valid) begin
        bank_ce[b]    = en;
        bank_we[b]    = 1'b1;
        bank_addr[b]  = held_addr;
        bank_wdata[b] = held_data;
      end else if (state_read) begin
        bank_ce[b]    = en;
        bank_we[b]    = 1'b0;
        bank_addr[b]  = state_read_addr;
        bank_wdata[b] = write_data[b];
      end else begin
        bank_ce[b]    = write_request[b] & en;
        bank_we[b]    = 1'b1;
        bank_addr[b]  = write_addr[b];
        bank_wdata[b] = write_data[b];
      end
    end
  end

  // ==========================================================================
  // Memories
  // ==========================================================================

  cht_sram u_h_row0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  cht_sram u_h_row1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  cht_sram u_p_diag (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  cht_sram u_p_off (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  assign state_h_row0 = bank_rdata[0][55:0];
  assign state_h_row1 = bank_rdata[1][55:0];
  assign state_p_diag = bank_rdata[2][35:0];
  assign state_p_off  = bank_rdata[3][35:0];
  assign state_carry  = {bank_rdata[3][51:36], bank_rdata[2][51:36]};

endmodule
