// Two-stage adder tree that sums the lane products of one beat
module reduce_tree #(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic [LANES-1:0][36:0]  product_re,
  input  logic [LANES-1:0][36:0]  product_im,
  output logic signed [39:0]      sum_re,
  output logic signed [39:0]      sum_im
);

  localparam int PAIRS = LANES / 2;

  logic [PAIRS-1:0][37:0]        pair_re_q;
  logic [PAIRS-1:0][37:0]        pair_im_q;
  logic signed [39:0]            total_re;
  logic signed [39:0]            total_im;

  // Pairs of neighbouring lanes
  for (genvar pair = 0; pair < PAIRS; pair++) begin : gen_pair
    always_ff @(posedge clk) begin
      pair_re_q[pair] <= 38'(signed'(product_re[2*pair])) + 38'(signed'(product_re[2*pair+1]));
      pair_im_q[pair] <= 38'(signed'(product_im[2*pair])) + 38'(signed'(product_im[2*pair+1]));
    end
  end

  // All pairs
  always_comb begin
    total_re = '0;
    total_im = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      total_re = total_re + 40'(signed'(pair_re_q[pair]));
      total_im = total_im + 40'(signed'(pair_im_q[pair]));
    end
  end

  always_ff @(posedge clk) begin
    sum_re <= total_re;
    sum_im <= total_im;
  end

endmodule
