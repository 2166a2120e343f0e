// Scan shift through every chain of the stitched gate netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [63:0] det_tdata = '0;
  logic [15:0] det_tuser = '0;
  logic det_tlast = 1'b0;
  logic det_tvalid = 1'b0;
  logic det_tready;

  logic [127:0] steer_tdata = '0;
  logic steer_tuser = 1'b0;
  logic steer_tlast = 1'b0;
  logic steer_tvalid = 1'b0;
  logic steer_tready;

  logic [63:0] res_tdata;
  logic res_tlast;
  logic res_tvalid;
  logic res_tready = 1'b0;

  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // both clocks at 100 MHz, the shift rate
  always #5 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  dml_doa dut (.*);

  int length [CHAINS];
  bit invert [CHAINS];
  string clock_name [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];

  // chain figures from the netlist trace
  task automatic read_figures(output int longest);
    int count;
    if (!$value$plusargs("scan_chains=%d", count))
      $fatal(1, "SCAN FAIL: no +scan_chains; pass the chain figures of the netlist");
    if (count != CHAINS)
      $fatal(1, "SCAN FAIL: the trace found %0d chains, the ports have %0d", count, CHAINS);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int polarity;
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain%0d_invert=%%d", chain), polarity) ||
          !$value$plusargs($sformatf("chain%0d_clock=%%s", chain), clock_name[chain]))
        $fatal(1, "SCAN FAIL: figures of chain %0d missing", chain);
      if (length[chain] < 1)
        $fatal(1, "SCAN FAIL: chain %0d has length %0d", chain, length[chain]);
      invert[chain] = polarity != 0;
      if (length[chain] > longest) longest = length[chain];
    end
  endtask

  initial begin
    int longest;
    int cycles;
    int failures;
    logic [CHAINS-1:0] pattern [];

    read_figures(longest);

    // Three times the longest chain, so that even the longest one compares twice its length after it fills.
    cycles = 3 * longest;
    pattern = new[cycles + 1];
    foreach (pattern[cycle]) pattern[cycle] = CHAINS'($urandom);
    $display("scan shift: %0d cycles at 100 MHz, longest chain %0d flops", cycles, longest);

    // Each bit is set up at the falling edge and the outputs are read at the next one.
    scan_in = pattern[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (cycle < length[chain] - 1) continue;
        expected = pattern[cycle - length[chain] + 1][chain] ^ invert[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 5)
            $error("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
        end
      end
      scan_in = pattern[cycle + 1];
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d on %s: %0d flops, %s, %0d bits compared, %0d mismatches", chain, clock_name[chain],
               length[chain], invert[chain] ? "inverting" : "not inverting", checked[chain], mismatches[chain]);
      if (mismatches[chain]) failures++;
    end
    if (failures)
      $fatal(1, "SCAN FAIL: %0d of %0d chains did not shift", failures, CHAINS);
    $display("SCAN PASS: %0d chains shifted %0d bits each", CHAINS, cycles);
    $finish;
  end

endmodule
