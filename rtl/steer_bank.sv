// One steering bank: elements 4k to 4k+3 of every grid point
module steer_bank (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         wr_en,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,

  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  output logic [127:0] rd_data
);

  sram_256x128 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .req     (wr_en | rd_en),
    .we      (wr_en),
    .addr    (wr_en ? wr_addr : rd_addr),
    .wdata   (wr_data),
    .rdata   (rd_data)
  );

endmodule
