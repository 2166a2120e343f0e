// One lane's slice of the vector register file. It holds the lane's rows of the
// four vectors (V0 snapshot, V1 fixed vector, V2 candidate, V3 orthogonalized)
// and has three read ports and two write ports, each with its own copy of the
// address registers. A write updates its row at the end of the write cycle, so a
// read in the next cycle sees the new row and a read in the same cycle the old one.
module vrf_slice #(
  parameter int LANES = 8,
  localparam int ROWS = 32 / LANES,
  localparam int ADDRESS_BITS = 2 + $clog2(ROWS)
) (
  input  logic                    clk,
  input  logic                    scan_en,

  input  logic [ADDRESS_BITS-1:0] r0_addr,
  input  logic [ADDRESS_BITS-1:0] r1_addr,
  input  logic                    r1_coef,
  input  logic [ADDRESS_BITS-1:0] r2_addr,
  input  logic [35:0]             coef,

  input  logic                    w0_en,
  input  logic [ADDRESS_BITS-1:0] w0_addr,
  input  logic [35:0]             w0_data,
  input  logic                    w1_en,
  input  logic [ADDRESS_BITS-1:0] w1_addr,
  input  logic [35:0]             w1_data,

  output logic [35:0]             r0_q,
  output logic [35:0]             r1_q,
  output logic [35:0]             r2_q
);

  localparam int ENTRIES = 4 * ROWS;

  logic [ADDRESS_BITS-1:0] r0_addr_q;
  logic [ADDRESS_BITS-1:0] r1_addr_q;
  logic                    r1_coef_q;
  logic [ADDRESS_BITS-1:0] r2_addr_q;
  logic                    w0_en_q;
  logic [ADDRESS_BITS-1:0] w0_addr_q;
  logic [35:0]             w0_data_q;
  logic                    w1_en_q;
  logic [ADDRESS_BITS-1:0] w1_addr_q;
  logic [35:0]             w1_data_q;
  logic [ENTRIES-1:0][35:0] row_value;

  // Port registers
  always_ff @(posedge clk) begin
    r0_addr_q <= r0_addr;
    r1_addr_q <= r1_addr;
    r1_coef_q <= r1_coef;
    r2_addr_q <= r2_addr;
    w0_en_q <= w0_en;
    w0_addr_q <= w0_addr;
    w0_data_q <= w0_data;
    w1_en_q <= w1_en;
    w1_addr_q <= w1_addr;
    w1_data_q <= w1_data;
  end

  // Rows, each behind its own clock gate
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_row
    logic        w0_hit;
    logic        w1_hit;
    logic        row_clk;
    logic [35:0] row_q;

    assign w0_hit = w0_en_q & (w0_addr_q == ADDRESS_BITS'(entry));
    assign w1_hit = w1_en_q & (w1_addr_q == ADDRESS_BITS'(entry));

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (w0_hit | w1_hit),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    // W0 wins a collision, which the schedule never makes
    always_ff @(posedge row_clk) begin
      row_q <= w0_hit ? w0_data_q : w1_data_q;
    end

    assign row_value[entry] = row_q;
  end

  // Read ports
  always_ff @(posedge clk) begin
    r0_q <= row_value[r0_addr_q];
    r1_q <= r1_coef_q ? coef : row_value[r1_addr_q];
    r2_q <= row_value[r2_addr_q];
  end

endmodule
