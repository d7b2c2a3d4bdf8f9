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
  input  logic         dec_block_first,
  input  logic         dec_block_parity,
  input  logic         bin_block_start,
  input  logic         bin_block_parity_now,
  input  logic         bin_block_started,
  input  logic         bin_block_parity,
  output logic [95:0]  applied_phasor,
  output logic         phasor_valid_q,
  output logic [95:0]  phasor_data_q,
  output logic         window_busy
);

  localparam logic [23:0] UNIT_PHASOR = 24'h000400;

  function automatic logic [16:0] absolute(input logic signed [16:0] value);
    absolute = value[16] ? 17'(-value) : 17'(value);
  endfunction

  function automatic logic [13:0] saturate14(input logic signed [23:0] value);
    if (value > 24'sd8191) begin
      saturate14 = 14'h1fff;
    end else if (value < -24'sd8192) begin
      saturate14 = 14'h2000;
    end else begin
      saturate14 = value[13:0];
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
  logic       fine_iterate;
  logic       fine_write;
  logic       round_stage;
  logic       cost_stage;
  logic       select_stage;
  logic       candidate_write;
  logic       snapshot;
  logic       commit;

  assign scan                 = processing & (slot == 4'd0) & ~position[3];
  assign product_issue        = processing & (slot <= 4'd3) & (position >= 4'd8) & (position <= 4'd11);
  assign product_partial      = processing & (slot <= 4'd3) & (position >= 4'd9) & (position <= 4'd12);
  assign product_accumulate   = processing & (slot <= 4'd3) & (position >= 4'd10) & (position <= 4'd13);
  assign magnitude_issue      = processing & (slot >= 4'd6) & (position <= 4'd3);
  assign magnitude_partial    = processing & (slot >= 4'd6) & (position >= 4'd1) & (position <= 4'd4);
  assign magnitude_accumulate = processing & (slot >= 4'd6) & (position >= 4'd2) & (position <= 4'd5);
  assign multiply_issue       = product_issue | magnitude_issue;
  assign multiply_partial     = product_partial | magnitude_partial;
  assign multiply_accumulate  = product_accumulate | magnitude_accumulate;
  assign accumulate_first     = (position == 4'd10) | (position == 4'd12) | (position == 4'd2) | (position == 4'd4);
  assign accumulate_imaginary = (product_accumulate & (position >= 4'd12)) | (magnitude_accumulate & (position >= 4'd4));
  assign accumulate_subtract  = (position == 4'd13) | (position == 4'd5);
  assign reference_update     = processing & (slot == 4'd3) & (position == 4'd12);
  assign cordic_load          = processing & (slot <= 4'd11) & (position == 4'd14);
  assign cordic_iterate       = processing & (slot >= 4'd1) & (slot <= 4'd12) & (position <= 4'd13);
  assign step_capture         = processing & (slot >= 4'd1) & (slot <= 4'd4) & (position == 4'd14);
  assign fine_iterate         = processing & (slot >= 4'd2) & (slot <= 4'd5) & (position <= 4'd5);
  assign fine_write           = processing & (slot >= 4'd2) & (slot <= 4'd5) & (position == 4'd6);
  assign round_stage          = processing & (slot >= 4'd5) & (slot <= 4'd12) & (position == 4'd14);
  assign cost_stage           = processing & (slot >= 4'd6) & (position == 4'd6);
  assign select_stage         = processing & (slot >= 4'd6) & (position == 4'd7);
  assign candidate_write      = processing & (slot >= 4'd6) & (position == 4'd8);
  assign snapshot             = processing & (slot == 4'd4) & (position == 4'd13);
  assign commit               = processing & (slot == 4'd13) & (position == 4'd9);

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
  logic [3:0]         product_zero;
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

  // A zero product has no angle, so its window gives no step.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      reference_valid <= 4'd0;
      has_step        <= 4'd0;
    end else if (en & reference_update) begin
      reference_valid <= 4'hf;
      has_step        <= reference_valid & delay_in_window;
    end else if (en & step_capture & (slot == 4'd4)) begin
      has_step <= has_step & ~product_zero;
    end
  end

  // ----------------------------------------------------------------------------
  // Block starts and window owner
  // ----------------------------------------------------------------------------

  // Block starts arrive one enabled cycle after their beats, decision before bin
  // within one beat. A window's owner is judged against the last bin block started
  // at or before its last beat, so a start in that same beat is taken directly.
  logic       bin_seen;
  logic       bin_seen_next;
  logic [1:0] decision_seen;
  logic [1:0] decision_seen_next;
  logic       owner_valid;
  logic       owner_parity;
  logic       started;
  logic       wait_owner;

  assign bin_seen_next = bin_seen | bin_block_started;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      if (bin_block_started && (bin_block_parity == 1'(q))) begin
        decision_seen_next[q] = 1'b0;
      end else if (dec_block_first && (dec_block_parity == 1'(q))) begin
        decision_seen_next[q] = 1'b1;
      end else begin
        decision_seen_next[q] = decision_seen[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      bin_seen      <= 1'b0;
      decision_seen <= 2'b00;
      owner_valid   <= 1'b0;
      owner_parity  <= 1'b0;
    end else if (en) begin
      bin_seen      <= bin_seen_next;
      decision_seen <= decision_seen_next;
      if (window_last) begin
        owner_valid  <= bin_seen_next | bin_block_start;
        owner_parity <= bin_block_start ? bin_block_parity_now : bin_block_parity;
      end
    end
  end

  assign started    = ~owner_valid | decision_seen_next[owner_parity];
  assign wait_owner = ~started;

  // ----------------------------------------------------------------------------
  // Shared multiplier
  // ----------------------------------------------------------------------------

  // Products C conj(RV) for the CORDIC, then c0^2 + s0^2 and the miss term of each phasor.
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
  logic signed [24:0] point_x;
  logic signed [24:0] point_y;
  logic signed [11:0] corner_c;
  logic signed [11:0] corner_s;
  logic signed [12:0] remainder_x;
  logic signed [12:0] remainder_y;

  // The rounded point and the remainders 4096 c0 - x and 4096 s0 - y
  logic [24:0] point_x_half;
  logic [24:0] point_y_half;

  assign point_x_half = 25'(point_x) + 25'd2048;
  assign point_y_half = 25'(point_y) + 25'd2048;
  assign corner_c     = 12'(signed'(point_x_half) >>> 12);
  assign corner_s     = 12'(signed'(point_y_half) >>> 12);
  assign remainder_x  = 13'sd2048 - 13'(signed'({1'b0, point_x_half[11:0]}));
  assign remainder_y  = 13'sd2048 - 13'(signed'({1'b0, point_y_half[11:0]}));

  always_comb begin
    if (product_issue) begin
      next_operand_a = (position[0] ^ position[1]) ? selected_q[slot[1:0]] : selected_i[slot[1:0]];
      next_operand_b = position[0] ? reference_q[slot[1:0]] : reference_i[slot[1:0]];
    end else begin
      case (position[1:0])
        2'd0: begin
          next_operand_a = 17'(corner_c);
          next_operand_b = 17'(corner_c);
        end
        2'd1: begin
          next_operand_a = 17'(corner_s);
          next_operand_b = 17'(corner_s);
        end
        2'd2: begin
          next_operand_a = 17'(remainder_y);
          next_operand_b = 17'(corner_c);
        end
        default: begin
          next_operand_a = 17'(remainder_x);
          next_operand_b = 17'(corner_s);
        end
      endcase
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
  // Pending state
  // ----------------------------------------------------------------------------

  logic [19:0] pending          [4];
  logic [19:0] pending_next     [4];
  logic [23:0] phasor           [4];
  logic [13:0] phasor_excess    [4];
  logic [19:0] phasor_applied   [4];
  logic [23:0] phasor_n         [4];
  logic [13:0] phasor_n_excess  [4];
  logic [19:0] phasor_n_applied [4];
  logic [13:0] excess           [4];

  // State after a decision block start in this cycle
  logic [19:0] taken_pending          [4];
  logic [19:0] taken_pending_next     [4];
  logic [23:0] taken_phasor           [4];
  logic [13:0] taken_phasor_excess    [4];
  logic [19:0] taken_phasor_applied   [4];
  logic [23:0] taken_phasor_n         [4];
  logic [13:0] taken_phasor_n_excess  [4];
  logic [19:0] taken_phasor_n_applied [4];
  logic [13:0] taken_excess           [4];

  always_comb begin
    for (int cs = 0; cs < 4; cs++) begin
      if (dec_block_start) begin
        taken_pending[cs]          = pending[cs] - phasor_applied[cs] + pending_next[cs];
        taken_pending_next[cs]     = 20'd0;
        taken_phasor[cs]           = phasor_n[cs];
        taken_phasor_excess[cs]    = phasor_n_excess[cs];
        taken_phasor_applied[cs]   = phasor_n_applied[cs];
        taken_phasor_n[cs]         = UNIT_PHASOR;
        taken_phasor_n_excess[cs]  = 14'd0;
        taken_phasor_n_applied[cs] = 20'd0;
        taken_excess[cs]           = saturate14(24'(signed'(excess[cs])) + 24'(signed'(phasor_excess[cs])));
      end else begin
        taken_pending[cs]          = pending[cs];
        taken_pending_next[cs]     = pending_next[cs];
        taken_phasor[cs]           = phasor[cs];
        taken_phasor_excess[cs]    = phasor_excess[cs];
        taken_phasor_applied[cs]   = phasor_applied[cs];
        taken_phasor_n[cs]         = phasor_n[cs];
        taken_phasor_n_excess[cs]  = phasor_n_excess[cs];
        taken_phasor_n_applied[cs] = phasor_n_applied[cs];
        taken_excess[cs]           = excess[cs];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Snapshot
  // ----------------------------------------------------------------------------

  // Base angles and magnitude targets of both conversions of each cs, A for the
  // case where the owner's previous decision block has not started but the one
  // before it starts before the commit, B otherwise.
  logic [19:0] base_a   [4];
  logic [19:0] base_b   [4];
  logic [13:0] target_a [4];
  logic [13:0] target_b [4];
  logic        snapshot_clk;
  logic        took;
  logic        took_any;

  cht_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      ((en & snapshot) | core_rst),
    .test_enable (scan_en),
    .gclk        (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    for (int cs = 0; cs < 4; cs++) begin
      logic [19:0] handed_on;
      logic [13:0] after_one;
      handed_on = taken_pending[cs] - taken_phasor_applied[cs] + taken_pending_next[cs];
      after_one = saturate14(24'(signed'(taken_excess[cs])) + 24'(signed'(taken_phasor_excess[cs])));
      base_a[cs]   <= handed_on - taken_phasor_n_applied[cs];
      target_a[cs] <= saturate14(24'(signed'(after_one)) + 24'(signed'(taken_phasor_n_excess[cs])));
      if (started) begin
        base_b[cs]   <= taken_pending[cs];
        target_b[cs] <= taken_excess[cs];
      end else begin
        base_b[cs]   <= handed_on;
        target_b[cs] <= after_one;
      end
    end
  end

  logic started_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      took      <= 1'b0;
      started_q <= 1'b0;
    end else if (en) begin
      took <= ~snapshot & (took | dec_block_start);
      if (snapshot) begin
        started_q <= started;
      end
    end
  end

  // A block start seen in the commit cycle was taken one cycle earlier, before the commit.
  assign took_any = took | dec_block_start;

  // ----------------------------------------------------------------------------
  // CORDIC jobs
  // ----------------------------------------------------------------------------

  // Job j loads at slot j: vectoring of each chain and stream (0 to 3), then the
  // conversions A (4 to 7) and B (8 to 11) of each cs.
  logic [19:0]        step           [4];
  logic [19:0]        rotation_angle;
  logic [13:0]        rotation_target;
  logic signed [33:0] cordic_x;
  logic signed [33:0] cordic_y;
  logic [23:0]        cordic_angle;
  logic [19:0]        job_angle;
  logic [13:0]        job_target;
  logic               job_zero;
  logic [19:0]        point_angle;
  logic [23:0]        point_residual;
  logic [13:0]        point_target;
  logic               point_zero;
  logic               step_clk;
  logic               round_clk;

  always_comb begin
    if (slot <= 4'd7) begin
      rotation_angle  = base_a[slot[1:0]] + step[slot[1:0]];
      rotation_target = target_a[slot[1:0]];
    end else begin
      rotation_angle  = base_b[slot[1:0]] + step[slot[1:0]];
      rotation_target = target_b[slot[1:0]];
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
    if (en & cordic_load & (slot <= 4'd3)) begin
      product_zero[slot[1:0]] <= (product_r == 34'sd0) & (product_i == 34'sd0);
    end
  end

  always_ff @(posedge clk) begin
    if (en & cordic_load) begin
      job_angle  <= rotation_angle;
      job_target <= rotation_target;
      job_zero   <= rotation_angle == 20'd0;
    end
  end

  cht_clock_gate u_step_gate (
    .clk         (clk),
    .enable      ((en & fine_write) | core_rst),
    .test_enable (scan_en),
    .gclk        (step_clk)
  );

  // Fine stage of the vectoring mode: six more iterations with x held, in the
  // first six cycles of the slot after the job, and the step rounded to 20 bits
  // in the seventh. Step cs is first read two slots later, by conversion A.
  localparam int FINE_SHIFT = 14;

  logic               fine_clk;
  logic [19:0]        fine_x;
  logic signed [33:0] fine_y;
  logic [23:0]        fine_angle;
  logic [19:0]        fine_x_shifted;
  logic [23:0]        fine_arctangent;
  logic [23:0]        fine_rounded;

  // x is positive after the vectoring job, so its shifts by 14 to 19 are those
  // of its bits from 14 up
  assign fine_x_shifted = fine_x >> position[2:0];

  always_comb begin
    case (position[2:0])
      3'd0:    fine_arctangent = 24'd163;
      3'd1:    fine_arctangent = 24'd81;
      3'd2:    fine_arctangent = 24'd41;
      3'd3:    fine_arctangent = 24'd20;
      3'd4:    fine_arctangent = 24'd10;
      default: fine_arctangent = 24'd5;
    endcase
  end

  cht_clock_gate u_fine_gate (
    .clk         (clk),
    .enable      ((en & (step_capture | fine_iterate)) | core_rst),
    .test_enable (scan_en),
    .gclk        (fine_clk)
  );

  always_ff @(posedge fine_clk) begin
    if (step_capture) begin
      fine_x     <= 20'(cordic_x >>> FINE_SHIFT);
      fine_y     <= cordic_y;
      fine_angle <= cordic_angle;
    end else if (fine_y[33]) begin
      fine_y     <= fine_y + 34'(fine_x_shifted);
      fine_angle <= fine_angle - fine_arctangent;
    end else begin
      fine_y     <= fine_y - 34'(fine_x_shifted);
      fine_angle <= fine_angle + fine_arctangent;
    end
  end

  assign fine_rounded = fine_angle + 24'd8;

  always_ff @(posedge step_clk) begin
    for (int cs = 0; cs < 4; cs++) begin
      if (slot[1:0] == 2'(cs + 2)) begin
        step[cs] <= fine_rounded[23:4];
      end
    end
  end

  cht_clock_gate u_round_gate (
    .clk         (clk),
    .enable      ((en & round_stage) | core_rst),
    .test_enable (scan_en),
    .gclk        (round_clk)
  );

  // The CORDIC output stays within 2^18 (1 + 2^-14), so 21 bits hold it.
  always_ff @(posedge round_clk) begin
    point_x        <= 25'(cordic_x);
    point_y        <= 25'(cordic_y);
    point_residual <= cordic_angle;
    point_angle    <= job_angle;
    point_target   <= job_target;
    point_zero     <= job_zero;
  end

  // ----------------------------------------------------------------------------
  // Phasor selection
  // ----------------------------------------------------------------------------

  // Of the rounded point and its four neighbours, the first in the order (c0, s0),
  // (c0 - 1, s0), (c0 + 1, s0), (c0, s0 - 1), (c0, s0 + 1) whose excess comes nearest
  // to cancelling the target. The points lie within 1 +- 2^-9 of the unit circle,
  // so an excess stays within +-3,700 and a cost within 14 bits.
  logic signed [23:0] corner_excess [5];
  logic signed [23:0] corner_sum    [5];
  logic [13:0]        corner_cost   [5];
  logic [2:0]         corner_best;
  logic [13:0]        best_cost;
  logic               cost_clk;
  logic               select_clk;
  logic signed [11:0] chosen_c;
  logic signed [11:0] chosen_s;
  logic [13:0]        chosen_excess;
  logic signed [27:0] chosen_miss;

  always_comb begin
    corner_excess[0] = 24'(product_r) - 24'sd1048576;
    corner_excess[1] = corner_excess[0] - 24'(corner_c) - 24'(corner_c) + 24'sd1;
    corner_excess[2] = corner_excess[0] + 24'(corner_c) + 24'(corner_c) + 24'sd1;
    corner_excess[3] = corner_excess[0] - 24'(corner_s) - 24'(corner_s) + 24'sd1;
    corner_excess[4] = corner_excess[0] + 24'(corner_s) + 24'(corner_s) + 24'sd1;
    for (int k = 0; k < 5; k++) begin
      corner_sum[k] = corner_excess[k] + 24'(signed'(point_target));
    end
  end

  cht_clock_gate u_cost_gate (
    .clk         (clk),
    .enable      ((en & cost_stage) | core_rst),
    .test_enable (scan_en),
    .gclk        (cost_clk)
  );

  always_ff @(posedge cost_clk) begin
    for (int k = 0; k < 5; k++) begin
      corner_cost[k] <= corner_sum[k][23] ? 14'(-corner_sum[k]) : 14'(corner_sum[k]);
    end
  end

  always_comb begin
    corner_best = 3'd0;
    best_cost   = corner_cost[0];
    for (int k = 1; k < 5; k++) begin
      if (corner_cost[k] < best_cost) begin
        corner_best = 3'(k);
        best_cost   = corner_cost[k];
      end
    end
  end

  cht_clock_gate u_select_gate (
    .clk         (clk),
    .enable      ((en & select_stage) | core_rst),
    .test_enable (scan_en),
    .gclk        (select_clk)
  );

  // Miss term x s - y c of the chosen point from the rounded point's
  always_ff @(posedge select_clk) begin
    chosen_excess <= saturate14(corner_excess[corner_best]);
    case (corner_best)
      3'd1: begin
        chosen_c    <= corner_c - 12'sd1;
        chosen_s    <= corner_s;
        chosen_miss <= 28'(product_i) + 28'(point_y);
      end
      3'd2: begin
        chosen_c    <= corner_c + 12'sd1;
        chosen_s    <= corner_s;
        chosen_miss <= 28'(product_i) - 28'(point_y);
      end
      3'd3: begin
        chosen_c    <= corner_c;
        chosen_s    <= corner_s - 12'sd1;
        chosen_miss <= 28'(product_i) - 28'(point_x);
      end
      3'd4: begin
        chosen_c    <= corner_c;
        chosen_s    <= corner_s + 12'sd1;
        chosen_miss <= 28'(product_i) + 28'(point_x);
      end
      default: begin
        chosen_c    <= corner_c;
        chosen_s    <= corner_s;
        chosen_miss <= 28'(product_i);
      end
    endcase
  end

  // ----------------------------------------------------------------------------
  // Phasor candidates
  // ----------------------------------------------------------------------------

  // Entries 0 to 3 hold conversion A of each cs, 4 to 7 conversion B.
  logic [23:0]        candidate         [8];
  logic [13:0]        candidate_excess  [8];
  logic [19:0]        candidate_applied [8];
  logic [2:0]         candidate_index;
  logic signed [35:0] miss_scaled;
  logic [23:0]        miss_angle;
  logic [23:0]        applied_fine;
  logic               candidate_clk;

  // 163 / 2^18 turns the miss into 2^-24 turns, and the applied angle is rounded
  // once to 20 bits
  assign miss_scaled     = (36'(chosen_miss) <<< 7) + (36'(chosen_miss) <<< 5) + (36'(chosen_miss) <<< 1)
                         + 36'(chosen_miss) + 36'sd131072;
  assign miss_angle      = 24'(miss_scaled >>> 18);
  assign applied_fine    = {point_angle, 4'd0} - point_residual + miss_angle + 24'd8;
  assign candidate_index = 3'(slot - 4'd6);

  cht_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      ((en & candidate_write) | core_rst),
    .test_enable (scan_en),
    .gclk        (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    for (int index = 0; index < 8; index++) begin
      if (candidate_index == 3'(index)) begin
        if (point_zero) begin
          candidate[index]         <= UNIT_PHASOR;
          candidate_excess[index]  <= 14'd0;
          candidate_applied[index] <= 20'd0;
        end else begin
          candidate[index]         <= {chosen_s, chosen_c};
          candidate_excess[index]  <= chosen_excess;
          candidate_applied[index] <= applied_fine[23:4];
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Decision block starts and commits
  // ----------------------------------------------------------------------------

  logic pending_clk;

  cht_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      ((en & (dec_block_start | commit)) | core_rst),
    .test_enable (scan_en),
    .gclk        (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    for (int cs = 0; cs < 4; cs++) begin
      if (core_rst) begin
        pending[cs]          <= 20'd0;
        pending_next[cs]     <= 20'd0;
        phasor[cs]           <= UNIT_PHASOR;
        phasor_excess[cs]    <= 14'd0;
        phasor_applied[cs]   <= 20'd0;
        phasor_n[cs]         <= UNIT_PHASOR;
        phasor_n_excess[cs]  <= 14'd0;
        phasor_n_applied[cs] <= 20'd0;
        excess[cs]           <= 14'd0;
      end else begin
        pending[cs]          <= taken_pending[cs];
        pending_next[cs]     <= taken_pending_next[cs];
        phasor[cs]           <= taken_phasor[cs];
        phasor_excess[cs]    <= taken_phasor_excess[cs];
        phasor_applied[cs]   <= taken_phasor_applied[cs];
        phasor_n[cs]         <= taken_phasor_n[cs];
        phasor_n_excess[cs]  <= taken_phasor_n_excess[cs];
        phasor_n_applied[cs] <= taken_phasor_n_applied[cs];
        excess[cs]           <= taken_excess[cs];
        if (commit & has_step[cs]) begin
          // A start after the snapshot outside the modem's limits leaves the phasor it handed on.
          if (!wait_owner) begin
            pending[cs] <= taken_pending[cs] + step[cs];
            if (!(started_q & took_any)) begin
              phasor[cs]         <= candidate[4 + cs];
              phasor_excess[cs]  <= candidate_excess[4 + cs];
              phasor_applied[cs] <= candidate_applied[4 + cs];
            end
          end else if (took_any) begin
            pending_next[cs]     <= taken_pending_next[cs] + step[cs];
            phasor_n[cs]         <= candidate[cs];
            phasor_n_excess[cs]  <= candidate_excess[cs];
            phasor_n_applied[cs] <= candidate_applied[cs];
          end else begin
            pending_next[cs]     <= taken_pending_next[cs] + step[cs];
            phasor_n[cs]         <= candidate[4 + cs];
            phasor_n_excess[cs]  <= candidate_excess[4 + cs];
            phasor_n_applied[cs] <= candidate_applied[4 + cs];
          end
        end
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
