// Best-candidate search of one pass. For every candidate the squarer forms
// |p|^2 from P3 in 13 steps of 3 bits and an add, and then the cross multiplier forms
// |p_new|^2 * d_best and |p_best|^2 * d_new in 13 further steps and compares them.
// The two run one candidate apart, so each needs at most 15 of the 16 cycles
// between candidates. A candidate counts only when d is at least 256 and its
// index is not masked, and only a strictly better one replaces the best.
module compare_unit (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               pass_start,
  input  logic               mask_enable,
  input  logic [7:0]         mask_index,

  input  logic signed [39:0] acc_re,
  input  logic signed [39:0] acc_im,
  input  logic               projection_ready,
  input  logic               energy_ready,

  output logic               pass_done,
  output logic               winner_valid,
  output logic [7:0]         winner_index,
  output logic [78:0]        winner_numerator,
  output logic [38:0]        winner_denominator
);

  localparam int DIGIT = 3;
  localparam int STEPS = 13;

  // Squarer
  logic [38:0] magnitude_re;
  logic [38:0] magnitude_im;
  logic [38:0] square_multiplicand_re_q;
  logic [38:0] square_multiplicand_im_q;
  logic [38:0] square_high_re_q;
  logic [38:0] square_high_im_q;
  logic [38:0] square_low_re_q;
  logic [38:0] square_low_im_q;
  logic [41:0] square_step_re;
  logic [41:0] square_step_im;
  logic [78:0] numerator_q;
  logic        square_clk;
  logic        numerator_clk;
  logic        square_busy_q;
  logic [3:0]  square_count_q;
  logic        square_last;
  logic        square_done_q;
  logic        numerator_ready_q;

  // Denominator of the newest candidate
  logic [38:0] denominator_q;
  logic        denominator_clk;
  logic        denominator_ready_q;

  // Cross multiplier
  logic        cross_start;
  logic        cross_busy_q;
  logic [3:0]  cross_count_q;
  logic        cross_last;
  logic        decide_q;
  logic        cross_clk;
  logic [78:0] candidate_numerator_q;
  logic [38:0] candidate_denominator_q;
  logic [7:0]  candidate_index_q;
  logic        candidate_valid_q;
  logic [78:0] cross_high_new_q;
  logic [38:0] cross_low_new_q;
  logic [78:0] cross_high_best_q;
  logic [38:0] cross_low_best_q;
  logic [81:0] cross_step_new;
  logic [81:0] cross_step_best;
  logic        better;
  logic        take;

  // Pass state
  logic        mask_enable_q;
  logic [7:0]  mask_index_q;
  logic        mask_clk;
  logic [7:0]  issue_index_q;
  logic        index_clk;
  logic        best_valid_q;
  logic [78:0] best_numerator_q;
  logic [38:0] best_denominator_q;
  logic [7:0]  best_index_q;
  logic        best_clk;
  logic        pass_done_q;

  // The symmetric accumulator clamp keeps |p| within 39 bits.
  assign magnitude_re = acc_re[39] ? 39'(-acc_re) : acc_re[38:0];
  assign magnitude_im = acc_im[39] ? 39'(-acc_im) : acc_im[38:0];

  // Squarer steps
  assign square_step_re = 42'(square_high_re_q) + 42'(square_multiplicand_re_q) * 42'(square_low_re_q[DIGIT-1:0]);
  assign square_step_im = 42'(square_high_im_q) + 42'(square_multiplicand_im_q) * 42'(square_low_im_q[DIGIT-1:0]);
  assign square_last = square_busy_q & (square_count_q == 4'(STEPS - 1));

  clock_gate u_square_gate (
    .clk         (clk),
    .enable      (projection_ready | square_busy_q),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk) begin
    if (projection_ready) begin
      square_multiplicand_re_q <= magnitude_re;
      square_multiplicand_im_q <= magnitude_im;
      square_high_re_q <= '0;
      square_high_im_q <= '0;
      square_low_re_q <= magnitude_re;
      square_low_im_q <= magnitude_im;
    end else begin
      square_high_re_q <= square_step_re[41:DIGIT];
      square_high_im_q <= square_step_im[41:DIGIT];
      square_low_re_q <= {square_step_re[DIGIT-1:0], square_low_re_q[38:DIGIT]};
      square_low_im_q <= {square_step_im[DIGIT-1:0], square_low_im_q[38:DIGIT]};
    end
  end

  clock_gate u_numerator_gate (
    .clk         (clk),
    .enable      (square_done_q),
    .test_enable (scan_en),
    .gated_clk   (numerator_clk)
  );

  always_ff @(posedge numerator_clk) begin
    numerator_q <= 79'({square_high_re_q, square_low_re_q}) + 79'({square_high_im_q, square_low_im_q});
  end

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      square_busy_q <= 1'b0;
      square_count_q <= '0;
      square_done_q <= 1'b0;
      numerator_ready_q <= 1'b0;
    end else begin
      square_done_q <= square_last;
      if (projection_ready) begin
        square_busy_q <= 1'b1;
      end else if (square_last) begin
        square_busy_q <= 1'b0;
      end
      if (projection_ready | square_last) begin
        square_count_q <= '0;
      end else if (square_busy_q) begin
        square_count_q <= square_count_q + 4'd1;
      end
      if (square_done_q) begin
        numerator_ready_q <= 1'b1;
      end else if (cross_start) begin
        numerator_ready_q <= 1'b0;
      end
    end
  end

  // Denominator
  clock_gate u_denominator_gate (
    .clk         (clk),
    .enable      (energy_ready),
    .test_enable (scan_en),
    .gated_clk   (denominator_clk)
  );

  always_ff @(posedge denominator_clk) begin
    denominator_q <= acc_re[38:0];
  end

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      denominator_ready_q <= 1'b0;
    end else if (energy_ready) begin
      denominator_ready_q <= 1'b1;
    end else if (cross_start) begin
      denominator_ready_q <= 1'b0;
    end
  end

  // Cross multiplier
  assign cross_start = numerator_ready_q & denominator_ready_q & ~cross_busy_q & ~decide_q;
  assign cross_last = cross_busy_q & (cross_count_q == 4'(STEPS - 1));
  assign cross_step_new = 82'(cross_high_new_q) + 82'(candidate_numerator_q) * 82'(cross_low_new_q[DIGIT-1:0]);
  assign cross_step_best = 82'(cross_high_best_q) + 82'(best_numerator_q) * 82'(cross_low_best_q[DIGIT-1:0]);

  clock_gate u_cross_gate (
    .clk         (clk),
    .enable      (cross_start | cross_busy_q),
    .test_enable (scan_en),
    .gated_clk   (cross_clk)
  );

  always_ff @(posedge cross_clk) begin
    if (cross_start) begin
      candidate_numerator_q <= numerator_q;
      candidate_denominator_q <= denominator_q;
      candidate_index_q <= issue_index_q;
      candidate_valid_q <= (denominator_q[38:8] != '0) & ~(mask_enable_q & (issue_index_q == mask_index_q));
      cross_high_new_q <= '0;
      cross_high_best_q <= '0;
      cross_low_new_q <= best_denominator_q;
      cross_low_best_q <= denominator_q;
    end else begin
      cross_high_new_q <= cross_step_new[81:DIGIT];
      cross_high_best_q <= cross_step_best[81:DIGIT];
      cross_low_new_q <= {cross_step_new[DIGIT-1:0], cross_low_new_q[38:DIGIT]};
      cross_low_best_q <= {cross_step_best[DIGIT-1:0], cross_low_best_q[38:DIGIT]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      cross_busy_q <= 1'b0;
      cross_count_q <= '0;
      decide_q <= 1'b0;
    end else begin
      if (cross_start) begin
        cross_busy_q <= 1'b1;
      end else if (cross_last) begin
        cross_busy_q <= 1'b0;
      end
      if (cross_start | cross_last) begin
        cross_count_q <= '0;
      end else if (cross_busy_q) begin
        cross_count_q <= cross_count_q + 4'd1;
      end
      decide_q <= cross_last;
    end
  end

  // Decision
  assign better = {cross_high_new_q, cross_low_new_q} > {cross_high_best_q, cross_low_best_q};
  assign take = decide_q & candidate_valid_q & (~best_valid_q | better);

  clock_gate u_best_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_numerator_q <= candidate_numerator_q;
    best_denominator_q <= candidate_denominator_q;
    best_index_q <= candidate_index_q;
  end

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      best_valid_q <= 1'b0;
    end else if (take) begin
      best_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_done_q <= 1'b0;
    end else begin
      pass_done_q <= decide_q & (candidate_index_q == 8'd255);
    end
  end

  // Pass settings and candidate index
  clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (pass_start),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    mask_enable_q <= mask_enable;
    mask_index_q <= mask_index;
  end

  clock_gate u_index_gate (
    .clk         (clk),
    .enable      (pass_start | cross_start | rst),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (rst | pass_start) begin
      issue_index_q <= '0;
    end else begin
      issue_index_q <= issue_index_q + 8'd1;
    end
  end

  assign pass_done = pass_done_q;
  assign winner_valid = best_valid_q;
  assign winner_index = best_valid_q ? best_index_q : 8'd0;
  assign winner_numerator = best_numerator_q;
  assign winner_denominator = best_denominator_q;

  // One candidate at a time in each half
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(projection_ready && square_busy_q));
      assert (!(energy_ready && denominator_ready_q));
      assert (!(square_done_q && numerator_ready_q));
    end
  end

endmodule
