// Steering loader. Beats pass a pin register and a two-entry skid buffer, and
// each beat carries the base and point count sampled in the cycle it arrived. A
// beat with the first-beat flag arms a load, requests the grid and waits at the
// head until the sequencer grants it. Beat k of a load is written to bank k mod 8
// at point base + k/8, and the load ends on its last flag or its last position,
// counting a framing error unless both agree.
module steer_loader (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [127:0] steer_tdata,
  input  logic         steer_tuser,
  input  logic         steer_tlast,
  input  logic         steer_tvalid,
  output logic         steer_tready,

  input  logic [7:0]   steer_base,
  input  logic [7:0]   steer_points_m1,

  output logic         load_request,
  input  logic         load_grant,
  output logic         load_active,

  output logic [7:0]   bank_wr_en,
  output logic [7:0]   bank_wr_addr,
  output logic [127:0] bank_wr_data,

  output logic         beat_dropped,
  output logic         frame_error
);

  localparam int BEAT_BITS = 146;

  logic                 ready_q;
  logic                 pin_valid_q;
  logic [127:0]         pin_data_q;
  logic                 pin_user_q;
  logic                 pin_last_q;
  logic [7:0]           pin_base_q;
  logic [7:0]           pin_points_q;
  logic [BEAT_BITS-1:0] pin_beat;

  logic [BEAT_BITS-1:0] skid_beat [2];
  logic                 skid_write_q;
  logic                 skid_read_q;
  logic [1:0]           skid_count_q;
  logic [1:0]           skid_count_next;
  logic                 skid_push;
  logic                 skid_pop;
  logic                 skid_room;
  logic [1:0]           skid_clk;

  logic                 head_valid;
  logic [BEAT_BITS-1:0] head_beat;
  logic [127:0]         head_data;
  logic                 head_user;
  logic                 head_last;
  logic [7:0]           head_base;
  logic [7:0]           head_points;
  logic                 head_take;

  logic                 request_q;
  logic                 started_q;
  logic                 waiting;
  logic                 arm;
  logic                 writing;
  logic                 final_position;
  logic                 load_end;

  logic [2:0]           word_q;
  logic [7:0]           point_q;
  logic [7:0]           remaining_q;
  logic                 position_clk;

  logic [7:0]           write_enable_q;
  logic [7:0]           write_addr_q;
  logic [127:0]         write_data_q;
  logic                 write_clk;
  logic                 dropped_q;
  logic                 error_q;

  // Pin registers
  always_ff @(posedge clk) begin
    pin_data_q <= steer_tdata;
    pin_user_q <= steer_tuser;
    pin_last_q <= steer_tlast;
    pin_base_q <= steer_base;
    pin_points_q <= steer_points_m1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid_q <= 1'b0;
    end else begin
      pin_valid_q <= steer_tvalid & ready_q;
    end
  end

  assign pin_beat = {pin_points_q, pin_base_q, pin_last_q, pin_user_q, pin_data_q};

  // Skid buffer
  assign head_valid = pin_valid_q | (skid_count_q != 2'd0);
  assign head_beat = (skid_count_q != 2'd0) ? skid_beat[skid_read_q] : pin_beat;
  assign head_data = head_beat[127:0];
  assign head_user = head_beat[128];
  assign head_last = head_beat[129];
  assign head_base = head_beat[137:130];
  assign head_points = head_beat[145:138];

  assign skid_push = pin_valid_q & ((skid_count_q != 2'd0) | ~head_take);
  assign skid_pop = head_take & (skid_count_q != 2'd0);
  assign skid_count_next = skid_count_q + {1'b0, skid_push} - {1'b0, skid_pop};

  for (genvar entry = 0; entry < 2; entry++) begin : gen_skid
    logic [BEAT_BITS-1:0] entry_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_push & (skid_write_q == entry[0])),
      .test_enable (scan_en),
      .gated_clk   (skid_clk[entry])
    );

    always_ff @(posedge skid_clk[entry]) begin
      entry_q <= pin_beat;
    end

    assign skid_beat[entry] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_write_q <= 1'b0;
      skid_read_q <= 1'b0;
      skid_count_q <= 2'd0;
    end else begin
      skid_write_q <= skid_write_q ^ skid_push;
      skid_read_q <= skid_read_q ^ skid_pop;
      skid_count_q <= skid_count_next;
    end
  end

  // A beat offered while the ready is high reaches the skid buffer two cycles
  // later, so the ready stays high only while the entries can take the beat in
  // the pin register and one more after it.
  assign skid_room = ({1'b0, skid_count_next} + {2'b0, ready_q}) <= 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= skid_room;
    end
  end

  // Load framing. A first beat is armed in one cycle and written in a later one,
  // so a beat that cuts a running load and also ends early counts its two errors
  // in different cycles.
  assign waiting = request_q & ~started_q;
  assign arm = head_valid & head_user & ~waiting;
  assign head_take = head_valid & ~arm & (~request_q | load_grant);
  assign writing = head_take & request_q;
  assign final_position = (word_q == 3'd7) & (remaining_q == 8'd0);
  assign load_end = writing & (final_position | head_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      request_q <= 1'b0;
      started_q <= 1'b0;
    end else if (arm) begin
      request_q <= 1'b1;
      started_q <= 1'b0;
    end else if (writing) begin
      request_q <= ~load_end;
      started_q <= ~load_end;
    end
  end

  // Grid position, set when a load arms
  always_ff @(posedge clk) begin
    if (arm) begin
      word_q <= 3'd0;
    end else if (writing) begin
      word_q <= word_q + 3'd1;
    end
  end

  clock_gate u_position_gate (
    .clk         (clk),
    .enable      (arm | (writing & (word_q == 3'd7))),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (arm) begin
      point_q <= head_base;
      remaining_q <= head_points;
    end else begin
      point_q <= point_q + 8'd1;
      remaining_q <= remaining_q - 8'd1;
    end
  end

  // Bank write registers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable_q <= 8'd0;
      dropped_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      write_enable_q <= writing ? (8'd1 << word_q) : 8'd0;
      dropped_q <= head_take & ~request_q;
      error_q <= (arm & started_q) | (writing & (final_position ^ head_last));
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (writing),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr_q <= point_q;
    write_data_q <= head_data;
  end

  // Outputs
  assign steer_tready = ready_q;
  assign load_request = request_q;
  assign load_active = request_q;
  assign bank_wr_en = write_enable_q;
  assign bank_wr_addr = write_addr_q;
  assign bank_wr_data = write_data_q;
  assign beat_dropped = dropped_q;
  assign frame_error = error_q;

endmodule
