// ============================================================================
// cht_rls_entry.sv   Matrix entry rotation, error and update
// ============================================================================

module cht_rls_entry #(
  parameter int GAIN_DELAY = 12
) (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        en,
  input  logic        scan_en,
  input  logic        feed_valid,
  input  logic        feed_second,
  input  logic [27:0] feed_h,
  input  logic [7:0]  feed_carry,
  input  logic [23:0] feed_phasor,
  input  logic [23:0] feed_d,
  input  logic [23:0] feed_y,
  input  logic [35:0] gain_k,
  output logic [7:0]  rotation_carry,
  output logic [27:0] result_h
);

  // Entries arrive one a cycle, the two of one row back to back (stream 0
  // first). The gain of an entry fed in cycle c is presented in cycle
  // c + GAIN_DELAY and its result is registered in cycle c + GAIN_DELAY + 3.
  localparam int LINE_H = GAIN_DELAY - 3;
  localparam int LINE_E = GAIN_DELAY - 6;
  localparam int DEPTH  = GAIN_DELAY + 2;
  localparam int SECOND = GAIN_DELAY - 2;

  function automatic logic signed [13:0] saturate14(input logic signed [39:0] value);
    if (value > 40'sd8191) begin
      return 14'sd8191;
    end else if (value < -40'sd8192) begin
      return -14'sd8192;
    end
    return 14'(value);
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [39:0] value);
    if (value > 40'sd32767) begin
      return 16'sd32767;
    end else if (value < -40'sd32768) begin
      return -16'sd32768;
    end
    return 16'(value);
  endfunction

  // ==========================================================================
  // Stage control
  // ==========================================================================

  logic [DEPTH:1] stage_valid;
  logic [SECOND:1] stage_second;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      stage_valid  <= '0;
      stage_second <= '0;
    end else if (en) begin
      stage_valid  <= {stage_valid[DEPTH-1:1], feed_valid};
      stage_second <= {stage_second[SECOND-1:1], feed_valid & feed_second};
    end
  end

  // Gates: front end, delay lines, back end
  logic [6:1]      front_clock;
  logic [LINE_H:1] line_h_clock;
  logic [LINE_E:1] line_e_clock;
  logic [2:0]      back_clock;
  logic [6:1]      front_enable;
  logic [LINE_H:1] line_h_enable;
  logic [LINE_E:1] line_e_enable;
  logic [2:0]      back_enable;

  assign front_enable[1] = (en & feed_valid) | core_rst;
  assign front_enable[2] = (en & stage_valid[1]) | core_rst;
  assign front_enable[3] = (en & stage_valid[2]) | core_rst;
  assign front_enable[4] = (en & stage_valid[3]) | core_rst;
  assign front_enable[5] = (en & stage_valid[4] & ~stage_second[4]) | core_rst;
  assign front_enable[6] = (en & stage_second[4]) | core_rst;

  for (genvar i = 1; i <= LINE_H; i++) begin : g_line_h_enable
    assign line_h_enable[i] = (en & stage_valid[2 + i]) | core_rst;
  end

  for (genvar i = 1; i <= LINE_E; i++) begin : g_line_e_enable
    assign line_e_enable[i] = (en & stage_second[4 + i]) | core_rst;
  end

  assign back_enable[0] = (en & stage_valid[GAIN_DELAY]) | core_rst;
  assign back_enable[1] = (en & stage_valid[GAIN_DELAY + 1]) | core_rst;
  assign back_enable[2] = (en & stage_valid[GAIN_DELAY + 2]) | core_rst;

  for (genvar i = 1; i <= 6; i++) begin : g_front_gate
    cht_clock_gate u_gate (
      .clk         (clk),
      .enable      (front_enable[i]),
      .test_enable (scan_en),
      .gclk        (front_clock[i])
    );
  end

  for (genvar i = 1; i <= LINE_H; i++) begin : g_line_h_gate
    cht_clock_gate u_gate (
      .clk         (clk),
      .enable      (line_h_enable[i]),
      .test_enable (scan_en),
      .gclk        (line_h_clock[i])
    );
  end

  for (genvar i = 1; i <= LINE_E; i++) begin : g_line_e_gate
    cht_clock_gate u_gate (
      .clk         (clk),
      .enable      (line_e_enable[i]),
      .test_enable (scan_en),
      .gclk        (line_e_clock[i])
    );
  end

  for (genvar i = 0; i <= 2; i++) begin : g_back_gate
    cht_clock_gate u_gate (
      .clk         (clk),
      .enable      (back_enable[i]),
      .test_enable (scan_en),
      .gclk        (back_clock[i])
    );
  end

  // ==========================================================================
  // Operand register
  // ==========================================================================

  logic signed [13:0] h_re_1;
  logic signed [13:0] h_im_1;
  logic signed [11:0] phasor_re_1;
  logic signed [11:0] phasor_im_1;
  logic signed [3:0]  carry_re_1;
  logic signed [3:0]  carry_im_1;
  logic [23:0]        d_1;
  logic [23:0]        y_1;

  always_ff @(posedge front_clock[1]) begin
    h_re_1      <= feed_h[13:0];
    h_im_1      <= feed_h[27:14];
    carry_re_1  <= feed_carry[3:0];
    carry_im_1  <= feed_carry[7:4];
    phasor_re_1 <= feed_phasor[11:0];
    phasor_im_1 <= feed_phasor[23:12];
    d_1         <= feed_d;
    y_1         <= feed_y;
  end

  // ==========================================================================
  // Rotation
  // ==========================================================================

  logic signed [25:0] rotate_rr_2;
  logic signed [25:0] rotate_ii_2;
  logic signed [25:0] rotate_ri_2;
  logic signed [25:0] rotate_ir_2;
  logic signed [3:0]  carry_re_2;
  logic signed [3:0]  carry_im_2;
  logic [23:0]        d_2;
  logic [23:0]        y_2;

  always_ff @(posedge front_clock[2]) begin
    rotate_rr_2 <= h_re_1 * phasor_re_1;
    rotate_ii_2 <= h_im_1 * phasor_im_1;
    rotate_ri_2 <= h_re_1 * phasor_im_1;
    rotate_ir_2 <= h_im_1 * phasor_re_1;
    carry_re_2  <= carry_re_1;
    carry_im_2  <= carry_im_1;
    d_2         <= d_1;
    y_2         <= y_1;
  end

  // The carry of the entry's last rotation enters above the rounding point, and
  // the remainder of this rounding leaves as the next carry, rounded to 4 bits.
  logic signed [27:0] rotate_full_re;
  logic signed [27:0] rotate_full_im;
  logic signed [27:0] rotate_re;
  logic signed [27:0] rotate_im;
  logic signed [27:0] remainder_re;
  logic signed [27:0] remainder_im;
  logic signed [13:0] rotated_re_3;
  logic signed [13:0] rotated_im_3;
  logic signed [3:0]  carry_re_3;
  logic signed [3:0]  carry_im_3;
  logic [23:0]        d_3;
  logic [23:0]        y_3;

  function automatic logic signed [3:0] carry_of(input logic signed [27:0] remainder);
    logic signed [27:0] rounded;
    rounded = (remainder + 28'sd32) >>> 6;
    return (rounded > 28'sd7) ? 4'sd7 : 4'(rounded);
  endfunction

  assign rotate_full_re = 28'(rotate_rr_2) - 28'(rotate_ii_2) + (28'(carry_re_2) <<< 6);
  assign rotate_full_im = 28'(rotate_ri_2) + 28'(rotate_ir_2) + (28'(carry_im_2) <<< 6);
  assign rotate_re      = (rotate_full_re + 28'sd512) >>> 10;
  assign rotate_im      = (rotate_full_im + 28'sd512) >>> 10;
  assign remainder_re   = rotate_full_re - (rotate_re <<< 10);
  assign remainder_im   = rotate_full_im - (rotate_im <<< 10);

  always_ff @(posedge front_clock[3]) begin
    rotated_re_3 <= saturate14(40'(rotate_re));
    rotated_im_3 <= saturate14(40'(rotate_im));
    carry_re_3   <= carry_of(remainder_re);
    carry_im_3   <= carry_of(remainder_im);
    d_3          <= d_2;
    y_3          <= y_2;
  end

  assign rotation_carry = {carry_im_3, carry_re_3};

  // ==========================================================================
  // Error term
  // ==========================================================================

  logic signed [11:0] d_re_3;
  logic signed [11:0] d_im_3;
  logic signed [25:0] term_rr_4;
  logic signed [25:0] term_ii_4;
  logic signed [25:0] term_ri_4;
  logic signed [25:0] term_ir_4;
  logic [23:0]        y_4;

  assign d_re_3 = d_3[11:0];
  assign d_im_3 = d_3[23:12];

  always_ff @(posedge front_clock[4]) begin
    term_rr_4 <= rotated_re_3 * d_re_3;
    term_ii_4 <= rotated_im_3 * d_im_3;
    term_ri_4 <= rotated_re_3 * d_im_3;
    term_ir_4 <= rotated_im_3 * d_re_3;
    y_4       <= y_3;
  end

  // First entry of a row starts y - h'd, the second finishes and rounds it
  logic signed [27:0] accumulate_re;
  logic signed [27:0] accumulate_im;
  logic signed [27:0] base_re;
  logic signed [27:0] base_im;
  logic signed [27:0] partial_re;
  logic signed [27:0] partial_im;
  logic signed [27:0] round_bias;
  logic signed [27:0] sum_re;
  logic signed [27:0] sum_im;
  logic signed [27:0] scaled_re;
  logic signed [27:0] scaled_im;
  logic signed [15:0] error_re;
  logic signed [15:0] error_im;

  always_comb begin
    if (stage_second[4]) begin
      base_re    = partial_re;
      base_im    = partial_im;
      round_bias = 28'sd512;
    end else begin
      base_re    = 28'(signed'(y_4[11:0])) <<< 12;
      base_im    = 28'(signed'(y_4[23:12])) <<< 12;
      round_bias = 28'sd0;
    end
  end

  assign sum_re    = base_re - 28'(term_rr_4) + 28'(term_ii_4) + round_bias;
  assign sum_im    = base_im - 28'(term_ri_4) - 28'(term_ir_4) + round_bias;
  assign scaled_re = sum_re >>> 10;
  assign scaled_im = sum_im >>> 10;

  // Partial sum of the first entry, kept for the second
  always_ff @(posedge front_clock[5]) begin
    accumulate_re <= sum_re;
    accumulate_im <= sum_im;
  end

  always_ff @(posedge front_clock[6]) begin
    error_re <= saturate16(40'(scaled_re));
    error_im <= saturate16(40'(scaled_im));
  end

  assign partial_re = accumulate_re;
  assign partial_im = accumulate_im;

  // ==========================================================================
  // Delay to the gain
  // ==========================================================================

  logic [27:0] line_h [LINE_H:0];
  logic [31:0] line_e [LINE_E:0];

  assign line_h[0] = {rotated_im_3, rotated_re_3};
  assign line_e[0] = {error_im, error_re};

  for (genvar i = 1; i <= LINE_H; i++) begin : g_line_h
    logic [27:0] h_register;
    always_ff @(posedge line_h_clock[i]) begin
      h_register <= line_h[i - 1];
    end
    assign line_h[i] = h_register;
  end

  for (genvar i = 1; i <= LINE_E; i++) begin : g_line_e
    logic [31:0] e_register;
    always_ff @(posedge line_e_clock[i]) begin
      e_register <= line_e[i - 1];
    end
    assign line_e[i] = e_register;
  end

  // ==========================================================================
  // Entry update
  // ==========================================================================

  logic signed [13:0] rotated_re_b;
  logic signed [13:0] rotated_im_b;
  logic signed [15:0] error_re_b;
  logic signed [15:0] error_im_b;
  logic signed [17:0] gain_re_b;
  logic signed [17:0] gain_im_b;

  always_ff @(posedge back_clock[0]) begin
    rotated_re_b <= line_h[LINE_H][13:0];
    rotated_im_b <= line_h[LINE_H][27:14];
    error_re_b   <= line_e[LINE_E][15:0];
    error_im_b   <= line_e[LINE_E][31:16];
    gain_re_b    <= gain_k[17:0];
    gain_im_b    <= gain_k[35:18];
  end

  // e conj(k)
  logic signed [33:0] update_rr;
  logic signed [33:0] update_ii;
  logic signed [33:0] update_ir;
  logic signed [33:0] update_ri;
  logic signed [13:0] rotated_re_u;
  logic signed [13:0] rotated_im_u;

  always_ff @(posedge back_clock[1]) begin
    update_rr    <= error_re_b * gain_re_b;
    update_ii    <= error_im_b * gain_im_b;
    update_ir    <= error_im_b * gain_re_b;
    update_ri    <= error_re_b * gain_im_b;
    rotated_re_u <= rotated_re_b;
    rotated_im_u <= rotated_im_b;
  end

  // h' + rnd(e conj(k), 18), with h' folded in above the rounding point
  logic signed [35:0] new_re_full;
  logic signed [35:0] new_im_full;
  logic signed [35:0] new_re;
  logic signed [35:0] new_im;
  logic signed [13:0] result_re;
  logic signed [13:0] result_im;

  assign new_re_full = 36'(update_rr) + 36'(update_ii) + (36'(rotated_re_u) <<< 18) + 36'sd131072;
  assign new_im_full = 36'(update_ir) - 36'(update_ri) + (36'(rotated_im_u) <<< 18) + 36'sd131072;
  assign new_re      = new_re_full >>> 18;
  assign new_im      = new_im_full >>> 18;

  always_ff @(posedge back_clock[2]) begin
    result_re <= saturate14(40'(new_re));
    result_im <= saturate14(40'(new_im));
  end

  assign result_h = {result_im, result_re};

endmodule
