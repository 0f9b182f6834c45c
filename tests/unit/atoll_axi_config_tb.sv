`timescale 1ns/1fs

module atoll_axi_config_tb_owner
  import atoll_pkg::*;
#(
  parameter int FIRST_TABLE = 0,
  parameter int LAST_TABLE = 3
) (
  input  logic clk,
  input  logic rst,
  input  logic stall,
  input  mem_req_t mem_req,
  output logic mem_ready,
  output mem_rsp_t mem_rsp,
  output int taken,
  output int errors
);

  logic [255:0] contents [7][128];
  logic busy = 1'b0;
  int delay = 0;
  mem_req_t held;
  mem_req_t last_request;
  logic last_waiting = 1'b0;

  initial begin
    taken = 0;
    errors = 0;
    mem_ready = 1'b0;
    mem_rsp = '0;
  end

  function automatic logic [255:0] entry_mask(input logic [2:0] table_id);
    if (table_id <= TABLE_STATS_B) begin
      return '1;
    end else if (table_id <= TABLE_PENDING_B) begin
      return {192'd0, 64'hFFFF_FFFF_FFFF_FFFF};
    end
    return {228'd0, 28'hFFF_FFFF};
  endfunction

  function automatic int entry_count(input logic [2:0] table_id);
    if (table_id == TABLE_PENDING_A || table_id == TABLE_PENDING_B) begin
      return 128;
    end
    return 64;
  endfunction

  // a sequencer that is busy most of the time, answers after a random delay, and can be held
  always @(posedge clk) begin
    mem_rsp.valid <= 1'b0;
    if (rst) begin
      for (int t = 0; t < 7; t++) begin
        for (int i = 0; i < 128; i++) begin
          contents[t][i] <= '0;
        end
      end
      busy <= 1'b0;
      mem_ready <= 1'b0;
      last_waiting <= 1'b0;
    end else begin
      if (last_waiting && mem_req !== last_request) begin
        $error("owner %0d: request changed before it was taken", FIRST_TABLE);
        errors <= errors + 1;
      end
      if (busy && mem_req.valid) begin
        $error("owner %0d: second request while one is outstanding", FIRST_TABLE);
        errors <= errors + 1;
      end
      last_waiting <= mem_req.valid && !mem_ready;
      last_request <= mem_req;

      if (mem_req.valid && mem_ready) begin
        if (int'(mem_req.table_id) < FIRST_TABLE || int'(mem_req.table_id) > LAST_TABLE || int'(mem_req.index) >= entry_count(mem_req.table_id)) begin
          $error("owner %0d: table %0d entry %0d out of range", FIRST_TABLE, mem_req.table_id, mem_req.index);
          errors <= errors + 1;
        end
        held <= mem_req;
        busy <= 1'b1;
        mem_ready <= 1'b0;
        delay <= $urandom % 8;
        taken <= taken + 1;
      end else if (busy) begin
        if (delay > 0) begin
          delay <= delay - 1;
        end else if (!stall) begin
          if (held.write) begin
            contents[held.table_id][held.index] <= held.wdata & entry_mask(held.table_id);
            mem_rsp.rdata <= '0;
          end else begin
            mem_rsp.rdata <= contents[held.table_id][held.index];
          end
          mem_rsp.valid <= 1'b1;
          busy <= 1'b0;
        end
      end else begin
        mem_ready <= $urandom % 4 == 0;
      end
    end
  end

endmodule

module atoll_axi_config_tb;
  import atoll_pkg::*;

  localparam real CORE_HALF = 0.4444445;
  localparam int TIMEOUT = 4000;
  localparam real DRIVE = 0.1;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // clocks: cfg_clk is core_clk divided by two, rising edges aligned
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    forever begin
      #(CORE_HALF);
      core_clk = 1'b1;
      cfg_clk = 1'b1;
      #(CORE_HALF);
      core_clk = 1'b0;
      #(CORE_HALF);
      core_clk = 1'b1;
      cfg_clk = 1'b0;
      #(CORE_HALF);
      core_clk = 1'b0;
    end
  end

  // resets
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic core_close;
  logic core_rst;
  logic cfg_close;
  logic cfg_rst;

  atoll_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .scan_mode(1'b0),
    .close(core_close),
    .rst(core_rst)
  );

  atoll_reset_sync u_cfg_reset (
    .clk(cfg_clk),
    .rst_n_in(cfg_rst_n),
    .scan_mode(1'b0),
    .close(cfg_close),
    .rst(cfg_rst)
  );

  // AXI master side
  logic [15:0] axi_awaddr = '0;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [15:0] axi_araddr = '0;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic axi_irq;

  // cfg to core link
  logic request_valid;
  logic request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [3:0] request_strobe;
  logic response_valid;
  logic [31:0] response_data;
  logic response_error;
  logic irq;

  // core side inputs
  cfg_t cfg;
  logic core_ready;
  local_time_t time_now;
  increment_t increment;
  logic time_valid;
  local_time_t captured_time;
  logic [PORTS-1:0][31:0] link_delay;
  logic [PORTS-1:0][6:0] link_delay_count;
  port_events_t [PORTS-1:0] port_events;
  core_events_t core_events;
  core_events_t random_core_events;
  logic pdelay_clear_done;
  logic track_clear_done;
  mem_req_t pdelay_mem_req;
  logic pdelay_mem_ready;
  mem_rsp_t pdelay_mem_rsp;
  mem_req_t track_mem_req;
  logic track_mem_ready;
  mem_rsp_t track_mem_rsp;

  atoll_axi dut_axi (
    .clk(cfg_clk),
    .rst(cfg_rst),
    .close(cfg_close),
    .core_ready(core_ready),
    .irq(irq),
    .axi_awaddr(axi_awaddr),
    .axi_awprot(3'b000),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arprot(3'b000),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_irq(axi_irq),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .request_strobe(request_strobe),
    .response_valid(response_valid),
    .response_data(response_data),
    .response_error(response_error)
  );

  atoll_config dut_config (
    .clk(core_clk),
    .rst(core_rst),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .request_strobe(request_strobe),
    .response_valid(response_valid),
    .response_data(response_data),
    .response_error(response_error),
    .cfg(cfg),
    .core_ready(core_ready),
    .irq(irq),
    .time_now(time_now),
    .increment(increment),
    .time_valid(time_valid),
    .captured_time(captured_time),
    .link_delay(link_delay),
    .link_delay_count(link_delay_count),
    .port_events(port_events),
    .core_events(core_events),
    .pdelay_clear_done(pdelay_clear_done),
    .track_clear_done(track_clear_done),
    .pdelay_mem_req(pdelay_mem_req),
    .pdelay_mem_ready(pdelay_mem_ready),
    .pdelay_mem_rsp(pdelay_mem_rsp),
    .track_mem_req(track_mem_req),
    .track_mem_ready(track_mem_ready),
    .track_mem_rsp(track_mem_rsp)
  );

  // table owners
  logic track_stall = 1'b0;
  logic pdelay_stall = 1'b0;
  int track_taken;
  int pdelay_taken;
  int track_errors;
  int pdelay_errors;

  atoll_axi_config_tb_owner #(.FIRST_TABLE(0), .LAST_TABLE(3)) u_track (
    .clk(core_clk),
    .rst(core_rst),
    .stall(track_stall),
    .mem_req(track_mem_req),
    .mem_ready(track_mem_ready),
    .mem_rsp(track_mem_rsp),
    .taken(track_taken),
    .errors(track_errors)
  );

  atoll_axi_config_tb_owner #(.FIRST_TABLE(4), .LAST_TABLE(6)) u_pdelay (
    .clk(core_clk),
    .rst(core_rst),
    .stall(pdelay_stall),
    .mem_req(pdelay_mem_req),
    .mem_ready(pdelay_mem_ready),
    .mem_rsp(pdelay_mem_rsp),
    .taken(pdelay_taken),
    .errors(pdelay_errors)
  );

  // SRAM clearing after each core reset, the two owners finishing at different times
  int clear_cycles;

  always @(posedge core_clk) begin
    if (core_rst) begin
      clear_cycles <= 0;
      pdelay_clear_done <= 1'b0;
      track_clear_done <= 1'b0;
    end else begin
      clear_cycles <= clear_cycles + 1;
      pdelay_clear_done <= clear_cycles >= 128;
      track_clear_done <= clear_cycles >= 131;
    end
  end

  // local time: 7 ns a cycle, so that seconds roll over during the run
  always @(posedge core_clk) begin
    if (time_now.ns >= 30'd999_999_993) begin
      time_now.ns <= time_now.ns + 30'd7 - 30'd1_000_000_000;
      time_now.sec <= time_now.sec + 48'd1;
    end else begin
      time_now.ns <= time_now.ns + 30'd7;
    end
    time_now.frac <= time_now.frac + 32'h1234_5678;
  end

  // events, counted by the bench while enabled
  logic events_on = 1'b0;
  int unsigned event_count [PORTS][10];
  int unsigned core_event_count [3];
  logic [3:0] irq_seen;

  always @(posedge core_clk) begin
    if (core_rst) begin
      port_events <= '0;
      random_core_events <= '0;
      for (int p = 0; p < PORTS; p++) begin
        for (int k = 0; k < 10; k++) begin
          event_count[p][k] = 0;
        end
      end
      for (int k = 0; k < 3; k++) begin
        core_event_count[k] = 0;
      end
    end else if (events_on) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int k = 0; k < 10; k++) begin
          port_events[p][9-k] <= $urandom % 5 == 0;
        end
      end
      random_core_events <= 4'($urandom);
    end else begin
      port_events <= '0;
      random_core_events <= '0;
    end
    if (!core_rst) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int k = 0; k < 10; k++) begin
          event_count[p][k] = event_count[p][k] + 32'(port_events[p][9-k]);
        end
      end
      core_event_count[0] = core_event_count[0] + 32'(core_events.stats_overflow);
      core_event_count[1] = core_event_count[1] + 32'(core_events.sync_paired);
      core_event_count[2] = core_event_count[2] + 32'(core_events.sync_expired);
    end
  end

  // a link delay update can be made to land in the cycle that clears its status bit
  logic collide_irq = 1'b0;

  // an expiry forced alone, or a given number of cycles after the core starts a transfer
  logic expire_now = 1'b0;
  logic collide_expiry = 1'b0;
  int expiry_delay = 0;
  logic [3:0] start_history = '0;

  always @(posedge core_clk) begin
    start_history <= {start_history[2:0], dut_config.start};
  end

  assign core_events.sync_paired = random_core_events.sync_paired;
  assign core_events.sync_expired = random_core_events.sync_expired || expire_now
                                    || (collide_expiry && (expiry_delay == 0 ? dut_config.start : start_history[expiry_delay - 1]));
  assign core_events.stats_overflow = random_core_events.stats_overflow;
  assign core_events.link_delay_update = random_core_events.link_delay_update || (collide_irq && dut_config.start);

  // checks
  int checks = 0;
  int errors = 0;

  task automatic check(input bit condition, input string what);
    checks = checks + 1;
    if (!condition) begin
      errors = errors + 1;
      $error("%s", what);
    end
  endtask

  // no input handshake while the cfg side is closed or the core was not ready at the last cfg edge
  logic core_ready_last_edge = 1'b0;
  logic reset_done = 1'b0;
  int accepted_while_closed = 0;
  int unknown_outputs = 0;
  int held_response_errors = 0;
  logic last_rvalid = 1'b0;
  logic last_rready = 1'b0;
  logic [31:0] last_rdata;
  logic last_bvalid = 1'b0;
  logic last_bready = 1'b0;

  always @(posedge cfg_clk) begin
    if ((axi_awready || axi_wready || axi_arready) && (cfg_close || !core_ready_last_edge)) begin
      accepted_while_closed = accepted_while_closed + 1;
      $error("ready while closed or while the core is not ready");
    end
    core_ready_last_edge <= core_ready;

    if (reset_done && $isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, axi_irq, request_valid, response_valid, core_ready, irq, track_mem_req.valid, pdelay_mem_req.valid, cfg})) begin
      unknown_outputs = unknown_outputs + 1;
      $error("unknown control output after reset");
    end

    if (last_rvalid && !last_rready && !cfg_close && (!axi_rvalid || axi_rdata !== last_rdata)) begin
      held_response_errors = held_response_errors + 1;
      $error("read response dropped or changed before it was taken");
    end
    if (last_bvalid && !last_bready && !cfg_close && !axi_bvalid) begin
      held_response_errors = held_response_errors + 1;
      $error("write response dropped before it was taken");
    end
    last_rvalid <= axi_rvalid;
    last_rready <= axi_rready;
    last_rdata <= axi_rdata;
    last_bvalid <= axi_bvalid;
    last_bready <= axi_bready;
  end

  // core_ready follows reset and both clears, one cycle late
  logic ready_expected = 1'b0;
  int core_ready_errors = 0;

  always @(posedge core_clk) begin
    if (reset_done && core_ready !== ready_expected) begin
      core_ready_errors = core_ready_errors + 1;
      $error("core_ready %b, expected %b", core_ready, ready_expected);
    end
    ready_expected <= !core_rst && pdelay_clear_done && track_clear_done;
  end

  // responses are withdrawn while the cfg side closes
  int closed_valid_errors = 0;

  always @(posedge cfg_clk) begin
    if (cfg_close && (axi_bvalid || axi_rvalid)) begin
      closed_valid_errors = closed_valid_errors + 1;
      $error("response valid while the cfg side is closed");
    end
  end

  // every ADJUST_NS write gives exactly one single-cycle strobe with the written value
  int adjust_strobes = 0;
  int adjust_errors = 0;
  logic [29:0] adjust_expected = '0;
  logic last_adjust_strobe = 1'b0;

  always @(posedge core_clk) begin
    last_adjust_strobe <= cfg.adjust_strobe;
    if (cfg.adjust_strobe === 1'b1) begin
      adjust_strobes = adjust_strobes + 1;
      if (last_adjust_strobe || cfg.adjust_ns !== adjust_expected) begin
        adjust_errors = adjust_errors + 1;
        $error("adjust strobe longer than a cycle or with %h against %h", cfg.adjust_ns, adjust_expected);
      end
    end
  end

  // the cfg reset cases must reach the core while it still serves the older transfer
  int abandoned_finishes = 0;
  int cut_responses = 0;
  int refused_requests = 0;

  always @(posedge core_clk) begin
    if (dut_config.finish && dut_config.abandon) begin
      abandoned_finishes = abandoned_finishes + 1;
    end
    if (dut_config.request_start && response_valid) begin
      cut_responses = cut_responses + 1;
    end
    if (dut_config.start && !core_ready) begin
      refused_requests = refused_requests + 1;
    end
  end

  // AXI master
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] resp);
    int address_delay;
    int data_delay;
    int cycles;
    address_delay = $urandom % 3;
    data_delay = $urandom % 3;
    fork
      begin
        repeat (address_delay) @(posedge cfg_clk);
        #(DRIVE);
        axi_awaddr = address;
        axi_awvalid = 1'b1;
        cycles = 0;
        do begin
          @(posedge cfg_clk);
          cycles++;
        end while (!axi_awready && cycles < TIMEOUT);
        #(DRIVE);
        axi_awvalid = 1'b0;
      end
      begin
        repeat (data_delay) @(posedge cfg_clk);
        #(DRIVE);
        axi_wdata = data;
        axi_wstrb = strobe;
        axi_wvalid = 1'b1;
        do begin
          @(posedge cfg_clk);
        end while (!axi_wready);
        #(DRIVE);
        axi_wvalid = 1'b0;
      end
    join
    cycles = 0;
    forever begin
      @(posedge cfg_clk);
      if (axi_bvalid && axi_bready) begin
        break;
      end
      cycles++;
      if (cycles > TIMEOUT) begin
        break;
      end
      #(DRIVE);
      axi_bready = $urandom % 3 != 0;
    end
    check(cycles <= TIMEOUT, $sformatf("write %h: no response", address));
    resp = axi_bresp;
    #(DRIVE);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] resp);
    int cycles;
    repeat ($urandom % 2) @(posedge cfg_clk);
    #(DRIVE);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (!axi_arready && cycles < TIMEOUT);
    #(DRIVE);
    axi_arvalid = 1'b0;
    cycles = 0;
    forever begin
      @(posedge cfg_clk);
      if (axi_rvalid && axi_rready) begin
        break;
      end
      cycles++;
      if (cycles > TIMEOUT) begin
        break;
      end
      #(DRIVE);
      axi_rready = $urandom % 3 != 0;
    end
    check(cycles <= TIMEOUT, $sformatf("read %h: no response", address));
    data = axi_rdata;
    resp = axi_rresp;
    #(DRIVE);
    axi_rready = 1'b0;
  endtask

  // pipelined transfers, valid held high across handshakes
  int burst_reads_done = 0;

  task automatic write_burst(input logic [15:0] addresses [], input logic [31:0] values [], output logic [1:0] responses []);
    int cycles;
    responses = new[addresses.size()];
    fork
      begin
        foreach (addresses[n]) begin
          #(DRIVE);
          axi_awaddr = addresses[n];
          axi_awvalid = 1'b1;
          do begin
            @(posedge cfg_clk);
          end while (!axi_awready);
        end
        #(DRIVE);
        axi_awvalid = 1'b0;
      end
      begin
        foreach (values[n]) begin
          #(DRIVE);
          axi_wdata = values[n];
          axi_wstrb = 4'hF;
          axi_wvalid = 1'b1;
          do begin
            @(posedge cfg_clk);
          end while (!axi_wready);
        end
        #(DRIVE);
        axi_wvalid = 1'b0;
      end
      begin
        #(DRIVE);
        axi_bready = 1'b1;
        foreach (responses[n]) begin
          cycles = 0;
          do begin
            @(posedge cfg_clk);
            cycles++;
          end while (!axi_bvalid && cycles < TIMEOUT);
          check(cycles < TIMEOUT, "burst write: no response");
          responses[n] = axi_bresp;
        end
        #(DRIVE);
        axi_bready = 1'b0;
      end
    join
  endtask

  task automatic read_burst(input logic [15:0] addresses [], output logic [31:0] values [], output logic [1:0] responses []);
    int cycles;
    values = new[addresses.size()];
    responses = new[addresses.size()];
    fork
      begin
        foreach (addresses[n]) begin
          #(DRIVE);
          axi_araddr = addresses[n];
          axi_arvalid = 1'b1;
          do begin
            @(posedge cfg_clk);
          end while (!axi_arready);
        end
        #(DRIVE);
        axi_arvalid = 1'b0;
      end
      begin
        #(DRIVE);
        axi_rready = 1'b1;
        foreach (responses[n]) begin
          cycles = 0;
          do begin
            @(posedge cfg_clk);
            cycles++;
          end while (!axi_rvalid && cycles < TIMEOUT);
          check(cycles < TIMEOUT, "burst read: no response");
          values[n] = axi_rdata;
          responses[n] = axi_rresp;
          burst_reads_done++;
        end
        #(DRIVE);
        axi_rready = 1'b0;
      end
    join
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] expected_resp);
    logic [1:0] resp;
    axi_write(address, data, strobe, resp);
    check(resp == expected_resp, $sformatf("write %h: response %0d, expected %0d", address, resp, expected_resp));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input logic [1:0] expected_resp);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(address, data, resp);
    check(resp == expected_resp && data === expected, $sformatf("read %h: %h response %0d, expected %h response %0d", address, data, resp, expected, expected_resp));
  endtask

  // register model
  typedef struct {
    logic [15:0] address;
    logic [31:0] mask;
    logic [31:0] reset_value;
  } rw_register_t;

  rw_register_t rw_registers [$];
  logic [31:0] rw_model [logic [15:0]];

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value, input logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
    return merged;
  endfunction

  task automatic add_rw(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] reset_value);
    rw_register_t r;
    r.address = address;
    r.mask = mask;
    r.reset_value = reset_value;
    rw_registers.push_back(r);
  endtask

  task automatic model_reset();
    foreach (rw_registers[i]) begin
      rw_model[rw_registers[i].address] = rw_registers[i].reset_value;
    end
  endtask

  task automatic model_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
    foreach (rw_registers[i]) begin
      if (rw_registers[i].address == address) begin
        rw_model[address] = merge(rw_model[address], data, strobe) & rw_registers[i].mask;
      end
    end
    if (address == 16'h0058) begin
      adjust_expected = rw_model[address][29:0];
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
    model_write(address, data, strobe);
    write_expect(address, data, strobe, OKAY);
  endtask

  task automatic check_cfg_outputs();
    check(cfg.port_enable == rw_model[16'h0004][2:0], "cfg.port_enable");
    check(cfg.pdelay_enable == rw_model[16'h0004][6:4], "cfg.pdelay_enable");
    check(cfg.sync_enable == rw_model[16'h0004][8], "cfg.sync_enable");
    check(cfg.load_arm == rw_model[16'h0004][12], "cfg.load_arm");
    check(cfg.increment_stage == {rw_model[16'h0024][3:0], rw_model[16'h0020]}, "cfg.increment_stage");
    check(cfg.load_sec == {rw_model[16'h0030][15:0], rw_model[16'h0034]}, "cfg.load_sec");
    check(cfg.load_ns == rw_model[16'h0038][29:0], "cfg.load_ns");
    check(cfg.adjust_sec == {rw_model[16'h0050][15:0], rw_model[16'h0054]}, "cfg.adjust_sec");
    check(cfg.adjust_ns == rw_model[16'h0058][29:0], "cfg.adjust_ns");
    check(cfg.pdelay_interval == rw_model[16'h0090], "cfg.pdelay_interval");
    check(cfg.sync_expiry == rw_model[16'h0094], "cfg.sync_expiry");
    check(cfg.clock_identity == {rw_model[16'h0098], rw_model[16'h009C]}, "cfg.clock_identity");
    check(cfg.domain_number == rw_model[16'h00A0][7:0], "cfg.domain_number");
    for (int p = 0; p < PORTS; p++) begin
      check(cfg.ingress_comp[p] == rw_model[16'h0100 + 16'(64 * p)], $sformatf("cfg.ingress_comp[%0d]", p));
      check(cfg.egress_comp[p] == rw_model[16'h0104 + 16'(64 * p)], $sformatf("cfg.egress_comp[%0d]", p));
    end
  endtask

  task automatic check_rw_registers();
    foreach (rw_registers[i]) begin
      read_expect(rw_registers[i].address, rw_model[rw_registers[i].address], OKAY);
    end
  endtask

  task automatic check_status_registers();
    read_expect(16'h0000, 32'h4154_0100, OKAY);
    read_expect(16'h0008, {30'd0, time_valid, 1'b1}, OKAY);
    read_expect(16'h0028, increment[31:0], OKAY);
    read_expect(16'h002C, {28'd0, increment[35:32]}, OKAY);
    read_expect(16'h0040, {16'd0, captured_time.sec[47:32]}, OKAY);
    read_expect(16'h0044, captured_time.sec[31:0], OKAY);
    read_expect(16'h0048, {2'd0, captured_time.ns}, OKAY);
    read_expect(16'h004C, captured_time.frac, OKAY);
    for (int p = 0; p < PORTS; p++) begin
      read_expect(16'h0108 + 16'(64 * p), link_delay[p], OKAY);
      read_expect(16'h010C + 16'(64 * p), {25'd0, link_delay_count[p]}, OKAY);
    end
  endtask

  task automatic check_counters();
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 10; k++) begin
        read_expect(16'h0110 + 16'(64 * p + 4 * k), event_count[p][k], OKAY);
      end
    end
    read_expect(16'h00A4, core_event_count[0], OKAY);
    read_expect(16'h00A8, core_event_count[1], OKAY);
    read_expect(16'h00AC, core_event_count[2], OKAY);
  endtask

  // table model
  logic [255:0] table_model [7][128];
  logic [7:0][31:0] staging_model;
  logic [7:0][31:0] latch_model;

  function automatic int table_words(input int table_id);
    if (table_id <= 1) begin
      return 8;
    end else if (table_id <= 3) begin
      return 2;
    end
    return 1;
  endfunction

  function automatic int table_entries(input int table_id);
    return (table_id == 2 || table_id == 3) ? 128 : 64;
  endfunction

  function automatic logic [255:0] table_mask(input int table_id);
    if (table_id <= 1) begin
      return '1;
    end else if (table_id <= 3) begin
      return {192'd0, 64'hFFFF_FFFF_FFFF_FFFF};
    end
    return {228'd0, 28'hFFF_FFFF};
  endfunction

  function automatic logic [15:0] table_address(input int table_id, input int index, input int word);
    case (table_id)
      0: return 16'h4000 + 16'(32 * index + 4 * word);
      1: return 16'h4800 + 16'(32 * index + 4 * word);
      2: return 16'h5000 + 16'(8 * index + 4 * word);
      3: return 16'h5400 + 16'(8 * index + 4 * word);
      4: return 16'h5800 + 16'(4 * index);
      5: return 16'h5900 + 16'(4 * index);
      default: return 16'h5A00 + 16'(4 * index);
    endcase
  endfunction

  task automatic tables_reset();
    for (int t = 0; t < 7; t++) begin
      for (int i = 0; i < 128; i++) begin
        table_model[t][i] = '0;
      end
    end
    staging_model = '0;
    latch_model = '0;
  endtask

  task automatic table_write(input int table_id, input int index, input logic [255:0] value, input bit random_strobes);
    logic [3:0] strobe;
    for (int w = 0; w < table_words(table_id); w++) begin
      strobe = random_strobes ? 4'($urandom) : 4'hF;
      write_expect(table_address(table_id, index, w), value[32*w +: 32], strobe, OKAY);
      staging_model[w] = merge(staging_model[w], value[32*w +: 32], strobe);
    end
    table_model[table_id][index] = staging_model & table_mask(table_id);
  endtask

  task automatic table_read(input int table_id, input int index);
    read_expect(table_address(table_id, index, 0), table_model[table_id][index][31:0], OKAY);
    latch_model = table_model[table_id][index];
    for (int w = 1; w < table_words(table_id); w++) begin
      read_expect(table_address(table_id, index, w), latch_model[w], OKAY);
    end
  endtask

  task automatic full_reset_model();
    model_reset();
    tables_reset();
    adjust_expected = '0;
  endtask

  task automatic wait_core_ready();
    int cycles;
    cycles = 0;
    while (!core_ready && cycles < 10 * TIMEOUT) begin
      @(posedge core_clk);
      cycles++;
    end
    check(core_ready, "core never became ready");
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(posedge core_clk);
    #(DRIVE);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(DRIVE);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset(input int cycles);
    @(posedge cfg_clk);
    #(DRIVE);
    cfg_rst_n = 1'b0;
    repeat (cycles) @(posedge cfg_clk);
    #(DRIVE);
    cfg_rst_n = 1'b1;
  endtask

  // time of day as expected from a snapshot and an offset
  function automatic logic [77:0] time_of_day(input logic [47:0] snap_sec, input logic [29:0] snap_ns, input logic [47:0] offset_sec, input logic [29:0] offset_ns);
    logic [47:0] sec;
    logic [30:0] ns;
    sec = snap_sec + offset_sec;
    ns = 31'(snap_ns) + 31'(offset_ns);
    if (ns >= 31'd1_000_000_000) begin
      ns = ns - 31'd1_000_000_000;
      sec = sec + 48'd1;
    end
    return {sec, ns[29:0]};
  endfunction

  function automatic longint unsigned as_ns(input logic [47:0] sec, input logic [29:0] ns);
    return longint'(sec) * 64'd1_000_000_000 + longint'(ns);
  endfunction

  // reset values of the core clock grade that the file list selects
  int grade_mhz;
  logic [35:0] grade_increment;
  logic [31:0] grade_pdelay_interval;
  logic [31:0] grade_sync_expiry;

  task automatic choose_grade();
    if (!$value$plusargs("grade_mhz=%d", grade_mhz)) begin
      grade_mhz = 1125;
    end
    case (grade_mhz)
      1125: begin
        grade_increment = 36'h0_E38E_38E4;
        grade_pdelay_interval = 32'd1_098_632;
        grade_sync_expiry = 32'd10_986;
      end
      1250: begin
        grade_increment = 36'h0_CCCC_CCCD;
        grade_pdelay_interval = 32'd1_220_703;
        grade_sync_expiry = 32'd12_207;
      end
      default: begin
        $error("no reset values for a core clock of %0d MHz", grade_mhz);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    $display("core clock grade %0d MHz", grade_mhz);
  endtask

  task automatic check_grade_value(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(address, data, resp);
    check(resp == OKAY && data === expected, $sformatf("grade reset value of %s: %h, expected %h for %0d MHz", name, data, expected, grade_mhz));
  endtask

  // test sequences
  task automatic test_reset_values();
    check_grade_value(16'h0020, grade_increment[31:0], "INCREMENT_FRAC");
    check_grade_value(16'h0024, {28'd0, grade_increment[35:32]}, "INCREMENT_NS");
    check_grade_value(16'h0090, grade_pdelay_interval, "PDELAY_INTERVAL");
    check_grade_value(16'h0094, grade_sync_expiry, "SYNC_EXPIRY");
    check_rw_registers();
    check_cfg_outputs();
    check_status_registers();
    read_expect(16'h000C, 32'd0, OKAY);
    read_expect(16'h0060, 32'd0, OKAY);
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 10; k++) begin
        read_expect(16'h0110 + 16'(64 * p + 4 * k), 32'd0, OKAY);
      end
    end
  endtask

  task automatic test_read_write();
    logic [31:0] data;
    logic [3:0] strobe;
    for (int round = 0; round < 3; round++) begin
      foreach (rw_registers[i]) begin
        data = $urandom;
        strobe = round == 0 ? 4'hF : 4'($urandom);
        write_register(rw_registers[i].address, data, strobe);
      end
      check_rw_registers();
      check_cfg_outputs();
    end

    // read-only registers ignore writes
    write_expect(16'h0000, 32'hFFFF_FFFF, 4'hF, OKAY);
    write_expect(16'h0008, 32'hFFFF_FFFF, 4'hF, OKAY);
    write_expect(16'h0110, 32'h1234_5678, 4'hF, OKAY);
    read_expect(16'h0000, 32'h4154_0100, OKAY);
    check_status_registers();
  endtask

  task automatic test_unmapped();
    logic [15:0] unmapped [] = '{16'h0014, 16'h0018, 16'h001C, 16'h003C, 16'h005C, 16'h007C, 16'h008C, 16'h00B0, 16'h00FC,
                                 16'h0138, 16'h013C, 16'h0178, 16'h01C0, 16'h01F0, 16'h0200, 16'h1000, 16'h3FFC,
                                 16'h5B00, 16'h5BFC, 16'h5C00, 16'h5FFC, 16'h6000, 16'h8000, 16'hFFFC};
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 32'd0, SLVERR);
      write_expect(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    check_rw_registers();
  endtask

  task automatic test_events_and_irq();
    logic [31:0] data;
    logic [1:0] resp;
    write_expect(16'h000C, 32'h1F, 4'hF, OKAY);
    write_register(16'h0010, 32'h0, 4'hF);
    events_on = 1'b1;
    repeat (3000) @(posedge core_clk);
    events_on = 1'b0;
    repeat (8) @(posedge core_clk);
    check_counters();

    // every source fired, so every status bit is set, and nothing is enabled yet
    read_expect(16'h000C, 32'h1F, OKAY);
    check(axi_irq == 1'b0, "irq while no bit is enabled");
    write_register(16'h0010, 32'h4, 4'hF);
    repeat (4) @(posedge cfg_clk);
    check(axi_irq == 1'b1, "irq not raised by an enabled status bit");

    // write one to clear, byte strobe respected
    write_expect(16'h000C, 32'h4, 4'h0, OKAY);
    read_expect(16'h000C, 32'h1F, OKAY);
    write_expect(16'h000C, 32'h15, 4'h1, OKAY);
    read_expect(16'h000C, 32'hA, OKAY);
    repeat (4) @(posedge cfg_clk);
    check(axi_irq == 1'b0, "irq still high after its status bit was cleared");
    write_register(16'h0010, 32'hA, 4'hF);
    repeat (4) @(posedge cfg_clk);
    check(axi_irq == 1'b1, "irq not raised after enabling set bits");
    write_expect(16'h000C, 32'h1F, 4'hF, OKAY);
    read_expect(16'h000C, 32'h0, OKAY);
    repeat (4) @(posedge cfg_clk);
    check(axi_irq == 1'b0, "irq still high after clearing every bit");

    // an update in the clearing cycle stays pending
    collide_irq = 1'b1;
    write_expect(16'h000C, 32'h1, 4'hF, OKAY);
    collide_irq = 1'b0;
    read_expect(16'h000C, 32'h1, OKAY);
    write_expect(16'h000C, 32'h1, 4'hF, OKAY);
    read_expect(16'h000C, 32'h0, OKAY);
    axi_read(16'h0010, data, resp);
    check(data == 32'hA && resp == OKAY, "IRQ_ENABLE");
  endtask

  task automatic pulse_expiry();
    @(posedge core_clk);
    #(DRIVE);
    expire_now = 1'b1;
    @(posedge core_clk);
    #(DRIVE);
    expire_now = 1'b0;
    repeat (2) @(posedge core_clk);
  endtask

  task automatic check_irq_output(input logic expected, input string what);
    repeat (4) @(posedge cfg_clk);
    check(axi_irq === expected, $sformatf("axi_irq %b, expected %b: %s", axi_irq, expected, what));
  endtask

  task automatic test_expiry_irq();
    logic [31:0] expired;
    logic [31:0] data;
    logic [1:0] resp;
    write_register(16'h0010, 32'h0, 4'hF);
    write_expect(16'h000C, 32'hFFFF_FFFF, 4'hF, OKAY);
    read_expect(16'h000C, 32'h0, OKAY);

    // set by an expiry and counted by SYNC_EXPIRED
    axi_read(16'h00AC, expired, resp);
    pulse_expiry();
    read_expect(16'h000C, 32'h10, OKAY);
    read_expect(16'h00AC, expired + 32'd1, OKAY);
    check_irq_output(1'b0, "expiry pending, nothing enabled");

    // IRQ_ENABLE[4] alone passes it to axi_irq
    write_register(16'h0010, 32'hF, 4'hF);
    check_irq_output(1'b0, "expiry pending, bits 0 to 3 enabled");
    write_register(16'h0010, 32'h10, 4'hF);
    read_expect(16'h0010, 32'h10, OKAY);
    check_irq_output(1'b1, "expiry pending and enabled");

    // W1C only with byte strobe 0, and only by bit 4
    write_expect(16'h000C, 32'h10, 4'hE, OKAY);
    read_expect(16'h000C, 32'h10, OKAY);
    write_expect(16'h000C, 32'hFFFF_FFEF, 4'hF, OKAY);
    read_expect(16'h000C, 32'h10, OKAY);
    write_expect(16'h000C, 32'h10, 4'h1, OKAY);
    read_expect(16'h000C, 32'h0, OKAY);
    check_irq_output(1'b0, "expiry cleared");

    // an expiry in the cycle of the clear and in each of the three after it stays pending
    for (int delay = 0; delay < 4; delay++) begin
      pulse_expiry();
      read_expect(16'h000C, 32'h10, OKAY);
      expiry_delay = delay;
      collide_expiry = 1'b1;
      write_expect(16'h000C, 32'h10, 4'hF, OKAY);
      collide_expiry = 1'b0;
      read_expect(16'h000C, 32'h10, OKAY);
      check_irq_output(1'b1, $sformatf("expiry %0d cycles after the start of its clear", delay));
      write_expect(16'h000C, 32'h10, 4'hF, OKAY);
      read_expect(16'h000C, 32'h0, OKAY);
      check_irq_output(1'b0, "expiry cleared after the collision");
    end
    expiry_delay = 0;

    // unused bits of both registers after writes of all ones
    write_register(16'h0010, 32'hFFFF_FFFF, 4'hF);
    read_expect(16'h0010, 32'h1F, OKAY);
    pulse_expiry();
    write_expect(16'h000C, 32'hFFFF_FFE0, 4'hF, OKAY);
    read_expect(16'h000C, 32'h10, OKAY);
    check_irq_output(1'b1, "expiry pending, every bit enabled");

    // a core reset clears bit 4 of both registers
    pulse_core_reset(3);
    full_reset_model();
    wait (!core_ready);
    wait (core_ready);
    read_expect(16'h000C, 32'h0, OKAY);
    read_expect(16'h0010, 32'h0, OKAY);
    check_irq_output(1'b0, "after a core reset");
    axi_read(16'h00AC, data, resp);
    check(data == 32'd0 && resp == OKAY, $sformatf("SYNC_EXPIRED %0d after a core reset", data));
  endtask

  task automatic test_time();
    logic [31:0] high;
    logic [31:0] low;
    logic [31:0] ns;
    logic [47:0] before_sec;
    logic [29:0] before_ns;
    logic [47:0] snap_sec;
    logic [29:0] snap_ns;
    logic [47:0] offset_sec;
    logic [29:0] offset_ns;
    logic [77:0] tod;
    logic [1:0] resp;
    logic [47:0] offsets_sec [] = '{48'd5, 48'hFFFF_FFFF_FFFD, 48'd0, 48'h0000_8000_0000};
    logic [29:0] offsets_ns [] = '{30'd999_999_999, 30'd500_000_000, 30'd0, 30'd123_456_789};

    foreach (offsets_sec[i]) begin
      offset_sec = offsets_sec[i];
      offset_ns = offsets_ns[i];
      write_register(16'h0080, {16'd0, offset_sec[47:32]}, 4'hF);
      write_register(16'h0084, offset_sec[31:0], 4'hF);
      write_register(16'h0088, {2'd0, offset_ns}, 4'hF);

      before_sec = time_now.sec;
      before_ns = time_now.ns;
      write_expect(16'h0060, 32'd0, 4'hF, OKAY);
      axi_read(16'h0064, high, resp);
      axi_read(16'h0068, low, resp);
      axi_read(16'h006C, ns, resp);
      snap_sec = {high[15:0], low};
      snap_ns = ns[29:0];
      check(as_ns(snap_sec, snap_ns) > as_ns(before_sec, before_ns) && as_ns(snap_sec, snap_ns) < as_ns(time_now.sec, time_now.ns),
            "snapshot outside the write");

      tod = time_of_day(snap_sec, snap_ns, offset_sec, offset_ns);
      read_expect(16'h0070, {16'd0, tod[77:62]}, OKAY);
      read_expect(16'h0074, tod[61:30], OKAY);
      read_expect(16'h0078, {2'd0, tod[29:0]}, OKAY);
    end

    // adjustment strobes, one per ADJUST_NS write only
    adjust_strobes = 0;
    write_register(16'h0050, 32'h0000_0001, 4'hF);
    write_register(16'h0054, 32'h89AB_CDEF, 4'hF);
    write_register(16'h0058, 32'h3FFF_FFFF, 4'hF);
    write_register(16'h0058, 32'h0000_0123, 4'h3);
    repeat (4) @(posedge core_clk);
    check(adjust_strobes == 2, $sformatf("%0d adjust strobes for two ADJUST_NS writes", adjust_strobes));
    check_cfg_outputs();
  endtask

  task automatic test_tables();
    logic [255:0] value;
    int index;
    for (int round = 0; round < 3; round++) begin
      for (int t = 0; t < 7; t++) begin
        for (int n = 0; n < 3; n++) begin
          index = $urandom % table_entries(t);
          value = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
          table_write(t, index, value, round == 2);
          table_read(t, index);
        end
      end
    end

    // the latch answers words above 0 for whatever entry was read last
    table_write(0, 7, {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom}, 1'b0);
    table_read(0, 7);
    for (int w = 1; w < 8; w++) begin
      read_expect(table_address(1, 33, w), latch_model[w], OKAY);
    end
    table_write(2, 100, {8{$urandom}}, 1'b0);
    table_write(5, 10, {8{$urandom}}, 1'b0);
    for (int w = 1; w < 8; w++) begin
      read_expect(table_address(0, 7, w), latch_model[w], OKAY);
    end

    // neighbouring entries and the same entry of every table stay apart
    for (int index = 0; index < 4; index++) begin
      for (int t = 0; t < 7; t++) begin
        table_write(t, index, {8{32'(t * 16 + index)}} ^ {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom}, 1'b0);
      end
    end
    for (int index = 0; index < 4; index++) begin
      for (int t = 0; t < 7; t++) begin
        table_read(t, index);
      end
    end

    // the last entry of every table
    for (int t = 0; t < 7; t++) begin
      value = {8{$urandom}};
      table_write(t, table_entries(t) - 1, value, 1'b0);
      table_read(t, table_entries(t) - 1);
    end
  endtask

  task automatic test_concurrent();
    logic [31:0] write_data;
    logic [31:0] read_data;
    logic [1:0] read_resp;
    logic [1:0] write_resp;
    logic [15:0] read_addresses [];
    logic [31:0] read_values [];
    logic [1:0] read_resps [];
    logic [15:0] write_addresses [];
    logic [31:0] write_values [];
    logic [1:0] write_resps [];
    for (int n = 0; n < 20; n++) begin
      write_data = $urandom;
      model_write(16'h009C, write_data, 4'hF);
      fork
        axi_write(16'h009C, write_data, 4'hF, write_resp);
        axi_read(16'h0000, read_data, read_resp);
      join
      check(write_resp == OKAY && read_resp == OKAY && read_data == 32'h4154_0100, "concurrent read and write");
    end
    read_expect(16'h009C, rw_model[16'h009C], OKAY);

    // pipelined reads of different registers come back in order
    read_addresses = '{16'h0000, 16'h0098, 16'h009C, 16'h00A0, 16'h0090, 16'h0094, 16'h0020, 16'h0004};
    read_burst(read_addresses, read_values, read_resps);
    foreach (read_addresses[n]) begin
      check(read_resps[n] == OKAY && read_values[n] == (n == 0 ? 32'h4154_0100 : rw_model[read_addresses[n]]),
            $sformatf("burst read %0d of %h: %h", n, read_addresses[n], read_values[n]));
    end

    // pipelined writes land in order
    write_addresses = '{16'h0098, 16'h009C, 16'h00A0, 16'h0098};
    write_values = '{$urandom, $urandom, $urandom, $urandom};
    foreach (write_addresses[n]) begin
      model_write(write_addresses[n], write_values[n], 4'hF);
    end
    write_burst(write_addresses, write_values, write_resps);
    foreach (write_resps[n]) begin
      check(write_resps[n] == OKAY, "burst write response");
    end
    check_rw_registers();

    // reads and writes take turns, so a stream of reads cannot hold a write back
    burst_reads_done = 0;
    fork
      read_burst(read_addresses, read_values, read_resps);
      begin
        wait (burst_reads_done == 1);
        write_data = $urandom;
        model_write(16'h009C, write_data, 4'hF);
        axi_write(16'h009C, write_data, 4'hF, write_resp);
        check(burst_reads_done <= 3, $sformatf("write answered after %0d pipelined reads", burst_reads_done));
      end
    join
    fork
      table_write(1, 40, {8{$urandom}}, 1'b0);
      check_rw_registers();
    join
    table_read(1, 40);
  endtask

  task automatic test_core_reset();
    logic [15:0] burst_addresses [];
    logic [31:0] burst_values [];
    logic [1:0] burst_resps [];
    logic [31:0] data;
    logic [1:0] resp;
    int taken;
    int offset;

    // an indirect read that the core reset cuts off ends with SLVERR
    track_stall = 1'b1;
    taken = track_taken;
    fork
      begin
        axi_read(table_address(0, 9, 0), data, resp);
        check(resp == SLVERR && data == 32'd0, $sformatf("indirect read across a core reset: %h response %0d", data, resp));
      end
      begin
        wait (track_taken != taken);
        repeat (10) @(posedge core_clk);
        pulse_core_reset(4);
        wait (core_rst);
        #(DRIVE);
        track_stall = 1'b0;
      end
    join
    full_reset_model();

    // a read offered during the clear waits for the core and sees reset values
    read_expect(16'h0004, 32'd0, OKAY);
    check_rw_registers();
    check_cfg_outputs();
    read_expect(16'h0008, {30'd0, time_valid, 1'b1}, OKAY);

    // a register read or write with the reset at every phase around it, after which
    // nothing written survives
    for (int round = 0; round < 48; round++) begin
      offset = round % 12;
      write_expect(16'h0004, 32'h0000_1177, 4'hF, OKAY);
      fork
        begin
          if (round % 2 == 0) begin
            axi_read(16'h0004, data, resp);
            check((resp == OKAY && data == 32'h0000_1177) || (resp == SLVERR && data == 32'd0),
                  $sformatf("register read with a core reset %0d cycles in: %h response %0d", offset, data, resp));
          end else begin
            axi_write(16'h00A0, 32'h0000_0077, 4'hF, resp);
          end
        end
        begin
          repeat (offset) @(posedge core_clk);
          pulse_core_reset(round < 24 ? 1 : 1 + $urandom % 4);
          wait (core_rst);
          wait (!core_rst);
          wait_core_ready();
        end
      join
      full_reset_model();
      read_expect(16'h0004, 32'd0, OKAY);
      read_expect(16'h00A0, 32'd0, OKAY);
    end

    // a write that waits behind one cut off by a core reset is refused, not applied later
    pdelay_stall = 1'b1;
    taken = pdelay_taken;
    burst_addresses = '{table_address(5, 3, 0), 16'h00A0};
    burst_values = '{32'h0123_4567, 32'h0000_0055};
    fork
      write_burst(burst_addresses, burst_values, burst_resps);
      begin
        wait (pdelay_taken != taken);
        repeat (4) @(posedge core_clk);
        pulse_core_reset(1);
        wait (core_rst);
        #(DRIVE);
        pdelay_stall = 1'b0;
      end
    join
    check(burst_resps[0] == SLVERR && burst_resps[1] == SLVERR, $sformatf("writes across a core reset answered %0d and %0d", burst_resps[0], burst_resps[1]));
    full_reset_model();
    wait_core_ready();
    read_expect(16'h00A0, 32'd0, OKAY);

    // an access offered in the first cycle after the core is ready again
    pulse_core_reset(3);
    full_reset_model();
    wait (!core_ready);
    wait (core_ready);
    read_expect(16'h0000, 32'h4154_0100, OKAY);
    table_write(4, 2, {8{32'h0ABC_DEF1}}, 1'b0);
    table_read(4, 2);
  endtask

  task automatic test_cfg_reset();
    logic [31:0] data;
    logic [1:0] resp;
    int taken;
    int release_delay;

    // registers in the core keep their values
    write_register(16'h0004, 32'h0000_0155, 4'hF);
    write_register(16'h0140, 32'hDEAD_BEEF, 4'hF);
    pulse_cfg_reset(3);
    check_rw_registers();
    check_cfg_outputs();

    // a response waiting for its master is withdrawn by a cfg reset
    for (int round = 0; round < 4; round++) begin
      #(DRIVE);
      axi_araddr = 16'h0094;
      axi_arvalid = 1'b1;
      do begin
        @(posedge cfg_clk);
      end while (!axi_arready);
      #(DRIVE);
      axi_arvalid = 1'b0;
      wait (axi_rvalid);
      repeat (round) @(posedge cfg_clk);
      pulse_cfg_reset(2);
      wait (!cfg_close);
      read_expect(16'h0094, rw_model[16'h0094], OKAY);
    end

    // an indirect read cut off by a cfg reset must not answer the next transfer
    for (int round = 0; round < 48; round++) begin
      table_write(0, round, {8{$urandom}}, 1'b0);
      track_stall = 1'b1;
      taken = track_taken;
      @(posedge cfg_clk);
      #(DRIVE);
      axi_araddr = table_address(0, round, 0);
      axi_arvalid = 1'b1;
      do begin
        @(posedge cfg_clk);
      end while (!axi_arready);
      #(DRIVE);
      axi_arvalid = 1'b0;
      wait (track_taken != taken);
      release_delay = round;
      fork
        begin
          pulse_cfg_reset(2 + round % 3);
          read_expect(16'h0004, rw_model[16'h0004], OKAY);
        end
        begin
          wait (!cfg_rst_n);
          repeat (release_delay) @(posedge core_clk);
          #(DRIVE);
          track_stall = 1'b0;
        end
      join
    end
    check_rw_registers();
    table_read(0, 3);
  endtask

  // run
  int phase = 0;

  initial begin
    choose_grade();
    add_rw(16'h0004, 32'h0000_1177, 32'd0);
    add_rw(16'h0010, 32'h0000_001F, 32'd0);
    add_rw(16'h0020, 32'hFFFF_FFFF, grade_increment[31:0]);
    add_rw(16'h0024, 32'h0000_000F, {28'd0, grade_increment[35:32]});
    add_rw(16'h0030, 32'h0000_FFFF, 32'd0);
    add_rw(16'h0034, 32'hFFFF_FFFF, 32'd0);
    add_rw(16'h0038, 32'h3FFF_FFFF, 32'd0);
    add_rw(16'h0050, 32'h0000_FFFF, 32'd0);
    add_rw(16'h0054, 32'hFFFF_FFFF, 32'd0);
    add_rw(16'h0058, 32'h3FFF_FFFF, 32'd0);
    add_rw(16'h0080, 32'h0000_FFFF, 32'd0);
    add_rw(16'h0084, 32'hFFFF_FFFF, 32'd0);
    add_rw(16'h0088, 32'h3FFF_FFFF, 32'd0);
    add_rw(16'h0090, 32'hFFFF_FFFF, grade_pdelay_interval);
    add_rw(16'h0094, 32'hFFFF_FFFF, grade_sync_expiry);
    add_rw(16'h0098, 32'hFFFF_FFFF, 32'd0);
    add_rw(16'h009C, 32'hFFFF_FFFF, 32'd0);
    add_rw(16'h00A0, 32'h0000_00FF, 32'd0);
    for (int p = 0; p < PORTS; p++) begin
      add_rw(16'h0100 + 16'(64 * p), 32'hFFFF_FFFF, 32'd0);
      add_rw(16'h0104 + 16'(64 * p), 32'hFFFF_FFFF, 32'd0);
    end
    full_reset_model();

    time_now.sec = 48'h0000_1234_5678;
    time_now.ns = 30'd999_000_000;
    time_now.frac = '0;
    increment = 36'h1_0000_0001;
    time_valid = 1'b1;
    captured_time.sec = 48'hA5A5_1234_5678;
    captured_time.ns = 30'h2345_6789;
    captured_time.frac = 32'hCAFE_F00D;
    for (int p = 0; p < PORTS; p++) begin
      link_delay[p] = $urandom;
      link_delay_count[p] = 7'($urandom);
    end

    // a read offered while both resets are held waits for the core
    repeat (6) @(posedge core_clk);
    #(DRIVE);
    cfg_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    #(DRIVE);
    core_rst_n = 1'b1;
    wait (!core_rst);
    reset_done = 1'b1;
    read_expect(16'h0000, 32'h4154_0100, OKAY);
    check(core_ready, "first read answered before the core was ready");

    phase = 1;
  end

  // each group of tests runs in its own process, one after the other
  initial begin
    wait (phase == 1);
    test_reset_values();
    test_read_write();
    test_unmapped();
    phase = 2;
  end

  initial begin
    wait (phase == 2);
    test_events_and_irq();
    test_expiry_irq();
    test_time();
    phase = 3;
  end

  initial begin
    wait (phase == 3);
    test_tables();
    test_concurrent();
    phase = 4;
  end

  initial begin
    wait (phase == 4);
    test_core_reset();
    phase = 5;
  end

  initial begin
    wait (phase == 5);
    test_cfg_reset();
    phase = 6;
  end

  initial begin
    wait (phase == 6);
    check(accepted_while_closed == 0, "ready while closed");
    check(unknown_outputs == 0, "unknown outputs");
    check(held_response_errors == 0, "responses held until taken");
    check(adjust_errors == 0, "adjust strobes");
    check(track_errors == 0 && pdelay_errors == 0, "sequencer requests");
    check(abandoned_finishes > 0, "no transfer was left behind by a cfg reset");
    check(cut_responses > 0, "no older response was cut by a new request");
    check(refused_requests > 0, "no request reached the core while it cleared");
    check(core_ready_errors == 0, "core_ready");
    check(closed_valid_errors == 0, "responses withdrawn on close");

    $display("%0d transfers finished without a response after a cfg reset, %0d responses cut by a new request, %0d requests refused while the core cleared",
             abandoned_finishes, cut_responses, refused_requests);

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(2_000_000);
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
