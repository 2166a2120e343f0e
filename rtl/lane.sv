// One multiply lane. The operands from the register-file slice go through an
// 18 x 18 complex multiplier of two stages that forms conj(A) * B, whose product
// feeds the reduction tree. In P2 the operand B is conj(c), so a third stage can
// subtract the product from a * 2^14, round and saturate, and give b to W1. The
// lane also forms the W0 data from its steering word, its snapshot staging or zero.
module lane #(
  parameter int LANE = 0,
  parameter int LANES = 8,
  localparam int ROWS = 32 / LANES,
  localparam int ROW_BITS = $clog2(ROWS)
) (
  input  logic                  clk,
  input  logic                  scan_en,

  input  logic [35:0]           r0,
  input  logic [35:0]           r1,
  input  logic [35:0]           r2,
  output logic [36:0]           product_re,
  output logic [36:0]           product_im,
  output logic [35:0]           w1_data,

  input  logic [35:0]           coef_broadcast,
  output logic [35:0]           coef,

  input  logic [1:0]            w0_source,
  input  logic [ROW_BITS-1:0]   w0_row,
  input  logic [ROWS*32-1:0]    steer_word,
  input  logic [255:0]          snap_data,
  input  logic [3:0]            snap_valid,
  input  logic [7:0]            snap_offset,
  output logic [35:0]           w0_data
);

  localparam int BEATS = ROWS / 2;

  localparam logic [1:0] SOURCE_STEER = 2'd1;
  localparam logic [1:0] SOURCE_SNAPSHOT = 2'd2;

  logic signed [17:0] a_re;
  logic signed [17:0] a_im;
  logic signed [8:0]  b_re_high;
  logic signed [9:0]  b_re_low;
  logic signed [8:0]  b_im_high;
  logic signed [9:0]  b_im_low;

  logic signed [26:0] rr_high_q;
  logic signed [26:0] rr_low_q;
  logic signed [26:0] ii_high_q;
  logic signed [26:0] ii_low_q;
  logic signed [26:0] ri_high_q;
  logic signed [26:0] ri_low_q;
  logic signed [26:0] ir_high_q;
  logic signed [26:0] ir_low_q;
  logic [35:0]        minuend_stage1_q;
  logic [35:0]        minuend_stage2_q;

  logic signed [36:0] high_re;
  logic signed [36:0] high_im;
  logic signed [36:0] sum_re;
  logic signed [36:0] sum_im;
  logic signed [36:0] product_re_q;
  logic signed [36:0] product_im_q;

  logic signed [17:0] minuend_re;
  logic signed [17:0] minuend_im;
  logic signed [24:0] rounded_re;
  logic signed [24:0] rounded_im;
  logic signed [17:0] b_re;
  logic signed [17:0] b_im;

  logic [35:0]        coef_q;
  logic [1:0]         w0_source_q;
  logic [ROW_BITS-1:0] w0_row_q;
  logic [ROWS*32-1:0] staging;
  logic [31:0]        steer_sample;
  logic [31:0]        snapshot_sample;

  // Multiplier stage 1, B split at bit 9
  assign a_re = r0[17:0];
  assign a_im = r0[35:18];
  assign b_re_high = r1[17:9];
  assign b_re_low = {1'b0, r1[8:0]};
  assign b_im_high = r1[35:27];
  assign b_im_low = {1'b0, r1[26:18]};

  always_ff @(posedge clk) begin
    rr_high_q <= 27'(a_re) * 27'(b_re_high);
    rr_low_q <= 27'(a_re) * 27'(b_re_low);
    ii_high_q <= 27'(a_im) * 27'(b_im_high);
    ii_low_q <= 27'(a_im) * 27'(b_im_low);
    ri_high_q <= 27'(a_re) * 27'(b_im_high);
    ri_low_q <= 27'(a_re) * 27'(b_im_low);
    ir_high_q <= 27'(a_im) * 27'(b_re_high);
    ir_low_q <= 27'(a_im) * 27'(b_re_low);
    minuend_stage1_q <= r2;
  end

  // Multiplier stage 2
  assign high_re = 37'(rr_high_q) + 37'(ii_high_q);
  assign high_im = 37'(ri_high_q) - 37'(ir_high_q);
  assign sum_re = (high_re <<< 9) + 37'(rr_low_q) + 37'(ii_low_q);
  assign sum_im = (high_im <<< 9) + 37'(ri_low_q) - 37'(ir_low_q);

  always_ff @(posedge clk) begin
    product_re_q <= sum_re;
    product_im_q <= sum_im;
    minuend_stage2_q <= minuend_stage1_q;
  end

  assign product_re = product_re_q;
  assign product_im = product_im_q;

  // The product is conj(u) * conj(c) here, so its real part is subtracted and
  // its imaginary part added.
  assign minuend_re = minuend_stage2_q[17:0];
  assign minuend_im = minuend_stage2_q[35:18];
  assign rounded_re = 25'(((39'(minuend_re) <<< 14) - 39'(product_re_q) + 39'sd8192) >>> 14);
  assign rounded_im = 25'(((39'(minuend_im) <<< 14) + 39'(product_im_q) + 39'sd8192) >>> 14);

  always_comb begin
    if (rounded_re > 25'sd131071) begin
      b_re = 18'sd131071;
    end else if (rounded_re < -25'sd131072) begin
      b_re = -18'sd131072;
    end else begin
      b_re = rounded_re[17:0];
    end
  end

  always_comb begin
    if (rounded_im > 25'sd131071) begin
      b_im = 18'sd131071;
    end else if (rounded_im < -25'sd131072) begin
      b_im = -18'sd131072;
    end else begin
      b_im = rounded_im[17:0];
    end
  end

  assign w1_data = {b_im, b_re};

  // Coefficient, last broadcast stage
  always_ff @(posedge clk) begin
    coef_q <= coef_broadcast;
  end

  assign coef = coef_q;

  // Snapshot staging, one register per beat
  for (genvar slot = 0; slot < BEATS; slot++) begin : gen_staging
    localparam int BEAT = LANE * BEATS + slot;
    localparam int BANK = BEAT % 4;
    localparam int OFFSET = BEAT / 4;

    logic        capture;
    logic        staging_clk;
    logic [63:0] staging_q;

    assign capture = snap_valid[BANK] & (snap_offset[2*BANK +: 2] == 2'(OFFSET));

    clock_gate u_staging_gate (
      .clk         (clk),
      .enable      (capture),
      .test_enable (scan_en),
      .gated_clk   (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      staging_q <= snap_data[64*BANK +: 64];
    end

    assign staging[64*slot +: 64] = staging_q;
  end

  // W0 data
  always_ff @(posedge clk) begin
    w0_source_q <= w0_source;
    w0_row_q <= w0_row;
  end

  assign steer_sample = steer_word[32*w0_row_q +: 32];
  assign snapshot_sample = staging[32*w0_row_q +: 32];

  always_comb begin
    case (w0_source_q)
      SOURCE_STEER: w0_data = {{2{steer_sample[31]}}, steer_sample[31:16], {2{steer_sample[15]}}, steer_sample[15:0]};
      SOURCE_SNAPSHOT: w0_data = {{2{snapshot_sample[31]}}, snapshot_sample[31:16], {2{snapshot_sample[15]}}, snapshot_sample[15:0]};
      default: w0_data = '0;
    endcase
  end

endmodule
