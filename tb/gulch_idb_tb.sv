// ============================================================================
// gulch_idb_tb.sv  Self-checking top-level testbench of gulch_idb
// ============================================================================

`timescale 1ns/1ps

module gulch_idb_tb;

  import gulch_tb_pkg::*;

  // ==========================================================================
  // Clocks, resets and time
  // ==========================================================================

  localparam logic [63:0] A_TIME_BASE = 64'h0000_0010_FFFF_F000;
  localparam logic [63:0] B_TIME_BASE = 64'h0123_4567_89AB_CDEF;

  real    period_a   = 0.909;
  real    period_b   = 1.0;
  real    period_cfg = 5.0;
  string  test_name  = "workload";
  int     seed       = 1;

  logic   clk_a   = 1'b0;
  logic   clk_b   = 1'b0;
  logic   clk_cfg = 1'b0;
  logic   rst_a_n = 1'b0;
  logic   rst_b_n = 1'b0;
  logic   rst_cfg_n = 1'b0;
  logic   scan_mode = 1'b0;

  logic [63:0] a_time = A_TIME_BASE;
  logic [63:0] b_time = B_TIME_BASE;

  // a held clock skips its rising edges and keeps its phase
  bit     clock_held [2] = '{1'b0, 1'b0};

  initial begin
    void'($value$plusargs("period_ns=%f", period_a));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    model.period[0] = period_a;
    model.period[1] = period_b;
  end

  // half periods are whole picoseconds so each period is exact
  initial begin
    real high;
    #0.013;
    high = $floor(period_a * 500.0) / 1000.0;
    forever begin
      clk_a = !clock_held[0];
      #(high);
      clk_a = 1'b0;
      #(period_a - high);
    end
  end

  initial begin
    #0.377;
    forever begin
      clk_b = !clock_held[1];
      #(period_b / 2.0);
      clk_b = 1'b0;
      #(period_b / 2.0);
    end
  end

  initial begin
    #1.111;
    forever begin
      clk_cfg = 1'b1;
      #(period_cfg / 2.0);
      clk_cfg = 1'b0;
      #(period_cfg / 2.0);
    end
  end

  always @(posedge clk_a) a_time <= a_time + 64'd1;
  always @(posedge clk_b) b_time <= b_time + 64'd1;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic [127:0] a_rx_tdata;
  logic [15:0]  a_rx_tkeep;
  logic         a_rx_tlast;
  logic         a_rx_tvalid;
  wire          a_rx_tready;
  wire  [127:0] a_tx_tdata;
  wire  [15:0]  a_tx_tkeep;
  wire          a_tx_tlast;
  wire          a_tx_tvalid;
  logic         a_tx_tready;
  wire          a_crd_valid;
  wire  [10:0]  a_crd_hopid;
  wire  [7:0]   a_crd_count;

  logic [127:0] b_rx_tdata;
  logic [15:0]  b_rx_tkeep;
  logic         b_rx_tlast;
  logic         b_rx_tvalid;
  wire          b_rx_tready;
  wire  [127:0] b_tx_tdata;
  wire  [15:0]  b_tx_tkeep;
  wire          b_tx_tlast;
  wire          b_tx_tvalid;
  logic         b_tx_tready;
  wire          b_crd_valid;
  wire  [10:0]  b_crd_hopid;
  wire  [7:0]   b_crd_count;

  logic         ring_in_valid = 1'b0;
  logic         ring_in_first = 1'b0;
  logic [31:0]  ring_in_data  = '0;
  wire          ring_out_valid;
  wire          ring_out_first;
  wire  [31:0]  ring_out_data;
  wire  [10:0]  scan_out;

  gulch_idb dut (
    .clk_a          (clk_a),
    .rst_a_n        (rst_a_n),
    .a_rx_tdata     (a_rx_tdata),
    .a_rx_tkeep     (a_rx_tkeep),
    .a_rx_tlast     (a_rx_tlast),
    .a_rx_tvalid    (a_rx_tvalid),
    .a_rx_tready    (a_rx_tready),
    .a_tx_tdata     (a_tx_tdata),
    .a_tx_tkeep     (a_tx_tkeep),
    .a_tx_tlast     (a_tx_tlast),
    .a_tx_tvalid    (a_tx_tvalid),
    .a_tx_tready    (a_tx_tready),
    .a_crd_valid    (a_crd_valid),
    .a_crd_hopid    (a_crd_hopid),
    .a_crd_count    (a_crd_count),
    .a_time         (a_time),
    .clk_b          (clk_b),
    .rst_b_n        (rst_b_n),
    .b_rx_tdata     (b_rx_tdata),
    .b_rx_tkeep     (b_rx_tkeep),
    .b_rx_tlast     (b_rx_tlast),
    .b_rx_tvalid    (b_rx_tvalid),
    .b_rx_tready    (b_rx_tready),
    .b_tx_tdata     (b_tx_tdata),
    .b_tx_tkeep     (b_tx_tkeep),
    .b_tx_tlast     (b_tx_tlast),
    .b_tx_tvalid    (b_tx_tvalid),
    .b_tx_tready    (b_tx_tready),
    .b_crd_valid    (b_crd_valid),
    .b_crd_hopid    (b_crd_hopid),
    .b_crd_count    (b_crd_count),
    .b_time         (b_time),
    .clk_cfg        (clk_cfg),
    .rst_cfg_n      (rst_cfg_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (scan_mode),
    .scan_in        (11'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Protocol models
  // ==========================================================================

  axis_source #(.DIR(AB)) u_source_a (
    .clk (clk_a), .rst_n (rst_a_n), .tdata (a_rx_tdata), .tkeep (a_rx_tkeep), .tlast (a_rx_tlast),
    .tvalid (a_rx_tvalid), .tready (a_rx_tready)
  );

  axis_source #(.DIR(BA)) u_source_b (
    .clk (clk_b), .rst_n (rst_b_n), .tdata (b_rx_tdata), .tkeep (b_rx_tkeep), .tlast (b_rx_tlast),
    .tvalid (b_rx_tvalid), .tready (b_rx_tready)
  );

  axis_sink #(.DIR(AB)) u_sink_b (
    .clk (clk_b), .rst_n (rst_b_n), .tdata (b_tx_tdata), .tkeep (b_tx_tkeep), .tlast (b_tx_tlast),
    .tvalid (b_tx_tvalid), .tready (b_tx_tready)
  );

  axis_sink #(.DIR(BA)) u_sink_a (
    .clk (clk_a), .rst_n (rst_a_n), .tdata (a_tx_tdata), .tkeep (a_tx_tkeep), .tlast (a_tx_tlast),
    .tvalid (a_tx_tvalid), .tready (a_tx_tready)
  );

  credit_monitor #(.DIR(AB)) u_credit_a (
    .clk (clk_a), .rst_n (rst_a_n), .crd_valid (a_crd_valid), .crd_hopid (a_crd_hopid), .crd_count (a_crd_count)
  );

  credit_monitor #(.DIR(BA)) u_credit_b (
    .clk (clk_b), .rst_n (rst_b_n), .crd_valid (b_crd_valid), .crd_hopid (b_crd_hopid), .crd_count (b_crd_count)
  );

  reset_monitor #(.DOMAIN(0)) u_reset_a (
    .clk (clk_a), .rst_n (rst_a_n), .scan_mode (scan_mode), .rx_tvalid (a_rx_tvalid), .rx_tready (a_rx_tready),
    .tx_tvalid (a_tx_tvalid), .crd_valid (a_crd_valid)
  );

  reset_monitor #(.DOMAIN(1)) u_reset_b (
    .clk (clk_b), .rst_n (rst_b_n), .scan_mode (scan_mode), .rx_tvalid (b_rx_tvalid), .rx_tready (b_rx_tready),
    .tx_tvalid (b_tx_tvalid), .crd_valid (b_crd_valid)
  );

  // ==========================================================================
  // Register ring master and monitor
  // ==========================================================================

  logic [31:0] ring_returned[$];
  int          ring_sent;
  logic [6:0]  wdata_hi_cache;
  bit          wdata_hi_known;

  logic        ring_prev_valid;
  logic        ring_prev_first;
  logic [31:0] ring_prev_data;
  bit          ring_prev_replace;
  bit          ring_data_next;
  logic [31:0] ring_command;
  bit          ring_command_live;
  int          ring_edges;

  // every word comes out one cycle later, only a local read's data word may change
  always @(posedge clk_cfg) begin
    bit replace;
    ring_edges++;
    if (ring_edges > 3) begin
      if (ring_out_valid !== ring_prev_valid) begin
        model.fail($sformatf("ring: out valid %b, in valid %b one cycle earlier", ring_out_valid, ring_prev_valid));
      end else if (ring_prev_valid) begin
        if (ring_out_first !== ring_prev_first) model.fail("ring: first flag not forwarded");
        if (ring_out_data !== ring_prev_data && !ring_prev_replace)
          model.fail($sformatf("ring: word 0x%08h forwarded as 0x%08h", ring_prev_data, ring_out_data));
        ring_returned.push_back(ring_out_data);
      end
    end

    replace = 0;
    if (ring_in_valid) begin
      if (ring_in_first) begin
        ring_command      = ring_in_data;
        ring_command_live = rst_cfg_n;
        ring_data_next    = 1;
      end else if (ring_data_next) begin
        ring_data_next = 0;
        replace = (ring_command[31:24] == NODE_ID) && !ring_command[23] && (ring_command[15:0] <= REG_WDATA_HI) &&
                  ring_command_live && rst_cfg_n;
      end
    end
    ring_prev_valid   = ring_in_valid;
    ring_prev_first   = ring_in_first;
    ring_prev_data    = ring_in_data;
    ring_prev_replace = replace;
  end

  // Ring inputs change 100 ps after the edge. Nonblocking writes from a task
  // of an initial block reached the design at the same edge in one simulator.
  task automatic ring_word(input bit first, input logic [31:0] data);
    @(posedge clk_cfg);
    #0.1;
    ring_in_valid = 1'b1;
    ring_in_first = first;
    ring_in_data  = data;
    ring_sent++;
  endtask

  task automatic ring_quiet();
    @(posedge clk_cfg);
    #0.1;
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
  endtask

  function automatic logic [31:0] command_word(input bit write, input logic [15:0] address,
                                               input logic [7:0] node = NODE_ID);
    return {node, write, 7'd0, address};
  endfunction

  // one process runs every frame so each access is written out once
  localparam int REQUEST_LOCAL_READ  = 1;
  localparam int REQUEST_LOCAL_WRITE = 2;
  localparam int REQUEST_REMOTE      = 3;
  localparam int REQUEST_FRAME       = 4;

  bit          request_pending;
  int          request_kind;
  bit          request_write;
  logic [15:0] request_address;
  logic [38:0] request_value;
  logic [31:0] request_command;
  logic [31:0] reply_word;
  logic [38:0] reply_value;
  bit          reply_error;

  task automatic ring_request(input int kind);
    request_kind    = kind;
    request_pending = 1;
    wait (!request_pending);
  endtask

  task automatic serve_frame(input logic [31:0] command, input logic [31:0] data, output logic [31:0] returned);
    int index;
    ring_word(1'b1, command);
    ring_word(1'b0, data);
    index = ring_sent - 1;
    ring_quiet();
    for (int wait_count = 0; ring_returned.size() <= index; wait_count++) begin
      if (wait_count > 20) begin
        model.fail("ring: frame never came back");
        returned = 'x;
        return;
      end
      @(posedge clk_cfg);
    end
    returned = ring_returned[index];
  endtask

  // remote access: command, STATUS polls until done or error, read data, clear
  initial begin : ring_server
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] command;
    logic [31:0] data;
    bit          finished;
    bit          table_write;
    forever begin
      wait (request_pending);
      while (request_pending) begin
        command = command_word(request_write, request_address);
        data    = request_value[31:0];
        case (request_kind)
          REQUEST_LOCAL_READ: begin
            command = command_word(0, request_address);
            data = '0;
          end
          REQUEST_LOCAL_WRITE: command = command_word(1, request_address);
          REQUEST_FRAME: command = request_command;
          default: ;
        endcase

        if (request_kind != REQUEST_REMOTE) begin
          serve_frame(command, data, reply_word);
          request_pending = 0;
          continue;
        end

        table_write = request_write && (request_address[15:11] == 5'b01000 || request_address[15:11] == 5'b10000);
        if (table_write && (!wdata_hi_known || wdata_hi_cache != request_value[38:32])) begin
          serve_frame(command_word(1, REG_WDATA_HI), {25'd0, request_value[38:32]}, low);
          wdata_hi_cache = request_value[38:32];
          wdata_hi_known = 1;
        end
        // a command while busy would be ignored
        for (int poll = 0; poll < 400; poll++) begin
          serve_frame(command_word(0, REG_STATUS), 32'h0, status);
          if (!status[0]) break;
        end
        serve_frame(command, data, low);
        finished = 0;
        for (int poll = 0; poll < 400 && !finished; poll++) begin
          serve_frame(command_word(0, REG_STATUS), 32'h0, status);
          finished = !status[0] && (status[1] || status[2]);
          if (status[0] && status[1])
            model.fail($sformatf("ring: STATUS 0x%0h shows done while busy, access to 0x%04h", status,
                                 request_address));
        end
        if (!finished) model.fail($sformatf("ring: access to 0x%04h never finished (STATUS 0x%0h)", request_address,
                                            status));
        reply_error = status[2];
        reply_value = '0;
        if (!request_write && finished && !reply_error) begin
          serve_frame(command_word(0, REG_RDATA), 32'h0, low);
          serve_frame(command_word(0, REG_RDATA_HI), 32'h0, high);
          reply_value = {high[6:0], low};
        end
        serve_frame(command_word(1, REG_STATUS), 32'hE, low);
        request_pending = 0;
      end
    end
  end

  // Raw words for accesses that follow each other as closely as the node allows. The STATUS word of a poll is
  // read from ring_out just after the edge that replaces it, and the next word goes out in the same cycle.
  task automatic raw_drive(input bit valid, input bit first, input logic [31:0] data);
    @(posedge clk_cfg);
    #0.1;
    ring_in_valid = valid;
    ring_in_first = first;
    ring_in_data  = data;
    if (valid) ring_sent++;
  endtask

  // returns with the ring idle, in the cycle after the edge that replaced the STATUS word
  task automatic raw_poll_done(input int max_polls, output logic [31:0] status, output int polls);
    status = '0;
    raw_drive(1, 1, command_word(0, REG_STATUS));
    for (polls = 1; polls <= max_polls; polls++) begin
      raw_drive(1, 0, 32'h0);
      @(posedge clk_cfg);
      #0.05;
      status = ring_out_data;
      if (!status[0] && (status[1] || status[2])) break;
      if (polls == max_polls) break;
      #0.05;
      ring_in_valid = 1'b1;
      ring_in_first = 1'b1;
      ring_in_data  = command_word(0, REG_STATUS);
      ring_sent++;
    end
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
  endtask

  // first access, k idle cycles, polls every two cycles, and the second command in the cycle after done is read
  task automatic back_to_back(input logic [31:0] first_command, input logic [31:0] first_data,
                              input logic [31:0] second_command, input logic [31:0] second_data,
                              input int idle, output int first_polls, output logic [31:0] second_status);
    logic [31:0] status;
    int          polls;
    while (request_pending) @(posedge clk_cfg);
    raw_drive(1, 1, first_command);
    raw_drive(1, 0, first_data);
    repeat (idle) raw_drive(0, 0, 32'h0);
    raw_poll_done(200, status, first_polls);
    if (status[0] || !status[1] || status[2] || status[3])
      model.fail($sformatf("ring: first of two accesses ended with STATUS 0x%0h", status));
    // drive the second command in this cycle, without waiting for the next edge
    ring_in_valid = 1'b1;
    ring_in_first = 1'b1;
    ring_in_data  = second_command;
    ring_sent++;
    raw_drive(1, 0, second_data);
    raw_poll_done(200, second_status, polls);
    cycles(2, 4);
  endtask

  task automatic ring_frame(input logic [31:0] command, input logic [31:0] data, output logic [31:0] returned);
    while (request_pending) @(posedge clk_cfg);
    request_command = command;
    request_value   = {7'd0, data};
    ring_request(REQUEST_FRAME);
    returned = reply_word;
  endtask

  task automatic local_read(input logic [15:0] address, output logic [31:0] value);
    while (request_pending) @(posedge clk_cfg);
    request_address = address;
    ring_request(REQUEST_LOCAL_READ);
    value = reply_word;
  endtask

  task automatic local_write(input logic [15:0] address, input logic [31:0] value);
    while (request_pending) @(posedge clk_cfg);
    request_address = address;
    request_value   = {7'd0, value};
    ring_request(REQUEST_LOCAL_WRITE);
  endtask

  task automatic remote_access(input bit write, input logic [15:0] address, input logic [38:0] wvalue,
                               output logic [38:0] rvalue, output bit error);
    while (request_pending) @(posedge clk_cfg);
    request_write   = write;
    request_address = address;
    request_value   = wvalue;
    ring_request(REQUEST_REMOTE);
    rvalue = reply_value;
    error  = reply_error;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [38:0] value, input bit want_error = 0);
    logic [38:0] unused;
    bit          error;
    remote_access(1, address, value, unused, error);
    model.check_error("write", address, error, want_error);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [38:0] value, input bit want_error = 0);
    bit error;
    remote_access(0, address, '0, value, error);
    model.check_error("read", address, error, want_error);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [38:0] expected, input string what);
    logic [38:0] value;
    reg_read(address, value);
    model.check_value(what, address, value, expected);
  endtask

  // ==========================================================================
  // Configuration helpers
  // ==========================================================================

  task automatic write_entry(input int dir, input int hopid, input logic [38:0] entry);
    reg_write(domain_base(dir) + 16'(hopid), entry);
    model.path_written(dir, hopid, entry);
  endtask

  task automatic setup_path(input int dir, input int hopid, input int out, input int bank, input int slot,
                            input int budget, input int base, input bit tsync = 0);
    write_entry(dir, hopid, make_entry(out, bank, slot, budget, base, 1, tsync));
  endtask

  task automatic disable_path(input int dir, input int hopid);
    logic [38:0] entry;
    entry = model.table_shadow[dir][hopid];
    entry[33] = 1'b0;
    entry[35] = ^entry[34:0] ^ (^entry[38:36]);
    write_entry(dir, hopid, entry);
  endtask

  // writer idle in the source domain, reader drained in the destination domain
  task automatic wait_slot_free(input int dir, input int bank, input int slot, input int max_polls = 200);
    logic [38:0] value;
    int          poll;
    for (poll = 0; poll < max_polls; poll++) begin
      reg_read(domain_base(dir) + OFS_WRITER + 16'(32 * bank + slot), value);
      if (value[0]) break;
    end
    if (poll == max_polls) model.fail($sformatf("dir %0d bank %0d slot %0d: writer never idle", dir, bank, slot));
    for (poll = 0; poll < max_polls; poll++) begin
      reg_read(domain_base(1 - dir) + OFS_READER + 16'(32 * bank + slot), value);
      if (value[0]) break;
    end
    if (poll == max_polls) model.fail($sformatf("dir %0d bank %0d slot %0d: reader never drained", dir, bank, slot));
  endtask

  // standard layout: slots 0-3 hold 17 beats and slots 4-7 hold 15, 128 beats a bank, 32 paths a direction
  localparam int LAYOUT_PATHS = 4 * PATHS;

  function automatic int path_hop(input int dir, input int index);
    return 16'h040 + 7 * index + 16'h400 * dir;
  endfunction

  function automatic int path_out(input int dir, input int index);
    return 16'h200 + 5 * index + 16'h300 * dir;
  endfunction

  function automatic int layout_budget(input int slot);
    return (slot < 4) ? 17 : 15;
  endfunction

  function automatic int layout_base(input int slot);
    return (slot < 4) ? 17 * slot : 68 + 15 * (slot - 4);
  endfunction

  task automatic setup_layout(input int dir, input int index);
    setup_path(dir, path_hop(dir, index), path_out(dir, index), index / PATHS, index % PATHS,
               layout_budget(index % PATHS), layout_base(index % PATHS), (index % PATHS == 3) || (index % PATHS == 7));
  endtask

  task automatic setup_all_layout();
    for (int index = 0; index < LAYOUT_PATHS; index++) begin
      setup_layout(AB, index);
      setup_layout(BA, index);
    end
  endtask

  // ==========================================================================
  // Time offset
  // ==========================================================================

  task automatic read_offsets(output logic [63:0] offset_a, output logic [63:0] offset_b);
    logic [38:0] low;
    logic [38:0] high;
    reg_read(domain_base(0) + OFS_OFFSET, low);
    reg_read(domain_base(0) + OFS_OFFSET + 16'd1, high);
    offset_a = {high[31:0], low[31:0]};
    reg_read(domain_base(1) + OFS_OFFSET, low);
    reg_read(domain_base(1) + OFS_OFFSET + 16'd1, high);
    offset_b = {high[31:0], low[31:0]};
  endtask

  // the B minus A offset lies between the counter differences at the start and the end
  function automatic bit offset_in_range(input logic [63:0] offset_b, input logic [63:0] start_a,
                                         input logic [63:0] start_b, input logic [63:0] end_a,
                                         input logic [63:0] end_b, output longint low_bound,
                                         output longint high_bound);
    longint measured;
    measured   = longint'(offset_b - (B_TIME_BASE - A_TIME_BASE));
    low_bound  = longint'(start_b - B_TIME_BASE) - longint'(end_a - A_TIME_BASE) - 4;
    high_bound = longint'(end_b - B_TIME_BASE) - longint'(start_a - A_TIME_BASE) + 4;
    return measured >= low_bound && measured <= high_bound;
  endfunction

  task automatic snapshot();
    logic [63:0] start_a;
    logic [63:0] start_b;
    logic [63:0] end_a;
    logic [63:0] end_b;
    logic [63:0] offset_a;
    logic [63:0] offset_b;
    longint      low_bound;
    longint      high_bound;
    start_a = a_time;
    start_b = b_time;
    reg_write(REG_TIME_SNAP, 39'd1);
    end_a = a_time;
    end_b = b_time;
    read_offsets(offset_a, offset_b);
    if (offset_a != -offset_b)
      model.fail($sformatf("time offsets are not opposite: A 0x%016h, B 0x%016h", offset_a, offset_b));
    if (!offset_in_range(offset_b, start_a, start_b, end_a, end_b, low_bound, high_bound))
      model.fail($sformatf("time offset B-A 0x%016h outside the counters' range [%0d, %0d] + base", offset_b,
                           low_bound, high_bound));
    model.offset[AB] = offset_b;
    model.offset[BA] = offset_a;
    model.offset_known[AB] = 1;
    model.offset_known[BA] = 1;
    model.note($sformatf("time offsets: B-A 0x%016h, A-B 0x%016h", offset_b, offset_a));
  endtask

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  task automatic cycles(input int domain, input int count);
    repeat (count) begin
      if (domain == 0) @(posedge clk_a);
      else if (domain == 1) @(posedge clk_b);
      else @(posedge clk_cfg);
    end
  endtask

  task automatic power_on();
    rst_a_n   = 1'b0;
    rst_b_n   = 1'b0;
    rst_cfg_n = 1'b0;
    cycles(2, 8);
    rst_cfg_n = 1'b1;
    #3.3;
    rst_a_n = 1'b1;
    #1.7;
    rst_b_n = 1'b1;
    // the node decodes again only after its internal reset has ended
    cycles(2, 8);
    model.offset_known[AB] = 1;
    model.offset_known[BA] = 1;
    // every reset has now been asserted and released through its synchronizer
    $asserton(0, dut);
  endtask

  // all packets delivered, all credits back, no activity for a while
  task automatic wait_quiet(input int max_ns = 20000);
    realtime start;
    start = $realtime;
    while (!model.quiet() || ($realtime - model.last_credit_time[0]) < 60.0 ||
           ($realtime - model.last_credit_time[1]) < 60.0 ||
           ($realtime - model.last_egress_time[0]) < 60.0 || ($realtime - model.last_egress_time[1]) < 60.0) begin
      if ($realtime - start > max_ns) begin
        model.fail($sformatf("not quiet after %0d ns: pending %0d/%0d packets, %0d/%0d credits owed, queues %0d/%0d",
                             max_ns, model.required_pending[0], model.required_pending[1],
                             model.outstanding_total[0], model.outstanding_total[1],
                             model.source_queue[0].size(), model.source_queue[1].size()));
        model.dump_pending();
        return;
      end
      cycles(2, 1);
    end
  endtask

  task automatic wait_sent(input int dir);
    while (model.source_queue[dir].size() != 0 || model.source_busy[dir]) cycles(dir, 1);
  endtask

  // quiet but packets may stay held in the bridge
  task automatic wait_settled();
    int last_count;
    do begin
      last_count = model.delivered_beats[0] + model.delivered_beats[1];
      while (model.source_queue[0].size() != 0 || model.source_queue[1].size() != 0 ||
             model.source_busy[0] || model.source_busy[1]) cycles(2, 1);
      cycles(2, 30);
    end while (($realtime - model.last_credit_time[0]) < 100.0 || ($realtime - model.last_credit_time[1]) < 100.0 ||
               last_count != model.delivered_beats[0] + model.delivered_beats[1]);
  endtask

  task automatic check_counters(input string what);
    logic [38:0] value;
    for (int dir = 0; dir < 2; dir++) begin
      for (int cause = 0; cause < 7; cause++) begin
        reg_read(domain_base(dir) + OFS_DROPS + 16'(cause), value);
        if (value[15:0] != 16'(model.counter_expected(dir, cause)))
          model.fail($sformatf("%s: dir %0d drop counter %0d reads %0d, expected %0d", what, dir, cause,
                               value[15:0], model.counter_expected(dir, cause)));
      end
    end
  endtask

  task automatic check_aggregate(input string what);
    logic [38:0] value;
    for (int dir = 0; dir < 2; dir++) begin
      reg_read(domain_base(dir) + OFS_AGG_COUNT, value);
      if (value[9:0] != 10'(model.outstanding_total[dir] - model.top_pending_total[dir]))
        model.fail($sformatf("%s: dir %0d aggregate count %0d, expected %0d", what, dir, value[9:0],
                             model.outstanding_total[dir] - model.top_pending_total[dir]));
    end
  endtask

  task automatic finish_run();
    wait_quiet();
    model.final_check();
    check_counters("end of run");
    check_aggregate("end of run");
    if (model.errors == 0) begin
      $display("bench: %s passed, %0d/%0d packets and %0d/%0d beats delivered AB/BA", test_name,
               model.delivered_packets[0], model.delivered_packets[1], model.delivered_beats[0],
               model.delivered_beats[1]);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, model.errors);
    end
    $finish;
  endtask

  // ==========================================================================
  // Traffic generation
  // ==========================================================================

  bit gen_on [2];
  int gen_paths [2][$];
  int gen_max_beats [2];
  int gen_min_beats [2];
  int gen_bubble [2];
  int gen_malformed_pct [2];

  function automatic int length_for(input int beats);
    int low;
    int high;
    low  = (16 * beats - 19 < 0) ? 0 : 16 * beats - 19;
    high = (16 * beats - 4 > 255) ? 255 : 16 * beats - 4;
    return $urandom_range(high, low);
  endfunction

  // TLAST early, or TKEEP wrong on the last beat or a middle one, with the beat drawn at random
  function automatic void malform_packet(input tb_packet packet);
    int choice;
    choice = (packet.n == 1) ? 0 : $urandom_range(2);
    case (choice)
      0: begin
        packet.malform      = MAL_KEEP_AT;
        packet.malform_beat = packet.n - 1;
      end
      1: begin
        packet.malform      = MAL_KEEP_AT;
        packet.malform_beat = $urandom_range(packet.n - 2);
      end
      default: begin
        packet.malform      = MAL_LAST_AT;
        packet.malform_beat = $urandom_range(packet.n - 2);
      end
    endcase
  endfunction

  // beats uniform over the range, the path drawn among those whose budget holds it
  function automatic tb_packet generate_packet(input int dir);
    int       beats;
    int       candidates[$];
    int       hop;
    tb_packet packet;
    beats = $urandom_range(gen_max_beats[dir], gen_min_beats[dir]);
    for (int index = 0; index < gen_paths[dir].size(); index++) begin
      if (model.table_shadow[dir][gen_paths[dir][index]][25:18] >= beats) candidates.push_back(gen_paths[dir][index]);
    end
    if (candidates.size() == 0) return null;
    hop = candidates[$urandom_range(candidates.size() - 1)];
    packet = model.new_packet(dir, hop, length_for(beats));
    packet.bubble_pct = gen_bubble[dir];
    if (gen_malformed_pct[dir] != 0 && $urandom_range(99) < gen_malformed_pct[dir]) malform_packet(packet);
    return packet;
  endfunction

  task automatic generator(input int dir);
    forever begin
      if (gen_on[dir] && model.source_queue[dir].size() < 48) begin
        tb_packet packet;
        packet = generate_packet(dir);
        if (packet != null) model.send(packet);
      end else begin
        cycles(dir, 1);
      end
    end
  endtask

  initial begin
    fork
      generator(AB);
      generator(BA);
    join_none
  end

  task automatic send_one(input int dir, input int hopid, input int length, output tb_packet packet,
                          input bit [63:0] stamp = 0);
    packet = model.new_packet(dir, hopid, length);
    model.send(packet, stamp);
  endtask

  task automatic send_many(input int dir, input int hopid, input int count, input int min_beats, input int max_beats);
    tb_packet packet;
    repeat (count) send_one(dir, hopid, length_for($urandom_range(max_beats, min_beats)), packet);
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    real window_ns;
    real burst_ns;
    power_on();
    setup_all_layout();
    for (int dir = 0; dir < 2; dir++) begin
      for (int index = 0; index < LAYOUT_PATHS; index += 11)
        reg_expect(domain_base(dir) + 16'(path_hop(dir, index)), model.table_shadow[dir][path_hop(dir, index)],
                   "entry read back");
    end
    snapshot();
    for (int dir = 0; dir < 2; dir++) begin
      for (int index = 0; index < LAYOUT_PATHS; index++) gen_paths[dir].push_back(path_hop(dir, index));
      gen_min_beats[dir] = 1;
      gen_max_beats[dir] = 17;
      model.source_bypass[dir] = 1;
      model.burst_armed[dir] = 1;
      model.burst_limit[dir] = AGG_RESET;
      model.stall_cycles[dir] = 0;
    end
    gen_on[AB] = 1;
    gen_on[BA] = 1;

    #1000;
    model.window_on[AB] = 1;
    model.window_on[BA] = 1;
    window_ns = 4000.0;
    #(window_ns);
    model.window_on[AB] = 0;
    model.window_on[BA] = 0;
    gen_on[AB] = 0;
    gen_on[BA] = 0;

    // no drop, ring table access or reset while the traffic runs, so rx_tready may never fall
    for (int dir = 0; dir < 2; dir++) begin
      if (model.stall_cycles[dir] != 0)
        model.fail($sformatf("dir %0d: rx_tready low in %0d cycles with a beat offered and no cause", dir,
                             model.stall_cycles[dir]));
    end

    burst_ns = model.burst_last[AB] - model.burst_first[AB] + period_a;
    $display("FIGURE ab_gbps %0.2f", 128.0 * model.window_beats[AB] / window_ns);
    $display("FIGURE ba_gbps %0.2f", 128.0 * model.window_beats[BA] / window_ns);
    $display("FIGURE a_burst_gbps %0.2f", 128.0 * model.burst_beats[AB] / burst_ns);
    model.note($sformatf("first burst at a_rx: %0d beats in %0.3f ns", model.burst_beats[AB], burst_ns));
    if (model.burst_beats[AB] < 400) model.fail($sformatf("first burst only %0d beats", model.burst_beats[AB]));
    if (128.0 * model.window_beats[AB] / window_ns < 120.0) model.fail("AB throughput below 120 Gb/s");
    if (128.0 * model.window_beats[BA] / window_ns < 120.0) model.fail("BA throughput below 120 Gb/s");
    if (128.0 * model.burst_beats[AB] / burst_ns < 139.4) model.fail("a_rx first burst below 139.4 Gb/s");

    // The random mix gives the 15-beat slots fewer than 128 beats. Eighteen 15-beat packets on every path take
    // each slot's 8-bit beat counts past their top bit and through the wrap.
    wait_sent(AB);
    wait_sent(BA);
    for (int dir = 0; dir < 2; dir++) begin
      for (int index = 0; index < LAYOUT_PATHS; index++) send_many(dir, path_hop(dir, index), 18, 15, 15);
    end
    finish_run();
  endtask

  // ==========================================================================
  // Ring accesses and snapshots that meet a reset
  // ==========================================================================

  task automatic status_settled(input string what, output logic [31:0] status);
    for (int poll = 0; poll < 200; poll++) begin
      local_read(REG_STATUS, status);
      if (!status[0]) return;
    end
    model.fail($sformatf("%s: STATUS 0x%0h still busy", what, status));
  endtask

  task automatic expect_ring_state(input string what, input logic [3:0] status_expected,
                                   input logic [31:0] rdata_expected);
    logic [31:0] status;
    logic [31:0] word;
    status_settled(what, status);
    if (status[3:0] !== status_expected)
      model.fail($sformatf("%s: STATUS 0x%0h, expected 0x%0h", what, status, status_expected));
    local_read(REG_RDATA, word);
    if (word !== rdata_expected) model.fail($sformatf("%s: RDATA 0x%08h, expected 0x%08h", what, word, rdata_expected));
    local_read(REG_RDATA_HI, word);
    if (word !== 32'd0) model.fail($sformatf("%s: RDATA_HI 0x%08h, expected 0", what, word));
  endtask

  // The node raises its request at the edge after this task returns (edge E), with the ring idle behind it.
  task automatic remote_command(input bit write, input logic [15:0] address, input logic [31:0] data);
    ring_word(1'b1, command_word(write, address));
    ring_word(1'b0, data);
  endtask

  // A read of the domain whose pin falls 0.5 ns after edge E, so the domain resets before it can answer. A
  // long pulse is seen by the node first. The early pulse of domain A is placed so that the domain's own
  // reset, which lasts from edge 2 after the fall to edge 4 after the rise, starts 0.05 to 0.4 ns after E
  // and ends before the next clk_cfg edge. The node then never sees it and only the domain's answer can
  // carry the error. Either way the access ends with done and error, and RDATA keeps the 512 of the
  // aggregate budget read just before.
  task automatic access_meets_reset(input int domain, input logic [15:0] offset, input int low_cycles,
                                    input bit early, input string what);
    logic [38:0] value;
    realtime     edge_e;
    real         phase;
    real         fall_at;
    reg_expect(domain_base(1 - domain) + OFS_AGG, 39'd512, "aggregate budget of the survivor");

    // Find an edge E with a clk_a edge shortly after it. The phase between the two clocks drifts by about
    // 1 ps every two clk_cfg cycles, so this can take a few hundred cycles.
    fall_at = 5.4;
    if (early) begin
      for (int tries = 0; tries < 400; tries++) begin
        @(posedge clk_cfg);
        edge_e = $realtime + 3.0 * period_cfg;
        phase  = period_a - ((edge_e - 0.013) - period_a * $floor((edge_e - 0.013) / period_a));
        if (phase > 0.05 && phase <= 0.4) break;
      end
      if (!(phase > 0.05 && phase <= 0.4)) model.fail($sformatf("%s: no clk_a phase found", what));
      fall_at = edge_e + phase - 2.0 * period_a + 0.1 - ($realtime + 2.0 * period_cfg + 0.1);
    end

    remote_command(0, domain_base(domain) + offset, 32'h0);
    fork
      ring_quiet();
      begin
        #(fall_at);
        reset_domain_pin(domain, 1'b0);
        cycles(domain, low_cycles);
        #0.1;
        reset_domain_pin(domain, 1'b1);
      end
    join
    expect_ring_state(what, 4'b0110, 32'd512);
    local_write(REG_STATUS, 32'hE);
    wait_resumed(domain, what);

    // the next access is answered normally
    reg_read(domain_base(domain) + offset, value);
  endtask

  // A snapshot whose domain pin falls 1 ns after edge E. It ends with error, the reset domain's offset is 0
  // and the other keeps its old value or takes a new one in the counters' range.
  task automatic snapshot_meets_reset(input int domain, input int low_cycles, input string what);
    logic [63:0] old_a;
    logic [63:0] old_b;
    logic [63:0] offset_a;
    logic [63:0] offset_b;
    logic [63:0] start_a;
    logic [63:0] start_b;
    logic [63:0] end_a;
    logic [63:0] end_b;
    logic [31:0] status;
    longint      low_bound;
    longint      high_bound;
    read_offsets(old_a, old_b);
    start_a = a_time;
    start_b = b_time;
    remote_command(1, REG_TIME_SNAP, 32'h1);
    ring_quiet();
    #0.9;
    reset_domain_pin(domain, 1'b0);
    cycles(domain, low_cycles);
    #0.1;
    reset_domain_pin(domain, 1'b1);
    status_settled(what, status);
    end_a = a_time;
    end_b = b_time;
    if (status[3:0] !== 4'b0110)
      model.fail($sformatf("%s: STATUS 0x%0h, expected done and error", what, status));
    local_write(REG_STATUS, 32'hE);
    wait_resumed(domain, what);
    read_offsets(offset_a, offset_b);
    if (domain == 0) begin
      if (offset_a !== 64'd0) model.fail($sformatf("%s: offset of A 0x%016h, expected 0", what, offset_a));
      if (offset_b !== old_b && !offset_in_range(offset_b, start_a, start_b, end_a, end_b, low_bound, high_bound))
        model.fail($sformatf("%s: offset of B 0x%016h is neither the old value nor a new one", what, offset_b));
    end else begin
      if (offset_b !== 64'd0) model.fail($sformatf("%s: offset of B 0x%016h, expected 0", what, offset_b));
      if (offset_a !== old_a && !offset_in_range(-offset_a, start_a, start_b, end_a, end_b, low_bound, high_bound))
        model.fail($sformatf("%s: offset of A 0x%016h is neither the old value nor a new one", what, offset_a));
    end
  endtask

  // Ring pin falls just after the command word goes out, so the node takes the data word at the last edge
  // before its logic resets and the request is up for one clk_cfg cycle. The access is performed whole or
  // not at all, and STATUS, RDATA and RDATA_HI read 0 once busy has fallen. An idle cycle ahead moves the
  // domain's clock phase by about half a cycle. With hold_peer the other domain is held in reset around it,
  // so the domain is flushing and its table access is still waiting when the request falls.
  task automatic access_meets_ring_reset(input int domain, input bit write, input logic [15:0] offset,
                                         input logic [38:0] value, input int idle, input string what,
                                         input bit hold_peer = 0);
    logic [38:0] old_value;
    logic [38:0] read_value;
    if (write) begin
      reg_read(domain_base(domain) + offset, old_value);
      local_write(REG_WDATA_HI, {25'd0, value[38:32]});
    end
    if (hold_peer) begin
      cycles(1 - domain, 1);
      #0.3;
      reset_domain_pin(1 - domain, 1'b0);
      cycles(1 - domain, 12);
    end
    repeat (idle) ring_quiet();
    ring_word(1'b1, command_word(write, domain_base(domain) + offset));
    rst_cfg_n = 1'b0;
    ring_word(1'b0, value[31:0]);
    ring_quiet();
    cycles(2, 4);
    rst_cfg_n = 1'b1;
    wdata_hi_known = 0;
    cycles(2, 4);
    if (hold_peer) begin
      cycles(1 - domain, 1);
      #0.1;
      reset_domain_pin(1 - domain, 1'b1);
      wait_resumed(1 - domain, what);
      wait_resumed(domain, what);
    end
    expect_ring_state(what, 4'b0000, 32'd0);
    if (write) begin
      reg_read(domain_base(domain) + offset, read_value);
      if (read_value !== old_value && read_value !== value)
        model.fail($sformatf("%s: entry 0x%0h is neither the old 0x%0h nor the new 0x%0h", what, read_value,
                             old_value, value));
      write_entry(domain, offset, old_value);
    end
  endtask

  // A snapshot taken by the node at its last edge before reset updates both offsets or neither.
  task automatic snapshot_meets_ring_reset(input int idle);
    logic [63:0] offset_a;
    logic [63:0] offset_b;
    logic [31:0] status;
    repeat (idle) ring_quiet();
    ring_word(1'b1, command_word(1, REG_TIME_SNAP));
    rst_cfg_n = 1'b0;
    ring_word(1'b0, 32'h1);
    ring_quiet();
    cycles(2, 4);
    rst_cfg_n = 1'b1;
    wdata_hi_known = 0;
    cycles(2, 4);
    status_settled("snapshot in a ring reset", status);
    if (status[3:0] !== 4'b0000)
      model.fail($sformatf("snapshot in a ring reset: STATUS 0x%0h after the ring reset, expected 0", status));
    read_offsets(offset_a, offset_b);
    if (offset_a != -offset_b)
      model.fail($sformatf("snapshot in a ring reset: offsets A 0x%016h and B 0x%016h, only one updated", offset_a,
                           offset_b));
    model.offset[AB] = offset_b;
    model.offset[BA] = offset_a;
  endtask

  // ==========================================================================
  // Run: reset of one domain in mid traffic (reset_a, reset_b)
  // ==========================================================================

  int reset_paths [$] = '{0, 1, 9, 10, 18, 19, 27, 28};

  task automatic reset_domain_pin(input int domain, input logic value);
    if (domain == 0) rst_a_n = value;
    else rst_b_n = value;
  endtask

  // a packet that ends at the edge where the hold starts is let go, and the next one is tried
  task automatic hold_mid_packet(input int dir);
    for (int tries = 0; tries < 200; tries++) begin
      for (int wait_count = 0; wait_count < 20000 && !model.sink_mid[dir]; wait_count++) cycles(1 - dir, 1);
      model.sink_hold[dir] = 1;
      cycles(1 - dir, 2);
      if (model.sink_mid[dir]) return;
      model.sink_hold[dir] = 0;
    end
  endtask

  // First egress choice after a reset of the destination domain. Its clock is held while the other domain
  // writes a one-beat packet into every bank, in an order other than the turns, so all four readers push in
  // the same cycle once the clock runs again. Without the hold no two banks reach the egress of A together,
  // because clk_a is faster than clk_b and one ingress writes one beat a cycle.
  int write_order [4] = '{3, 0, 2, 1};

  task automatic first_choice(input int domain);
    int       other;
    int       delivered [$];
    string    order;
    tb_packet packet [4];
    other = 1 - domain;
    for (int bank = 0; bank < 4; bank++) setup_layout(other, PATHS * bank + 7);
    wait_quiet();
    pulse_reset(domain, 5);
    wait_resumed(domain, "first choice after reset");
    wait_resumed(other, "first choice after reset");
    cycles(domain, 2);
    #0.2;
    clock_held[domain] = 1;
    foreach (write_order[index]) begin
      int bank;
      bank = write_order[index];
      send_one(other, path_hop(other, PATHS * bank + 7), 8, packet[bank]);
    end
    wait_sent(other);
    cycles(other, 40);
    #0.3;
    clock_held[domain] = 0;
    wait_quiet();

    // delivery order against the turns from bank 1
    for (int bank = 0; bank < 4; bank++) begin
      if (packet[bank].t_delivered == 0) model.fail($sformatf("first choice: packet of bank %0d not delivered", bank));
      delivered.push_back(bank);
    end
    delivered.sort() with (packet[item].t_delivered);
    foreach (delivered[index]) order = {order, $sformatf(" %0d", delivered[index])};
    if (order != " 1 2 3 0")
      model.fail($sformatf("first choice after a reset of domain %0d: banks left in the order%s, expected 1 2 3 0",
                           domain, order));
    model.note($sformatf("first choice after a reset of domain %0d: banks left in the order%s", domain, order));
  endtask

  task automatic run_reset(input int domain);
    int          other;
    real         period_x;
    logic [38:0] value;
    logic [38:0] old_entry;
    bit          access_done;
    bit          access_error;
    logic [38:0] access_value;
    tb_packet    first_packet;
    tb_packet    spare_packet;
    int          unused_hop;

    other    = 1 - domain;
    period_x = (domain == 0) ? period_a : period_b;
    unused_hop = 16'h7F0 - domain;
    power_on();

    // ring accesses and snapshots that meet the reset, before any path is set up
    snapshot();
    access_meets_reset(domain, 16'h005, 3, 0, "table read across a short reset");
    access_meets_reset(domain, OFS_WRITER + 16'd33, 30, 0, "status read across a long reset");
    if (domain == 0) access_meets_reset(domain, 16'h005, 3, 1, "table read across a reset unseen by the node");
    snapshot_meets_reset(domain, 3, "snapshot across a short reset");
    snapshot();
    snapshot_meets_reset(domain, 30, "snapshot across a long reset");
    access_meets_ring_reset(other, 1, 16'h006, make_entry(16'h1C3, 2, 4, 9, 60, 0, 0, 1), 0,
                            "survivor table write in a ring reset", 1);

    foreach (reset_paths[index]) begin
      setup_layout(AB, reset_paths[index]);
      setup_layout(BA, reset_paths[index]);
    end
    setup_layout(other, 2);
    snapshot();
    reg_write(domain_base(domain) + OFS_AGG, 39'd500);
    model.agg_budget[domain] = 500;
    for (int dir = 0; dir < 2; dir++) begin
      foreach (reset_paths[index]) gen_paths[dir].push_back(path_hop(dir, reset_paths[index]));
      gen_min_beats[dir] = 1;
      gen_max_beats[dir] = 17;
      gen_bubble[dir] = 10;
      model.sink_stall_pct[dir] = 30;
      model.source_bypass[dir] = 1;
    end
    gen_min_beats[other] = 6;
    gen_on[AB] = 1;
    gen_on[BA] = 1;
    #1500;

    // survivor mid-packet on rx, both egresses mid-packet
    hold_mid_packet(other);
    hold_mid_packet(domain);

    // The held egress keeps the credits of every generated path, so the survivor's source can run dry. A spare
    // path outside the generators gives it a packet to be caught in.
    send_one(other, path_hop(other, 2), length_for(17), spare_packet);
    for (int tries = 0; tries < 20000; tries++) begin
      cycles(other, 1);
      if (model.source_busy[other] && model.source_beat[other] >= 1 &&
          model.source_beat[other] + 3 <= model.source_total[other]) begin
        model.source_pause[other] = 1;
        break;
      end
    end
    cycles(other, 2);
    if (!(model.sink_mid[AB] && model.sink_mid[BA] && model.source_busy[other] && model.source_beat[other] >= 1))
      model.fail("reset: mid-packet state on ingress and both egresses not reached");

    // ring access to the domain in flight, reset just before a clock edge
    old_entry = model.table_shadow[domain][path_hop(domain, 0)];
    access_done = 0;
    fork
      begin
        remote_access(0, domain_base(domain) + 16'(path_hop(domain, 0)), '0, access_value, access_error);
        access_done = 1;
      end
    join_none
    cycles(2, 4);
    gen_on[domain] = 0;
    cycles(domain, 1);
    #(period_x - 0.005);
    reset_domain_pin(domain, 1'b0);
    model.note($sformatf("domain %0d reset asserted", domain));

    // survivor stalls within 4 cycles of each domain after the reset is seen
    cycles(domain, 5);
    cycles(other, 4);
    for (int step = 0; step < 150; step++) begin
      cycles(other, 1);
      if ((other == 0 ? a_rx_tready : b_rx_tready) !== 1'b0)
        model.fail("survivor rx_tready not low while the peer is in reset");
      if (step == 15) begin
        model.source_pause[other] = 0;
        model.sink_hold[other] = 0;
        model.sink_hold[domain] = 0;
      end
    end
    cycles(domain, 50);

    // a packet and a ring access offered in the first cycle after the reset
    send_one(domain, unused_hop, 20, first_packet);
    first_packet.ignore_credits = 1;
    cycles(domain, 1);
    #0.1;
    reset_domain_pin(domain, 1'b1);
    @(posedge clk_cfg);
    while (!access_done) @(posedge clk_cfg);
    if (!access_error && access_value !== old_entry)
      model.fail($sformatf("ring read across the reset returned 0x%0h", access_value));
    remote_access(0, domain_base(domain) + 16'(path_hop(domain, 0)), '0, access_value, access_error);
    if (!access_error && access_value !== 39'd0)
      model.fail($sformatf("table entry after reset reads 0x%0h, expected the cleared value", access_value));

    // state of the reset domain
    reg_expect(domain_base(domain) + OFS_AGG, 39'd512, "aggregate budget after reset");
    reg_expect(domain_base(domain) + 16'(unused_hop), 39'd0, "cleared table entry");
    reg_read(domain_base(domain) + OFS_OFFSET, value);
    if (value[31:0] != 0) model.fail("offset of the reset domain not cleared");
    model.offset_known[1 - domain] = 1;

    // paths of the reset domain written again, traffic resumes
    foreach (reset_paths[index]) setup_layout(domain, reset_paths[index]);
    gen_on[domain] = 1;
    #2000;
    gen_on[AB] = 0;
    gen_on[BA] = 0;
    for (int dir = 0; dir < 2; dir++) model.sink_stall_pct[dir] = 0;
    first_choice(domain);
    finish_run();
  endtask

  // ==========================================================================
  // Run: flush and handshake cases (flush)
  // ==========================================================================

  // paths in banks 1 to 3 only, slots as in the standard layout
  int flush_paths [$] = '{9, 12, 17, 20, 25, 28};

  task automatic flush_setup(input int dir);
    foreach (flush_paths[index]) setup_layout(dir, flush_paths[index]);
  endtask

  task automatic flush_generators(input int dir, input int bank);
    gen_paths[dir].delete();
    foreach (flush_paths[index]) begin
      if (bank < 0 || flush_paths[index] / PATHS == bank) gen_paths[dir].push_back(path_hop(dir, flush_paths[index]));
    end
  endtask

  function automatic logic rx_ready_of(input int domain);
    return (domain == 0) ? a_rx_tready : b_rx_tready;
  endfunction

  task automatic wait_resumed(input int domain, input string what);
    int count;
    for (count = 0; count < 3000 && rx_ready_of(domain) !== 1'b1; count++) cycles(domain, 1);
    if (count == 3000) model.fail($sformatf("%s: domain %0d never resumed", what, domain));
  endtask

  // pin low for the given cycles, released 0.1 ns after an edge
  task automatic pulse_reset(input int domain, input int low_cycles);
    real period_x;
    period_x = (domain == 0) ? period_a : period_b;
    cycles(domain, 1);
    #(period_x / 2.0);
    reset_domain_pin(domain, 1'b0);
    cycles(domain, low_cycles);
    #0.1;
    reset_domain_pin(domain, 1'b1);
  endtask

  // the reset domain's paths written again and traffic in both directions, then every credit back
  task automatic flush_recover(input int domain, input string what);
    wait_resumed(domain, what);
    flush_setup(domain);
    flush_generators(AB, -1);
    flush_generators(BA, -1);
    gen_on[AB] = 1;
    gen_on[BA] = 1;
    #400;
    gen_on[AB] = 0;
    gen_on[BA] = 0;
    wait_quiet();
  endtask

  // Reset of domain X with credits of the survivor's paths in flight in one bank: the survivor's rx mid-packet in
  // that bank, its tx mid-packet if asked, and the bank's reads going on. The survivor returns every credit.
  task automatic peer_reset(input int domain, input int bank, input bit hold_tx);
    int       other;
    tb_packet packet;
    other = 1 - domain;
    flush_generators(AB, bank);
    flush_generators(BA, bank);
    gen_on[AB] = 1;
    gen_on[BA] = 1;
    #400;
    if (hold_tx) hold_mid_packet(domain);
    gen_on[other] = 0;
    wait_sent(other);
    send_one(other, path_hop(other, 8 * bank + 1), length_for(17), packet);
    for (int tries = 0; tries < 2000; tries++) begin
      cycles(other, 1);
      if (model.source_busy[other] && model.source_beat[other] >= 4) begin
        model.source_pause[other] = 1;
        break;
      end
    end
    if (!model.source_pause[other] || (hold_tx && !model.sink_mid[domain]))
      model.fail($sformatf("reset of domain %0d: mid-packet state of the survivor not reached", domain));
    gen_on[domain] = 0;
    pulse_reset(domain, 24);
    cycles(other, 12);
    model.source_pause[other] = 0;
    model.sink_hold[domain] = 0;
    flush_recover(domain, $sformatf("reset of domain %0d, bank %0d", domain, bank));
  endtask

  // The survivor streams 17-beat packets into one bank and the peer's pin falls k beats into a packet, so the
  // packet's body is still arriving at the writer while the flush starts and no new header comes before the
  // survivor's rx_tready falls. The destination reads at full rate, so beat counts are crossing too. Only the
  // survivor has to resume between the resets.
  task automatic stream_reset(input int domain, input int bank);
    int       other;
    int       hop;
    tb_packet packet;
    other = 1 - domain;
    hop = path_hop(other, 8 * bank + 1);
    gen_on[AB] = 0;
    gen_on[BA] = 0;
    model.source_bypass[other] = 0;
    for (int step = 0; step < 8; step++) begin
      int offset;
      offset = step;
      wait_sent(other);
      for (int index = 0; index < 3; index++) send_one(other, hop, length_for(17), packet);
      for (int count = 0; count < 400; count++) begin
        cycles(other, 1);
        if (model.source_busy[other] && model.source_beat[other] == offset + 1 && model.accepted_beats[other] > 20)
          break;
      end
      #(0.2 + 0.4 * (step % 2));
      reset_domain_pin(domain, 1'b0);
      cycles(domain, 5);
      #0.1;
      reset_domain_pin(domain, 1'b1);
      wait_resumed(other, "stream reset");
    end
    wait_sent(other);
    model.source_bypass[other] = 1;
    flush_recover(domain, "stream reset");
  endtask

  // reset of A for three cycles with packets in the buffers and the beat counts moving; nothing may come out
  // of b_tx or a_crd afterwards until new traffic is sent
  task automatic short_reset_a();
    longint packets_before;
    flush_generators(AB, -1);
    gen_on[AB] = 1;
    model.sink_stall_pct[AB] = 30;
    #500;
    gen_on[AB] = 0;
    pulse_reset(0, 3);
    wait_resumed(0, "three-cycle reset of A");
    packets_before = model.delivered_packets[AB];
    #300;
    model.sink_stall_pct[AB] = 0;
    #300;
    if (model.delivered_packets[AB] != packets_before)
      model.fail($sformatf("%0d packets left b_tx after the reset of A", model.delivered_packets[AB] - packets_before));
    flush_recover(0, "three-cycle reset of A");
  endtask

  // reset of A while b_tx sends a packet and a second packet of the slot is buffered
  task automatic started_packet();
    tb_packet first;
    tb_packet second;
    int       hop;
    hop = 16'h6F0;
    setup_path(AB, hop, 16'h6F1, 2, 2, 34, 34);
    model.sink_hold[AB] = 1;
    send_one(AB, hop, length_for(17), first);
    send_one(AB, hop, length_for(12), second);
    wait_settled();
    model.sink_hold[AB] = 0;
    hold_mid_packet(AB);
    pulse_reset(0, 8);
    cycles(1, 40);
    model.sink_hold[AB] = 0;
    cycles(1, 40);
    if (first.t_delivered == 0) model.fail("packet started on b_tx before the reset of A not delivered");
    if (second.t_delivered != 0) model.fail("packet buffered behind the started one delivered after the reset of A");
    flush_recover(0, "reset of A with b_tx mid-packet");
  endtask

  // B reset twice, the second time a few cycles after its own clear while A may still show its acknowledge,
  // with AB traffic from A whenever A runs; then A reset with traffic in flight
  task automatic double_reset_b();
    flush_generators(AB, -1);
    gen_on[AB] = 1;
    for (int delay = 2; delay < 16; delay++) begin
      pulse_reset(1, 6);
      cycles(1, delay);
      pulse_reset(1, 6);
      for (int count = 0; count < 400 && a_rx_tready !== 1'b1; count++) cycles(0, 1);
      cycles(0, 8 + delay);
    end
    gen_on[AB] = 0;
    wait_resumed(1, "double reset of B");
    flush_setup(BA);
    flush_generators(BA, -1);
    gen_on[AB] = 1;
    gen_on[BA] = 1;
    #400;
    gen_on[AB] = 0;
    pulse_reset(0, 10);
    gen_on[BA] = 0;
    flush_recover(0, "reset of A after a double reset of B");
  endtask

  // B reset, then A reset after A has finished its flush, before or after B's release
  task automatic survivor_reset(input int offset);
    flush_generators(AB, -1);
    flush_generators(BA, -1);
    gen_on[AB] = 1;
    gen_on[BA] = 1;
    #300;
    gen_on[BA] = 0;
    cycles(1, 1);
    #0.3;
    reset_domain_pin(1, 1'b0);
    cycles(1, 60);
    gen_on[AB] = 0;
    if (offset < 0) begin
      #0.3;
      reset_domain_pin(0, 1'b0);
      cycles(1, -offset);
      #0.1;
      reset_domain_pin(1, 1'b1);
    end else begin
      #0.1;
      reset_domain_pin(1, 1'b1);
      cycles(1, offset);
      #0.3;
      reset_domain_pin(0, 1'b0);
    end
    cycles(0, 8);
    #0.1;
    reset_domain_pin(0, 1'b1);
    wait_resumed(1, "reset of the survivor");
    flush_setup(BA);
    flush_recover(0, "reset of the survivor");
  endtask

  // both resets, B released first and reset again while A is still in reset
  task automatic overlapping_resets(input int gap);
    flush_generators(AB, -1);
    flush_generators(BA, -1);
    gen_on[AB] = 1;
    gen_on[BA] = 1;
    #300;
    gen_on[AB] = 0;
    gen_on[BA] = 0;
    cycles(0, 1);
    #0.3;
    reset_domain_pin(0, 1'b0);
    #0.4;
    reset_domain_pin(1, 1'b0);
    cycles(1, 8);
    #0.1;
    reset_domain_pin(1, 1'b1);
    cycles(1, gap);
    pulse_reset(1, 6);
    cycles(0, 30);
    #0.1;
    reset_domain_pin(0, 1'b1);
    wait_resumed(1, "overlapping resets");
    flush_setup(BA);
    flush_recover(0, "overlapping resets");
  endtask

  // One-beat packets back to back into the survivor while the peer's pin falls, at several phases. Packets
  // that the survivor takes before it sees the reset are flushed, never delivered to the peer after it
  // resumes, and their credits come back once. Only the survivor has to resume between the resets.
  task automatic reset_window(input int domain);
    int other;
    other = 1 - domain;
    for (int dir = 0; dir < 2; dir++) begin
      flush_generators(dir, -1);
      gen_min_beats[dir] = 1;
      gen_max_beats[dir] = 1;
      gen_bubble[dir] = 0;
    end
    gen_on[other] = 1;
    for (int phase = 0; phase < 6; phase++) begin
      #200;
      cycles(domain, 1);
      #(0.15 * phase);
      reset_domain_pin(domain, 1'b0);
      cycles(domain, 5);
      #0.1;
      reset_domain_pin(domain, 1'b1);
      wait_resumed(other, "reset window");
    end
    #300;
    gen_on[other] = 0;
    for (int dir = 0; dir < 2; dir++) begin
      gen_max_beats[dir] = 17;
      gen_bubble[dir] = 10;
    end
    flush_recover(domain, "reset window");
  endtask

  task automatic run_flush();
    power_on();
    for (int dir = 0; dir < 2; dir++) begin
      flush_setup(dir);
      gen_min_beats[dir] = 1;
      gen_max_beats[dir] = 17;
      gen_bubble[dir] = 10;
      model.sink_stall_pct[dir] = 30;
      model.source_bypass[dir] = 1;
    end
    snapshot();

    peer_reset(1, 3, 1);
    peer_reset(1, 2, 0);
    peer_reset(0, 3, 1);
    for (int dir = 0; dir < 2; dir++) model.sink_stall_pct[dir] = 0;
    stream_reset(1, 3);
    stream_reset(1, 2);
    stream_reset(0, 3);
    short_reset_a();
    started_packet();
    double_reset_b();
    survivor_reset(-20);
    survivor_reset(3);
    overlapping_resets(20);
    reset_window(0);
    reset_window(1);
    finish_run();
  endtask

  // ==========================================================================
  // Run: reset of the ring domain (reset_cfg)
  // ==========================================================================

  // shift-mode reset bypass
  function automatic logic handshakes_low(input int domain);
    if (domain == 0) return a_rx_tready === 1'b0 && a_tx_tvalid === 1'b0 && a_crd_valid === 1'b0;
    return b_rx_tready === 1'b0 && b_tx_tvalid === 1'b0 && b_crd_valid === 1'b0;
  endfunction

  // With the reset taken from the pin, the handshakes are 0 from the first edge after the pin falls, one edge
  // ahead of the functional reset. rx_tready must be 1 before the fall, or the check proves nothing.
  task automatic shift_reset_domain(input int domain);
    real period_x;
    period_x = (domain == 0) ? period_a : period_b;
    cycles(domain, 1);
    #(period_x / 2.0);
    if (rx_ready_of(domain) !== 1'b1)
      model.fail($sformatf("shift mode: domain %0d not running before its reset", domain));
    reset_domain_pin(domain, 1'b0);
    for (int edge_count = 1; edge_count <= 8; edge_count++) begin
      cycles(domain, 1);
      #0.1;
      if (!handshakes_low(domain))
        model.fail($sformatf("shift mode: domain %0d handshakes not 0 after edge %0d with the pin low", domain,
                             edge_count));
    end
  endtask

  // local read of ID whose command is taken at the first edge after the ring pin changes to level
  task automatic shift_ring_read(input logic level, output logic [31:0] returned);
    fork
      serve_frame(command_word(0, REG_ID), 32'h0, returned);
      begin
        @(posedge clk_cfg);
        #0.1;
        rst_cfg_n = level;
      end
    join
  endtask

  // Pin rises 0.2 ns before clk_cfg edge C0, and the data word of a read of the domain's aggregate budget is
  // taken at edge C2. The node samples the domain's reset for that word at C0. Only a reset taken from the pin
  // has ended by then. The synchronized one ends at edge 4 of the domain, after C0, and the read would be refused.
  task automatic shift_release_domain(input int domain);
    logic [31:0] status;
    logic [31:0] word;
    string       what;
    what = $sformatf("shift mode: read of domain %0d as its pin rises", domain);
    @(posedge clk_cfg);
    #(period_cfg - 0.2);
    reset_domain_pin(domain, 1'b1);
    remote_command(0, domain_base(domain) + OFS_AGG, 32'h0);
    ring_quiet();
    status_settled(what, status);
    if (status[3:0] !== 4'b0010) model.fail($sformatf("%s: STATUS 0x%0h, expected done without error", what, status));
    local_read(REG_RDATA, word);
    if (word !== 32'd512) model.fail($sformatf("%s: RDATA 0x%08h, expected the budget 512", what, word));
    local_write(REG_STATUS, 32'hE);
    wait_resumed(domain, what);
  endtask

  // Each domain pin falls and rises with scan_mode = 1 while the other domain runs, and the ring pin falls and
  // rises during the fall of A. The functional resets would act only at edge 3 and edge 4, so the ring node
  // would still answer the first ID read and miss the second. scan_mode returns to 0 only when each
  // synchronizer output already equals its pin.
  task automatic shift_mode_reset();
    logic [31:0] returned;
    wait_resumed(0, "shift mode");
    wait_resumed(1, "shift mode");
    scan_mode = 1'b1;
    fork
      shift_reset_domain(0);
      begin
        shift_ring_read(1'b0, returned);
        if (returned !== 32'h0) model.fail($sformatf("shift mode: ring node answered ID 0x%08h in reset", returned));
        cycles(2, 4);
        shift_ring_read(1'b1, returned);
        if (returned !== ID_VALUE)
          model.fail($sformatf("shift mode: ID read after the ring pin rose returned 0x%08h", returned));
        cycles(2, 4);
      end
    join
    shift_release_domain(0);
    shift_reset_domain(1);
    shift_release_domain(1);
    scan_mode = 1'b0;
    wdata_hi_known = 0;
    model.note("shift-mode reset checked on every domain");
  endtask

  task automatic run_reset_cfg();
    logic [38:0] entry_old;
    logic [38:0] entry_new;
    logic [38:0] value;
    logic [31:0] word;
    int          target;
    int          decoy;
    power_on();
    shift_mode_reset();
    power_on();
    foreach (reset_paths[index]) begin
      setup_layout(AB, reset_paths[index]);
      setup_layout(BA, reset_paths[index]);
    end
    target = 16'h600;
    decoy  = 16'h601;
    entry_old = make_entry(16'h123, 1, 9, 4, 100, 1, 0);
    write_entry(AB, target, entry_old);
    write_entry(AB, decoy, make_entry(16'h321, 2, 9, 4, 100, 0, 0));
    for (int dir = 0; dir < 2; dir++) begin
      foreach (reset_paths[index]) gen_paths[dir].push_back(path_hop(dir, reset_paths[index]));
      gen_min_beats[dir] = 1;
      gen_max_beats[dir] = 17;
      model.sink_stall_pct[dir] = 20;
      model.source_bypass[dir] = 1;
    end
    gen_on[AB] = 1;
    gen_on[BA] = 1;
    #500;

    // Reset between the command and the data word of a table write. The pin falls 1 ns after the edge that
    // takes the command, so the command is taken and its data word comes only in reset, and nothing is written.
    entry_new = make_entry(16'h456, 3, 10, 6, 110, 1, 1, 5);
    local_write(REG_WDATA_HI, {25'd0, entry_new[38:32]});
    ring_word(1'b1, command_word(1, domain_base(AB) + 16'(target)));
    ring_quiet();
    #1;
    rst_cfg_n = 1'b0;
    cycles(2, 1);
    // a data word that reads as a write command to the decoy entry
    ring_word(1'b0, command_word(1, domain_base(AB) + 16'(decoy)));
    ring_word(1'b0, 32'h0000_0000);
    ring_quiet();
    cycles(2, 3);
    rst_cfg_n = 1'b1;
    // a frame offered in the first cycle after the reset
    ring_word(1'b0, 32'h0000_0001);
    ring_word(1'b1, command_word(0, REG_ID));
    ring_word(1'b0, 32'h0);
    ring_quiet();
    wdata_hi_known = 0;
    cycles(2, 10);
    reg_read(domain_base(AB) + 16'(target), value);
    if (value !== entry_old)
      model.fail($sformatf("table entry after a ring reset without data word reads 0x%0h, expected 0x%0h", value,
                           entry_old));
    reg_expect(domain_base(AB) + 16'(decoy), model.table_shadow[AB][decoy], "decoy entry after ring reset");

    // reset while a complete table write is in flight in the domain
    entry_new = make_entry(16'h789, 0, 11, 3, 120, 1, 0, 2);
    local_write(REG_WDATA_HI, {25'd0, entry_new[38:32]});
    ring_word(1'b1, command_word(1, domain_base(AB) + 16'(target)));
    ring_word(1'b0, entry_new[31:0]);
    ring_quiet();
    #1;
    rst_cfg_n = 1'b0;
    cycles(2, 4);
    rst_cfg_n = 1'b1;
    wdata_hi_known = 0;
    cycles(2, 8);
    local_read(REG_ID, word);
    if (word !== ID_VALUE) model.fail($sformatf("ID after ring reset reads 0x%08h", word));
    reg_read(domain_base(AB) + 16'(target), value);
    if (value !== entry_old && value !== entry_new && value !== make_entry(16'h456, 3, 10, 6, 110, 1, 1, 5))
      model.fail($sformatf("table entry after ring reset in flight reads 0x%0h", value));
    reg_expect(domain_base(AB) + 16'(decoy), model.table_shadow[AB][decoy], "decoy entry");

    // normal accesses afterwards
    write_entry(AB, target, entry_old);
    reg_expect(domain_base(AB) + 16'(target), entry_old, "table entry written after ring reset");

    // table writes and status reads in flight in each domain, at both clock phases
    for (int domain = 0; domain < 2; domain++) begin
      for (int idle = 0; idle < 2; idle++) begin
        access_meets_ring_reset(domain, 0, OFS_WRITER + 16'(32 * idle + 2), '0, idle,
                                $sformatf("status read of domain %0d in a ring reset", domain));
        access_meets_ring_reset(domain, 1, 16'(decoy), make_entry(16'h2A5 + idle, 1, 2, 5, 40, 0, 0, 6), idle,
                                $sformatf("table write of domain %0d in a ring reset", domain));
      end
    end
    #1000;
    gen_on[AB] = 0;
    gen_on[BA] = 0;
    for (int dir = 0; dir < 2; dir++) model.sink_stall_pct[dir] = 0;

    // snapshot in flight at a ring reset, once traffic has stopped, so no packet sees the offsets change
    wait_quiet();
    for (int idle = 0; idle < 2; idle++) snapshot_meets_ring_reset(idle);
    finish_run();
  endtask

  // ==========================================================================
  // Run: single-beat packets and the credit return bound (single_beat)
  // ==========================================================================

  task automatic measure_rate(input int dir, input real window_ns, input real minimum, input string what);
    real rate;
    model.window_beats[dir] = 0;
    model.window_on[dir] = 1;
    #(window_ns);
    model.window_on[dir] = 0;
    rate = model.window_beats[dir] / window_ns;
    model.note($sformatf("%s: %0.3f beats per ns", what, rate));
    if (rate < minimum) model.fail($sformatf("%s: %0.3f beats per ns, below %0.2f", what, rate, minimum));
  endtask

  real worst_return [2];

  // record of a packet's last beat on the source's crd pins within 2 destination + 8 source cycles
  task automatic credit_bound(input int dir, input int hopid, input int beats, input real phase);
    tb_packet packet;
    real      source_period;
    real      destination_period;
    real      appeared;
    real      limit;
    source_period      = (dir == AB) ? period_a : period_b;
    destination_period = (dir == AB) ? period_b : period_a;
    wait_quiet();
    #(phase);
    send_one(dir, hopid, length_for(beats), packet);
    wait_quiet();
    appeared = model.zero_credit_time[dir][hopid] - source_period;
    limit = packet.t_delivered + 2 * destination_period + 8 * source_period + 0.002;
    if (appeared - packet.t_delivered > worst_return[dir]) worst_return[dir] = appeared - packet.t_delivered;
    if (appeared > limit)
      model.fail($sformatf("dir %0d: credit record %0.3f ns after the last beat, bound %0.3f ns", dir,
                           appeared - packet.t_delivered, limit - 0.002 - packet.t_delivered));
  endtask

  task automatic run_single_beat();
    power_on();
    for (int dir = 0; dir < 2; dir++) begin
      for (int slot = 0; slot < PATHS; slot++)
        setup_path(dir, 16'h100 + slot + 16'h400 * dir, 16'h300 + slot + 16'h100 * dir, 0, slot, 8, 8 * slot, slot == 7);
      for (int bank = 1; bank < 4; bank++) begin
        for (int slot = 0; slot < 4; slot++)
          setup_path(dir, 16'h140 + 8 * bank + slot + 16'h400 * dir, 16'h340 + 8 * bank + slot + 16'h100 * dir,
                     bank, slot, 8, 8 * slot, slot == 1);
      end
      setup_path(dir, 16'h1F0 + 16'h400 * dir, 16'h3F0 + 16'h100 * dir, 3, 7, 17, 100);
      model.source_bypass[dir] = 1;
      gen_min_beats[dir] = 1;
      gen_max_beats[dir] = 1;
    end
    snapshot();

    // one bank
    for (int dir = 0; dir < 2; dir++)
      for (int slot = 0; slot < PATHS; slot++) gen_paths[dir].push_back(16'h100 + slot + 16'h400 * dir);
    gen_on[AB] = 1;
    gen_on[BA] = 1;
    #300;
    fork
      measure_rate(AB, 1500.0, 0.95, "single-beat packets from one bank, AB at b_tx");
      measure_rate(BA, 1500.0, 0.95, "single-beat packets from one bank, BA at a_tx");
    join
    gen_on[AB] = 0;
    gen_on[BA] = 0;
    wait_quiet();

    // four banks
    for (int dir = 0; dir < 2; dir++) begin
      gen_paths[dir].delete();
      for (int slot = 0; slot < 4; slot++) begin
        gen_paths[dir].push_back(16'h100 + slot + 16'h400 * dir);
        for (int bank = 1; bank < 4; bank++) gen_paths[dir].push_back(16'h140 + 8 * bank + slot + 16'h400 * dir);
      end
    end
    gen_on[AB] = 1;
    gen_on[BA] = 1;
    #300;
    // ring reads of both tables must complete while back-to-back one-beat packets use the table port
    fork
      measure_rate(AB, 1500.0, 0.95, "single-beat packets from four banks, AB at b_tx");
      measure_rate(BA, 1500.0, 0.95, "single-beat packets from four banks, BA at a_tx");
      for (int index = 0; index < 4; index++) begin
        int hop;
        hop = 16'h140 + 8 * (index % 4) + index + 16'h400 * (index % 2);
        if (index == 0) hop = 16'h100;
        reg_expect(domain_base(index % 2) + 16'(hop), model.table_shadow[index % 2][hop],
                   "table read during one-beat packets");
      end
    join
    gen_on[AB] = 0;
    gen_on[BA] = 0;

    // one path kept busy with one-beat packets while the destination drains it ends at full credit
    wait_quiet();
    for (int dir = 0; dir < 2; dir++) begin
      model.source_bypass[dir] = 0;
      send_many(dir, 16'h102 + 16'h400 * dir, 300, 1, 1);
    end
    wait_quiet();
    for (int dir = 0; dir < 2; dir++) begin
      if (model.credits[dir][16'h102 + 16'h400 * dir] != 8)
        model.fail($sformatf("dir %0d: path at %0d credits after one-beat traffic, budget 8", dir,
                             model.credits[dir][16'h102 + 16'h400 * dir]));
    end

    // credit return bound in both directions
    for (int dir = 0; dir < 2; dir++) begin
      model.source_bypass[dir] = 0;
      for (int step = 0; step < 6; step++) begin
        credit_bound(dir, 16'h100 + 16'h400 * dir, 1, 0.137 * step);
        credit_bound(dir, 16'h101 + 16'h400 * dir, 5, 0.211 * step);
        credit_bound(dir, 16'h1F0 + 16'h400 * dir, 17, 0.173 * step);
      end
      model.note($sformatf("dir %0d: credit record at most %0.3f ns after the last beat, bound %0.3f ns", dir,
                           worst_return[dir], (dir == AB) ? 2 * period_b + 8 * period_a : 2 * period_a + 8 * period_b));
    end
    finish_run();
  endtask

  // ==========================================================================
  // Run: odd regions and region restart (regions)
  // ==========================================================================

  int region_budget [8] = '{17, 13, 11, 9, 7, 5, 3, 1};
  int region_base [8]   = '{120, 9, 22, 33, 42, 49, 54, 57};

  task automatic region_restart(input int dir);
    int       first_hop;
    int       second_hop;
    int       out_first;
    int       out_second;
    tb_packet packet;
    first_hop  = 16'h500 + 16'h10 * dir;
    second_hop = 16'h501 + 16'h10 * dir;
    out_first  = 16'h0A0 + 16'h10 * dir;
    out_second = 16'h0A1 + 16'h10 * dir;
    setup_path(dir, first_hop, out_first, 3, 0, 17, 0);
    setup_path(dir, second_hop, out_second, 3, 1, 17, 17);
    send_one(dir, first_hop, length_for(5), packet);
    send_one(dir, first_hop, length_for(6), packet);
    send_one(dir, second_hop, length_for(4), packet);
    send_one(dir, second_hop, length_for(3), packet);
    wait_quiet();

    // shrink slot 0 to 8 beats and place slot 1 behind it, by the sequence
    disable_path(dir, first_hop);
    disable_path(dir, second_hop);
    wait_slot_free(dir, 3, 0);
    wait_slot_free(dir, 3, 1);
    setup_path(dir, first_hop, out_first, 3, 0, 8, 0);
    setup_path(dir, second_hop, out_second, 3, 1, 9, 8);
    for (int round = 0; round < 4; round++) begin
      model.sink_hold[dir] = 1;
      send_one(dir, first_hop, length_for(5), packet);
      send_one(dir, second_hop, length_for(4), packet);
      send_one(dir, first_hop, length_for(3), packet);
      send_one(dir, second_hop, length_for(5), packet);
      wait_settled();
      model.sink_hold[dir] = 0;
      wait_quiet();
    end
  endtask

  task automatic run_regions();
    power_on();
    for (int dir = 0; dir < 2; dir++) begin
      for (int slot = 0; slot < 8; slot++) begin
        setup_path(dir, 16'h200 + slot + 16'h400 * dir, 16'h010 + slot + 16'h100 * dir, 1 + dir, slot,
                   region_budget[slot], region_base[slot]);
        gen_paths[dir].push_back(16'h200 + slot + 16'h400 * dir);
      end
      gen_min_beats[dir] = 1;
      gen_max_beats[dir] = 17;
      gen_bubble[dir] = 20;
      model.sink_stall_pct[dir] = 40;
      model.source_bypass[dir] = 1;
    end
    gen_on[AB] = 1;
    gen_on[BA] = 1;
    #6000;
    gen_on[AB] = 0;
    gen_on[BA] = 0;
    wait_quiet();
    for (int dir = 0; dir < 2; dir++) begin
      model.sink_stall_pct[dir] = 0;
      model.source_bypass[dir] = 0;
    end
    region_restart(AB);
    region_restart(BA);
    finish_run();
  endtask

  // ==========================================================================
  // Run: time-sync packets (timesync)
  // ==========================================================================

  task automatic timesync_burst(input int dir, input int count);
    tb_packet packet;
    bit [63:0] stamp;
    for (int index = 0; index < count; index++) begin
      case (index % 4)
        0: stamp = {$urandom, $urandom};
        1: stamp = {$urandom, 32'hFFFF_FFFF - 32'($urandom_range(4096))};
        2: stamp = 64'hFFFF_FFFF_FFFF_FFFF - 64'($urandom_range(4096));
        default: stamp = {32'($urandom), 32'h0};
      endcase
      send_one(dir, 16'h300 + (index % 6) + 16'h400 * dir, (index % 5 == 0) ? $urandom_range(11) :
               $urandom_range(255, 12), packet, stamp);
    end
  endtask

  task automatic run_timesync();
    logic [63:0] offset_a;
    logic [63:0] offset_b;
    logic [63:0] first_b;
    power_on();
    for (int dir = 0; dir < 2; dir++) begin
      for (int index = 0; index < 6; index++)
        setup_path(dir, 16'h300 + index + 16'h400 * dir, 16'h050 + index + 16'h100 * dir, index % 4, index, 17,
                   17 * index, index != 5);
      model.source_bypass[dir] = 1;
      model.sink_stall_pct[dir] = 10;
    end
    read_offsets(offset_a, offset_b);
    if (offset_a != 0 || offset_b != 0) model.fail("time offsets not zero after power-on");
    timesync_burst(AB, 20);
    timesync_burst(BA, 20);
    wait_quiet();

    snapshot();
    first_b = model.offset[AB];
    if (first_b == 0) model.fail("time offset still zero after a snapshot");
    timesync_burst(AB, 60);
    timesync_burst(BA, 60);
    wait_quiet();

    #2000;
    snapshot();
    if (model.offset[AB] == first_b) model.fail("second snapshot left the offset unchanged");
    timesync_burst(AB, 60);
    timesync_burst(BA, 60);
    finish_run();
  endtask

  // ==========================================================================
  // Run: drops of every cause (drops)
  // ==========================================================================

  // Per bank b and direction: a slot of budget 4 to be kept full (full_hop), a slot of budget 17 for a plug
  // packet (room_hop), and a slot of budget 12 (probe_hop) with a second HopID on it (alias_hop).
  function automatic int full_hop(input int bank);
    return 16'h080 + 4 * bank;
  endfunction

  function automatic int room_hop(input int bank);
    return 16'h081 + 4 * bank;
  endfunction

  function automatic int alias_hop(input int bank);
    return 16'h082 + 4 * bank;
  endfunction

  function automatic int probe_hop(input int bank);
    return 16'h083 + 4 * bank;
  endfunction

  task automatic setup_bank_paths(input int dir);
    for (int bank = 0; bank < 4; bank++) begin
      setup_path(dir, full_hop(bank), 16'h480 + 4 * bank, bank, 6, 4, 100);
      setup_path(dir, room_hop(bank), 16'h481 + 4 * bank, bank, 7, 17, 104);
      setup_path(dir, alias_hop(bank), 16'h482 + 4 * bank, bank, 5, 12, 88);
      setup_path(dir, probe_hop(bank), 16'h483 + 4 * bank, bank, 5, 12, 88);
    end
  endtask

  task automatic send_forced(input int dir, input int hopid, input int beats, input int malform = MAL_NONE);
    tb_packet packet;
    send_one(dir, hopid, length_for(beats), packet);
    packet.ignore_credits = 1;
    if (malform != MAL_NONE) begin
      packet.malform = malform;
      packet.build(0);
    end
  endtask

  task automatic settle_short(input int dir);
    wait_sent(dir);
    cycles(dir, 40);
  endtask

  task automatic set_aggregate(input int dir, input int budget);
    reg_write(domain_base(dir) + OFS_AGG, 39'(budget));
    model.agg_budget[dir] = budget;
  endtask

  // With the egress stalled a bank still reads up to its staging FIFO, the output queue and the output
  // register, and frees those beats. A 17-beat packet in every bank fills them, so later packets stay whole in
  // their slots.
  task automatic plug_banks(input int dir);
    tb_packet packet;
    model.sink_hold[dir] = 1;
    for (int bank = 0; bank < 4; bank++) send_one(dir, room_hop(bank), length_for(17), packet);
    wait_settled();
  endtask

  // Drop records of 8 beats or more from every bank, for the path budget, a source mismatch and malformed
  // packets. The aggregate count must come back to what the slots hold.
  task automatic big_records(input int dir);
    tb_packet packet;
    plug_banks(dir);
    for (int bank = 0; bank < 4; bank++) begin
      send_one(dir, probe_hop(bank), length_for(1), packet);
      send_forced(dir, full_hop(bank), 8);
      send_forced(dir, full_hop(bank), 9);
      send_forced(dir, full_hop(bank), 12);
      send_forced(dir, full_hop(bank), 15);
      send_forced(dir, alias_hop(bank), 9);
      send_forced(dir, probe_hop(bank), 10, MAL_SHORT);
    end
    wait_settled();
    for (int bank = 0; bank < 4; bank++) send_forced(dir, probe_hop(bank), 11, MAL_LAST_KEEP);
    wait_settled();
    check_aggregate("records of 8 beats or more, slots held");
    model.sink_hold[dir] = 0;
    wait_quiet();
    check_aggregate("records of 8 beats or more, quiet");
  endtask

  // Aggregate check exactly at the budget: count + n = budget + 1 is dropped and count + n = budget passes, for
  // counts of every residue modulo 4.
  int agg_held [2];
  int boundary_beats [6] = '{1, 1, 1, 1, 2, 3};

  task automatic aggregate_boundary(input int dir);
    tb_packet packet;
    int       beats;
    int       bank;
    plug_banks(dir);
    agg_held[dir] = model.outstanding_total[dir];
    foreach (boundary_beats[step]) begin
      beats = boundary_beats[step];
      bank  = step % 4;
      set_aggregate(dir, agg_held[dir] + beats - 1);
      send_forced(dir, probe_hop(bank), beats);
      settle_short(dir);
      set_aggregate(dir, agg_held[dir] + beats);
      send_forced(dir, probe_hop(bank), beats);
      settle_short(dir);
      agg_held[dir] += beats;
      if (model.outstanding_total[dir] != agg_held[dir])
        model.fail($sformatf("dir %0d: %0d credits held at the aggregate boundary, expected %0d", dir,
                             model.outstanding_total[dir], agg_held[dir]));
    end
    wait_settled();
    check_aggregate("aggregate at its budget");
  endtask

  // Bursts of back-to-back packets of 1 to 3 beats around the aggregate budget, each packet checked against
  // the count that the packets ahead of it left. Slots 2 to 4 of banks 2 and 3 give the accepted ones room.
  function automatic int sequence_hop(input int index);
    return 16'h0A0 + index;
  endfunction

  task automatic aggregate_sequences(input int dir);
    int held;
    for (int index = 0; index < 6; index++)
      setup_path(dir, sequence_hop(index), 16'h4A0 + index, 2 + index / 3, 2 + index % 3, 17, 30 + 17 * (index % 3));
    plug_banks(dir);
    for (int trial = 0; trial < 10; trial++) begin
      held = model.outstanding_total[dir] - model.top_pending_total[dir];
      set_aggregate(dir, held + 2 + trial % 5);
      for (int index = 0; index < 5; index++)
        send_forced(dir, sequence_hop((5 * trial + index) % 6), $urandom_range(3, 1));
      settle_short(dir);
    end
    wait_settled();
    check_aggregate("after bursts at the aggregate budget");
    model.sink_hold[dir] = 0;
    wait_quiet();
    set_aggregate(dir, 512);
  endtask

  // A packet dropped in the bank is given back to the aggregate only when its record reaches the top, so a
  // packet directly behind it still sees its credits and is dropped for the aggregate. Polls of the count over
  // the ring then see it return to what it was before the drop.
  task automatic giveback_window(input int dir);
    logic [38:0] value;
    int          polls;
    set_aggregate(dir, 512);
    for (int bank = 0; bank < 4; bank++) send_forced(dir, full_hop(bank), 4);
    settle_short(dir);
    agg_held[dir] += 16;
    for (int bank = 0; bank < 4; bank++) begin
      set_aggregate(dir, agg_held[dir] + 1);
      send_forced(dir, full_hop(bank), 1);
      send_forced(dir, probe_hop((bank + 1) % 4), 1);
      for (polls = 0; polls < 10; polls++) begin
        reg_read(domain_base(dir) + OFS_AGG_COUNT, value);
        if (value != agg_held[dir] && value != agg_held[dir] + 1)
          model.fail($sformatf("dir %0d: aggregate count %0d after a bank %0d drop, expected %0d or %0d", dir,
                               value, bank, agg_held[dir], agg_held[dir] + 1));
        if (value == agg_held[dir]) break;
      end
      if (polls == 10) model.fail($sformatf("dir %0d: aggregate count never given back after a bank %0d drop", dir,
                                            bank));
      settle_short(dir);
      send_forced(dir, probe_hop((bank + 1) % 4), 1);
      settle_short(dir);
      agg_held[dir] += 1;
    end
    wait_settled();
    if (model.outstanding_total[dir] != agg_held[dir])
      model.fail($sformatf("dir %0d: %0d credits held after the give-back window, expected %0d", dir,
                           model.outstanding_total[dir], agg_held[dir]));
    check_aggregate("aggregate after the give-back window");
    model.sink_hold[dir] = 0;
    wait_quiet();
    set_aggregate(dir, 512);
  endtask

  // A packet directly behind another of its path that fills the budget, the source overdrawing by one beat
  task automatic overdraw(input int dir);
    plug_banks(dir);
    send_forced(dir, probe_hop(2), 11);
    send_forced(dir, probe_hop(2), 2);
    for (int index = 0; index < 5; index++) send_forced(dir, full_hop(3), 1);
    wait_settled();
    model.sink_hold[dir] = 0;
    wait_quiet();
  endtask

  // Floods of one-beat drops in one bank, alone, in runs against top drops, mixed with source mismatches, and
  // over all banks, with the destination stalled. rx_tready falls while a drop FIFO holds 4 records, and every
  // record must come back.
  longint flood_stalls [2][5];
  int     flood_runs [6] = '{2, 3, 4, 5, 6, 8};

  task automatic flood_bank(input int dir, input int bank);
    longint stalls_before;
    stalls_before = model.stall_cycles[dir];
    repeat (48) send_forced(dir, full_hop(bank), 1);
    foreach (flood_runs[index]) begin
      repeat (3) begin
        repeat (flood_runs[index]) send_forced(dir, full_hop(bank), 1);
        repeat (flood_runs[index]) send_forced(dir, 16'h015, 1);
      end
    end
    repeat (40) begin
      send_forced(dir, full_hop(bank), 1);
      send_forced(dir, alias_hop(bank), 1);
      send_forced(dir, 16'h015, 1);
    end
    wait_sent(dir);
    flood_stalls[dir][bank] = model.stall_cycles[dir] - stalls_before;
  endtask

  task automatic drop_flood(input int dir);
    longint stalls_before;
    plug_banks(dir);
    model.source_bypass[dir] = 0;
    for (int bank = 0; bank < 4; bank++) begin
      send_forced(dir, full_hop(bank), 4);
      send_forced(dir, probe_hop(bank), 2);
    end
    wait_settled();
    for (int bank = 0; bank < 4; bank++) flood_bank(dir, bank);
    stalls_before = model.stall_cycles[dir];
    repeat (48) begin
      for (int bank = 0; bank < 4; bank++) send_forced(dir, full_hop(bank), 1);
    end
    wait_sent(dir);
    flood_stalls[dir][4] = model.stall_cycles[dir] - stalls_before;
    wait_settled();
    check_aggregate("after the drop floods, slots held");
    model.note($sformatf("dir %0d: drop floods met %0d/%0d/%0d/%0d stalled cycles in banks 0-3, %0d over all banks",
                         dir, flood_stalls[dir][0], flood_stalls[dir][1], flood_stalls[dir][2],
                         flood_stalls[dir][3], flood_stalls[dir][4]));
    model.sink_hold[dir] = 0;
    wait_quiet();
  endtask

  // Counters at saturation. AB is driven with HEC drops, which return no credits, and BA with one-beat packets on
  // its cleared table, dropped as disabled. Both streams run back to back and side by side.
  localparam int SATURATION_NEAR  = DROPS_MAX - 1;
  localparam int SATURATION_AFTER = 16;
  localparam int SATURATION_AGAIN = 3;

  int saturation_cause [2] = '{CAUSE_HEC, CAUSE_DISABLED};

  task automatic drop_stream(input int dir, input int count);
    tb_packet packet;
    for (int index = 0; index < count; index++) begin
      while (model.source_queue[dir].size() >= 8) cycles(dir, 1);
      packet = model.new_packet(dir, 16'h123 + dir, $urandom_range(12));
      packet.bad_hec        = (saturation_cause[dir] == CAUSE_HEC);
      packet.ignore_credits = 1;
      model.send(packet);
    end
  endtask

  task automatic drop_streams(input int count);
    realtime start;
    longint  stalls [2];
    start = $realtime;
    for (int dir = 0; dir < 2; dir++) stalls[dir] = model.stall_cycles[dir];
    fork
      drop_stream(AB, count);
      drop_stream(BA, count);
    join
    wait_sent(AB);
    wait_sent(BA);
    model.note($sformatf("%0d drops a direction sent in %0.1f ns, %0d/%0d stalled cycles AB/BA", count,
                         $realtime - start, model.stall_cycles[AB] - stalls[AB],
                         model.stall_cycles[BA] - stalls[BA]));
    wait_quiet();
  endtask

  task automatic expect_drop_counter(input int dir, input int expected, input string what);
    logic [38:0] value;
    logic [15:0] address;
    int          cause;
    cause   = saturation_cause[dir];
    address = domain_base(dir) + OFS_DROPS + 16'(cause);
    if (model.counter_expected(dir, cause) != expected)
      model.fail($sformatf("%s: model expects %0d on dir %0d drop counter %0d, the run expects %0d", what,
                           model.counter_expected(dir, cause), dir, cause, expected));
    reg_read(address, value);
    if (value !== 39'(expected)) begin
      model.errors++;
      $error("%s: dir %0d drop counter %0d (0x%04h) reads 0x%04h, expected 0x%04h", what, dir, cause, address,
             value, expected);
    end
  endtask

  task automatic counter_saturation();
    // both domains reset, so all 14 counters start at 0 and the tables are clear
    for (int domain = 0; domain < 2; domain++) begin
      pulse_reset(domain, 5);
      wait_resumed(0, "saturation start");
      wait_resumed(1, "saturation start");
    end
    check_counters("saturation start");
    for (int dir = 0; dir < 2; dir++) expect_drop_counter(dir, 0, "saturation start");

    drop_streams(SATURATION_NEAR);
    for (int dir = 0; dir < 2; dir++) expect_drop_counter(dir, SATURATION_NEAR, "below saturation");
    drop_streams(1);
    for (int dir = 0; dir < 2; dir++) expect_drop_counter(dir, DROPS_MAX, "at saturation");
    drop_streams(SATURATION_AFTER);
    for (int dir = 0; dir < 2; dir++) expect_drop_counter(dir, DROPS_MAX, "past saturation");
    check_counters("past saturation");

    // each domain's reset clears its own counters only
    pulse_reset(0, 5);
    wait_resumed(0, "saturation");
    wait_resumed(1, "saturation");
    expect_drop_counter(AB, 0, "after the reset of domain A");
    expect_drop_counter(BA, DROPS_MAX, "after the reset of domain A");
    pulse_reset(1, 5);
    wait_resumed(1, "saturation");
    wait_resumed(0, "saturation");
    expect_drop_counter(BA, 0, "after the reset of domain B");

    drop_streams(SATURATION_AGAIN);
    for (int dir = 0; dir < 2; dir++) expect_drop_counter(dir, SATURATION_AGAIN, "after the resets");
  endtask

  task automatic run_drops();
    tb_packet    packet;
    int          hop_long;
    int          hop_small;
    int          hop_c;
    int          hop_d;
    int          hop_parity;
    int          hop_disabled;
    int          hop_slot;
    int          hop_slot_high;
    int          hop_alias;
    logic [38:0] value;

    power_on();
    hop_long     = 16'h010;
    hop_small    = 16'h011;
    hop_c        = 16'h012;
    hop_d        = 16'h013;
    hop_parity   = 16'h014;
    hop_disabled = 16'h015;
    hop_slot     = 16'h016;
    hop_alias    = 16'h017;
    hop_slot_high = 16'h018;
    for (int dir = 0; dir < 2; dir++) begin
      setup_path(dir, hop_long, 16'h710, 0, 0, 17, 0);
      setup_path(dir, hop_small, 16'h711, 0, 1, 8, 17);
      setup_path(dir, hop_c, 16'h712, 1, 0, 17, 0);
      setup_path(dir, hop_d, 16'h713, 2, 0, 17, 0);
      setup_path(dir, hop_alias, 16'h717, 0, 0, 17, 0);
      write_entry(dir, hop_parity, make_entry(16'h714, 1, 2, 8, 40, 1, 0, 0, 1));
      write_entry(dir, hop_disabled, make_entry(16'h715, 1, 3, 8, 50, 0, 0));
      // slots at and above PATHS are disabled
      write_entry(dir, hop_slot, make_entry(16'h716, 1, PATHS, 8, 60, 1, 0));
      write_entry(dir, hop_slot_high, make_entry(16'h718, 2, 31, 8, 70, 1, 1));
      model.source_bypass[dir] = 0;
    end

    // HEC, parity, disabled and malformed, each then normal packets
    for (int dir = 0; dir < 2; dir++) begin
      for (int index = 0; index < 3; index++) begin
        send_one(dir, hop_long, length_for(index + 1), packet);
        packet.bad_hec = 1;
        packet.ignore_credits = 1;
        packet.build(0);
      end
      for (int index = 0; index < 2; index++) begin
        send_one(dir, hop_parity, length_for(3), packet);
        packet.ignore_credits = 1;
      end
      for (int index = 0; index < 3; index++) begin
        send_one(dir, hop_disabled, length_for(index + 1), packet);
        packet.ignore_credits = 1;
        send_one(dir, hop_slot, length_for(2), packet);
        packet.ignore_credits = 1;
        send_one(dir, hop_slot_high, length_for(index + 2), packet);
        packet.ignore_credits = 1;
      end
      send_one(dir, hop_disabled, length_for(2), packet);
      packet.ignore_credits = 1;
      packet.malform = MAL_LAST_KEEP;
      packet.build(0);
      for (int kind = MAL_SHORT; kind <= MAL_MID_KEEP; kind++) begin
        send_one(dir, hop_long, length_for(4), packet);
        packet.malform = kind;
        packet.build(0);
      end
      send_many(dir, hop_long, 5, 1, 17);

      // thirteen malformed five-beat packets, then normal traffic
      for (int index = 0; index < 13; index++) begin
        send_one(dir, hop_small, length_for(5), packet);
        packet.malform = (index % 2) ? MAL_SHORT : MAL_LAST_KEEP;
        packet.build(0);
      end
      send_many(dir, hop_small, 10, 1, 8);
    end
    wait_quiet();
    check_aggregate("after malformed packets");
    check_counters("first causes");

    // aggregate budget below the path sum with the destination stalled
    for (int dir = 0; dir < 2; dir++) begin
      reg_write(domain_base(dir) + OFS_AGG, 39'd16);
      model.agg_budget[dir] = 16;
      send_one(dir, hop_long, length_for(17), packet);
      wait_quiet();
      reg_write(domain_base(dir) + OFS_AGG, 39'd24);
      model.agg_budget[dir] = 24;
      model.sink_hold[dir] = 1;
      send_one(dir, hop_long, length_for(17), packet);
      wait_settled();
      send_one(dir, hop_c, length_for(17), packet);
      wait_settled();
      send_one(dir, hop_d, length_for(10), packet);
      wait_settled();
      send_one(dir, hop_d, length_for(3), packet);
      wait_settled();
      send_one(dir, hop_c, length_for(6), packet);
      wait_settled();
      check_aggregate("aggregate with the destination stalled");
      model.sink_hold[dir] = 0;
      wait_quiet();
      reg_write(domain_base(dir) + OFS_AGG, 39'd512);
      model.agg_budget[dir] = 512;
    end

    // path budget and source mismatch with the destination stalled
    for (int dir = 0; dir < 2; dir++) begin
      model.sink_hold[dir] = 1;
      send_one(dir, hop_long, length_for(17), packet);
      wait_settled();
      send_one(dir, hop_long, length_for(17), packet);
      packet.ignore_credits = 1;
      wait_settled();
      send_one(dir, hop_alias, length_for(1), packet);
      wait_settled();
      model.sink_hold[dir] = 0;
      wait_quiet();
    end

    // second HopID on a slot while the first one's credits are still pending
    for (int dir = 0; dir < 2; dir++) begin
      for (int delay = 0; delay < 16; delay++) begin
        realtime seen;
        tb_packet first;
        send_one(dir, hop_long, length_for(3), first);
        seen = model.last_egress_time[dir];
        while (model.last_egress_time[dir] == seen) cycles(dir, 1);
        cycles(dir, delay);
        send_one(dir, hop_alias, length_for(1), packet);
        packet.optional = 1;
        packet.alt_cause = CAUSE_MISMATCH;
        wait_quiet();
      end
    end

    // flood of one-beat packets on disabled HopIDs while the banks drain
    for (int dir = 0; dir < 2; dir++) begin
      gen_paths[dir].delete();
      gen_paths[dir].push_back(hop_long);
      gen_paths[dir].push_back(hop_c);
      gen_paths[dir].push_back(hop_d);
      gen_min_beats[dir] = 1;
      gen_max_beats[dir] = 17;
      model.sink_stall_pct[dir] = 50;
      model.source_bypass[dir] = 1;
    end
    gen_on[AB] = 1;
    gen_on[BA] = 1;
    #800;
    gen_on[AB] = 0;
    gen_on[BA] = 0;
    for (int dir = 0; dir < 2; dir++) begin
      for (int index = 0; index < 150; index++) begin
        send_one(dir, (index % 2) ? hop_disabled : 16'h7A0 + index % 8, $urandom_range(12), packet);
        packet.ignore_credits = 1;
      end
    end
    #600;
    for (int dir = 0; dir < 2; dir++) model.sink_stall_pct[dir] = 0;
    wait_quiet();

    // records of 8 beats or more, the aggregate boundary and give-back, overdraw, drop floods
    for (int dir = 0; dir < 2; dir++) begin
      model.source_bypass[dir] = 0;
      setup_bank_paths(dir);
    end
    for (int dir = 0; dir < 2; dir++) begin
      big_records(dir);
      aggregate_boundary(dir);
      giveback_window(dir);
      aggregate_sequences(dir);
      overdraw(dir);
      drop_flood(dir);
    end
    check_counters("after the floods");

    // One-beat packets dropped in the bank for the path budget and at the top as disabled, back to back with
    // the destination stalled. rx_tready may fall for the drop FIFOs, which is a stall, and no record may be lost.
    for (int dir = 0; dir < 2; dir++) begin
      model.sink_hold[dir] = 1;
      model.source_bypass[dir] = 0;
      send_one(dir, hop_long, length_for(17), packet);
      send_one(dir, hop_small, length_for(8), packet);
      wait_settled();
      model.stall_cycles[dir] = 0;
      for (int index = 0; index < 120; index++) begin
        case (index % 4)
          0: send_one(dir, hop_long, $urandom_range(12), packet);
          1: send_one(dir, hop_disabled, $urandom_range(12), packet);
          2: send_one(dir, hop_small, $urandom_range(12), packet);
          default: send_one(dir, hop_alias, $urandom_range(12), packet);
        endcase
        packet.ignore_credits = 1;
      end
      wait_settled();
      model.note($sformatf("dir %0d: drop flood of 120 one-beat packets met %0d stalled cycles at the source", dir,
                           model.stall_cycles[dir]));
      model.sink_hold[dir] = 0;
      wait_quiet();
    end

    // closing checks of the causes above, then the counters from 0 to saturation
    model.final_check();
    check_counters("end of the drop causes");
    check_aggregate("end of the drop causes");
    counter_saturation();

    // malformed packets that load an idle slot, from a new power-on
    wait_quiet();
    power_on();
    load_release_cases();
    finish_run();
  endtask

  // ==========================================================================
  // Run: reconfiguration and bank moves (reconfig)
  // ==========================================================================

  // One busy slot per direction (AB in bank 1 slot 5, BA in bank 2 slot 6) behind a 17-beat plug packet in slot
  // 0 of the same bank, so that its packets stay in the bank while the egress is stalled. Each status register
  // of both kinds and domains is read at those slots and at neighbours that differ in one bit of the slot or the
  // bank, so a read of the wrong slot, kind or domain gives a different answer.
  int status_bank [2] = '{1, 2};
  int status_slot [2] = '{5, 6};

  function automatic bit status_busy(input int dir, input int bank, input int slot);
    return bank == status_bank[dir] && (slot == status_slot[dir] || slot == 0);
  endfunction

  task automatic status_read_all(input string what, input bit busy);
    logic [38:0] value;
    int          banks [2][$];
    int          slots [2][$];
    int          bit_expected;
    for (int dir = 0; dir < 2; dir++) begin
      banks[dir] = '{status_bank[dir], status_bank[dir], status_bank[dir], status_bank[dir], status_bank[dir] ^ 1,
                     status_bank[dir] ^ 2};
      slots[dir] = '{status_slot[dir], status_slot[dir] ^ 1, status_slot[dir] ^ 2, status_slot[dir] ^ 4,
                     status_slot[dir], status_slot[dir]};
    end
    for (int domain = 0; domain < 2; domain++) begin
      for (int kind = 0; kind < 2; kind++) begin
        // writer status holds the domain's own direction, reader status the other one
        int dir;
        dir = (kind == 0) ? domain : 1 - domain;
        for (int place = 0; place < 2; place++) begin
          foreach (banks[place][index]) begin
            logic [15:0] address;
            int          bank;
            int          slot;
            if (!busy && index != 0) continue;
            bank = banks[place][index];
            slot = slots[place][index];
            address = domain_base(domain) + ((kind == 0) ? OFS_WRITER : OFS_READER) + 16'(32 * bank + slot);
            reg_read(address, value);
            bit_expected = !(busy && status_busy(dir, bank, slot));
            if (value !== 39'(bit_expected))
              model.fail($sformatf("%s: %s status of domain %s, bank %0d slot %0d reads 0x%0h, expected %0d", what,
                                   (kind == 0) ? "writer" : "reader", (domain == 0) ? "A" : "B", bank, slot, value,
                                   bit_expected));
          end
        end
      end
    end
  endtask

  task automatic status_matrix();
    tb_packet packet;
    for (int dir = 0; dir < 2; dir++) begin
      setup_path(dir, 16'h040 + dir, 16'h640 + dir, status_bank[dir], status_slot[dir], 9, 110);
      setup_path(dir, 16'h042 + dir, 16'h642 + dir, status_bank[dir], 0, 17, 0);
      model.sink_hold[dir] = 1;
    end
    status_read_all("idle slots", 0);
    for (int dir = 0; dir < 2; dir++) begin
      send_one(dir, 16'h042 + dir, length_for(17), packet);
      send_one(dir, 16'h040 + dir, length_for(3), packet);
      send_one(dir, 16'h040 + dir, length_for(4), packet);
    end
    wait_settled();
    status_read_all("busy slots", 1);
    for (int dir = 0; dir < 2; dir++) model.sink_hold[dir] = 0;
    wait_quiet();
    status_read_all("drained slots", 0);
  endtask

  // A 17-beat plug in bank 0 holds the stalled egress, so bank 1's staging FIFO keeps exactly 6 beats, other
  // packets wait whole in the bank and the remaining slots stay empty. Every reader and writer status of bank 1
  // is then read. The staging tags advance by 6 from the first trial to the second and by 3 from the third to the
  // fourth, so each tag holds a slot of bit 2 set beside an empty slot, and the lone beat of its slot with later
  // reads behind it. Eight single packets then end a drain at each tag in turn.
  int staged_beats [4][8] = '{'{0, 0, 0, 0, 0, 2, 4, 0}, '{0, 0, 0, 0, 2, 0, 0, 4},
                              '{1, 1, 1, 1, 1, 1, 0, 0}, '{0, 0, 1, 1, 1, 1, 1, 1}};
  int unread_beats [4][8] = '{'{1, 0, 0, 5, 1, 0, 0, 1}, '{0, 1, 5, 0, 0, 1, 1, 0},
                              '{0, 0, 0, 0, 0, 0, 5, 0}, '{5, 0, 0, 0, 0, 0, 0, 0}};

  task automatic staging_send(input int beats [8]);
    tb_packet packet;
    for (int dir = 0; dir < 2; dir++) begin
      for (int slot = 0; slot < PATHS; slot++) begin
        if (beats[slot] != 0) send_one(dir, 16'h058 + slot, length_for(beats[slot]), packet);
      end
    end
    wait_settled();
  endtask

  task automatic staging_status();
    tb_packet    packet;
    logic [38:0] value;
    for (int dir = 0; dir < 2; dir++) begin
      setup_path(dir, 16'h050, 16'h650, 0, 0, 17, 0);
      for (int slot = 0; slot < PATHS; slot++)
        setup_path(dir, 16'h058 + slot, 16'h658 + slot, 1, slot, 8, 16 * slot);
    end

    for (int trial = 0; trial < 4; trial++) begin
      for (int dir = 0; dir < 2; dir++) begin
        model.sink_hold[dir] = 1;
        send_one(dir, 16'h050, length_for(17), packet);
      end
      wait_settled();
      staging_send(staged_beats[trial]);
      staging_send(unread_beats[trial]);
      for (int dir = 0; dir < 2; dir++) begin
        for (int slot = 0; slot < PATHS; slot++) begin
          bit want_reader;
          bit want_writer;
          want_reader = (staged_beats[trial][slot] == 0) && (unread_beats[trial][slot] == 0);
          want_writer = (unread_beats[trial][slot] == 0);
          reg_read(domain_base(1 - dir) + OFS_READER + 16'(32 + slot), value);
          if (value !== 39'(want_reader))
            model.fail($sformatf("staging trial %0d: dir %0d bank 1 slot %0d reader status 0x%0h, expected %0d",
                                 trial, dir, slot, value, want_reader));
          reg_read(domain_base(dir) + OFS_WRITER + 16'(32 + slot), value);
          if (value !== 39'(want_writer))
            model.fail($sformatf("staging trial %0d: dir %0d bank 1 slot %0d writer status 0x%0h, expected %0d",
                                 trial, dir, slot, value, want_writer));
        end
      end
      for (int dir = 0; dir < 2; dir++) model.sink_hold[dir] = 0;
      wait_quiet();
    end

    for (int slot = 0; slot < PATHS; slot++) begin
      for (int dir = 0; dir < 2; dir++) send_one(dir, 16'h058 + slot, length_for(1), packet);
      wait_quiet();
      for (int dir = 0; dir < 2; dir++) begin
        reg_read(domain_base(1 - dir) + OFS_READER + 16'(32 + slot), value);
        if (value !== 39'd1)
          model.fail($sformatf("dir %0d bank 1 slot %0d reader status 0x%0h after its packet left", dir, slot, value));
      end
    end
  endtask

  // A packet on a disabled path, and the path enabled again with a new budget in the next ring access without
  // waiting. The source keeps its credits by the records it receives and the budget difference, and ends at the
  // new budget exactly.
  task automatic records_at_enable();
    tb_packet packet;
    int       hop;
    for (int dir = 0; dir < 2; dir++) begin
      hop = 16'h048 + dir;
      setup_path(dir, hop, 16'h648 + dir, 3, 6, 10, 100);
      send_one(dir, hop, length_for(4), packet);
      wait_quiet();
      disable_path(dir, hop);
      send_one(dir, hop, length_for(3), packet);
      wait_sent(dir);
      setup_path(dir, hop, 16'h648 + dir, 3, 6, 12, 100);
      wait_quiet();
      if (model.credits[dir][hop] != 12)
        model.fail($sformatf("dir %0d HopID 0x%0h: %0d credits after re-enable with budget 12", dir, hop,
                             model.credits[dir][hop]));
      model.sink_hold[dir] = 1;
      send_one(dir, hop, length_for(5), packet);
      send_one(dir, hop, length_for(7), packet);
      wait_settled();
      model.sink_hold[dir] = 0;
      wait_quiet();
    end
  endtask

  task automatic run_reconfig();
    tb_packet    packet;
    logic [38:0] value;
    int          moves;
    int          hop;
    int          held;

    power_on();
    for (int dir = 0; dir < 2; dir++) begin
      for (int index = 0; index < 4; index++) setup_path(dir, 16'h020 + index, 16'h620 + index, index, 2, 17, 34);
      model.source_bypass[dir] = 0;
    end

    // bank moves by the sequence under traffic, keeping each out HopID
    for (int dir = 0; dir < 2; dir++) begin
      for (moves = 0; moves < 3; moves++) begin
        hop = 16'h020 + moves;
        send_many(dir, hop, 6, 1, 8);
        send_many(dir, 16'h023, 3, 1, 8);
        wait_sent(dir);
        disable_path(dir, hop);
        wait_slot_free(dir, moves, 2);
        setup_path(dir, hop, 16'h620 + moves, (moves + 1) % 4, 5 + moves, 17, 60);
        send_many(dir, hop, 6, 1, 8);
        wait_quiet();
      end
    end

    // move while the last packet waits in the egress with tx_tready low
    for (int dir = 0; dir < 2; dir++) begin
      hop = 16'h023;
      model.sink_hold[dir] = 1;
      send_one(dir, hop, length_for(4), packet);
      send_one(dir, hop, length_for(4), packet);
      wait_settled();
      if (model.required_pending[dir] != 2) model.note("case 3: a packet left before the egress was stalled");
      disable_path(dir, hop);
      for (int poll = 0; poll < 200; poll++) begin
        reg_read(domain_base(dir) + OFS_WRITER + 16'(32 * 3 + 2), value);
        if (value[0]) break;
      end
      held = 0;
      for (int poll = 0; poll < 4; poll++) begin
        reg_read(domain_base(1 - dir) + OFS_READER + 16'(32 * 3 + 2), value);
        if (value[0]) held++;
      end
      if (held != 0 && model.required_pending[dir] > 1)
        model.fail("reader drained reported while whole packets wait behind a stalled egress");
      model.sink_hold[dir] = 0;
      wait_slot_free(dir, 3, 2);
      setup_path(dir, hop, 16'h623, 0, 4, 17, 80);
      send_many(dir, hop, 5, 1, 8);
      wait_quiet();
    end

    status_matrix();
    staging_status();
    records_at_enable();

    // against the sequence: another HopID on a busy slot, and a rewrite of a busy entry
    for (int dir = 0; dir < 2; dir++) begin
      model.sink_hold[dir] = 1;
      setup_path(dir, 16'h030, 16'h630, 1, 4, 17, 90);
      send_one(dir, 16'h030, length_for(8), packet);
      send_one(dir, 16'h030, length_for(8), packet);
      wait_settled();
      setup_path(dir, 16'h031, 16'h631, 1, 4, 17, 90);
      send_one(dir, 16'h031, length_for(1), packet);
      wait_settled();
      setup_path(dir, 16'h030, 16'h632, 1, 4, 17, 90);
      send_one(dir, 16'h030, length_for(1), packet);
      wait_settled();
      model.sink_hold[dir] = 0;
      wait_quiet();
      send_one(dir, 16'h030, length_for(2), packet);
      wait_quiet();
      if (packet.out_hopid != 16'h632) model.fail("rewritten entry not used once the slot was idle");
    end
    finish_run();
  endtask

  // ==========================================================================
  // Run: register ring (ring)
  // ==========================================================================

  task automatic b2b_check(input string what, input logic [31:0] status, input logic [38:0] expected,
                           input bit check_data);
    logic [31:0] low;
    logic [31:0] high;
    if (status[0] || !status[1] || status[2] || status[3])
      model.fail($sformatf("ring: %s, second access ended with STATUS 0x%0h", what, status));
    if (check_data) begin
      local_read(REG_RDATA, low);
      local_read(REG_RDATA_HI, high);
      if ({high[6:0], low} !== expected)
        model.fail($sformatf("ring: %s, second read returned 0x%0h, expected 0x%0h", what, {high[6:0], low},
                             expected));
    end
    local_write(REG_STATUS, 32'hE);
  endtask

  task automatic ring_back_to_back();
    logic [38:0] first_entry;
    logic [38:0] second_entry;
    logic [38:0] written;
    logic [31:0] status;
    int          polls;
    int          hop_first;
    int          hop_second;
    int          hop_write;
    hop_first  = 16'h7E0;
    hop_second = 16'h7E1;
    hop_write  = 16'h7E2;
    first_entry  = make_entry(16'h2A1, 1, 3, 40, 17, 1, 0, 6);
    second_entry = make_entry(16'h54E, 2, 6, 23, 90, 0, 1, 1);
    write_entry(AB, hop_first, first_entry);
    write_entry(BA, hop_second, second_entry);
    for (int idle = 0; idle < 4; idle++) begin
      // read in A, then read in B
      back_to_back(command_word(0, domain_base(AB) + 16'(hop_first)), 32'h0,
                   command_word(0, domain_base(BA) + 16'(hop_second)), 32'h0, idle, polls, status);
      b2b_check($sformatf("read A then read B, %0d idle cycles", idle), status, second_entry, 1);

      // write in A, then read the same entry back
      written = make_entry(16'h100 + idle, idle, idle, 10 + idle, 3 * idle, 1, 0, 3);
      local_write(REG_WDATA_HI, {25'd0, written[38:32]});
      back_to_back(command_word(1, domain_base(AB) + 16'(hop_write)), written[31:0],
                   command_word(0, domain_base(AB) + 16'(hop_write)), 32'h0, idle, polls, status);
      b2b_check($sformatf("write A then read it back, %0d idle cycles", idle), status, written, 1);
      model.table_shadow[AB][hop_write] = written;

      // read in B, then write in B
      written = make_entry(16'h180 + idle, 3 - idle, idle + 1, 20 + idle, 5 * idle, 0, 1, 2);
      local_write(REG_WDATA_HI, {25'd0, written[38:32]});
      back_to_back(command_word(0, domain_base(BA) + 16'(hop_second)), 32'h0,
                   command_word(1, domain_base(BA) + 16'(hop_write)), written[31:0], idle, polls, status);
      b2b_check($sformatf("read B then write B, %0d idle cycles", idle), status, '0, 0);
      model.table_shadow[BA][hop_write] = written;
      if (idle == 0) model.note($sformatf("ring: first access of a pair done at poll %0d", polls));
    end
    wdata_hi_known = 0;
    reg_expect(domain_base(AB) + 16'(hop_write), model.table_shadow[AB][hop_write], "entry written back to back");
    reg_expect(domain_base(BA) + 16'(hop_write), model.table_shadow[BA][hop_write], "entry written back to back");
  endtask

  task automatic refused_frame(input logic [31:0] command, input logic [31:0] data, input string what);
    logic [31:0] word;
    ring_frame(command, data, word);
    if (word !== data) model.fail($sformatf("ring: %s returned 0x%08h for data word 0x%08h", what, word, data));
    local_read(REG_STATUS, word);
    if (word[0] || !word[2] || word[3])
      model.fail($sformatf("ring: STATUS 0x%0h after a %s, expected error set", word, what));
    local_write(REG_STATUS, 32'hE);
  endtask

  task automatic run_ring();
    logic [31:0] word;
    logic [38:0] value;
    logic [38:0] entry;
    bit          error;
    tb_packet    packet;

    power_on();
    cycles(2, 6);
    local_read(REG_ID, word);
    if (word !== ID_VALUE) model.fail($sformatf("ID reads 0x%08h", word));
    local_read(REG_STATUS, word);
    if (word[3:0] !== 4'h0) model.fail($sformatf("STATUS after reset reads 0x%0h", word));
    local_write(REG_WDATA_HI, 32'h55);
    local_read(REG_WDATA_HI, word);
    if (word[6:0] !== 7'h55) model.fail($sformatf("WDATA_HI reads 0x%0h", word));
    wdata_hi_known = 0;

    // frames for another node pass untouched and change nothing
    ring_frame(command_word(1, domain_base(AB) + 16'h005, 8'h1C), 32'h0000_ABCD, word);
    ring_frame(command_word(0, REG_ID, 8'h1C), 32'h1234_5678, word);
    if (word !== 32'h1234_5678) model.fail("read frame for another node was answered");
    local_read(REG_STATUS, word);
    if (word[3:0] !== 4'h0) model.fail("frame for another node changed STATUS");
    reg_expect(domain_base(AB) + 16'h005, 39'd0, "entry after a frame for another node");

    // entries read back whole, reserved bits included
    entry = make_entry(16'h5A5, 2, 7, 128, 127, 1, 1, 5);
    write_entry(AB, 16'h7FF, entry);
    reg_expect(domain_base(AB) + 16'h7FF, entry, "entry with reserved bits");
    entry = make_entry(16'h0F0, 1, 3, 12, 0, 0, 0, 3, 1);
    write_entry(BA, 16'h000, entry);
    reg_expect(domain_base(BA) + 16'h000, entry, "entry with bad parity");
    reg_write(domain_base(AB) + 16'h7FF, make_entry(16'h111, 0, 0, 129, 0, 1, 0), 1);
    reg_expect(domain_base(AB) + 16'h7FF, model.table_shadow[AB][16'h7FF], "entry after a refused write");

    // registers of both domains
    for (int dir = 0; dir < 2; dir++) begin
      reg_expect(domain_base(dir) + OFS_AGG, 39'd512, "aggregate budget at reset");
      reg_write(domain_base(dir) + OFS_AGG, 39'd300);
      reg_expect(domain_base(dir) + OFS_AGG, 39'd300, "aggregate budget written");
      reg_write(domain_base(dir) + OFS_AGG, 39'd512);
      reg_expect(domain_base(dir) + OFS_AGG_COUNT, 39'd0, "aggregate count idle");
      reg_expect(domain_base(dir) + OFS_WRITER + 16'd37, 39'd1, "writer status idle");
      reg_expect(domain_base(dir) + OFS_READER + 16'd101, 39'd1, "reader status drained");
      reg_expect(domain_base(dir) + OFS_WRITER + 16'(32 * 3 + PATHS - 1), 39'd1, "writer status of the last slot");
      reg_read(domain_base(dir) + OFS_WRITER + 16'(32 * 1 + PATHS), value, 1);
      reg_read(domain_base(dir) + OFS_READER + 16'(32 * 2 + 31), value, 1);
      reg_read(domain_base(dir) + 16'h0805, value, 1);
      reg_read(domain_base(dir) + 16'h0C00, value, 1);
    end

    // overrun: a remote command while busy is ignored
    reg_read(domain_base(AB) + 16'h7FF, entry);
    model.table_shadow[AB][16'h7FF] = entry;
    ring_word(1'b1, command_word(0, domain_base(AB) + 16'h7FF));
    ring_word(1'b0, 32'h0);
    ring_word(1'b1, command_word(1, domain_base(AB) + 16'h7FF));
    ring_word(1'b0, 32'h0);
    ring_quiet();
    for (int poll = 0; poll < 100; poll++) begin
      local_read(REG_STATUS, word);
      if (!word[0] && word[1]) break;
    end
    if (!word[3]) model.fail($sformatf("STATUS 0x%0h: no overrun after a command while busy", word));
    local_read(REG_RDATA, word);
    if (word !== model.table_shadow[AB][16'h7FF][31:0]) model.fail("read before the overrun returned wrong data");
    local_write(REG_STATUS, 32'hE);
    local_read(REG_STATUS, word);
    if (word[3:0] !== 4'h0) model.fail($sformatf("STATUS 0x%0h not cleared", word));
    reg_expect(domain_base(AB) + 16'h7FF, model.table_shadow[AB][16'h7FF], "entry after an ignored write");

    // refused frames: error set, data word passed unchanged, registers untouched
    refused_frame(command_word(0, 16'h0006), 32'h0600_0006, "read of an undecoded local address");
    refused_frame(command_word(1, 16'hC000), 32'h0C00_0C00, "write to an undecoded address");
    refused_frame(command_word(0, REG_TIME_SNAP), 32'h0500_0005, "read of TIME_SNAP");
    refused_frame(command_word(1, REG_ID), 32'h1D1D_1D1D, "write to ID");
    refused_frame(command_word(1, REG_RDATA), 32'h0202_0202, "write to RDATA");
    refused_frame(command_word(1, REG_RDATA_HI), 32'h0000_007F, "write to RDATA_HI");
    local_read(REG_ID, word);
    if (word !== ID_VALUE) model.fail($sformatf("ID reads 0x%08h after a refused write", word));
    local_read(REG_RDATA, word);
    if (word !== model.table_shadow[AB][16'h7FF][31:0]) model.fail("RDATA changed by a refused write");
    local_read(REG_RDATA_HI, word);
    if (word[6:0] !== model.table_shadow[AB][16'h7FF][38:32]) model.fail("RDATA_HI changed by a refused write");

    // a remote command sent in the cycle after STATUS.done is read is taken, not refused as an overrun
    ring_back_to_back();

    // refused remote commands, from a new power-on
    wait_quiet();
    power_on();
    remote_refusal_cases();

    // a little traffic so the run ends with counted packets
    setup_path(AB, 16'h040, 16'h140, 0, 0, 17, 0);
    setup_path(BA, 16'h040, 16'h140, 0, 0, 17, 0);
    snapshot();
    send_many(AB, 16'h040, 10, 1, 17);
    send_many(BA, 16'h040, 10, 1, 17);
    finish_run();
  endtask

  // ==========================================================================
  // Run: round robin by packet among slots and banks (fairness)
  // ==========================================================================

  task automatic fair_send(input int dir, input int index, input int beats);
    tb_packet packet;
    send_one(dir, path_hop(dir, index), length_for(beats), packet);
    model.fair_expect(dir, path_out(dir, index), index / PATHS, index % PATHS);
  endtask

  // With every slot backlogged and the egress stalled, the reader's round robin by packet lets at most
  // PATHS - 1 packets of other slots pass between two packets of a slot, and the egress at most three
  // packets of other banks between two packets of a bank.
  task automatic fair_phase(input int banks, input int rounds, input bit one_beat, input string what);
    for (int dir = 0; dir < 2; dir++) begin
      model.sink_hold[dir] = 1;
      model.fair_start(dir, PATHS - 1, banks - 1);
    end
    cycles(2, 2);
    for (int round = 0; round < rounds; round++) begin
      for (int slot = 0; slot < PATHS; slot++) begin
        for (int bank = 0; bank < banks; bank++) begin
          fair_send(AB, PATHS * bank + slot, one_beat ? 1 : (round + slot) % 5 + 1);
          fair_send(BA, PATHS * bank + slot, one_beat ? 1 : (round + slot) % 5 + 1);
        end
      end
    end
    wait_settled();
    model.sink_hold[AB] = 0;
    model.sink_hold[BA] = 0;
    wait_quiet();
    for (int dir = 0; dir < 2; dir++) begin
      model.note($sformatf("%s, dir %0d: at most %0d packets of other slots and %0d of other banks between two", what,
                           dir, model.fair_worst_slot[dir], model.fair_worst_bank[dir]));
      model.fair_stop(dir);
    end
  endtask

  task automatic run_fairness();
    power_on();
    setup_all_layout();
    model.source_bypass[AB] = 0;
    model.source_bypass[BA] = 0;
    snapshot();
    fair_phase(1, 5, 0, "one bank, packets of 1 to 5 beats");
    fair_phase(4, 15, 1, "four banks, one-beat packets");
    finish_run();
  endtask

  // ==========================================================================
  // Run: malformed packets at a slot load (load_release)
  // ==========================================================================

  task automatic send_malformed(input int dir, input int hopid, input int length, input int kind, input int beat,
                                output tb_packet packet);
    packet = model.new_packet(dir, hopid, length);
    packet.malform      = kind;
    packet.malform_beat = beat;
    model.send(packet);
  endtask

  // A good 5-beat packet leaves the slot idle with its write position 5 beats into the region. Packet M then
  // loads the slot and is dropped at its end, and G is taken in the cycle after M's last beat.
  task automatic load_malformed(input int dir, input int bank, input int slot, input int base, input int kind,
                                input int beat);
    int          hop;
    int          eights;
    int          total;
    string       what;
    string       records;
    logic [38:0] value;
    tb_packet    first;
    tb_packet    bad;
    tb_packet    good;
    hop  = 16'h0C0 + 16'h10 * bank + slot;
    what = $sformatf("dir %0d bank %0d slot %0d, M with %s on beat %0d", dir, bank, slot,
                     (kind == MAL_LAST_AT) ? "TLAST" : "TKEEP wrong", beat + 1);
    setup_path(dir, hop, 16'h5C0 + 16'h10 * bank + slot, bank, slot, 22, base);
    send_one(dir, hop, 70, first);
    wait_quiet();
    reg_read(domain_base(dir) + OFS_WRITER + 16'(32 * bank + slot), value);
    if (value !== 39'd1) model.fail($sformatf("%s: writer status 0x%0h before M, expected idle", what, value));

    model.record_hop[dir] = hop;
    model.record_log[dir].delete();
    send_malformed(dir, hop, 113, kind, beat, bad);
    send_one(dir, hop, 38, good);
    wait_quiet();
    model.record_hop[dir] = -1;

    if (bad.cause != CAUSE_MALFORMED) model.fail($sformatf("%s: M not judged malformed", what));
    if (good.t_header - bad.t_header > (bad.data.size() + 0.5) * model.period[dir])
      model.fail($sformatf("%s: G's header %0.3f ns after M's, not directly behind M's last beat", what,
                           good.t_header - bad.t_header));
    if (good.t_delivered == 0) model.fail($sformatf("%s: G never delivered", what));
    eights  = 0;
    total   = 0;
    records = "";
    foreach (model.record_log[dir][index]) begin
      total += model.record_log[dir][index];
      if (model.record_log[dir][index] == 8) eights++;
      records = {records, $sformatf(" %0d", model.record_log[dir][index])};
    end
    if (eights != 1 || total != 11)
      model.fail($sformatf("%s: credit records%s, expected one drop record of 8 and 3 freed credits", what, records));
    model.note($sformatf("%s: credit records%s", what, records));
  endtask

  // Packet M loads the idle slot and is cut by a reset of its destination domain. Once the reset domain has
  // resumed and its table is written again, packets on the same path and on a path of the reset domain in the
  // same bank must leave whole.
  task automatic load_cut_by_flush(input int dir, input int bank, input int cut_beat);
    int       domain;
    int       hop;
    int       back_hop;
    string    what;
    tb_packet packet;
    domain   = 1 - dir;
    hop      = 16'h100 + 16'h10 * bank + dir;
    back_hop = 16'h108 + 16'h10 * bank + dir;
    what     = $sformatf("dir %0d bank %0d slot 3, M cut after %0d beats", dir, bank, cut_beat);
    setup_path(dir, hop, 16'h600 + 16'h10 * bank + dir, bank, 3, 22, 0);
    setup_path(domain, back_hop, 16'h608 + 16'h10 * bank + dir, bank, 4, 22, 22);
    send_one(dir, hop, 70, packet);
    send_one(domain, back_hop, 70, packet);
    wait_quiet();

    send_one(dir, hop, 113, packet);
    for (int tries = 0; tries < 2000 && !model.source_pause[dir]; tries++) begin
      cycles(dir, 1);
      if (model.source_busy[dir] && model.source_beat[dir] >= cut_beat) model.source_pause[dir] = 1;
    end
    if (!model.source_pause[dir]) model.fail($sformatf("%s: M never reached the cut", what));
    send_one(dir, hop, 70, packet);
    send_one(dir, hop, 113, packet);
    send_one(dir, hop, 38, packet);
    pulse_reset(domain, 8);
    cycles(dir, 12);
    model.source_pause[dir] = 0;
    wait_resumed(domain, what);
    setup_path(domain, back_hop, 16'h608 + 16'h10 * bank + dir, bank, 4, 22, 22);
    send_one(domain, back_hop, 113, packet);
    send_one(domain, back_hop, 38, packet);
    wait_quiet();
  endtask

  // A bank left in a wrong state makes each later case wait out its time-out, so the run ends at the first error
  task automatic end_if_failed();
    if (model.errors != 0) finish_run();
  endtask

  task automatic load_release_cases();
    model.source_bypass[AB] = 0;
    model.source_bypass[BA] = 0;

    // the faulty beat is the fourth, then the fifth
    for (int dir = 0; dir < 2; dir++) begin
      load_malformed(dir, 1, 2, 60, MAL_KEEP_AT, 3);
      end_if_failed();
      load_malformed(dir, 2, 5, 100, MAL_LAST_AT, 3);
      end_if_failed();
      load_malformed(dir, 3, 6, 10, MAL_KEEP_AT, 4);
      end_if_failed();
      load_malformed(dir, 0, 1, 120, MAL_LAST_AT, 4);
      end_if_failed();
    end
    check_counters("after the malformed loads");
    check_aggregate("after the malformed loads");

    load_cut_by_flush(AB, 1, 1);
    end_if_failed();
    load_cut_by_flush(BA, 1, 5);
    end_if_failed();
    load_cut_by_flush(AB, 2, 5);
    end_if_failed();
    load_cut_by_flush(BA, 2, 1);
    end_if_failed();

    // one path a direction, a quarter of the packets malformed, the egress ready on 80% of cycles
    for (int dir = 0; dir < 2; dir++) begin
      setup_path(dir, 16'h1F0 + dir, 16'h7F0 + dir, 3 - 3 * dir, 4, 22, 64);
      gen_paths[dir].delete();
      gen_paths[dir].push_back(16'h1F0 + dir);
      gen_min_beats[dir] = 1;
      gen_max_beats[dir] = 17;
      gen_malformed_pct[dir] = 25;
      model.sink_stall_pct[dir] = 20;
      model.source_bypass[dir] = 1;
    end
    gen_on[AB] = 1;
    gen_on[BA] = 1;
    #4000;
    gen_on[AB] = 0;
    gen_on[BA] = 0;
    wait_sent(AB);
    wait_sent(BA);
    for (int dir = 0; dir < 2; dir++) begin
      model.sink_stall_pct[dir] = 0;
      gen_malformed_pct[dir] = 0;
      model.note($sformatf("dir %0d: %0d malformed drops among %0d packets delivered", dir,
                           model.drops_expected[dir][CAUSE_MALFORMED], model.delivered_packets[dir]));
    end
  endtask

  task automatic run_load_release();
    power_on();
    load_release_cases();
    finish_run();
  endtask

  // ==========================================================================
  // Run: refused remote commands (remote_refusal)
  // ==========================================================================

  // A refused command, a STATUS read if asked, and a permitted read, each frame directly behind the one before.
  // The refusal sets error without busy, and the read is then performed.
  task automatic refusal_then_read(input bit write, input logic [15:0] address, input bit status_read,
                                   input logic [15:0] read_address, input logic [38:0] read_value);
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    int          status_index;
    int          last_index;
    string       what;
    what = $sformatf("remote_refusal: %s of 0x%04h", write ? "write" : "read", address);
    while (request_pending) @(posedge clk_cfg);
    ring_word(1'b1, command_word(write, address));
    ring_word(1'b0, {address, ~address});
    if (status_read) begin
      ring_word(1'b1, command_word(0, REG_STATUS));
      ring_word(1'b0, 32'h0);
      status_index = ring_sent - 1;
    end
    ring_word(1'b1, command_word(0, read_address));
    ring_word(1'b0, 32'h0);
    last_index = ring_sent - 1;
    ring_quiet();
    for (int wait_count = 0; wait_count < 20 && ring_returned.size() <= last_index; wait_count++) @(posedge clk_cfg);
    if (status_read) begin
      status = ring_returned[status_index];
      if (status[0] !== 1'b0 || status[2] !== 1'b1)
        model.fail($sformatf("%s: STATUS 0x%0h right after its frame, expected error without busy", what, status));
    end
    status_settled(what, status);
    if (status[3:0] !== 4'b0110)
      model.fail($sformatf("%s, then a read of 0x%04h: STATUS 0x%0h, expected 0x6 (done and error)", what,
                           read_address, status));
    local_read(REG_RDATA, low);
    local_read(REG_RDATA_HI, high);
    if ({high[6:0], low} !== read_value)
      model.fail($sformatf("%s, then a read of 0x%04h: read returned 0x%0h, expected 0x%0h", what, read_address,
                           {high[6:0], low}, read_value));
    local_write(REG_STATUS, 32'hE);
  endtask

  task automatic remote_refusal_cases();
    logic [15:0] read_only [$];
    logic [15:0] undecoded [$];
    logic [15:0] read_address [4];
    logic [38:0] read_value [4];
    int          turn;
    int          next;
    tb_packet    packet;

    wait_resumed(0, "remote_refusal");
    wait_resumed(1, "remote_refusal");

    // a write to the aggregate count and a read of the budget directly behind it, then with a STATUS read between
    refusal_then_read(1, domain_base(0) + OFS_AGG_COUNT, 0, domain_base(0) + OFS_AGG, 39'd512);
    refusal_then_read(1, domain_base(0) + OFS_AGG_COUNT, 1, domain_base(0) + OFS_AGG, 39'd512);

    // permitted writes and reads
    for (int dir = 0; dir < 2; dir++) begin
      write_entry(dir, 16'h2A5, make_entry(16'h3C3 + dir, 2, 5, 19, 77, 0, 1, 6));
      reg_expect(domain_base(dir) + 16'h2A5, model.table_shadow[dir][16'h2A5], "table entry written");
      set_aggregate(dir, 400 + 13 * dir);
      reg_expect(domain_base(dir) + OFS_AGG, 39'(400 + 13 * dir), "aggregate budget written");
      reg_expect(domain_base(dir) + OFS_AGG_COUNT, 39'd0, "aggregate count");
      reg_expect(domain_base(dir) + OFS_WRITER, 39'd1, "writer status of bank 0 slot 0");
      reg_expect(domain_base(dir) + OFS_READER + 16'(32 * 3 + PATHS - 1), 39'd1, "reader status of the last slot");
      reg_expect(domain_base(dir) + OFS_OFFSET, 39'd0, "time offset [31:0]");
      reg_expect(domain_base(dir) + OFS_OFFSET + 16'd1, 39'd0, "time offset [63:32]");
    end
    check_counters("drop counters after power-on");
    read_address[0] = domain_base(0) + OFS_AGG;
    read_value[0]   = 39'd400;
    read_address[1] = domain_base(1) + 16'h2A5;
    read_value[1]   = model.table_shadow[1][16'h2A5];
    read_address[2] = domain_base(1) + OFS_AGG;
    read_value[2]   = 39'd413;
    read_address[3] = domain_base(0) + 16'h2A5;
    read_value[3]   = model.table_shadow[0][16'h2A5];

    // read-only registers written, and undecoded addresses read and written, in both domains
    read_only.push_back(OFS_AGG_COUNT);
    for (int cause = 0; cause < 7; cause++) read_only.push_back(OFS_DROPS + 16'(cause));
    for (int bank = 0; bank < 4; bank++) begin
      read_only.push_back(OFS_WRITER + 16'(32 * bank));
      read_only.push_back(OFS_WRITER + 16'(32 * bank + PATHS - 1));
      read_only.push_back(OFS_READER + 16'(32 * bank));
      read_only.push_back(OFS_READER + 16'(32 * bank + PATHS - 1));
    end
    read_only.push_back(OFS_OFFSET);
    read_only.push_back(OFS_OFFSET + 16'd1);
    undecoded = '{16'h0802, 16'h080F, 16'h0817, 16'h081F, 16'h0980, 16'h09FF, 16'h0A80, 16'h0AFF, 16'h0B02,
                  16'h0BFF, 16'h0C00, 16'h1000, 16'h3FFF};
    for (int bank = 0; bank < 4; bank++) begin
      if (PATHS < 32) undecoded.push_back(OFS_WRITER + 16'(32 * bank + PATHS));
      undecoded.push_back(OFS_READER + 16'(32 * bank + 31));
    end
    turn = 0;
    for (int domain = 0; domain < 2; domain++) begin
      foreach (read_only[index]) begin
        next = turn++ % 4;
        refusal_then_read(1, domain_base(domain) + read_only[index], 1, read_address[next], read_value[next]);
      end
      foreach (undecoded[index]) begin
        for (int write = 0; write < 2; write++) begin
          next = turn++ % 4;
          refusal_then_read(write, domain_base(domain) + undecoded[index], 1, read_address[next], read_value[next]);
        end
      end
    end
    refusal_then_read(1, 16'hC000, 1, read_address[0], read_value[0]);
    refusal_then_read(0, 16'hFFFF, 1, read_address[1], read_value[1]);
    refusal_then_read(0, REG_TIME_SNAP, 1, read_address[2], read_value[2]);
    refusal_then_read(1, REG_ID, 1, read_address[3], read_value[3]);
    for (int dir = 0; dir < 2; dir++)
      reg_expect(domain_base(dir) + 16'h2A5, model.table_shadow[dir][16'h2A5], "table entry after the refusals");
    check_counters("drop counters after the refusals");
    check_aggregate("aggregate count after the refusals");

    // refusals to domain A in its clear walk; a read of A waits for the walk's end
    pulse_reset(0, 5);
    cycles(0, 40);
    refusal_then_read(1, domain_base(0) + OFS_AGG_COUNT, 1, domain_base(1) + OFS_AGG, 39'd413);
    refusal_then_read(0, domain_base(0) + 16'h0C00, 1, domain_base(0) + OFS_AGG, 39'd512);
    wait_resumed(0, "remote_refusal");
    wait_resumed(1, "remote_refusal");

    // read-only registers with packets held in a slot
    for (int dir = 0; dir < 2; dir++) begin
      setup_path(dir, 16'h2B0, 16'h6B0, 2, 1, 17, 0);
      model.sink_hold[dir] = 1;
      send_one(dir, 16'h2B0, length_for(17), packet);
    end
    wait_settled();
    check_aggregate("aggregate count with a packet held");
    for (int dir = 0; dir < 2; dir++) begin
      reg_expect(domain_base(dir) + OFS_WRITER + 16'(32 * 2 + 1), 39'd0, "writer status of a busy slot");
      model.sink_hold[dir] = 0;
    end
  endtask

  task automatic run_remote_refusal();
    power_on();
    remote_refusal_cases();
    finish_run();
  endtask

  // ==========================================================================
  // Run: paths on the upper slots (high_slots)
  // ==========================================================================

  // One path per bank and direction on each slot from 8 up, or from 0 when PATHS is 8, with budgets spread
  // over 17 to 128 and four packets of Length 0 to 255 on each. Then every slot of every bank at once.
  task automatic run_high_slots();
    int       first_slot;
    int       rounds;
    int       share;
    int       length;
    tb_packet packet;
    first_slot = (PATHS > 8) ? 8 : 0;
    rounds     = PATHS - first_slot;
    power_on();
    if (first_slot == 0) model.note("high_slots: PATHS is 8, so slots 0 to 7 are run");
    else model.note($sformatf("high_slots: PATHS is %0d, slots 8 to %0d are run", PATHS, PATHS - 1));
    model.source_bypass[AB] = 1;
    model.source_bypass[BA] = 1;

    for (int round = 0; round < rounds && model.errors == 0; round++) begin
      for (int dir = 0; dir < 2; dir++) begin
        for (int bank = 0; bank < 4; bank++)
          setup_path(dir, 16'h0E0 + bank, 16'h400 + 16'h10 * round + bank, bank, first_slot + round,
                     17 + (111 * (4 * round + bank)) / (4 * rounds - 1), (37 * round + 32 * bank + 11 * dir) % 128);
      end
      for (int index = 0; index < 4; index++) begin
        for (int bank = 0; bank < 4; bank++) begin
          for (int dir = 0; dir < 2; dir++) begin
            length = (index == 0) ? 0 : (index == 1) ? 255 : $urandom_range(255);
            send_one(dir, 16'h0E0 + bank, length, packet);
          end
        end
      end
      wait_quiet();
    end

    // every slot at once, 128 / PATHS beats each, random traffic with egress stalls
    if (model.errors == 0) begin
      share = 128 / PATHS;
      for (int dir = 0; dir < 2; dir++) begin
        gen_paths[dir].delete();
        for (int bank = 0; bank < 4; bank++) begin
          for (int slot = 0; slot < PATHS; slot++) begin
            setup_path(dir, 16'h200 + PATHS * bank + slot, 16'h600 + PATHS * bank + slot, bank, slot, share,
                       share * slot, slot % 8 == 7);
            gen_paths[dir].push_back(16'h200 + PATHS * bank + slot);
          end
        end
        gen_min_beats[dir] = 1;
        gen_max_beats[dir] = (share < 17) ? share : 17;
        gen_bubble[dir] = 10;
        model.sink_stall_pct[dir] = 20;
      end
      snapshot();
      gen_on[AB] = 1;
      gen_on[BA] = 1;
      #3000;
      gen_on[AB] = 0;
      gen_on[BA] = 0;
      wait_sent(AB);
      wait_sent(BA);
      for (int dir = 0; dir < 2; dir++) model.sink_stall_pct[dir] = 0;
    end
    finish_run();
  endtask

  // ==========================================================================
  // Run selection and watchdog
  // ==========================================================================

  // Each run has its own process, so the simulator builds each as a separate routine rather than one very
  // large one, which keeps the bench's compile time down.
  localparam string RUNS [15] = '{"workload", "reset_a", "reset_b", "reset_cfg", "single_beat", "regions",
                                  "timesync", "drops", "reconfig", "ring", "fairness", "flush", "load_release",
                                  "remote_refusal", "high_slots"};

  function automatic bit selected(input string name);
    string chosen;
    if (!$value$plusargs("test=%s", chosen)) chosen = "workload";
    return chosen == name;
  endfunction

  initial begin
    bit known;
    known = 0;
    foreach (RUNS[index]) known |= selected(RUNS[index]);
    $display("bench: run %s", test_name);
    void'($urandom(seed));
    if (crc8(8'h01, 8'h00, 8'h00) != 8'h6B || crc8(8'h12, 8'h34, 8'h56) != 8'h7C)
      model.fail("bench HEC function disagrees with the specification's vectors");
    if (!known) begin
      $display("BENCH FAIL unknown test %s", test_name);
      $finish;
    end
  end

  // Gate-level runs start from random and all-ones states. The design's own assertions would judge registers
  // before any reset has reached them, so they stay off from time 0 until power_on has released every reset.
  initial $assertoff(0, dut);

  initial if (selected("workload")) run_workload();
  initial if (selected("reset_a")) run_reset(0);
  initial if (selected("reset_b")) run_reset(1);
  initial if (selected("reset_cfg")) run_reset_cfg();
  initial if (selected("single_beat")) run_single_beat();
  initial if (selected("regions")) run_regions();
  initial if (selected("timesync")) run_timesync();
  initial if (selected("drops")) run_drops();
  initial if (selected("reconfig")) run_reconfig();
  initial if (selected("ring")) run_ring();
  initial if (selected("fairness")) run_fairness();
  initial if (selected("flush")) run_flush();
  initial if (selected("load_release")) run_load_release();
  initial if (selected("remote_refusal")) run_remote_refusal();
  initial if (selected("high_slots")) run_high_slots();

  initial begin
    #(selected("drops") ? 200000 : (selected("flush") || selected("high_slots")) ? 160000 : 80000);
    $display("BENCH FAIL watchdog: %s still running at %0.1f ns", test_name, $realtime);
    $finish;
  end

endmodule
