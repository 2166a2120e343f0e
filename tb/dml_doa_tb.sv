// Self-checking top-level testbench of dml_doa
module dml_doa_tb;

  // Register map
  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_CTRL         = 16'h0004;
  localparam logic [15:0] ADDR_STATUS       = 16'h0008;
  localparam logic [15:0] ADDR_STEER_BASE   = 16'h000C;
  localparam logic [15:0] ADDR_STEER_POINTS = 16'h0010;
  localparam logic [15:0] ADDR_DET_DROPPED  = 16'h0014;
  localparam logic [15:0] ADDR_LOAD_DROPPED = 16'h0018;
  localparam logic [15:0] ADDR_LOAD_ERRORS  = 16'h001C;
  localparam logic [15:0] ADDR_DET_DONE     = 16'h0020;
  localparam logic [15:0] ADDR_CAND_COUNT   = 16'h0024;
  localparam logic [15:0] ADDR_SWEEP_CYCLES = 16'h0028;
  localparam logic [15:0] ADDR_DET_CYCLES   = 16'h002C;
  localparam logic [15:0] ADDR_PORT_STATUS  = 16'h8000;
  localparam logic [15:0] ADDR_REFUSED      = 16'h8004;

  localparam logic [23:0] BLOCK_CODE = 24'h0D0A00;
  localparam int CANDIDATES_PER_DETECTION = 768;

  // Case files
  localparam int GRID_ULA = 0;
  localparam int GRID_ENDFIRE = 1;
  localparam int GRID_ALT = 2;
  localparam int GRID_ZERO = 3;
  localparam int GRID_SINGLE = 4;
  localparam int GRID_MIXWRAP = 5;
  localparam int GRID_BIG = 6;
  localparam int GRID_SAT = 7;
  localparam int GRIDS = 8;

  localparam int SET_TWO = 0;
  localparam int SET_WORKLOAD = 1;
  localparam int SET_ONE = 2;
  localparam int SET_ENDFIRE = 3;
  localparam int SET_EDGE = 4;
  localparam int SET_SAT = 5;
  localparam int SETS = 6;
  localparam int SET_LIMIT = 12;

  localparam int GRID_WORDS = 2048;

  // Beat outcomes
  localparam int BEAT_PLAIN = 0;
  localparam int BEAT_COMMIT = 1;
  localparam int BEAT_DROP = 2;

  // Result sink modes
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  // Result grid choices
  localparam int CHOICE_OPEN = 0;
  localparam int CHOICE_OLD = 1;
  localparam int CHOICE_NEW = 2;

  typedef struct {
    logic [63:0] data;
    logic [15:0] user;
    logic        last;
    int          outcome;
    int          result_id;
  } det_beat_t;

  typedef struct {
    logic [127:0] data;
    logic         user;
    logic         last;
    bit           stray;
  } steer_beat_t;

  typedef struct {
    int          set;
    int          index;
    int          grid;
    int          other_grid;
    logic [63:0] beat0;
    logic [63:0] beat1;
    logic [63:0] other0;
    logic [63:0] other1;
    int          choice;
    int          commit_cycle;
    int          first_beat_cycle;
    int          done_cycle;
  } result_t;

  // Clocks, resets and ports
  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  logic [7:0]   scan_out;

  logic [63:0]  det_tdata = 64'd0;
  logic [15:0]  det_tuser = 16'd0;
  logic         det_tlast = 1'b0;
  logic         det_tvalid = 1'b0;
  logic         det_tready;

  logic [127:0] steer_tdata = 128'd0;
  logic         steer_tuser = 1'b0;
  logic         steer_tlast = 1'b0;
  logic         steer_tvalid = 1'b0;
  logic         steer_tready;

  logic [63:0]  res_tdata;
  logic         res_tlast;
  logic         res_tvalid;
  logic         res_tready = 1'b0;

  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = 16'd0;
  logic [31:0]  reg_wdata = 32'd0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  dml_doa dut (
    .clk          (clk),
    .reg_clk      (reg_clk),
    .rst_n        (rst_n),
    .reg_rst_n    (reg_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .det_tdata    (det_tdata),
    .det_tuser    (det_tuser),
    .det_tlast    (det_tlast),
    .det_tvalid   (det_tvalid),
    .det_tready   (det_tready),
    .steer_tdata  (steer_tdata),
    .steer_tuser  (steer_tuser),
    .steer_tlast  (steer_tlast),
    .steer_tvalid (steer_tvalid),
    .steer_tready (steer_tready),
    .res_tdata    (res_tdata),
    .res_tlast    (res_tlast),
    .res_tvalid   (res_tvalid),
    .res_tready   (res_tready),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  // Bench state
  real          clk_period_ns = 0.694;
  real          clk_half_ns = 0.347;
  bit           clk_running = 1'b1;
  real          watchdog_ns = 0.0;
  string        test_name = "";
  int           lanes = 8;
  int           interval = 16;

  int           cycle = 0;
  int           reg_cycle = 0;
  event         clk_tick;
  event         reg_tick;

  logic [127:0] grid_words [GRIDS][GRID_WORDS];
  logic [63:0]  snapshot_words [SETS][SET_LIMIT * 16];
  logic [15:0]  snapshot_tags [SETS][SET_LIMIT];
  logic [63:0]  expected_words [SETS][GRIDS][SET_LIMIT * 2];
  logic [127:0] grid_staging [GRID_WORDS];
  logic [63:0]  word_staging [SET_LIMIT * 16];
  logic [15:0]  tag_staging [SET_LIMIT];

  int           clk_reset_low_cycles = 0;
  int           clk_reset_high_cycles = 0;
  bit           clk_reset_acted = 1'b0;
  bit           clk_reset_seen = 1'b0;
  bit           clk_checks = 1'b0;
  bit           det_ready_rose = 1'b0;
  bit           steer_ready_rose = 1'b0;
  bit           scramble_idle = 1'b1;

  det_beat_t    det_queue [$];
  det_beat_t    det_current;
  bit           det_presenting = 1'b0;
  bit           flush_request = 1'b0;
  bit           det_ready_seen = 1'b0;
  int           det_transfers = 0;
  int           committed = 0;
  int           det_dropped = 0;
  bit           exact_mode = 1'b0;
  int           exact_taken = 0;

  steer_beat_t  steer_queue [$];
  steer_beat_t  steer_current;
  bit           steer_presenting = 1'b0;
  bit           steer_ready_seen = 1'b0;
  int           steer_transfers = 0;
  int           steer_strays = 0;
  int           steer_stall_cycles = 0;

  result_t      results [$];
  int           pending_results [$];
  int           results_done = 0;
  int           res_beat_index = 0;
  bit           grid_switched = 1'b0;
  int           res_mode = READY_RANDOM;
  bit           res_valid_seen = 1'b0;
  logic [63:0]  res_data_seen = 64'd0;
  logic         res_last_seen = 1'b0;
  bit           results_held = 1'b0;
  logic [63:0]  last_result [2];

  int           reg_reset_low_cycles = 0;
  int           reg_reset_high_cycles = 0;
  bit           reg_reset_acted = 1'b0;
  bit           reg_ack_seen = 1'b0;
  logic [31:0]  reg_rdata_seen = 32'd0;
  bit           reg_req_seen = 1'b0;
  bit           reg_served = 1'b0;
  bit           host_write = 1'b0;
  int           reg_release_cycles = 0;
  int           host_raise_cycle = 0;
  bit           refusing = 1'b0;

  bit           filler_on = 1'b0;
  bit           placed_pending = 1'b0;
  int           placed_cycle = 0;
  int           placed_set = 0;
  int           placed_index = 0;
  int           placed_id = -1;
  bit           top_up_on = 1'b0;
  int           top_up_limit = 0;
  int           top_up_count = 0;

  // Failure report
  function automatic void fail(string message);
    $display("BENCH FAIL: %s (test %s, %0t ps, clk cycle %0d, reg_clk cycle %0d)", message, test_name, $time, cycle, reg_cycle);
    $error("%s", message);
    $finish;
  endfunction

  // Names for messages
  function automatic string grid_name(int grid);
    case (grid)
      GRID_ULA:     return "ula";
      GRID_ENDFIRE: return "endfire";
      GRID_ALT:     return "alt";
      GRID_ZERO:    return "zero";
      GRID_SINGLE:  return "single";
      GRID_MIXWRAP: return "mixwrap";
      GRID_BIG:     return "big";
      default:      return "sat";
    endcase
  endfunction

  function automatic string set_name(int set);
    case (set)
      SET_TWO:      return "two";
      SET_WORKLOAD: return "workload";
      SET_ONE:      return "one";
      SET_ENDFIRE:  return "endfire";
      SET_EDGE:     return "edge";
      default:      return "sat";
    endcase
  endfunction

  function automatic int set_size(int set);
    case (set)
      SET_TWO:      return 8;
      SET_WORKLOAD: return 12;
      SET_ONE:      return 4;
      SET_ENDFIRE:  return 1;
      default:      return 4;
    endcase
  endfunction

  function automatic string register_name(logic [15:0] address);
    case ({address[15:2], 2'b00})
      ADDR_ID:           return "ID";
      ADDR_CTRL:         return "CTRL";
      ADDR_STATUS:       return "STATUS";
      ADDR_STEER_BASE:   return "STEER_BASE";
      ADDR_STEER_POINTS: return "STEER_POINTS";
      ADDR_DET_DROPPED:  return "DET_DROPPED";
      ADDR_LOAD_DROPPED: return "LOAD_DROPPED";
      ADDR_LOAD_ERRORS:  return "LOAD_ERRORS";
      ADDR_DET_DONE:     return "DET_DONE";
      ADDR_CAND_COUNT:   return "CAND_COUNT";
      ADDR_SWEEP_CYCLES: return "SWEEP_CYCLES";
      ADDR_DET_CYCLES:   return "DET_CYCLES";
      ADDR_PORT_STATUS:  return "PORT_STATUS";
      ADDR_REFUSED:      return "REFUSED";
      default:           return $sformatf("unmapped 0x%04h", address);
    endcase
  endfunction

  function automatic bit mapped(logic [15:0] address);
    case ({address[15:2], 2'b00})
      ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_STEER_BASE, ADDR_STEER_POINTS, ADDR_DET_DROPPED,
      ADDR_LOAD_DROPPED, ADDR_LOAD_ERRORS, ADDR_DET_DONE, ADDR_CAND_COUNT, ADDR_SWEEP_CYCLES,
      ADDR_DET_CYCLES, ADDR_PORT_STATUS, ADDR_REFUSED: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic string describe(logic [63:0] beat0, logic [63:0] beat1);
    return $sformatf("tag %04h A %0d B %0d no-A %0b no-B %0b upper %h likelihood A %0d B %0d",
                     beat0[15:0], beat0[23:16], beat0[31:24], beat0[32], beat0[33], beat0[63:34],
                     beat1[31:0], beat1[63:32]);
  endfunction

  function automatic logic [31:0] status_word(bit busy, bit loading, bit det_full, bit res_full,
                                              int det_count, int res_count);
    logic [31:0] word;
    word = 32'd0;
    word[0] = busy;
    word[1] = loading;
    word[2] = det_full;
    word[3] = res_full;
    word[14:8] = det_count[6:0];
    word[23:16] = res_count[7:0];
    return word;
  endfunction

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.694;
    end
    clk_half_ns = clk_period_ns / 2.0;
    forever begin
      #(clk_half_ns);
      if (clk_running || clk) begin
        clk = !clk;
      end
    end
  end

  initial begin
    #3.1;
    forever begin
      #5.0;
      reg_clk = !reg_clk;
    end
  end

  // Watchdog
  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail("watchdog expired");
  end

  // Case files
  task automatic check_case_file(string name, int lines);
    int    handle;
    int    count;
    string line;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open case file %s", name));
    end
    count = 0;
    while ($fgets(line, handle) != 0) begin
      if (line.len() > 1 && line.substr(0, 1) != "//") begin
        count += 1;
      end
    end
    $fclose(handle);
    if (count != lines) begin
      fail($sformatf("case file %s has %0d lines, expected %0d", name, count, lines));
    end
  endtask

  task automatic load_grids_and_sets();
    string name;
    for (int grid = 0; grid < GRIDS; grid++) begin
      name = {"tests/cases/grid_", grid_name(grid), ".hex"};
      check_case_file(name, GRID_WORDS);
      $readmemh(name, grid_staging);
      for (int word = 0; word < GRID_WORDS; word++) begin
        grid_words[grid][word] = grid_staging[word];
      end
    end
    for (int set = 0; set < SETS; set++) begin
      name = {"tests/cases/det_", set_name(set), ".hex"};
      check_case_file(name, 16 * set_size(set));
      $readmemh(name, word_staging, 0, 16 * set_size(set) - 1);
      for (int word = 0; word < 16 * set_size(set); word++) begin
        snapshot_words[set][word] = word_staging[word];
      end
      name = {"tests/cases/det_", set_name(set), "_tag.hex"};
      check_case_file(name, set_size(set));
      $readmemh(name, tag_staging, 0, set_size(set) - 1);
      for (int index = 0; index < set_size(set); index++) begin
        snapshot_tags[set][index] = tag_staging[index];
      end
    end
  endtask

  // Expected results at 4 lanes differ only under saturation
  task automatic load_expected();
    string name;
    string prefix;
    prefix = (lanes == 4) ? "exp4_" : "exp_";
    for (int set = 0; set < SETS; set++) begin
      for (int grid = 0; grid < GRIDS; grid++) begin
        name = {"tests/cases/", prefix, set_name(set), "_", grid_name(grid), ".hex"};
        check_case_file(name, 2 * set_size(set));
        $readmemh(name, word_staging, 0, 2 * set_size(set) - 1);
        for (int word = 0; word < 2 * set_size(set); word++) begin
          expected_words[set][grid][word] = word_staging[word];
        end
      end
    end
  endtask

  function automatic bit same_result(int set, int index, int grid, int other_grid);
    return expected_words[set][grid][2 * index] == expected_words[set][other_grid][2 * index]
        && expected_words[set][grid][2 * index + 1] == expected_words[set][other_grid][2 * index + 1];
  endfunction

  // Detection that tells grid from the masked grids
  function automatic void pick_detection(int grid, int avoid_mask, int skip, output int set, output int index);
    int found;
    found = 0;
    for (int candidate_set = 0; candidate_set < SETS; candidate_set++) begin
      if (candidate_set == SET_ENDFIRE || candidate_set == SET_EDGE || candidate_set == SET_SAT) begin
        continue;
      end
      for (int candidate = 0; candidate < set_size(candidate_set); candidate++) begin
        bit distinct;
        distinct = 1'b1;
        for (int other = 0; other < GRIDS; other++) begin
          if (avoid_mask[other] && same_result(candidate_set, candidate, grid, other)) begin
            distinct = 1'b0;
          end
        end
        if (distinct) begin
          if (found == skip) begin
            set = candidate_set;
            index = candidate;
            return;
          end
          found += 1;
        end
      end
    end
    fail($sformatf("no detection tells grid %s from the grids in mask %b", grid_name(grid), avoid_mask[GRIDS-1:0]));
  endfunction

  // Planned results and packets
  function automatic int plan_result(int set, int index, int grid, logic [15:0] tag, int other_grid);
    result_t entry;
    entry.set = set;
    entry.index = index;
    entry.grid = grid;
    entry.other_grid = other_grid;
    entry.beat0 = {expected_words[set][grid][2 * index][63:16], tag};
    entry.beat1 = expected_words[set][grid][2 * index + 1];
    entry.other0 = entry.beat0;
    entry.other1 = entry.beat1;
    if (other_grid >= 0) begin
      entry.other0 = {expected_words[set][other_grid][2 * index][63:16], tag};
      entry.other1 = expected_words[set][other_grid][2 * index + 1];
    end
    entry.choice = CHOICE_OPEN;
    entry.commit_cycle = -1;
    entry.first_beat_cycle = -1;
    entry.done_cycle = -1;
    results.push_back(entry);
    return results.size() - 1;
  endfunction

  function automatic int queue_detection(int set, int index, int grid, logic [15:0] tag, int other_grid = -1);
    int        id;
    det_beat_t beat;
    id = plan_result(set, index, grid, tag, other_grid);
    for (int number = 0; number < 16; number++) begin
      beat.data = snapshot_words[set][16 * index + number];
      beat.user = (number == 0) ? tag : 16'($urandom);
      beat.last = (number == 15);
      beat.outcome = (number == 15) ? BEAT_COMMIT : BEAT_PLAIN;
      beat.result_id = id;
      det_queue.push_back(beat);
    end
    return id;
  endfunction

  // Malformed packet
  function automatic void queue_malformed(int length, bit closed);
    det_beat_t beat;
    for (int number = 0; number < length; number++) begin
      beat.data = {$urandom, $urandom};
      beat.user = 16'($urandom);
      beat.last = closed && number == length - 1;
      beat.outcome = beat.last ? BEAT_DROP : BEAT_PLAIN;
      beat.result_id = -1;
      det_queue.push_back(beat);
    end
  endfunction

  // Steering load beats
  function automatic void queue_load_beats(int grid, int base, int first, int count, bit user_first,
                                           int last_beat, bit stray = 1'b0);
    steer_beat_t beat;
    for (int number = first; number < first + count; number++) begin
      beat.data = grid_words[grid][8 * ((base + number / 8) % 256) + number % 8];
      beat.user = user_first && number == first;
      beat.last = number == last_beat;
      beat.stray = stray;
      steer_queue.push_back(beat);
    end
  endfunction

  function automatic void queue_full_load(int grid);
    queue_load_beats(grid, 0, 0, GRID_WORDS, 1'b1, GRID_WORDS - 1);
  endfunction

  function automatic void queue_strays(int count, bit last_on_final);
    steer_beat_t beat;
    for (int number = 0; number < count; number++) begin
      beat.data = {$urandom, $urandom, $urandom, $urandom};
      beat.user = 1'b0;
      beat.last = last_on_final && number == count - 1;
      beat.stray = 1'b1;
      steer_queue.push_back(beat);
    end
  endfunction

  // Both streams stop at the next edge. The beats already on the bus may still be taken
  // before the reset acts, and are counted as usual.
  function automatic void flush_sources();
    flush_request = 1'b1;
  endfunction

  function automatic void clear_clk_state();
    pending_results.delete();
    res_beat_index = 0;
    committed = 0;
    results_done = 0;
    det_dropped = 0;
    steer_strays = 0;
    exact_mode = 1'b0;
    results_held = 1'b0;
    det_ready_rose = 1'b0;
    steer_ready_rose = 1'b0;
    steer_stall_cycles = 0;
  endfunction

  function automatic int waiting_bound();
    return exact_mode ? committed - exact_taken : committed - results_done;
  endfunction

  // Scoreboard
  function automatic void take_result_beat(logic [63:0] data, logic last);
    int      id;
    result_t entry;
    bit      old_match;
    bit      new_match;
    if (pending_results.size() == 0) begin
      fail($sformatf("result beat %0d with no detection outstanding: %h", res_beat_index, data));
    end
    id = pending_results[0];
    entry = results[id];
    if (last != (res_beat_index == 1)) begin
      fail($sformatf("res_tlast %0b on beat %0d", last, res_beat_index));
    end
    if (res_beat_index == 0) begin
      last_result[0] = data;
      results[id].first_beat_cycle = cycle;
      old_match = data == entry.beat0;
      new_match = entry.other_grid >= 0 && data == entry.other0;
      if (!old_match && !new_match) begin
        fail($sformatf("result beat 0 of detection %s[%0d] on grid %s: expected %h (%s), seen %h",
                       set_name(entry.set), entry.index, grid_name(entry.grid), entry.beat0,
                       describe(entry.beat0, entry.beat1), data));
      end
      if (old_match && !new_match) begin
        results[id].choice = CHOICE_OLD;
      end
      if (new_match && !old_match) begin
        results[id].choice = CHOICE_NEW;
      end
      res_beat_index = 1;
      return;
    end
    last_result[1] = data;
    old_match = entry.choice != CHOICE_NEW && data == entry.beat1 && last_result[0] == entry.beat0;
    new_match = entry.other_grid >= 0 && entry.choice != CHOICE_OLD && data == entry.other1
                && last_result[0] == entry.other0;
    if (!old_match && !new_match) begin
      fail($sformatf("result of detection %s[%0d] on grid %s: expected %h %h (%s), seen %h %h (%s)",
                     set_name(entry.set), entry.index, grid_name(entry.grid), entry.beat0, entry.beat1,
                     describe(entry.beat0, entry.beat1), last_result[0], data, describe(last_result[0], data)));
    end
    if (entry.other_grid >= 0) begin
      if (new_match && !old_match) begin
        grid_switched = 1'b1;
      end
      else if (grid_switched) begin
        fail($sformatf("result of detection %s[%0d] on the old grid %s after one on the new grid %s",
                       set_name(entry.set), entry.index, grid_name(entry.grid), grid_name(entry.other_grid)));
      end
    end
    results[id].done_cycle = cycle;
    void'(pending_results.pop_front());
    results_done += 1;
    res_beat_index = 0;
  endfunction

  // Per-cycle clk-domain work
  always @(negedge clk) begin
    cycle += 1;

    // Reset tracking
    if (!rst_n) begin
      if (clk_reset_high_cycles != 0) begin
        clk_reset_low_cycles = 0;
      end
      clk_reset_low_cycles += 1;
      clk_reset_high_cycles = 0;
    end
    else begin
      if (clk_reset_high_cycles == 0) begin
        clk_reset_acted = clk_reset_low_cycles >= 4;
        clear_clk_state();
      end
      if (clk_reset_high_cycles < 1000000) begin
        clk_reset_high_cycles += 1;
      end
    end
    clk_checks = rst_n && clk_reset_acted && clk_reset_high_cycles > 4;
    clk_reset_seen |= !rst_n && clk_reset_low_cycles >= 4;

    // Transfers at the edge just passed
    if (det_tvalid && det_ready_seen) begin
      if (!det_presenting) begin
        fail("detection beat taken that the bench did not offer");
      end
      if (exact_mode && committed - exact_taken >= 64) begin
        fail($sformatf("detection beat accepted while %0d detections wait", committed - exact_taken));
      end
      det_transfers += 1;
      if (det_current.outcome == BEAT_COMMIT) begin
        committed += 1;
        pending_results.push_back(det_current.result_id);
        results[det_current.result_id].commit_cycle = cycle;
      end
      if (det_current.outcome == BEAT_DROP) begin
        det_dropped += 1;
      end
      det_presenting = 1'b0;
    end
    if (steer_tvalid && steer_ready_seen) begin
      if (!steer_presenting) begin
        fail("steering beat taken that the bench did not offer");
      end
      steer_transfers += 1;
      if (steer_current.stray) begin
        steer_strays += 1;
      end
      steer_presenting = 1'b0;
    end
    if (clk_reset_seen && res_valid_seen && res_tready) begin
      take_result_beat(res_data_seen, res_last_seen);
    end
    if (flush_request) begin
      det_queue.delete();
      det_presenting = 1'b0;
      steer_queue.delete();
      steer_presenting = 1'b0;
      flush_request = 1'b0;
    end

    // Result port holds its beat
    if (clk_checks && res_valid_seen && !res_tready) begin
      if (!res_tvalid) begin
        fail("res_tvalid fell before its beat was taken");
      end
      if (res_tdata !== res_data_seen || res_tlast !== res_last_seen) begin
        fail($sformatf("result beat changed while res_tready was low: %h then %h", res_data_seen, res_tdata));
      end
    end

    // Ports in and out of reset
    if (!rst_n && clk_reset_low_cycles >= 4) begin
      if (det_tready !== 1'b0 || steer_tready !== 1'b0 || res_tvalid !== 1'b0) begin
        fail($sformatf("port active in the clk reset: det_tready %b steer_tready %b res_tvalid %b",
                       det_tready, steer_tready, res_tvalid));
      end
    end
    if (rst_n && clk_reset_acted && clk_reset_high_cycles == 1) begin
      if (det_tready !== 1'b0 || steer_tready !== 1'b0 || res_tvalid !== 1'b0) begin
        fail("port active in the first clk cycle after rst_n rose");
      end
    end
    if (rst_n && clk_reset_acted && clk_reset_high_cycles <= 4) begin
      det_ready_rose |= det_tready === 1'b1;
      steer_ready_rose |= steer_tready === 1'b1;
      if (clk_reset_high_cycles == 4 && !(det_ready_rose && steer_ready_rose)) begin
        fail($sformatf("ready not raised within four clk cycles after rst_n rose: det %0b steer %0b",
                       det_ready_rose, steer_ready_rose));
      end
    end

    // Outstanding-work checks
    if (clk_checks) begin
      if (res_tvalid !== 1'b0 && committed == results_done) begin
        fail("res_tvalid high with no detection outstanding");
      end
      if (res_tvalid !== 1'b0 && results_held) begin
        fail("res_tvalid high while no detection may start");
      end
      if (det_tready !== 1'b1 && waiting_bound() <= 62) begin
        fail($sformatf("det_tready low with at most %0d detections waiting", waiting_bound()));
      end
      if (steer_presenting && steer_tready !== 1'b1 && committed == results_done) begin
        steer_stall_cycles += 1;
        if (steer_stall_cycles > 16) begin
          fail("steering beat held back for 16 clk cycles with no detection outstanding");
        end
      end
      else begin
        steer_stall_cycles = 0;
      end
    end

    // Samples for the next edge
    det_ready_seen = det_tready === 1'b1;
    steer_ready_seen = steer_tready === 1'b1;
    res_valid_seen = res_tvalid === 1'b1;
    res_data_seen = res_tdata;
    res_last_seen = res_tlast;

    // Detection source
    if (!det_presenting && det_queue.size() != 0) begin
      det_current = det_queue.pop_front();
      det_presenting = 1'b1;
    end
    if (det_presenting) begin
      det_tvalid <= 1'b1;
      det_tdata <= det_current.data;
      det_tuser <= det_current.user;
      det_tlast <= det_current.last;
    end
    else begin
      det_tvalid <= 1'b0;
      if (scramble_idle) begin
        det_tdata <= {$urandom, $urandom};
        det_tuser <= 16'($urandom);
        det_tlast <= 1'($urandom);
      end
    end

    // Steering source
    if (!steer_presenting && steer_queue.size() != 0) begin
      steer_current = steer_queue.pop_front();
      steer_presenting = 1'b1;
    end
    if (steer_presenting) begin
      steer_tvalid <= 1'b1;
      steer_tdata <= steer_current.data;
      steer_tuser <= steer_current.user;
      steer_tlast <= steer_current.last;
    end
    else begin
      steer_tvalid <= 1'b0;
      if (scramble_idle) begin
        steer_tdata <= {$urandom, $urandom, $urandom, $urandom};
        steer_tuser <= 1'($urandom);
        steer_tlast <= 1'($urandom);
      end
    end

    // Result sink, idle until the first reset has acted
    case (clk_reset_seen ? res_mode : READY_LOW)
      READY_HIGH: res_tready <= 1'b1;
      READY_LOW:  res_tready <= 1'b0;
      default:    res_tready <= 1'($urandom);
    endcase

    -> clk_tick;
  end

  // Register-port checks
  always @(negedge reg_clk) begin
    reg_cycle += 1;

    if (!reg_rst_n) begin
      if (reg_reset_high_cycles != 0) begin
        reg_reset_low_cycles = 0;
      end
      reg_reset_low_cycles += 1;
      reg_reset_high_cycles = 0;
    end
    else begin
      if (reg_reset_high_cycles == 0) begin
        reg_reset_acted = reg_reset_low_cycles >= 4;
      end
      if (reg_reset_high_cycles < 1000000) begin
        reg_reset_high_cycles += 1;
      end
    end

    // A request held through the reset is served again afterwards
    if (!reg_rst_n && reg_reset_low_cycles >= 4) begin
      if (reg_ack !== 1'b0) begin
        fail("reg_ack high in the reg_clk reset");
      end
      reg_served = 1'b0;
    end

    if (reg_rst_n && reg_reset_acted) begin
      if (reg_req && !reg_req_seen) begin
        reg_served = 1'b0;
      end
      if (reg_ack === 1'b1 && !reg_ack_seen) begin
        if (!reg_req) begin
          fail("reg_ack rose without reg_req");
        end
        if (reg_served) begin
          fail("reg_ack rose twice for one request");
        end
        reg_served = 1'b1;
      end
      if (reg_ack !== 1'b1 && reg_ack_seen && reg_req) begin
        fail("reg_ack fell while reg_req was held");
      end
      if (reg_ack === 1'b1 && reg_ack_seen && reg_rdata !== reg_rdata_seen) begin
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", reg_rdata_seen, reg_rdata));
      end
      if (reg_ack === 1'b1 && host_write && reg_rdata !== 32'd0) begin
        fail($sformatf("reg_rdata %h after a write", reg_rdata));
      end
      if (reg_ack === 1'b1 && !reg_req) begin
        reg_release_cycles += 1;
        if (reg_release_cycles > 8) begin
          fail("reg_ack still high eight reg_clk cycles after reg_req fell");
        end
      end
      else begin
        reg_release_cycles = 0;
      end
    end

    reg_ack_seen = reg_ack === 1'b1;
    reg_rdata_seen = reg_rdata;
    reg_req_seen = reg_req;
    -> reg_tick;
  end

  // Waits
  task automatic wait_cycles(int count);
    repeat (count) @(clk_tick);
  endtask

  task automatic wait_reg_cycles(int count);
    repeat (count) @(reg_tick);
  endtask

  function automatic int detection_budget();
    return 3 * 256 * interval + 2000;
  endfunction

  task automatic wait_steer_done(int limit);
    int waited;
    waited = 0;
    while (steer_queue.size() != 0 || steer_presenting) begin
      @(clk_tick);
      waited += 1;
      if (waited > limit) begin
        fail($sformatf("steering stream stuck with %0d beats left", steer_queue.size()));
      end
    end
  endtask

  task automatic wait_steer_transfers(int count, int limit);
    int waited;
    waited = 0;
    while (steer_transfers < count) begin
      @(clk_tick);
      waited += 1;
      if (waited > limit) begin
        fail($sformatf("steering stream stuck at beat %0d", steer_transfers));
      end
    end
  endtask

  task automatic wait_commit(int id, int limit);
    int waited;
    waited = 0;
    while (results[id].commit_cycle < 0) begin
      @(clk_tick);
      waited += 1;
      if (waited > limit) begin
        fail($sformatf("detection %s[%0d] not taken by the port", set_name(results[id].set), results[id].index));
      end
    end
  endtask

  task automatic wait_first_beat(int id, int limit);
    int waited;
    waited = 0;
    while (results[id].first_beat_cycle < 0) begin
      @(clk_tick);
      waited += 1;
      if (waited > limit) begin
        fail($sformatf("no result for detection %s[%0d]", set_name(results[id].set), results[id].index));
      end
    end
  endtask

  task automatic wait_done(int id, int limit);
    int waited;
    waited = 0;
    while (results[id].done_cycle < 0) begin
      @(clk_tick);
      waited += 1;
      if (waited > limit) begin
        fail($sformatf("no result for detection %s[%0d]", set_name(results[id].set), results[id].index));
      end
    end
  endtask

  task automatic wait_results(int limit);
    int waited;
    waited = 0;
    while (pending_results.size() != 0 || det_queue.size() != 0 || det_presenting) begin
      @(clk_tick);
      waited += 1;
      if (waited > limit) begin
        fail($sformatf("%0d results missing, %0d detection beats not taken",
                       pending_results.size(), det_queue.size()));
      end
    end
  endtask

  // Register host
  task automatic reg_request(bit write, logic [15:0] address, logic [31:0] data);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= write ? data : $urandom;
    host_write = write;
    host_raise_cycle = reg_cycle;
  endtask

  task automatic reg_complete(bit write, logic [15:0] address, output logic [31:0] value, input int limit);
    int waited;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(reg_tick);
      waited += 1;
      if (waited > 400) begin
        fail($sformatf("no reg_ack for the %s of %s", write ? "write" : "read", register_name(address)));
      end
    end
    if (reg_cycle - host_raise_cycle > limit) begin
      fail($sformatf("%s of %s took %0d reg_clk cycles", write ? "write" : "read", register_name(address),
                     reg_cycle - host_raise_cycle));
    end
    value = reg_rdata;
    reg_req <= 1'b0;
    reg_we <= 1'($urandom);
    reg_addr <= 16'($urandom);
    reg_wdata <= $urandom;
    waited = 0;
    do begin
      @(reg_tick);
      waited += 1;
      if (waited > 16) begin
        fail("reg_ack did not fall after reg_req fell");
      end
    end while (reg_ack === 1'b1);
    host_write = 1'b0;
  endtask

  function automatic int access_limit(logic [15:0] address);
    return (address[15] || refusing) ? 8 : 16;
  endfunction

  task automatic reg_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] value);
    @(reg_tick);
    reg_request(write, address, data);
    reg_complete(write, address, value, access_limit(address));
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 32'd0, value);
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("%s read %h, expected %h", register_name(address), value, expected));
    end
  endtask

  task automatic wait_port_ready();
    logic [31:0] value;
    for (int attempt = 0; attempt < 10; attempt++) begin
      read_register(ADDR_PORT_STATUS, value);
      if (value == 32'd0) begin
        return;
      end
    end
    fail("PORT_STATUS still shows the clk domain in reset");
  endtask

  // Resets
  task automatic assert_clk_reset();
    rst_n <= 1'b0;
    flush_sources();
  endtask

  task automatic clk_reset_pulse(int low_cycles);
    @(clk_tick);
    assert_clk_reset();
    wait_cycles(low_cycles);
    rst_n <= 1'b1;
    wait_cycles(6);
    wait_port_ready();
  endtask

  task automatic start_run(string name, int budget_cycles);
    logic [31:0] value;
    test_name = name;
    watchdog_ns = 2.0 * budget_cycles * clk_period_ns + 100000.0;
    load_grids_and_sets();
    wait_reg_cycles(6);
    wait_cycles(8);
    @(reg_tick);
    reg_rst_n <= 1'b1;
    @(clk_tick);
    rst_n <= 1'b1;
    wait_cycles(8);
    wait_port_ready();

    read_register(ADDR_ID, value);
    if (value[31:8] !== BLOCK_CODE || (value[7:0] !== 8'd8 && value[7:0] !== 8'd4)) begin
      fail($sformatf("ID read %h", value));
    end
    lanes = value[7:0];
    interval = 128 / lanes;
    load_expected();
    $display("run %s: %0d lanes, clk period %0.3f ns", name, lanes, clk_period_ns);
  endtask

  task automatic finish_run();
    wait_cycles(200);
    if (pending_results.size() != 0) begin
      fail($sformatf("%0d results missing at the end of the run", pending_results.size()));
    end
    if (res_tvalid !== 1'b0 || res_beat_index != 0) begin
      fail("result beat left at the end of the run");
    end
    $display("run %s: %0d results checked", test_name, results_done);
  endtask

  // Counters
  task automatic expect_counters(int det_dropped_count, int load_dropped_count, int load_errors_count);
    expect_register(ADDR_DET_DROPPED, det_dropped_count & 32'hFFFF);
    expect_register(ADDR_LOAD_DROPPED, load_dropped_count & 32'hFFFF);
    expect_register(ADDR_LOAD_ERRORS, load_errors_count & 32'hFFFF);
  endtask

  task automatic expect_work(int detections);
    expect_register(ADDR_DET_DONE, detections);
    expect_register(ADDR_CAND_COUNT, CANDIDATES_PER_DETECTION * detections);
    expect_register(ADDR_SWEEP_CYCLES, CANDIDATES_PER_DETECTION * detections * interval);
  endtask

  task automatic expect_det_cycles(int latency);
    logic [31:0] value;
    read_register(ADDR_DET_CYCLES, value);
    if (value < 32'(CANDIDATES_PER_DETECTION * interval) || value > 32'(latency)) begin
      fail($sformatf("DET_CYCLES %0d outside %0d to %0d", value, CANDIDATES_PER_DETECTION * interval, latency));
    end
  endtask

  // Sustained workload
  task automatic run_workload();
    int          ids [12];
    int          latency;
    logic [31:0] candidates;
    logic [31:0] sweep;

    scramble_idle = 1'b0;
    res_mode = READY_HIGH;
    queue_full_load(GRID_ULA);
    wait_steer_done(4 * GRID_WORDS);

    for (int index = 0; index < 12; index++) begin
      ids[index] = queue_detection(SET_WORKLOAD, index, GRID_ULA, snapshot_tags[SET_WORKLOAD][index]);
    end
    wait_first_beat(ids[0], detection_budget() + 400);
    latency = results[ids[0]].first_beat_cycle - results[ids[0]].commit_cycle;
    expect_det_cycles(latency);
    expect_register(ADDR_STATUS, status_word(1, 0, 0, 0, 10, 0));

    wait_results(12 * detection_budget());
    expect_register(ADDR_STATUS, 32'd0);
    expect_work(12);
    expect_counters(0, 0, 0);
    expect_det_cycles(latency);
    read_register(ADDR_CAND_COUNT, candidates);
    read_register(ADDR_SWEEP_CYCLES, sweep);
    finish_run();
    $display("FIGURE detection_cycles %0d", latency);
    $display("FIGURE candidate_cycles %0d", sweep / candidates);
  endtask

  // Dropped packets keep the detection port busy in every cycle, and a detection can be
  // placed to arrive while the block is expected to load a snapshot.
  function automatic int filler_length(int gap);
    int lengths [6] = '{1, 3, 7, 15, 17, 20};
    if (gap > 40) begin
      return lengths[$urandom_range(5)];
    end
    return (gap == 16) ? 15 : gap;
  endfunction

  task automatic filler_loop();
    int gap;
    while (filler_on) begin
      @(clk_tick);
      while (filler_on && det_queue.size() < 24) begin
        gap = 1000;
        if (placed_pending) begin
          gap = placed_cycle - (cycle + 2 + det_queue.size());
          if (gap <= 0) begin
            placed_id = queue_detection(placed_set, placed_index, GRID_ULA, 16'h7000 + 16'(placed_index));
            placed_pending = 1'b0;
            continue;
          end
        end
        queue_malformed(filler_length(gap), 1'b1);
      end
    end
  endtask

  task automatic place_detection(int set, int index, int first_beat_cycle, output int id);
    wait (!placed_pending);
    placed_set = set;
    placed_index = index;
    placed_cycle = first_beat_cycle;
    placed_pending = 1'b1;
    wait (!placed_pending);
    id = placed_id;
  endtask

  task automatic run_snapshot();
    int ids [7];
    int starts [7];
    int period;
    int lead;
    int estimate;
    logic [31:0] det_cycles;

    res_mode = READY_HIGH;
    queue_full_load(GRID_ULA);
    wait_steer_done(4 * GRID_WORDS);

    filler_on = 1'b1;
    fork
      filler_loop();
    join_none

    place_detection(SET_TWO, 0, cycle + 40, ids[0]);
    wait_commit(ids[0], 400);
    place_detection(SET_TWO, 1, cycle + 30, ids[1]);
    place_detection(SET_TWO, 2, cycle + 60, ids[2]);

    // Snapshot loads come one detection time apart
    wait_first_beat(ids[0], detection_budget());
    read_register(ADDR_DET_CYCLES, det_cycles);
    lead = results[ids[0]].first_beat_cycle - results[ids[0]].commit_cycle;
    estimate = (lead - int'(det_cycles)) / 2;
    if (estimate < 0) begin
      estimate = 0;
    end
    wait_first_beat(ids[1], 2 * detection_budget());
    period = results[ids[1]].first_beat_cycle - results[ids[0]].first_beat_cycle;
    place_detection(SET_TWO, 3, cycle + 30, ids[3]);

    for (int number = 4; number < 7; number++) begin
      wait_first_beat(ids[number - 3], 2 * detection_budget());
      starts[number - 1] = results[ids[number - 3]].first_beat_cycle - (lead - estimate) + 2 * period;
      place_detection(SET_TWO, number, starts[number - 1] - 8, ids[number]);
    end

    wait_done(ids[6], 4 * detection_budget());
    for (int number = 4; number < 7; number++) begin
      $display("detection %0d: beats at clk cycles %0d to %0d, snapshot load of detection %0d expected at %0d",
               number, results[ids[number]].commit_cycle - 15, results[ids[number]].commit_cycle, number - 1,
               starts[number - 1]);
    end
    filler_on = 1'b0;
    wait_cycles(40);
    if (det_queue.size() != 0 || det_presenting) begin
      fail("filler packets not taken");
    end
    expect_counters(det_dropped, 0, 0);
    expect_register(ADDR_STATUS, 32'd0);
    expect_work(7);
    $display("%0d dropped packets around the detections", det_dropped);
    finish_run();
  endtask

  // Grid reload while detections wait
  task automatic run_reload();
    int set [4];
    int index [4];
    int ids [4];
    int beats_before;
    int delay;

    queue_full_load(GRID_ULA);
    wait_steer_done(4 * GRID_WORDS);
    for (int number = 0; number < 4; number++) begin
      pick_detection(GRID_ULA, 1 << GRID_ALT, number, set[number], index[number]);
    end

    // Load ahead of a waiting detection
    res_mode = READY_HIGH;
    ids[0] = queue_detection(set[0], index[0], GRID_ULA, 16'h8100);
    ids[1] = queue_detection(set[1], index[1], GRID_ALT, 16'h8101);
    wait_commit(ids[1], 400);
    wait_cycles(1500);
    expect_register(ADDR_STATUS, status_word(1, 0, 0, 0, 1, 0));
    beats_before = steer_transfers;
    queue_full_load(GRID_ALT);
    wait_cycles(300);
    expect_register(ADDR_STATUS, status_word(1, 1, 0, 0, 1, 0));
    if (steer_transfers - beats_before > 4) begin
      fail($sformatf("%0d steering beats taken while a detection held the grid", steer_transfers - beats_before));
    end
    wait_done(ids[0], detection_budget());
    wait_steer_transfers(beats_before + 200, 1000);
    expect_register(ADDR_STATUS, status_word(0, 1, 0, 0, 1, 0));
    wait_steer_done(4 * GRID_WORDS);

    // Reload at a random time, so the detection at the boundary may use either grid
    wait_cycles(500);
    ids[2] = queue_detection(set[2], index[2], GRID_ALT, 16'h8102, GRID_ULA);
    ids[3] = queue_detection(set[3], index[3], GRID_ULA, 16'h8103);
    delay = $urandom_range(2 * detection_budget() - 6000);
    wait_cycles(delay);
    $display("reload sent %0d clk cycles into the second phase", delay);
    queue_full_load(GRID_ULA);
    wait_steer_done(detection_budget() + 4 * GRID_WORDS);
    wait_results(3 * detection_budget());
    if (results[ids[2]].choice == CHOICE_NEW) begin
      $display("the detection at the reload ran on the new grid");
    end
    else begin
      $display("the detection at the reload ran on the old grid");
    end
    expect_counters(0, 0, 0);
    expect_work(4);
    expect_register(ADDR_STATUS, 32'd0);
    finish_run();
  endtask

  // Framing faults on the steering port
  task automatic run_framing();
    int set;
    int index;
    int start;

    queue_full_load(GRID_ULA);
    wait_steer_done(4 * GRID_WORDS);

    queue_strays(5, 1'b0);
    wait_steer_done(200);
    expect_counters(0, 5, 0);

    // Load cut short, then a lost TLAST
    start = steer_transfers;
    queue_load_beats(GRID_ALT, 0, 0, 300, 1'b1, -1);
    queue_load_beats(GRID_ALT, 0, 0, GRID_WORDS, 1'b1, -1);
    wait_steer_transfers(start + 800, 4 * GRID_WORDS);
    pick_detection(GRID_ALT, 1 << GRID_ULA, 0, set, index);
    void'(queue_detection(set, index, GRID_ALT, 16'h8200));
    wait_steer_done(4 * GRID_WORDS);
    queue_strays(3, 1'b1);
    wait_steer_done(200);
    wait_results(detection_budget());
    expect_counters(0, 8, 2);
    expect_register(ADDR_STATUS, 32'd0);

    // Early TLAST and a one-beat load
    queue_load_beats(GRID_ULA, 0, 0, 1000, 1'b1, 999);
    queue_strays(2, 1'b0);
    queue_load_beats(GRID_ULA, 0, 0, 1, 1'b1, 0);
    wait_steer_done(4 * GRID_WORDS);
    wait_cycles(20);
    expect_counters(0, 10, 4);
    expect_register(ADDR_STATUS, 32'd0);

    // rst_n at beat 1003
    start = steer_transfers;
    queue_full_load(GRID_ALT);
    wait_steer_transfers(start + 1003, 4 * GRID_WORDS);
    assert_clk_reset();
    wait_cycles(10);
    rst_n <= 1'b1;
    wait_cycles(6);
    queue_load_beats(GRID_ALT, 0, 1003, 40, 1'b0, -1, 1'b1);
    queue_full_load(GRID_ULA);
    wait_steer_done(4 * GRID_WORDS);
    expect_counters(0, 40, 0);
    expect_register(ADDR_STEER_BASE, 32'd0);
    expect_register(ADDR_STEER_POINTS, 32'd255);
    pick_detection(GRID_ULA, 1 << GRID_ALT, 1, set, index);
    void'(queue_detection(set, index, GRID_ULA, 16'h8201));
    wait_results(detection_budget());

    // Load wrapping past point 255
    write_register(ADDR_STEER_BASE, 32'd200);
    write_register(ADDR_STEER_POINTS, 32'd99);
    start = steer_transfers;
    queue_load_beats(GRID_ALT, 200, 0, 800, 1'b1, 799);
    wait_steer_transfers(start + 100, 1000);
    write_register(ADDR_STEER_BASE, 32'h11);
    write_register(ADDR_STEER_POINTS, 32'h22);
    if (steer_transfers - start > 700) begin
      fail("the wrapping load ended before its registers were rewritten");
    end
    wait_steer_done(2000);
    pick_detection(GRID_MIXWRAP, (1 << GRID_ULA) | (1 << GRID_ALT), 0, set, index);
    void'(queue_detection(set, index, GRID_MIXWRAP, 16'h8202));
    wait_results(detection_budget());

    expect_register(ADDR_STEER_BASE, 32'h11);
    expect_register(ADDR_STEER_POINTS, 32'h22);
    expect_counters(0, 40, 0);
    expect_work(2);
    expect_register(ADDR_STATUS, 32'd0);
    finish_run();
  endtask

  // Empty, duplicated and saturating grids
  task automatic run_grids();

    queue_full_load(GRID_ZERO);
    wait_steer_done(4 * GRID_WORDS);
    void'(queue_detection(SET_ONE, 0, GRID_ZERO, snapshot_tags[SET_ONE][0]));
    wait_results(detection_budget());
    if (last_result[0][33:16] !== 18'h30000 || last_result[1] !== 64'd0) begin
      fail($sformatf("zero grid gave %s", describe(last_result[0], last_result[1])));
    end

    // Point 77 alone by an early TLAST
    write_register(ADDR_STEER_BASE, 32'd77);
    queue_load_beats(GRID_ULA, 77, 0, 8, 1'b1, 7);
    wait_steer_done(400);
    void'(queue_detection(SET_ONE, 1, GRID_SINGLE, snapshot_tags[SET_ONE][1]));
    wait_results(detection_budget());
    if (last_result[0][33:16] !== {2'b10, 8'd0, 8'd77} || last_result[1][63:32] !== 32'd0) begin
      fail($sformatf("single-point grid gave %s", describe(last_result[0], last_result[1])));
    end
    expect_counters(0, 0, 1);

    write_register(ADDR_STEER_BASE, 32'd0);
    queue_full_load(GRID_ENDFIRE);
    wait_steer_done(4 * GRID_WORDS);
    void'(queue_detection(SET_ENDFIRE, 0, GRID_ENDFIRE, snapshot_tags[SET_ENDFIRE][0]));
    wait_results(detection_budget());
    if ((last_result[0][23:16] == 8'd0 || last_result[0][23:16] == 8'd255)
        && (last_result[0][31:24] == 8'd0 || last_result[0][31:24] == 8'd255)) begin
      fail($sformatf("endfire grid reported its duplicate point twice: %s", describe(last_result[0], last_result[1])));
    end

    queue_full_load(GRID_BIG);
    wait_steer_done(4 * GRID_WORDS);
    res_mode = READY_RANDOM;
    for (int index = 0; index < 4; index++) begin
      void'(queue_detection(SET_EDGE, index, GRID_BIG, snapshot_tags[SET_EDGE][index]));
    end
    wait_results(4 * detection_budget());

    // Clamped coefficient and clamped candidate
    queue_full_load(GRID_SAT);
    wait_steer_done(4 * GRID_WORDS);
    for (int index = 0; index < 2; index++) begin
      void'(queue_detection(SET_SAT, index, GRID_SAT, snapshot_tags[SET_SAT][index]));
    end
    wait_results(2 * detection_budget());

    expect_counters(0, 0, 1);
    expect_work(9);
    expect_register(ADDR_STATUS, 32'd0);
    finish_run();
  endtask

  // Registers after a clk reset
  task automatic expect_after_clk_reset(logic [31:0] steer_base, int refused);
    expect_register(ADDR_STATUS, status_word(0, 1, 0, 0, 1, 0));
    expect_register(ADDR_CAND_COUNT, 32'd0);
    expect_register(ADDR_SWEEP_CYCLES, 32'd0);
    expect_register(ADDR_DET_CYCLES, 32'd0);
    expect_register(ADDR_DET_DONE, 32'd0);
    if (steer_queue.size() < 16) begin
      fail("load ended before the registers were read");
    end
    expect_register(ADDR_ID, {BLOCK_CODE, 8'(lanes)});
    expect_register(ADDR_CTRL, 32'd1);
    expect_register(ADDR_STEER_BASE, steer_base);
    expect_register(ADDR_STEER_POINTS, 32'd255);
    expect_counters(0, 0, 0);
    expect_register(ADDR_PORT_STATUS, 32'd0);
    expect_register(ADDR_REFUSED, refused);
  endtask

  // Each reset alone in mid-traffic
  task automatic run_resets();
    int          set [7];
    int          index [7];
    int          ids [7];
    logic [31:0] value;
    logic [31:0] refused;
    logic [31:0] steer_base;
    string       outcome;

    queue_full_load(GRID_ALT);
    wait_steer_done(4 * GRID_WORDS);
    for (int number = 0; number < 7; number++) begin
      pick_detection(GRID_ULA, 1 << GRID_ALT, number, set[number], index[number]);
    end
    write_register(ADDR_STEER_BASE, 32'hA5);
    write_register(ADDR_STEER_POINTS, 32'h3C);

    // Traffic at the reset
    res_mode = READY_LOW;
    for (int number = 0; number < 4; number++) begin
      ids[number] = queue_detection(set[number], index[number], GRID_ALT, 16'h8300 + 16'(number));
    end
    do begin
      wait_cycles(2000);
      read_register(ADDR_STATUS, value);
    end while (value[23:16] < 2);
    write_register(ADDR_CTRL, 32'd0);
    ids[4] = queue_detection(set[4], index[4], GRID_ALT, 16'h8304);
    res_mode = READY_RANDOM;
    wait_cycles(8);
    if (value[0] !== 1'b1) begin
      fail("no detection running when rst_n fell");
    end
    $display("rst_n falls with %0d results taken and a detection packet at beat %0d", results_done,
             16 - det_queue.size());
    assert_clk_reset();

    // Refused accesses
    wait_reg_cycles(4);
    refusing = 1'b1;
    expect_register(ADDR_PORT_STATUS, 32'd1);
    expect_register(ADDR_STEER_BASE, 32'd0);
    expect_register(ADDR_REFUSED, 32'd1);
    refusing = 1'b0;
    wait_cycles(200);

    // First cycle after rst_n
    @(clk_tick);
    rst_n <= 1'b1;
    ids[5] = queue_detection(set[5], index[5], GRID_ULA, 16'h8305);
    queue_full_load(GRID_ULA);
    res_mode = READY_HIGH;
    reg_request(1'b1, ADDR_STEER_BASE, 32'h5C);
    reg_complete(1'b1, ADDR_STEER_BASE, value, 16);
    read_register(ADDR_REFUSED, refused);
    if (refused == 32'd1) begin
      steer_base = 32'h5C;
    end
    else if (refused == 32'd2) begin
      steer_base = 32'd0;
    end
    else begin
      fail($sformatf("REFUSED %0d after one write at the end of the clk reset", refused));
    end
    outcome = (refused == 32'd1) ? "served" : "refused";
    $display("the write in the first cycle after rst_n rose was %s", outcome);
    expect_after_clk_reset(steer_base, refused);
    wait_results(detection_budget() + 4 * GRID_WORDS);

    // reg_rst_n alone
    ids[6] = queue_detection(set[6], index[6], GRID_ULA, 16'h8306);
    wait_commit(ids[6], 400);
    wait_cycles(1000);
    write_register(ADDR_STEER_POINTS, 32'h31);

    @(reg_tick);
    reg_request(1'b0, ADDR_STEER_POINTS, 32'd0);
    @(reg_tick);
    reg_rst_n <= 1'b0;
    wait_reg_cycles(5);
    reg_rst_n <= 1'b1;
    reg_complete(1'b0, ADDR_STEER_POINTS, value, 40);
    if (value !== 32'h31) begin
      fail($sformatf("read held through reg_rst_n returned %h", value));
    end

    // Held writes, served again after resets of two lengths
    @(reg_tick);
    reg_request(1'b1, ADDR_STEER_BASE, 32'h66);
    wait_reg_cycles(2);
    reg_rst_n <= 1'b0;
    wait_reg_cycles(5);
    reg_rst_n <= 1'b1;
    reg_complete(1'b1, ADDR_STEER_BASE, value, 40);
    expect_register(ADDR_STEER_BASE, 32'h66);
    @(reg_tick);
    reg_request(1'b1, ADDR_STEER_POINTS, 32'h4D);
    wait_reg_cycles(2);
    reg_rst_n <= 1'b0;
    wait_reg_cycles(6);
    reg_rst_n <= 1'b1;
    reg_complete(1'b1, ADDR_STEER_POINTS, value, 40);

    @(reg_tick);
    reg_rst_n <= 1'b0;
    wait_reg_cycles(5);
    reg_rst_n <= 1'b1;
    reg_request(1'b0, ADDR_ID, 32'd0);
    reg_complete(1'b0, ADDR_ID, value, 24);
    if (value !== {BLOCK_CODE, 8'(lanes)}) begin
      fail($sformatf("ID read in the first cycle after reg_rst_n rose returned %h", value));
    end
    expect_register(ADDR_PORT_STATUS, 32'd0);
    expect_register(ADDR_REFUSED, 32'd0);
    expect_register(ADDR_STATUS, status_word(1, 0, 0, 0, 0, 0));
    expect_register(ADDR_STEER_POINTS, 32'h4D);
    expect_register(ADDR_CTRL, 32'd1);
    expect_register(ADDR_DET_DONE, 32'd1);

    wait_results(detection_budget());
    expect_work(2);
    expect_counters(0, 0, 0);
    finish_run();
  endtask

  // Refusal with clk stopped
  task automatic run_refusal();
    logic [31:0] value;
    logic [31:0] refused;
    logic [31:0] steer_base;
    string       outcome;

    write_register(ADDR_STEER_BASE, 32'h11);
    expect_register(ADDR_STEER_BASE, 32'h11);

    // Write under way at rst_n
    @(reg_tick);
    reg_request(1'b1, ADDR_STEER_POINTS, 32'h22);
    @(reg_tick);
    assert_clk_reset();
    reg_complete(1'b1, ADDR_STEER_POINTS, value, 24);
    wait_reg_cycles(1);
    clk_running = 1'b0;
    wait_reg_cycles(4);

    refusing = 1'b1;
    expect_register(ADDR_PORT_STATUS, 32'd1);
    read_register(ADDR_REFUSED, refused);
    if (refused > 32'd1) begin
      fail($sformatf("REFUSED %0d after one access", refused));
    end
    outcome = (refused == 32'd1) ? "refused" : "completed";
    $display("the write under way when rst_n fell was %s", outcome);
    expect_register(ADDR_ID, 32'd0);
    expect_register(ADDR_STEER_BASE, 32'd0);
    expect_register(ADDR_STATUS, 32'd0);
    write_register(ADDR_CTRL, 32'd0);
    write_register(ADDR_STEER_BASE, 32'h77);
    write_register(ADDR_STEER_POINTS, 32'h0F);
    write_register(ADDR_DET_DONE, 32'd0);
    expect_register(ADDR_REFUSED, refused + 7);
    expect_register(16'h8008, 32'd0);
    expect_register(ADDR_REFUSED, refused + 7);
    expect_register(16'h0040, 32'd0);
    expect_register(ADDR_REFUSED, refused + 8);
    write_register(ADDR_REFUSED, 32'hFFFF_FFFF);
    expect_register(ADDR_REFUSED, 32'd0);

    // First cycle after rst_n
    clk_running = 1'b1;
    wait_cycles(20);
    rst_n <= 1'b1;
    queue_malformed(1, 1'b1);
    queue_strays(3, 1'b0);
    reg_request(1'b1, ADDR_STEER_BASE, 32'h44);
    reg_complete(1'b1, ADDR_STEER_BASE, value, 16);
    read_register(ADDR_REFUSED, refused);
    if (refused > 32'd1) begin
      fail($sformatf("REFUSED %0d after one write at the end of the clk reset", refused));
    end
    steer_base = (refused == 32'd0) ? 32'h44 : 32'd0;
    outcome = (refused == 32'd0) ? "served" : "refused";
    $display("the write in the first cycle after rst_n rose was %s", outcome);
    wait_port_ready();
    refusing = 1'b0;
    write_register(ADDR_STEER_POINTS, 32'h55);
    expect_register(ADDR_STEER_POINTS, 32'h55);
    expect_register(ADDR_REFUSED, refused);
    expect_register(ADDR_STEER_BASE, steer_base);
    expect_register(ADDR_CTRL, 32'd1);
    expect_register(ADDR_STATUS, 32'd0);
    expect_counters(1, 3, 0);
    expect_work(0);

    // clk stops under a write, then rst_n falls
    wait_cycles(10);
    @(reg_tick);
    reg_request(1'b1, ADDR_STEER_POINTS, 32'h5A);
    @(reg_tick);
    clk_running = 1'b0;
    @(reg_tick);
    assert_clk_reset();
    reg_complete(1'b1, ADDR_STEER_POINTS, value, 24);
    wait_reg_cycles(4);
    refusing = 1'b1;
    expect_register(ADDR_PORT_STATUS, 32'd1);
    read_register(ADDR_REFUSED, value);
    if (value != refused && value != refused + 1) begin
      fail($sformatf("REFUSED %0d after a write cut by a stopped clk and rst_n, %0d before", value, refused));
    end
    outcome = (value == refused) ? "completed" : "refused";
    $display("the write under way when clk stopped was %s", outcome);
    refused = value;
    expect_register(ADDR_CTRL, 32'd0);
    write_register(ADDR_STEER_POINTS, 32'h99);
    expect_register(ADDR_REFUSED, refused + 2);
    clk_running = 1'b1;
    wait_cycles(20);
    rst_n <= 1'b1;
    wait_cycles(6);
    wait_port_ready();
    refusing = 1'b0;
    expect_register(ADDR_STEER_POINTS, 32'd255);
    expect_register(ADDR_STEER_BASE, 32'd0);
    expect_register(ADDR_CTRL, 32'd1);
    expect_register(ADDR_STATUS, 32'd0);
    expect_counters(0, 0, 0);
    expect_register(ADDR_REFUSED, refused + 2);
    finish_run();
  endtask

  // Detection top-up
  task automatic top_up_loop();
    int set;
    int index;
    while (top_up_on && top_up_count < top_up_limit) begin
      @(clk_tick);
      if (det_queue.size() < 48) begin
        set = (top_up_count % 3 == 0) ? SET_TWO : (top_up_count % 3 == 1) ? SET_WORKLOAD : SET_ONE;
        index = (top_up_count / 3) % set_size(set);
        void'(queue_detection(set, index, GRID_ULA, 16'h6000 + 16'(top_up_count)));
        top_up_count += 1;
      end
    end
  endtask

  // Back-pressure
  task automatic run_backpressure();
    det_beat_t   beat;
    int          waited;
    int          stall_start;
    int          stall_end;
    logic [31:0] value;
    logic [31:0] det_cycles;

    queue_full_load(GRID_ULA);
    wait_steer_done(4 * GRID_WORDS);

    // Malformed packets
    write_register(ADDR_CTRL, 32'd0);
    results_held = 1'b1;
    exact_taken = 0;
    exact_mode = 1'b1;
    queue_malformed(1, 1'b1);
    queue_malformed(8, 1'b1);
    queue_malformed(20, 1'b1);
    queue_malformed(16, 1'b0);
    void'(queue_detection(SET_ONE, 0, GRID_ULA, 16'h8400));
    for (int number = 0; number < 16; number++) begin
      beat = det_queue[det_queue.size() - 16 + number];
      beat.outcome = (number == 15) ? BEAT_DROP : BEAT_PLAIN;
      det_queue[det_queue.size() - 16 + number] = beat;
    end
    wait_results(200);
    wait_cycles(10);
    expect_counters(4, 0, 0);
    expect_register(ADDR_STATUS, 32'd0);
    write_register(ADDR_DET_DROPPED, 32'd0);
    expect_register(ADDR_DET_DROPPED, 32'd0);

    // Full detection buffer
    top_up_limit = 64 + 129 + 8;
    top_up_count = 0;
    top_up_on = 1'b1;
    fork
      top_up_loop();
    join_none
    waited = 0;
    while (committed - exact_taken < 64) begin
      wait_cycles(1);
      waited += 1;
      if (waited > 4000) begin
        fail($sformatf("only %0d detections taken with CTRL.RUN clear", committed - exact_taken));
      end
    end
    wait_cycles(300);
    expect_register(ADDR_STATUS, status_word(0, 0, 1, 0, 64, 0));
    if (det_tready !== 1'b0) begin
      fail("det_tready high with 64 detections waiting");
    end

    // Full result queue
    res_mode = READY_LOW;
    exact_mode = 1'b0;
    results_held = 1'b0;
    write_register(ADDR_CTRL, 32'd1);
    waited = 0;
    do begin
      wait_cycles(5000);
      waited += 5000;
      if (waited > 140 * detection_budget()) begin
        fail("RES_FULL never set");
      end
      stall_start = cycle;
      read_register(ADDR_STATUS, value);
    end while (value[3] !== 1'b1);
    if (value[23:16] != 8'd128) begin
      fail($sformatf("RES_FULL with RES_COUNT %0d", value[23:16]));
    end
    expect_register(ADDR_DET_DONE, 32'd128);
    read_register(ADDR_DET_CYCLES, det_cycles);
    wait_cycles(int'(det_cycles) + 1000);
    if (committed - 129 != 64) begin
      fail($sformatf("%0d detections waiting behind the full result queue, expected 64", committed - 129));
    end
    exact_taken = 129;
    exact_mode = 1'b1;
    expect_register(ADDR_STATUS, status_word(1, 0, 1, 1, 64, 128));
    expect_register(ADDR_DET_DONE, 32'd128);
    wait_cycles(2000);
    expect_register(ADDR_STATUS, status_word(1, 0, 1, 1, 64, 128));

    // Drain in order
    exact_mode = 1'b0;
    top_up_on = 1'b0;
    stall_end = cycle;
    res_mode = READY_RANDOM;
    waited = 0;
    while (results_done < 129) begin
      wait_cycles(1);
      waited += 1;
      if (waited > 4000) begin
        fail($sformatf("only %0d results drained", results_done));
      end
    end
    $display("%0d results drained after the queue was full", results_done);

    // The detection that waited for room counts its wait
    read_register(ADDR_DET_CYCLES, value);
    if (value < 32'(stall_end - stall_start) || value > 32'(cycle - stall_start) + det_cycles) begin
      fail($sformatf("DET_CYCLES %0d for the detection that waited from before clk cycle %0d to after %0d",
                     value, stall_start, stall_end));
    end
    clk_reset_pulse(20);
    expect_register(ADDR_STATUS, 32'd0);
    expect_register(ADDR_DET_DONE, 32'd0);
    finish_run();
  endtask

  // Counted events
  localparam int EVENTS_STRAYS = 0;
  localparam int EVENTS_DROPS = 1;
  localparam int EVENTS_STEER_BEATS = 2;
  localparam int EVENTS_CYCLES = 3;

  function automatic int event_count(int which);
    case (which)
      EVENTS_STRAYS:      return steer_strays;
      EVENTS_DROPS:       return det_dropped;
      EVENTS_STEER_BEATS: return steer_transfers;
      default:            return cycle;
    endcase
  endfunction

  // Clear while counting
  task automatic clear_while_counting(logic [15:0] address, int which, int divisor);
    int          before_request;
    logic [31:0] value;
    before_request = event_count(which);
    write_register(address, 32'hFFFF_FFFF);
    read_register(address, value);
    if (value > 32'((event_count(which) - before_request) / divisor + 4)) begin
      fail($sformatf("%s read %0d after it was cleared, with %0d events since the write",
                     register_name(address), value, event_count(which) - before_request));
    end
  endtask

  // Clear, then follow the stream
  task automatic clear_and_follow(logic [15:0] address, int which, output int since_request, output int since_ack);
    logic [31:0] ignored;
    @(reg_tick);
    since_request = event_count(which);
    reg_request(1'b1, address, 32'd0);
    while (reg_ack !== 1'b1) begin
      @(reg_tick);
    end
    since_ack = event_count(which);
    reg_complete(1'b1, address, ignored, access_limit(address));
  endtask

  task automatic check_cleared_count(logic [15:0] address, int since_request, int since_ack);
    logic [31:0] value;
    read_register(address, value);
    if (value > 32'(since_request + 4) || value + 4 < 32'(since_ack)) begin
      fail($sformatf("%s read %0d after clearing, expected %0d to %0d", register_name(address), value,
                     since_ack, since_request));
    end
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [15:0] probed_addresses [5];
    logic [15:0] address;
    int          events_request;
    int          events_ack;
    int          ids [3];

    probed_addresses = '{ADDR_ID, ADDR_CTRL, ADDR_STEER_BASE, ADDR_STEER_POINTS, ADDR_REFUSED};
    queue_full_load(GRID_ULA);
    wait_steer_done(4 * GRID_WORDS);

    // Byte addresses and RW registers
    expect_register(16'h0001, {BLOCK_CODE, 8'(lanes)});
    expect_register(16'h0002, {BLOCK_CODE, 8'(lanes)});
    expect_register(16'h0003, {BLOCK_CODE, 8'(lanes)});
    write_register(ADDR_CTRL, 32'd0);
    expect_register(ADDR_CTRL, 32'd0);
    write_register(16'h0007, 32'hFFFF_FFFF);
    expect_register(ADDR_CTRL, 32'd1);
    write_register(ADDR_CTRL, 32'hFFFF_FFFE);
    expect_register(16'h0005, 32'd0);
    write_register(ADDR_CTRL, 32'd1);
    write_register(ADDR_STEER_BASE, 32'hFFFF_FF5A);
    expect_register(ADDR_STEER_BASE, 32'h5A);
    write_register(16'h000F, 32'h0000_01A5);
    expect_register(ADDR_STEER_BASE, 32'hA5);
    write_register(ADDR_STEER_POINTS, 32'h8000_00C3);
    expect_register(ADDR_STEER_POINTS, 32'hC3);
    write_register(ADDR_STEER_POINTS, 32'h3C);
    expect_register(16'h0012, 32'h3C);

    // Unmapped neighbours
    foreach (probed_addresses[number]) begin
      for (int bit_index = 2; bit_index < 16; bit_index++) begin
        address = probed_addresses[number] ^ (16'd1 << bit_index);
        if (!mapped(address)) begin
          expect_register(address, 32'd0);
          if (number >= 1 && number <= 3) begin
            write_register(address, number == 1 ? 32'hFFFF_FFFE : 32'hFFFF_FFFF);
          end
        end
      end
    end
    expect_register(ADDR_CTRL, 32'd1);
    expect_register(ADDR_STEER_BASE, 32'hA5);
    expect_register(ADDR_STEER_POINTS, 32'h3C);

    // Read-only registers ignore writes
    write_register(ADDR_ID, 32'd0);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    write_register(ADDR_DET_CYCLES, 32'hFFFF_FFFF);
    write_register(ADDR_PORT_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, {BLOCK_CODE, 8'(lanes)});
    expect_register(ADDR_STATUS, 32'd0);
    expect_register(ADDR_DET_CYCLES, 32'd0);
    expect_register(ADDR_PORT_STATUS, 32'd0);
    write_register(ADDR_STEER_BASE, 32'd0);
    write_register(ADDR_STEER_POINTS, 32'd255);

    // Counters cleared while counting
    queue_strays(600, 1'b0);
    wait_steer_transfers(steer_transfers + 100, 1000);
    clear_while_counting(ADDR_LOAD_DROPPED, EVENTS_STRAYS, 1);
    clear_and_follow(ADDR_LOAD_DROPPED, EVENTS_STRAYS, events_request, events_ack);
    wait_steer_done(1000);
    wait_cycles(10);
    check_cleared_count(ADDR_LOAD_DROPPED, steer_strays - events_request, steer_strays - events_ack);

    for (int number = 0; number < 600; number++) begin
      queue_malformed(1, 1'b1);
    end
    wait_cycles(100);
    clear_while_counting(ADDR_DET_DROPPED, EVENTS_DROPS, 1);
    clear_and_follow(ADDR_DET_DROPPED, EVENTS_DROPS, events_request, events_ack);
    wait_results(2000);
    wait_cycles(10);
    check_cleared_count(ADDR_DET_DROPPED, det_dropped - events_request, det_dropped - events_ack);

    // Load start on every beat
    events_request = steer_transfers;
    queue_load_beats(GRID_ULA, 0, 0, 1, 1'b1, -1);
    for (int number = 0; number < 299; number++) begin
      queue_load_beats(GRID_ULA, 0, 0, 1, 1'b1, number == 298 ? 0 : -1);
    end
    wait_steer_transfers(events_request + 60, 4000);
    events_request = steer_transfers;
    clear_while_counting(ADDR_LOAD_ERRORS, EVENTS_STEER_BEATS, 1);
    wait_steer_done(4000);
    wait_cycles(20);
    read_register(ADDR_LOAD_ERRORS, value);
    if (value > 32'(steer_transfers - events_request + 4)) begin
      fail($sformatf("LOAD_ERRORS %0d after clearing, with %0d loads since", value, steer_transfers - events_request));
    end
    expect_register(ADDR_STATUS, 32'd0);

    // Candidate counters mid-detection
    ids[0] = queue_detection(SET_TWO, 0, GRID_ULA, 16'h8500);
    wait_commit(ids[0], 400);
    wait_cycles(3000);
    clear_while_counting(ADDR_SWEEP_CYCLES, EVENTS_CYCLES, 1);
    clear_while_counting(ADDR_CAND_COUNT, EVENTS_CYCLES, interval);
    wait_results(detection_budget());

    // CTRL.RUN cleared mid-detection
    write_register(ADDR_DET_DONE, 32'd0);
    write_register(ADDR_CAND_COUNT, 32'd0);
    write_register(ADDR_SWEEP_CYCLES, 32'd0);
    ids[1] = queue_detection(SET_TWO, 1, GRID_ULA, 16'h8501);
    ids[2] = queue_detection(SET_TWO, 2, GRID_ULA, 16'h8502);
    wait_commit(ids[2], 400);
    wait_cycles(2000);
    write_register(ADDR_CTRL, 32'd0);
    wait_done(ids[1], detection_budget());
    results_held = 1'b1;
    wait_cycles(200);
    expect_register(ADDR_STATUS, status_word(0, 0, 0, 0, 1, 0));
    wait_cycles(1000);
    expect_register(ADDR_CAND_COUNT, CANDIDATES_PER_DETECTION);
    results_held = 1'b0;
    write_register(ADDR_CTRL, 32'd1);
    wait_results(detection_budget());
    expect_work(2);
    expect_det_cycles(results[ids[2]].first_beat_cycle - results[ids[1]].done_cycle);
    expect_register(ADDR_STATUS, 32'd0);
    finish_run();
  endtask

  // Run selection
  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) begin
      name = "workload";
    end
    case (name)
      "workload": begin
        start_run(name, 300000);
        run_workload();
      end
      "snapshot": begin
        start_run(name, 200000);
        run_snapshot();
      end
      "reload": begin
        start_run(name, 200000);
        run_reload();
      end
      "framing": begin
        start_run(name, 150000);
        run_framing();
      end
      "grids": begin
        start_run(name, 200000);
        run_grids();
      end
      "resets": begin
        start_run(name, 200000);
        run_resets();
      end
      "refusal": begin
        start_run(name, 50000);
        run_refusal();
      end
      "backpressure": begin
        start_run(name, 2400000);
        run_backpressure();
      end
      "registers": begin
        start_run(name, 200000);
        run_registers();
      end
      default: begin
        fail($sformatf("unknown test %s", name));
      end
    endcase
    $display("BENCH PASS");
    $finish;
  end

endmodule
