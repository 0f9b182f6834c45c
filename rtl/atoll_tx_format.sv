module atoll_tx_format
  import atoll_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic close,
  input  logic peer_close,
  input  logic [31:0] slot_count,
  input  logic rd_valid,
  input  logic [TX_ENTRY_WIDTH-1:0] rd_data,
  output logic rd_ready,
  input  logic rd_open,
  output logic [63:0] pcs_data,
  output logic [7:0] pcs_ctrl
);

  // entry fields, shared with the rewriter
  localparam int SIZE_LSB = 64;
  localparam int LAST_BIT = 67;
  localparam int ABORT_BIT = 68;
  localparam int START_BIT = 69;
  localparam int SLOT_LSB = 70;

  localparam logic [63:0] PREAMBLE_WORD = {8'hD5, {6{8'h55}}, PCS_START};
  localparam logic [63:0] IDLE_WORD = {8{PCS_IDLE}};
  localparam logic [63:0] ERROR_WORD = {8{PCS_ERROR}};
  localparam logic [63:0] TERMINATE_WORD = {{7{PCS_IDLE}}, PCS_TERMINATE};
  localparam logic [63:0] CUT_WORD = {{6{PCS_IDLE}}, PCS_TERMINATE, PCS_ERROR};

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    TERMINATE,
    TERMINATE_DROP,
    DROP
  } state_t;

  state_t state;
  state_t state_next;

  logic [63:0] head_data;
  logic [2:0] head_size;
  logic head_last;
  logic head_abort;
  logic head_start;
  logic [7:0] head_slot;

  assign head_data = rd_data[63:0];
  assign head_size = rd_data[SIZE_LSB +: 3];
  assign head_last = rd_data[LAST_BIT];
  assign head_abort = rd_data[ABORT_BIT];
  assign head_start = rd_data[START_BIT];
  assign head_slot = rd_data[SLOT_LSB +: 8];

  // the word built now is launched at the next edge, which carries slots slot_count + 2 and + 3
  logic [7:0] launch_slot;
  logic [7:0] start_offset;
  logic start_now;
  logic start_late;

  assign launch_slot = slot_count[7:0] + 8'd2;
  assign start_offset = head_slot - launch_slot;
  assign start_now = start_offset[7:1] == 7'd0;
  assign start_late = start_offset[7];

  // last data word: bytes up to the size, then /T/ and idles
  logic [63:0] tail_data;
  logic [7:0] tail_ctrl;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (k <= int'(head_size)) begin
        tail_data[8*k +: 8] = head_data[8*k +: 8];
        tail_ctrl[k] = 1'b0;
      end else if (k == int'(head_size) + 1) begin
        tail_data[8*k +: 8] = PCS_TERMINATE;
        tail_ctrl[k] = 1'b1;
      end else begin
        tail_data[8*k +: 8] = PCS_IDLE;
        tail_ctrl[k] = 1'b1;
      end
    end
  end

  // an abort: /E/ in each byte of the word it replaces, then /T/ and idles, so it ends where that word would have
  logic [63:0] abort_data;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (k <= int'(head_size)) begin
        abort_data[8*k +: 8] = PCS_ERROR;
      end else if (k == int'(head_size) + 1) begin
        abort_data[8*k +: 8] = PCS_TERMINATE;
      end else begin
        abort_data[8*k +: 8] = PCS_IDLE;
      end
    end
  end

  // word in frame alignment
  logic [63:0] stage_data;
  logic [7:0] stage_ctrl;
  logic frame_start;
  logic start_lane4;

  always_comb begin
    state_next = state;
    stage_data = IDLE_WORD;
    stage_ctrl = 8'hFF;
    rd_ready = 1'b0;
    frame_start = 1'b0;
    start_lane4 = start_offset[0];

    case (state)
      IDLE: begin
        if (rd_valid && head_start && start_now) begin
          stage_data = PREAMBLE_WORD;
          stage_ctrl = 8'h01;
          frame_start = 1'b1;
          state_next = DATA;
        end else if (rd_valid && head_start && start_late) begin
          rd_ready = 1'b1;
          if (!head_last) begin
            state_next = DROP;
          end
        end else if (rd_valid && !head_start) begin
          rd_ready = 1'b1;
          if (!head_last) begin
            state_next = DROP;
          end
        end
      end

      DATA: begin
        if (!rd_open) begin
          stage_data = ERROR_WORD;
          stage_ctrl = 8'hFF;
          state_next = TERMINATE;
        end else if (rd_valid) begin
          rd_ready = 1'b1;
          if (head_abort) begin
            stage_data = abort_data;
            stage_ctrl = 8'hFF;
            state_next = (head_size == 3'd7) ? TERMINATE : IDLE;
          end else if (head_last) begin
            stage_data = tail_data;
            stage_ctrl = tail_ctrl;
            state_next = (head_size == 3'd7) ? TERMINATE : IDLE;
          end else begin
            stage_data = head_data;
            stage_ctrl = 8'h00;
          end
        end else begin
          // the buffer ran dry inside a frame
          stage_data = ERROR_WORD;
          stage_ctrl = 8'hFF;
          state_next = TERMINATE_DROP;
        end
      end

      TERMINATE: begin
        stage_data = TERMINATE_WORD;
        stage_ctrl = 8'hFF;
        state_next = IDLE;
      end

      TERMINATE_DROP: begin
        stage_data = TERMINATE_WORD;
        stage_ctrl = 8'hFF;
        state_next = rd_open ? DROP : IDLE;
      end

      DROP: begin
        if (!rd_open) begin
          state_next = IDLE;
        end else if (rd_valid) begin
          rd_ready = 1'b1;
          if (head_last) begin
            state_next = IDLE;
          end
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase

    // a reset on either side ends the frame on the wire in a single word, before this domain's reset or the
    // buffer's clearing acts, and nothing is read until it is over
    if (close || peer_close) begin
      state_next = IDLE;
      rd_ready = 1'b0;
      frame_start = 1'b0;
      stage_ctrl = 8'hFF;
      if (state == DATA) begin
        stage_data = CUT_WORD;
      end else if (state == TERMINATE || state == TERMINATE_DROP) begin
        stage_data = TERMINATE_WORD;
      end else begin
        stage_data = IDLE_WORD;
      end
    end
  end

  // lane 4 frames leave four bytes later than their alignment
  logic shift_mode;
  logic shift_now;
  logic [31:0] pending_data;
  logic [3:0] pending_ctrl;

  assign shift_now = frame_start ? start_lane4 : shift_mode;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      shift_mode <= 1'b0;
      pending_data <= IDLE_WORD[31:0];
      pending_ctrl <= 4'hF;
      pcs_data <= IDLE_WORD;
      pcs_ctrl <= 8'hFF;
    end else begin
      state <= state_next;
      shift_mode <= shift_now;

      if (shift_now) begin
        pcs_data <= {stage_data[31:0], pending_data};
        pcs_ctrl <= {stage_ctrl[3:0], pending_ctrl};
        pending_data <= stage_data[63:32];
        pending_ctrl <= stage_ctrl[7:4];
      end else begin
        pcs_data <= stage_data;
        pcs_ctrl <= stage_ctrl;
        pending_data <= IDLE_WORD[31:0];
        pending_ctrl <= 4'hF;
      end
    end
  end

endmodule
