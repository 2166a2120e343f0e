// Single-port 256 x 128 SRAM with its pins registered on both sides
module sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         req,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic         enable_q;
  logic         write_q;
  logic         read_q;
  logic [7:0]   addr_q;
  logic [127:0] wdata_q;
  logic [127:0] macro_rdata;
  logic [127:0] rdata_q;
  logic         addr_clk;
  logic         wdata_clk;
  logic         rdata_clk;

  // Macro input registers
  always_ff @(posedge clk) begin
    enable_q <= req;
    write_q <= req & we;
  end

  clock_gate u_addr_gate (
    .clk         (clk),
    .enable      (req),
    .test_enable (scan_en),
    .gated_clk   (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    addr_q <= addr;
  end

  clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (req & we),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata_q <= wdata;
  end

  // Macro
  fakeram_256x128 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr_q),
    .we_in   (write_q),
    .wd_in   (wdata_q),
    .clk     (clk),
    .ce_in   (enable_q)
  );

  // Read data register, loaded only by reads so that it holds between them
  always_ff @(posedge clk) begin
    read_q <= enable_q & ~write_q;
  end

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= macro_rdata;
  end

  assign rdata = rdata_q;

endmodule
