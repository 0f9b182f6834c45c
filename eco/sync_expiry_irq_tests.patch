diff --git a/tb/atoll_model_pkg.sv b/tb/atoll_model_pkg.sv
index 30cafe0..556fee7 100644
--- a/tb/atoll_model_pkg.sv
+++ b/tb/atoll_model_pkg.sv
@@ -78,6 +78,56 @@ package atoll_model_pkg;
     return PORT_BASE + PORT_STRIDE * 16'(port) + offset;
   endfunction
 
+  // interrupt bits
+  localparam int IRQ_LINK_DELAY = 0;
+  localparam int IRQ_STATS_OVERFLOW = 1;
+  localparam int IRQ_TX_ABORT = 2;
+  localparam int IRQ_RX_LOSS = 3;
+  localparam int IRQ_SYNC_EXPIRED = 4;
+  localparam logic [31:0] IRQ_USED = 32'h0000_001F;
+
+  // IRQ_STATUS, IRQ_ENABLE and axi_irq after it has settled
+  class irq_model;
+    logic [31:0] status;
+    logic [31:0] enable;
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      status = '0;
+      enable = '0;
+    endfunction
+
+    // one core cycle; an event keeps its bit set against a clear in the same cycle
+    function void cycle(logic [31:0] events, logic [31:0] clear);
+      status = ((status & ~clear) | events) & IRQ_USED;
+    endfunction
+
+    function void raise(int bit_index);
+      cycle(32'(1) << bit_index, '0);
+    endfunction
+
+    // W1C acts only with byte strobe 0
+    function void write_status(logic [31:0] data, logic [3:0] strobe);
+      cycle('0, strobe[0] ? data : '0);
+    endfunction
+
+    function void write_enable(logic [31:0] data, logic [3:0] strobe);
+      for (int b = 0; b < 4; b++) begin
+        if (strobe[b]) begin
+          enable[8*b +: 8] = data[8*b +: 8];
+        end
+      end
+      enable &= IRQ_USED;
+    endfunction
+
+    function bit irq();
+      return |(status & enable);
+    endfunction
+  endclass
+
   // PCS characters and framing
   localparam byte unsigned PCS_IDLE = 8'h07;
   localparam byte unsigned PCS_START = 8'hFB;
diff --git a/tb/atoll_tc_tb.sv b/tb/atoll_tc_tb.sv
index 18b1e8f..a761282 100644
--- a/tb/atoll_tc_tb.sv
+++ b/tb/atoll_tc_tb.sv
@@ -3148,6 +3148,66 @@ module atoll_tc_tb;
     return rx_ptp(p, message, layer2());
   endfunction
 
+  // interrupts: bit 4 is predicted from SYNC_EXPIRED read at quiet times, bits 0 to 3 are taken from the read
+  irq_model irq_expected;
+  logic [31:0] expired_seen;
+
+  task automatic write_irq_enable(logic [31:0] data);
+    irq_expected.write_enable(data, 4'hF);
+    write_register(REG_IRQ_ENABLE, data);
+  endtask
+
+  task automatic clear_irq(logic [31:0] data, logic [3:0] strobe);
+    logic [1:0] response;
+    irq_expected.write_status(data, strobe);
+    axi_write(REG_IRQ_STATUS, data, strobe, response);
+    if (response !== RESP_OKAY) begin
+      fail("axi_response", $sformatf("write of IRQ_STATUS answered %02b", response));
+    end
+  endtask
+
+  // a copy is removed SYNC_EXPIRY to SYNC_EXPIRY + 1 ticks after it arrives and counted by the scrub later,
+  // so the wait adds one more tick and 1 us
+  task automatic wait_expired(real pushed);
+    real deadline;
+    deadline = pushed + 1024.0 * core_period * real'(sync_expiry_units + 2) + 1000.0;
+    if ($realtime < deadline) begin
+      wait_ns(deadline - $realtime);
+    end
+  endtask
+
+  task automatic count_expiries(output int events);
+    logic [31:0] count;
+    read_register(REG_SYNC_EXPIRED, count);
+    events = int'(count - expired_seen);
+    if (events != 0) begin
+      irq_expected.raise(IRQ_SYNC_EXPIRED);
+    end
+    expired_seen = count;
+  endtask
+
+  task automatic check_irq(string what);
+    logic [31:0] status;
+    logic [31:0] enable;
+    read_register(REG_IRQ_STATUS, status);
+    read_register(REG_IRQ_ENABLE, enable);
+    if (status[IRQ_SYNC_EXPIRED] !== irq_expected.status[IRQ_SYNC_EXPIRED]) begin
+      fail("irq_expiry", $sformatf("%s: IRQ_STATUS reads %08h, bit 4 expected %0d", what, status, irq_expected.status[IRQ_SYNC_EXPIRED]));
+    end
+    if ((status & ~IRQ_USED) !== 32'd0) begin
+      fail("irq_unused", $sformatf("%s: IRQ_STATUS reads %08h, bits 31 to 5 set", what, status));
+    end
+    if (enable !== irq_expected.enable) begin
+      fail("irq_enable", $sformatf("%s: IRQ_ENABLE reads %08h, expected %08h", what, enable, irq_expected.enable));
+    end
+    irq_expected.status[3:0] = status[3:0];
+
+    // both reads followed the last write by more than the two core and one cfg cycle that axi_irq may lag
+    if (axi_irq !== irq_expected.irq()) begin
+      fail("irq_output", $sformatf("%s: axi_irq is %b with IRQ_STATUS %08h and IRQ_ENABLE %08h", what, axi_irq, status, enable));
+    end
+  endtask
+
   task automatic test_sync();
     frame f;
     logic [255:0] entry;
@@ -3156,6 +3216,10 @@ module atoll_tc_tb;
     logic [31:0] value;
     int index;
     int paired;
+    int events;
+    real last_lonely;
+    real asserted;
+    real released;
     rx_ppm[0] = 40.0;
     rx_ppm[1] = -40.0;
     rx_ppm[2] = 0.0;
@@ -3166,6 +3230,16 @@ module atoll_tc_tb;
     wait_ns(1000.0);
     paired = 0;
 
+    // IRQ_STATUS and IRQ_ENABLE after reset and after writes of all ones
+    irq_expected.reset();
+    expired_seen = 0;
+    check_irq("after reset");
+    write_irq_enable(32'hFFFF_FFFF);
+    check_irq("IRQ_ENABLE written with all ones");
+    clear_irq(32'hFFFF_FFFF, 4'hF);
+    check_irq("IRQ_STATUS written with all ones");
+    write_irq_enable(32'h0);
+
     // pairs in both orders, then a copy whose partner comes after the expiry
     for (int k = 0; k < 20; k++) begin
       f = stats_sync(k % 2, master_identity(PORT_A, 40 + k % 4), 16'(100 + k), 500.0);
@@ -3179,6 +3253,7 @@ module atoll_tc_tb;
     rx_plan[PORT_A].push(stats_sync(PORT_A, master_identity(PORT_A, 40), 16'd500, 500.0));
     wait_ns(1024.0 * core_period * 8.0 + 3000.0);
     rx_plan[PORT_B].push(stats_sync(PORT_B, master_identity(PORT_A, 40), 16'd500, 500.0));
+    last_lonely = $realtime;
     drain(5000.0, "pairs");
     expect_register(REG_SYNC_PAIRED, paired, 32'hFFFF_FFFF, "SYNC_PAIRED");
     read_register(REG_SYNC_EXPIRED, value);
@@ -3187,6 +3262,42 @@ module atoll_tc_tb;
     end
     wait_ns(1024.0 * core_period * 8.0 + 1000.0);
 
+    // IRQ_STATUS[4] from both copies of sequence 500, each expired without a partner
+    wait_expired(last_lonely);
+    count_expiries(events);
+    if (events != 2) begin
+      fail("sync_expiry", $sformatf("SYNC_EXPIRED grew by %0d for two copies without partner", events));
+    end
+    check_irq("two expiries, nothing enabled");
+    write_irq_enable(32'h0000_000F);
+    check_irq("bit 4 pending, bits 0 to 3 enabled");
+    write_irq_enable(32'h0000_0010);
+    check_irq("bit 4 pending and enabled");
+    // an expiry in the very cycle of a clear is checked in the register block's unit bench, because the
+    // cycle in which an expiry is counted cannot be told from the ports
+    clear_irq(32'h0000_0010, 4'hE);
+    check_irq("W1C of bit 4 without byte strobe 0");
+    clear_irq(32'hFFFF_FFE0, 4'hF);
+    check_irq("W1C of bits 31 to 5");
+    clear_irq(32'h0000_0010, 4'hF);
+    check_irq("W1C of bit 4");
+
+    // one more copy without partner, now with IRQ_ENABLE[4] set
+    rx_plan[PORT_B].push(stats_sync(PORT_B, master_identity(PORT_A, 41), 16'd501, 500.0));
+    last_lonely = $realtime;
+    drain(5000.0, "copy without partner");
+    count_expiries(events);
+    check_irq("copy pending before its expiry");
+    wait_expired(last_lonely);
+    count_expiries(events);
+    if (events != 1) begin
+      fail("sync_expiry", $sformatf("SYNC_EXPIRED grew by %0d for one copy without partner", events));
+    end
+    check_irq("expiry with IRQ_ENABLE[4] set");
+    write_irq_enable(32'h0000_000F);
+    check_irq("IRQ_ENABLE[4] cleared with bit 4 pending");
+    write_irq_enable(32'h0000_0010);
+
     // R13: 64 masters on both paths, then a 65th
     for (int k = 0; k < 60; k++) begin
       rx_plan[PORT_A].push(stats_sync(PORT_A, colliding_master(k), 16'(k), 200.0 + 10.0 * real'(k)));
@@ -3301,6 +3412,20 @@ module atoll_tc_tb;
     drain(10000.0, "64 pending");
     paired += 64;
     expect_register(REG_SYNC_PAIRED, paired, 32'hFFFF_FFFF, "SYNC_PAIRED after 64 pending pairs");
+
+    // a core reset clears bit 4 of both registers; no clear was written since the expiry of sequence 501
+    write_irq_enable(32'hFFFF_FFFF);
+    check_irq("bit 4 set and enabled before the core reset");
+    lenient_window(1, 1, 3'b111, $realtime - 300.0, $realtime + 1.0e9);
+    time_valid_expected = 0;
+    pulse_reset(0, asserted, released);
+    model_reset();
+    irq_expected.reset();
+    expired_seen = 0;
+    wait_core_ready();
+    check_irq("after a core reset");
+    expect_register(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after a core reset");
+    end_lenient_windows();
   endtask
 
   // reset release: edges on which the ports reopen, and the first frames after a reset of each domain
@@ -3545,6 +3670,8 @@ module atoll_tc_tb;
     tx_cycle = 0;
     clock_model = new();
     pairing = new();
+    irq_expected = new();
+    expired_seen = 0;
     time_valid_expected = 0;
     sync_enable = 1;
     sync_expiry_ns = 1.0e9;
diff --git a/tests/unit/atoll_axi_config_tb.sv b/tests/unit/atoll_axi_config_tb.sv
index c343fed..a70c436 100644
--- a/tests/unit/atoll_axi_config_tb.sv
+++ b/tests/unit/atoll_axi_config_tb.sv
@@ -373,8 +373,19 @@ module atoll_axi_config_tb;
   // a link delay update can be made to land in the cycle that clears its status bit
   logic collide_irq = 1'b0;
 
+  // an expiry forced alone, or a given number of cycles after the core starts a transfer
+  logic expire_now = 1'b0;
+  logic collide_expiry = 1'b0;
+  int expiry_delay = 0;
+  logic [3:0] start_history = '0;
+
+  always @(posedge core_clk) begin
+    start_history <= {start_history[2:0], dut_config.start};
+  end
+
   assign core_events.sync_paired = random_core_events.sync_paired;
-  assign core_events.sync_expired = random_core_events.sync_expired;
+  assign core_events.sync_expired = random_core_events.sync_expired || expire_now
+                                    || (collide_expiry && (expiry_delay == 0 ? dut_config.start : start_history[expiry_delay - 1]));
   assign core_events.stats_overflow = random_core_events.stats_overflow;
   assign core_events.link_delay_update = random_core_events.link_delay_update || (collide_irq && dut_config.start);
 
@@ -938,7 +949,7 @@ module atoll_axi_config_tb;
   task automatic test_events_and_irq();
     logic [31:0] data;
     logic [1:0] resp;
-    write_expect(16'h000C, 32'hF, 4'hF, OKAY);
+    write_expect(16'h000C, 32'h1F, 4'hF, OKAY);
     write_register(16'h0010, 32'h0, 4'hF);
     events_on = 1'b1;
     repeat (3000) @(posedge core_clk);
@@ -947,7 +958,7 @@ module atoll_axi_config_tb;
     check_counters();
 
     // every source fired, so every status bit is set, and nothing is enabled yet
-    read_expect(16'h000C, 32'hF, OKAY);
+    read_expect(16'h000C, 32'h1F, OKAY);
     check(axi_irq == 1'b0, "irq while no bit is enabled");
     write_register(16'h0010, 32'h4, 4'hF);
     repeat (4) @(posedge cfg_clk);
@@ -955,15 +966,15 @@ module atoll_axi_config_tb;
 
     // write one to clear, byte strobe respected
     write_expect(16'h000C, 32'h4, 4'h0, OKAY);
-    read_expect(16'h000C, 32'hF, OKAY);
-    write_expect(16'h000C, 32'h5, 4'h1, OKAY);
+    read_expect(16'h000C, 32'h1F, OKAY);
+    write_expect(16'h000C, 32'h15, 4'h1, OKAY);
     read_expect(16'h000C, 32'hA, OKAY);
     repeat (4) @(posedge cfg_clk);
     check(axi_irq == 1'b0, "irq still high after its status bit was cleared");
     write_register(16'h0010, 32'hA, 4'hF);
     repeat (4) @(posedge cfg_clk);
     check(axi_irq == 1'b1, "irq not raised after enabling set bits");
-    write_expect(16'h000C, 32'hF, 4'hF, OKAY);
+    write_expect(16'h000C, 32'h1F, 4'hF, OKAY);
     read_expect(16'h000C, 32'h0, OKAY);
     repeat (4) @(posedge cfg_clk);
     check(axi_irq == 1'b0, "irq still high after clearing every bit");
@@ -979,6 +990,88 @@ module atoll_axi_config_tb;
     check(data == 32'hA && resp == OKAY, "IRQ_ENABLE");
   endtask
 
+  task automatic pulse_expiry();
+    @(posedge core_clk);
+    #(DRIVE);
+    expire_now = 1'b1;
+    @(posedge core_clk);
+    #(DRIVE);
+    expire_now = 1'b0;
+    repeat (2) @(posedge core_clk);
+  endtask
+
+  task automatic check_irq_output(input logic expected, input string what);
+    repeat (4) @(posedge cfg_clk);
+    check(axi_irq === expected, $sformatf("axi_irq %b, expected %b: %s", axi_irq, expected, what));
+  endtask
+
+  task automatic test_expiry_irq();
+    logic [31:0] expired;
+    logic [31:0] data;
+    logic [1:0] resp;
+    write_register(16'h0010, 32'h0, 4'hF);
+    write_expect(16'h000C, 32'hFFFF_FFFF, 4'hF, OKAY);
+    read_expect(16'h000C, 32'h0, OKAY);
+
+    // set by an expiry and counted by SYNC_EXPIRED
+    axi_read(16'h00AC, expired, resp);
+    pulse_expiry();
+    read_expect(16'h000C, 32'h10, OKAY);
+    read_expect(16'h00AC, expired + 32'd1, OKAY);
+    check_irq_output(1'b0, "expiry pending, nothing enabled");
+
+    // IRQ_ENABLE[4] alone passes it to axi_irq
+    write_register(16'h0010, 32'hF, 4'hF);
+    check_irq_output(1'b0, "expiry pending, bits 0 to 3 enabled");
+    write_register(16'h0010, 32'h10, 4'hF);
+    read_expect(16'h0010, 32'h10, OKAY);
+    check_irq_output(1'b1, "expiry pending and enabled");
+
+    // W1C only with byte strobe 0, and only by bit 4
+    write_expect(16'h000C, 32'h10, 4'hE, OKAY);
+    read_expect(16'h000C, 32'h10, OKAY);
+    write_expect(16'h000C, 32'hFFFF_FFEF, 4'hF, OKAY);
+    read_expect(16'h000C, 32'h10, OKAY);
+    write_expect(16'h000C, 32'h10, 4'h1, OKAY);
+    read_expect(16'h000C, 32'h0, OKAY);
+    check_irq_output(1'b0, "expiry cleared");
+
+    // an expiry in the cycle of the clear and in each of the three after it stays pending
+    for (int delay = 0; delay < 4; delay++) begin
+      pulse_expiry();
+      read_expect(16'h000C, 32'h10, OKAY);
+      expiry_delay = delay;
+      collide_expiry = 1'b1;
+      write_expect(16'h000C, 32'h10, 4'hF, OKAY);
+      collide_expiry = 1'b0;
+      read_expect(16'h000C, 32'h10, OKAY);
+      check_irq_output(1'b1, $sformatf("expiry %0d cycles after the start of its clear", delay));
+      write_expect(16'h000C, 32'h10, 4'hF, OKAY);
+      read_expect(16'h000C, 32'h0, OKAY);
+      check_irq_output(1'b0, "expiry cleared after the collision");
+    end
+    expiry_delay = 0;
+
+    // unused bits of both registers after writes of all ones
+    write_register(16'h0010, 32'hFFFF_FFFF, 4'hF);
+    read_expect(16'h0010, 32'h1F, OKAY);
+    pulse_expiry();
+    write_expect(16'h000C, 32'hFFFF_FFE0, 4'hF, OKAY);
+    read_expect(16'h000C, 32'h10, OKAY);
+    check_irq_output(1'b1, "expiry pending, every bit enabled");
+
+    // a core reset clears bit 4 of both registers
+    pulse_core_reset(3);
+    full_reset_model();
+    wait (!core_ready);
+    wait (core_ready);
+    read_expect(16'h000C, 32'h0, OKAY);
+    read_expect(16'h0010, 32'h0, OKAY);
+    check_irq_output(1'b0, "after a core reset");
+    axi_read(16'h00AC, data, resp);
+    check(data == 32'd0 && resp == OKAY, $sformatf("SYNC_EXPIRED %0d after a core reset", data));
+  endtask
+
   task automatic test_time();
     logic [31:0] high;
     logic [31:0] low;
@@ -1297,7 +1390,7 @@ module atoll_axi_config_tb;
 
   initial begin
     add_rw(16'h0004, 32'h0000_1177, 32'd0);
-    add_rw(16'h0010, 32'h0000_000F, 32'd0);
+    add_rw(16'h0010, 32'h0000_001F, 32'd0);
     add_rw(16'h0020, 32'hFFFF_FFFF, 32'hE38E_38E4);
     add_rw(16'h0024, 32'h0000_000F, 32'd0);
     add_rw(16'h0030, 32'h0000_FFFF, 32'd0);
@@ -1360,6 +1453,7 @@ module atoll_axi_config_tb;
   initial begin
     wait (phase == 2);
     test_events_and_irq();
+    test_expiry_irq();
     test_time();
     phase = 3;
   end
