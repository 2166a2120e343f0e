// Detection flow and candidate schedule. A detection is taken from the head of
// the buffer, its snapshot is staged in the lanes and written to V0, and then
// three passes run (the sweep with u = 0, pass 1 with u = a(S) and pass 2 with
// u = a(B)), each a setup that loads V1 and V2 followed by 257 candidate slots.
// Every control is decoded here two cycles ahead of its use in the lanes, the
// register file or the steering banks, and the winners of passes 1 and 2 are
// divided and queued as one result while the next detection already runs.
module sequencer #(
  parameter int LANES = 8,
  localparam int ROWS = 32 / LANES,
  localparam int ROW_BITS = $clog2(ROWS),
  localparam int ADDRESS_BITS = 2 + ROW_BITS
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    run,

  input  logic [6:0]              slot_count,
  input  logic [5:0]              head_slot,
  input  logic [15:0]             head_tag,
  output logic                    slot_release,

  output logic [3:0]              buffer_rd_req,
  output logic [31:0]             buffer_rd_addr,
  input  logic [3:0]              buffer_rd_grant,
  input  logic [255:0]            buffer_rd_data,
  input  logic [3:0]              buffer_rd_valid,

  output logic [255:0]            snap_data,
  output logic [3:0]              snap_valid,
  output logic [7:0]              snap_offset,

  input  logic                    load_request,
  output logic                    load_grant,
  output logic [7:0]              steer_rd_en,
  output logic [63:0]             steer_rd_addr,

  output logic [ADDRESS_BITS-1:0] r0_addr,
  output logic [ADDRESS_BITS-1:0] r1_addr,
  output logic                    r1_coef,
  output logic [ADDRESS_BITS-1:0] r2_addr,
  output logic                    w0_en,
  output logic [ADDRESS_BITS-1:0] w0_addr,
  output logic [1:0]              w0_source,
  output logic [ROW_BITS-1:0]     w0_row,
  output logic                    w1_en,
  output logic [ADDRESS_BITS-1:0] w1_addr,

  output logic                    beat_valid,
  output logic                    beat_first,
  output logic                    beat_last,
  output logic [1:0]              beat_kind,

  output logic                    pass_start,
  output logic                    mask_enable,
  output logic [7:0]              mask_index,
  input  logic                    pass_done,
  input  logic                    winner_valid,
  input  logic [7:0]              winner_index,

  output logic                    divide_start,
  input  logic                    divide_done,
  input  logic [31:0]             likelihood,

  output logic                    push,
  output logic [63:0]             push_beat0,
  output logic [63:0]             push_beat1,
  input  logic                    result_full,

  output logic                    busy,
  output logic                    det_done,
  output logic                    cand_issue,
  output logic                    sweep_cycle,
  output logic [31:0]             det_cycles,
  output logic                    det_cycles_valid
);

  localparam int SLOT = 4 * ROWS;
  localparam int SLOT_BITS = $clog2(SLOT);
  localparam int SETUP_CYCLES = 2 * ROWS + 3;
  localparam int BEAT_DELAY = 7;
  localparam int WRITE_BACK_DELAY = 4;

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_GRANT = 3'd1;
  localparam logic [2:0] STATE_SNAP_READ = 3'd2;
  localparam logic [2:0] STATE_SNAP_WRITE = 3'd3;
  localparam logic [2:0] STATE_SETUP = 3'd4;
  localparam logic [2:0] STATE_SLOTS = 3'd5;
  localparam logic [2:0] STATE_DRAIN = 3'd6;

  localparam logic [1:0] VECTOR_SNAPSHOT = 2'd0;
  localparam logic [1:0] VECTOR_FIXED = 2'd1;
  localparam logic [1:0] VECTOR_CANDIDATE = 2'd2;
  localparam logic [1:0] VECTOR_ORTHOGONAL = 2'd3;

  localparam logic [1:0] SOURCE_ZERO = 2'd0;
  localparam logic [1:0] SOURCE_STEER = 2'd1;
  localparam logic [1:0] SOURCE_SNAPSHOT = 2'd2;

  localparam logic [1:0] KIND_COEF = 2'd1;
  localparam logic [1:0] KIND_PROJECTION = 2'd2;
  localparam logic [1:0] KIND_ENERGY = 2'd3;

  localparam logic [1:0] PASS_SWEEP = 2'd0;
  localparam logic [1:0] PASS_FIRST = 2'd1;
  localparam logic [1:0] PASS_SECOND = 2'd2;

  // Flow state
  logic [2:0]           state_q;
  logic [2:0]           state_next;
  logic [1:0]           pass_q;
  logic [4:0]           phase_q;
  logic [SLOT_BITS-1:0] slot_cycle_q;
  logic [8:0]           slot_number_q;
  logic                 slot_number_clk;
  logic                 take;
  logic                 pass_end;
  logic                 phase_last;
  logic                 slot_last;
  logic                 slots_last;

  // Snapshot reads
  logic [3:0][2:0]      read_pointer_q;
  logic [3:0][2:0]      return_count_q;
  logic                 reads_done;
  logic                 returns_done;
  logic                 released_q;
  logic                 slot_release_q;
  logic [255:0]         snap_data_q;
  logic [3:0]           snap_valid_q;
  logic [7:0]           snap_offset_q;

  // Detection and pass settings
  logic [15:0]          tag_q;
  logic [5:0]           detection_slot_q;
  logic [31:0]          detection_start_q;
  logic                 detection_clk;
  logic                 fixed_from_grid_q;
  logic [7:0]           fixed_index_q;
  logic                 mask_enable_q;
  logic [7:0]           mask_index_q;
  logic                 valid_b_q;
  logic [7:0]           index_b_q;
  logic                 settings_clk;
  logic                 pass_start_q;

  // Decoded controls, two cycles ahead of their use
  logic [ADDRESS_BITS-1:0] read0_address;
  logic [ADDRESS_BITS-1:0] read1_address;
  logic                    read1_coef;
  logic [ADDRESS_BITS-1:0] read2_address;
  logic                    beat;
  logic                    beat_is_first;
  logic                    beat_is_last;
  logic [1:0]              beat_type;
  logic                    load;
  logic [1:0]              load_source;
  logic [ROW_BITS-1:0]     load_row;
  logic [1:0]              load_vector;
  logic                    write_back;
  logic [ROW_BITS-1:0]     write_back_row;
  logic                    steer_read;
  logic [7:0]              steer_address;
  logic                    issue;
  logic                    issuing;
  logic [ROW_BITS-1:0]     beat_row;

  // Control pipelines
  logic [ADDRESS_BITS-1:0]         read0_q;
  logic [ADDRESS_BITS-1:0]         read1_q;
  logic                            coef_select_q;
  logic [ADDRESS_BITS-1:0]         read2_q;
  logic                            load_pending_q;
  logic [ADDRESS_BITS-1:0]         load_address_q;
  logic                            load_enable_q;
  logic [ADDRESS_BITS-1:0]         load_target_q;
  logic [1:0]                      load_source_q;
  logic [ROW_BITS-1:0]             load_row_q;
  logic [WRITE_BACK_DELAY-1:0]     write_back_valid_q;
  logic [WRITE_BACK_DELAY-1:0][ROW_BITS-1:0] write_back_row_q;
  logic                            write_back_enable_q;
  logic [ADDRESS_BITS-1:0]         write_back_target_q;
  logic [BEAT_DELAY-1:0]           beat_valid_q;
  logic [BEAT_DELAY-1:0]           beat_first_q;
  logic [BEAT_DELAY-1:0]           beat_last_q;
  logic [BEAT_DELAY-1:0][1:0]      beat_kind_q;
  logic                            steer_request_q;
  logic [7:0]                      steer_address_q;
  logic [7:0]                      steer_rd_en_q;
  logic [7:0][7:0]                 steer_rd_addr_q;

  // Results
  logic                 divide_start_q;
  logic                 divide_target_a_q;
  logic [31:0]          likelihood_b_q;
  logic                 likelihood_b_clk;
  logic                 result_pending_q;
  logic                 result_ready_q;
  logic [33:0]          result_fields_q;
  logic [31:0]          result_likelihood_b_q;
  logic [31:0]          result_start_q;
  logic                 result_clk;
  logic [31:0]          result_likelihood_a_q;
  logic                 likelihood_a_clk;
  logic                 push_q;
  logic [31:0]          cycle_q;
  logic [31:0]          det_cycles_q;
  logic                 det_cycles_clk;
  logic                 det_cycles_valid_q;
  logic                 cand_issue_q;
  logic                 sweep_cycle_q;

  // Flow
  assign take = (state_q == STATE_IDLE) & ~load_request & ~load_grant & run & (slot_count != 7'd0)
              & (~result_pending_q | ~result_full);
  assign pass_end = (state_q == STATE_DRAIN) & pass_done;
  assign reads_done = read_pointer_q[0][2] & read_pointer_q[1][2] & read_pointer_q[2][2] & read_pointer_q[3][2];
  assign returns_done = return_count_q[0][2] & return_count_q[1][2] & return_count_q[2][2] & return_count_q[3][2];
  assign slot_last = slot_cycle_q == SLOT_BITS'(SLOT - 1);
  assign slots_last = slot_number_q[8] & (slot_cycle_q == SLOT_BITS'(3 * ROWS - 1));

  always_comb begin
    phase_last = 1'b0;
    if (state_q == STATE_SNAP_WRITE) begin
      phase_last = phase_q == 5'(ROWS - 1);
    end else if (state_q == STATE_SETUP) begin
      phase_last = phase_q == 5'(SETUP_CYCLES - 1);
    end
  end

  always_comb begin
    state_next = state_q;
    case (state_q)
      STATE_IDLE: begin
        if (load_request) begin
          state_next = STATE_GRANT;
        end else if (take) begin
          state_next = STATE_SNAP_READ;
        end
      end
      STATE_GRANT: begin
        if (!load_request) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_SNAP_READ: begin
        if (returns_done) begin
          state_next = STATE_SNAP_WRITE;
        end
      end
      STATE_SNAP_WRITE: begin
        if (phase_last) begin
          state_next = STATE_SETUP;
        end
      end
      STATE_SETUP: begin
        if (phase_last) begin
          state_next = STATE_SLOTS;
        end
      end
      STATE_SLOTS: begin
        if (slots_last) begin
          state_next = STATE_DRAIN;
        end
      end
      STATE_DRAIN: begin
        if (pass_done) begin
          state_next = (pass_q == PASS_SECOND) ? STATE_IDLE : STATE_SETUP;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= STATE_IDLE;
      load_grant <= 1'b0;
    end else begin
      state_q <= state_next;
      load_grant <= (state_next == STATE_GRANT);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      pass_q <= PASS_SWEEP;
    end else if (pass_end) begin
      pass_q <= pass_q + 2'd1;
    end
    if (state_q != state_next) begin
      phase_q <= '0;
    end else begin
      phase_q <= phase_q + 5'd1;
    end
    if (state_q != STATE_SLOTS || slot_last || slots_last) begin
      slot_cycle_q <= '0;
    end else begin
      slot_cycle_q <= slot_cycle_q + SLOT_BITS'(1);
    end
  end

  // Slot number, from 0 for the slot before candidate 0
  clock_gate u_slot_number_gate (
    .clk         (clk),
    .enable      ((state_q == STATE_SETUP) | ((state_q == STATE_SLOTS) & slot_last)),
    .test_enable (scan_en),
    .gated_clk   (slot_number_clk)
  );

  always_ff @(posedge slot_number_clk) begin
    if (state_q == STATE_SETUP) begin
      slot_number_q <= '0;
    end else begin
      slot_number_q <= slot_number_q + 9'd1;
    end
  end

  // Bank j holds beats j, j + 4, j + 8 and j + 12 of a slot at addresses 4d to
  // 4d + 3. Each bank is read whenever the ingress leaves it free.
  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank_read
    assign buffer_rd_req[bank] = (state_q == STATE_SNAP_READ) & ~read_pointer_q[bank][2];
    assign buffer_rd_addr[8*bank +: 8] = {detection_slot_q, read_pointer_q[bank][1:0]};

    always_ff @(posedge clk) begin
      if (take) begin
        read_pointer_q[bank] <= '0;
        return_count_q[bank] <= '0;
      end else if (state_q == STATE_SNAP_READ) begin
        if (buffer_rd_grant[bank]) begin
          read_pointer_q[bank] <= read_pointer_q[bank] + 3'd1;
        end
        if (buffer_rd_valid[bank]) begin
          return_count_q[bank] <= return_count_q[bank] + 3'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      snap_offset_q[2*bank +: 2] <= return_count_q[bank][1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_valid_q <= '0;
      released_q <= 1'b0;
      slot_release_q <= 1'b0;
    end else begin
      snap_valid_q <= buffer_rd_valid & {4{state_q == STATE_SNAP_READ}};
      released_q <= (state_q == STATE_SNAP_READ) & (released_q | reads_done);
      slot_release_q <= (state_q == STATE_SNAP_READ) & reads_done & ~released_q;
    end
  end

  // The snapshot bus runs past every lane, so it gets its own register here
  always_ff @(posedge clk) begin
    snap_data_q <= buffer_rd_data;
  end

  // Detection
  clock_gate u_detection_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (detection_clk)
  );

  always_ff @(posedge detection_clk) begin
    tag_q <= head_tag;
    detection_slot_q <= head_slot;
    detection_start_q <= cycle_q;
  end

  // Pass settings
  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (take | pass_end),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (take) begin
      fixed_from_grid_q <= 1'b0;
      fixed_index_q <= '0;
      mask_enable_q <= 1'b0;
      mask_index_q <= '0;
    end else if (pass_q == PASS_SWEEP) begin
      fixed_from_grid_q <= 1'b1;
      fixed_index_q <= winner_index;
      mask_enable_q <= 1'b1;
      mask_index_q <= winner_index;
    end else begin
      fixed_from_grid_q <= winner_valid;
      fixed_index_q <= winner_index;
      mask_enable_q <= winner_valid;
      mask_index_q <= winner_index;
    end
    if (pass_q == PASS_FIRST) begin
      valid_b_q <= winner_valid;
      index_b_q <= winner_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_start_q <= 1'b0;
    end else begin
      pass_start_q <= (state_q == STATE_SETUP) & (phase_q == 5'd0);
    end
  end

  // Schedule decode. A slot runs P1 of candidate k + 1 over its first quarter,
  // P3 and P4 of candidate k over the middle half and P2 of candidate k + 1 over
  // the last quarter, while V2 takes a(k + 2) row by row right behind the P2 reads.
  assign issuing = (state_q == STATE_SLOTS) & ~slot_number_q[8];
  assign beat_row = ROW_BITS'(slot_cycle_q);

  always_comb begin
    read0_address = {VECTOR_FIXED, beat_row};
    read1_address = {VECTOR_CANDIDATE, beat_row};
    read1_coef = 1'b0;
    read2_address = {VECTOR_CANDIDATE, beat_row};
    beat = 1'b0;
    beat_is_first = 1'b0;
    beat_is_last = 1'b0;
    beat_type = KIND_COEF;
    load = 1'b0;
    load_source = SOURCE_ZERO;
    load_row = ROW_BITS'(phase_q);
    load_vector = VECTOR_SNAPSHOT;
    write_back = 1'b0;
    write_back_row = beat_row;
    steer_read = 1'b0;
    steer_address = slot_number_q[7:0] + 8'd1;
    issue = 1'b0;

    case (state_q)
      STATE_SNAP_WRITE: begin
        load = 1'b1;
        load_source = SOURCE_SNAPSHOT;
        load_vector = VECTOR_SNAPSHOT;
      end

      STATE_SETUP: begin
        if (phase_q == 5'd0) begin
          steer_read = fixed_from_grid_q;
          steer_address = fixed_index_q;
        end
        if (phase_q >= 5'd3 && phase_q < 5'(3 + ROWS)) begin
          load = 1'b1;
          load_source = fixed_from_grid_q ? SOURCE_STEER : SOURCE_ZERO;
          load_row = ROW_BITS'(phase_q - 5'd3);
          load_vector = VECTOR_FIXED;
        end
        if (phase_q == 5'(ROWS)) begin
          steer_read = 1'b1;
          steer_address = 8'd0;
        end
        if (phase_q >= 5'(ROWS + 3) && phase_q < 5'(2 * ROWS + 3)) begin
          load = 1'b1;
          load_source = SOURCE_STEER;
          load_row = ROW_BITS'(phase_q - 5'(ROWS + 3));
          load_vector = VECTOR_CANDIDATE;
        end
      end

      STATE_SLOTS: begin
        case (slot_cycle_q[SLOT_BITS-1:SLOT_BITS-2])
          2'd0: begin
            beat = issuing;
            beat_type = KIND_COEF;
            read0_address = {VECTOR_FIXED, beat_row};
            read1_address = {VECTOR_CANDIDATE, beat_row};
            issue = issuing & (beat_row == '0);
          end
          2'd1: begin
            beat = slot_number_q != 9'd0;
            beat_type = KIND_PROJECTION;
            read0_address = {VECTOR_ORTHOGONAL, beat_row};
            read1_address = {VECTOR_SNAPSHOT, beat_row};
          end
          2'd2: begin
            beat = slot_number_q != 9'd0;
            beat_type = KIND_ENERGY;
            read0_address = {VECTOR_ORTHOGONAL, beat_row};
            read1_address = {VECTOR_ORTHOGONAL, beat_row};
            // a(k + 2) leaves its bank just as the first P2 read frees V2 row 0
            steer_read = (beat_row == ROW_BITS'(ROWS - 3)) & (slot_number_q < 9'd255);
          end
          default: begin
            read0_address = {VECTOR_FIXED, beat_row};
            read1_coef = 1'b1;
            read2_address = {VECTOR_CANDIDATE, beat_row};
            write_back = issuing;
            load = slot_number_q < 9'd255;
            load_source = SOURCE_STEER;
            load_row = beat_row;
            load_vector = VECTOR_CANDIDATE;
          end
        endcase
        beat_is_first = beat_row == '0;
        beat_is_last = beat_row == ROW_BITS'(ROWS - 1);
      end

      default: begin
      end
    endcase
  end

  // Read addresses and the W0 data select take one register here. W0 addresses
  // take one more to meet the lane's W0 data, and W1 addresses wait until b
  // leaves the lane.
  always_ff @(posedge clk) begin
    read0_q <= read0_address;
    read1_q <= read1_address;
    coef_select_q <= read1_coef;
    read2_q <= read2_address;
    load_source_q <= load ? load_source : SOURCE_ZERO;
    load_row_q <= load_row;
    load_address_q <= {load_vector, load_row};
    load_target_q <= load_address_q;
    write_back_row_q <= {write_back_row_q[WRITE_BACK_DELAY-2:0], write_back_row};
    write_back_target_q <= {VECTOR_ORTHOGONAL, write_back_row_q[WRITE_BACK_DELAY-1]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_pending_q <= 1'b0;
      load_enable_q <= 1'b0;
      write_back_valid_q <= '0;
      write_back_enable_q <= 1'b0;
    end else begin
      load_pending_q <= load;
      load_enable_q <= load_pending_q;
      write_back_valid_q <= {write_back_valid_q[WRITE_BACK_DELAY-2:0], write_back};
      write_back_enable_q <= write_back_valid_q[WRITE_BACK_DELAY-1];
    end
  end

  // Beat controls meet the beat sum at the accumulator
  always_ff @(posedge clk) begin
    beat_first_q <= {beat_first_q[BEAT_DELAY-2:0], beat_is_first};
    beat_last_q <= {beat_last_q[BEAT_DELAY-2:0], beat_is_last};
    beat_kind_q <= {beat_kind_q[BEAT_DELAY-2:0], beat_type};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_q <= '0;
    end else begin
      beat_valid_q <= {beat_valid_q[BEAT_DELAY-2:0], beat};
    end
  end

  // Steering reads, with one copy of the request for each bank
  always_ff @(posedge clk) begin
    steer_address_q <= steer_address;
    steer_rd_addr_q <= {8{steer_address_q}};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      steer_request_q <= 1'b0;
      steer_rd_en_q <= '0;
    end else begin
      steer_request_q <= steer_read;
      steer_rd_en_q <= {8{steer_request_q}};
    end
  end

  // Divisions after passes 1 and 2
  always_ff @(posedge clk) begin
    if (rst) begin
      divide_start_q <= 1'b0;
    end else begin
      divide_start_q <= pass_end & (pass_q != PASS_SWEEP);
    end
  end

  always_ff @(posedge clk) begin
    if (pass_end) begin
      divide_target_a_q <= pass_q == PASS_SECOND;
    end
  end

  clock_gate u_likelihood_b_gate (
    .clk         (clk),
    .enable      (divide_done & ~divide_target_a_q),
    .test_enable (scan_en),
    .gated_clk   (likelihood_b_clk)
  );

  always_ff @(posedge likelihood_b_clk) begin
    likelihood_b_q <= likelihood;
  end

  // Result of the finished detection, queued once A is divided
  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (pass_end & (pass_q == PASS_SECOND)),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_fields_q <= {~valid_b_q, ~winner_valid, index_b_q, winner_index, tag_q};
    result_likelihood_b_q <= likelihood_b_q;
    result_start_q <= detection_start_q;
  end

  clock_gate u_likelihood_a_gate (
    .clk         (clk),
    .enable      (divide_done & divide_target_a_q),
    .test_enable (scan_en),
    .gated_clk   (likelihood_a_clk)
  );

  always_ff @(posedge likelihood_a_clk) begin
    result_likelihood_a_q <= likelihood;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_pending_q <= 1'b0;
      result_ready_q <= 1'b0;
      push_q <= 1'b0;
    end else begin
      if (pass_end & (pass_q == PASS_SECOND)) begin
        result_pending_q <= 1'b1;
      end else if (push_q) begin
        result_pending_q <= 1'b0;
      end
      if (divide_done & divide_target_a_q) begin
        result_ready_q <= 1'b1;
      end else if (push_q) begin
        result_ready_q <= 1'b0;
      end
      push_q <= result_ready_q & ~result_full & ~push_q;
    end
  end

  // Detection time, from the take to the result write
  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_q <= '0;
    end else begin
      cycle_q <= cycle_q + 32'd1;
    end
  end

  clock_gate u_det_cycles_gate (
    .clk         (clk),
    .enable      (push_q),
    .test_enable (scan_en),
    .gated_clk   (det_cycles_clk)
  );

  always_ff @(posedge det_cycles_clk) begin
    det_cycles_q <= cycle_q - result_start_q;
  end

  // Events
  always_ff @(posedge clk) begin
    if (rst) begin
      det_cycles_valid_q <= 1'b0;
      cand_issue_q <= 1'b0;
      sweep_cycle_q <= 1'b0;
    end else begin
      det_cycles_valid_q <= push_q;
      cand_issue_q <= issue;
      sweep_cycle_q <= issuing;
    end
  end

  // Outputs
  assign slot_release = slot_release_q;
  assign snap_data = snap_data_q;
  assign snap_valid = snap_valid_q;
  assign snap_offset = snap_offset_q;
  assign steer_rd_en = steer_rd_en_q;
  assign steer_rd_addr = steer_rd_addr_q;
  assign r0_addr = read0_q;
  assign r1_addr = read1_q;
  assign r1_coef = coef_select_q;
  assign r2_addr = read2_q;
  assign w0_en = load_enable_q;
  assign w0_addr = load_target_q;
  assign w0_source = load_source_q;
  assign w0_row = load_row_q;
  assign w1_en = write_back_enable_q;
  assign w1_addr = write_back_target_q;
  assign beat_valid = beat_valid_q[BEAT_DELAY-1];
  assign beat_first = beat_first_q[BEAT_DELAY-1];
  assign beat_last = beat_last_q[BEAT_DELAY-1];
  assign beat_kind = beat_kind_q[BEAT_DELAY-1];
  assign pass_start = pass_start_q;
  assign mask_enable = mask_enable_q;
  assign mask_index = mask_index_q;
  assign divide_start = divide_start_q;
  assign push = push_q;
  assign push_beat0 = {30'd0, result_fields_q};
  assign push_beat1 = {result_likelihood_b_q, result_likelihood_a_q};
  assign busy = ((state_q != STATE_IDLE) & (state_q != STATE_GRANT)) | result_pending_q;
  assign det_done = push_q;
  assign cand_issue = cand_issue_q;
  assign sweep_cycle = sweep_cycle_q;
  assign det_cycles = det_cycles_q;
  assign det_cycles_valid = det_cycles_valid_q;

endmodule
