// ============================================================================
// cht_cordic.sv    Iterative CORDIC, vectoring and rotation modes
// ============================================================================

module cht_cordic (
  input  logic                clk,
  input  logic                core_rst,
  input  logic                en,
  input  logic                scan_en,
  input  logic                load,
  input  logic                iterate,
  input  logic                load_rotate,
  input  logic [3:0]          iteration,
  input  logic signed [33:0]  load_x,
  input  logic signed [33:0]  load_y,
  input  logic [19:0]         load_angle,
  output logic signed [33:0]  result_x,
  output logic signed [33:0]  result_y,
  output logic [23:0]         result_angle
);

  // Rotation start vector, round(K 2^22): twelve fraction bits below the phasor's
  // rounding point
  localparam logic signed [33:0] ROTATION_START = 34'sd2547003;

  // ----------------------------------------------------------------------------
  // Arctangent table
  // ----------------------------------------------------------------------------

  // round(atan(2^-i) 2^24 / 2 pi): the angle carries four guard bits below the
  // 20-bit angle in both modes
  logic [23:0] arctangent;

  always_comb begin
    case (iteration)
      4'd0:    arctangent = 24'd2097152;
      4'd1:    arctangent = 24'd1238021;
      4'd2:    arctangent = 24'd654136;
      4'd3:    arctangent = 24'd332050;
      4'd4:    arctangent = 24'd166669;
      4'd5:    arctangent = 24'd83416;
      4'd6:    arctangent = 24'd41718;
      4'd7:    arctangent = 24'd20860;
      4'd8:    arctangent = 24'd10430;
      4'd9:    arctangent = 24'd5215;
      4'd10:   arctangent = 24'd2608;
      4'd11:   arctangent = 24'd1304;
      4'd12:   arctangent = 24'd652;
      default: arctangent = 24'd326;
    endcase
  end

  // ----------------------------------------------------------------------------
  // Start values
  // ----------------------------------------------------------------------------

  logic signed [33:0] start_x;
  logic signed [33:0] start_y;
  logic [23:0]        start_angle;
  logic               start_flip;

  // Rotation folds angles beyond a quarter turn by a half turn and negates the result.
  always_comb begin
    start_flip = 1'b0;
    if (load_rotate) begin
      start_flip  = load_angle[19] ^ load_angle[18];
      start_x     = ROTATION_START;
      start_y     = 34'sd0;
      start_angle = {load_angle[19] ^ start_flip, load_angle[18:0], 4'd0};
    end else if (!load_x[33]) begin
      start_x     = load_x;
      start_y     = load_y;
      start_angle = 24'h000000;
    end else if (!load_y[33]) begin
      start_x     = load_y;
      start_y     = -load_x;
      start_angle = 24'h400000;
    end else begin
      start_x     = -load_y;
      start_y     = load_x;
      start_angle = 24'hc00000;
    end
  end

  // ----------------------------------------------------------------------------
  // Iteration
  // ----------------------------------------------------------------------------

  logic               cordic_clk;
  logic signed [33:0] x_q;
  logic signed [33:0] y_q;
  logic [23:0]        angle_q;
  logic               rotate_q;
  logic               flip_q;
  logic signed [33:0] x_shifted;
  logic signed [33:0] y_shifted;
  logic               turn_up;

  assign x_shifted = x_q >>> iteration;
  assign y_shifted = y_q >>> iteration;

  // Turning up adds x to y and takes the table angle off the residual.
  assign turn_up = rotate_q ? ~angle_q[23] : y_q[33];

  cht_clock_gate u_cordic_gate (
    .clk         (clk),
    .enable      ((en & (load | iterate)) | core_rst),
    .test_enable (scan_en),
    .gclk        (cordic_clk)
  );

  always_ff @(posedge cordic_clk) begin
    if (load) begin
      x_q      <= start_x;
      y_q      <= start_y;
      angle_q  <= start_angle;
      rotate_q <= load_rotate;
      flip_q   <= start_flip;
    end else if (turn_up) begin
      x_q      <= x_q - y_shifted;
      y_q      <= y_q + x_shifted;
      angle_q  <= angle_q - arctangent;
    end else begin
      x_q      <= x_q + y_shifted;
      y_q      <= y_q - x_shifted;
      angle_q  <= angle_q + arctangent;
    end
  end

  assign result_x     = flip_q ? -x_q : x_q;
  assign result_y     = flip_q ? -y_q : y_q;
  assign result_angle = angle_q;

endmodule
