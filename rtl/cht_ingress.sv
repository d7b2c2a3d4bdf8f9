// ============================================================================
// cht_ingress.sv   West port registers, bin selection and update launch
// ============================================================================

module cht_ingress #(
  parameter  int TRACKED_BINS = 64,
  localparam int SPACING_BITS = (TRACKED_BINS == 128) ? 2 : (TRACKED_BINS == 64) ? 3 : 4
) (
  input  logic                    clk,
  input  logic                    core_rst,
  input  logic                    en,
  input  logic                    scan_en,
  input  logic                    core_ready,
  input  logic [SPACING_BITS-1:0] next_offset,

  input  logic                    bin_valid,
  input  logic [8:0]              bin_index,
  input  logic [95:0]             bin_data,
  input  logic                    dec_valid,
  input  logic [8:0]              dec_index,
  input  logic [95:0]             dec_data,
  input  logic                    guard_valid,
  input  logic [79:0]             guard_data,

  output logic                    bin_block_start,
  output logic                    dec_busy,
  output logic                    refuse_toggle,

  output logic                    bb_we,
  output logic                    bb_bank,
  output logic [6:0]              bb_addr,
  output logic [47:0]             bb_wdata,

  output logic                    upd_valid,
  output logic [8:0]              upd_index,
  output logic [6:0]              upd_slot,
  output logic                    upd_bank,
  output logic [47:0]             upd_d,
  output logic                    dec_block_start,
  output logic                    dec_block_first,
  output logic                    dec_block_parity,
  output logic                    bin_block_parity_now,
  output logic                    bin_block_started,
  output logic                    bin_block_parity,

  output logic                    guard_valid_q,
  output logic [79:0]             guard_data_q
);

  // ==========================================================================
  // Port registers
  // ==========================================================================
  logic        bin_valid_q;
  logic [8:0]  bin_index_q;
  logic [95:0] bin_data_q;
  logic        dec_valid_q;
  logic [8:0]  dec_index_q;
  logic [95:0] dec_data_q;
  logic        bin_port_clk;
  logic        dec_port_clk;
  logic        guard_port_clk;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      bin_valid_q   <= 1'b0;
      dec_valid_q   <= 1'b0;
      guard_valid_q <= 1'b0;
    end else if (en) begin
      bin_valid_q   <= bin_valid;
      dec_valid_q   <= dec_valid;
      guard_valid_q <= guard_valid;
    end
  end

  // Data registers load only with their valid, so idle streams do not toggle
  cht_clock_gate u_bin_port_gate (
    .clk         (clk),
    .enable      (en & bin_valid | core_rst),
    .test_enable (scan_en),
    .gclk        (bin_port_clk)
  );

  cht_clock_gate u_dec_port_gate (
    .clk         (clk),
    .enable      (en & dec_valid | core_rst),
    .test_enable (scan_en),
    .gclk        (dec_port_clk)
  );

  cht_clock_gate u_guard_port_gate (
    .clk         (clk),
    .enable      (en & guard_valid | core_rst),
    .test_enable (scan_en),
    .gclk        (guard_port_clk)
  );

  always_ff @(posedge bin_port_clk) begin
    bin_index_q <= bin_index;
    bin_data_q  <= bin_data;
  end

  always_ff @(posedge dec_port_clk) begin
    dec_index_q <= dec_index;
    dec_data_q  <= dec_data;
  end

  always_ff @(posedge guard_port_clk) begin
    guard_data_q <= guard_data;
  end

  // ==========================================================================
  // Bin blocks and selection
  // ==========================================================================
  logic [7:0]              bin_pair;
  logic                    bin_parity;
  logic                    bin_taken;
  logic                    bin_live;
  logic                    bin_tracked;
  logic                    bin_active;
  logic [SPACING_BITS-1:0] bin_offset;
  logic [SPACING_BITS-1:0] bin_offset_now;
  logic [1:0]              bank_full;
  logic [SPACING_BITS-1:0] bank_offset [2];
  logic                    write_clk;

  assign bin_pair        = bin_index_q[7:0];
  assign bin_parity      = bin_index_q[8];
  assign bin_taken       = en & bin_valid_q;
  assign bin_block_start = bin_taken & core_ready & (bin_pair == 8'd0);
  assign bin_live        = bin_block_start | (bin_taken & bin_active);
  assign bin_offset_now  = bin_block_start ? next_offset : bin_offset;
  assign bin_tracked     = bin_live & (bin_pair[SPACING_BITS-2:0] == bin_offset_now[SPACING_BITS-1:1]);

  // A bank flag stays set until the next core reset. Decisions that trail
  // their bins by less than a block then still find their bank.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      bin_active     <= 1'b0;
      bin_offset     <= '0;
      bank_full      <= 2'b00;
      bank_offset[0] <= '0;
      bank_offset[1] <= '0;
    end else if (bin_taken) begin
      if (bin_block_start) begin
        bin_active              <= 1'b1;
        bin_offset              <= next_offset;
        bank_offset[bin_parity] <= next_offset;
      end else if (bin_active && bin_pair == 8'd255) begin
        bin_active            <= 1'b0;
        bank_full[bin_parity] <= 1'b1;
      end
    end
  end

  // Bin buffer write request
  always_ff @(posedge clk) begin
    if (core_rst) begin
      bb_we <= 1'b0;
    end else if (en) begin
      bb_we <= bin_tracked;
    end
  end

  cht_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (bin_tracked | core_rst),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    bb_bank  <= bin_parity;
    bb_addr  <= 7'(bin_pair >> (SPACING_BITS - 1));
    bb_wdata <= bin_offset_now[0] ? bin_data_q[95:48] : bin_data_q[47:0];
  end

  // ==========================================================================
  // Decision blocks and update launch
  // ==========================================================================
  logic [7:0]              dec_pair;
  logic                    dec_parity;
  logic                    dec_taken;
  logic                    dec_first;
  logic                    dec_early;
  logic                    dec_refused;
  logic                    dec_start;
  logic                    dec_live;
  logic                    dec_tracked;
  logic                    dec_active;
  logic [SPACING_BITS-1:0] dec_offset;
  logic [SPACING_BITS-1:0] dec_offset_now;
  logic                    update_clk;

  assign dec_pair       = dec_index_q[7:0];
  assign dec_parity     = dec_index_q[8];
  assign dec_taken      = en & dec_valid_q;
  assign dec_first      = dec_taken & core_ready & (dec_pair == 8'd0);
  assign dec_refused    = dec_first & dec_early;
  assign dec_start      = dec_first & bank_full[dec_parity] & ~dec_early;
  assign dec_live       = dec_start | (dec_taken & dec_active & ~dec_first);
  assign dec_offset_now = dec_start ? bank_offset[dec_parity] : dec_offset;
  assign dec_tracked    = dec_live & (dec_pair[SPACING_BITS-2:0] == dec_offset_now[SPACING_BITS-1:1]);
  assign dec_busy       = dec_active;

  // Gap guard: a pair 0 beat is refused while an enabled block is in progress,
  // or while the wait count is above 0. The count loads L - 1 at the pair 255
  // beat of an enabled block, so the next block's gap must be at least L, and
  // CUT_GAP - 1 at the refused pair 0 beat that cuts an enabled block short, so
  // the next block starts at least CUT_GAP enabled cycles after the cut. Its
  // updates then come back to a slot of the cut block at least CUT_GAP + 1
  // enabled cycles after that block's last update, whose P write in stage 24
  // has then landed (specification, section 6.1). It counts down by one in
  // every enabled cycle. A core reset leaves no block to judge against.
  localparam int WAIT_BITS = 5;
  localparam int CUT_GAP   = 23;
  localparam logic [WAIT_BITS-1:0] SLOT_WAIT = WAIT_BITS'((1 << (SPACING_BITS - 1)) - 1);
  localparam logic [WAIT_BITS-1:0] CUT_WAIT  = WAIT_BITS'(CUT_GAP - 1);

  logic [WAIT_BITS-1:0] dec_wait;

  assign dec_early = dec_active | (dec_wait != '0);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      dec_wait <= '0;
    end else if (en) begin
      if (dec_taken & dec_active & dec_first) begin
        dec_wait <= CUT_WAIT;
      end else if (dec_taken & dec_active & (dec_pair == 8'd255)) begin
        dec_wait <= SLOT_WAIT;
      end else if (dec_wait != '0) begin
        dec_wait <= dec_wait - 1'b1;
      end
    end
  end

  // Refusal hand-over: a refused block sets a request, and the toggle that the
  // register side counts flips for the request at most once in 32
  // (2^HOLD_BITS) enabled cycles, so that the register side sees each flip
  // apart. A flip takes the request set by every refused block before its own
  // cycle; a refused block in the cycle of a flip sets the request again. The
  // hold count loads 31 at a flip and counts down to 0, where the next flip
  // may come.
  localparam int HOLD_BITS = 5;
  localparam logic [HOLD_BITS-1:0] HOLD_LAST = HOLD_BITS'((1 << HOLD_BITS) - 1);

  logic                 refuse_request;
  logic [HOLD_BITS-1:0] refuse_hold;
  logic                 refuse_busy;
  logic                 refuse_flip;

  assign refuse_busy = (refuse_hold != '0);
  assign refuse_flip = en & refuse_request & ~refuse_busy;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      refuse_toggle  <= 1'b0;
      refuse_request <= 1'b0;
      refuse_hold    <= '0;
    end else if (en) begin
      refuse_request <= dec_refused | (refuse_request & refuse_busy);
      if (refuse_flip) begin
        refuse_toggle <= ~refuse_toggle;
        refuse_hold   <= HOLD_LAST;
      end else if (refuse_busy) begin
        refuse_hold   <= refuse_hold - 1'b1;
      end
    end
  end

  // A block on a bank without a whole block of bins is ignored to its end, and
  // so is a refused block
  always_ff @(posedge clk) begin
    if (core_rst) begin
      dec_active <= 1'b0;
      dec_offset <= '0;
    end else if (dec_taken) begin
      if (dec_first) begin
        dec_active <= bank_full[dec_parity] & ~dec_early;
        dec_offset <= bank_offset[dec_parity];
      end else if (dec_pair == 8'd255) begin
        dec_active <= 1'b0;
      end
    end
  end

  // Slot decode register
  always_ff @(posedge clk) begin
    if (core_rst) begin
      upd_valid       <= 1'b0;
      dec_block_start <= 1'b0;
    end else if (en) begin
      upd_valid       <= dec_tracked;
      dec_block_start <= dec_start;
    end
  end

  // Block starts for the phase unit, one enabled cycle late like the decision start;
  // an ignored decision block counts as started.
  assign bin_block_parity_now = bin_parity;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      dec_block_first   <= 1'b0;
      dec_block_parity  <= 1'b0;
      bin_block_started <= 1'b0;
      bin_block_parity  <= 1'b0;
    end else if (en) begin
      dec_block_first   <= dec_first;
      bin_block_started <= bin_block_start;
      if (dec_first) begin
        dec_block_parity <= dec_parity;
      end
      if (bin_block_start) begin
        bin_block_parity <= bin_parity;
      end
    end
  end

  cht_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (dec_tracked | core_rst),
    .test_enable (scan_en),
    .gclk        (update_clk)
  );

  always_ff @(posedge update_clk) begin
    upd_index <= {dec_pair, dec_offset_now[0]};
    upd_slot  <= 7'(dec_pair >> (SPACING_BITS - 1));
    upd_bank  <= dec_parity;
    upd_d     <= dec_offset_now[0] ? dec_data_q[95:48] : dec_data_q[47:0];
  end

endmodule
