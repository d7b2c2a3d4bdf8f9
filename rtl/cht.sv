// ============================================================================
// cht.sv   Channel tracker top level
// ============================================================================

module cht #(
  parameter int TRACKED_BINS = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         bin_valid,
  input  logic [8:0]   bin_index,
  input  logic [95:0]  bin_data,
  input  logic         dec_valid,
  input  logic [8:0]   dec_index,
  input  logic [95:0]  dec_data,
  input  logic         guard_valid,
  input  logic [79:0]  guard_data,
  input  logic         stall,

  output logic         mat_valid,
  output logic [8:0]   mat_index,
  output logic [111:0] mat_data,
  output logic         phasor_valid,
  output logic [95:0]  phasor_data,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  localparam int SPACING_BITS = (TRACKED_BINS == 64) ? 3 : 4;

  // The shared update schedule needs a slot of at least four cycles and the
  // ingress decodes the spacings of G = 32 and 64 only (specification,
  // section 1), so elaboration stops at any other G.
  if (TRACKED_BINS != 32 && TRACKED_BINS != 64) begin : g_tracked_bins_check
    $fatal(1, "cht: TRACKED_BINS = %0d is not supported; build at 32 or 64", TRACKED_BINS);
  end

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic core_rst_n;
  logic core_rst;
  logic cfg_rst_n_sync;
  logic cfg_rst;

  cht_reset_sync u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .q     (core_rst_n)
  );

  cht_reset_sync u_cfg_reset (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .q     (cfg_rst_n_sync)
  );

  assign core_rst = ~core_rst_n;
  assign cfg_rst  = ~cfg_rst_n_sync;

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  logic                    en;
  logic                    east_en;
  logic                    core_ready;
  logic                    core_notice;
  logic                    sweep_active;
  logic                    sweep_we;
  logic [6:0]              sweep_addr;
  logic                    bin_block_start;
  logic [SPACING_BITS-1:0] next_offset;
  logic                    dec_block_start;
  logic                    dec_block_first;
  logic                    dec_block_parity;
  logic                    bin_block_parity_now;
  logic                    bin_block_started;
  logic                    bin_block_parity;
  logic                    dec_busy;
  logic                    refuse_toggle;
  logic                    window_busy;
  logic                    commit_request;
  logic [15:0]             hold_lambda;
  logic [16:0]             hold_lambda_inv;
  logic [5:0]              hold_tau;
  logic                    commit_ack;
  logic [5:0]              tau_active;
  logic [15:0]             blk_lambda;
  logic [16:0]             blk_lambda_inv;
  logic                    snapshot_echo;
  logic                    snapshot_toggle;
  logic [15:0]             snapshot_blocks;
  logic [15:0]             snapshot_lambda;
  logic [5:0]              snapshot_tau;

  cht_sequencer #(
    .TRACKED_BINS (TRACKED_BINS)
  ) u_sequencer (
    .clk             (clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .stall           (stall),
    .en              (en),
    .east_en         (east_en),
    .core_ready      (core_ready),
    .core_notice     (core_notice),
    .sweep_active    (sweep_active),
    .sweep_we        (sweep_we),
    .sweep_addr      (sweep_addr),
    .bin_block_start (bin_block_start),
    .next_offset     (next_offset),
    .dec_block_start (dec_block_start),
    .dec_busy        (dec_busy),
    .window_busy     (window_busy),
    .commit_request  (commit_request),
    .hold_lambda     (hold_lambda),
    .hold_lambda_inv (hold_lambda_inv),
    .hold_tau        (hold_tau),
    .commit_ack      (commit_ack),
    .tau_active      (tau_active),
    .blk_lambda      (blk_lambda),
    .blk_lambda_inv  (blk_lambda_inv),
    .snapshot_echo   (snapshot_echo),
    .snapshot_toggle (snapshot_toggle),
    .snapshot_blocks (snapshot_blocks),
    .snapshot_lambda (snapshot_lambda),
    .snapshot_tau    (snapshot_tau)
  );

  // ==========================================================================
  // West ports
  // ==========================================================================
  logic        bb_we;
  logic        bb_bank;
  logic [6:0]  bb_addr;
  logic [47:0] bb_wdata;
  logic        upd_valid;
  logic [8:0]  upd_index;
  logic [6:0]  upd_slot;
  logic        upd_bank;
  logic [47:0] upd_d;
  logic        guard_valid_q;
  logic [79:0] guard_data_q;

  cht_ingress #(
    .TRACKED_BINS (TRACKED_BINS)
  ) u_ingress (
    .clk             (clk),
    .core_rst        (core_rst),
    .en              (en),
    .scan_en         (scan_en),
    .core_ready      (core_ready),
    .next_offset     (next_offset),
    .bin_valid       (bin_valid),
    .bin_index       (bin_index),
    .bin_data        (bin_data),
    .dec_valid       (dec_valid),
    .dec_index       (dec_index),
    .dec_data        (dec_data),
    .guard_valid     (guard_valid),
    .guard_data      (guard_data),
    .bin_block_start (bin_block_start),
    .dec_busy        (dec_busy),
    .refuse_toggle   (refuse_toggle),
    .bb_we           (bb_we),
    .bb_bank         (bb_bank),
    .bb_addr         (bb_addr),
    .bb_wdata        (bb_wdata),
    .upd_valid       (upd_valid),
    .upd_index       (upd_index),
    .upd_slot        (upd_slot),
    .upd_bank        (upd_bank),
    .upd_d           (upd_d),
    .dec_block_start (dec_block_start),
    .dec_block_first (dec_block_first),
    .dec_block_parity (dec_block_parity),
    .bin_block_parity_now (bin_block_parity_now),
    .bin_block_started (bin_block_started),
    .bin_block_parity (bin_block_parity),
    .guard_valid_q   (guard_valid_q),
    .guard_data_q    (guard_data_q)
  );

  // ==========================================================================
  // Phase tracking
  // ==========================================================================
  logic [95:0] applied_phasor;
  logic        phasor_valid_q;
  logic [95:0] phasor_data_q;

  cht_phase u_phase (
    .clk             (clk),
    .core_rst        (core_rst),
    .en              (en),
    .scan_en         (scan_en),
    .guard_valid_q   (guard_valid_q),
    .guard_data_q    (guard_data_q),
    .core_ready      (core_ready),
    .tau_active      (tau_active),
    .dec_block_start (dec_block_start),
    .dec_block_first (dec_block_first),
    .dec_block_parity (dec_block_parity),
    .bin_block_start (bin_block_start),
    .bin_block_parity_now (bin_block_parity_now),
    .bin_block_started (bin_block_started),
    .bin_block_parity (bin_block_parity),
    .applied_phasor  (applied_phasor),
    .phasor_valid_q  (phasor_valid_q),
    .phasor_data_q   (phasor_data_q),
    .window_busy     (window_busy)
  );

  // ==========================================================================
  // Bin buffer, state banks and update pipeline
  // ==========================================================================
  logic         bin_read;
  logic         bin_read_bank;
  logic [6:0]   bin_read_addr;
  logic [47:0]  bin_read_data;
  logic         state_read;
  logic [6:0]   state_read_addr;
  logic [55:0]  state_h_row0;
  logic [55:0]  state_h_row1;
  logic [35:0]  state_p_diag;
  logic [35:0]  state_p_off;
  logic [31:0]  state_carry;
  logic         h_write;
  logic [6:0]   h_write_addr;
  logic [55:0]  h_row0_wdata;
  logic [55:0]  h_row1_wdata;
  logic         p_write;
  logic [6:0]   p_write_addr;
  logic [35:0]  p_diag_wdata;
  logic [35:0]  p_off_wdata;
  logic [31:0]  carry_wdata;
  logic         mat_valid_q;

  cht_bin_buffer u_bin_buffer (
    .clk           (clk),
    .core_rst      (core_rst),
    .en            (en),
    .scan_en       (scan_en),
    .bb_we         (bb_we),
    .bb_bank       (bb_bank),
    .bb_addr       (bb_addr),
    .bb_wdata      (bb_wdata),
    .bin_read      (bin_read),
    .bin_read_bank (bin_read_bank),
    .bin_read_addr (bin_read_addr),
    .bin_read_data (bin_read_data)
  );

  cht_state_banks u_state (
    .clk             (clk),
    .core_rst        (core_rst),
    .en              (en),
    .scan_en         (scan_en),
    .sweep_active    (sweep_active),
    .sweep_we        (sweep_we),
    .sweep_addr      (sweep_addr),
    .state_read      (state_read),
    .state_read_addr (state_read_addr),
    .state_h_row0    (state_h_row0),
    .state_h_row1    (state_h_row1),
    .state_p_diag    (state_p_diag),
    .state_p_off     (state_p_off),
    .state_carry     (state_carry),
    .h_write         (h_write),
    .h_write_addr    (h_write_addr),
    .h_row0_wdata    (h_row0_wdata),
    .h_row1_wdata    (h_row1_wdata),
    .p_write         (p_write),
    .p_write_addr    (p_write_addr),
    .p_diag_wdata    (p_diag_wdata),
    .p_off_wdata     (p_off_wdata),
    .carry_wdata     (carry_wdata)
  );

  cht_rls #(
    .TRACKED_BINS (TRACKED_BINS)
  ) u_rls (
    .clk             (clk),
    .core_rst        (core_rst),
    .en              (en),
    .scan_en         (scan_en),
    .upd_valid       (upd_valid),
    .upd_index       (upd_index),
    .upd_slot        (upd_slot),
    .upd_bank        (upd_bank),
    .upd_d           (upd_d),
    .applied_phasor  (applied_phasor),
    .blk_lambda      (blk_lambda),
    .blk_lambda_inv  (blk_lambda_inv),
    .bin_read        (bin_read),
    .bin_read_bank   (bin_read_bank),
    .bin_read_addr   (bin_read_addr),
    .bin_read_data   (bin_read_data),
    .state_read      (state_read),
    .state_read_addr (state_read_addr),
    .state_h_row0    (state_h_row0),
    .state_h_row1    (state_h_row1),
    .state_p_diag    (state_p_diag),
    .state_p_off     (state_p_off),
    .state_carry     (state_carry),
    .h_write         (h_write),
    .h_write_addr    (h_write_addr),
    .h_row0_wdata    (h_row0_wdata),
    .h_row1_wdata    (h_row1_wdata),
    .p_write         (p_write),
    .p_write_addr    (p_write_addr),
    .p_diag_wdata    (p_diag_wdata),
    .p_off_wdata     (p_off_wdata),
    .carry_wdata     (carry_wdata),
    .mat_valid_q     (mat_valid_q),
    .mat_index_q     (mat_index),
    .mat_data_q      (mat_data)
  );

  // ==========================================================================
  // Register file
  // ==========================================================================
  cht_regs u_regs (
    .cfg_clk         (cfg_clk),
    .cfg_rst         (cfg_rst),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .commit_request  (commit_request),
    .hold_lambda     (hold_lambda),
    .hold_lambda_inv (hold_lambda_inv),
    .hold_tau        (hold_tau),
    .commit_ack      (commit_ack),
    .core_notice     (core_notice),
    .core_ready      (core_ready),
    .snapshot_toggle (snapshot_toggle),
    .snapshot_blocks (snapshot_blocks),
    .snapshot_lambda (snapshot_lambda),
    .snapshot_tau    (snapshot_tau),
    .snapshot_echo   (snapshot_echo),
    .refuse_toggle   (refuse_toggle)
  );

  // ==========================================================================
  // East valids and scan
  // ==========================================================================
  // East valids drop in a stalled cycle, so each beat is presented once
  assign mat_valid    = mat_valid_q & east_en;
  assign phasor_valid = phasor_valid_q & east_en;
  assign phasor_data  = phasor_data_q;

  // Scan chains are stitched in layout
  assign scan_out = 16'd0;

endmodule
