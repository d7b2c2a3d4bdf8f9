// ============================================================================
// cht_phase.sv    Guard windows, phase steps and phasor hand-over
// ============================================================================

module cht_phase (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         en,
  input  logic         scan_en,
  input  logic         core_ready,
  input  logic         guard_valid_q,
  input  logic [79:0]  guard_data_q,
  input  logic [5:0]   tau_active,
  input  logic         dec_block_start,
  output logic [95:0]  applied_phasor,
  output logic         phasor_valid_q,
  output logic [95:0]  phasor_data_q,
  output logic         window_busy
);

  localparam logic [23:0] UNIT_PHASOR = 24'h000400;

  function automatic logic [16:0] absolute(input logic signed [16:0] value);
    absolute = value[16] ? 17'(-value) : 17'(value);
  endfunction

  function automatic logic [11:0] round_saturate(input logic signed [33:0] value);
    logic signed [33:0] rounded;
    rounded = (value + 34'sd128) >>> 8;
    if (rounded > 34'sd2047) begin
      round_saturate = 12'h7ff;
    end else if (rounded < -34'sd2048) begin
      round_saturate = 12'h800;
    end else begin
      round_saturate = rounded[11:0];
    end
  endfunction

  function automatic logic [11:0] shrink(input logic [11:0] value);
    if (value == 12'd0) begin
      shrink = value;
    end else if (value[11]) begin
      shrink = value + 12'd1;
    end else begin
      shrink = value - 12'd1;
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Guard windows
  // ----------------------------------------------------------------------------

  logic       previous_valid;
  logic       window_active;
  logic [4:0] beat_count;
  logic       window_first;
  logic       window_last;
  logic       beat;
  logic [5:0] window_tau;
  logic [5:0] next_phase;
  logic [5:0] sequence_phase;

  // Reset assumes a burst in progress, so one joined late is dropped.
  assign window_first   = core_ready & guard_valid_q & ~previous_valid & ~window_active;
  assign window_last    = window_active & (beat_count == 5'd31);
  assign beat           = window_first | window_active;
  assign sequence_phase = window_first ? 6'd0 - tau_active : next_phase;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      previous_valid <= 1'b1;
      window_active  <= 1'b0;
      beat_count     <= 5'd0;
    end else if (en) begin
      previous_valid <= guard_valid_q;
      window_active  <= window_first | (window_active & ~window_last);
      if (beat) begin
        beat_count <= beat_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (en & window_first) begin
      window_tau <= tau_active;
    end
    if (en & beat) begin
      next_phase <= sequence_phase + 6'd2;
    end
  end

  // ----------------------------------------------------------------------------
  // Correlators
  // ----------------------------------------------------------------------------

  logic [543:0] correlation0;
  logic [543:0] correlation1;

  cht_golay_corr u_corr0 (
    .clk            (clk),
    .core_rst       (core_rst),
    .en             (en),
    .scan_en        (scan_en),
    .beat           (beat),
    .beat_first     (window_first),
    .sequence_phase (sequence_phase),
    .chips          ({guard_data_q[59:40], guard_data_q[19:0]}),
    .correlation    (correlation0)
  );

  cht_golay_corr u_corr1 (
    .clk            (clk),
    .core_rst       (core_rst),
    .en             (en),
    .scan_en        (scan_en),
    .beat           (beat),
    .beat_first     (window_first),
    .sequence_phase (sequence_phase),
    .chips          ({guard_data_q[79:60], guard_data_q[39:20]}),
    .correlation    (correlation1)
  );

  // ----------------------------------------------------------------------------
  // Processing schedule
  // ----------------------------------------------------------------------------

  // Slot and position count enabled cycles from the last beat at tw, as tw + 2 + 15 slot + position.
  // Position 15 marks tw + 1.
  logic       processing;
  logic [3:0] slot;
  logic [3:0] position;
  logic       scan;
  logic       product_issue;
  logic       product_partial;
  logic       product_accumulate;
  logic       magnitude_issue;
  logic       magnitude_partial;
  logic       magnitude_accumulate;
  logic       multiply_issue;
  logic       multiply_partial;
  logic       multiply_accumulate;
  logic       accumulate_first;
  logic       accumulate_imaginary;
  logic       accumulate_subtract;
  logic       reference_update;
  logic       cordic_load;
  logic       cordic_iterate;
  logic       step_capture;
  logic       round_stage;
  logic       candidate_write;
  logic       snapshot;
  logic       commit;

  assign scan                 = processing & (slot == 4'd0) & ~position[3];
  assign product_issue        = processing & (slot <= 4'd3) & (position >= 4'd8) & (position <= 4'd11);
  assign product_partial      = processing & (slot <= 4'd3) & (position >= 4'd9) & (position <= 4'd12);
  assign product_accumulate   = processing & (slot <= 4'd3) & (position >= 4'd10) & (position <= 4'd13);
  assign magnitude_issue      = processing & (slot >= 4'd6) & (position <= 4'd1);
  assign magnitude_partial    = processing & (slot >= 4'd6) & (position >= 4'd1) & (position <= 4'd2);
  assign magnitude_accumulate = processing & (slot >= 4'd6) & (position >= 4'd2) & (position <= 4'd3);
  assign multiply_issue       = product_issue | magnitude_issue;
  assign multiply_partial     = product_partial | magnitude_partial;
  assign multiply_accumulate  = product_accumulate | magnitude_accumulate;
  assign accumulate_first     = (position == 4'd10) | (position == 4'd12) | (position == 4'd2);
  assign accumulate_imaginary = product_accumulate & (position >= 4'd12);
  assign accumulate_subtract  = product_accumulate & (position == 4'd13);
  assign reference_update     = processing & (slot == 4'd3) & (position == 4'd12);
  assign cordic_load          = processing & (slot <= 4'd11) & (position == 4'd14);
  assign cordic_iterate       = processing & (slot >= 4'd1) & (slot <= 4'd12) & (position <= 4'd13);
  assign step_capture         = processing & (slot >= 4'd1) & (slot <= 4'd4) & (position == 4'd14);
  assign round_stage          = processing & (slot >= 4'd5) & (slot <= 4'd12) & (position == 4'd14);
  assign candidate_write      = processing & (slot >= 4'd6) & (position == 4'd4);
  assign snapshot             = processing & (slot == 4'd8) & (position == 4'd13);
  assign commit               = processing & (slot == 4'd13) & (position == 4'd5);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      processing <= 1'b0;
      slot       <= 4'd0;
      position   <= 4'd0;
    end else if (en) begin
      if (window_last) begin
        processing <= 1'b1;
        slot       <= 4'd0;
        position   <= 4'd15;
      end else if (processing) begin
        processing <= ~commit;
        if (position == 4'd14) begin
          slot     <= slot + 4'd1;
          position <= 4'd0;
        end else begin
          position <= position + 4'd1;
        end
      end
    end
  end

  assign window_busy = window_active | processing;

  // ----------------------------------------------------------------------------
  // Lag select per chain and stream
  // ----------------------------------------------------------------------------

  logic [5:0]         reference_delay [4];
  logic signed [16:0] reference_i     [4];
  logic signed [16:0] reference_q     [4];
  logic [3:0]         reference_valid;
  logic [2:0]         best_lag        [4];
  logic [17:0]        best_score      [4];
  logic [5:0]         delay_offset    [4];
  logic [3:0]         delay_in_window;
  logic [2:0]         lag_select      [4];
  logic signed [16:0] selected_i      [4];
  logic signed [16:0] selected_q      [4];
  logic [17:0]        score           [4];

  for (genvar cs = 0; cs < 4; cs++) begin : g_select
    logic [543:0] correlation;
    logic [33:0]  selected;

    assign correlation = (cs >= 2) ? correlation1 : correlation0;

    // The old reference delay sits at lag index (delay - tau + 4) mod 64 when that is below 8.
    assign delay_offset[cs]    = reference_delay[cs] - window_tau + 6'd4;
    assign delay_in_window[cs] = delay_offset[cs][5:3] == 3'd0;

    always_comb begin
      if (scan) begin
        lag_select[cs] = position[2:0];
      end else if (reference_update) begin
        lag_select[cs] = best_lag[cs];
      end else begin
        lag_select[cs] = delay_offset[cs][2:0];
      end
    end

    assign selected       = correlation[34 * (8 * (cs % 2) + 32'(lag_select[cs])) +: 34];
    assign selected_i[cs] = signed'(selected[16:0]);
    assign selected_q[cs] = signed'(selected[33:17]);
    assign score[cs]      = 18'(absolute(selected_i[cs])) + 18'(absolute(selected_q[cs]));
  end

  // ----------------------------------------------------------------------------
  // Peak search
  // ----------------------------------------------------------------------------

  logic peak_clk;

  cht_clock_gate u_peak_gate (
    .clk         (clk),
    .enable      ((en & scan) | core_rst),
    .test_enable (scan_en),
    .gclk        (peak_clk)
  );

  // Strictly greater keeps the lowest lag on a tie.
  always_ff @(posedge peak_clk) begin
    for (int cs = 0; cs < 4; cs++) begin
      if ((position[2:0] == 3'd0) || (score[cs] > best_score[cs])) begin
        best_score[cs] <= score[cs];
        best_lag[cs]   <= position[2:0];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // References
  // ----------------------------------------------------------------------------

  logic       reference_clk;
  logic [3:0] has_step;

  cht_clock_gate u_reference_gate (
    .clk         (clk),
    .enable      ((en & reference_update) | core_rst),
    .test_enable (scan_en),
    .gclk        (reference_clk)
  );

  always_ff @(posedge reference_clk) begin
    for (int cs = 0; cs < 4; cs++) begin
      reference_delay[cs] <= window_tau + 6'(best_lag[cs]) - 6'd4;
      reference_i[cs]     <= selected_i[cs];
      reference_q[cs]     <= selected_q[cs];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      reference_valid <= 4'd0;
      has_step        <= 4'd0;
    end else if (en & reference_update) begin
      reference_valid <= 4'hf;
      has_step        <= reference_valid & delay_in_window;
    end
  end

  // ----------------------------------------------------------------------------
  // Shared multiplier
  // ----------------------------------------------------------------------------

  // Products C conj(RV) for the CORDIC, then c^2 + s^2 of each rotated phasor.
  logic               operand_clk;
  logic               partial_clk;
  logic               product_clk;
  logic signed [16:0] operand_a;
  logic signed [16:0] operand_b;
  logic signed [16:0] next_operand_a;
  logic signed [16:0] next_operand_b;
  logic signed [26:0] low_a;
  logic signed [26:0] low_b;
  logic signed [24:0] high_a;
  logic signed [24:0] high_b;
  logic signed [26:0] partial_low;
  logic signed [24:0] partial_high;
  logic signed [33:0] product;
  logic signed [33:0] product_r;
  logic signed [33:0] product_i;
  logic [11:0]        round_c;
  logic [11:0]        round_s;

  always_comb begin
    if (product_issue) begin
      next_operand_a = (position[0] ^ position[1]) ? selected_q[slot[1:0]] : selected_i[slot[1:0]];
      next_operand_b = position[0] ? reference_q[slot[1:0]] : reference_i[slot[1:0]];
    end else if (position[0]) begin
      next_operand_a = 17'(signed'(round_s));
      next_operand_b = 17'(signed'(round_s));
    end else begin
      next_operand_a = 17'(signed'(round_c));
      next_operand_b = 17'(signed'(round_c));
    end
  end

  cht_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      ((en & multiply_issue) | core_rst),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_a <= next_operand_a;
    operand_b <= next_operand_b;
  end

  // Two partial products, low nine bits of b unsigned and high eight bits signed
  assign low_a  = 27'(operand_a);
  assign low_b  = 27'({1'b0, operand_b[8:0]});
  assign high_a = 25'(operand_a);
  assign high_b = 25'(signed'(operand_b[16:9]));

  cht_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      ((en & multiply_partial) | core_rst),
    .test_enable (scan_en),
    .gclk        (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_low  <= low_a * low_b;
    partial_high <= high_a * high_b;
  end

  assign product = (34'(partial_high) <<< 9) + 34'(partial_low);

  cht_clock_gate u_product_gate (
    .clk         (clk),
    .enable      ((en & multiply_accumulate) | core_rst),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (accumulate_imaginary) begin
      if (accumulate_first) begin
        product_i <= product;
      end else if (accumulate_subtract) begin
        product_i <= product_i - product;
      end else begin
        product_i <= product_i + product;
      end
    end else begin
      if (accumulate_first) begin
        product_r <= product;
      end else begin
        product_r <= product_r + product;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // CORDIC jobs
  // ----------------------------------------------------------------------------

  // Job j loads at slot j: vectoring of each chain and stream (0 to 3), rotation of each
  // step (4 to 7), rotation of each snapshot plus step (8 to 11).
  logic [15:0]        step           [4];
  logic [15:0]        snapshot_angle [4];
  logic [15:0]        rotation_angle;
  logic signed [33:0] cordic_x;
  logic signed [33:0] cordic_y;
  logic [15:0]        cordic_angle;
  logic               job_zero;
  logic               round_zero;
  logic               step_clk;
  logic               round_clk;

  always_comb begin
    if (slot <= 4'd7) begin
      rotation_angle = step[slot[1:0]];
    end else begin
      rotation_angle = snapshot_angle[slot[1:0]] + step[slot[1:0]];
    end
  end

  cht_cordic u_cordic (
    .clk          (clk),
    .core_rst     (core_rst),
    .en           (en),
    .scan_en      (scan_en),
    .load         (cordic_load),
    .iterate      (cordic_iterate),
    .load_rotate  (slot >= 4'd4),
    .iteration    (position),
    .load_x       (product_r),
    .load_y       (product_i),
    .load_angle   (rotation_angle),
    .result_x     (cordic_x),
    .result_y     (cordic_y),
    .result_angle (cordic_angle)
  );

  always_ff @(posedge clk) begin
    if (en & cordic_load) begin
      job_zero <= rotation_angle == 16'd0;
    end
  end

  cht_clock_gate u_step_gate (
    .clk         (clk),
    .enable      ((en & step_capture) | core_rst),
    .test_enable (scan_en),
    .gclk        (step_clk)
  );

  always_ff @(posedge step_clk) begin
    for (int cs = 0; cs < 4; cs++) begin
      if (slot[1:0] == 2'(cs + 1)) begin
        step[cs] <= cordic_angle;
      end
    end
  end

  cht_clock_gate u_round_gate (
    .clk         (clk),
    .enable      ((en & round_stage) | core_rst),
    .test_enable (scan_en),
    .gclk        (round_clk)
  );

  always_ff @(posedge round_clk) begin
    round_c    <= round_saturate(cordic_x);
    round_s    <= round_saturate(cordic_y);
    round_zero <= job_zero;
  end

  // ----------------------------------------------------------------------------
  // Phasor candidates
  // ----------------------------------------------------------------------------

  // Entries 0 to 3 hold the phasor of each step alone, 4 to 7 of snapshot plus step.
  logic [23:0] candidate [8];
  logic [23:0] candidate_phasor;
  logic        beyond_unit;
  logic [2:0]  candidate_index;
  logic        candidate_clk;

  assign beyond_unit     = product_r > 34'sd1048576;
  assign candidate_index = 3'(slot - 4'd6);

  always_comb begin
    if (round_zero) begin
      candidate_phasor = UNIT_PHASOR;
    end else if (beyond_unit) begin
      candidate_phasor = {shrink(round_s), shrink(round_c)};
    end else begin
      candidate_phasor = {round_s, round_c};
    end
  end

  cht_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      ((en & candidate_write) | core_rst),
    .test_enable (scan_en),
    .gclk        (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    for (int index = 0; index < 8; index++) begin
      if (candidate_index == 3'(index)) begin
        candidate[index] <= candidate_phasor;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Pending angles and applied phasors
  // ----------------------------------------------------------------------------

  logic [15:0] pending_angle [4];
  logic [23:0] phasor        [4];
  logic        took;
  logic        took_any;
  logic        snapshot_clk;
  logic        pending_clk;

  // A block start seen in the snapshot cycle was taken before the snapshot, which then reads zero.
  cht_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      ((en & snapshot) | core_rst),
    .test_enable (scan_en),
    .gclk        (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    for (int cs = 0; cs < 4; cs++) begin
      snapshot_angle[cs] <= dec_block_start ? 16'd0 : pending_angle[cs];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      took <= 1'b0;
    end else if (en) begin
      took <= ~snapshot & (took | dec_block_start);
    end
  end

  // A block start seen in the commit cycle was taken one cycle earlier, before the commit.
  assign took_any = took | dec_block_start;

  cht_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      ((en & (dec_block_start | commit)) | core_rst),
    .test_enable (scan_en),
    .gclk        (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    for (int cs = 0; cs < 4; cs++) begin
      if (core_rst) begin
        pending_angle[cs] <= 16'd0;
        phasor[cs]        <= UNIT_PHASOR;
      end else if (commit & has_step[cs]) begin
        if (took_any) begin
          pending_angle[cs] <= step[cs];
          phasor[cs]        <= candidate[cs];
        end else begin
          pending_angle[cs] <= snapshot_angle[cs] + step[cs];
          phasor[cs]        <= candidate[4 + cs];
        end
      end else if (dec_block_start) begin
        pending_angle[cs] <= 16'd0;
        phasor[cs]        <= UNIT_PHASOR;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Phasor hand-over
  // ----------------------------------------------------------------------------

  // The port copy sits at the east edge, the applied copy beside the update pipeline.
  logic handover_clk;

  cht_clock_gate u_handover_gate (
    .clk         (clk),
    .enable      ((en & dec_block_start) | core_rst),
    .test_enable (scan_en),
    .gclk        (handover_clk)
  );

  always_ff @(posedge handover_clk) begin
    applied_phasor <= {phasor[3], phasor[2], phasor[1], phasor[0]};
    phasor_data_q  <= {phasor[3], phasor[2], phasor[1], phasor[0]};
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      phasor_valid_q <= 1'b0;
    end else if (en) begin
      phasor_valid_q <= dec_block_start;
    end
  end

endmodule
