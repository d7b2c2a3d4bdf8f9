// ============================================================================
// cht_golay_corr.sv    Golay lag correlators of one receive chain
// ============================================================================

module cht_golay_corr (
  input  logic          clk,
  input  logic          core_rst,
  input  logic          en,
  input  logic          scan_en,
  input  logic          beat,
  input  logic          beat_first,
  input  logic [5:0]    sequence_phase,
  input  logic [39:0]   chips,
  output logic [543:0]  correlation
);

  // Golay pair, a set bit is chip value -1
  localparam logic [63:0] GA64 = 64'hb8b7b8484748b848;
  localparam logic [63:0] GB64 = 64'h474847b74748b848;

  // ----------------------------------------------------------------------------
  // Sequence signs
  // ----------------------------------------------------------------------------

  logic [127:0] ga_window;
  logic [127:0] gb_window;
  logic [15:0]  use_difference;
  logic [15:0]  negate;

  assign ga_window = {GA64, GA64} >> sequence_phase;
  assign gb_window = {GB64, GB64} >> sequence_phase;

  // Lag index j (lag j - 4) weighs chip 2m by sequence chip p + 4 - j and chip 2m + 1 by p + 5 - j.
  for (genvar j = 0; j < 8; j++) begin : g_sign
    localparam int FIRST  = (68 - j) % 64;
    localparam int SECOND = (69 - j) % 64;

    assign use_difference[j]     = ga_window[FIRST] ^ ga_window[SECOND];
    assign negate[j]             = ga_window[FIRST];
    assign use_difference[8 + j] = gb_window[FIRST] ^ gb_window[SECOND];
    assign negate[8 + j]         = gb_window[FIRST];
  end

  // ----------------------------------------------------------------------------
  // Sum and difference stage
  // ----------------------------------------------------------------------------

  logic signed [10:0] chip0_i;
  logic signed [10:0] chip0_q;
  logic signed [10:0] chip1_i;
  logic signed [10:0] chip1_q;
  logic               stage_clk;
  logic               beat_q;
  logic [15:0]        clear_q;
  logic signed [10:0] sum_i_q;
  logic signed [10:0] sum_q_q;
  logic signed [10:0] difference_i_q;
  logic signed [10:0] difference_q_q;
  logic [15:0]        use_difference_q;
  logic [15:0]        negate_q;

  assign chip0_i = 11'(signed'(chips[9:0]));
  assign chip0_q = 11'(signed'(chips[19:10]));
  assign chip1_i = 11'(signed'(chips[29:20]));
  assign chip1_q = 11'(signed'(chips[39:30]));

  cht_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      ((en & beat) | core_rst),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    sum_i_q          <= chip0_i + chip1_i;
    sum_q_q          <= chip0_q + chip1_q;
    difference_i_q   <= chip0_i - chip1_i;
    difference_q_q   <= chip0_q - chip1_q;
    use_difference_q <= use_difference;
    negate_q         <= negate;
  end

  // The first-beat clear is kept once per lag accumulator, so that no one
  // register drives the select of all 544 accumulator bits.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      beat_q  <= 1'b0;
      clear_q <= '0;
    end else if (en) begin
      beat_q  <= beat;
      clear_q <= {16{beat_first}};
    end
  end

  // ----------------------------------------------------------------------------
  // Lag accumulators
  // ----------------------------------------------------------------------------

  logic signed [16:0] sum_i_wide;
  logic signed [16:0] sum_q_wide;
  logic signed [16:0] difference_i_wide;
  logic signed [16:0] difference_q_wide;
  logic [1:0]         stream_clk;

  assign sum_i_wide        = 17'(sum_i_q);
  assign sum_q_wide        = 17'(sum_q_q);
  assign difference_i_wide = 17'(difference_i_q);
  assign difference_q_wide = 17'(difference_q_q);

  for (genvar s = 0; s < 2; s++) begin : g_stream
    cht_clock_gate u_accumulator_gate (
      .clk         (clk),
      .enable      ((en & beat_q) | core_rst),
      .test_enable (scan_en),
      .gclk        (stream_clk[s])
    );

    for (genvar j = 0; j < 8; j++) begin : g_lag
      localparam int INDEX = 8 * s + j;

      logic signed [16:0] term_i;
      logic signed [16:0] term_q;
      logic signed [16:0] base_i;
      logic signed [16:0] base_q;
      logic signed [16:0] accumulator_i;
      logic signed [16:0] accumulator_q;

      assign term_i = use_difference_q[INDEX] ? difference_i_wide : sum_i_wide;
      assign term_q = use_difference_q[INDEX] ? difference_q_wide : sum_q_wide;
      assign base_i = clear_q[INDEX] ? 17'sd0 : accumulator_i;
      assign base_q = clear_q[INDEX] ? 17'sd0 : accumulator_q;

      always_ff @(posedge stream_clk[s]) begin
        if (negate_q[INDEX]) begin
          accumulator_i <= base_i - term_i;
          accumulator_q <= base_q - term_q;
        end else begin
          accumulator_i <= base_i + term_i;
          accumulator_q <= base_q + term_q;
        end
      end

      assign correlation[34 * INDEX +: 17]      = accumulator_i;
      assign correlation[34 * INDEX + 17 +: 17] = accumulator_q;
    end
  end

endmodule
