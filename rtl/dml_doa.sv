// Direction-of-arrival estimator, top level
module dml_doa #(
  parameter int LANES = 8,
  parameter int SCAN_CHAINS = 8,
  localparam int ROWS = 32 / LANES,
  localparam int ROW_BITS = $clog2(ROWS),
  localparam int ADDRESS_BITS = 2 + ROW_BITS
) (
  input  logic                   clk,
  input  logic                   reg_clk,
  input  logic                   rst_n,
  input  logic                   reg_rst_n,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic [63:0]            det_tdata,
  input  logic [15:0]            det_tuser,
  input  logic                   det_tlast,
  input  logic                   det_tvalid,
  output logic                   det_tready,

  input  logic [127:0]           steer_tdata,
  input  logic                   steer_tuser,
  input  logic                   steer_tlast,
  input  logic                   steer_tvalid,
  output logic                   steer_tready,

  output logic [63:0]            res_tdata,
  output logic                   res_tlast,
  output logic                   res_tvalid,
  input  logic                   res_tready,

  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata
);

  // Lane L owns elements ROWS * L to ROWS * (L + 1) - 1, so only a divisor of
  // 32 that matches the eight steering banks can be built
  if (LANES != 4 && LANES != 8) begin : gen_lanes_check
    $error("dml_doa: LANES must be 4 or 8");
  end

  // Resets
  logic rst;
  logic reg_rst;

  reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst      (rst)
  );

  reset_sync u_reg_reset_sync (
    .clk      (reg_clk),
    .rst_n_in (reg_rst_n),
    .rst      (reg_rst)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Detection input and buffer
  logic         buf_wr_en;
  logic [1:0]   buf_wr_bank;
  logic [7:0]   buf_wr_addr;
  logic [63:0]  buf_wr_data;
  logic [6:0]   slot_count;
  logic [5:0]   head_slot;
  logic [15:0]  head_tag;
  logic         slot_release;
  logic         drop_event;
  logic [3:0]   buffer_rd_req;
  logic [31:0]  buffer_rd_addr;
  logic [3:0]   buffer_rd_grant;
  logic [255:0] buffer_rd_data;
  logic [3:0]   buffer_rd_valid;

  det_ingress u_det_ingress (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .det_tdata    (det_tdata),
    .det_tuser    (det_tuser),
    .det_tlast    (det_tlast),
    .det_tvalid   (det_tvalid),
    .det_tready   (det_tready),
    .buf_wr_en    (buf_wr_en),
    .buf_wr_bank  (buf_wr_bank),
    .buf_wr_addr  (buf_wr_addr),
    .buf_wr_data  (buf_wr_data),
    .slot_count   (slot_count),
    .head_slot    (head_slot),
    .head_tag     (head_tag),
    .slot_release (slot_release),
    .drop_event   (drop_event)
  );

  det_buffer u_det_buffer (
    .clk      (clk),
    .scan_en  (scan_en),
    .wr_en    (buf_wr_en),
    .wr_bank  (buf_wr_bank),
    .wr_addr  (buf_wr_addr),
    .wr_data  (buf_wr_data),
    .rd_req   (buffer_rd_req),
    .rd_addr  (buffer_rd_addr),
    .rd_grant (buffer_rd_grant),
    .rd_data  (buffer_rd_data),
    .rd_valid (buffer_rd_valid)
  );

  // Steering grid
  logic [7:0]    steer_base;
  logic [7:0]    steer_points_m1;
  logic          load_request;
  logic          load_grant;
  logic          load_active;
  logic [7:0]    bank_wr_en;
  logic [7:0]    bank_wr_addr;
  logic [127:0]  bank_wr_data;
  logic          beat_dropped;
  logic          frame_error;
  logic [7:0]    steer_rd_en;
  logic [63:0]   steer_rd_addr;
  logic [1023:0] steer_rd_data;

  steer_loader u_steer_loader (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .steer_tdata     (steer_tdata),
    .steer_tuser     (steer_tuser),
    .steer_tlast     (steer_tlast),
    .steer_tvalid    (steer_tvalid),
    .steer_tready    (steer_tready),
    .steer_base      (steer_base),
    .steer_points_m1 (steer_points_m1),
    .load_request    (load_request),
    .load_grant      (load_grant),
    .load_active     (load_active),
    .bank_wr_en      (bank_wr_en),
    .bank_wr_addr    (bank_wr_addr),
    .bank_wr_data    (bank_wr_data),
    .beat_dropped    (beat_dropped),
    .frame_error     (frame_error)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
    steer_bank u_steer_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .wr_en   (bank_wr_en[bank]),
      .wr_addr (bank_wr_addr),
      .wr_data (bank_wr_data),
      .rd_en   (steer_rd_en[bank]),
      .rd_addr (steer_rd_addr[8*bank +: 8]),
      .rd_data (steer_rd_data[128*bank +: 128])
    );
  end

  // Lanes and register file
  logic [ADDRESS_BITS-1:0]     r0_addr;
  logic [ADDRESS_BITS-1:0]     r1_addr;
  logic                        r1_coef;
  logic [ADDRESS_BITS-1:0]     r2_addr;
  logic                        w0_en;
  logic [ADDRESS_BITS-1:0]     w0_addr;
  logic [1:0]                  w0_source;
  logic [ROW_BITS-1:0]         w0_row;
  logic                        w1_en;
  logic [ADDRESS_BITS-1:0]     w1_addr;
  logic [255:0]                snap_data;
  logic [3:0]                  snap_valid;
  logic [7:0]                  snap_offset;
  logic [LANES/2-1:0][35:0]    coef_broadcast;
  logic [LANES-1:0][36:0]      product_re;
  logic [LANES-1:0][36:0]      product_im;

  for (genvar index = 0; index < LANES; index++) begin : gen_lane
    logic [35:0] r0;
    logic [35:0] r1;
    logic [35:0] r2;
    logic [35:0] coef;
    logic [35:0] w0_data;
    logic [35:0] w1_data;

    lane #(
      .LANE  (index),
      .LANES (LANES)
    ) u_lane (
      .clk            (clk),
      .scan_en        (scan_en),
      .r0             (r0),
      .r1             (r1),
      .r2             (r2),
      .product_re     (product_re[index]),
      .product_im     (product_im[index]),
      .w1_data        (w1_data),
      .coef_broadcast (coef_broadcast[index/2]),
      .coef           (coef),
      .w0_source      (w0_source),
      .w0_row         (w0_row),
      .steer_word     (steer_rd_data[ROWS*32*index +: ROWS*32]),
      .snap_data      (snap_data),
      .snap_valid     (snap_valid),
      .snap_offset    (snap_offset),
      .w0_data        (w0_data)
    );

    vrf_slice #(
      .LANES (LANES)
    ) u_vrf_slice (
      .clk     (clk),
      .scan_en (scan_en),
      .r0_addr (r0_addr),
      .r1_addr (r1_addr),
      .r1_coef (r1_coef),
      .r2_addr (r2_addr),
      .coef    (coef),
      .w0_en   (w0_en),
      .w0_addr (w0_addr),
      .w0_data (w0_data),
      .w1_en   (w1_en),
      .w1_addr (w1_addr),
      .w1_data (w1_data),
      .r0_q    (r0),
      .r1_q    (r1),
      .r2_q    (r2)
    );
  end

  // Reduction, accumulation and coefficient
  logic signed [39:0] sum_re;
  logic signed [39:0] sum_im;
  logic               beat_valid;
  logic               beat_first;
  logic               beat_last;
  logic [1:0]         beat_kind;
  logic signed [39:0] acc_re;
  logic signed [39:0] acc_im;
  logic               coef_ready;
  logic               projection_ready;
  logic               energy_ready;

  reduce_tree #(
    .LANES (LANES)
  ) u_reduce_tree (
    .clk        (clk),
    .product_re (product_re),
    .product_im (product_im),
    .sum_re     (sum_re),
    .sum_im     (sum_im)
  );

  accumulate u_accumulate (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .sum_re           (sum_re),
    .sum_im           (sum_im),
    .beat_valid       (beat_valid),
    .beat_first       (beat_first),
    .beat_last        (beat_last),
    .beat_kind        (beat_kind),
    .acc_re           (acc_re),
    .acc_im           (acc_im),
    .coef_ready       (coef_ready),
    .projection_ready (projection_ready),
    .energy_ready     (energy_ready)
  );

  coef_unit #(
    .LANES (LANES)
  ) u_coef_unit (
    .clk            (clk),
    .scan_en        (scan_en),
    .acc_re         (acc_re),
    .acc_im         (acc_im),
    .coef_ready     (coef_ready),
    .coef_broadcast (coef_broadcast)
  );

  // Comparison and division
  logic        pass_start;
  logic        mask_enable;
  logic [7:0]  mask_index;
  logic        pass_done;
  logic        winner_valid;
  logic [7:0]  winner_index;
  logic [78:0] winner_numerator;
  logic [38:0] winner_denominator;
  logic        divide_start;
  logic        divide_done;
  logic [31:0] likelihood;

  compare_unit u_compare_unit (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .pass_start         (pass_start),
    .mask_enable        (mask_enable),
    .mask_index         (mask_index),
    .acc_re             (acc_re),
    .acc_im             (acc_im),
    .projection_ready   (projection_ready),
    .energy_ready       (energy_ready),
    .pass_done          (pass_done),
    .winner_valid       (winner_valid),
    .winner_index       (winner_index),
    .winner_numerator   (winner_numerator),
    .winner_denominator (winner_denominator)
  );

  likelihood_div u_likelihood_div (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (divide_start),
    .valid       (winner_valid),
    .numerator   (winner_numerator),
    .denominator (winner_denominator),
    .done        (divide_done),
    .likelihood  (likelihood)
  );

  // Sequencer
  logic         run;
  logic         push;
  logic [63:0]  push_beat0;
  logic [63:0]  push_beat1;
  logic         result_full;
  logic [7:0]   result_count;
  logic         busy;
  logic         det_done;
  logic         cand_issue;
  logic         sweep_cycle;
  logic [31:0]  det_cycles;
  logic         det_cycles_valid;

  sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .run              (run),
    .slot_count       (slot_count),
    .head_slot        (head_slot),
    .head_tag         (head_tag),
    .slot_release     (slot_release),
    .buffer_rd_req    (buffer_rd_req),
    .buffer_rd_addr   (buffer_rd_addr),
    .buffer_rd_grant  (buffer_rd_grant),
    .buffer_rd_data   (buffer_rd_data),
    .buffer_rd_valid  (buffer_rd_valid),
    .snap_data        (snap_data),
    .snap_valid       (snap_valid),
    .snap_offset      (snap_offset),
    .load_request     (load_request),
    .load_grant       (load_grant),
    .steer_rd_en      (steer_rd_en),
    .steer_rd_addr    (steer_rd_addr),
    .r0_addr          (r0_addr),
    .r1_addr          (r1_addr),
    .r1_coef          (r1_coef),
    .r2_addr          (r2_addr),
    .w0_en            (w0_en),
    .w0_addr          (w0_addr),
    .w0_source        (w0_source),
    .w0_row           (w0_row),
    .w1_en            (w1_en),
    .w1_addr          (w1_addr),
    .beat_valid       (beat_valid),
    .beat_first       (beat_first),
    .beat_last        (beat_last),
    .beat_kind        (beat_kind),
    .pass_start       (pass_start),
    .mask_enable      (mask_enable),
    .mask_index       (mask_index),
    .pass_done        (pass_done),
    .winner_valid     (winner_valid),
    .winner_index     (winner_index),
    .divide_start     (divide_start),
    .divide_done      (divide_done),
    .likelihood       (likelihood),
    .push             (push),
    .push_beat0       (push_beat0),
    .push_beat1       (push_beat1),
    .result_full      (result_full),
    .busy             (busy),
    .det_done         (det_done),
    .cand_issue       (cand_issue),
    .sweep_cycle      (sweep_cycle),
    .det_cycles       (det_cycles),
    .det_cycles_valid (det_cycles_valid)
  );

  // Result queue
  result_queue u_result_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (push),
    .push_beat0 (push_beat0),
    .push_beat1 (push_beat1),
    .full       (result_full),
    .count      (result_count),
    .res_tdata  (res_tdata),
    .res_tlast  (res_tlast),
    .res_tvalid (res_tvalid),
    .res_tready (res_tready)
  );

  // Register port and control registers
  logic        csr_req;
  logic        csr_we;
  logic [15:0] csr_addr;
  logic [31:0] csr_wdata;
  logic [31:0] csr_rdata;

  reg_port u_reg_port (
    .reg_clk   (reg_clk),
    .reg_rst   (reg_rst),
    .clk       (clk),
    .rst       (rst),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .csr_req   (csr_req),
    .csr_we    (csr_we),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_rdata (csr_rdata)
  );

  // DET_FULL is bit 6 of the slot count, which never exceeds 64
  csr #(
    .LANES (LANES)
  ) u_csr (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .csr_req          (csr_req),
    .csr_we           (csr_we),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_rdata        (csr_rdata),
    .run              (run),
    .steer_base       (steer_base),
    .steer_points_m1  (steer_points_m1),
    .busy             (busy),
    .loading          (load_active),
    .det_count        (slot_count),
    .res_count        (result_count),
    .det_full         (slot_count[6]),
    .res_full         (result_full),
    .det_dropped      (drop_event),
    .load_dropped     (beat_dropped),
    .load_error       (frame_error),
    .det_done         (det_done),
    .cand_issue       (cand_issue),
    .sweep_cycle      (sweep_cycle),
    .det_cycles       (det_cycles),
    .det_cycles_valid (det_cycles_valid)
  );

endmodule
