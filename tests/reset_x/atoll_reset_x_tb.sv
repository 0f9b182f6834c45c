`timescale 1ns/1ps

module atoll_reset_x_tb;
  import atoll_pkg::*;

  localparam real CORE_HALF_PERIOD = 0.4444445;
  localparam real RX_PERIOD [PORTS] = '{2.559744, 2.560256, 2.56};
  localparam real RX_PHASE [PORTS] = '{0.31, 1.07, 1.93};
  localparam real TX_PERIOD = 2.56;
  localparam real TX_PHASE = 0.57;

  // every reset port is held for this many cycles of the slowest clock
  localparam int RESET_CYCLES = 16;

  // checking of an output starts at this rising edge of its own clock after reset is asserted
  localparam int CHECK_FROM_EDGE = 8;
  localparam int RUN_CORE_CYCLES = 400;
  localparam int LONE_RESET_CYCLES = 8;
  localparam int LONE_RUN_CORE_CYCLES = 200;

  localparam logic [63:0] IDLE_DATA = {8{PCS_IDLE}};
  localparam logic [7:0] IDLE_CTRL = 8'hFF;

  // clocks: cfg_clk is core_clk halved, rising edges in the same time step
  logic core_clk;
  logic cfg_clk;
  logic tx_clk;
  logic rx_clk_a;
  logic rx_clk_b;
  logic rx_clk_i;

  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    #(CORE_HALF_PERIOD);
    forever begin
      core_clk = 1'b1;
      cfg_clk = 1'b1;
      #(CORE_HALF_PERIOD);
      core_clk = 1'b0;
      #(CORE_HALF_PERIOD);
      core_clk = 1'b1;
      cfg_clk = 1'b0;
      #(CORE_HALF_PERIOD);
      core_clk = 1'b0;
      #(CORE_HALF_PERIOD);
    end
  end

  initial begin
    rx_clk_a = 1'b0;
    #(RX_PHASE[0]);
    forever #(RX_PERIOD[0] / 2) rx_clk_a = ~rx_clk_a;
  end

  initial begin
    rx_clk_b = 1'b0;
    #(RX_PHASE[1]);
    forever #(RX_PERIOD[1] / 2) rx_clk_b = ~rx_clk_b;
  end

  initial begin
    rx_clk_i = 1'b0;
    #(RX_PHASE[2]);
    forever #(RX_PERIOD[2] / 2) rx_clk_i = ~rx_clk_i;
  end

  initial begin
    tx_clk = 1'b0;
    #(TX_PHASE);
    forever #(TX_PERIOD / 2) tx_clk = ~tx_clk;
  end

  // resets
  logic core_rst_n;
  logic cfg_rst_n;
  logic tx_rst_n;
  logic rx_rst_a_n;
  logic rx_rst_b_n;
  logic rx_rst_i_n;

  // idle inputs
  logic [63:0] pcs_rx_a_data = IDLE_DATA;
  logic [7:0] pcs_rx_a_ctrl = IDLE_CTRL;
  logic [63:0] pcs_rx_b_data = IDLE_DATA;
  logic [7:0] pcs_rx_b_ctrl = IDLE_CTRL;
  logic [63:0] pcs_rx_i_data = IDLE_DATA;
  logic [7:0] pcs_rx_i_ctrl = IDLE_CTRL;

  logic fab_rx_a_ready = 1'b1;
  logic fab_rx_b_ready = 1'b1;
  logic fab_rx_i_ready = 1'b1;

  logic [63:0] fab_tx_a_data = '0;
  logic [7:0] fab_tx_a_keep = '0;
  logic fab_tx_a_last = 1'b0;
  logic fab_tx_a_error = 1'b0;
  logic [79:0] fab_tx_a_ts = '0;
  logic [31:0] fab_tx_a_link_delay = '0;
  logic fab_tx_a_valid = 1'b0;
  logic [63:0] fab_tx_b_data = '0;
  logic [7:0] fab_tx_b_keep = '0;
  logic fab_tx_b_last = 1'b0;
  logic fab_tx_b_error = 1'b0;
  logic [79:0] fab_tx_b_ts = '0;
  logic [31:0] fab_tx_b_link_delay = '0;
  logic fab_tx_b_valid = 1'b0;
  logic [63:0] fab_tx_i_data = '0;
  logic [7:0] fab_tx_i_keep = '0;
  logic fab_tx_i_last = 1'b0;
  logic fab_tx_i_error = 1'b0;
  logic [79:0] fab_tx_i_ts = '0;
  logic [31:0] fab_tx_i_link_delay = '0;
  logic fab_tx_i_valid = 1'b0;

  logic fab_time_load = 1'b0;

  logic [15:0] axi_awaddr = '0;
  logic [2:0] axi_awprot = '0;
  logic axi_awvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_wvalid = 1'b0;
  logic axi_bready = 1'b1;
  logic [15:0] axi_araddr = '0;
  logic [2:0] axi_arprot = '0;
  logic axi_arvalid = 1'b0;
  logic axi_rready = 1'b1;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

  // outputs
  logic [63:0] pcs_tx_a_data;
  logic [7:0] pcs_tx_a_ctrl;
  logic [63:0] pcs_tx_b_data;
  logic [7:0] pcs_tx_b_ctrl;
  logic [63:0] pcs_tx_i_data;
  logic [7:0] pcs_tx_i_ctrl;

  logic [63:0] fab_rx_a_data;
  logic [7:0] fab_rx_a_keep;
  logic fab_rx_a_last;
  logic fab_rx_a_error;
  logic [79:0] fab_rx_a_ts;
  logic [31:0] fab_rx_a_link_delay;
  logic [3:0] fab_rx_a_flags;
  logic fab_rx_a_valid;
  logic [63:0] fab_rx_b_data;
  logic [7:0] fab_rx_b_keep;
  logic fab_rx_b_last;
  logic fab_rx_b_error;
  logic [79:0] fab_rx_b_ts;
  logic [31:0] fab_rx_b_link_delay;
  logic [3:0] fab_rx_b_flags;
  logic fab_rx_b_valid;
  logic [63:0] fab_rx_i_data;
  logic [7:0] fab_rx_i_keep;
  logic fab_rx_i_last;
  logic fab_rx_i_error;
  logic [79:0] fab_rx_i_ts;
  logic [31:0] fab_rx_i_link_delay;
  logic [3:0] fab_rx_i_flags;
  logic fab_rx_i_valid;

  logic fab_tx_a_ready;
  logic fab_tx_b_ready;
  logic fab_tx_i_ready;

  logic axi_awready;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_irq;

  logic [SCAN_CHAINS-1:0] scan_out;

  atoll_tc dut (.*);

  // unknown values, recorded per output
  localparam string PORT_LETTERS [PORTS] = '{"a", "b", "i"};
  string names [$];
  string clocks [string];
  int checked [string];
  int unknown [string];
  realtime first_unknown [string];
  realtime last_unknown [string];

  function automatic void watch(string name, string clock_name);
    names.push_back(name);
    clocks[name] = clock_name;
    checked[name] = 0;
    unknown[name] = 0;
  endfunction

  function automatic void sample(string name, logic [79:0] value);
    checked[name]++;
    if ($isunknown(value)) begin
      if (unknown[name] == 0) begin
        first_unknown[name] = $realtime;
      end
      last_unknown[name] = $realtime;
      unknown[name]++;
    end
  endfunction

  initial begin
    foreach (PORT_LETTERS[p]) begin
      watch({"fab_rx_", PORT_LETTERS[p], "_valid"}, "core_clk");
      watch({"fab_rx_", PORT_LETTERS[p], "_last"}, "core_clk");
      watch({"fab_rx_", PORT_LETTERS[p], "_error"}, "core_clk");
      watch({"fab_rx_", PORT_LETTERS[p], "_flags"}, "core_clk");
      watch({"fab_tx_", PORT_LETTERS[p], "_ready"}, "core_clk");
    end
    watch("scan_out", "core_clk");
    foreach (PORT_LETTERS[p]) begin
      watch({"pcs_tx_", PORT_LETTERS[p], "_ctrl"}, "tx_clk");
      watch({"pcs_tx_", PORT_LETTERS[p], "_data"}, "tx_clk");
    end
    watch("axi_awready", "cfg_clk");
    watch("axi_wready", "cfg_clk");
    watch("axi_bvalid", "cfg_clk");
    watch("axi_bresp", "cfg_clk");
    watch("axi_arready", "cfg_clk");
    watch("axi_rvalid", "cfg_clk");
    watch("axi_rresp", "cfg_clk");
    watch("axi_irq", "cfg_clk");
  end

  // sampling on falling edges, from CHECK_FROM_EDGE rising edges of each clock on
  int core_edges;
  int cfg_edges;
  int tx_edges;

  always @(posedge core_clk) core_edges <= core_edges + 1;
  always @(posedge cfg_clk) cfg_edges <= cfg_edges + 1;
  always @(posedge tx_clk) tx_edges <= tx_edges + 1;

  initial begin
    core_edges = 0;
    cfg_edges = 0;
    tx_edges = 0;
  end

  always @(negedge core_clk) begin
    if (core_edges >= CHECK_FROM_EDGE) begin
      sample("fab_rx_a_valid", fab_rx_a_valid);
      sample("fab_rx_a_last", fab_rx_a_last);
      sample("fab_rx_a_error", fab_rx_a_error);
      sample("fab_rx_a_flags", fab_rx_a_flags);
      sample("fab_tx_a_ready", fab_tx_a_ready);
      sample("fab_rx_b_valid", fab_rx_b_valid);
      sample("fab_rx_b_last", fab_rx_b_last);
      sample("fab_rx_b_error", fab_rx_b_error);
      sample("fab_rx_b_flags", fab_rx_b_flags);
      sample("fab_tx_b_ready", fab_tx_b_ready);
      sample("fab_rx_i_valid", fab_rx_i_valid);
      sample("fab_rx_i_last", fab_rx_i_last);
      sample("fab_rx_i_error", fab_rx_i_error);
      sample("fab_rx_i_flags", fab_rx_i_flags);
      sample("fab_tx_i_ready", fab_tx_i_ready);
      sample("scan_out", scan_out);
    end
  end

  always @(negedge tx_clk) begin
    if (tx_edges >= CHECK_FROM_EDGE) begin
      sample("pcs_tx_a_ctrl", pcs_tx_a_ctrl);
      sample("pcs_tx_a_data", pcs_tx_a_data);
      sample("pcs_tx_b_ctrl", pcs_tx_b_ctrl);
      sample("pcs_tx_b_data", pcs_tx_b_data);
      sample("pcs_tx_i_ctrl", pcs_tx_i_ctrl);
      sample("pcs_tx_i_data", pcs_tx_i_data);
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_edges >= CHECK_FROM_EDGE) begin
      sample("axi_awready", axi_awready);
      sample("axi_wready", axi_wready);
      sample("axi_bvalid", axi_bvalid);
      sample("axi_bresp", axi_bresp);
      sample("axi_arready", axi_arready);
      sample("axi_rvalid", axi_rvalid);
      sample("axi_rresp", axi_rresp);
      sample("axi_irq", axi_irq);
    end
  end

  function automatic string pad(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  task automatic hold_reset(ref logic reset_n, ref logic clk, input int cycles);
    reset_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.1;
    reset_n = 1'b1;
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  int failed;

  initial begin
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    rx_rst_a_n = 1'b0;
    rx_rst_b_n = 1'b0;
    rx_rst_i_n = 1'b0;

    $display("reset-x: outputs checked on falling edges from rising edge %0d of their own clock, resets held %0d tx cycles",
             CHECK_FROM_EDGE, RESET_CYCLES);

    // every domain in reset together, then released together
    #(RESET_CYCLES * TX_PERIOD + 0.1);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    rx_rst_a_n = 1'b1;
    rx_rst_b_n = 1'b1;
    rx_rst_i_n = 1'b1;
    $display("reset-x: all resets released at %0.3f ns", $realtime);
    core_cycles(RUN_CORE_CYCLES);

    // each domain's reset alone
    hold_reset(core_rst_n, core_clk, LONE_RESET_CYCLES);
    core_cycles(LONE_RUN_CORE_CYCLES);
    hold_reset(cfg_rst_n, cfg_clk, LONE_RESET_CYCLES);
    core_cycles(LONE_RUN_CORE_CYCLES);
    hold_reset(tx_rst_n, tx_clk, LONE_RESET_CYCLES);
    core_cycles(LONE_RUN_CORE_CYCLES);
    hold_reset(rx_rst_a_n, rx_clk_a, LONE_RESET_CYCLES);
    core_cycles(LONE_RUN_CORE_CYCLES);
    hold_reset(rx_rst_b_n, rx_clk_b, LONE_RESET_CYCLES);
    core_cycles(LONE_RUN_CORE_CYCLES);
    hold_reset(rx_rst_i_n, rx_clk_i, LONE_RESET_CYCLES);
    core_cycles(LONE_RUN_CORE_CYCLES);

    // results
    failed = 0;
    $display("%s%s%8s %8s %12s %12s", pad("output", 17), pad("clock", 10), "checked", "unknown", "first (ns)", "last (ns)");
    foreach (names[index]) begin
      string name;
      name = names[index];
      if (checked[name] == 0 || unknown[name] != 0) begin
        failed++;
      end
      if (unknown[name] == 0) begin
        $display("%s%s%8d %8d %12s %12s", pad(name, 17), pad(clocks[name], 10), checked[name], 0, "-", "-");
      end else begin
        $display("%s%s%8d %8d %12.3f %12.3f", pad(name, 17), pad(clocks[name], 10), checked[name], unknown[name], first_unknown[name], last_unknown[name]);
      end
    end
    if (failed == 0) begin
      $display("reset-x: PASS, %0d control outputs known at every sampled edge", names.size());
      $finish;
    end
    $display("reset-x: FAIL, %0d of %0d control outputs unknown or never sampled", failed, names.size());
    $fatal(1, "reset-x check failed");
  end

endmodule
