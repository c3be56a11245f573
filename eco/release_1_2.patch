diff -ruN a/model/cru_model.py b/model/cru_model.py
--- a/model/cru_model.py	2026-12-23 07:58:40.153809111 +0000
+++ b/model/cru_model.py	2026-12-23 08:02:17.675904281 +0000
@@ -172,13 +172,14 @@
 # fanout and lanes
 
 class Block:
-    """Index, factor table and rate state, with counters, at transaction level."""
+    """Index, factor table and rate state, with counters and EVENTS, at transaction level."""
 
     def __init__(self, cfg=None):
         self.cfg = cfg or Config()
         self.index = [0] * BUCKETS
         self.counters = dict(notifications=0, no_match=0, chain_errors=0, rate_updates=0,
                              releases=0, enqueues=0, floor_hits=0)
+        self.chain_error_seen = False
         self.sweep()
 
     def sweep(self):
@@ -186,6 +187,14 @@
         self.states = [RateState(self.cfg.init_rate, self.cfg.init_inverse, 0) for _ in range(FLOWS)]
         for name in self.counters:
             self.counters[name] = 0
+        self.chain_error_seen = False
+
+    def events(self):
+        return int(self.chain_error_seen)
+
+    def write_events(self, data):
+        if data & 1:
+            self.chain_error_seen = False
 
     def install(self, bucket, word):
         self.index[bucket] = word
@@ -214,6 +223,7 @@
         dealt, chain_error = self.walk(key)
         self.counters["notifications"] += 1
         self.counters["chain_errors"] += int(chain_error)
+        self.chain_error_seen |= chain_error
         self.counters["no_match"] += int(not dealt)
         records = []
         for bucket, flow in dealt:
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-23 07:58:40.153911152 +0000
+++ b/model/test_model.py	2026-12-23 08:02:17.676341429 +0000
@@ -128,6 +128,33 @@
     assert error and len(dealt) == 256
 
 
+def test_events():
+    block = m.Block()
+    key = m.key_of(0x0C2A, 3)
+    head = m.bucket_of(key)
+    other = (head + 7) % m.BUCKETS
+    block.install(head, m.bucket_word([20], key, next_index=other))
+    block.install(other, m.bucket_word([21], key, next_index=head))
+    assert block.events() == 0
+
+    # a cut walk sets the bit, which stays through further walks and a write of 0
+    block.notify(m.notification(0x0C2A, 3, 1, 1))
+    assert block.events() == 1 and block.counters["chain_errors"] == 1
+    block.install(other, m.bucket_word([21], key))
+    block.notify(m.notification(0x0C2A, 3, 1, 2))
+    block.write_events(0xFFFFFFFE)
+    assert block.events() == 1
+
+    # a write of 1 clears it, and so does the sweep of a core reset
+    block.write_events(1)
+    assert block.events() == 0
+    block.install(other, m.bucket_word([21], key, next_index=head))
+    block.notify(m.notification(0x0C2A, 3, 1, 3))
+    assert block.events() == 1
+    block.sweep()
+    assert block.events() == 0
+
+
 def test_records():
     block = m.Block()
     key = m.key_of(0xBEEF, 3)
diff -ruN a/rtl/cru_config.sv b/rtl/cru_config.sv
--- a/rtl/cru_config.sv	2026-12-23 07:58:40.151894126 +0000
+++ b/rtl/cru_config.sv	2026-12-23 08:03:03.137694527 +0000
@@ -83,6 +83,7 @@
   localparam logic [9:0] ADDRESS_FLOOR_INVERSE = 10'd9;
   localparam logic [9:0] ADDRESS_RECOVERY_STEP = 10'd10;
   localparam logic [9:0] ADDRESS_RECOVERY_PERIOD = 10'd11;
+  localparam logic [9:0] ADDRESS_EVENTS = 10'd12;
   localparam logic [9:0] ADDRESS_FACTOR = 10'b00_0001_????;
   localparam logic [9:0] ADDRESS_INDEX_ADDR = 10'd32;
   localparam logic [9:0] ADDRESS_INDEX_DATA = 10'd33;
@@ -119,6 +120,7 @@
   logic [2:0] increment [COUNTERS];
   logic [31:0] count [COUNTERS];
   logic [2:0] floor_hits;
+  logic chain_error_seen;
   logic sweep_last;
 
   // request from the fabric side
@@ -406,6 +408,19 @@
     );
   end
 
+  // A chain error in the cycle of a clearing write wins, so that none is lost. This
+  // is a plain flop on clk because the metal ECO builds it from a spare flop on an
+  // ungated leaf.
+  always_ff @(posedge clk) begin
+    if (core_rst) begin
+      chain_error_seen <= 1'b0;
+    end else if (ev_chain_error) begin
+      chain_error_seen <= 1'b1;
+    end else if (written(ADDRESS_EVENTS) && copy_wdata[0]) begin
+      chain_error_seen <= 1'b0;
+    end
+  end
+
   // read data
   always_comb begin
     mapped = 1'b1;
@@ -422,6 +437,7 @@
       ADDRESS_FLOOR_INVERSE: read_value = {8'd0, cfg_floor_inverse};
       ADDRESS_RECOVERY_STEP: read_value = {8'd0, cfg_recovery_step};
       ADDRESS_RECOVERY_PERIOD: read_value = {16'd0, cfg_recovery_period};
+      ADDRESS_EVENTS: read_value = {31'd0, chain_error_seen};
       ADDRESS_FACTOR: read_value = cfg_factor_rdata;
       ADDRESS_INDEX_ADDR: read_value = {23'd0, cfg_index_addr};
       ADDRESS_INDEX_DATA: read_value = index_data[0];
diff -ruN a/rtl/cru_pkg.sv b/rtl/cru_pkg.sv
--- a/rtl/cru_pkg.sv	2026-12-23 07:58:40.152422615 +0000
+++ b/rtl/cru_pkg.sv	2026-12-23 07:58:44.946016628 +0000
@@ -44,8 +44,8 @@
   localparam logic [23:0] DEFAULT_RECOVERY_STEP = 24'h000200;
   localparam logic [15:0] DEFAULT_RECOVERY_PERIOD = 16'd16;
 
-  localparam logic [31:0] ID_VALUE = 32'h0C2A_0100;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1C2A_0001;
+  localparam logic [31:0] ID_VALUE = 32'h0C2A_0101;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2C2A_0001;
 
   // default factor table: F = 1 - k/16, G = 1/F in Q4.12
   function automatic logic [31:0] default_factor(input int k);
diff -ruN a/tb/olivine_cru_tb.sv b/tb/olivine_cru_tb.sv
--- a/tb/olivine_cru_tb.sv	2026-12-23 07:58:40.153187617 +0000
+++ b/tb/olivine_cru_tb.sv	2026-12-23 08:04:41.322246856 +0000
@@ -32,13 +32,14 @@
   localparam logic [11:0] REG_FLOOR_INVERSE = 12'h024;
   localparam logic [11:0] REG_RECOVERY_STEP = 12'h028;
   localparam logic [11:0] REG_RECOVERY_PERIOD = 12'h02C;
+  localparam logic [11:0] REG_EVENTS = 12'h030;
   localparam logic [11:0] REG_FACTOR = 12'h040;
   localparam logic [11:0] REG_INDEX_ADDR = 12'h080;
   localparam logic [11:0] REG_INDEX_DATA = 12'h084;
   localparam logic [11:0] REG_INDEX_CMD = 12'h094;
   localparam logic [11:0] REG_COUNTERS = 12'h0C0;
-  localparam logic [31:0] ID_VALUE = 32'h0C2A_0100;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1C2A_0001;
+  localparam logic [31:0] ID_VALUE = 32'h0C2A_0101;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2C2A_0001;
 
   // counter order in the map
   localparam int COUNT_NOTIFICATIONS = 0;
@@ -2600,10 +2601,13 @@
     int matched;
     int cycle_head;
     int cycle_other;
+    int early;
+    int late;
+    int middle;
     logic [23:0] key;
     logic [127:0] word;
     logic [31:0] value;
-    watchdog_cycles = 40000;
+    watchdog_cycles = 60000;
     wait_ports_open(4000);
     flows = '{0, 0, 0, 0, 0, 0, 0, 0};
 
@@ -2632,6 +2636,7 @@
     drain(3000);
     if (collected_records.size() != 240)
       fail($sformatf("long chain gave %0d rate updates, expected 240", collected_records.size()));
+    expect_register(REG_EVENTS, 32'h0);
 
     // a cycle of two buckets, cut after 511 hops
     key = free_key(key_search);
@@ -2645,6 +2650,7 @@
     if (collected_records.size() != 256)
       fail($sformatf("cyclic chain gave %0d rate updates, expected 256", collected_records.size()));
     collect = 1'b0;
+    expect_register(REG_EVENTS, 32'h1);
 
     // misses: an empty head, a head with count zero, a count above eight
     send_notification(free_key(key_search), 24'h1);
@@ -2688,9 +2694,93 @@
     read_bucket(chain[5], word);
     if (word != index_copy[chain[5]])
       fail($sformatf("bucket %0d reads back %h, installed %h", chain[5], word, index_copy[chain[5]]));
+
+    // EVENTS kept by a write of 0, cleared by a write of 1
+    expect_register(REG_EVENTS, 32'h1);
+    write_register(REG_EVENTS, 32'hFFFF_FFFE);
+    expect_register(REG_EVENTS, 32'h1);
+    write_register(REG_EVENTS, 32'h1);
+    expect_register(REG_EVENTS, 32'h0);
+
+    // A clearing write in the cycle of the cut. A counter clear in the cycle of
+    // its event loses the event, so the first distance at which the clear leaves
+    // CNT_CHAIN_ERRORS at 0 is the one at which a write meets the cut.
+    key = free_key(key_search);
+    cycle_head = bucket_of(key);
+    cycle_other = free_bucket();
+    install_bucket(cycle_other, bucket_word('{1700}, key ^ 24'h000002, 1'b1, cycle_head[8:0]));
+    install_bucket(cycle_head, bucket_word('{1701}, key ^ 24'h000004, 1'b1, cycle_other[8:0]));
+    early = 2 * CHAIN_VISITS - 64;
+    late = 2 * CHAIN_VISITS + 64;
+    cut_with_write(key, early, REG_COUNTERS + 4 * COUNT_CHAIN_ERRORS, value);
+    if (value != 32'd1)
+      fail($sformatf("counter clear %0d cycles after the notification reads %0d, expected 1", early, value));
+    cut_with_write(key, late, REG_COUNTERS + 4 * COUNT_CHAIN_ERRORS, value);
+    if (value != 32'd0)
+      fail($sformatf("counter clear %0d cycles after the notification reads %0d, expected 0", late, value));
+    while (late - early > 1) begin
+      middle = (early + late) / 2;
+      cut_with_write(key, middle, REG_COUNTERS + 4 * COUNT_CHAIN_ERRORS, value);
+      if (value == 32'd1)
+        early = middle;
+      else
+        late = middle;
+    end
+    $display("EVENTS clearing write meets the cut at a distance of %0d cycles", late);
+    cut_with_write(key, late - 1, REG_EVENTS, value);
+    if (value != 32'd1)
+      fail($sformatf("EVENTS cleared one cycle before the cut reads %h", value));
+    cut_with_write(key, late + 1, REG_EVENTS, value);
+    if (value != 32'd0)
+      fail($sformatf("EVENTS cleared one cycle after the cut reads %h", value));
+    cut_with_write(key, late, REG_EVENTS, value);
+    if (value != 32'd1)
+      fail($sformatf("EVENTS cleared in the cycle of the cut reads %h", value));
+    for (int counter = 0; counter < 7; counter++)
+      write_register(REG_COUNTERS + 4 * counter, 32'd0);
+    flush_scoreboard();
+
+    // a fabric reset keeps EVENTS, a core reset clears it
+    @(posedge hclk);
+    #0.7 hresetn = 1'b0;
+    repeat (4) @(posedge hclk);
+    hresetn <= 1'b1;
+    expect_register(REG_EVENTS, 32'h1);
+    core_reset(0.29, 5);
+    wait_ports_open(4000);
+    expect_register(REG_EVENTS, 32'h0);
     flush_scoreboard();
   endtask
 
+  // Walk the two-bucket cycle of key, which is cut after 511 hops, with a write
+  // of 1 to offset launched distance core cycles after the notification is
+  // queued, and read offset once the walk is over. The core and fabric clocks
+  // keep one phase in this bench, so one distance always places the bridge's
+  // write in the same cycle of the walk.
+  task automatic cut_with_write(input logic [23:0] key, input int distance, input logic [11:0] offset,
+                                output logic [31:0] value);
+    int fabric_edges;
+    longint queued;
+    logic [31:0] unused;
+    bit error;
+    fabric_edges = (distance + 1) / 2;
+    @(posedge hclk);
+    repeat (2 * fabric_edges - distance) @(posedge clk);
+
+    // Queue off the clock edge, so that the driver takes the notification at
+    // the next edge whatever the order of the processes.
+    #0.1;
+    send_notification(key, 24'h0);
+    queued = cycle;
+    repeat (fabric_edges) @(posedge hclk);
+    ahb_access(1'b1, {20'($urandom), offset}, 32'd1, 3'd2, unused, error, 1'b1);
+    if (error)
+      fail($sformatf("write to %h during a walk answered ERROR", offset));
+    while (cycle < queued + 2 * CHAIN_VISITS + 128)
+      @(posedge clk);
+    read_register(offset, value);
+  endtask
+
   // resets: each domain alone in mid-traffic
 
   task automatic test_resets();
@@ -3053,6 +3143,7 @@
 
   task automatic test_ahb();
     logic [31:0] value;
+    logic [31:0] captured;
     logic [31:0] mask;
     logic [31:0] defaults [12];
     logic [11:0] unmapped [$];
@@ -3076,6 +3167,15 @@
     if (error || value != ID_VALUE)
       fail($sformatf("ID through high address bits reads %h", value));
     expect_register(REG_STATUS, 32'h1);
+    tap_dr(32, 32'd0, captured);
+    if (captured !== IDCODE_VALUE)
+      fail($sformatf("IDCODE after Test-Logic-Reset reads %h", captured));
+    instruction(IR_BYPASS);
+    instruction(IR_IDCODE);
+    tap_dr(32, 32'd0, captured);
+    if (captured !== IDCODE_VALUE)
+      fail($sformatf("IDCODE instruction reads %h", captured));
+    expect_register(REG_EVENTS, 32'h0);
     defaults = '{32'd0, 32'd8, 32'h100000, 32'h001000, 32'hFFFFFF, 32'h000100, 32'h001000, 32'h100000, 32'h000200,
                  32'd16, 32'd0, 32'd0};
     for (int index = 0; index < 10; index++)
@@ -3139,7 +3239,7 @@
       expect_error(1'b0, REG_RELEASE_UNITS + offset, 3'd2);
     end
     expect_register(REG_DEPTH_SHIFT, 32'd0);
-    unmapped = '{12'h030, 12'h034, 12'h038, 12'h03C, 12'h098, 12'h09C, 12'h0BC, 12'h0DC, 12'h0E0, 12'h100, 12'h400,
+    unmapped = '{12'h034, 12'h038, 12'h03C, 12'h098, 12'h09C, 12'h0BC, 12'h0DC, 12'h0E0, 12'h100, 12'h400,
                  12'hFFC};
     foreach (unmapped[index]) begin
       expect_error(1'b0, unmapped[index], 3'd2);
@@ -3165,6 +3265,8 @@
     expect_register(REG_ID, ID_VALUE);
     ahb_access(1'b1, REG_STATUS, 32'hFFFF_FFFF, 3'd2, value, error);
     expect_register(REG_STATUS, 32'h1);
+    write_register(REG_EVENTS, 32'hFFFF_FFFF);
+    expect_register(REG_EVENTS, 32'h0);
 
     // the factor table and depth shift at work
     write_register(REG_DEPTH_SHIFT, 2);
