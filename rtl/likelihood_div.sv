// Sequential divider for a reported likelihood, min(floor(n / d) >> 4, 2^32 - 1).
// We divide n by 16 d, one restoring step per quotient bit. A quotient of 2^32
// or more is caught before the steps by comparing n >> 36 with d, so only 32
// steps are needed. A pass without a valid winner skips the steps and gives zero.
module likelihood_div (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        start,
  input  logic        valid,
  input  logic [78:0] numerator,
  input  logic [38:0] denominator,

  output logic        done,
  output logic [31:0] likelihood
);

  logic        running_q;
  logic [4:0]  step_q;
  logic        finish;
  logic        done_q;
  logic        skip;
  logic        data_clk;
  logic [42:0] remainder_q;
  logic [31:0] quotient_q;
  logic [38:0] divisor_q;
  logic [43:0] shifted;
  logic [43:0] divisor;
  logic        fits;
  logic [42:0] remainder_next;
  logic        result_clk;
  logic [31:0] likelihood_q;

  // No valid winner, or a quotient that saturates
  assign skip = ~valid | (numerator[78:36] >= 43'(denominator));

  // One step: shift in the next dividend bit and subtract 16 d when it fits
  assign shifted = {remainder_q, quotient_q[31]};
  assign divisor = {1'b0, divisor_q, 4'b0000};
  assign fits = shifted >= divisor;
  assign remainder_next = fits ? 43'(shifted - divisor) : shifted[42:0];
  assign finish = running_q & (step_q == 5'd31);

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (start | running_q),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (start) begin
      remainder_q <= numerator[74:32];
      quotient_q <= numerator[31:0];
      divisor_q <= denominator;
    end else begin
      remainder_q <= remainder_next;
      quotient_q <= {quotient_q[30:0], fits};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running_q <= 1'b0;
      step_q <= '0;
      done_q <= 1'b0;
    end else begin
      if (start) begin
        running_q <= ~skip;
      end else if (finish) begin
        running_q <= 1'b0;
      end
      if (start | finish) begin
        step_q <= '0;
      end else if (running_q) begin
        step_q <= step_q + 5'd1;
      end
      done_q <= (start & skip) | finish;
    end
  end

  // Result
  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (start | finish),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (start) begin
      likelihood_q <= valid ? 32'hFFFF_FFFF : 32'h0000_0000;
    end else begin
      likelihood_q <= {quotient_q[30:0], fits};
    end
  end

  assign done = done_q;
  assign likelihood = likelihood_q;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(start && running_q));
    end
  end

endmodule
