// Four-state reset check: no control output of dml_doa is unknown after reset
`timescale 1ns/1ps

module reset_xcheck_tb;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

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
  logic res_tready = 1'b1;

  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  int errors = 0;
  bit checking = 1'b0;

  always #0.347 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  dml_doa dut (.*);

  // control outputs
  always @(posedge clk) begin
    if (checking) begin
      if ($isunknown({det_tready, steer_tready, res_tvalid, scan_out})) begin
        $display("unknown clk-domain control output at %0t: det_tready=%b steer_tready=%b res_tvalid=%b scan_out=%b",
                 $time, det_tready, steer_tready, res_tvalid, scan_out);
        errors++;
      end
      if (res_tvalid === 1'b1 && $isunknown(res_tlast)) begin
        $display("unknown res_tlast with res_tvalid at %0t", $time);
        errors++;
      end
    end
  end

  always @(posedge reg_clk) begin
    if (checking && $isunknown(reg_ack)) begin
      $display("unknown reg_ack at %0t", $time);
      errors++;
    end
  end

  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    @(posedge reg_clk);
    reg_addr <= address;
    reg_we <= 1'b0;
    reg_req <= 1'b1;
    while (reg_ack !== 1'b1) @(posedge reg_clk);
    data = reg_rdata;
    reg_req <= 1'b0;
    while (reg_ack !== 1'b0) @(posedge reg_clk);
  endtask

  initial begin
    logic [31:0] value;

    repeat (20) @(posedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    checking = 1'b1;
    repeat (400) @(posedge clk);

    // status after reset
    register_read(16'h0008, value);
    if ($isunknown(value)) begin
      $display("STATUS unknown after reset: %h", value);
      errors++;
    end
    register_read(16'h8000, value);
    if ($isunknown(value)) begin
      $display("PORT_STATUS unknown after reset: %h", value);
      errors++;
    end
    repeat (200) @(posedge clk);

    if (errors == 0) $display("XCHECK PASS");
    else $error("XCHECK FAIL: %0d unknown control outputs", errors);
    $finish;
  end

  initial begin
    #100000;
    $error("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
