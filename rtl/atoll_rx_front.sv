module atoll_rx_front
  import atoll_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [63:0] pcs_data,
  input  logic [7:0] pcs_ctrl,
  input  logic [15:0] count_gray,
  input  logic count_valid,
  output logic wr_valid,
  output logic [RX_ENTRY_WIDTH-1:0] wr_data,
  input  logic wr_ready,
  input  logic wr_open,
  input  logic [$clog2(ELASTIC_DEPTH+1)-1:0] wr_free,
  output logic drop_toggle
);

  // buffer entry, tap bits on top
  typedef struct packed {
    logic start;
    logic lane4;
    logic [15:0] count;
    logic end_mark;
    logic [3:0] end_lane;
    logic error;
    logic overflow;
    logic [63:0] data;
  } rx_entry_t;

  localparam int MIN_FRAME_BYTES = 64;

  function automatic logic [3:0] first_control(input logic [7:0] ctrl);
    logic [3:0] lane;
    lane = 4'd8;
    for (int i = 7; i >= 0; i--) begin
      if (ctrl[i]) begin
        lane = 4'(i);
      end
    end
    return lane;
  endfunction

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] value;
    value[15] = gray[15];
    for (int i = 14; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // input register
  logic [63:0] in_data;
  logic [7:0] in_ctrl;

  always_ff @(posedge clk) begin
    in_data <= pcs_data;
    if (rst) begin
      in_ctrl <= '1;
    end else begin
      in_ctrl <= pcs_ctrl;
    end
  end

  // second stage, with the input register as look-ahead
  logic [63:0] word_data;
  logic [7:0] word_ctrl;
  logic [15:0] word_count;
  logic word_count_valid;

  always_ff @(posedge clk) begin
    word_data <= in_data;
    word_count <= gray_to_binary(count_gray);
    if (rst) begin
      word_ctrl <= '1;
      word_count_valid <= 1'b0;
    end else begin
      word_ctrl <= in_ctrl;
      word_count_valid <= count_valid;
    end
  end

  // frame on the line
  logic line_open;
  logic line_lane4;
  logic line_first;
  logic line_write;
  logic [6:0] line_bytes;
  logic overflow_pending;

  // the open frame ends in this word, or after its last lane when the next word opens with a control character
  logic [3:0] control_lane;
  logic look_ahead_end;
  logic frame_ends;
  logic [3:0] end_lane;
  logic [7:0] terminator;
  logic [3:0] low_lane;
  logic [3:0] bytes_here;
  logic [7:0] bytes_total;
  logic runt;

  assign control_lane = first_control(word_ctrl);
  assign look_ahead_end = control_lane == 4'd8 && in_ctrl[0];
  assign frame_ends = line_open && (control_lane != 4'd8 || in_ctrl[0]);
  assign end_lane = (control_lane == 4'd8) ? 4'd8 : control_lane;
  assign terminator = look_ahead_end ? in_data[7:0] : word_data[8*control_lane[2:0] +: 8];
  assign low_lane = (line_first && line_lane4) ? 4'd4 : 4'd0;

  always_comb begin
    if (!frame_ends) begin
      bytes_here = 4'd8 - low_lane;
    end else if (end_lane > low_lane) begin
      bytes_here = end_lane - low_lane;
    end else begin
      bytes_here = 4'd0;
    end
  end

  assign bytes_total = {1'b0, line_bytes} + {4'd0, bytes_here};
  assign runt = bytes_total < 8'(MIN_FRAME_BYTES);

  // start of frame, ignored when its preamble breaks off
  logic start_lane0;
  logic start_lane4;
  logic start_seen;
  logic start_room;
  logic start_accept;

  assign start_lane0 = word_ctrl == 8'h01 && word_data[7:0] == PCS_START;
  assign start_lane4 = word_ctrl[7:4] == 4'b0001 && word_data[39:32] == PCS_START && in_ctrl[3:0] == 4'b0000;
  assign start_seen = (start_lane0 || start_lane4) && word_count_valid && wr_open;
  assign start_room = wr_free >= 2;
  assign start_accept = start_seen && start_room;

  // entry
  logic frame_part;
  logic frame_lost;
  logic overflow_write;
  rx_entry_t entry;

  assign frame_part = line_open && line_write;
  assign frame_lost = frame_part && !wr_ready;
  assign overflow_write = overflow_pending && wr_ready;

  always_comb begin
    entry = '0;
    entry.data = word_data;
    entry.start = start_accept;
    entry.lane4 = start_lane4;
    entry.count = word_count;
    if (overflow_pending) begin
      entry.end_mark = 1'b1;
      entry.end_lane = 4'd0;
      entry.error = 1'b1;
      entry.overflow = 1'b1;
    end else if (frame_ends && line_write) begin
      entry.end_mark = 1'b1;
      entry.end_lane = end_lane;
      entry.error = terminator != PCS_TERMINATE || runt;
    end
  end

  assign wr_valid = wr_open && ((frame_part && wr_ready) || overflow_write || start_accept);
  assign wr_data = RX_ENTRY_WIDTH'(entry);

  // frame state
  always_ff @(posedge clk) begin
    if (rst || !wr_open) begin
      line_open <= 1'b0;
      line_lane4 <= 1'b0;
      line_first <= 1'b0;
      line_write <= 1'b0;
      line_bytes <= '0;
      overflow_pending <= 1'b0;
    end else begin
      if (frame_ends) begin
        line_open <= 1'b0;
      end else if (line_open) begin
        line_first <= 1'b0;
        line_bytes <= bytes_total[7:6] != 2'b00 ? 7'(MIN_FRAME_BYTES) : bytes_total[6:0];
      end

      if (frame_lost) begin
        line_write <= 1'b0;
        overflow_pending <= 1'b1;
      end else if (overflow_write) begin
        overflow_pending <= 1'b0;
      end

      if (start_seen) begin
        line_open <= 1'b1;
        line_lane4 <= start_lane4;
        line_first <= 1'b1;
        line_write <= start_accept;
        line_bytes <= '0;
      end
    end
  end

  // frames dropped whole for lack of room
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_toggle <= 1'b0;
    end else if (start_seen && !start_room) begin
      drop_toggle <= !drop_toggle;
    end
  end

endmodule
