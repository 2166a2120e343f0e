// Active-low reset pin to an active-high synchronous reset
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic released;

  // The flops have no asynchronous reset, so assertion waits for the clock as well
  sync_2ff u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (released)
  );

  assign rst = ~released;

endmodule
