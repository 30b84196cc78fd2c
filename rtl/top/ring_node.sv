// ============================================================================
// ring_node.sv  Register ring node, local registers and remote access
// ============================================================================

module ring_node #(
  parameter logic [7:0] NODE_ID = 8'h1D,
  parameter int         PATHS   = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // ring
  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [31:0] ring_out_data,

  // remote access, address and data held through the handshake
  output logic        a_req,
  output logic        b_req,
  output logic [13:0] access_addr,
  output logic        access_write,
  output logic [38:0] access_wdata,
  input  logic        a_ack_async,
  input  logic        a_error,
  input  logic [38:0] a_rdata,
  input  logic        b_ack_async,
  input  logic        b_error,
  input  logic [38:0] b_rdata,
  input  logic        a_reset_async,
  input  logic        b_reset_async,

  // time snapshot, error held with the acknowledge
  output logic        snap_req,
  input  logic        snap_ack_async,
  input  logic        snap_error,
  input  logic        a_held_async,
  input  logic        b_held_async
);

  localparam logic [31:0] ID_VALUE = 32'h47494442;

  localparam logic [15:0] ADDR_ID        = 16'h0000;
  localparam logic [15:0] ADDR_STATUS    = 16'h0001;
  localparam logic [15:0] ADDR_RDATA     = 16'h0002;
  localparam logic [15:0] ADDR_RDATA_HI  = 16'h0003;
  localparam logic [15:0] ADDR_WDATA_HI  = 16'h0004;
  localparam logic [15:0] ADDR_TIME_SNAP = 16'h0005;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    WAIT_SNAP,
    WAIT_LOW
  } state_t;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic a_ack;
  logic b_ack;
  logic a_reset;
  logic b_reset;
  logic snap_ack;
  logic a_held;
  logic b_held;

  sync_2ff #(.WIDTH(7)) u_sync (
    .clk (clk),
    .d   ({a_ack_async, b_ack_async, a_reset_async, b_reset_async, snap_ack_async, a_held_async, b_held_async}),
    .q   ({a_ack, b_ack, a_reset, b_reset, snap_ack, a_held, b_held})
  );

  // ==========================================================================
  // Frame decode
  // ==========================================================================

  logic        expect_data;
  logic        command_mine;
  logic        command_write;
  logic [15:0] command_addr;
  logic        data_word;
  logic        command_snap;
  logic        command_local;
  logic        command_remote;
  logic        command_read_only;
  logic        local_refused;

  // Decoding starts at a first word after reset, so a data word in flight
  // during a reset is never taken as a command. Bits 22:16 are ignored.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_data  <= 1'b0;
      command_mine <= 1'b0;
    end else if (ring_in_valid) begin
      if (expect_data) begin
        expect_data <= 1'b0;
      end else if (ring_in_first) begin
        expect_data  <= 1'b1;
        command_mine <= ring_in_data[31:24] == NODE_ID;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ring_in_valid && !expect_data && ring_in_first) begin
      command_write <= ring_in_data[23];
      command_addr  <= ring_in_data[15:0];
    end
  end

  // A read of TIME_SNAP and a write to a read-only local register are
  // refused here and pass their data word unchanged.
  assign data_word         = rst_n && ring_in_valid && expect_data && command_mine;
  assign command_snap      = command_addr == ADDR_TIME_SNAP;
  assign command_local     = command_addr <= ADDR_WDATA_HI;
  assign command_remote    = command_addr[15:14] == 2'b01 || command_addr[15:14] == 2'b10
                          || (command_snap && command_write);
  assign command_read_only = command_addr == ADDR_ID || command_addr == ADDR_RDATA || command_addr == ADDR_RDATA_HI;
  assign local_refused     = command_write ? (command_local && command_read_only) : command_snap;

  // ==========================================================================
  // Local registers
  // ==========================================================================

  state_t      state;
  logic        report;
  logic        snapping;
  logic        busy;
  logic        done;
  logic        error;
  logic        overrun;
  logic [38:0] rdata;
  logic [6:0]  wdata_high;
  logic [31:0] local_value;

  assign busy = state != IDLE;

  always_comb begin
    case (command_addr)
      ADDR_ID:       local_value = ID_VALUE;
      ADDR_STATUS:   local_value = {28'd0, overrun, error, done, busy};
      ADDR_RDATA:    local_value = rdata[31:0];
      ADDR_RDATA_HI: local_value = {25'd0, rdata[38:32]};
      ADDR_WDATA_HI: local_value = {25'd0, wdata_high};
      default:       local_value = '0;
    endcase
  end

  // ==========================================================================
  // Forwarding, no reset
  // ==========================================================================

  always_ff @(posedge clk) begin
    ring_out_valid <= ring_in_valid;
    ring_out_first <= ring_in_first;
    if (data_word && !command_write && command_local) begin
      ring_out_data <= local_value;
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // ==========================================================================
  // Remote access
  // ==========================================================================

  logic start;
  logic refuse;
  logic target_b;
  logic remote_writable;
  logic remote_read_only;
  logic remote_refused;
  logic budget_bad;
  logic slot_bad;
  logic finish;
  logic finish_error;

  // Remote map of a domain: the table entries and the aggregate budget are
  // writable; the aggregate count, drop counters 0 to 6, slot status and the
  // time offset are read only; every other address is undecoded. An
  // undecoded address, a write to a read-only register, a slot status
  // address with a slot of PATHS or more and a table write with a budget
  // above 128 are refused without starting an access.
  assign start            = data_word && command_remote && !busy;
  assign target_b         = command_addr[15];
  assign remote_writable  = command_addr[13:11] == 3'b000 || command_addr[13:0] == 14'h0800;
  assign remote_read_only = command_addr[13:0] == 14'h0801
                         || (command_addr[13:3] == 11'h102 && command_addr[2:0] != 3'd7)
                         || command_addr[13:7] == 7'h12 || command_addr[13:7] == 7'h14
                         || command_addr[13:1] == 13'h0580;
  assign budget_bad       = command_write && command_addr[13:11] == 3'b000 && ring_in_data[25:18] > 8'd128;
  assign slot_bad         = (command_addr[13:7] == 7'h12 || command_addr[13:7] == 7'h14) && command_addr[4:0] >= 5'(PATHS);
  assign remote_refused   = command_write ? !remote_writable : !(remote_writable || remote_read_only);
  assign refuse           = command_snap ? (a_reset || b_reset)
                          : (remote_refused || budget_bad || slot_bad || (target_b ? b_reset : a_reset));

  // held across the crossing, so kept through a ring reset
  always_ff @(posedge clk) begin
    if (start) begin
      access_addr  <= command_addr[13:0];
      access_write <= command_write;
      access_wdata <= {wdata_high, ring_in_data};
    end
  end

  // A domain reset ends an access or a snapshot at once with error. The
  // domain answers a request that it has not taken with an error as well.
  always_comb begin
    finish       = 1'b0;
    finish_error = 1'b0;
    if (state == WAIT_SNAP) begin
      finish       = snap_ack || a_reset || b_reset;
      finish_error = !snap_ack || snap_error || a_reset || b_reset;
    end
    if (state == WAIT_ACK) begin
      if (a_req && a_ack) begin
        finish       = 1'b1;
        finish_error = a_error;
      end else if (b_req && b_ack) begin
        finish       = 1'b1;
        finish_error = b_error;
      end else if ((a_req && a_reset) || (b_req && b_reset)) begin
        finish       = 1'b1;
        finish_error = 1'b1;
      end
    end
  end

  // After a ring reset the node first waits for both acknowledges to fall.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state    <= WAIT_LOW;
      a_req    <= 1'b0;
      b_req    <= 1'b0;
      snap_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start && !refuse) begin
            if (command_snap) begin
              state    <= WAIT_SNAP;
              snap_req <= 1'b1;
            end else begin
              state <= WAIT_ACK;
              a_req <= !target_b;
              b_req <= target_b;
            end
          end
        end
        WAIT_ACK: begin
          if (finish) begin
            state <= WAIT_LOW;
            a_req <= 1'b0;
            b_req <= 1'b0;
          end
        end
        WAIT_SNAP: begin
          if (finish) begin
            state    <= WAIT_LOW;
            snap_req <= 1'b0;
          end
        end
        default: begin
          if (!a_ack && !b_ack && !snap_ack) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // status, read data and write data high bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done       <= 1'b0;
      error      <= 1'b0;
      overrun    <= 1'b0;
      wdata_high <= '0;
      rdata      <= '0;
    end else begin
      if (data_word && command_write && command_addr == ADDR_STATUS) begin
        done    <= done && !ring_in_data[1];
        error   <= error && !ring_in_data[2];
        overrun <= overrun && !ring_in_data[3];
      end
      if (data_word && command_write && command_addr == ADDR_WDATA_HI) begin
        wdata_high <= ring_in_data[6:0];
      end
      if (data_word && !command_local && !command_remote && !command_snap) begin
        done  <= done || !busy;
        error <= 1'b1;
      end
      if (data_word && local_refused) begin
        error <= 1'b1;
      end
      if (data_word && command_remote && busy) begin
        overrun <= 1'b1;
      end
      if (start) begin
        done <= refuse;
        if (refuse) begin
          error <= 1'b1;
        end
      end
      if (finish && finish_error) begin
        error <= 1'b1;
      end
      if (state == WAIT_LOW && snapping && (a_reset || b_reset || !a_held || !b_held)) begin
        error <= 1'b1;
      end
      if (state == WAIT_LOW && report && !a_ack && !b_ack && !snap_ack) begin
        done <= 1'b1;
      end
      if (finish && !finish_error && !access_write) begin
        rdata <= a_req ? a_rdata : b_rdata;
      end
    end
  end

  // Done is raised once the acknowledge has fallen, so it implies not busy.
  // A domain reset seen before a snapshot reports done still makes it fail,
  // because the reset domain's offset is then 0. The held flags stay low
  // from a reset to the next offset update, so a short reset is not missed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report   <= 1'b0;
      snapping <= 1'b0;
    end else if (start && !refuse) begin
      report   <= 1'b1;
      snapping <= command_snap;
    end else if (state == WAIT_LOW && !a_ack && !b_ack && !snap_ack) begin
      report   <= 1'b0;
      snapping <= 1'b0;
    end
  end

endmodule
