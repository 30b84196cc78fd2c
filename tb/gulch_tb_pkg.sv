// ============================================================================
// gulch_tb_pkg.sv  Testbench packets, reference model and scoreboard
// ============================================================================

package gulch_tb_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // GULCH_PATHS sets the path slots of the whole build, the design's too
`ifdef GULCH_PATHS
  localparam int          PATHS      = `GULCH_PATHS;
`else
  localparam int          PATHS      = 8;
`endif
  localparam int          AB         = 0;
  localparam int          BA         = 1;
  localparam logic [7:0]  NODE_ID    = 8'h1D;
  localparam logic [31:0] ID_VALUE   = 32'h47494442;
  localparam int          AGG_RESET  = 512;
  localparam int          WALK       = 2048;
  localparam int          DROPS_MAX  = 65535;

  // register map
  localparam logic [15:0] REG_ID        = 16'h0000;
  localparam logic [15:0] REG_STATUS    = 16'h0001;
  localparam logic [15:0] REG_RDATA     = 16'h0002;
  localparam logic [15:0] REG_RDATA_HI  = 16'h0003;
  localparam logic [15:0] REG_WDATA_HI  = 16'h0004;
  localparam logic [15:0] REG_TIME_SNAP = 16'h0005;

  localparam logic [15:0] OFS_TABLE     = 16'h0000;
  localparam logic [15:0] OFS_AGG       = 16'h0800;
  localparam logic [15:0] OFS_AGG_COUNT = 16'h0801;
  localparam logic [15:0] OFS_DROPS     = 16'h0810;
  localparam logic [15:0] OFS_WRITER    = 16'h0900;
  localparam logic [15:0] OFS_READER    = 16'h0A00;
  localparam logic [15:0] OFS_OFFSET    = 16'h0B00;

  // drop causes
  localparam int CAUSE_NONE      = -1;
  localparam int CAUSE_HEC       = 0;
  localparam int CAUSE_PARITY    = 1;
  localparam int CAUSE_DISABLED  = 2;
  localparam int CAUSE_MALFORMED = 3;
  localparam int CAUSE_AGGREGATE = 4;
  localparam int CAUSE_BUDGET    = 5;
  localparam int CAUSE_MISMATCH  = 6;

  // malformed kinds
  localparam int MAL_NONE      = 0;
  localparam int MAL_SHORT     = 1;
  localparam int MAL_LONG      = 2;
  localparam int MAL_LAST_KEEP = 3;
  localparam int MAL_MID_KEEP  = 4;
  localparam int MAL_LAST_AT   = 5;
  localparam int MAL_KEEP_AT   = 6;

  // ==========================================================================
  // Header and entry helpers
  // ==========================================================================

  function automatic logic [7:0] crc8(input logic [7:0] byte0, input logic [7:0] byte1,
                                      input logic [7:0] byte2);
    logic [7:0] crc;
    logic [7:0] bytes [3];
    bytes[0] = byte0;
    bytes[1] = byte1;
    bytes[2] = byte2;
    crc = 8'h00;
    for (int index = 0; index < 3; index++) begin
      crc = crc ^ bytes[index];
      for (int step = 0; step < 8; step++) begin
        crc = crc[7] ? ((crc << 1) ^ 8'h07) : (crc << 1);
      end
    end
    return crc;
  endfunction

  function automatic int beats_of(input int length);
    return (length + 19) >> 4;
  endfunction

  function automatic logic [15:0] keep_of_last(input int length);
    int rest;
    rest = 4 + length - 16 * (beats_of(length) - 1);
    return (rest == 16) ? 16'hFFFF : 16'((32'd1 << rest) - 1);
  endfunction

  function automatic logic [15:0] domain_base(input int domain);
    return (domain == 0) ? 16'h4000 : 16'h8000;
  endfunction

  function automatic logic [38:0] make_entry(input int out_hopid, input int bank, input int slot,
                                             input int budget, input int base, input bit enable,
                                             input bit tsync, input int reserved = 0,
                                             input bit bad_parity = 0);
    logic [38:0] entry;
    entry          = '0;
    entry[10:0]    = 11'(out_hopid);
    entry[12:11]   = 2'(bank);
    entry[17:13]   = 5'(slot);
    entry[25:18]   = 8'(budget);
    entry[32:26]   = 7'(base);
    entry[33]      = enable;
    entry[34]      = tsync;
    entry[38:36]   = 3'(reserved);
    entry[35]      = (^entry) ^ bad_parity;
    return entry;
  endfunction

  // ==========================================================================
  // Packet
  // ==========================================================================

  class tb_packet;
    int               dir;
    int               serial;
    bit [10:0]        hopid;
    bit [3:0]         pdf;
    bit               supp;
    int               length;
    int               n;
    byte unsigned     bytes[];
    bit               bad_hec;
    int               malform;
    int               malform_beat;
    bit               ignore_credits;
    int               gap;
    int               bubble_pct;

    logic [127:0]     data[$];
    logic [15:0]      keep[$];
    bit               last[$];

    // outcome
    int               cause;
    bit               optional;
    int               alt_cause;
    bit               has_deadline;
    realtime          deadline;
    bit [10:0]        out_hopid;
    bit               tsync;
    bit               check_stamp;
    bit [63:0]        stamp_offset;
    realtime          t_header;
    realtime          t_delivered;
    logic [127:0]     exp_data[$];
    logic [15:0]      exp_keep[$];

    function new(int dir, int hopid, int length, int serial);
      this.dir       = dir;
      this.hopid     = 11'(hopid);
      this.length    = length;
      this.serial    = serial;
      this.n         = beats_of(length);
      this.pdf       = 4'($urandom_range(1, 15));
      this.supp      = 1'($urandom);
      this.cause     = CAUSE_NONE;
      this.alt_cause = CAUSE_NONE;
    endfunction

    function void build(input bit [63:0] stamp);
      int total;
      int sent;
      total    = 4 + length;
      bytes    = new[total];
      bytes[0] = {hopid[2:0], supp, pdf};
      bytes[1] = hopid[10:3];
      bytes[2] = 8'(length);
      bytes[3] = crc8(bytes[0], bytes[1], bytes[2]) ^ (bad_hec ? 8'h5A : 8'h00);
      for (int index = 4; index < total; index++) bytes[index] = 8'($urandom);
      for (int index = 0; index < 4; index++) begin
        if (4 + index < total) bytes[4 + index] = 8'(serial >> (8 * index));
      end
      for (int index = 0; index < 8; index++) begin
        if (8 + index < total) bytes[8 + index] = 8'(stamp >> (8 * index));
      end

      sent = n;
      if (malform == MAL_SHORT) sent = n - 1;
      if (malform == MAL_LONG) sent = n + 1;
      if (malform == MAL_LAST_AT) sent = malform_beat + 1;
      data.delete();
      keep.delete();
      last.delete();
      for (int beat = 0; beat < sent; beat++) begin
        logic [127:0] word;
        logic [15:0]  mask;
        word = {$urandom, $urandom, $urandom, $urandom};
        for (int lane = 0; lane < 16; lane++) begin
          if (16 * beat + lane < total) word[8 * lane +: 8] = bytes[16 * beat + lane];
        end
        mask = (beat == n - 1) ? keep_of_last(length) : 16'hFFFF;
        if (malform == MAL_LAST_KEEP && beat == n - 1) mask = (mask == 16'hFFFF) ? 16'h7FFF : {mask[14:0], 1'b1};
        if (malform == MAL_MID_KEEP && beat == 0) mask = 16'h7FFF;
        if (malform == MAL_KEEP_AT && beat == malform_beat)
          mask = (beat == n - 1) ? ((mask == 16'hFFFF) ? 16'h7FFF : {mask[14:0], 1'b1}) : 16'hFFFF ^ (16'h1 << beat);
        data.push_back(word);
        keep.push_back(mask);
        last.push_back(beat == sent - 1);
      end
    endfunction

    function void expect_egress(input bit [10:0] out, input bit tsync, input bit [63:0] offset,
                                input bit offset_known);
      byte unsigned out_bytes[];
      out_hopid   = out;
      this.tsync  = tsync;
      check_stamp = offset_known;
      stamp_offset = offset;
      out_bytes   = bytes;
      out_bytes[0] = {out[2:0], bytes[0][4:0]};
      out_bytes[1] = out[10:3];
      out_bytes[3] = crc8(out_bytes[0], out_bytes[1], out_bytes[2]);
      if (tsync && length >= 12) begin
        bit [63:0] stamp;
        for (int index = 0; index < 8; index++) stamp[8 * index +: 8] = bytes[8 + index];
        stamp = stamp + offset;
        for (int index = 0; index < 8; index++) out_bytes[8 + index] = stamp[8 * index +: 8];
      end
      exp_data.delete();
      exp_keep.delete();
      for (int beat = 0; beat < n; beat++) begin
        logic [127:0] word;
        word = '0;
        for (int lane = 0; lane < 16; lane++) begin
          if (16 * beat + lane < 4 + length) word[8 * lane +: 8] = out_bytes[16 * beat + lane];
        end
        exp_data.push_back(word);
        exp_keep.push_back((beat == n - 1) ? keep_of_last(length) : 16'hFFFF);
      end
    endfunction

    function bit first_beat_is(logic [127:0] word);
      if (exp_data.size() == 0) return 0;
      for (int lane = 0; lane < 16; lane++) begin
        if (!exp_keep[0][lane]) continue;
        if (lane >= 8 && tsync && length >= 12 && !check_stamp) continue;
        if (word[8 * lane +: 8] !== exp_data[0][8 * lane +: 8]) return 0;
      end
      return 1;
    endfunction

    // stamp lanes are skipped when the offset is not known
    function bit same_as(logic [127:0] got_data[$], logic [15:0] got_keep[$]);
      if (got_data.size() != exp_data.size()) return 0;
      for (int beat = 0; beat < exp_data.size(); beat++) begin
        if (got_keep[beat] !== exp_keep[beat]) return 0;
        for (int lane = 0; lane < 16; lane++) begin
          if (!exp_keep[beat][lane]) continue;
          if (beat == 0 && lane >= 8 && tsync && length >= 12 && !check_stamp) continue;
          if (got_data[beat][8 * lane +: 8] !== exp_data[beat][8 * lane +: 8]) return 0;
        end
      end
      return 1;
    endfunction
  endclass

  // ==========================================================================
  // Reference model
  // ==========================================================================

  class tb_model;
    int               errors;
    int               serial;
    realtime          period [2];

    // shadow of the path tables and registers
    logic [38:0]      table_shadow [2][2048];
    int               agg_budget [2];
    bit [63:0]        offset [2];
    bit               offset_known [2];

    // slot registers as the bank loads them
    bit               slot_valid [2][4][32];
    int               slot_src [2][4][32];
    int               slot_out [2][4][32];
    int               slot_budget [2][4][32];
    bit               slot_tsync [2][4][32];

    // credits: source view and bridge debt per source HopID
    int               credits [2][2048];
    int               outstanding [2][2048];
    int               outstanding_total [2];
    int               top_pending [2][2048];
    int               top_pending_total [2];
    realtime          last_credit_time [2];
    realtime          zero_credit_time [2][2048];

    // sources
    tb_packet         source_queue [2][$];
    bit               source_bypass [2];
    bit               source_busy [2];
    bit               source_pause [2];
    int               source_beat [2];
    int               source_total [2];
    longint           accepted_beats [2];
    longint           stall_cycles [2];

    // first burst at the ingress
    bit               burst_armed [2];
    bit               burst_done [2];
    int               burst_limit [2];
    int               burst_beats [2];
    realtime          burst_first [2];
    realtime          burst_last [2];

    // sinks
    int               sink_stall_pct [2];
    bit               sink_hold [2];
    bit               sink_mid [2];
    bit               sink_started [2];
    logic [127:0]     sink_first [2];
    bit               window_on [2];
    longint           window_beats [2];
    longint           delivered_beats [2];
    longint           delivered_packets [2];
    realtime          last_egress_time [2];
    tb_packet         expected_queue [4096][$];
    int               required_pending [2];

    // round robin by packet: packets of the other slots of a bank, and of the other banks, since a slot's or
    // bank's last delivery
    bit               fair_on [2];
    int               fair_bank_of [2][2048];
    int               fair_slot_of [2][2048];
    int               fair_left [2][4][8];
    bit               fair_seen [2][4][8];
    int               fair_slot_gap [2][4][8];
    bit               fair_bank_seen [2][4];
    int               fair_bank_gap [2][4];
    int               fair_slot_bound [2];
    int               fair_bank_bound [2];
    int               fair_worst_slot [2];
    int               fair_worst_bank [2];

    // drop counters
    int               drops_expected [2][7];
    int               optional_missed [2][7];

    // reset and flush bookkeeping
    bit               flush_active [2];
    realtime          flush_fall [2];

    // credit records of one HopID per direction, as they arrive
    int               record_hop [2];
    int               record_log [2][$];

    function new();
      period[0] = 0.909;
      period[1] = 1.0;
      for (int dir = 0; dir < 2; dir++) begin
        agg_budget[dir] = AGG_RESET;
        sink_stall_pct[dir] = 0;
        record_hop[dir] = -1;
        flush_fall[dir] = -1.0e9;
        for (int hop = 0; hop < 2048; hop++) begin
          table_shadow[dir][hop] = '0;
          fair_bank_of[dir][hop] = -1;
        end
      end
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 40) $display("BENCH FAIL %s (at %0.3f ns)", message, $realtime);
    endfunction

    function void note(string message);
      $display("bench: %s (at %0.3f ns)", message, $realtime);
    endfunction

    // ------------------------------------------------------------------------
    // Packet creation and sending
    // ------------------------------------------------------------------------

    function tb_packet new_packet(int dir, int hopid, int length);
      tb_packet packet;
      serial++;
      packet = new(dir, hopid, length, serial);
      return packet;
    endfunction

    function void send(tb_packet packet, bit [63:0] stamp = 64'h0);
      if (packet.data.size() == 0) begin
        if (stamp == 0) stamp = {$urandom, $urandom};
        packet.build(stamp);
      end
      source_queue[packet.dir].push_back(packet);
    endfunction

    function int debit_of(tb_packet packet);
      return packet.bad_hec ? 0 : packet.n;
    endfunction

    // per-HopID order is kept in bypass mode; strict mode waits at the head
    function tb_packet next_packet(int dir, output bit starved);
      bit seen [int];
      starved = 0;
      for (int index = 0; index < source_queue[dir].size(); index++) begin
        tb_packet packet;
        bit ready;
        packet = source_queue[dir][index];
        ready = packet.ignore_credits || (credits[dir][packet.hopid] >= packet.n);
        if (!source_bypass[dir]) begin
          if (!ready) begin
            starved = 1;
            return null;
          end
        end else if (seen.exists(int'(packet.hopid)) || !ready) begin
          seen[int'(packet.hopid)] = 1;
          continue;
        end
        source_queue[dir].delete(index);
        credits[dir][packet.hopid] -= debit_of(packet);
        return packet;
      end
      starved = (source_queue[dir].size() != 0);
      return null;
    endfunction

    // ------------------------------------------------------------------------
    // Ingress decision at the header beat
    // ------------------------------------------------------------------------

    function int slot_consumed(int dir, int bank, int slot);
      if (!slot_valid[dir][bank][slot]) return 0;
      return outstanding[dir][slot_src[dir][bank][slot]];
    endfunction

    function void on_header(tb_packet packet);
      int          dir;
      logic [38:0] entry;
      int          bank;
      int          slot;
      bit          busy;
      int          budget;
      int          cause;
      bit [10:0]   out;
      bit          tsync;
      bit          flushed;

      dir = packet.dir;
      packet.t_header = $realtime;
      entry = table_shadow[dir][packet.hopid];
      bank  = entry[12:11];
      slot  = entry[17:13];
      busy  = slot_valid[dir][bank][slot] && (slot_consumed(dir, bank, slot) != 0);
      out   = entry[10:0];
      tsync = entry[34];
      if (busy) begin
        out   = 11'(slot_out[dir][bank][slot]);
        tsync = slot_tsync[dir][bank][slot];
      end
      budget = busy ? slot_budget[dir][bank][slot] : int'(entry[25:18]);

      cause = CAUSE_NONE;
      if (packet.bad_hec) cause = CAUSE_HEC;
      else if (^entry) cause = CAUSE_PARITY;
      else if (!entry[33] || entry[17:13] >= PATHS) cause = CAUSE_DISABLED;
      else if (outstanding_total[dir] - top_pending_total[dir] + packet.n > agg_budget[dir]) cause = CAUSE_AGGREGATE;
      else if (slot_consumed(dir, bank, slot) + packet.n > budget) cause = CAUSE_BUDGET;
      else if (busy && slot_src[dir][bank][slot] != packet.hopid) cause = CAUSE_MISMATCH;
      else if (packet.malform != MAL_NONE) cause = CAUSE_MALFORMED;

      // A flushed destination never sees the packet. The survivor may take headers until its rx_tready falls,
      // 4 cycles of each domain after the peer's pin falls, and one cycle more is allowed for each synchronizer
      // edge, so a packet taken in that window is flushed even when the peer's pin has risen again.
      flushed = flush_active[1 - dir] || ($realtime - flush_fall[1 - dir] <= 5 * period[1 - dir] + 5 * period[dir]);
      if (flushed) begin
        packet.optional     = 1;
        packet.alt_cause    = CAUSE_NONE;
        packet.has_deadline = 1;
        packet.deadline     = flush_fall[1 - dir];
      end

      if (cause == CAUSE_NONE && !busy && !flushed) begin
        slot_valid[dir][bank][slot]  = 1;
        slot_src[dir][bank][slot]    = packet.hopid;
        slot_out[dir][bank][slot]    = entry[10:0];
        slot_budget[dir][bank][slot] = entry[25:18];
        slot_tsync[dir][bank][slot]  = entry[34];
      end

      if (packet.optional && cause != CAUSE_NONE && !flushed) begin
        // the alternative is delivery through the entry as it stands
        packet.alt_cause = cause;
        out   = entry[10:0];
        tsync = entry[34];
        cause = CAUSE_NONE;
      end

      packet.cause = cause;
      if (cause != CAUSE_HEC) begin
        outstanding[dir][packet.hopid] += packet.n;
        outstanding_total[dir] += packet.n;
      end
      // drops decided at the top never enter the aggregate count
      if (cause == CAUSE_PARITY || cause == CAUSE_DISABLED || cause == CAUSE_AGGREGATE) begin
        top_pending[dir][packet.hopid] += packet.n;
        top_pending_total[dir] += packet.n;
      end

      if (cause == CAUSE_NONE) begin
        packet.expect_egress(out, tsync, offset[dir], offset_known[dir]);
        expected_queue[dir * 2048 + out].push_back(packet);
        if (!packet.optional) required_pending[dir]++;
      end else begin
        drops_expected[dir][cause]++;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Egress
    // ------------------------------------------------------------------------

    function bit stale(tb_packet packet, realtime t_first);
      return packet.optional && packet.has_deadline && t_first > packet.deadline;
    endfunction

    // Packets without a serial in their payload (Length below 4) can look alike. A delivery after a flushed
    // entry's deadline goes to a later entry that may still leave, reached over optional entries only.
    function bit later_match(int key, logic [127:0] got_data[$], logic [15:0] got_keep[$], realtime t_first);
      for (int index = 1; index < expected_queue[key].size(); index++) begin
        tb_packet packet;
        packet = expected_queue[key][index];
        if (packet.same_as(got_data, got_keep) && !stale(packet, t_first)) return 1;
        if (!packet.optional) return 0;
      end
      return 0;
    endfunction

    function void on_egress(int dir, logic [127:0] got_data[$], logic [15:0] got_keep[$],
                            realtime t_first);
      bit [10:0] out;
      int        length;
      int        key;
      bit [7:0]  hec;

      out    = got_data[0][15:5];
      length = got_data[0][23:16];
      hec    = crc8(got_data[0][7:0], got_data[0][15:8], got_data[0][23:16]);
      key    = dir * 2048 + out;
      delivered_packets[dir]++;
      last_egress_time[dir] = $realtime;

      if (got_data[0][31:24] !== hec) fail($sformatf("dir %0d out HopID 0x%0h: egress HEC 0x%0h, expected 0x%0h",
                                                     dir, out, got_data[0][31:24], hec));
      if (got_data.size() != beats_of(length))
        fail($sformatf("dir %0d out HopID 0x%0h: %0d beats for Length %0d", dir, out, got_data.size(), length));

      while (expected_queue[key].size() != 0) begin
        tb_packet head;
        bit       taken;
        head  = expected_queue[key][0];
        taken = head.same_as(got_data, got_keep);
        if (taken && stale(head, t_first)) taken = !later_match(key, got_data, got_keep, t_first);
        if (taken) begin
          void'(expected_queue[key].pop_front());
          head.t_delivered = $realtime;
          if (!head.optional) required_pending[dir]--;
          if (fair_on[dir]) fair_delivered(dir, out);
          if (head.has_deadline && t_first > head.deadline)
            fail($sformatf("dir %0d out HopID 0x%0h: stale serial %0d (header %0.3f, first beat %0.3f, flush %0.3f)",
                           dir, out, head.serial, head.t_header, t_first, head.deadline));
          return;
        end
        if (!head.optional) break;
        void'(expected_queue[key].pop_front());
        if (head.alt_cause != CAUSE_NONE) optional_missed[dir][head.alt_cause]++;
      end

      for (int index = 0; index < expected_queue[key].size(); index++) begin
        if (expected_queue[key][index].same_as(got_data, got_keep)) begin
          fail($sformatf("dir %0d out HopID 0x%0h: serial %0d out of order", dir, out,
                         expected_queue[key][index].serial));
          if (!expected_queue[key][index].optional) required_pending[dir]--;
          expected_queue[key].delete(index);
          return;
        end
      end
      if (expected_queue[key].size() != 0)
        fail($sformatf("dir %0d out HopID 0x%0h: packet differs from serial %0d (Length %0d, got %0h)",
                       dir, out, expected_queue[key][0].serial, length, got_data[0]));
      else
        fail($sformatf("dir %0d out HopID 0x%0h: unexpected packet (Length %0d)", dir, out, length));
    endfunction

    // ------------------------------------------------------------------------
    // Credit records
    // ------------------------------------------------------------------------

    function void on_credit(int dir, int hopid, int count);
      last_credit_time[dir] = $realtime;
      if (hopid == record_hop[dir]) record_log[dir].push_back(count);
      if (count == 0) begin
        fail($sformatf("dir %0d HopID 0x%0h: credit record of count 0", dir, hopid));
        return;
      end
      if (outstanding[dir][hopid] < count) begin
        fail($sformatf("dir %0d HopID 0x%0h: %0d credits returned, %0d owed", dir, hopid, count,
                       outstanding[dir][hopid]));
        count = outstanding[dir][hopid];
      end
      outstanding[dir][hopid] -= count;
      outstanding_total[dir]  -= count;
      // a record of a HopID with a top drop pending is taken as that drop's
      begin
        int taken;
        taken = (top_pending[dir][hopid] < count) ? top_pending[dir][hopid] : count;
        top_pending[dir][hopid] -= taken;
        top_pending_total[dir]  -= taken;
      end
      credits[dir][hopid]     += count;
      if (outstanding[dir][hopid] == 0) zero_credit_time[dir][hopid] = $realtime;
    endfunction

    // ------------------------------------------------------------------------
    // Path set-up
    // ------------------------------------------------------------------------

    // source credits restart at the budget less what the bridge still holds
    function void path_written(int dir, int hopid, logic [38:0] entry);
      table_shadow[dir][hopid] = entry;
      if (entry[33]) credits[dir][hopid] = int'(entry[25:18]) - outstanding[dir][hopid];
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    function void flush_queues(int dir, realtime deadline);
      for (int out = 0; out < 2048; out++) begin
        for (int index = 0; index < expected_queue[dir * 2048 + out].size(); index++) begin
          tb_packet packet;
          packet = expected_queue[dir * 2048 + out][index];
          if (!packet.optional) required_pending[dir]--;
          packet.optional  = 1;
          packet.alt_cause = CAUSE_NONE;
          if (!packet.has_deadline || packet.deadline > deadline) begin
            packet.has_deadline = 1;
            packet.deadline = deadline;
          end
        end
      end
    endfunction

    // The packet that the survivor's egress has started when the peer's reset falls must still leave whole.
    function void require_started(int dir);
      int key;
      if (!sink_started[dir]) return;
      key = dir * 2048 + int'(sink_first[dir][15:5]);
      foreach (expected_queue[key][index]) begin
        tb_packet packet;
        packet = expected_queue[key][index];
        if (!packet.first_beat_is(sink_first[dir])) continue;
        if (packet.optional) required_pending[dir]++;
        packet.optional     = 0;
        packet.alt_cause    = CAUSE_NONE;
        packet.has_deadline = 0;
        note($sformatf("dir %0d: serial %0d started at the survivor's tx must complete", dir, packet.serial));
        return;
      end
    endfunction

    // domain X falls: its own paths are forgotten, the survivor flushes
    function void on_reset_fall(int domain);
      realtime now;
      bit      peer_running;
      now = $realtime;
      peer_running = !flush_active[1 - domain];
      flush_active[domain] = 1;
      flush_fall[domain]   = now;
      // a started egress packet at the survivor may still complete
      flush_queues(domain, now + 3 * period[domain] + 12 * period[1 - domain]);
      flush_queues(1 - domain, now + 3 * period[domain]);
      if (peer_running) require_started(domain);
      for (int dir = 0; dir < 2; dir++) begin
        for (int bank = 0; bank < 4; bank++) begin
          for (int slot = 0; slot < 32; slot++) slot_valid[dir][bank][slot] = 0;
        end
      end
      for (int cause = 0; cause < 7; cause++) begin
        drops_expected[domain][cause]  = 0;
        optional_missed[domain][cause] = 0;
      end
      for (int hop = 0; hop < 2048; hop++) table_shadow[domain][hop] = '0;
      agg_budget[domain]       = AGG_RESET;
      offset[1 - domain]       = '0;
      offset_known[1 - domain] = 1;
    endfunction

    function void on_reset_forgive(int domain);
      for (int hop = 0; hop < 2048; hop++) begin
        outstanding[domain][hop] = 0;
        credits[domain][hop]     = 0;
        top_pending[domain][hop] = 0;
      end
      outstanding_total[domain] = 0;
      top_pending_total[domain] = 0;
    endfunction

    function void on_reset_rise(int domain);
      flush_active[domain] = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Round robin by packet
    // ------------------------------------------------------------------------

    function void fair_start(int dir, int slot_bound, int bank_bound);
      fair_on[dir]         = 1;
      fair_slot_bound[dir] = slot_bound;
      fair_bank_bound[dir] = bank_bound;
      fair_worst_slot[dir] = 0;
      fair_worst_bank[dir] = 0;
      for (int bank = 0; bank < 4; bank++) begin
        fair_bank_seen[dir][bank] = 0;
        fair_bank_gap[dir][bank] = 0;
        for (int slot = 0; slot < 8; slot++) begin
          fair_seen[dir][bank][slot]     = 0;
          fair_slot_gap[dir][bank][slot] = 0;
        end
      end
    endfunction

    function void fair_expect(int dir, int out, int bank, int slot);
      fair_bank_of[dir][out] = bank;
      fair_slot_of[dir][out] = slot;
      fair_left[dir][bank][slot]++;
    endfunction

    function int fair_bank_left(int dir, int bank);
      int total;
      total = 0;
      for (int slot = 0; slot < 8; slot++) total += fair_left[dir][bank][slot];
      return total;
    endfunction

    // Packets that the reader and the egress chose before every slot had a packet waiting are let off: at
    // most the staging FIFO's 6 beats, the output queue's 2 and the output register, so 9 more on a slot's or
    // a bank's first delivery.
    localparam int FAIR_WARMUP = 9;

    function int fair_count(int gap, bit seen, int bound, string what);
      gap++;
      if (seen && gap == bound + 1) fail($sformatf("%s waits behind more than %0d packets", what, bound));
      if (!seen && gap == bound + FAIR_WARMUP + 1)
        fail($sformatf("%s waits behind more than %0d packets for its first", what, bound + FAIR_WARMUP));
      return gap;
    endfunction

    function void fair_delivered(int dir, int out);
      int bank;
      int slot;
      bank = fair_bank_of[dir][out];
      slot = fair_slot_of[dir][out];
      if (bank < 0) return;
      fair_left[dir][bank][slot]--;
      for (int other = 0; other < 8; other++) begin
        if (other == slot || fair_left[dir][bank][other] == 0) continue;
        fair_slot_gap[dir][bank][other] = fair_count(fair_slot_gap[dir][bank][other], fair_seen[dir][bank][other],
                                                     fair_slot_bound[dir],
                                                     $sformatf("dir %0d bank %0d slot %0d", dir, bank, other));
        if (fair_seen[dir][bank][other] && fair_slot_gap[dir][bank][other] > fair_worst_slot[dir])
          fair_worst_slot[dir] = fair_slot_gap[dir][bank][other];
      end
      for (int other = 0; other < 4; other++) begin
        if (other == bank || fair_bank_left(dir, other) == 0) continue;
        fair_bank_gap[dir][other] = fair_count(fair_bank_gap[dir][other], fair_bank_seen[dir][other],
                                               fair_bank_bound[dir], $sformatf("dir %0d bank %0d", dir, other));
        if (fair_bank_seen[dir][other] && fair_bank_gap[dir][other] > fair_worst_bank[dir])
          fair_worst_bank[dir] = fair_bank_gap[dir][other];
      end
      fair_seen[dir][bank][slot]     = 1;
      fair_slot_gap[dir][bank][slot] = 0;
      fair_bank_seen[dir][bank]      = 1;
      fair_bank_gap[dir][bank]       = 0;
    endfunction

    function void fair_stop(int dir);
      fair_on[dir] = 0;
      for (int hop = 0; hop < 2048; hop++) fair_bank_of[dir][hop] = -1;
      for (int bank = 0; bank < 4; bank++) begin
        for (int slot = 0; slot < 8; slot++) begin
          if (fair_left[dir][bank][slot] != 0)
            fail($sformatf("dir %0d bank %0d slot %0d: %0d packets not seen in the round robin check", dir, bank,
                           slot, fair_left[dir][bank][slot]));
          fair_left[dir][bank][slot] = 0;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Register checks
    // ------------------------------------------------------------------------

    function void check_error(string kind, logic [15:0] address, bit error, bit want_error);
      if (error != want_error)
        fail($sformatf("ring: %s of 0x%04h %s", kind, address, error ? "reported an error" : "reported no error"));
    endfunction

    function void check_value(string what, logic [15:0] address, logic [38:0] value, logic [38:0] expected);
      if (value !== expected)
        fail($sformatf("%s: register 0x%04h reads 0x%0h, expected 0x%0h", what, address, value, expected));
    endfunction

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------

    function bit quiet();
      for (int dir = 0; dir < 2; dir++) begin
        if (required_pending[dir] != 0 || outstanding_total[dir] != 0) return 0;
        if (source_queue[dir].size() != 0 || source_busy[dir]) return 0;
      end
      return 1;
    endfunction

    function void dump_pending();
      int shown;
      shown = 0;
      for (int dir = 0; dir < 2; dir++) begin
        for (int hop = 0; hop < 2048 && shown < 12; hop++) begin
          if (outstanding[dir][hop] != 0) begin
            $display("bench: dir %0d HopID 0x%0h owes %0d credits", dir, hop, outstanding[dir][hop]);
            shown++;
          end
        end
        for (int key = dir * 2048; key < dir * 2048 + 2048 && shown < 24; key++) begin
          for (int index = 0; index < expected_queue[key].size(); index++) begin
            tb_packet packet;
            packet = expected_queue[key][index];
            if (packet.optional) continue;
            $display("bench: dir %0d waiting for serial %0d HopID 0x%0h out 0x%0h Length %0d", dir, packet.serial,
                     packet.hopid, packet.out_hopid, packet.length);
            shown++;
          end
        end
      end
    endfunction

    function void final_check();
      for (int dir = 0; dir < 2; dir++) begin
        for (int key = dir * 2048; key < dir * 2048 + 2048; key++) begin
          while (expected_queue[key].size() != 0) begin
            tb_packet packet;
            packet = expected_queue[key].pop_front();
            if (!packet.optional)
              fail($sformatf("dir %0d HopID 0x%0h serial %0d (out 0x%0h, Length %0d) never delivered",
                             dir, packet.hopid, packet.serial, packet.out_hopid, packet.length));
            else if (packet.alt_cause != CAUSE_NONE)
              optional_missed[dir][packet.alt_cause]++;
          end
        end
        for (int hop = 0; hop < 2048; hop++) begin
          if (outstanding[dir][hop] != 0)
            fail($sformatf("dir %0d HopID 0x%0h: %0d credits never returned", dir, hop, outstanding[dir][hop]));
        end
        if (source_queue[dir].size() != 0)
          fail($sformatf("dir %0d: %0d packets never left the source", dir, source_queue[dir].size()));
      end
      required_pending[0] = 0;
      required_pending[1] = 0;
    endfunction

    // counters stop at 0xFFFF
    function int counter_expected(int dir, int cause);
      int count;
      count = drops_expected[dir][cause] + optional_missed[dir][cause];
      return (count > DROPS_MAX) ? DROPS_MAX : count;
    endfunction
  endclass

  tb_model model = new();

endpackage
