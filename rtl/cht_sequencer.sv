// ============================================================================
// cht_sequencer.sv   Stall register, initialization sweep, active configuration
// ============================================================================

module cht_sequencer #(
  parameter  int TRACKED_BINS = 64,
  localparam int SPACING_BITS = (TRACKED_BINS == 128) ? 2 : (TRACKED_BINS == 64) ? 3 : 4
) (
  input  logic                    clk,
  input  logic                    core_rst,
  input  logic                    scan_en,
  input  logic                    stall,
  output logic                    en,
  output logic                    east_en,

  output logic                    core_ready,
  output logic                    core_notice,
  output logic                    sweep_active,
  output logic                    sweep_we,
  output logic [6:0]              sweep_addr,

  input  logic                    bin_block_start,
  output logic [SPACING_BITS-1:0] next_offset,
  input  logic                    dec_block_start,
  input  logic                    dec_busy,
  input  logic                    window_busy,

  input  logic                    commit_request,
  input  logic [15:0]             hold_lambda,
  input  logic [16:0]             hold_lambda_inv,
  input  logic [5:0]              hold_tau,
  output logic                    commit_ack,

  output logic [5:0]              tau_active,
  output logic [15:0]             blk_lambda,
  output logic [16:0]             blk_lambda_inv,

  input  logic                    snapshot_echo,
  output logic                    snapshot_toggle,
  output logic [15:0]             snapshot_blocks,
  output logic [15:0]             snapshot_lambda,
  output logic [5:0]              snapshot_tau
);

  localparam logic [15:0] DEFAULT_LAMBDA     = 16'hFAE1;
  localparam logic [16:0] DEFAULT_LAMBDA_INV = 17'h10539;
  localparam logic [5:0]  DEFAULT_TAU        = 6'd0;
  localparam logic [6:0]  LAST_WORD          = 7'd127;
  localparam logic [6:0]  NOTICE_LAST_WORD   = 7'd63;

  // ==========================================================================
  // Stall register
  // ==========================================================================
  logic stall_q;

  // Not held by the stall. It clears in reset, so the reset acts even while
  // the stall pin is high.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= stall;
    end
  end

  assign en = ~stall_q;

  // A second copy of the stall register drives only the two east valids. The
  // first reaches hundreds of enables, and its net would eat the output budget.
  logic stall_east_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      stall_east_q <= 1'b0;
    end else begin
      stall_east_q <= stall;
    end
  end

  assign east_en = ~stall_east_q;

  // ==========================================================================
  // Initialization sweep
  // ==========================================================================
  // The reset notice stays up for the first half of the sweep, so that the
  // register side sees even a short core reset and recommits in the sweep.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      core_ready  <= 1'b0;
      core_notice <= 1'b1;
      sweep_addr  <= 7'd0;
    end else if (en && sweep_active) begin
      sweep_addr <= sweep_addr + 7'd1;
      if (sweep_addr == NOTICE_LAST_WORD) begin
        core_notice <= 1'b0;
      end
      if (sweep_addr == LAST_WORD) begin
        core_ready <= 1'b1;
      end
    end
  end

  assign sweep_active = ~core_ready;
  assign sweep_we     = sweep_active & ~core_rst;

  // ==========================================================================
  // Bin block counter
  // ==========================================================================
  logic [SPACING_BITS-1:0] block_count;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      block_count <= '0;
    end else if (bin_block_start) begin
      block_count <= block_count + 1'b1;
    end
  end

  assign next_offset = block_count;

  // ==========================================================================
  // Commit copy
  // ==========================================================================
  logic        commit_seen;
  logic        commit_copy;
  logic        active_clk;
  logic [15:0] lambda_active;
  logic [16:0] lambda_inv_active;

  cht_sync u_commit_sync (
    .clk   (clk),
    .rst_n (~core_rst),
    .d     (commit_request),
    .q     (commit_seen)
  );

  // The hold register is stable while the request is up, so it is read directly
  assign commit_copy = en & commit_seen & ~commit_ack & (sweep_active | dec_block_start | ~(dec_busy | window_busy));

  cht_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (commit_copy | core_rst),
    .test_enable (scan_en),
    .gclk        (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (core_rst) begin
      lambda_active     <= DEFAULT_LAMBDA;
      lambda_inv_active <= DEFAULT_LAMBDA_INV;
      tau_active        <= DEFAULT_TAU;
    end else begin
      lambda_active     <= hold_lambda;
      lambda_inv_active <= hold_lambda_inv;
      tau_active        <= hold_tau;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      commit_ack <= 1'b0;
    end else if (en) begin
      if (commit_copy) begin
        commit_ack <= 1'b1;
      end else if (!commit_seen) begin
        commit_ack <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Decision block values
  // ==========================================================================
  logic        block_clk;
  logic [15:0] blocks_taken;

  cht_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (en & dec_block_start | core_rst),
    .test_enable (scan_en),
    .gclk        (block_clk)
  );

  // A copy in the start cycle already applies to the starting block
  always_ff @(posedge block_clk) begin
    blk_lambda     <= commit_copy ? hold_lambda : lambda_active;
    blk_lambda_inv <= commit_copy ? hold_lambda_inv : lambda_inv_active;
  end

  always_ff @(posedge block_clk) begin
    if (core_rst) begin
      blocks_taken <= 16'd0;
    end else begin
      blocks_taken <= blocks_taken + 16'd1;
    end
  end

  // ==========================================================================
  // Status snapshot
  // ==========================================================================
  logic echo_seen;
  logic snapshot_free;
  logic snapshot_clk;

  cht_sync u_echo_sync (
    .clk   (clk),
    .rst_n (~core_rst),
    .d     (snapshot_echo),
    .q     (echo_seen)
  );

  // A new snapshot is taken each time the register side has echoed the last
  assign snapshot_free = en & (snapshot_toggle == echo_seen);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      snapshot_toggle <= 1'b0;
    end else if (snapshot_free) begin
      snapshot_toggle <= ~snapshot_toggle;
    end
  end

  cht_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_free | core_rst),
    .test_enable (scan_en),
    .gclk        (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_blocks <= blocks_taken;
    snapshot_lambda <= lambda_active;
    snapshot_tau    <= tau_active;
  end

endmodule
