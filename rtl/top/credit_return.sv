// ============================================================================
// credit_return.sv  Record buffers, drop FIFO and credit port merge
// ============================================================================

module credit_return
  import gulch_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_early_n,
  input  logic                  enable,

  // bank records, straight from the corridor
  input  logic [3:0]            rec_valid,
  input  logic [3:0][10:0]      rec_hopid,
  input  logic [3:0][7:0]       rec_count,
  input  logic [3:0][1:0]       rec_cause,
  output logic [3:0]            rec_credit,

  // top drop records from the ingress
  input  logic                  drop_push,
  input  logic [10:0]           drop_hopid,
  input  logic [4:0]            drop_size,
  input  logic [2:0]            drop_cause,
  output logic                  drop_hold,
  input  logic                  hec_drop,

  // credit port
  output logic                  crd_valid,
  output logic [10:0]           crd_hopid,
  output logic [7:0]            crd_count,

  // aggregate give-back and counters
  output logic [9:0]            returned,
  output logic [6:0][15:0]      drop_counter
);

  localparam int RECORD_BITS  = 21;
  localparam int DROP_BITS    = 19;
  localparam int RECORD_DEPTH = 4;
  localparam int DROP_DEPTH   = 16;
  localparam int DROP_HOLD_AT = 4;

  // ==========================================================================
  // Per-bank record buffers (one entry per bank credit)
  // ==========================================================================

  logic [3:0][RECORD_BITS-1:0]                  bank_head;
  logic [3:0][$clog2(RECORD_DEPTH+1)-1:0]       bank_count;
  logic [3:0]                                   bank_pop;
  logic [3:0]                                   bank_drop;
  logic [3:0]                                   bank_freed;

  for (genvar bank = 0; bank < 4; bank++) begin : g_buffer
    register_fifo #(
      .WIDTH (RECORD_BITS),
      .DEPTH (RECORD_DEPTH)
    ) u_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (rec_valid[bank]),
      .push_data ({rec_cause[bank], rec_count[bank], rec_hopid[bank]}),
      .pop       (bank_pop[bank]),
      .head      (bank_head[bank]),
      .count     (bank_count[bank])
    );

    assign bank_drop[bank]  = bank_count[bank] != '0 && bank_head[bank][20:19] != REC_FREED;
    assign bank_freed[bank] = bank_count[bank] != '0 && bank_head[bank][20:19] == REC_FREED;
  end

  // ==========================================================================
  // Top drop FIFO
  // ==========================================================================

  logic [DROP_BITS-1:0]               drop_head;
  logic [$clog2(DROP_DEPTH+1)-1:0]    drop_count;
  logic                               drop_pop;
  logic                               drop_ready;

  register_fifo #(
    .WIDTH (DROP_BITS),
    .DEPTH (DROP_DEPTH)
  ) u_drop_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (drop_push),
    .push_data ({drop_cause, drop_size, drop_hopid}),
    .pop       (drop_pop),
    .head      (drop_head),
    .count     (drop_count)
  );

  // The ingress lowers tready one cycle after the hold rises. At most five
  // more records follow (the three pipeline stages, the beat taken at that
  // edge and one flush cut), so nine entries is the most ever held.
  assign drop_ready = drop_count != '0;
  assign drop_hold  = drop_count >= 5'(DROP_HOLD_AT);

  // ==========================================================================
  // Merge: drops first, then freed credits in round robin
  // ==========================================================================

  logic [1:0] last_bank;
  logic [3:0] candidates;
  logic       bank_select;
  logic [1:0] chosen;

  always_comb begin
    candidates = (bank_drop != '0) ? bank_drop : bank_freed;
    chosen     = last_bank;
    for (int step = 4; step >= 1; step--) begin
      if (candidates[2'(last_bank + step[1:0])]) begin
        chosen = 2'(last_bank + step[1:0]);
      end
    end
    drop_pop    = enable && rst_early_n && drop_ready;
    bank_select = enable && rst_early_n && !drop_ready && candidates != '0;
    for (int bank = 0; bank < 4; bank++) begin
      bank_pop[bank] = bank_select && chosen == bank[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_valid  <= 1'b0;
      rec_credit <= '0;
      last_bank  <= '0;
    end else begin
      crd_valid  <= drop_pop || bank_select;
      rec_credit <= bank_pop;
      if (bank_select) begin
        last_bank <= chosen;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drop_pop) begin
      crd_hopid <= drop_head[10:0];
      crd_count <= {3'd0, drop_head[15:11]};
    end else if (bank_select) begin
      crd_hopid <= bank_head[chosen][10:0];
      crd_count <= bank_head[chosen][18:11];
    end
  end

  // ==========================================================================
  // Aggregate give-back, summed one stage after arrival
  // ==========================================================================

  logic [3:0]      arrived;
  logic [3:0][7:0] arrived_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived  <= '0;
      returned <= '0;
    end else begin
      arrived  <= rec_valid;
      returned <= ({2'd0, arrived[0] ? arrived_count[0] : 8'd0} + {2'd0, arrived[1] ? arrived_count[1] : 8'd0})
                + ({2'd0, arrived[2] ? arrived_count[2] : 8'd0} + {2'd0, arrived[3] ? arrived_count[3] : 8'd0});
    end
  end

  always_ff @(posedge clk) begin
    arrived_count <= rec_count;
  end

  // ==========================================================================
  // Drop counters, one record per cycle at the merge
  // ==========================================================================
  // Each counter stops at 0xFFFF, so that a count read after many drops is a
  // lower bound and never a wrapped small value.

  logic [2:0] counted_cause;
  logic       counted;

  always_comb begin
    counted       = drop_pop || (bank_select && bank_drop != '0);
    counted_cause = drop_head[18:16];
    if (!drop_pop) begin
      case (bank_head[chosen][20:19])
        REC_BUDGET:   counted_cause = CAUSE_BUDGET[2:0];
        REC_MISMATCH: counted_cause = CAUSE_MISMATCH[2:0];
        default:      counted_cause = CAUSE_MALFORMED[2:0];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_counter <= '0;
    end else begin
      if (hec_drop && drop_counter[CAUSE_HEC] != '1) begin
        drop_counter[CAUSE_HEC] <= drop_counter[CAUSE_HEC] + 16'd1;
      end
      for (int cause = 1; cause < 7; cause++) begin
        if (counted && counted_cause == cause[2:0] && drop_counter[cause] != '1) begin
          drop_counter[cause] <= drop_counter[cause] + 16'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  assert property (@(posedge clk) !rst_n |=> !crd_valid);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !rst_early_n |=> !crd_valid);

endmodule
