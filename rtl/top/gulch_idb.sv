// ============================================================================
// gulch_idb.sv  Inter-domain bridge top level
// ============================================================================

module gulch_idb #(
  parameter int         PATHS   = gulch_pkg::BUILD_PATHS,
  parameter logic [7:0] NODE_ID = 8'h1D
) (
  // domain A
  input  logic         clk_a,
  input  logic         rst_a_n,
  input  logic [127:0] a_rx_tdata,
  input  logic [15:0]  a_rx_tkeep,
  input  logic         a_rx_tlast,
  input  logic         a_rx_tvalid,
  output logic         a_rx_tready,
  output logic [127:0] a_tx_tdata,
  output logic [15:0]  a_tx_tkeep,
  output logic         a_tx_tlast,
  output logic         a_tx_tvalid,
  input  logic         a_tx_tready,
  output logic         a_crd_valid,
  output logic [10:0]  a_crd_hopid,
  output logic [7:0]   a_crd_count,
  input  logic [63:0]  a_time,

  // domain B
  input  logic         clk_b,
  input  logic         rst_b_n,
  input  logic [127:0] b_rx_tdata,
  input  logic [15:0]  b_rx_tkeep,
  input  logic         b_rx_tlast,
  input  logic         b_rx_tvalid,
  output logic         b_rx_tready,
  output logic [127:0] b_tx_tdata,
  output logic [15:0]  b_tx_tkeep,
  output logic         b_tx_tlast,
  output logic         b_tx_tvalid,
  input  logic         b_tx_tready,
  output logic         b_crd_valid,
  output logic [10:0]  b_crd_hopid,
  output logic [7:0]   b_crd_count,
  input  logic [63:0]  b_time,

  // register ring
  input  logic         clk_cfg,
  input  logic         rst_cfg_n,
  input  logic         ring_in_valid,
  input  logic         ring_in_first,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_first,
  output logic [31:0]  ring_out_data,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  // chains 8 to 10 hold no flop until scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [10:0]  scan_out
);

  // ==========================================================================
  // Domain sides
  // ==========================================================================

  logic        a_rst_n;
  logic        b_rst_n;
  logic        a_flush_req;
  logic        a_flush_ack;
  logic        b_flush_req;
  logic        b_flush_ack;
  logic        a_access_req;
  logic        b_access_req;
  logic [13:0] access_addr;
  logic        access_write;
  logic [38:0] access_wdata;
  logic        a_access_ack;
  logic        a_access_error;
  logic [38:0] a_access_rdata;
  logic        b_access_ack;
  logic        b_access_error;
  logic [38:0] b_access_rdata;
  logic [63:0] a_offset;
  logic [63:0] b_offset;
  logic        snap_req;
  logic        snap_ack;
  logic        snap_error;
  logic        a_held;
  logic        b_held;
  logic        cfg_rst_n;

  logic             a_bank_rst_n;
  logic             a_bank_flush;
  logic             a_bank_clear;
  logic [3:0]       a_flush_idle;
  logic [3:0]       a_wr_valid;
  logic             a_wr_first;
  logic             a_wr_last;
  logic             a_wr_error;
  logic [127:0]     a_wr_data;
  logic [4:0]       a_wr_slot;
  logic [4:0]       a_wr_size;
  logic [10:0]      a_wr_src_hopid;
  logic [10:0]      a_wr_out_hopid;
  logic [6:0]       a_wr_base;
  logic [7:0]       a_wr_budget;
  logic             a_wr_tsync;
  logic [3:0]       a_rec_valid;
  logic [3:0][10:0] a_rec_hopid;
  logic [3:0][7:0]  a_rec_count;
  logic [3:0][1:0]  a_rec_cause;
  logic [3:0]       a_drop_hold;
  logic [3:0]       a_rec_credit;
  logic [3:0]       a_push_valid;
  logic [3:0]       a_push_first;
  logic [3:0]       a_push_last;
  logic [3:0][127:0] a_push_data;
  logic [3:0][10:0] a_push_hopid;
  logic [3:0]       a_push_tsync;
  logic [3:0]       a_push_credit;
  logic [4:0]       a_stat_slot;
  logic [3:0][1:0]  a_stat;

  logic             b_bank_rst_n;
  logic             b_bank_flush;
  logic             b_bank_clear;
  logic [3:0]       b_flush_idle;
  logic [3:0]       b_wr_valid;
  logic             b_wr_first;
  logic             b_wr_last;
  logic             b_wr_error;
  logic [127:0]     b_wr_data;
  logic [4:0]       b_wr_slot;
  logic [4:0]       b_wr_size;
  logic [10:0]      b_wr_src_hopid;
  logic [10:0]      b_wr_out_hopid;
  logic [6:0]       b_wr_base;
  logic [7:0]       b_wr_budget;
  logic             b_wr_tsync;
  logic [3:0]       b_rec_valid;
  logic [3:0][10:0] b_rec_hopid;
  logic [3:0][7:0]  b_rec_count;
  logic [3:0][1:0]  b_rec_cause;
  logic [3:0]       b_drop_hold;
  logic [3:0]       b_rec_credit;
  logic [3:0]       b_push_valid;
  logic [3:0]       b_push_first;
  logic [3:0]       b_push_last;
  logic [3:0][127:0] b_push_data;
  logic [3:0][10:0] b_push_hopid;
  logic [3:0]       b_push_tsync;
  logic [3:0]       b_push_credit;
  logic [4:0]       b_stat_slot;
  logic [3:0][1:0]  b_stat;

  domain_side #(
    .PATHS (PATHS)
  ) u_side_a (
    .clk              (clk_a),
    .rst_pin_n        (rst_a_n),
    .scan_mode        (scan_mode),
    .rst_n            (a_rst_n),
    .rx_tdata         (a_rx_tdata),
    .rx_tkeep         (a_rx_tkeep),
    .rx_tlast         (a_rx_tlast),
    .rx_tvalid        (a_rx_tvalid),
    .rx_tready        (a_rx_tready),
    .tx_tdata         (a_tx_tdata),
    .tx_tkeep         (a_tx_tkeep),
    .tx_tlast         (a_tx_tlast),
    .tx_tvalid        (a_tx_tvalid),
    .tx_tready        (a_tx_tready),
    .crd_valid        (a_crd_valid),
    .crd_hopid        (a_crd_hopid),
    .crd_count        (a_crd_count),
    .peer_rst_n_async (b_rst_n),
    .peer_req_async   (b_flush_req),
    .peer_ack_async   (b_flush_ack),
    .flush_req        (a_flush_req),
    .flush_ack        (a_flush_ack),
    .access_req_async (a_access_req),
    .access_addr      (access_addr),
    .access_write     (access_write),
    .access_wdata     (access_wdata),
    .access_ack       (a_access_ack),
    .access_error     (a_access_error),
    .access_rdata     (a_access_rdata),
    .time_offset      (a_offset),
    .bank_rst_n       (a_bank_rst_n),
    .bank_flush       (a_bank_flush),
    .bank_clear       (a_bank_clear),
    .bank_flush_idle  (a_flush_idle),
    .wr_valid         (a_wr_valid),
    .wr_first         (a_wr_first),
    .wr_last          (a_wr_last),
    .wr_error         (a_wr_error),
    .wr_data          (a_wr_data),
    .wr_slot          (a_wr_slot),
    .wr_size          (a_wr_size),
    .wr_src_hopid     (a_wr_src_hopid),
    .wr_out_hopid     (a_wr_out_hopid),
    .wr_base          (a_wr_base),
    .wr_budget        (a_wr_budget),
    .wr_tsync         (a_wr_tsync),
    .rec_valid        (a_rec_valid),
    .rec_hopid        (a_rec_hopid),
    .rec_count        (a_rec_count),
    .rec_cause        (a_rec_cause),
    .drop_hold        (a_drop_hold),
    .rec_credit       (a_rec_credit),
    .push_valid       (a_push_valid),
    .push_first       (a_push_first),
    .push_last        (a_push_last),
    .push_data        (a_push_data),
    .push_hopid       (a_push_hopid),
    .push_tsync       (a_push_tsync),
    .push_credit      (a_push_credit),
    .stat_slot        (a_stat_slot),
    .stat             (a_stat)
  );

  domain_side #(
    .PATHS (PATHS)
  ) u_side_b (
    .clk              (clk_b),
    .rst_pin_n        (rst_b_n),
    .scan_mode        (scan_mode),
    .rst_n            (b_rst_n),
    .rx_tdata         (b_rx_tdata),
    .rx_tkeep         (b_rx_tkeep),
    .rx_tlast         (b_rx_tlast),
    .rx_tvalid        (b_rx_tvalid),
    .rx_tready        (b_rx_tready),
    .tx_tdata         (b_tx_tdata),
    .tx_tkeep         (b_tx_tkeep),
    .tx_tlast         (b_tx_tlast),
    .tx_tvalid        (b_tx_tvalid),
    .tx_tready        (b_tx_tready),
    .crd_valid        (b_crd_valid),
    .crd_hopid        (b_crd_hopid),
    .crd_count        (b_crd_count),
    .peer_rst_n_async (a_rst_n),
    .peer_req_async   (a_flush_req),
    .peer_ack_async   (a_flush_ack),
    .flush_req        (b_flush_req),
    .flush_ack        (b_flush_ack),
    .access_req_async (b_access_req),
    .access_addr      (access_addr),
    .access_write     (access_write),
    .access_wdata     (access_wdata),
    .access_ack       (b_access_ack),
    .access_error     (b_access_error),
    .access_rdata     (b_access_rdata),
    .time_offset      (b_offset),
    .bank_rst_n       (b_bank_rst_n),
    .bank_flush       (b_bank_flush),
    .bank_clear       (b_bank_clear),
    .bank_flush_idle  (b_flush_idle),
    .wr_valid         (b_wr_valid),
    .wr_first         (b_wr_first),
    .wr_last          (b_wr_last),
    .wr_error         (b_wr_error),
    .wr_data          (b_wr_data),
    .wr_slot          (b_wr_slot),
    .wr_size          (b_wr_size),
    .wr_src_hopid     (b_wr_src_hopid),
    .wr_out_hopid     (b_wr_out_hopid),
    .wr_base          (b_wr_base),
    .wr_budget        (b_wr_budget),
    .wr_tsync         (b_wr_tsync),
    .rec_valid        (b_rec_valid),
    .rec_hopid        (b_rec_hopid),
    .rec_count        (b_rec_count),
    .rec_cause        (b_rec_cause),
    .drop_hold        (b_drop_hold),
    .rec_credit       (b_rec_credit),
    .push_valid       (b_push_valid),
    .push_first       (b_push_first),
    .push_last        (b_push_last),
    .push_data        (b_push_data),
    .push_hopid       (b_push_hopid),
    .push_tsync       (b_push_tsync),
    .push_credit      (b_push_credit),
    .stat_slot        (b_stat_slot),
    .stat             (b_stat)
  );

  // ==========================================================================
  // Crossing banks
  // ==========================================================================

  // The banks take the build's PATHS, so a top parameter of another value
  // would leave its slots above theirs.
  if (PATHS != gulch_pkg::BUILD_PATHS) begin : g_paths_mismatch
    $error("gulch_idb: PATHS is %0d, the banks' is %0d; set GULCH_PATHS for the build", PATHS,
           gulch_pkg::BUILD_PATHS);
  end

  crossing_bank u_bank0 (
    .clk_a          (clk_a),
    .a_rst_n        (a_bank_rst_n),
    .a_flush        (a_bank_flush),
    .a_clear        (a_bank_clear),
    .a_flush_idle   (a_flush_idle[0]),
    .a_wr_valid     (a_wr_valid[0]),
    .a_wr_first     (a_wr_first),
    .a_wr_last      (a_wr_last),
    .a_wr_error     (a_wr_error),
    .a_wr_data      (a_wr_data),
    .a_wr_slot      (a_wr_slot),
    .a_wr_size      (a_wr_size),
    .a_wr_src_hopid (a_wr_src_hopid),
    .a_wr_out_hopid (a_wr_out_hopid),
    .a_wr_base      (a_wr_base),
    .a_wr_budget    (a_wr_budget),
    .a_wr_tsync     (a_wr_tsync),
    .a_rec_valid    (a_rec_valid[0]),
    .a_rec_hopid    (a_rec_hopid[0]),
    .a_rec_count    (a_rec_count[0]),
    .a_rec_cause    (a_rec_cause[0]),
    .a_drop_hold    (a_drop_hold[0]),
    .a_rec_credit   (a_rec_credit[0]),
    .a_push_valid   (a_push_valid[0]),
    .a_push_first   (a_push_first[0]),
    .a_push_last    (a_push_last[0]),
    .a_push_data    (a_push_data[0]),
    .a_push_hopid   (a_push_hopid[0]),
    .a_push_tsync   (a_push_tsync[0]),
    .a_push_credit  (a_push_credit[0]),
    .a_stat_slot    (a_stat_slot),
    .a_stat         (a_stat[0]),
    .clk_b          (clk_b),
    .b_rst_n        (b_bank_rst_n),
    .b_flush        (b_bank_flush),
    .b_clear        (b_bank_clear),
    .b_flush_idle   (b_flush_idle[0]),
    .b_wr_valid     (b_wr_valid[0]),
    .b_wr_first     (b_wr_first),
    .b_wr_last      (b_wr_last),
    .b_wr_error     (b_wr_error),
    .b_wr_data      (b_wr_data),
    .b_wr_slot      (b_wr_slot),
    .b_wr_size      (b_wr_size),
    .b_wr_src_hopid (b_wr_src_hopid),
    .b_wr_out_hopid (b_wr_out_hopid),
    .b_wr_base      (b_wr_base),
    .b_wr_budget    (b_wr_budget),
    .b_wr_tsync     (b_wr_tsync),
    .b_rec_valid    (b_rec_valid[0]),
    .b_rec_hopid    (b_rec_hopid[0]),
    .b_rec_count    (b_rec_count[0]),
    .b_rec_cause    (b_rec_cause[0]),
    .b_drop_hold    (b_drop_hold[0]),
    .b_rec_credit   (b_rec_credit[0]),
    .b_push_valid   (b_push_valid[0]),
    .b_push_first   (b_push_first[0]),
    .b_push_last    (b_push_last[0]),
    .b_push_data    (b_push_data[0]),
    .b_push_hopid   (b_push_hopid[0]),
    .b_push_tsync   (b_push_tsync[0]),
    .b_push_credit  (b_push_credit[0]),
    .b_stat_slot    (b_stat_slot),
    .b_stat         (b_stat[0]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0])
  );

  crossing_bank u_bank1 (
    .clk_a          (clk_a),
    .a_rst_n        (a_bank_rst_n),
    .a_flush        (a_bank_flush),
    .a_clear        (a_bank_clear),
    .a_flush_idle   (a_flush_idle[1]),
    .a_wr_valid     (a_wr_valid[1]),
    .a_wr_first     (a_wr_first),
    .a_wr_last      (a_wr_last),
    .a_wr_error     (a_wr_error),
    .a_wr_data      (a_wr_data),
    .a_wr_slot      (a_wr_slot),
    .a_wr_size      (a_wr_size),
    .a_wr_src_hopid (a_wr_src_hopid),
    .a_wr_out_hopid (a_wr_out_hopid),
    .a_wr_base      (a_wr_base),
    .a_wr_budget    (a_wr_budget),
    .a_wr_tsync     (a_wr_tsync),
    .a_rec_valid    (a_rec_valid[1]),
    .a_rec_hopid    (a_rec_hopid[1]),
    .a_rec_count    (a_rec_count[1]),
    .a_rec_cause    (a_rec_cause[1]),
    .a_drop_hold    (a_drop_hold[1]),
    .a_rec_credit   (a_rec_credit[1]),
    .a_push_valid   (a_push_valid[1]),
    .a_push_first   (a_push_first[1]),
    .a_push_last    (a_push_last[1]),
    .a_push_data    (a_push_data[1]),
    .a_push_hopid   (a_push_hopid[1]),
    .a_push_tsync   (a_push_tsync[1]),
    .a_push_credit  (a_push_credit[1]),
    .a_stat_slot    (a_stat_slot),
    .a_stat         (a_stat[1]),
    .clk_b          (clk_b),
    .b_rst_n        (b_bank_rst_n),
    .b_flush        (b_bank_flush),
    .b_clear        (b_bank_clear),
    .b_flush_idle   (b_flush_idle[1]),
    .b_wr_valid     (b_wr_valid[1]),
    .b_wr_first     (b_wr_first),
    .b_wr_last      (b_wr_last),
    .b_wr_error     (b_wr_error),
    .b_wr_data      (b_wr_data),
    .b_wr_slot      (b_wr_slot),
    .b_wr_size      (b_wr_size),
    .b_wr_src_hopid (b_wr_src_hopid),
    .b_wr_out_hopid (b_wr_out_hopid),
    .b_wr_base      (b_wr_base),
    .b_wr_budget    (b_wr_budget),
    .b_wr_tsync     (b_wr_tsync),
    .b_rec_valid    (b_rec_valid[1]),
    .b_rec_hopid    (b_rec_hopid[1]),
    .b_rec_count    (b_rec_count[1]),
    .b_rec_cause    (b_rec_cause[1]),
    .b_drop_hold    (b_drop_hold[1]),
    .b_rec_credit   (b_rec_credit[1]),
    .b_push_valid   (b_push_valid[1]),
    .b_push_first   (b_push_first[1]),
    .b_push_last    (b_push_last[1]),
    .b_push_data    (b_push_data[1]),
    .b_push_hopid   (b_push_hopid[1]),
    .b_push_tsync   (b_push_tsync[1]),
    .b_push_credit  (b_push_credit[1]),
    .b_stat_slot    (b_stat_slot),
    .b_stat         (b_stat[1]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2])
  );

  crossing_bank u_bank2 (
    .clk_a          (clk_a),
    .a_rst_n        (a_bank_rst_n),
    .a_flush        (a_bank_flush),
    .a_clear        (a_bank_clear),
    .a_flush_idle   (a_flush_idle[2]),
    .a_wr_valid     (a_wr_valid[2]),
    .a_wr_first     (a_wr_first),
    .a_wr_last      (a_wr_last),
    .a_wr_error     (a_wr_error),
    .a_wr_data      (a_wr_data),
    .a_wr_slot      (a_wr_slot),
    .a_wr_size      (a_wr_size),
    .a_wr_src_hopid (a_wr_src_hopid),
    .a_wr_out_hopid (a_wr_out_hopid),
    .a_wr_base      (a_wr_base),
    .a_wr_budget    (a_wr_budget),
    .a_wr_tsync     (a_wr_tsync),
    .a_rec_valid    (a_rec_valid[2]),
    .a_rec_hopid    (a_rec_hopid[2]),
    .a_rec_count    (a_rec_count[2]),
    .a_rec_cause    (a_rec_cause[2]),
    .a_drop_hold    (a_drop_hold[2]),
    .a_rec_credit   (a_rec_credit[2]),
    .a_push_valid   (a_push_valid[2]),
    .a_push_first   (a_push_first[2]),
    .a_push_last    (a_push_last[2]),
    .a_push_data    (a_push_data[2]),
    .a_push_hopid   (a_push_hopid[2]),
    .a_push_tsync   (a_push_tsync[2]),
    .a_push_credit  (a_push_credit[2]),
    .a_stat_slot    (a_stat_slot),
    .a_stat         (a_stat[2]),
    .clk_b          (clk_b),
    .b_rst_n        (b_bank_rst_n),
    .b_flush        (b_bank_flush),
    .b_clear        (b_bank_clear),
    .b_flush_idle   (b_flush_idle[2]),
    .b_wr_valid     (b_wr_valid[2]),
    .b_wr_first     (b_wr_first),
    .b_wr_last      (b_wr_last),
    .b_wr_error     (b_wr_error),
    .b_wr_data      (b_wr_data),
    .b_wr_slot      (b_wr_slot),
    .b_wr_size      (b_wr_size),
    .b_wr_src_hopid (b_wr_src_hopid),
    .b_wr_out_hopid (b_wr_out_hopid),
    .b_wr_base      (b_wr_base),
    .b_wr_budget    (b_wr_budget),
    .b_wr_tsync     (b_wr_tsync),
    .b_rec_valid    (b_rec_valid[2]),
    .b_rec_hopid    (b_rec_hopid[2]),
    .b_rec_count    (b_rec_count[2]),
    .b_rec_cause    (b_rec_cause[2]),
    .b_drop_hold    (b_drop_hold[2]),
    .b_rec_credit   (b_rec_credit[2]),
    .b_push_valid   (b_push_valid[2]),
    .b_push_first   (b_push_first[2]),
    .b_push_last    (b_push_last[2]),
    .b_push_data    (b_push_data[2]),
    .b_push_hopid   (b_push_hopid[2]),
    .b_push_tsync   (b_push_tsync[2]),
    .b_push_credit  (b_push_credit[2]),
    .b_stat_slot    (b_stat_slot),
    .b_stat         (b_stat[2]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4])
  );

  crossing_bank u_bank3 (
    .clk_a          (clk_a),
    .a_rst_n        (a_bank_rst_n),
    .a_flush        (a_bank_flush),
    .a_clear        (a_bank_clear),
    .a_flush_idle   (a_flush_idle[3]),
    .a_wr_valid     (a_wr_valid[3]),
    .a_wr_first     (a_wr_first),
    .a_wr_last      (a_wr_last),
    .a_wr_error     (a_wr_error),
    .a_wr_data      (a_wr_data),
    .a_wr_slot      (a_wr_slot),
    .a_wr_size      (a_wr_size),
    .a_wr_src_hopid (a_wr_src_hopid),
    .a_wr_out_hopid (a_wr_out_hopid),
    .a_wr_base      (a_wr_base),
    .a_wr_budget    (a_wr_budget),
    .a_wr_tsync     (a_wr_tsync),
    .a_rec_valid    (a_rec_valid[3]),
    .a_rec_hopid    (a_rec_hopid[3]),
    .a_rec_count    (a_rec_count[3]),
    .a_rec_cause    (a_rec_cause[3]),
    .a_drop_hold    (a_drop_hold[3]),
    .a_rec_credit   (a_rec_credit[3]),
    .a_push_valid   (a_push_valid[3]),
    .a_push_first   (a_push_first[3]),
    .a_push_last    (a_push_last[3]),
    .a_push_data    (a_push_data[3]),
    .a_push_hopid   (a_push_hopid[3]),
    .a_push_tsync   (a_push_tsync[3]),
    .a_push_credit  (a_push_credit[3]),
    .a_stat_slot    (a_stat_slot),
    .a_stat         (a_stat[3]),
    .clk_b          (clk_b),
    .b_rst_n        (b_bank_rst_n),
    .b_flush        (b_bank_flush),
    .b_clear        (b_bank_clear),
    .b_flush_idle   (b_flush_idle[3]),
    .b_wr_valid     (b_wr_valid[3]),
    .b_wr_first     (b_wr_first),
    .b_wr_last      (b_wr_last),
    .b_wr_error     (b_wr_error),
    .b_wr_data      (b_wr_data),
    .b_wr_slot      (b_wr_slot),
    .b_wr_size      (b_wr_size),
    .b_wr_src_hopid (b_wr_src_hopid),
    .b_wr_out_hopid (b_wr_out_hopid),
    .b_wr_base      (b_wr_base),
    .b_wr_budget    (b_wr_budget),
    .b_wr_tsync     (b_wr_tsync),
    .b_rec_valid    (b_rec_valid[3]),
    .b_rec_hopid    (b_rec_hopid[3]),
    .b_rec_count    (b_rec_count[3]),
    .b_rec_cause    (b_rec_cause[3]),
    .b_drop_hold    (b_drop_hold[3]),
    .b_rec_credit   (b_rec_credit[3]),
    .b_push_valid   (b_push_valid[3]),
    .b_push_first   (b_push_first[3]),
    .b_push_last    (b_push_last[3]),
    .b_push_data    (b_push_data[3]),
    .b_push_hopid   (b_push_hopid[3]),
    .b_push_tsync   (b_push_tsync[3]),
    .b_push_credit  (b_push_credit[3]),
    .b_stat_slot    (b_stat_slot),
    .b_stat         (b_stat[3]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6])
  );

  // top chains 8 to 10 are tied off in RTL
  assign scan_out[10:8] = 3'b000;

  // ==========================================================================
  // Time offset and register ring
  // ==========================================================================

  time_offset u_time (
    .snap_req   (snap_req),
    .snap_ack   (snap_ack),
    .snap_error (snap_error),
    .a_held     (a_held),
    .b_held     (b_held),
    .clk_a      (clk_a),
    .rst_a_n    (a_rst_n),
    .a_time     (a_time),
    .a_offset   (a_offset),
    .clk_b      (clk_b),
    .rst_b_n    (b_rst_n),
    .b_time     (b_time),
    .b_offset   (b_offset)
  );

  // The ring has no handshake to drop ahead of its reset.
  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_cfg_reset (
    .clk         (clk_cfg),
    .rst_pin_n   (rst_cfg_n),
    .scan_mode   (scan_mode),
    .rst_early_n (),
    .rst_n       (cfg_rst_n)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  ring_node #(
    .NODE_ID (NODE_ID),
    .PATHS   (PATHS)
  ) u_ring (
    .clk            (clk_cfg),
    .rst_n          (cfg_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .a_req          (a_access_req),
    .b_req          (b_access_req),
    .access_addr    (access_addr),
    .access_write   (access_write),
    .access_wdata   (access_wdata),
    .a_ack_async    (a_access_ack),
    .a_error        (a_access_error),
    .a_rdata        (a_access_rdata),
    .b_ack_async    (b_access_ack),
    .b_error        (b_access_error),
    .b_rdata        (b_access_rdata),
    .a_reset_async  (!a_rst_n),
    .b_reset_async  (!b_rst_n),
    .snap_req       (snap_req),
    .snap_ack_async (snap_ack),
    .snap_error     (snap_error),
    .a_held_async   (a_held),
    .b_held_async   (b_held)
  );

endmodule
