diff --git a/a/tb/gulch_idb_tb.sv b/b/tb/gulch_idb_tb.sv
index 8a1e647..7fa5030 100644
--- a/a/tb/gulch_idb_tb.sv
+++ b/b/tb/gulch_idb_tb.sv
@@ -2224,6 +2224,92 @@ module gulch_idb_tb;
     wait_quiet();
   endtask
 
+  // Counters at saturation. AB is driven with HEC drops, which return no credits, and BA with one-beat packets on
+  // its cleared table, dropped as disabled. Both streams run back to back and side by side.
+  localparam int SATURATION_NEAR  = DROPS_MAX - 1;
+  localparam int SATURATION_AFTER = 16;
+  localparam int SATURATION_AGAIN = 3;
+
+  int saturation_cause [2] = '{CAUSE_HEC, CAUSE_DISABLED};
+
+  task automatic drop_stream(input int dir, input int count);
+    tb_packet packet;
+    for (int index = 0; index < count; index++) begin
+      while (model.source_queue[dir].size() >= 8) cycles(dir, 1);
+      packet = model.new_packet(dir, 16'h123 + dir, $urandom_range(12));
+      packet.bad_hec        = (saturation_cause[dir] == CAUSE_HEC);
+      packet.ignore_credits = 1;
+      model.send(packet);
+    end
+  endtask
+
+  task automatic drop_streams(input int count);
+    realtime start;
+    longint  stalls [2];
+    start = $realtime;
+    for (int dir = 0; dir < 2; dir++) stalls[dir] = model.stall_cycles[dir];
+    fork
+      drop_stream(AB, count);
+      drop_stream(BA, count);
+    join
+    wait_sent(AB);
+    wait_sent(BA);
+    model.note($sformatf("%0d drops a direction sent in %0.1f ns, %0d/%0d stalled cycles AB/BA", count,
+                         $realtime - start, model.stall_cycles[AB] - stalls[AB],
+                         model.stall_cycles[BA] - stalls[BA]));
+    wait_quiet();
+  endtask
+
+  task automatic expect_drop_counter(input int dir, input int expected, input string what);
+    logic [38:0] value;
+    logic [15:0] address;
+    int          cause;
+    cause   = saturation_cause[dir];
+    address = domain_base(dir) + OFS_DROPS + 16'(cause);
+    if (model.counter_expected(dir, cause) != expected)
+      model.fail($sformatf("%s: model expects %0d on dir %0d drop counter %0d, the run expects %0d", what,
+                           model.counter_expected(dir, cause), dir, cause, expected));
+    reg_read(address, value);
+    if (value !== 39'(expected)) begin
+      model.errors++;
+      $error("%s: dir %0d drop counter %0d (0x%04h) reads 0x%04h, expected 0x%04h", what, dir, cause, address,
+             value, expected);
+    end
+  endtask
+
+  task automatic counter_saturation();
+    // both domains reset, so all 14 counters start at 0 and the tables are clear
+    for (int domain = 0; domain < 2; domain++) begin
+      pulse_reset(domain, 5);
+      wait_resumed(0, "saturation start");
+      wait_resumed(1, "saturation start");
+    end
+    check_counters("saturation start");
+    for (int dir = 0; dir < 2; dir++) expect_drop_counter(dir, 0, "saturation start");
+
+    drop_streams(SATURATION_NEAR);
+    for (int dir = 0; dir < 2; dir++) expect_drop_counter(dir, SATURATION_NEAR, "below saturation");
+    drop_streams(1);
+    for (int dir = 0; dir < 2; dir++) expect_drop_counter(dir, DROPS_MAX, "at saturation");
+    drop_streams(SATURATION_AFTER);
+    for (int dir = 0; dir < 2; dir++) expect_drop_counter(dir, DROPS_MAX, "past saturation");
+    check_counters("past saturation");
+
+    // each domain's reset clears its own counters only
+    pulse_reset(0, 5);
+    wait_resumed(0, "saturation");
+    wait_resumed(1, "saturation");
+    expect_drop_counter(AB, 0, "after the reset of domain A");
+    expect_drop_counter(BA, DROPS_MAX, "after the reset of domain A");
+    pulse_reset(1, 5);
+    wait_resumed(1, "saturation");
+    wait_resumed(0, "saturation");
+    expect_drop_counter(BA, 0, "after the reset of domain B");
+
+    drop_streams(SATURATION_AGAIN);
+    for (int dir = 0; dir < 2; dir++) expect_drop_counter(dir, SATURATION_AGAIN, "after the resets");
+  endtask
+
   task automatic run_drops();
     tb_packet    packet;
     int          hop_long;
@@ -2425,6 +2511,12 @@ module gulch_idb_tb;
       model.sink_hold[dir] = 0;
       wait_quiet();
     end
+
+    // closing checks of the causes above, then the counters from 0 to saturation
+    model.final_check();
+    check_counters("end of the drop causes");
+    check_aggregate("end of the drop causes");
+    counter_saturation();
     finish_run();
   endtask
 
@@ -2945,7 +3037,7 @@ module gulch_idb_tb;
   initial if (selected("flush")) run_flush();
 
   initial begin
-    #(selected("flush") ? 160000 : 80000);
+    #(selected("drops") ? 200000 : selected("flush") ? 160000 : 80000);
     $display("BENCH FAIL watchdog: %s still running at %0.1f ns", test_name, $realtime);
     $finish;
   end
diff --git a/a/tb/gulch_tb_pkg.sv b/b/tb/gulch_tb_pkg.sv
index 0230997..ace569d 100644
--- a/a/tb/gulch_tb_pkg.sv
+++ b/b/tb/gulch_tb_pkg.sv
@@ -15,6 +15,7 @@ package gulch_tb_pkg;
   localparam logic [31:0] ID_VALUE   = 32'h47494442;
   localparam int          AGG_RESET  = 512;
   localparam int          WALK       = 2048;
+  localparam int          DROPS_MAX  = 65535;
 
   // register map
   localparam logic [15:0] REG_ID        = 16'h0000;
@@ -848,8 +849,11 @@ package gulch_tb_pkg;
       required_pending[1] = 0;
     endfunction
 
+    // counters stop at 0xFFFF
     function int counter_expected(int dir, int cause);
-      return (drops_expected[dir][cause] + optional_missed[dir][cause]) % 65536;
+      int count;
+      count = drops_expected[dir][cause] + optional_missed[dir][cause];
+      return (count > DROPS_MAX) ? DROPS_MAX : count;
     endfunction
   endclass
 
