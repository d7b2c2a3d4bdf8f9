// ============================================================================
// cht_recip.sv   Reciprocal of the gain denominator, seed and Newton
// ============================================================================

module cht_recip (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        en,
  input  logic        scan_en,
  input  logic        x_valid,
  input  logic [19:0] x,
  output logic [15:0] recip,
  output logic [2:0]  recip_shift
);

  // ==========================================================================
  // Seed table
  // ==========================================================================

  // Entry idx is round(2^23 / (129 + 2 idx)), the reciprocal of the interval centre
  function automatic logic [1023:0] seed_table();
    logic [1023:0] table_bits;
    integer        divisor;
    table_bits = '0;
    for (int idx = 0; idx < 64; idx++) begin
      divisor = 129 + 2 * idx;
      table_bits[idx * 16 +: 16] = 16'((2 ** 24 + divisor) / (2 * divisor));
    end
    return table_bits;
  endfunction

  localparam logic [1023:0] SEED = seed_table();

  // ==========================================================================
  // Stage control
  // ==========================================================================

  logic [5:1] stage_valid;
  logic [6:1] stage_clock;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      stage_valid <= '0;
    end else if (en) begin
      stage_valid <= {stage_valid[4:1], x_valid};
    end
  end

  for (genvar s = 1; s <= 6; s++) begin : g_gate
    logic stage_enable;
    if (s == 1) begin : g_first
      assign stage_enable = (en & x_valid) | core_rst;
    end else begin : g_next
      assign stage_enable = (en & stage_valid[s - 1]) | core_rst;
    end
    cht_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gclk        (stage_clock[s])
    );
  end

  // ==========================================================================
  // Normalize
  // ==========================================================================

  // Leading one in bits 19..15; a value below 2^15 lies outside the lambda range
  logic [2:0]  norm_shift;
  logic [15:0] norm_mantissa;

  always_comb begin
    if (x[19]) begin
      norm_shift = 3'd4;
    end else if (x[18]) begin
      norm_shift = 3'd3;
    end else if (x[17]) begin
      norm_shift = 3'd2;
    end else if (x[16]) begin
      norm_shift = 3'd1;
    end else begin
      norm_shift = 3'd0;
    end
  end

  assign norm_mantissa = 16'(x >> norm_shift);

  logic [15:0] mantissa_1;
  logic [2:0]  shift_1;

  always_ff @(posedge stage_clock[1]) begin
    mantissa_1 <= norm_mantissa;
    shift_1    <= norm_shift;
  end

  // ==========================================================================
  // Seed lookup
  // ==========================================================================

  logic [5:0]  seed_index;
  logic [15:0] seed_2;
  logic [15:0] mantissa_2;
  logic [2:0]  shift_2;

  assign seed_index = mantissa_1[14:9];

  always_ff @(posedge stage_clock[2]) begin
    seed_2     <= SEED[seed_index * 16 +: 16];
    mantissa_2 <= mantissa_1;
    shift_2    <= shift_1;
  end

  // ==========================================================================
  // Newton step
  // ==========================================================================

  // x r0
  logic [31:0] product_3;
  logic [15:0] seed_3;
  logic [2:0]  shift_3;

  always_ff @(posedge stage_clock[3]) begin
    product_3 <= mantissa_2 * seed_2;
    seed_3    <= seed_2;
    shift_3   <= shift_2;
  end

  // t = 2 - x r0
  logic [16:0] scaled_3;
  logic [17:0] correction;
  logic [17:0] correction_4;
  logic [15:0] seed_4;
  logic [2:0]  shift_4;

  assign scaled_3   = 17'((33'(product_3) + 33'd16384) >> 15);
  assign correction = 18'h20000 - 18'(scaled_3);

  always_ff @(posedge stage_clock[4]) begin
    correction_4 <= correction;
    seed_4       <= seed_3;
    shift_4      <= shift_3;
  end

  // r0 t
  logic [33:0] product_5;
  logic [2:0]  shift_5;

  always_ff @(posedge stage_clock[5]) begin
    product_5 <= seed_4 * correction_4;
    shift_5   <= shift_4;
  end

  // Round and limit to 16 bits
  logic [17:0] rounded_5;
  logic [15:0] recip_6;
  logic [2:0]  shift_6;

  assign rounded_5 = 18'((35'(product_5) + 35'd32768) >> 16);

  always_ff @(posedge stage_clock[6]) begin
    recip_6 <= (rounded_5 > 18'd65535) ? 16'hffff : rounded_5[15:0];
    shift_6 <= shift_5;
  end

  assign recip       = recip_6;
  assign recip_shift = shift_6;

endmodule
