// Result queue. A push writes beat 0 of a result to bank 0 and beat 1 to bank 1
// at the same address. Each bank reads ahead into its wrapper's output register,
// and the beats are moved alternately into the output registers at the pins,
// where a holding register lets the port take a beat in every cycle.
module result_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        push,
  input  logic [63:0] push_beat0,
  input  logic [63:0] push_beat1,
  output logic        full,
  output logic [7:0]  count,

  output logic [63:0] res_tdata,
  output logic        res_tlast,
  output logic        res_tvalid,
  input  logic        res_tready
);

  localparam logic [7:0] DEPTH = 8'd128;

  logic [7:0]        write_ptr_q;
  logic [7:0]        count_q;
  logic [7:0]        count_next;
  logic              full_q;
  logic              popped_q;
  logic              write_clk;
  logic              count_clk;

  logic [1:0]        staged;
  logic [1:0]        fill_from;
  logic [1:0][63:0]  push_data;
  logic [1:0][63:0]  bank_rdata;
  logic              fill_bank_q;
  logic              fill_valid;
  logic [63:0]       fill_data;

  logic [63:0]       out_data_q;
  logic              out_last_q;
  logic              out_valid_q;
  logic              out_load;
  logic              taken;
  logic [63:0]       next_data_q;
  logic              next_last_q;
  logic              next_valid_q;
  logic              next_clk;

  // Banks and read-ahead
  assign push_data = {push_beat1, push_beat0};

  for (genvar index = 0; index < 2; index++) begin : bank
    logic [7:0] fetch_ptr_q;
    logic [1:0] read_pipe_q;
    logic       staged_q;
    logic       entry_waiting;
    logic       read_free;
    logic       read_issue;
    logic       fetch_clk;

    assign entry_waiting = (fetch_ptr_q != write_ptr_q);
    assign read_free = (read_pipe_q == 2'd0) & (~staged_q | fill_from[index]);
    assign read_issue = entry_waiting & read_free & ~push;

    sram_128x64 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .req     (push | read_issue),
      .we      (push),
      .addr    (push ? write_ptr_q[6:0] : fetch_ptr_q[6:0]),
      .wdata   (push_data[index]),
      .rdata   (bank_rdata[index])
    );

    clock_gate u_fetch_gate (
      .clk         (clk),
      .enable      (read_issue | rst),
      .test_enable (scan_en),
      .gated_clk   (fetch_clk)
    );

    always_ff @(posedge fetch_clk) begin
      if (rst) begin
        fetch_ptr_q <= 8'd0;
      end else begin
        fetch_ptr_q <= fetch_ptr_q + 8'd1;
      end
    end

    // A read lands in the wrapper's output register three cycles after it is issued
    always_ff @(posedge clk) begin
      if (rst) begin
        read_pipe_q <= 2'd0;
        staged_q <= 1'b0;
      end else begin
        read_pipe_q <= {read_pipe_q[0], read_issue};
        staged_q <= read_pipe_q[1] | (staged_q & ~fill_from[index]);
      end
    end

    assign staged[index] = staged_q;
  end

  // Beat order
  assign fill_valid = staged[fill_bank_q] & ~next_valid_q;
  assign fill_data = bank_rdata[fill_bank_q];
  assign fill_from[0] = fill_valid & ~fill_bank_q;
  assign fill_from[1] = fill_valid & fill_bank_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_bank_q <= 1'b0;
    end else begin
      fill_bank_q <= fill_bank_q ^ fill_valid;
    end
  end

  // Output registers. res_tready goes straight to their load enables, because the
  // port must present the next beat in the cycle after a transfer.
  assign taken = out_valid_q & res_tready;
  assign out_load = ~out_valid_q | taken;

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data_q <= next_valid_q ? next_data_q : fill_data;
      out_last_q <= next_valid_q ? next_last_q : fill_bank_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      next_valid_q <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid_q <= next_valid_q | fill_valid;
      end
      if (next_valid_q) begin
        next_valid_q <= ~taken;
      end else begin
        next_valid_q <= fill_valid & out_valid_q & ~taken;
      end
    end
  end

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_data_q <= fill_data;
    next_last_q <= fill_bank_q;
  end

  // Occupancy, released when beat 1 is taken
  assign count_next = count_q + {7'd0, push} - {7'd0, popped_q};

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (push | rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (rst) begin
      write_ptr_q <= 8'd0;
    end else begin
      write_ptr_q <= write_ptr_q + 8'd1;
    end
  end

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (push | popped_q | rst),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      count_q <= 8'd0;
      full_q <= 1'b0;
    end else begin
      count_q <= count_next;
      full_q <= (count_next == DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      popped_q <= 1'b0;
    end else begin
      popped_q <= taken & out_last_q;
    end
  end

  // Outputs
  assign full = full_q;
  assign count = count_q;
  assign res_tdata = out_data_q;
  assign res_tlast = out_last_q;
  assign res_tvalid = out_valid_q;

endmodule
