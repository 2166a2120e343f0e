// Gram-Schmidt coefficient: rounds the P1 inner product and broadcasts conj(c)
module coef_unit #(
  parameter int LANES = 8
) (
  input  logic                       clk,
  input  logic                       scan_en,

  input  logic signed [39:0]         acc_re,
  input  logic signed [39:0]         acc_im,
  input  logic                       coef_ready,

  output logic [LANES/2-1:0][35:0]   coef_broadcast
);

  localparam int PAIRS = LANES / 2;

  logic signed [20:0]        rounded_re;
  logic signed [20:0]        rounded_negated_im;
  logic signed [17:0]        coef_re;
  logic signed [17:0]        coef_negated_im;
  logic [35:0]               coef_q;
  logic                      coef_clk;
  logic [PAIRS-1:0][35:0]    copy_q;

  // The lanes need conj(c), and -rhu(v, 20) equals rhu(~v, 20) in two's
  // complement, so the imaginary part is negated without an adder. Its clamp is
  // the negated range, -32767 to 32768.
  assign rounded_re = 21'((41'(acc_re) + 41'sd524288) >>> 20);
  assign rounded_negated_im = 21'((41'(~acc_im) + 41'sd524288) >>> 20);

  always_comb begin
    if (rounded_re > 21'sd32767) begin
      coef_re = 18'sd32767;
    end else if (rounded_re < -21'sd32768) begin
      coef_re = -18'sd32768;
    end else begin
      coef_re = rounded_re[17:0];
    end
  end

  always_comb begin
    if (rounded_negated_im > 21'sd32768) begin
      coef_negated_im = 18'sd32768;
    end else if (rounded_negated_im < -21'sd32767) begin
      coef_negated_im = -18'sd32767;
    end else begin
      coef_negated_im = rounded_negated_im[17:0];
    end
  end

  clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (coef_ready),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    coef_q <= {coef_negated_im, coef_re};
  end

  // One copy for each pair of lanes, placed near them
  for (genvar pair = 0; pair < PAIRS; pair++) begin : gen_copy
    always_ff @(posedge clk) begin
      copy_q[pair] <= coef_q;
    end
  end

  assign coef_broadcast = copy_q;

endmodule
