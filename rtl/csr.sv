// Control and status registers of the clk domain. An access arrives as a one-cycle
// request from the register port with its address and data held, and the read
// data is registered in that cycle and held until the next request. A write to a
// counter clears it and wins over an event counted in the same cycle.
module csr #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,

  output logic        run,
  output logic [7:0]  steer_base,
  output logic [7:0]  steer_points_m1,

  input  logic        busy,
  input  logic        loading,
  input  logic [6:0]  det_count,
  input  logic [7:0]  res_count,
  input  logic        det_full,
  input  logic        res_full,

  input  logic        det_dropped,
  input  logic        load_dropped,
  input  logic        load_error,
  input  logic        det_done,
  input  logic        cand_issue,
  input  logic        sweep_cycle,
  input  logic [31:0] det_cycles,
  input  logic        det_cycles_valid
);

  // Word addresses
  localparam logic [13:0] ADDR_ID           = 14'h000;
  localparam logic [13:0] ADDR_CTRL         = 14'h001;
  localparam logic [13:0] ADDR_STATUS       = 14'h002;
  localparam logic [13:0] ADDR_STEER_BASE   = 14'h003;
  localparam logic [13:0] ADDR_STEER_POINTS = 14'h004;
  localparam logic [13:0] ADDR_DET_DROPPED  = 14'h005;
  localparam logic [13:0] ADDR_LOAD_DROPPED = 14'h006;
  localparam logic [13:0] ADDR_LOAD_ERRORS  = 14'h007;
  localparam logic [13:0] ADDR_DET_DONE     = 14'h008;
  localparam logic [13:0] ADDR_CAND_COUNT   = 14'h009;
  localparam logic [13:0] ADDR_SWEEP_CYCLES = 14'h00A;
  localparam logic [13:0] ADDR_DET_CYCLES   = 14'h00B;

  localparam logic [31:0] BLOCK_ID = {24'h0D0A00, 8'(LANES)};
  localparam int COUNTERS = 6;

  logic [13:0]         word;
  logic                write;
  logic                run_q;
  logic [7:0]          steer_base_q;
  logic [7:0]          steer_points_q;
  logic [31:0]         det_cycles_q;
  logic [31:0]         rdata_q;
  logic [31:0]         read_value;
  logic [31:0]         status;
  logic [COUNTERS-1:0] counter_event;
  logic [COUNTERS-1:0] counter_clear;
  logic [31:0]         counter_value [COUNTERS];
  logic                base_clk;
  logic                points_clk;
  logic                det_cycles_clk;
  logic                rdata_clk;

  assign word = csr_addr[15:2];
  assign write = csr_req & csr_we;

  // Configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      run_q <= 1'b1;
    end else if (write & (word == ADDR_CTRL)) begin
      run_q <= csr_wdata[0];
    end
  end

  clock_gate u_base_gate (
    .clk         (clk),
    .enable      ((write & (word == ADDR_STEER_BASE)) | rst),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (rst) begin
      steer_base_q <= 8'd0;
    end else begin
      steer_base_q <= csr_wdata[7:0];
    end
  end

  clock_gate u_points_gate (
    .clk         (clk),
    .enable      ((write & (word == ADDR_STEER_POINTS)) | rst),
    .test_enable (scan_en),
    .gated_clk   (points_clk)
  );

  always_ff @(posedge points_clk) begin
    if (rst) begin
      steer_points_q <= 8'd255;
    end else begin
      steer_points_q <= csr_wdata[7:0];
    end
  end

  // Event counters
  assign counter_event = {sweep_cycle, cand_issue, det_done, load_error, load_dropped, det_dropped};

  for (genvar index = 0; index < COUNTERS; index++) begin : gen_counter
    localparam int WIDTH = (index < 3) ? 16 : 32;

    logic [WIDTH-1:0] count_q;
    logic             count_clk;

    assign counter_clear[index] = write & (word == ADDR_DET_DROPPED + 14'(index));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_event[index] | counter_clear[index] | rst),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (rst | counter_clear[index]) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 1'b1;
      end
    end

    assign counter_value[index] = 32'(count_q);
  end

  // Last detection time
  clock_gate u_det_cycles_gate (
    .clk         (clk),
    .enable      (det_cycles_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (det_cycles_clk)
  );

  always_ff @(posedge det_cycles_clk) begin
    if (rst) begin
      det_cycles_q <= 32'd0;
    end else begin
      det_cycles_q <= det_cycles;
    end
  end

  // Read data
  assign status = {8'd0, res_count, 1'b0, det_count, 4'd0, res_full, det_full, loading, busy};

  always_comb begin
    case (word)
      ADDR_ID:           read_value = BLOCK_ID;
      ADDR_CTRL:         read_value = {31'd0, run_q};
      ADDR_STATUS:       read_value = status;
      ADDR_STEER_BASE:   read_value = {24'd0, steer_base_q};
      ADDR_STEER_POINTS: read_value = {24'd0, steer_points_q};
      ADDR_DET_DROPPED:  read_value = counter_value[0];
      ADDR_LOAD_DROPPED: read_value = counter_value[1];
      ADDR_LOAD_ERRORS:  read_value = counter_value[2];
      ADDR_DET_DONE:     read_value = counter_value[3];
      ADDR_CAND_COUNT:   read_value = counter_value[4];
      ADDR_SWEEP_CYCLES: read_value = counter_value[5];
      ADDR_DET_CYCLES:   read_value = det_cycles_q;
      default:           read_value = 32'd0;
    endcase
  end

  // Reset clears the read data, so a read caught by a reset returns zero
  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (csr_req | rst),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rst) begin
      rdata_q <= 32'd0;
    end else begin
      rdata_q <= read_value;
    end
  end

  // Outputs
  assign csr_rdata = rdata_q;
  assign run = run_q;
  assign steer_base = steer_base_q;
  assign steer_points_m1 = steer_points_q;

endmodule
