// ============================================================================
// bank_writer.sv  Source-side write, per-path check and freed beats
// ============================================================================

module bank_writer
  import gulch_pkg::*;
#(
  parameter int PATHS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   flush,
  input  logic                   clear,

  // write bus
  input  logic                   wr_valid,
  input  logic                   wr_first,
  input  logic                   wr_last,
  input  logic                   wr_error,
  input  logic [127:0]           wr_data,
  input  logic [4:0]             wr_slot,
  input  logic [4:0]             wr_size,
  input  logic [10:0]            wr_src_hopid,
  input  logic [10:0]            wr_out_hopid,
  input  logic [6:0]             wr_base,
  input  logic [7:0]             wr_budget,
  input  logic                   wr_tsync,

  // buffer write port
  output logic                   buffer_write,
  output logic [6:0]             buffer_addr,
  output logic [127:0]           buffer_data,

  // counts across the crossing
  output logic [PATHS-1:0][7:0]  packet_count,
  input  logic [PATHS-1:0][7:0]  beat_gray,

  // slot registers, held data for the reader
  output logic [PATHS-1:0][10:0] slot_out_hopid,
  output logic [PATHS-1:0]       slot_tsync,
  output logic [PATHS-1:0][6:0]  slot_base,
  output logic [PATHS-1:0][7:0]  slot_budget,
  output logic [PATHS-1:0]       slot_restart,

  // credit return
  output logic                   drop_valid,
  output logic [10:0]            drop_hopid,
  output logic [4:0]             drop_count,
  output logic [1:0]             drop_cause,
  output logic [PATHS-1:0][7:0]  pending,
  output logic [PATHS-1:0]       pending_valid,
  output logic [PATHS-1:0]       pending_valid_next,
  output logic [PATHS-1:0][10:0] slot_src_hopid,
  input  logic [PATHS-1:0]       take,

  // status
  input  logic [PATHS-1:0]       stat_hit,
  output logic                   stat_idle,
  output logic                   idle
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic                  b0_valid;
  logic                  b0_first;
  logic                  b0_last;
  logic                  b0_error;
  logic [127:0]          b0_data;
  logic [4:0]            b0_slot;
  logic [4:0]            b0_size;
  logic [10:0]           b0_src_hopid;
  logic [10:0]           b0_out_hopid;
  logic [6:0]            b0_base;
  logic [7:0]            b0_budget;
  logic                  b0_tsync;

  logic                  b1_valid;
  logic                  b1_first;
  logic                  b1_last;
  logic                  b1_error;
  logic [127:0]          b1_data;
  logic [4:0]            b1_slot;
  logic [PATHS-1:0]      b1_hit;
  logic [4:0]            b1_size;
  logic [10:0]           b1_src_hopid;
  logic [10:0]           b1_out_hopid;
  logic [6:0]            b1_base;
  logic [7:0]            b1_budget;
  logic                  b1_tsync;
  logic                  b1_entry_fits;
  logic [8:0]            b1_limit;
  logic                  b1_busy;
  logic                  b1_src_differs;
  logic [6:0]            b1_slot_base;
  logic [7:0]            b1_slot_budget;
  logic [6:0]            b1_slot_offset;
  logic [6:0]            b1_slot_addr;

  logic [1:0]            flush_delay;
  logic                  flush_late;

  logic [PATHS-1:0][7:0] consumed;
  logic [PATHS-1:0][7:0] freed_late;
  logic [PATHS-1:0][7:0] seen;
  logic [PATHS-1:0][6:0] write_offset;
  logic [PATHS-1:0]      restart_armed;

  logic                  packet_active;
  logic [PATHS-1:0]      packet_hit;
  logic [4:0]            packet_size;
  logic [10:0]           packet_src_hopid;
  logic [6:0]            packet_offset;
  logic [6:0]            packet_addr;
  logic [6:0]            packet_base;
  logic [7:0]            packet_budget;

  logic [PATHS-1:0]      b0_hit;
  logic [PATHS-1:0]      busy;
  logic                  b0_busy;
  logic [10:0]           b0_slot_src;
  logic [6:0]            b0_slot_base;
  logic [7:0]            b0_slot_budget;
  logic [6:0]            b0_slot_offset;
  logic                  same_header;
  logic                  same_commit;
  logic                  forward;
  logic [10:0]           src_ahead;
  logic [6:0]            base_ahead;
  logic [7:0]            budget_ahead;

  logic [7:0]            consumed_sel;
  logic [7:0]            freed_sel;

  logic                  header;
  logic                  fits;
  logic                  mismatch;
  logic                  accept;
  logic                  accept_error;
  logic                  accept_add;
  logic                  drop_budget;
  logic                  drop_mismatch;
  logic                  release_credit;
  logic                  load;
  logic                  body;
  logic                  commit;
  logic                  change;
  logic [PATHS-1:0]      op_hit;
  logic [4:0]            op_size;
  logic [7:0]            delta;
  logic [7:0]            sum;

  logic [6:0]            this_offset;
  logic [6:0]            this_addr;
  logic [6:0]            this_base;
  logic [7:0]            this_budget;
  logic [7:0]            offset_step;
  logic                  wrap;
  logic [6:0]            next_offset;
  logic [6:0]            next_addr;

  logic [PATHS-1:0][7:0] beat_binary;
  logic [PATHS-1:0][7:0] freed;
  logic [PATHS-1:0][7:0] remaining;
  logic [PATHS-1:0][7:0] pending_add;
  logic [PATHS-1:0][7:0] pending_next;

  // each bit reduced on its own, so the conversion is a tree, not a chain
  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    for (int index = 0; index < 8; index++) begin
      binary[index] = ^(gray >> index);
    end
    return binary;
  endfunction

  // ==========================================================================
  // Flush level
  // ==========================================================================

  // Beats on the write bus, in B0 and in B1 when the flush arrives were sent
  // before the ingress froze. The writer checks and writes them as usual and
  // flushes two edges later, so every header sent gets its check and the
  // credits it adds are moved to pending with the rest.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_delay <= 2'b11;
    end else begin
      flush_delay <= {flush_delay[0], flush};
    end
  end

  assign flush_late = flush_delay[1];

  // ==========================================================================
  // B0 boundary register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b0_valid <= 1'b0;
    end else begin
      b0_valid <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    b0_first     <= wr_first;
    b0_last      <= wr_last;
    b0_error     <= wr_error;
    b0_data      <= wr_data;
    b0_slot      <= wr_slot;
    b0_size      <= wr_size;
    b0_src_hopid <= wr_src_hopid;
    b0_out_hopid <= wr_out_hopid;
    b0_base      <= wr_base;
    b0_budget    <= wr_budget;
    b0_tsync     <= wr_tsync;
  end

  // ==========================================================================
  // Limit ahead of the check
  // ==========================================================================

  always_comb begin
    for (int slot = 0; slot < PATHS; slot++) begin
      b0_hit[slot] = (b0_slot == 5'(slot));
      busy[slot]   = (|consumed[slot]) | pending_valid[slot];
    end
  end

  always_comb begin
    b0_busy        = 1'b0;
    b0_slot_src    = '0;
    b0_slot_base   = '0;
    b0_slot_budget = '0;
    b0_slot_offset = '0;
    for (int slot = 0; slot < PATHS; slot++) begin
      b0_busy        = b0_busy | (busy[slot] & b0_hit[slot]);
      b0_slot_src    = b0_slot_src | (slot_src_hopid[slot] & {11{b0_hit[slot]}});
      b0_slot_base   = b0_slot_base | (slot_base[slot] & {7{b0_hit[slot]}});
      b0_slot_budget = b0_slot_budget | (slot_budget[slot] & {8{b0_hit[slot]}});
      b0_slot_offset = b0_slot_offset | (write_offset[slot] & {7{b0_hit[slot]}});
    end
  end

  // A header in B1 for the same slot decides what the next header sees: its
  // load sets the slot registers and its commit the region position. The
  // load forward does not wait for the accept, because a refused header
  // leaves the slot idle and the entry is used then.
  assign same_header  = b1_valid & b1_first & (b1_slot == b0_slot);
  assign same_commit  = commit & (|(op_hit & b0_hit));
  assign forward      = same_header & !b1_busy;
  assign src_ahead    = forward ? b1_src_hopid : b0_slot_src;
  assign base_ahead   = forward ? b1_base : b0_slot_base;
  assign budget_ahead = forward ? b1_budget : b0_slot_budget;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b1_valid <= 1'b0;
    end else begin
      b1_valid <= b0_valid;
    end
  end

  always_ff @(posedge clk) begin
    b1_first      <= b0_first;
    b1_last       <= b0_last;
    b1_error      <= b0_error;
    b1_data       <= b0_data;
    b1_slot       <= b0_slot;
    b1_hit        <= b0_hit;
    b1_size       <= b0_size;
    b1_src_hopid  <= b0_src_hopid;
    b1_out_hopid  <= b0_out_hopid;
    b1_base       <= b0_base;
    b1_budget     <= b0_budget;
    b1_tsync      <= b0_tsync;
    b1_entry_fits  <= ({3'b000, b0_size} <= b0_budget);
    b1_limit       <= {1'b0, budget_ahead} - {4'b0000, b0_size};
    b1_busy        <= b0_busy | (same_header & accept_add);
    b1_src_differs <= (src_ahead != b0_src_hopid);
    b1_slot_base   <= base_ahead;
    b1_slot_budget <= budget_ahead;
    b1_slot_offset <= same_commit ? next_offset : b0_slot_offset;
    b1_slot_addr   <= same_commit ? next_addr : (base_ahead + b0_slot_offset);
  end

  // ==========================================================================
  // B1 per-path check
  // ==========================================================================

  assign op_hit  = b1_first ? b1_hit : packet_hit;
  assign op_size = b1_first ? b1_size : packet_size;

  always_comb begin
    consumed_sel = '0;
    freed_sel    = '0;
    for (int slot = 0; slot < PATHS; slot++) begin
      consumed_sel = consumed_sel | (consumed[slot] & {8{b1_hit[slot]}});
      freed_sel    = freed_sel | (freed_late[slot] & {8{op_hit[slot]}});
    end
  end

  assign header         = b1_valid & b1_first & !flush_late;
  assign fits           = b1_busy ? (!b1_limit[8] & (consumed_sel <= b1_limit[7:0])) : b1_entry_fits;
  assign mismatch       = b1_busy & b1_src_differs;
  assign accept         = header & fits & !mismatch;
  assign accept_error   = accept & b1_last & b1_error;
  assign accept_add     = accept & !(b1_last & b1_error);
  assign drop_budget    = header & !fits;
  assign drop_mismatch  = header & fits & mismatch;
  assign load           = accept_add & !b1_busy;
  assign body           = b1_valid & !b1_first & packet_active & !flush_late;
  assign release_credit = body & b1_last & b1_error;
  assign commit         = b1_last & (accept_add | (body & !b1_error));
  assign change         = accept_add | release_credit;

  // consumed update, one adder after the slot select
  assign delta = release_credit ? (8'd0 - {3'b000, op_size} - freed_sel)
                                : ({3'b000, op_size} - freed_sel);

  always_comb begin
    sum = '0;
    for (int slot = 0; slot < PATHS; slot++) begin
      sum = sum | (consumed[slot] & {8{op_hit[slot]}});
    end
    sum = sum + delta;
  end

  // ==========================================================================
  // Region address
  // ==========================================================================

  assign this_offset = b1_first ? (b1_busy ? b1_slot_offset : 7'd0) : packet_offset;
  assign this_base   = b1_first ? (b1_busy ? b1_slot_base : b1_base) : packet_base;
  assign this_budget = b1_first ? (b1_busy ? b1_slot_budget : b1_budget) : packet_budget;
  assign this_addr   = b1_first ? (b1_busy ? b1_slot_addr : b1_base) : packet_addr;
  assign offset_step = {1'b0, this_offset} + 8'd1;
  assign wrap        = (offset_step == this_budget);
  assign next_offset = wrap ? 7'd0 : offset_step[6:0];
  assign next_addr   = wrap ? this_base : (this_addr + 7'd1);

  always_ff @(posedge clk) begin
    if (!rst_n || flush_late) begin
      packet_active <= 1'b0;
    end else if (b1_valid && b1_first) begin
      packet_active <= accept_add & !b1_last;
    end else if (b1_valid && b1_last) begin
      packet_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      packet_hit       <= b1_hit;
      packet_size      <= b1_size;
      packet_src_hopid <= b1_src_hopid;
      packet_base      <= this_base;
      packet_budget    <= this_budget;
    end
    if (b1_valid) begin
      packet_offset <= next_offset;
      packet_addr   <= next_addr;
    end
  end

  // ==========================================================================
  // Buffer write
  // ==========================================================================

  // The buffer input pins act as the write stage, so the accept decision
  // reaches the write enable in the check cycle.
  assign buffer_write = accept_add | body;
  assign buffer_addr  = this_addr;
  assign buffer_data  = b1_data;

  // ==========================================================================
  // Freed beats and credit counts per slot
  // ==========================================================================

  // Synchronized copies are ignored during a flush. The freed count is
  // registered before it is added, to keep the Gray conversion and the
  // subtraction out of the pending update; it reaches the consumed and the
  // pending counts at the same edge. A flush moves the whole consumed count,
  // which still holds the registered freed beats. The take from the arbiter
  // arrives late, so it selects after the adder. The sum never wraps, so the
  // nonzero flag is taken from its operands.
  always_comb begin
    for (int slot = 0; slot < PATHS; slot++) begin
      beat_binary[slot]  = gray_to_binary(beat_gray[slot]);
      freed[slot]        = flush_late ? 8'd0 : (beat_binary[slot] - seen[slot]);
      remaining[slot]    = consumed[slot] - freed_late[slot];
      pending_add[slot]  = flush_late ? consumed[slot] : freed_late[slot];
      pending_next[slot] = take[slot] ? pending_add[slot] : (pending[slot] + pending_add[slot]);
      if (!rst_n || clear) begin
        pending_valid_next[slot] = 1'b0;
      end else begin
        pending_valid_next[slot] = (|pending_add[slot]) | (pending_valid[slot] & !take[slot]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < PATHS; slot++) begin
      if (!rst_n || clear) begin
        consumed[slot]      <= '0;
        pending[slot]       <= '0;
        pending_valid[slot] <= 1'b0;
        freed_late[slot]    <= '0;
      end else begin
        pending[slot]       <= pending_next[slot];
        pending_valid[slot] <= pending_valid_next[slot];
        freed_late[slot] <= freed[slot];
        if (flush_late) begin
          consumed[slot] <= '0;
        end else if (change && op_hit[slot]) begin
          consumed[slot] <= sum;
        end else begin
          consumed[slot] <= remaining[slot];
        end
      end
    end
  end

  // ==========================================================================
  // Crossing registers, cleared only by the flush
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < PATHS; slot++) begin
      if (clear) begin
        seen[slot]           <= '0;
        packet_count[slot]   <= '0;
        write_offset[slot]   <= '0;
        restart_armed[slot]  <= 1'b0;
        slot_restart[slot]   <= 1'b0;
        slot_src_hopid[slot] <= '0;
        slot_out_hopid[slot] <= '0;
        slot_base[slot]      <= '0;
        slot_budget[slot]    <= '0;
        slot_tsync[slot]     <= 1'b0;
      end else begin
        if (!flush_late) begin
          seen[slot] <= beat_binary[slot];
        end

        // slot load at an idle slot restarts the region
        if (load && b1_hit[slot]) begin
          slot_src_hopid[slot] <= b1_src_hopid;
          slot_out_hopid[slot] <= b1_out_hopid;
          slot_base[slot]      <= b1_base;
          slot_budget[slot]    <= b1_budget;
          slot_tsync[slot]     <= b1_tsync;
          if (!restart_armed[slot]) begin
            slot_restart[slot] <= !slot_restart[slot];
          end
        end

        // A load writes from the region's base, so the write position
        // restarts with it; a loaded packet that is released or cut by a flush
        // leaves the next packet at the base, where the reader restarts. Such
        // a packet also leaves the restart armed, so a second load before the
        // next commit must not toggle the bit back.
        if (commit && op_hit[slot]) begin
          packet_count[slot]  <= packet_count[slot] + 8'd1;
          write_offset[slot]  <= next_offset;
          restart_armed[slot] <= 1'b0;
        end else if (load && b1_hit[slot]) begin
          write_offset[slot]  <= '0;
          restart_armed[slot] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Drop records and status
  // ==========================================================================

  assign drop_valid = drop_budget | drop_mismatch | accept_error | release_credit;
  assign drop_hopid = b1_first ? b1_src_hopid : packet_src_hopid;
  assign drop_count = op_size;
  assign drop_cause = drop_budget ? REC_BUDGET : (drop_mismatch ? REC_MISMATCH : REC_MALFORMED);

  assign stat_idle = !(|(busy & stat_hit));
  assign idle      = !(|busy);

  // ==========================================================================
  // Assertions
  // ==========================================================================

  for (genvar slot = 0; slot < PATHS; slot++) begin : g_slot_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      consumed[slot] != 8'd0 |-> consumed[slot] <= slot_budget[slot]);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      ({1'b0, pending[slot]} + {1'b0, pending_add[slot]}) <= 9'd255);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      freed_late[slot] <= consumed[slot]);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      pending_valid[slot] == (pending[slot] != 8'd0));
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    b1_valid && b1_first |-> b1_slot < 5'(PATHS));

  // Credit return, source side. A step of the synchronized beat count
  // sampled at one edge is in the pending count two edges later, unless a
  // flush or a clear comes between. The freed register is the first edge.
  for (genvar slot = 0; slot < PATHS; slot++) begin : g_return_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !$past(clear, 3) && !$past(flush_late, 3) && !$past(clear, 2) && !$past(flush_late, 2)
      && !$past(clear, 1) && !$past(flush_late, 1)
      && ($past(beat_binary[slot], 2) != $past(beat_binary[slot], 3))
      |-> pending[slot] >= ($past(beat_binary[slot], 2) - $past(beat_binary[slot], 3)));
  end

endmodule
