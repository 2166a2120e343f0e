// Memory wrappers with gated macro clocks: clock edges and read data under random traffic
`timescale 1ns/1ps

module macro_gate_tb;

  localparam int UNITS = 3;
  localparam int READ_LATENCY = 3;
  localparam int WARMUP_CYCLES = 4;
  localparam int TRAFFIC_CYCLES = 4000;

  localparam int DEPTH [UNITS] = '{256, 256, 128};
  localparam int WIDTH [UNITS] = '{128, 64, 64};
  localparam string NAME [UNITS] = '{"sram_256x128", "sram_256x64", "sram_128x64"};

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic scan_en [UNITS];
  logic request [UNITS];
  logic write [UNITS];
  logic [7:0] address [UNITS];
  logic [127:0] write_data [UNITS];

  wire [127:0] read_data [UNITS];
  wire macro_clock [UNITS];
  wire macro_enable [UNITS];

  wire [127:0] steer_read_data;
  wire [63:0] buffer_read_data;
  wire [63:0] queue_read_data;

  // Wrappers
  sram_256x128 u_sram_256x128 (
    .clk     (clk),
    .scan_en (scan_en[0]),
    .req     (request[0]),
    .we      (write[0]),
    .addr    (address[0]),
    .wdata   (write_data[0]),
    .rdata   (steer_read_data)
  );

  sram_256x64 u_sram_256x64 (
    .clk     (clk),
    .scan_en (scan_en[1]),
    .req     (request[1]),
    .we      (write[1]),
    .addr    (address[1]),
    .wdata   (write_data[1][63:0]),
    .rdata   (buffer_read_data)
  );

  sram_128x64 u_sram_128x64 (
    .clk     (clk),
    .scan_en (scan_en[2]),
    .req     (request[2]),
    .we      (write[2]),
    .addr    (address[2][6:0]),
    .wdata   (write_data[2][63:0]),
    .rdata   (queue_read_data)
  );

  assign read_data[0] = steer_read_data;
  assign read_data[1] = {64'b0, buffer_read_data};
  assign read_data[2] = {64'b0, queue_read_data};

  // Macro pins
  assign macro_clock[0] = u_sram_256x128.u_macro.clk;
  assign macro_clock[1] = u_sram_256x64.u_macro.clk;
  assign macro_clock[2] = u_sram_128x64.u_macro.clk;
  assign macro_enable[0] = u_sram_256x128.u_macro.ce_in;
  assign macro_enable[1] = u_sram_256x64.u_macro.ce_in;
  assign macro_enable[2] = u_sram_128x64.u_macro.ce_in;

  // Counts
  int cycle;
  int accesses [UNITS];
  int accesses_after_idle [UNITS];
  int edges [UNITS];
  int gated_cycles [UNITS];
  int shift_cycles [UNITS];
  int reads_checked [UNITS];
  int reads_unchecked [UNITS];

  task automatic fail(input int unit, input string reason);
    $display("MACRO GATE FAIL: %s cycle %0d: %s", NAME[unit], cycle, reason);
    $error("macro gate check failed");
    $finish;
  endtask

  function automatic logic [127:0] random_word(input int unit);
    logic [127:0] word = {$urandom, $urandom, $urandom, $urandom};
    return WIDTH[unit] == 128 ? word : {64'b0, word[63:0]};
  endfunction

  // Stimulus
  task automatic drive(input int unit, input bit shift, input bit access, input bit store, input int location);
    scan_en[unit] <= shift;
    request[unit] <= access;
    write[unit] <= store;
    address[unit] <= 8'(location);
    write_data[unit] <= random_word(unit);
    @(posedge clk);
  endtask

  task automatic idle(input int unit, input int count);
    repeat (count) drive(unit, 1'b0, 1'b0, 1'($urandom), $urandom_range(255));
  endtask

  task automatic traffic(input int unit);
    int last = DEPTH[unit] - 1;
    int location;

    idle(unit, WARMUP_CYCLES);
    for (int index = 0; index <= last; index++) begin
      drive(unit, 1'b0, 1'b1, 1'b1, index);
    end

    while (cycle < TRAFFIC_CYCLES) begin
      case ($urandom_range(7))
        0: idle(unit, $urandom_range(1, 40));

        // back to back
        1: repeat ($urandom_range(8, 64)) begin
          drive(unit, 1'b0, 1'b1, 1'($urandom), $urandom_range(last));
        end

        // write then read, read then write
        2: begin
          location = $urandom_range(last);
          idle(unit, $urandom_range(0, 2));
          drive(unit, 1'b0, 1'b1, 1'b1, location);
          drive(unit, 1'b0, 1'b1, 1'b0, location);
        end
        3: begin
          location = $urandom_range(last);
          idle(unit, $urandom_range(0, 2));
          drive(unit, 1'b0, 1'b1, 1'b0, location);
          drive(unit, 1'b0, 1'b1, 1'b1, location);
          drive(unit, 1'b0, 1'b1, 1'b0, location);
        end

        // reads only
        4: repeat ($urandom_range(4, 32)) begin
          drive(unit, 1'b0, 1'b1, 1'b0, $urandom_range(last));
        end

        // single accesses between idle cycles
        5: repeat ($urandom_range(4, 16)) begin
          idle(unit, $urandom_range(1, 3));
          drive(unit, 1'b0, 1'b1, 1'($urandom), $urandom_range(last));
        end

        // shift and capture
        6: repeat ($urandom_range(1, 3)) begin
          repeat ($urandom_range(2, 20)) begin
            drive(unit, 1'b1, 1'($urandom), 1'($urandom), $urandom_range(last));
          end
          drive(unit, 1'b0, 1'($urandom), 1'($urandom), $urandom_range(last));
        end

        default: repeat ($urandom_range(8, 48)) begin
          drive(unit, 1'b0, 1'($urandom), 1'($urandom), $urandom_range(last));
        end
      endcase
    end

    idle(unit, READ_LATENCY + 2);
  endtask

  initial begin
    fork
      traffic(0);
      traffic(1);
      traffic(2);
    join

    for (int unit = 0; unit < UNITS; unit++) begin
      if (reads_checked[unit] == 0 || edges[unit] == 0 || gated_cycles[unit] == 0) begin
        fail(unit, "no read was checked or no cycle was gated");
      end
      $display("%s: %0d cycles, %0d accesses (%0d after an idle cycle), %0d macro clock edges, %0d gated cycles, %0d shift cycles, %0d reads checked, %0d reads not checked",
               NAME[unit], cycle, accesses[unit], accesses_after_idle[unit], edges[unit], gated_cycles[unit],
               shift_cycles[unit], reads_checked[unit], reads_unchecked[unit]);
    end
    $display("MACRO GATE PASS: %0d accesses, %0d macro clock edges, %0d reads checked",
             accesses.sum(), edges.sum(), reads_checked.sum());
    $finish;
  end

  initial begin
    #(10 * TRAFFIC_CYCLES);
    fail(0, "the traffic did not finish");
  end

  // Reference memory and reads in flight
  logic [127:0] reference [UNITS][256];
  bit known [UNITS][256];
  bit pending_read [UNITS][1:READ_LATENCY];
  bit pending_known [UNITS][1:READ_LATENCY];
  logic [127:0] pending_data [UNITS][1:READ_LATENCY];
  logic [127:0] held_data [UNITS];
  bit held_known [UNITS];
  bit previous_request [UNITS];
  bit edge_enable [UNITS];
  bit edge_scan [UNITS];
  int edge_total [UNITS];
  int edge_seen [UNITS];

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_edge
    always @(posedge macro_clock[unit]) edge_total[unit]++;
  end

  // At each edge of clk the inputs and ce_in still hold the values of the cycle it ends.
  always @(posedge clk) begin
    int location;

    cycle++;
    for (int unit = 0; unit < UNITS; unit++) begin
      location = address[unit] & (DEPTH[unit] - 1);
      edge_enable[unit] = macro_enable[unit];
      edge_scan[unit] = scan_en[unit];

      // Reads are checked only if no shift cycle overlaps them, because shift loads the
      // read data register on every edge. Writes during a scan phase leave the word unknown.
      if (scan_en[unit]) begin
        held_known[unit] = 1'b0;
        for (int stage = 1; stage <= READ_LATENCY; stage++) pending_known[unit][stage] = 1'b0;
      end

      for (int stage = READ_LATENCY; stage > 1; stage--) begin
        pending_read[unit][stage] = pending_read[unit][stage - 1];
        pending_known[unit][stage] = pending_known[unit][stage - 1];
        pending_data[unit][stage] = pending_data[unit][stage - 1];
      end
      pending_read[unit][1] = request[unit] & ~write[unit];
      pending_known[unit][1] = known[unit][location] & ~scan_en[unit];
      pending_data[unit][1] = reference[unit][location];

      if (request[unit] && write[unit]) begin
        reference[unit][location] = write_data[unit];
        known[unit][location] = ~scan_en[unit];
      end

      if (cycle > WARMUP_CYCLES) begin
        accesses[unit] += request[unit];
        accesses_after_idle[unit] += request[unit] & ~previous_request[unit];
        shift_cycles[unit] += scan_en[unit];
      end
      previous_request[unit] = request[unit];
    end
  end

  // Checks, half a cycle after the edge
  always @(negedge clk) begin
    int count;

    for (int unit = 0; unit < UNITS; unit++) begin
      count = edge_total[unit] - edge_seen[unit];
      edge_seen[unit] = edge_total[unit];

      if (cycle > WARMUP_CYCLES) begin
        if (macro_clock[unit] !== 1'b0) begin
          fail(unit, $sformatf("macro clock is %b while clk is low", macro_clock[unit]));
        end
        if (count != int'(edge_enable[unit] | edge_scan[unit])) begin
          fail(unit, $sformatf("%0d macro clock edges with ce_in %b and scan_en %b at the clk edge",
                               count, edge_enable[unit], edge_scan[unit]));
        end
        edges[unit] += count;
        gated_cycles[unit] += (count == 0);

        if (pending_read[unit][READ_LATENCY]) begin
          if (pending_known[unit][READ_LATENCY]) begin
            if (read_data[unit] !== pending_data[unit][READ_LATENCY]) begin
              fail(unit, $sformatf("read data %h, expected %h", read_data[unit], pending_data[unit][READ_LATENCY]));
            end
            reads_checked[unit]++;
          end else begin
            reads_unchecked[unit]++;
          end
          held_data[unit] = pending_data[unit][READ_LATENCY];
          held_known[unit] = pending_known[unit][READ_LATENCY];
        end else if (held_known[unit] && read_data[unit] !== held_data[unit]) begin
          fail(unit, $sformatf("read data changed to %h with no read, expected %h", read_data[unit], held_data[unit]));
        end
      end
    end
  end

endmodule
