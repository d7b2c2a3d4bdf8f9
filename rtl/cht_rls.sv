// ============================================================================
// cht_rls.sv   Channel and state update pipeline
// ============================================================================

module cht_rls #(
  parameter int TRACKED_BINS = 64
) (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         en,
  input  logic         scan_en,
  input  logic         upd_valid,
  input  logic [8:0]   upd_index,
  input  logic [6:0]   upd_slot,
  input  logic         upd_bank,
  input  logic [47:0]  upd_d,
  input  logic [95:0]  applied_phasor,
  input  logic [15:0]  blk_lambda,
  input  logic [16:0]  blk_lambda_inv,
  output logic         bin_read,
  output logic         bin_read_bank,
  output logic [6:0]   bin_read_addr,
  input  logic [47:0]  bin_read_data,
  output logic         state_read,
  output logic [6:0]   state_read_addr,
  input  logic [55:0]  state_h_row0,
  input  logic [55:0]  state_h_row1,
  input  logic [35:0]  state_p_diag,
  input  logic [35:0]  state_p_off,
  input  logic [31:0]  state_carry,
  output logic         h_write,
  output logic [6:0]   h_write_addr,
  output logic [55:0]  h_row0_wdata,
  output logic [55:0]  h_row1_wdata,
  output logic         p_write,
  output logic [6:0]   p_write_addr,
  output logic [35:0]  p_diag_wdata,
  output logic [35:0]  p_off_wdata,
  output logic [31:0]  carry_wdata,
  output logic         mat_valid_q,
  output logic [8:0]   mat_index_q,
  output logic [111:0] mat_data_q
);

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // Stage s holds an update in its s-th enabled cycle after the decision
  // beat: launch (upd_*) is stage 1, the memory read data stage 2.
  localparam int UNITS       = (TRACKED_BINS > 64) ? TRACKED_BINS / 64 : 1;
  localparam int PER_UNIT    = 4 / UNITS;
  localparam int FEED_STAGE  = 3;
  localparam int GAIN_STAGE  = 15;
  localparam int GAIN_DELAY  = GAIN_STAGE - FEED_STAGE;
  localparam int RESULT      = GAIN_STAGE + 3;
  localparam int WRITE_P     = 20;
  localparam int MAT_STAGE   = RESULT + PER_UNIT;
  localparam int LAST        = MAT_STAGE - 1;

  function automatic logic signed [17:0] saturate18(input logic signed [39:0] value);
    if (value > 40'sd131071) begin
      return 18'sd131071;
    end else if (value < -40'sd131072) begin
      return -18'sd131072;
    end
    return 18'(value);
  endfunction

  // ==========================================================================
  // Stage control
  // ==========================================================================

  logic [LAST:2]    stage_valid;
  logic [LAST:1]    stage_load;
  logic [LAST+1:2]  stage_clock;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      stage_valid <= '0;
    end else if (en) begin
      stage_valid <= {stage_valid[LAST-1:2], upd_valid};
    end
  end

  // Register group of stage s loads when the update of stage s - 1 moves
  assign stage_load[1] = en & upd_valid;

  for (genvar s = 2; s <= LAST; s++) begin : g_stage_load
    assign stage_load[s] = en & stage_valid[s];
  end

  for (genvar s = 2; s <= LAST + 1; s++) begin : g_stage_gate
    cht_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[s - 1] | core_rst),
      .test_enable (scan_en),
      .gclk        (stage_clock[s])
    );
  end

  // ==========================================================================
  // Memory reads
  // ==========================================================================

  // The state of a slot is read here and written back from stage 20 (P) and
  // the matrix stage (H). A slot is updated once per block and blocks are
  // more than 250 enabled cycles apart, so no read meets a pending write of
  // its own slot and no bypass is needed.
  assign bin_read        = upd_valid;
  assign bin_read_bank   = upd_bank;
  assign bin_read_addr   = upd_slot;
  assign state_read      = upd_valid;
  assign state_read_addr = upd_slot;

  // ==========================================================================
  // Carried fields
  // ==========================================================================

  logic [8:0]  index_carry      [1:LAST];
  logic [6:0]  slot_carry       [1:LAST];
  logic [47:0] d_carry          [1:5];
  logic [15:0] lambda_carry     [3:6];
  logic [16:0] lambda_inv_carry [3:16];
  logic [71:0] p_carry          [3:16];
  logic [71:0] u_carry          [5:15];

  assign index_carry[1] = upd_index;
  assign slot_carry[1]  = upd_slot;
  assign d_carry[1]     = upd_d;

  for (genvar s = 2; s <= LAST; s++) begin : g_carry_tag
    logic [8:0] index_register;
    logic [6:0] slot_register;
    always_ff @(posedge stage_clock[s]) begin
      index_register <= index_carry[s - 1];
      slot_register  <= slot_carry[s - 1];
    end
    assign index_carry[s] = index_register;
    assign slot_carry[s]  = slot_register;
  end

  for (genvar s = 2; s <= 5; s++) begin : g_carry_d
    logic [47:0] d_register;
    always_ff @(posedge stage_clock[s]) begin
      d_register <= d_carry[s - 1];
    end
    assign d_carry[s] = d_register;
  end

  for (genvar s = 4; s <= 6; s++) begin : g_carry_lambda
    logic [15:0] lambda_register;
    always_ff @(posedge stage_clock[s]) begin
      lambda_register <= lambda_carry[s - 1];
    end
    assign lambda_carry[s] = lambda_register;
  end

  for (genvar s = 4; s <= 16; s++) begin : g_carry_lambda_inv
    logic [16:0] lambda_inv_register;
    always_ff @(posedge stage_clock[s]) begin
      lambda_inv_register <= lambda_inv_carry[s - 1];
    end
    assign lambda_inv_carry[s] = lambda_inv_register;
  end

  for (genvar s = 4; s <= 16; s++) begin : g_carry_p
    logic [71:0] p_register;
    always_ff @(posedge stage_clock[s]) begin
      p_register <= p_carry[s - 1];
    end
    assign p_carry[s] = p_register;
  end

  for (genvar s = 6; s <= 15; s++) begin : g_carry_u
    logic [71:0] u_register;
    always_ff @(posedge stage_clock[s]) begin
      u_register <= u_carry[s - 1];
    end
    assign u_carry[s] = u_register;
  end

  // ==========================================================================
  // Stage 3: read data and block values
  // ==========================================================================

  // Phasors and lambda of a block are valid from stage 2 of its first update
  // and stay until stage L + 2 of its last, so they are taken here.
  logic [53:0]  p_row_3 [0:3];
  logic [71:0]  p_3;
  logic [111:0] h_3;
  logic [31:0]  carry_3;
  logic [47:0]  y_3;
  logic [95:0]  phasor_3;
  logic [15:0]  lambda_3;
  logic [16:0]  lambda_inv_3;

  // P is taken once for each row of u, so that a P bit drives one multiplier
  always_ff @(posedge stage_clock[3]) begin
    p_row_3[0]   <= {state_p_off, state_p_diag[17:0]};
    p_row_3[1]   <= {state_p_off, state_p_diag[17:0]};
    p_row_3[2]   <= {state_p_off, state_p_diag[35:18]};
    p_row_3[3]   <= {state_p_off, state_p_diag[35:18]};
    h_3          <= {state_h_row1, state_h_row0};
    carry_3      <= state_carry;
    y_3          <= bin_read_data;
    phasor_3     <= applied_phasor;
    lambda_3     <= blk_lambda;
    lambda_inv_3 <= blk_lambda_inv;
  end

  assign p_3                 = {p_row_3[0][53:18], p_row_3[2][17:0], p_row_3[0][17:0]};
  assign p_carry[3]          = p_3;
  assign lambda_carry[3]     = lambda_3;
  assign lambda_inv_carry[3] = lambda_inv_3;

  // ==========================================================================
  // Stages 4 and 5: u = P d
  // ==========================================================================

  logic signed [17:0] p00_3 [0:1];
  logic signed [17:0] p11_3 [2:3];
  logic signed [17:0] p01_re_3 [0:3];
  logic signed [17:0] p01_im_3 [0:3];
  logic signed [11:0] d0_re_3;
  logic signed [11:0] d0_im_3;
  logic signed [11:0] d1_re_3;
  logic signed [11:0] d1_im_3;

  for (genvar i = 0; i < 4; i++) begin : g_p_row
    assign p01_re_3[i] = p_row_3[i][35:18];
    assign p01_im_3[i] = p_row_3[i][53:36];
  end

  assign p00_3[0] = p_row_3[0][17:0];
  assign p00_3[1] = p_row_3[1][17:0];
  assign p11_3[2] = p_row_3[2][17:0];
  assign p11_3[3] = p_row_3[3][17:0];
  assign d0_re_3  = d_carry[3][11:0];
  assign d0_im_3  = d_carry[3][23:12];
  assign d1_re_3  = d_carry[3][35:24];
  assign d1_im_3  = d_carry[3][47:36];

  logic signed [29:0] pd_4 [0:11];

  always_ff @(posedge stage_clock[4]) begin
    pd_4[0]  <= p00_3[0] * d0_re_3;
    pd_4[1]  <= p01_re_3[0] * d1_re_3;
    pd_4[2]  <= p01_im_3[0] * d1_im_3;
    pd_4[3]  <= p00_3[1] * d0_im_3;
    pd_4[4]  <= p01_re_3[1] * d1_im_3;
    pd_4[5]  <= p01_im_3[1] * d1_re_3;
    pd_4[6]  <= p01_re_3[2] * d0_re_3;
    pd_4[7]  <= p01_im_3[2] * d0_im_3;
    pd_4[8]  <= p11_3[2] * d1_re_3;
    pd_4[9]  <= p01_re_3[3] * d0_im_3;
    pd_4[10] <= p01_im_3[3] * d0_re_3;
    pd_4[11] <= p11_3[3] * d1_im_3;
  end

  logic signed [31:0] u_sum [0:3];
  logic signed [31:0] u_rounded [0:3];

  assign u_sum[0] = 32'(pd_4[0]) + 32'(pd_4[1]) - 32'(pd_4[2]) + 32'sd1024;
  assign u_sum[1] = 32'(pd_4[3]) + 32'(pd_4[4]) + 32'(pd_4[5]) + 32'sd1024;
  assign u_sum[2] = 32'(pd_4[6]) + 32'(pd_4[7]) + 32'(pd_4[8]) + 32'sd1024;
  assign u_sum[3] = 32'(pd_4[9]) - 32'(pd_4[10]) + 32'(pd_4[11]) + 32'sd1024;

  for (genvar i = 0; i < 4; i++) begin : g_u_round
    assign u_rounded[i] = u_sum[i] >>> 11;
  end

  logic [71:0] u_5;

  always_ff @(posedge stage_clock[5]) begin
    u_5[17:0]  <= saturate18(40'(u_rounded[0]));
    u_5[35:18] <= saturate18(40'(u_rounded[1]));
    u_5[53:36] <= saturate18(40'(u_rounded[2]));
    u_5[71:54] <= saturate18(40'(u_rounded[3]));
  end

  assign u_carry[5] = u_5;

  // ==========================================================================
  // Stages 6 and 7: x = lambda + max(Re(d^H u), 0)
  // ==========================================================================

  logic signed [29:0] du_6 [0:3];

  always_ff @(posedge stage_clock[6]) begin
    du_6[0] <= signed'(d_carry[5][11:0]) * signed'(u_5[17:0]);
    du_6[1] <= signed'(d_carry[5][23:12]) * signed'(u_5[35:18]);
    du_6[2] <= signed'(d_carry[5][35:24]) * signed'(u_5[53:36]);
    du_6[3] <= signed'(d_carry[5][47:36]) * signed'(u_5[71:54]);
  end

  // Clamp and lambda in parallel: rnd(max(s, 0), 12) is 0 exactly when
  // s + 2048 is negative. The sum stays below 2^19, so usat20 never acts.
  logic signed [33:0] denominator_sum;
  logic signed [33:0] denominator_full;
  logic [19:0]        denominator_scaled;
  logic [19:0]        x_7;

  assign denominator_sum    = 34'(du_6[0]) + 34'(du_6[1]) + 34'(du_6[2]) + 34'(du_6[3]) + 34'sd2048;
  assign denominator_full   = denominator_sum + 34'(signed'({1'b0, lambda_carry[6], 12'd0}));
  assign denominator_scaled = 20'(denominator_full >>> 12);

  always_ff @(posedge stage_clock[7]) begin
    if (denominator_sum < 0) begin
      x_7 <= 20'(lambda_carry[6]);
    end else begin
      x_7 <= denominator_scaled;
    end
  end

  // ==========================================================================
  // Stages 8 to 13: reciprocal
  // ==========================================================================

  logic [15:0] recip_13;
  logic [2:0]  recip_shift_13;

  cht_recip u_recip (
    .clk         (clk),
    .core_rst    (core_rst),
    .en          (en),
    .scan_en     (scan_en),
    .x_valid     (stage_valid[7]),
    .x           (x_7),
    .recip       (recip_13),
    .recip_shift (recip_shift_13)
  );

  // ==========================================================================
  // Stages 14 and 15: k = u / x
  // ==========================================================================

  logic signed [33:0] ur_14 [0:3];
  logic [2:0]         recip_shift_14;

  always_ff @(posedge stage_clock[14]) begin
    for (int i = 0; i < 4; i++) begin
      ur_14[i] <= signed'(u_carry[13][i * 18 +: 18]) * signed'({1'b0, recip_13});
    end
    recip_shift_14 <= recip_shift_13;
  end

  // rnd(v, 15 + shift) as ((v >>> (14 + shift)) + 1) >>> 1
  logic signed [33:0] gain_shifted [0:3];
  logic signed [33:0] gain_rounded [0:3];
  logic [71:0]        k_15;

  for (genvar i = 0; i < 4; i++) begin : g_gain_round
    assign gain_shifted[i] = ur_14[i] >>> (5'd14 + 5'(recip_shift_14));
    assign gain_rounded[i] = (gain_shifted[i] + 34'sd1) >>> 1;
  end

  always_ff @(posedge stage_clock[15]) begin
    for (int i = 0; i < 4; i++) begin
      k_15[i * 18 +: 18] <= saturate18(40'(gain_rounded[i]));
    end
  end

  // ==========================================================================
  // Stages 16 to 20: P update and keep rule
  // ==========================================================================

  logic signed [17:0] k0_re_15;
  logic signed [17:0] k0_im_15;
  logic signed [17:0] k1_re_15;
  logic signed [17:0] k1_im_15;
  logic signed [17:0] u0_re_15;
  logic signed [17:0] u0_im_15;
  logic signed [17:0] u1_re_15;
  logic signed [17:0] u1_im_15;

  assign k0_re_15 = k_15[17:0];
  assign k0_im_15 = k_15[35:18];
  assign k1_re_15 = k_15[53:36];
  assign k1_im_15 = k_15[71:54];
  assign u0_re_15 = u_carry[15][17:0];
  assign u0_im_15 = u_carry[15][35:18];
  assign u1_re_15 = u_carry[15][53:36];
  assign u1_im_15 = u_carry[15][71:54];

  // k u^H
  logic signed [35:0] ku_16 [0:7];

  always_ff @(posedge stage_clock[16]) begin
    ku_16[0] <= k0_re_15 * u0_re_15;
    ku_16[1] <= k0_im_15 * u0_im_15;
    ku_16[2] <= k1_re_15 * u1_re_15;
    ku_16[3] <= k1_im_15 * u1_im_15;
    ku_16[4] <= k0_re_15 * u1_re_15;
    ku_16[5] <= k0_im_15 * u1_im_15;
    ku_16[6] <= k0_im_15 * u1_re_15;
    ku_16[7] <= k0_re_15 * u1_im_15;
  end

  // m = rnd((p << 17) - a, 17)
  logic signed [37:0] ku_sum [0:3];
  logic signed [37:0] m_full [0:3];
  logic signed [20:0] m_17 [0:3];

  assign ku_sum[0] = 38'(ku_16[0]) + 38'(ku_16[1]);
  assign ku_sum[1] = 38'(ku_16[2]) + 38'(ku_16[3]);
  assign ku_sum[2] = 38'(ku_16[4]) + 38'(ku_16[5]);
  assign ku_sum[3] = 38'(ku_16[6]) - 38'(ku_16[7]);

  for (genvar i = 0; i < 4; i++) begin : g_m_round
    assign m_full[i] = ((38'(signed'(p_carry[16][i * 18 +: 18])) <<< 17) - ku_sum[i] + 38'sd65536) >>> 17;
  end

  always_ff @(posedge stage_clock[17]) begin
    for (int i = 0; i < 4; i++) begin
      m_17[i] <= m_full[i][20:0];
    end
  end

  // 1/lambda is taken once for each multiplier, to keep its fan-out short
  logic [16:0] lambda_inv_17 [0:3];

  always_ff @(posedge stage_clock[17]) begin
    for (int i = 0; i < 4; i++) begin
      lambda_inv_17[i] <= lambda_inv_carry[16];
    end
  end

  // p' = rnd(m / lambda, 16)
  logic signed [39:0] scaled_full [0:3];
  logic signed [22:0] p_next_18 [0:3];

  for (genvar i = 0; i < 4; i++) begin : g_p_scale
    assign scaled_full[i] = (40'(m_17[i]) * 40'(signed'({1'b0, lambda_inv_17[i]})) + 40'sd32768) >>> 16;
  end

  always_ff @(posedge stage_clock[18]) begin
    for (int i = 0; i < 4; i++) begin
      p_next_18[i] <= scaled_full[i][22:0];
    end
  end

  // Keep rule: positive definite and inside 18 bits, or else delta I. Each
  // product is split at bit 9 of its second factor into two short products.
  logic               diagonal_ok;
  logic               off_diagonal_ok;
  logic signed [17:0] p00_18;
  logic signed [17:0] p11_18;
  logic signed [17:0] p01_re_18;
  logic signed [17:0] p01_im_18;
  logic               range_ok_19;
  logic signed [26:0] determinant_high_19;
  logic signed [26:0] determinant_low_19;
  logic signed [26:0] square_re_high_19;
  logic signed [26:0] square_re_low_19;
  logic signed [26:0] square_im_high_19;
  logic signed [26:0] square_im_low_19;
  logic [71:0]        p_next_19;

  assign p00_18    = p_next_18[0][17:0];
  assign p11_18    = p_next_18[1][17:0];
  assign p01_re_18 = p_next_18[2][17:0];
  assign p01_im_18 = p_next_18[3][17:0];

  assign diagonal_ok     = (p_next_18[0] > 23'sd0) & (p_next_18[0] < 23'sd131072) & (p_next_18[1] > 23'sd0) & (p_next_18[1] < 23'sd131072);
  assign off_diagonal_ok = (p_next_18[2] >= -23'sd131072) & (p_next_18[2] < 23'sd131072) & (p_next_18[3] >= -23'sd131072) & (p_next_18[3] < 23'sd131072);

  always_ff @(posedge stage_clock[19]) begin
    range_ok_19         <= diagonal_ok & off_diagonal_ok;
    determinant_high_19 <= 27'(p00_18 * signed'(p11_18[17:9]));
    determinant_low_19  <= 27'(p00_18 * signed'({1'b0, p11_18[8:0]}));
    square_re_high_19   <= 27'(p01_re_18 * signed'(p01_re_18[17:9]));
    square_re_low_19    <= 27'(p01_re_18 * signed'({1'b0, p01_re_18[8:0]}));
    square_im_high_19   <= 27'(p01_im_18 * signed'(p01_im_18[17:9]));
    square_im_low_19    <= 27'(p01_im_18 * signed'({1'b0, p01_im_18[8:0]}));
    for (int i = 0; i < 4; i++) begin
      p_next_19[i * 18 +: 18] <= p_next_18[i][17:0];
    end
  end

  logic signed [37:0] margin_high;
  logic signed [37:0] margin_low;
  logic signed [37:0] margin;
  logic               keep;

  assign margin_high = 38'(determinant_high_19) - 38'(square_re_high_19) - 38'(square_im_high_19);
  assign margin_low  = 38'(determinant_low_19) - 38'(square_re_low_19) - 38'(square_im_low_19);
  assign margin      = (margin_high <<< 9) + margin_low;
  assign keep        = range_ok_19 & (margin > 38'sd0);

  logic [71:0] p_write_data;

  always_ff @(posedge stage_clock[WRITE_P]) begin
    if (keep) begin
      p_write_data <= p_next_19;
    end else begin
      p_write_data <= {18'd0, 18'd0, 18'd65536, 18'd65536};
    end
    p_write_addr <= slot_carry[WRITE_P - 1];
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      p_write <= 1'b0;
    end else if (en) begin
      p_write <= stage_valid[WRITE_P - 1];
    end
  end

  assign p_diag_wdata = p_write_data[35:0];
  assign p_off_wdata  = p_write_data[71:36];

  // ==========================================================================
  // Entry units
  // ==========================================================================

  // Unit n serves entries n * PER_UNIT onward, one a cycle from stage 3, with
  // the stage 3 registers held until the next launch L >= PER_UNIT cycles on.
  logic [27:0] result_h [0:3];
  logic [7:0]  rotation_carry [0:3];
  logic        gain_odd;

  always_comb begin
    gain_odd = 1'b0;
    for (int j = 1; j < PER_UNIT; j += 2) begin
      gain_odd = gain_odd | stage_valid[GAIN_STAGE + j];
    end
  end

  for (genvar n = 0; n < UNITS; n++) begin : g_unit
    logic        feed_valid;
    logic        feed_second;
    logic [27:0] feed_h;
    logic [7:0]  feed_carry;
    logic [23:0] feed_phasor;
    logic [23:0] feed_d;
    logic [23:0] feed_y;
    logic [35:0] gain_k;

    always_comb begin
      feed_valid  = 1'b0;
      feed_second = 1'b0;
      feed_h      = '0;
      feed_carry  = '0;
      feed_phasor = '0;
      feed_d      = '0;
      feed_y      = '0;
      for (int j = 0; j < PER_UNIT; j++) begin
        if (stage_valid[FEED_STAGE + j]) begin
          feed_valid  = 1'b1;
          feed_second = 1'((n * PER_UNIT + j) % 2);
          feed_h      = h_3[(n * PER_UNIT + j) * 28 +: 28];
          feed_carry  = carry_3[(n * PER_UNIT + j) * 8 +: 8];
          feed_phasor = phasor_3[(n * PER_UNIT + j) * 24 +: 24];
          feed_d      = d_carry[3][((n * PER_UNIT + j) % 2) * 24 +: 24];
          feed_y      = y_3[((n * PER_UNIT + j) / 2) * 24 +: 24];
        end
      end
    end

    assign gain_k = gain_odd ? k_15[71:36] : k_15[35:0];

    cht_rls_entry #(
      .GAIN_DELAY (GAIN_DELAY)
    ) u_entry (
      .clk         (clk),
      .core_rst    (core_rst),
      .en          (en),
      .scan_en     (scan_en),
      .feed_valid  (feed_valid),
      .feed_second (feed_second),
      .feed_h      (feed_h),
      .feed_carry  (feed_carry),
      .feed_phasor (feed_phasor),
      .feed_d      (feed_d),
      .feed_y      (feed_y),
      .gain_k         (gain_k),
      .rotation_carry (rotation_carry[n]),
      .result_h       (result_h[n])
    );
  end

  // ==========================================================================
  // Rotation carries
  // ==========================================================================

  // Entry j's carry leaves its unit in stage CARRY_STAGE + j. The carries of an
  // update are gathered, then wait in a queue for the P write of their slot.
  localparam int CARRY_STAGE = FEED_STAGE + 3;
  localparam int CARRY_LAST  = CARRY_STAGE + PER_UNIT - 1;
  localparam int QUEUE       = (WRITE_P - 1 - CARRY_LAST) / (256 / TRACKED_BINS) + 1;
  localparam int QUEUE_BITS  = $clog2(QUEUE + 1);

  logic [31:0] carry_gather;
  logic [31:0] carry_row;
  logic        carry_gather_load;
  logic        carry_gather_clock;

  always_comb begin
    carry_gather_load = 1'b0;
    for (int j = 0; j < PER_UNIT - 1; j++) begin
      carry_gather_load = carry_gather_load | stage_valid[CARRY_STAGE + j];
    end
  end

  cht_clock_gate u_carry_gather_gate (
    .clk         (clk),
    .enable      ((en & carry_gather_load) | core_rst),
    .test_enable (scan_en),
    .gclk        (carry_gather_clock)
  );

  always_ff @(posedge carry_gather_clock) begin
    for (int n = 0; n < UNITS; n++) begin
      for (int j = 0; j < PER_UNIT - 1; j++) begin
        if (stage_valid[CARRY_STAGE + j]) begin
          carry_gather[(n * PER_UNIT + j) * 8 +: 8] <= rotation_carry[n];
        end
      end
    end
  end

  always_comb begin
    carry_row = carry_gather;
    for (int n = 0; n < UNITS; n++) begin
      carry_row[(n * PER_UNIT + PER_UNIT - 1) * 8 +: 8] = rotation_carry[n];
    end
  end

  logic [31:0]           carry_queue [QUEUE];
  logic [QUEUE_BITS-1:0] queue_write;
  logic [QUEUE_BITS-1:0] queue_read;
  logic                  queue_push;
  logic                  queue_pop;
  logic                  queue_clock;

  assign queue_push = en & stage_valid[CARRY_LAST];
  assign queue_pop  = en & stage_valid[WRITE_P - 1];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      queue_write <= '0;
      queue_read  <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= (queue_write == QUEUE_BITS'(QUEUE - 1)) ? '0 : queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == QUEUE_BITS'(QUEUE - 1)) ? '0 : queue_read + 1'b1;
      end
    end
  end

  cht_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_push | core_rst),
    .test_enable (scan_en),
    .gclk        (queue_clock)
  );

  always_ff @(posedge queue_clock) begin
    for (int q = 0; q < QUEUE; q++) begin
      if (queue_write == QUEUE_BITS'(q)) begin
        carry_queue[q] <= carry_row;
      end
    end
  end

  // Head of the queue, written with the P of the same slot. A pointer value
  // past the last entry never occurs and reads entry 0.
  logic [31:0] carry_head;

  always_comb begin
    carry_head = carry_queue[0];
    for (int q = 1; q < QUEUE; q++) begin
      if (queue_read == QUEUE_BITS'(q)) begin
        carry_head = carry_queue[q];
      end
    end
  end

  always_ff @(posedge stage_clock[WRITE_P]) begin
    carry_wdata <= carry_head;
  end

  // ==========================================================================
  // Row assembly and east port
  // ==========================================================================

  // Results of an update leave the units in cycles RESULT onward; all but the
  // last of each unit wait here for the matrix beat.
  logic [111:0] row_next;
  logic         row_load;
  logic         row_clock;

  always_comb begin
    row_load = 1'b0;
    for (int j = 0; j < PER_UNIT - 1; j++) begin
      row_load = row_load | stage_valid[RESULT + j];
    end
  end

  cht_clock_gate u_row_gate (
    .clk         (clk),
    .enable      ((en & row_load) | core_rst),
    .test_enable (scan_en),
    .gclk        (row_clock)
  );

  always_ff @(posedge row_clock) begin
    for (int n = 0; n < UNITS; n++) begin
      for (int j = 0; j < PER_UNIT - 1; j++) begin
        if (stage_valid[RESULT + j]) begin
          row_next[(n * PER_UNIT + j) * 28 +: 28] <= result_h[n];
        end
      end
    end
  end

  logic [111:0] row_complete;

  always_comb begin
    row_complete = row_next;
    for (int n = 0; n < UNITS; n++) begin
      row_complete[(n * PER_UNIT + PER_UNIT - 1) * 28 +: 28] = result_h[n];
    end
  end

  always_ff @(posedge stage_clock[MAT_STAGE]) begin
    mat_data_q   <= row_complete;
    mat_index_q  <= index_carry[LAST];
    h_write_addr <= slot_carry[LAST];
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      mat_valid_q <= 1'b0;
    end else if (en) begin
      mat_valid_q <= stage_valid[LAST];
    end
  end

  // H is written back from the port registers in the matrix beat
  assign h_write      = mat_valid_q;
  assign h_row0_wdata = mat_data_q[55:0];
  assign h_row1_wdata = mat_data_q[111:56];

endmodule
