// 40-bit saturating accumulator of the beat sums, shared by P1, P3 and P4
module accumulate (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic signed [39:0] sum_re,
  input  logic signed [39:0] sum_im,
  input  logic               beat_valid,
  input  logic               beat_first,
  input  logic               beat_last,
  input  logic [1:0]         beat_kind,

  output logic signed [39:0] acc_re,
  output logic signed [39:0] acc_im,
  output logic               coef_ready,
  output logic               projection_ready,
  output logic               energy_ready
);

  localparam logic [1:0] KIND_COEF = 2'd1;
  localparam logic [1:0] KIND_PROJECTION = 2'd2;
  localparam logic [1:0] KIND_ENERGY = 2'd3;

  localparam logic signed [40:0] LIMIT = 41'sd549755813887;

  logic signed [39:0] acc_re_q;
  logic signed [39:0] acc_im_q;
  logic signed [40:0] total_re;
  logic signed [40:0] total_im;
  logic signed [39:0] clamped_re;
  logic signed [39:0] clamped_im;
  logic               acc_clk;
  logic               coef_ready_q;
  logic               projection_ready_q;
  logic               energy_ready_q;
  logic               result;

  // The first beat of a pass starts from zero
  assign total_re = (beat_first ? 41'sd0 : 41'(acc_re_q)) + 41'(sum_re);
  assign total_im = (beat_first ? 41'sd0 : 41'(acc_im_q)) + 41'(sum_im);

  // Symmetric clamp to 2^39 - 1
  always_comb begin
    if (total_re > LIMIT) begin
      clamped_re = 40'(LIMIT);
    end else if (total_re < -LIMIT) begin
      clamped_re = 40'(-LIMIT);
    end else begin
      clamped_re = total_re[39:0];
    end
  end

  always_comb begin
    if (total_im > LIMIT) begin
      clamped_im = 40'(LIMIT);
    end else if (total_im < -LIMIT) begin
      clamped_im = 40'(-LIMIT);
    end else begin
      clamped_im = total_im[39:0];
    end
  end

  clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_re_q <= clamped_re;
    acc_im_q <= clamped_im;
  end

  // Result strobes after the last beat
  assign result = beat_valid & beat_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_ready_q <= 1'b0;
      projection_ready_q <= 1'b0;
      energy_ready_q <= 1'b0;
    end else begin
      coef_ready_q <= result & (beat_kind == KIND_COEF);
      projection_ready_q <= result & (beat_kind == KIND_PROJECTION);
      energy_ready_q <= result & (beat_kind == KIND_ENERGY);
    end
  end

  assign acc_re = acc_re_q;
  assign acc_im = acc_im_q;
  assign coef_ready = coef_ready_q;
  assign projection_ready = projection_ready_q;
  assign energy_ready = energy_ready_q;

endmodule
