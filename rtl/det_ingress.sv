// Detection ingress. Beats are registered at the pins and each beat of a
// detection is written straight to its slot in the detection buffer (beat j of
// slot d to bank j mod 4 at address 4d + j/4). A packet of 16 beats with its last
// flag on beat 15 commits the slot and its tag to the slot queue, and any other
// packet is dropped at its last beat.
module det_ingress (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [63:0] det_tdata,
  input  logic [15:0] det_tuser,
  input  logic        det_tlast,
  input  logic        det_tvalid,
  output logic        det_tready,

  output logic        buf_wr_en,
  output logic [1:0]  buf_wr_bank,
  output logic [7:0]  buf_wr_addr,
  output logic [63:0] buf_wr_data,

  output logic [6:0]  slot_count,
  output logic [5:0]  head_slot,
  output logic [15:0] head_tag,
  input  logic        slot_release,
  output logic        drop_event
);

  localparam int SLOTS = 64;

  logic        ready_q;
  logic        pin_valid_q;
  logic [63:0] pin_data_q;
  logic [15:0] pin_user_q;
  logic        pin_last_q;

  logic [3:0]  beat_q;
  logic [3:0]  beat_next;
  logic        discard_q;
  logic        discard_next;
  logic        final_beat;
  logic        writing;
  logic        commit;
  logic        drop;
  logic        may_fill;

  logic        write_q;
  logic        tag_write_q;
  logic [1:0]  write_bank_q;
  logic [7:0]  write_addr_q;
  logic [63:0] write_data_q;
  logic [15:0] write_tag_q;
  logic        write_clk;
  logic        drop_q;

  logic [5:0]  tail_q;
  logic [5:0]  head_q;
  logic [5:0]  head_after_q;
  logic [5:0]  head_next;
  logic [6:0]  count_q;
  logic [6:0]  count_next;
  logic [15:0] tag [SLOTS];
  logic [63:0] tag_clk;
  logic [15:0] head_tag_q;

  // Pin registers
  always_ff @(posedge clk) begin
    pin_data_q <= det_tdata;
    pin_user_q <= det_tuser;
    pin_last_q <= det_tlast;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid_q <= 1'b0;
    end else begin
      pin_valid_q <= det_tvalid & ready_q;
    end
  end

  // Packet framing
  assign final_beat = (beat_q == 4'd15);
  assign writing = pin_valid_q & ~discard_q;
  assign commit = writing & final_beat & pin_last_q;
  assign drop = pin_valid_q & pin_last_q & (discard_q | ~final_beat);

  always_comb begin
    beat_next = beat_q;
    discard_next = discard_q;
    if (writing) begin
      beat_next = (final_beat | pin_last_q) ? 4'd0 : beat_q + 4'd1;
      discard_next = final_beat & ~pin_last_q;
    end else if (pin_valid_q & pin_last_q) begin
      discard_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_q <= 4'd0;
      discard_q <= 1'b0;
    end else begin
      beat_q <= beat_next;
      discard_q <= discard_next;
    end
  end

  // A detection waits from the transfer of its last beat, one cycle before the
  // pin register shows it. The ready therefore falls as soon as the next beat
  // could complete the 64th detection, and rises again if none came. An accepted
  // beat always finds its slot free, so no beat is ever held back.
  assign may_fill = (count_next == 7'(SLOTS - 1)) & (beat_next == 4'd15) & ~discard_next & ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (count_next != 7'(SLOTS)) & ~may_fill;
    end
  end

  // Buffer write registers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_q <= 1'b0;
      tag_write_q <= 1'b0;
      drop_q <= 1'b0;
    end else begin
      write_q <= writing;
      tag_write_q <= writing & (beat_q == 4'd0);
      drop_q <= drop;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (writing),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_bank_q <= beat_q[1:0];
    write_addr_q <= {tail_q, beat_q[3:2]};
    write_data_q <= pin_data_q;
    write_tag_q <= pin_user_q;
  end

  // Slot queue. The slot after the head is kept in its own register, which keeps
  // an adder out of the path through the tag multiplexer.
  assign head_next = slot_release ? head_after_q : head_q;
  assign count_next = count_q + {6'd0, commit} - {6'd0, slot_release};

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_q <= 6'd0;
      head_q <= 6'd0;
      head_after_q <= 6'd1;
      count_q <= 7'd0;
    end else begin
      tail_q <= tail_q + {5'd0, commit};
      head_q <= head_next;
      head_after_q <= head_after_q + {5'd0, slot_release};
      count_q <= count_next;
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_tag
    logic [15:0] tag_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (tag_write_q & (write_addr_q[7:2] == slot[5:0])),
      .test_enable (scan_en),
      .gated_clk   (tag_clk[slot])
    );

    always_ff @(posedge tag_clk[slot]) begin
      tag_q <= write_tag_q;
    end

    assign tag[slot] = tag_q;
  end

  // Head tag, in step with the head pointer
  always_ff @(posedge clk) begin
    head_tag_q <= tag[head_next];
  end

  // Outputs
  assign det_tready = ready_q;
  assign buf_wr_en = write_q;
  assign buf_wr_bank = write_bank_q;
  assign buf_wr_addr = write_addr_q;
  assign buf_wr_data = write_data_q;
  assign slot_count = count_q;
  assign head_slot = head_q;
  assign head_tag = head_tag_q;
  assign drop_event = drop_q;

endmodule
