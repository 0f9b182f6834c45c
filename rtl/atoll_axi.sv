module atoll_axi (
  input  logic clk,
  input  logic rst,
  input  logic close,
  input  logic core_ready,
  input  logic irq,
  input  logic [15:0] axi_awaddr,
  input  logic [2:0] axi_awprot,
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  input  logic axi_wvalid,
  output logic axi_wready,
  output logic [1:0] axi_bresp,
  output logic axi_bvalid,
  input  logic axi_bready,
  input  logic [15:0] axi_araddr,
  input  logic [2:0] axi_arprot,
  input  logic axi_arvalid,
  output logic axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic axi_irq,
  output logic request_valid,
  output logic request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  output logic [3:0] request_strobe,
  input  logic response_valid,
  input  logic [31:0] response_data,
  input  logic response_error
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int CHANNELS = 3;
  localparam int WRITE_ADDRESS = 0;
  localparam int WRITE_DATA = 1;
  localparam int READ_ADDRESS = 2;
  localparam int CHANNEL_WIDTH = 36;

  // core state seen in cfg_clk
  logic core_ready_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_ready_seen <= 1'b0;
    end else begin
      core_ready_seen <= core_ready;
    end
  end

  // input skid buffers
  logic [CHANNELS-1:0] in_valid;
  logic [CHANNELS-1:0][CHANNEL_WIDTH-1:0] in_data;
  logic [CHANNELS-1:0] in_ready;
  logic [CHANNELS-1:0] head_valid;
  logic [CHANNELS-1:0][CHANNEL_WIDTH-1:0] head_data;
  logic [CHANNELS-1:0] pop;

  assign in_valid[WRITE_ADDRESS] = axi_awvalid;
  assign in_data[WRITE_ADDRESS] = {20'd0, axi_awaddr};
  assign in_valid[WRITE_DATA] = axi_wvalid;
  assign in_data[WRITE_DATA] = {axi_wstrb, axi_wdata};
  assign in_valid[READ_ADDRESS] = axi_arvalid;
  assign in_data[READ_ADDRESS] = {20'd0, axi_araddr};

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic accept;
    logic main_valid;
    logic [CHANNEL_WIDTH-1:0] main_data;
    logic skid_valid;
    logic [CHANNEL_WIDTH-1:0] skid_data;

    assign in_ready[c] = !skid_valid && !close && core_ready_seen;
    assign accept = in_valid[c] && in_ready[c];

    always_ff @(posedge clk) begin
      if (rst) begin
        main_valid <= 1'b0;
        skid_valid <= 1'b0;
      end else if (!main_valid || pop[c]) begin
        main_valid <= skid_valid || accept;
        skid_valid <= 1'b0;
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!main_valid || pop[c]) begin
        main_data <= skid_valid ? skid_data : in_data[c];
      end
      if (accept) begin
        skid_data <= in_data[c];
      end
    end

    assign head_valid[c] = main_valid;
    assign head_data[c] = main_data;
  end

  assign axi_awready = in_ready[WRITE_ADDRESS];
  assign axi_wready = in_ready[WRITE_DATA];
  assign axi_arready = in_ready[READ_ADDRESS];

  // one transfer at a time, reads and writes taking turns when both wait
  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WAIT,
    STATE_RESPOND
  } state_t;

  state_t state;
  logic prefer_read;
  logic write_waiting;
  logic read_waiting;
  logic choose_read;
  logic choose_write;
  logic dispatch;
  logic bvalid_held;
  logic rvalid_held;
  logic response_taken;

  assign write_waiting = head_valid[WRITE_ADDRESS] && head_valid[WRITE_DATA];
  assign read_waiting = head_valid[READ_ADDRESS];
  assign choose_read = read_waiting && (prefer_read || !write_waiting);
  assign choose_write = write_waiting && !choose_read;
  assign dispatch = state == STATE_IDLE && (choose_read || choose_write);

  assign pop[WRITE_ADDRESS] = dispatch && choose_write;
  assign pop[WRITE_DATA] = dispatch && choose_write;
  assign pop[READ_ADDRESS] = dispatch && choose_read;

  assign response_taken = (bvalid_held && axi_bready) || (rvalid_held && axi_rready);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      prefer_read <= 1'b0;
      request_valid <= 1'b0;
      bvalid_held <= 1'b0;
      rvalid_held <= 1'b0;
    end else begin
      request_valid <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (dispatch) begin
            prefer_read <= !choose_read;
            if (core_ready_seen) begin
              request_valid <= 1'b1;
              state <= STATE_WAIT;
            end else begin
              bvalid_held <= choose_write;
              rvalid_held <= choose_read;
              state <= STATE_RESPOND;
            end
          end
        end

        STATE_WAIT: begin
          if (response_valid || !core_ready_seen) begin
            bvalid_held <= request_write;
            rvalid_held <= !request_write;
            state <= STATE_RESPOND;
          end
        end

        default: begin
          if (response_taken) begin
            bvalid_held <= 1'b0;
            rvalid_held <= 1'b0;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // request to the core
  always_ff @(posedge clk) begin
    if (rst) begin
      request_write <= 1'b0;
    end else if (dispatch) begin
      request_write <= choose_write;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      request_address <= choose_write ? head_data[WRITE_ADDRESS][15:0] : head_data[READ_ADDRESS][15:0];
    end
    if (dispatch && choose_write) begin
      request_data <= head_data[WRITE_DATA][31:0];
      request_strobe <= head_data[WRITE_DATA][35:32];
    end
  end

  // response to the master
  always_ff @(posedge clk) begin
    if (rst) begin
      axi_bresp <= RESP_OKAY;
      axi_rresp <= RESP_OKAY;
      axi_rdata <= '0;
    end else if (dispatch && !core_ready_seen) begin
      axi_bresp <= RESP_SLVERR;
      axi_rresp <= RESP_SLVERR;
      axi_rdata <= '0;
    end else if (state == STATE_WAIT && !core_ready_seen) begin
      axi_bresp <= RESP_SLVERR;
      axi_rresp <= RESP_SLVERR;
      axi_rdata <= '0;
    end else if (state == STATE_WAIT && response_valid) begin
      axi_bresp <= response_error ? RESP_SLVERR : RESP_OKAY;
      axi_rresp <= response_error ? RESP_SLVERR : RESP_OKAY;
      axi_rdata <= response_data;
    end
  end

  assign axi_bvalid = bvalid_held && !close;
  assign axi_rvalid = rvalid_held && !close;

  // interrupt
  always_ff @(posedge clk) begin
    if (rst) begin
      axi_irq <= 1'b0;
    end else begin
      axi_irq <= irq;
    end
  end

  // protection bits are accepted and ignored, and the address channels carry padding
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = ^{axi_awprot, axi_arprot, head_data[WRITE_ADDRESS][35:16], head_data[READ_ADDRESS][35:16]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
