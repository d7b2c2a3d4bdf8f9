// ============================================================================
// cht_regs.sv   Register file, commit handshake and status crossing
// ============================================================================

module cht_regs (
  input  logic        cfg_clk,
  input  logic        cfg_rst,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        commit_request,
  output logic [15:0] hold_lambda,
  output logic [16:0] hold_lambda_inv,
  output logic [5:0]  hold_tau,
  input  logic        commit_ack,

  input  logic        core_notice,
  input  logic        core_ready,

  input  logic        snapshot_toggle,
  input  logic [15:0] snapshot_blocks,
  input  logic [15:0] snapshot_lambda,
  input  logic [5:0]  snapshot_tau,
  output logic        snapshot_echo,

  input  logic        refuse_toggle
);

  localparam logic [7:0]  ADDR_ID         = 8'h00;
  localparam logic [7:0]  ADDR_LAMBDA     = 8'h01;
  localparam logic [7:0]  ADDR_LAMBDA_INV = 8'h02;
  localparam logic [7:0]  ADDR_TAU        = 8'h03;
  localparam logic [7:0]  ADDR_COMMIT     = 8'h04;
  localparam logic [7:0]  ADDR_STATUS     = 8'h05;
  localparam logic [7:0]  ADDR_ACTIVE     = 8'h06;
  localparam logic [7:0]  ADDR_REFUSED    = 8'h07;

  // The low byte is the revision of the register map (interface, section 6.2)
  localparam logic [31:0] ID_VALUE           = 32'h43485403;
  localparam logic [15:0] DEFAULT_LAMBDA     = 16'hFAE1;
  localparam logic [16:0] DEFAULT_LAMBDA_INV = 17'h10539;
  localparam logic [5:0]  DEFAULT_TAU        = 6'd0;

  // ==========================================================================
  // Crossings from the core
  // ==========================================================================
  logic ack_seen;
  logic notice_seen;
  logic ready_seen;
  logic toggle_seen;

  // Reset to 1: after a configuration reset the register side takes the
  // core's acknowledge as high until it has crossed low, so it sends no request
  // while the core may still be acknowledging one from before the reset.
  cht_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (~cfg_rst),
    .d     (commit_ack),
    .q     (ack_seen)
  );

  cht_sync u_notice_sync (
    .clk   (cfg_clk),
    .rst_n (~cfg_rst),
    .d     (core_notice),
    .q     (notice_seen)
  );

  cht_sync u_ready_sync (
    .clk   (cfg_clk),
    .rst_n (~cfg_rst),
    .d     (core_ready),
    .q     (ready_seen)
  );

  cht_sync u_toggle_sync (
    .clk   (cfg_clk),
    .rst_n (~cfg_rst),
    .d     (snapshot_toggle),
    .q     (toggle_seen)
  );

  logic refuse_synced;

  cht_sync u_refuse_sync (
    .clk   (cfg_clk),
    .rst_n (~cfg_rst),
    .d     (refuse_toggle),
    .q     (refuse_synced)
  );

  // ==========================================================================
  // Request port
  // ==========================================================================
  logic        served;
  logic        accept;
  logic        write;
  logic        write_commit;
  logic [31:0] read_value;
  logic        pending;
  logic        ready;
  logic [15:0] lambda;
  logic [16:0] lambda_inv;
  logic [5:0]  tau;
  logic [15:0] status_blocks;
  logic [15:0] active_lambda;
  logic [5:0]  active_tau;
  logic        refused_flag;
  logic [7:0]  refused_count;
  logic        write_refused;

  // One acknowledge per request
  assign accept       = reg_req & ~served;
  assign write        = accept & reg_we;
  assign write_commit = write & (reg_addr == ADDR_COMMIT);
  assign write_refused = write & (reg_addr == ADDR_REFUSED);

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      served <= 1'b0;
    end else if (accept) begin
      served <= 1'b1;
    end else if (!reg_req) begin
      served <= 1'b0;
    end
  end

  always_comb begin
    case (reg_addr)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_LAMBDA:     read_value = {16'd0, lambda};
      ADDR_LAMBDA_INV: read_value = {15'd0, lambda_inv};
      ADDR_TAU:        read_value = {26'd0, tau};
      ADDR_COMMIT:     read_value = {31'd0, pending};
      ADDR_STATUS:     read_value = {status_blocks, 14'd0, pending, ready};
      ADDR_ACTIVE:     read_value = {10'd0, active_tau, active_lambda};
      ADDR_REFUSED:    read_value = {16'd0, refused_count, 7'd0, refused_flag};
      default:         read_value = 32'd0;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack   <= accept;
      reg_rdata <= (accept && !reg_we) ? read_value : 32'd0;
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      lambda     <= DEFAULT_LAMBDA;
      lambda_inv <= DEFAULT_LAMBDA_INV;
      tau        <= DEFAULT_TAU;
    end else if (write) begin
      case (reg_addr)
        ADDR_LAMBDA:     lambda     <= reg_wdata[15:0];
        ADDR_LAMBDA_INV: lambda_inv <= reg_wdata[16:0];
        ADDR_TAU:        tau        <= reg_wdata[5:0];
        default:         ;
      endcase
    end
  end

  // ==========================================================================
  // Commit handshake
  // ==========================================================================
  // A COMMIT accepted with no commit pending loads the hold register at its
  // write. Its request goes out at once if the handshake is idle, and otherwise
  // waits with the hold register loaded (commit_loaded) until the register side
  // sees neither the acknowledge of the last request nor the core's reset
  // notice. A COMMIT accepted while one is pending is queued (commit_queued)
  // and loads the hold register from the registers as they are when its
  // request goes out, after the pending one has completed.
  //
  // The hold register loads only while no request is up. After a request
  // that the core has acknowledged, the core copies nothing until the next
  // one; a request that a configuration reset withdrew fell two cfg_clk
  // cycles or more before the port leaves reset, and a request that the
  // reset notice withdrew leaves the recommit pending. So the core never
  // copies the hold register while it changes.
  logic commit_loaded;
  logic commit_queued;
  logic commit_made;
  logic recommit_queued;
  logic recommit_active;
  logic handshake_idle;
  logic commit_wanted;
  logic load_at_write;
  logic launch_commit;
  logic launch_loaded;
  logic launch_recommit;
  logic load_hold;
  logic finish;

  assign handshake_idle  = ~commit_request & ~ack_seen & ~notice_seen;
  assign load_at_write   = write_commit & ~pending;
  assign commit_wanted   = commit_loaded | commit_queued | write_commit;
  assign launch_commit   = handshake_idle & commit_wanted;
  assign launch_loaded   = launch_commit & commit_loaded;
  assign launch_recommit = handshake_idle & ~commit_wanted & recommit_queued;
  assign load_hold       = load_at_write | (launch_commit & ~commit_loaded);
  assign finish          = commit_request & ack_seen & ~notice_seen;

  // A core reset abandons the request, and the hold register is sent again
  // once the core leaves reset.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      commit_request  <= 1'b0;
      commit_loaded   <= 1'b0;
      commit_queued   <= 1'b0;
      commit_made     <= 1'b0;
      recommit_queued <= 1'b0;
      recommit_active <= 1'b0;
    end else begin
      if (notice_seen) begin
        commit_request <= 1'b0;
      end else if (launch_commit || launch_recommit) begin
        commit_request <= 1'b1;
      end else if (finish) begin
        commit_request <= 1'b0;
      end

      if (launch_loaded) begin
        commit_loaded <= 1'b0;
      end else if (load_at_write && !handshake_idle) begin
        commit_loaded <= 1'b1;
      end

      // A COMMIT in the cycle in which a loaded commit goes out is queued
      // behind it; one in the cycle in which a queued commit goes out joins it.
      if (launch_commit && !launch_loaded) begin
        commit_queued <= 1'b0;
      end else if (write_commit && !load_at_write) begin
        commit_queued <= 1'b1;
      end

      if (launch_commit) begin
        commit_made <= 1'b1;
      end

      if (notice_seen && commit_made) begin
        recommit_queued <= 1'b1;
      end else if (launch_commit || launch_recommit) begin
        recommit_queued <= 1'b0;
      end

      if (launch_recommit) begin
        recommit_active <= 1'b1;
      end else if (notice_seen || finish) begin
        recommit_active <= 1'b0;
      end
    end
  end

  // The hold register has no reset, so a configuration reset cannot change it
  // while the core may be copying it.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst && load_hold) begin
      hold_lambda     <= lambda;
      hold_lambda_inv <= lambda_inv;
      hold_tau        <= tau;
    end
  end

  assign pending = commit_loaded | commit_queued | recommit_queued | commit_request;
  assign ready   = ready_seen & ~notice_seen & ~recommit_queued & ~recommit_active;

  // ==========================================================================
  // Status snapshot
  // ==========================================================================
  logic capture;
  logic snapshot_armed;

  // The core holds its snapshot until this echo has crossed back. After a
  // configuration reset the first snapshot that arrives may have been taken
  // before the reset, even before a copy of a commit that the reset followed:
  // it is echoed but not taken, and the next one, taken after the core has
  // seen that echo, is the first that the registers show (interface, section
  // 6.2).
  assign capture = toggle_seen ^ snapshot_echo;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      snapshot_echo  <= 1'b0;
      snapshot_armed <= 1'b0;
    end else if (capture) begin
      snapshot_echo  <= toggle_seen;
      snapshot_armed <= 1'b1;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      status_blocks <= 16'd0;
      active_lambda <= 16'd0;
      active_tau    <= 6'd0;
    end else if (capture && snapshot_armed) begin
      status_blocks <= snapshot_blocks;
      active_lambda <= snapshot_lambda;
      active_tau    <= snapshot_tau;
    end
  end

  // ==========================================================================
  // Refused decision blocks
  // ==========================================================================
  // The core flips refuse_toggle for each refused block. One register after the
  // synchronizer makes the toggle cross one cycle later than the reset notice,
  // which a core reset raises in the same core cycle as it clears the toggle, so
  // the reset's change is never counted. For four cycles after a configuration
  // reset the register side follows the toggle without counting.
  logic       refuse_level;
  logic       refuse_seen;
  logic [2:0] refuse_settle;
  logic       refuse_event;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      refuse_level  <= 1'b0;
      refuse_seen   <= 1'b0;
      refuse_settle <= 3'd0;
    end else begin
      refuse_level <= refuse_synced;
      refuse_seen  <= refuse_level;
      if (refuse_settle != 3'd4) begin
        refuse_settle <= refuse_settle + 3'd1;
      end
    end
  end

  assign refuse_event = (refuse_level ^ refuse_seen) & ~notice_seen & (refuse_settle == 3'd4);

  // A clearing write in the cycle of an event clears first, and the event counts
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      refused_flag  <= 1'b0;
      refused_count <= 8'd0;
    end else if (refuse_event) begin
      refused_flag  <= 1'b1;
      if (write_refused) begin
        refused_count <= 8'd1;
      end else if (refused_count != 8'd255) begin
        refused_count <= refused_count + 8'd1;
      end
    end else if (write_refused) begin
      refused_flag  <= 1'b0;
      refused_count <= 8'd0;
    end
  end

endmodule
