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
  //
  // Tracked decision beats are at least four enabled cycles apart (L >= 4 at
  // G = 32 and 64), so an update enters a stage at most once in any four
  // enabled cycles, and a register of stage s holds its update's value
  // through stages s to s + 3. Carried values therefore sit in registers four
  // stages apart, and the steps off the latency path serve the parts of an
  // update in turn, one a cycle (specification, section 6.1).
  localparam int UNITS       = (TRACKED_BINS > 64) ? TRACKED_BINS / 64 : 1;
  localparam int PER_UNIT    = 4 / UNITS;
  localparam int FEED_STAGE  = 3;
  localparam int GAIN_STAGE  = 15;
  localparam int GAIN_DELAY  = GAIN_STAGE - FEED_STAGE;
  localparam int RESULT      = GAIN_STAGE + 3;
  localparam int WRITE_P     = 24;
  localparam int MAT_STAGE   = RESULT + PER_UNIT;
  localparam int LAST        = MAT_STAGE - 1;
  localparam int TOP         = (WRITE_P - 1 > LAST) ? WRITE_P - 1 : LAST;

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

  logic [TOP:2]    stage_valid;
  logic [TOP:1]    stage_load;
  logic [TOP+1:2]  stage_clock;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      stage_valid <= '0;
    end else if (en) begin
      stage_valid <= {stage_valid[TOP-1:2], upd_valid};
    end
  end

  // Register group of stage s loads when the update of stage s - 1 moves
  assign stage_load[1] = en & upd_valid;

  for (genvar s = 2; s <= TOP; s++) begin : g_stage_load
    assign stage_load[s] = en & stage_valid[s];
  end

  for (genvar s = 2; s <= TOP + 1; s++) begin : g_stage_gate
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

  // The state of a slot is read here and written back in the matrix stage (H)
  // and in stage WRITE_P (P). A slot is updated once per block and blocks are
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

  // Index and slot in stages 2, 6, 10, 14 and 18, which cover stages 2 to 21;
  // the write addresses are taken in stage 22
  logic [15:0] tag_2;
  logic [15:0] tag_6;
  logic [15:0] tag_10;
  logic [15:0] tag_14;
  logic [15:0] tag_18;

  always_ff @(posedge stage_clock[2]) begin
    tag_2 <= {upd_index, upd_slot};
  end

  always_ff @(posedge stage_clock[6]) begin
    tag_6 <= tag_2;
  end

  always_ff @(posedge stage_clock[10]) begin
    tag_10 <= tag_6;
  end

  always_ff @(posedge stage_clock[14]) begin
    tag_14 <= tag_10;
  end

  always_ff @(posedge stage_clock[18]) begin
    tag_18 <= tag_14;
  end

  // Decisions in stages 2 and 3; the stage 3 register covers stages 3 to 6
  logic [47:0] d_2;
  logic [47:0] d_3;

  always_ff @(posedge stage_clock[2]) begin
    d_2 <= upd_d;
  end

  always_ff @(posedge stage_clock[3]) begin
    d_3 <= d_2;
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

  // P as {p01 Q, p01 I, p11, p00}
  assign p_3 = {p_row_3[0][53:18], p_row_3[2][17:0], p_row_3[0][17:0]};

  // P in stages 7, 11 and 15, and its p01 Q part in stage 19, for the P update
  // in stages 16 to 19
  logic [71:0] p_7;
  logic [71:0] p_11;
  logic [71:0] p_15;
  logic [17:0] p01_im_19;

  always_ff @(posedge stage_clock[7]) begin
    p_7 <= p_3;
  end

  always_ff @(posedge stage_clock[11]) begin
    p_11 <= p_7;
  end

  always_ff @(posedge stage_clock[15]) begin
    p_15 <= p_11;
  end

  always_ff @(posedge stage_clock[19]) begin
    p01_im_19 <= p_15[71:54];
  end

  // 1/lambda in stages 5, 9, 13 and 17, for the P update in stages 17 to 20
  logic [16:0] lambda_inv_5;
  logic [16:0] lambda_inv_9;
  logic [16:0] lambda_inv_13;
  logic [16:0] lambda_inv_17;

  always_ff @(posedge stage_clock[5]) begin
    lambda_inv_5 <= lambda_inv_3;
  end

  always_ff @(posedge stage_clock[9]) begin
    lambda_inv_9 <= lambda_inv_5;
  end

  always_ff @(posedge stage_clock[13]) begin
    lambda_inv_13 <= lambda_inv_9;
  end

  always_ff @(posedge stage_clock[17]) begin
    lambda_inv_17 <= lambda_inv_13;
  end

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
  assign d0_re_3  = d_3[11:0];
  assign d0_im_3  = d_3[23:12];
  assign d1_re_3  = d_3[35:24];
  assign d1_im_3  = d_3[47:36];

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

  // u as {u1 Q, u1 I, u0 Q, u0 I} in stages 5, 9 and 13, and u1 in stage 17
  logic [71:0] u_5;
  logic [71:0] u_9;
  logic [71:0] u_13;
  logic [35:0] u1_17;

  always_ff @(posedge stage_clock[5]) begin
    u_5[17:0]  <= saturate18(40'(u_rounded[0]));
    u_5[35:18] <= saturate18(40'(u_rounded[1]));
    u_5[53:36] <= saturate18(40'(u_rounded[2]));
    u_5[71:54] <= saturate18(40'(u_rounded[3]));
  end

  always_ff @(posedge stage_clock[9]) begin
    u_9 <= u_5;
  end

  always_ff @(posedge stage_clock[13]) begin
    u_13 <= u_9;
  end

  always_ff @(posedge stage_clock[17]) begin
    u1_17 <= u_13[71:36];
  end

  // ==========================================================================
  // Stages 6 and 7: x = lambda + max(Re(d^H u), 0)
  // ==========================================================================

  logic signed [29:0] du_6 [0:3];

  always_ff @(posedge stage_clock[6]) begin
    du_6[0] <= signed'(d_3[11:0]) * signed'(u_5[17:0]);
    du_6[1] <= signed'(d_3[23:12]) * signed'(u_5[35:18]);
    du_6[2] <= signed'(d_3[35:24]) * signed'(u_5[53:36]);
    du_6[3] <= signed'(d_3[47:36]) * signed'(u_5[71:54]);
  end

  // Clamp and lambda in parallel: rnd(max(s, 0), 12) is 0 exactly when
  // s + 2048 is negative. The sum stays below 2^19, so usat20 never acts.
  logic signed [33:0] denominator_sum;
  logic signed [33:0] denominator_full;
  logic [19:0]        denominator_scaled;
  logic [19:0]        x_7;

  assign denominator_sum    = 34'(du_6[0]) + 34'(du_6[1]) + 34'(du_6[2]) + 34'(du_6[3]) + 34'sd2048;
  assign denominator_full   = denominator_sum + 34'(signed'({1'b0, lambda_3, 12'd0}));
  assign denominator_scaled = 20'(denominator_full >>> 12);

  always_ff @(posedge stage_clock[7]) begin
    if (denominator_sum < 0) begin
      x_7 <= 20'(lambda_3);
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
  // Stages 14 to 16: k = u / x, k0 then k1 on one pair of multipliers
  // ==========================================================================

  // Products of k0 in stage 13 and of k1 in stage 14, registered in the next
  // stage; the reciprocal holds through stages 13 to 16.
  logic               gain_second;
  logic signed [17:0] gain_u_re;
  logic signed [17:0] gain_u_im;
  logic signed [33:0] ur_re;
  logic signed [33:0] ur_im;
  logic               ur_clock;

  assign gain_second = stage_valid[14];
  assign gain_u_re   = gain_second ? u_13[53:36] : u_13[17:0];
  assign gain_u_im   = gain_second ? u_13[71:54] : u_13[35:18];

  cht_clock_gate u_ur_gate (
    .clk         (clk),
    .enable      (stage_load[13] | stage_load[14] | core_rst),
    .test_enable (scan_en),
    .gclk        (ur_clock)
  );

  always_ff @(posedge ur_clock) begin
    ur_re <= gain_u_re * signed'({1'b0, recip_13});
    ur_im <= gain_u_im * signed'({1'b0, recip_13});
  end

  // rnd(v, 15 + shift) as ((v >>> (14 + shift)) + 1) >>> 1
  function automatic logic [17:0] gain_of(input logic signed [33:0] product, input logic [2:0] shift);
    logic signed [33:0] shifted;
    logic signed [33:0] rounded;
    shifted = product >>> (5'd14 + 5'(shift));
    rounded = (shifted + 34'sd1) >>> 1;
    return saturate18(40'(rounded));
  endfunction

  // k0 in stages 15 to 18, k1 in stages 16 to 19
  logic [35:0] k0_15;
  logic [35:0] k1_16;

  always_ff @(posedge stage_clock[15]) begin
    k0_15 <= {gain_of(ur_im, recip_shift_13), gain_of(ur_re, recip_shift_13)};
  end

  always_ff @(posedge stage_clock[16]) begin
    k1_16 <= {gain_of(ur_im, recip_shift_13), gain_of(ur_re, recip_shift_13)};
  end

  // ==========================================================================
  // Stages 16 to 24: P update and keep rule, one part a cycle
  // ==========================================================================

  // Part n of an update is in its k u^H products in stage 15 + n, in m in
  // stage 16 + n and in p' in stage 17 + n, for the parts p00, p11, p01 I and
  // p01 Q in turn. Which stage holds an update selects the operands.
  logic [3:0] part_product;
  logic [3:0] part_m;
  logic [3:0] part_scale;

  assign part_product = stage_valid[18:15];
  assign part_m       = stage_valid[19:16];
  assign part_scale   = stage_valid[20:17];

  logic signed [17:0] k0_re;
  logic signed [17:0] k0_im;
  logic signed [17:0] k1_re;
  logic signed [17:0] k1_im;
  logic signed [17:0] u0_re;
  logic signed [17:0] u0_im;
  logic signed [17:0] u1_re;
  logic signed [17:0] u1_im;

  assign k0_re = k0_15[17:0];
  assign k0_im = k0_15[35:18];
  assign k1_re = k1_16[17:0];
  assign k1_im = k1_16[35:18];
  assign u0_re = u_13[17:0];
  assign u0_im = u_13[35:18];
  assign u1_re = part_product[1] ? u_13[53:36] : u1_17[17:0];
  assign u1_im = part_product[1] ? u_13[71:54] : u1_17[35:18];

  // k u^H: a = ka + kb, or ka - kb for p01 Q
  //   p00   k0r u0r + k0i u0i      p01 I  k0r u1r + k0i u1i
  //   p11   k1r u1r + k1i u1i      p01 Q  k0i u1r - k0r u1i
  logic signed [17:0] ka_k;
  logic signed [17:0] ka_u;
  logic signed [17:0] kb_k;
  logic signed [17:0] kb_u;

  always_comb begin
    ka_k = k0_re;
    ka_u = u0_re;
    kb_k = k0_im;
    kb_u = u0_im;
    if (part_product[1]) begin
      ka_k = k1_re;
      ka_u = u1_re;
      kb_k = k1_im;
      kb_u = u1_im;
    end else if (part_product[2]) begin
      ka_u = u1_re;
      kb_u = u1_im;
    end else if (part_product[3]) begin
      ka_k = k0_im;
      ka_u = u1_re;
      kb_k = k0_re;
      kb_u = u1_im;
    end
  end

  logic signed [35:0] ka;
  logic signed [35:0] kb;
  logic               ka_clock;

  cht_clock_gate u_ka_gate (
    .clk         (clk),
    .enable      (stage_load[15] | stage_load[16] | stage_load[17] | stage_load[18] | core_rst),
    .test_enable (scan_en),
    .gclk        (ka_clock)
  );

  always_ff @(posedge ka_clock) begin
    ka <= ka_k * ka_u;
    kb <= kb_k * kb_u;
  end

  // m = rnd((p << 17) - a, 17), with the part of P that belongs to the stage
  logic signed [17:0] p_part;
  logic signed [37:0] ku_sum;
  logic signed [37:0] m_full;
  logic signed [20:0] m;
  logic               m_clock;

  always_comb begin
    p_part = p_15[17:0];
    if (part_m[1]) begin
      p_part = p_15[35:18];
    end else if (part_m[2]) begin
      p_part = p_15[53:36];
    end else if (part_m[3]) begin
      p_part = p01_im_19;
    end
  end

  assign ku_sum = part_m[3] ? 38'(ka) - 38'(kb) : 38'(ka) + 38'(kb);
  assign m_full = ((38'(p_part) <<< 17) - ku_sum + 38'sd65536) >>> 17;

  cht_clock_gate u_m_gate (
    .clk         (clk),
    .enable      (stage_load[16] | stage_load[17] | stage_load[18] | stage_load[19] | core_rst),
    .test_enable (scan_en),
    .gclk        (m_clock)
  );

  always_ff @(posedge m_clock) begin
    m <= m_full[20:0];
  end

  // p' = rnd(m / lambda, 16), registered per part in stages 18 to 21
  logic signed [39:0] scaled_full;
  logic signed [22:0] p_next [0:3];

  assign scaled_full = (40'(m) * 40'(signed'({1'b0, lambda_inv_17})) + 40'sd32768) >>> 16;

  for (genvar n = 0; n < 4; n++) begin : g_p_next
    logic signed [22:0] p_next_register;
    always_ff @(posedge stage_clock[18 + n]) begin
      p_next_register <= scaled_full[22:0];
    end
    assign p_next[n] = p_next_register;
  end

  // Keep rule on one multiplier: its operands are registered in stage 20
  // (p00', p11'), 21 (p01r' twice) and 22 (p01i' twice), the products in the
  // stage after, and the margin is accumulated from them.
  logic signed [17:0] keep_a_next;
  logic signed [17:0] keep_b_next;
  logic signed [17:0] keep_a;
  logic signed [17:0] keep_b;
  logic signed [35:0] keep_product;
  logic signed [37:0] keep_sum;
  logic               keep_operand_clock;
  logic               keep_product_clock;
  logic               keep_sum_clock;

  always_comb begin
    keep_a_next = p_next[0][17:0];
    keep_b_next = p_next[1][17:0];
    if (stage_valid[20]) begin
      keep_a_next = p_next[2][17:0];
      keep_b_next = p_next[2][17:0];
    end else if (stage_valid[21]) begin
      keep_a_next = p_next[3][17:0];
      keep_b_next = p_next[3][17:0];
    end
  end

  cht_clock_gate u_keep_operand_gate (
    .clk         (clk),
    .enable      (stage_load[19] | stage_load[20] | stage_load[21] | core_rst),
    .test_enable (scan_en),
    .gclk        (keep_operand_clock)
  );

  always_ff @(posedge keep_operand_clock) begin
    keep_a <= keep_a_next;
    keep_b <= keep_b_next;
  end

  cht_clock_gate u_keep_product_gate (
    .clk         (clk),
    .enable      (stage_load[20] | stage_load[21] | stage_load[22] | core_rst),
    .test_enable (scan_en),
    .gclk        (keep_product_clock)
  );

  always_ff @(posedge keep_product_clock) begin
    keep_product <= keep_a * keep_b;
  end

  cht_clock_gate u_keep_sum_gate (
    .clk         (clk),
    .enable      (stage_load[21] | stage_load[22] | core_rst),
    .test_enable (scan_en),
    .gclk        (keep_sum_clock)
  );

  always_ff @(posedge keep_sum_clock) begin
    if (stage_valid[22]) begin
      keep_sum <= keep_sum - 38'(keep_product);
    end else begin
      keep_sum <= 38'(keep_product);
    end
  end

  // The four p' and their range test in stage 22
  logic        diagonal_ok;
  logic        off_diagonal_ok;
  logic [71:0] p_candidate;
  logic        range_ok;

  assign diagonal_ok     = (p_next[0] > 23'sd0) & (p_next[0] < 23'sd131072) & (p_next[1] > 23'sd0) & (p_next[1] < 23'sd131072);
  assign off_diagonal_ok = (p_next[2] >= -23'sd131072) & (p_next[2] < 23'sd131072) & (p_next[3] >= -23'sd131072) & (p_next[3] < 23'sd131072);

  always_ff @(posedge stage_clock[22]) begin
    range_ok    <= diagonal_ok & off_diagonal_ok;
    p_candidate <= {p_next[3][17:0], p_next[2][17:0], p_next[1][17:0], p_next[0][17:0]};
  end

  // Keep decision in stage 24, where the P bank is written with the new P or
  // with delta I
  logic signed [37:0] margin;
  logic               keep_24;
  logic [71:0]        p_write_data;

  assign margin = keep_sum - 38'(keep_product);

  always_ff @(posedge stage_clock[WRITE_P]) begin
    keep_24 <= range_ok & (margin > 38'sd0);
  end

  always_ff @(posedge stage_clock[22]) begin
    p_write_addr <= tag_18[6:0];
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      p_write <= 1'b0;
    end else if (en) begin
      p_write <= stage_valid[WRITE_P - 1];
    end
  end

  assign p_write_data = keep_24 ? p_candidate : {18'd0, 18'd0, 18'd65536, 18'd65536};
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
          feed_d      = d_3[((n * PER_UNIT + j) % 2) * 24 +: 24];
          feed_y      = y_3[((n * PER_UNIT + j) / 2) * 24 +: 24];
        end
      end
    end

    assign gain_k = gain_odd ? k1_16 : k0_15;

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
  // update are gathered, then carried in stages 10, 14, 18 and 22 to the P
  // write of their slot in stage 24.
  localparam int CARRY_STAGE = FEED_STAGE + 3;
  localparam int CARRY_LAST  = CARRY_STAGE + PER_UNIT - 1;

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

  logic [31:0] carry_10;
  logic [31:0] carry_14;
  logic [31:0] carry_18;
  logic [31:0] carry_22;

  always_ff @(posedge stage_clock[CARRY_LAST + 1]) begin
    carry_10 <= carry_row;
  end

  always_ff @(posedge stage_clock[14]) begin
    carry_14 <= carry_10;
  end

  always_ff @(posedge stage_clock[18]) begin
    carry_18 <= carry_14;
  end

  always_ff @(posedge stage_clock[22]) begin
    carry_22 <= carry_18;
  end

  assign carry_wdata = carry_22;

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
    mat_index_q  <= tag_18[15:7];
    h_write_addr <= tag_18[6:0];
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
