diff --git a/rtl/atoll_config.sv b/rtl/atoll_config.sv
index c1f2e3a..67fff90 100644
--- a/rtl/atoll_config.sv
+++ b/rtl/atoll_config.sv
@@ -39,7 +39,7 @@ module atoll_config
   localparam logic [30:0] NS_PER_SECOND = 31'd1_000_000_000;
   localparam int PORT_COUNTERS = 10;
   localparam int CORE_COUNTERS = 3;
-  localparam int IRQ_BITS = 4;
+  localparam int IRQ_BITS = 5;
 
   // global register words, byte address divided by 4
   localparam logic [5:0] WORD_ID = 6'd0;
@@ -399,15 +399,16 @@ module atoll_config
   assign irq_set[1] = core_events_seen.stats_overflow;
   assign irq_set[2] = |port_tx_abort;
   assign irq_set[3] = |port_rx_loss;
+  assign irq_set[4] = core_events_seen.sync_expired;
   assign irq_clear = (global_write && global_word == WORD_IRQ_STATUS && exec_strobe[0]) ? exec_data[IRQ_BITS-1:0] : '0;
 
   // a new event wins over a clear in the same cycle
   always_ff @(posedge clk) begin
     if (rst) begin
-      irq_status <= '0;
+      irq_status[3:0] <= '0;
       irq <= 1'b0;
     end else begin
-      irq_status <= (irq_status & ~irq_clear) | irq_set;
+      irq_status[3:0] <= (irq_status[3:0] & ~irq_clear[3:0]) | irq_set[3:0];
       irq <= |(irq_status & irq_enable);
     end
   end
@@ -469,8 +470,8 @@ module atoll_config
       WORD_ID: global_value = ID_VALUE;
       WORD_CONTROL: global_value = control_value;
       WORD_STATUS: global_value = {30'd0, time_valid, core_ready};
-      WORD_IRQ_STATUS: global_value = {28'd0, irq_status};
-      WORD_IRQ_ENABLE: global_value = {28'd0, irq_enable};
+      WORD_IRQ_STATUS: global_value = {27'd0, irq_status};
+      WORD_IRQ_ENABLE: global_value = {27'd0, irq_enable};
       WORD_INCREMENT_FRAC: global_value = cfg.increment_stage[31:0];
       WORD_INCREMENT_NS: global_value = {28'd0, cfg.increment_stage[35:32]};
       WORD_ACTIVE_INCREMENT_FRAC: global_value = increment[31:0];
@@ -531,6 +532,17 @@ module atoll_config
   assign global_merged = merge_bytes(read_value, exec_data, exec_strobe);
   assign port_merged = merge_bytes(read_value, exec_data, exec_strobe);
 
+  // bit 4 (a Sync copy expired without its partner) of IRQ_STATUS and IRQ_ENABLE is held
+  // in spare flip-flops, which have no reset pin: each is cleared through its data input
+  // in every cycle in which the synchronized core reset is asserted
+  logic irq_enable_write;
+  assign irq_enable_write = global_write && global_word == WORD_IRQ_ENABLE;
+
+  always_ff @(posedge clk) begin
+    irq_status[4] <= !rst && (irq_set[4] || (irq_status[4] && !irq_clear[4]));
+    irq_enable[4] <= !rst && (irq_enable_write ? global_merged[4] : irq_enable[4]);
+  end
+
   // configuration registers
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -548,7 +560,7 @@ module atoll_config
       cfg.sync_expiry <= SYNC_EXPIRY_RESET;
       cfg.clock_identity <= '0;
       cfg.domain_number <= '0;
-      irq_enable <= '0;
+      irq_enable[3:0] <= '0;
       tod_offset_sec <= '0;
       tod_offset_ns <= '0;
       cfg.ingress_comp <= '0;
@@ -563,7 +575,7 @@ module atoll_config
             cfg.sync_enable <= global_merged[8];
             cfg.load_arm <= global_merged[12];
           end
-          WORD_IRQ_ENABLE: irq_enable <= global_merged[IRQ_BITS-1:0];
+          WORD_IRQ_ENABLE: irq_enable[3:0] <= global_merged[3:0];
           WORD_INCREMENT_FRAC: cfg.increment_stage[31:0] <= global_merged;
           WORD_INCREMENT_NS: cfg.increment_stage[35:32] <= global_merged[3:0];
           WORD_LOAD_SEC_HIGH: cfg.load_sec[47:32] <= global_merged[15:0];
