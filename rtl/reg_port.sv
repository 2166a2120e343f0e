// Register port. The host's four-phase access is captured at the reg_clk pins and
// served there for the reg_clk registers, or passed to the clk domain by a second
// four-phase handshake whose request and acknowledge cross through synchronizers
// while the address, data and read data are held. While rst_n, synchronized into
// reg_clk, shows the clk domain in reset, clk-domain accesses are refused at once.
module reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        csr_req,
  output logic        csr_we,
  output logic [15:0] csr_addr,
  output logic [31:0] csr_wdata,
  input  logic [31:0] csr_rdata
);

  localparam logic [13:0] ADDR_PORT_STATUS = 14'h2000;
  localparam logic [13:0] ADDR_REFUSED     = 14'h2001;

  typedef enum logic [1:0] {
    IDLE,
    CLK_WAIT,
    DONE
  } state_t;

  state_t      state_q;
  logic        pin_req_q;
  logic        pin_we_q;
  logic [15:0] pin_addr_q;
  logic [31:0] pin_wdata_q;
  logic        ack_q;
  logic [31:0] rdata_q;

  logic        clk_in_reset;
  logic        clk_ack;
  logic        handshake_q;
  logic [1:0]  reset_wait_q;
  logic        local_access;
  logic        finish;
  logic        serve_local;
  logic        serve_clk;
  logic        refuse;
  logic        refuse_new;
  logic        refuse_waiting;
  logic [31:0] finish_value;
  logic [31:0] local_value;
  logic [15:0] refused_q;
  logic        refused_clear;
  logic        refused_clk;

  logic        clk_request;
  logic        start;
  logic        request_q;
  logic        acknowledge_q;
  logic        access_we_q;
  logic [15:0] access_addr_q;
  logic [31:0] access_wdata_q;
  logic        access_clk;

  // Pin registers. The access fields load only while no request is seen, so
  // they are frozen from the cycle the request is captured.
  always_ff @(posedge reg_clk) begin
    pin_req_q <= reg_req;
    if (~pin_req_q) begin
      pin_we_q <= reg_we;
      pin_addr_q <= reg_addr;
      pin_wdata_q <= reg_wdata;
    end
  end

  // Crossings into reg_clk
  reset_sync u_clk_reset_sync (
    .clk      (reg_clk),
    .rst_n_in (rst_n),
    .rst      (clk_in_reset)
  );

  sync_2ff u_ack_sync (
    .clk (reg_clk),
    .d   (acknowledge_q),
    .q   (clk_ack)
  );

  // Access sequence. An access already passed to the clk domain is refused only
  // after the reset has been seen for four cycles, which gives a running clk time
  // to acknowledge it. Refusing it sooner could report a write as refused that a
  // short reset pulse let through.
  assign local_access = pin_addr_q[15];
  assign refuse_new = (state_q == IDLE) & pin_req_q & ~local_access & clk_in_reset;
  assign refuse_waiting = (state_q == CLK_WAIT) & ~clk_ack & clk_in_reset & (reset_wait_q == 2'd3);
  assign refuse = refuse_new | refuse_waiting;
  assign serve_local = (state_q == IDLE) & pin_req_q & local_access;
  assign serve_clk = (state_q == CLK_WAIT) & clk_ack;
  assign finish = refuse | serve_local | serve_clk;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      state_q <= IDLE;
      handshake_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (finish) begin
            state_q <= DONE;
            ack_q <= 1'b1;
          end else if (pin_req_q & ~clk_ack) begin
            // A new request waits until the clk side has dropped the last acknowledge.
            state_q <= CLK_WAIT;
            handshake_q <= 1'b1;
          end
        end
        CLK_WAIT: begin
          if (finish) begin
            state_q <= DONE;
            handshake_q <= 1'b0;
            ack_q <= 1'b1;
          end
        end
        default: begin
          if (~pin_req_q) begin
            state_q <= IDLE;
            ack_q <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst | (state_q != CLK_WAIT) | ~clk_in_reset) begin
      reset_wait_q <= 2'd0;
    end else if (reset_wait_q != 2'd3) begin
      reset_wait_q <= reset_wait_q + 2'd1;
    end
  end

  // Read data, zero after a write or a refusal
  always_comb begin
    case (pin_addr_q[15:2])
      ADDR_PORT_STATUS: local_value = {31'd0, clk_in_reset};
      ADDR_REFUSED:     local_value = {16'd0, refused_q};
      default:          local_value = 32'd0;
    endcase
  end

  assign finish_value = local_access ? local_value : csr_rdata;

  always_ff @(posedge reg_clk) begin
    if (finish) begin
      rdata_q <= (pin_we_q | refuse) ? 32'd0 : finish_value;
    end
  end

  // Refused accesses
  assign refused_clear = finish & local_access & pin_we_q & (pin_addr_q[15:2] == ADDR_REFUSED);

  clock_gate u_refused_gate (
    .clk         (reg_clk),
    .enable      (refuse | refused_clear | reg_rst),
    .test_enable (scan_en),
    .gated_clk   (refused_clk)
  );

  always_ff @(posedge refused_clk) begin
    if (reg_rst | refused_clear) begin
      refused_q <= 16'd0;
    end else begin
      refused_q <= refused_q + 16'd1;
    end
  end

  // clk side. During a clk reset the acknowledge follows the request, so an access
  // that meets the reset is absorbed without being performed and still completes.
  sync_2ff u_request_sync (
    .clk (clk),
    .d   (handshake_q),
    .q   (clk_request)
  );

  assign start = clk_request & ~acknowledge_q & ~request_q & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_q <= 1'b0;
      acknowledge_q <= clk_request;
    end else begin
      request_q <= start;
      acknowledge_q <= clk_request & (acknowledge_q | request_q);
    end
  end

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_we_q <= pin_we_q;
    access_addr_q <= pin_addr_q;
    access_wdata_q <= pin_wdata_q;
  end

  // Outputs
  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;
  assign csr_req = request_q;
  assign csr_we = access_we_q;
  assign csr_addr = access_addr_q;
  assign csr_wdata = access_wdata_q;

endmodule
