// Detection buffer: four single-port banks, where a write from the ingress wins its bank
module det_buffer (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         wr_en,
  input  logic [1:0]   wr_bank,
  input  logic [7:0]   wr_addr,
  input  logic [63:0]  wr_data,

  input  logic [3:0]   rd_req,
  input  logic [31:0]  rd_addr,
  output logic [3:0]   rd_grant,
  output logic [255:0] rd_data,
  output logic [3:0]   rd_valid
);

  for (genvar index = 0; index < 4; index++) begin : bank
    logic       write_here;
    logic [7:0] address;
    logic [2:0] read_pipe_q;

    assign write_here = wr_en & (wr_bank == index[1:0]);
    assign rd_grant[index] = rd_req[index] & ~write_here;
    assign address = write_here ? wr_addr : rd_addr[8*index +: 8];

    sram_256x64 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .req     (write_here | rd_req[index]),
      .we      (write_here),
      .addr    (address),
      .wdata   (wr_data),
      .rdata   (rd_data[64*index +: 64])
    );

    // Read valid, three cycles after the grant
    always_ff @(posedge clk) begin
      read_pipe_q <= {read_pipe_q[1:0], rd_grant[index]};
    end

    assign rd_valid[index] = read_pipe_q[2];
  end

endmodule
