package atoll_model_pkg;

  typedef byte unsigned byte_queue_t[$];

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] REG_INCREMENT_FRAC = 16'h0020;
  localparam logic [15:0] REG_INCREMENT_NS = 16'h0024;
  localparam logic [15:0] REG_ACTIVE_INCREMENT_FRAC = 16'h0028;
  localparam logic [15:0] REG_ACTIVE_INCREMENT_NS = 16'h002C;
  localparam logic [15:0] REG_LOAD_SEC_HIGH = 16'h0030;
  localparam logic [15:0] REG_LOAD_SEC_LOW = 16'h0034;
  localparam logic [15:0] REG_LOAD_NS = 16'h0038;
  localparam logic [15:0] REG_CAPTURE_SEC_HIGH = 16'h0040;
  localparam logic [15:0] REG_CAPTURE_SEC_LOW = 16'h0044;
  localparam logic [15:0] REG_CAPTURE_NS = 16'h0048;
  localparam logic [15:0] REG_CAPTURE_FRAC = 16'h004C;
  localparam logic [15:0] REG_ADJUST_SEC_HIGH = 16'h0050;
  localparam logic [15:0] REG_ADJUST_SEC_LOW = 16'h0054;
  localparam logic [15:0] REG_ADJUST_NS = 16'h0058;
  localparam logic [15:0] REG_SNAPSHOT = 16'h0060;
  localparam logic [15:0] REG_SNAP_SEC_HIGH = 16'h0064;
  localparam logic [15:0] REG_SNAP_SEC_LOW = 16'h0068;
  localparam logic [15:0] REG_SNAP_NS = 16'h006C;
  localparam logic [15:0] REG_TOD_SEC_HIGH = 16'h0070;
  localparam logic [15:0] REG_TOD_SEC_LOW = 16'h0074;
  localparam logic [15:0] REG_TOD_NS = 16'h0078;
  localparam logic [15:0] REG_TOD_OFFSET_SEC_HIGH = 16'h0080;
  localparam logic [15:0] REG_TOD_OFFSET_SEC_LOW = 16'h0084;
  localparam logic [15:0] REG_TOD_OFFSET_NS = 16'h0088;
  localparam logic [15:0] REG_PDELAY_INTERVAL = 16'h0090;
  localparam logic [15:0] REG_SYNC_EXPIRY = 16'h0094;
  localparam logic [15:0] REG_CLOCK_IDENTITY_HIGH = 16'h0098;
  localparam logic [15:0] REG_CLOCK_IDENTITY_LOW = 16'h009C;
  localparam logic [15:0] REG_DOMAIN = 16'h00A0;
  localparam logic [15:0] REG_STATS_OVERFLOW = 16'h00A4;
  localparam logic [15:0] REG_SYNC_PAIRED = 16'h00A8;
  localparam logic [15:0] REG_SYNC_EXPIRED = 16'h00AC;

  localparam logic [15:0] PORT_BASE = 16'h0100;
  localparam logic [15:0] PORT_STRIDE = 16'h0040;
  localparam logic [15:0] PORT_INGRESS_COMP = 16'h00;
  localparam logic [15:0] PORT_EGRESS_COMP = 16'h04;
  localparam logic [15:0] PORT_LINK_DELAY = 16'h08;
  localparam logic [15:0] PORT_LINK_DELAY_COUNT = 16'h0C;
  localparam logic [15:0] PORT_RX_FRAMES = 16'h10;
  localparam logic [15:0] PORT_RX_DROPPED = 16'h14;
  localparam logic [15:0] PORT_RX_OVERFLOW = 16'h18;
  localparam logic [15:0] PORT_RX_EVENTS = 16'h1C;
  localparam logic [15:0] PORT_TX_FRAMES = 16'h20;
  localparam logic [15:0] PORT_TX_ABORTS = 16'h24;
  localparam logic [15:0] PORT_TX_BAD_FCS = 16'h28;
  localparam logic [15:0] PORT_PDELAY_REQ_TX = 16'h2C;
  localparam logic [15:0] PORT_PDELAY_RESP_TX = 16'h30;
  localparam logic [15:0] PORT_PDELAY_RESP_RX = 16'h34;

  localparam logic [15:0] TABLE_STATS_A = 16'h4000;
  localparam logic [15:0] TABLE_STATS_B = 16'h4800;
  localparam logic [15:0] TABLE_PENDING_A = 16'h5000;
  localparam logic [15:0] TABLE_PENDING_B = 16'h5400;
  localparam logic [15:0] TABLE_HISTORY_A = 16'h5800;

  localparam logic [31:0] ID_VALUE = 32'h4154_0100;

  // nominal increment of a core period, 4 ns bits and 32 fraction bits. A grade's period is its clock
  // rounded to a kHz (0.888889 ns stands for 1.125 GHz), so the increment is taken from that clock. A core
  // reset sets the increment to this value of the block's grade
  function automatic logic [35:0] nominal_increment(real period_ns);
    longint clock_khz;
    clock_khz = longint'(1.0e6 / period_ns);
    return 36'(((64'd1_000_000 << 32) + 64'(clock_khz / 2)) / 64'(clock_khz));
  endfunction

  function automatic real increment_ns(logic [35:0] increment);
    return real'(increment[35:32]) + real'(increment[31:0]) / 4294967296.0;
  endfunction

  // whole ticks of 1,024 core cycles in a time; a core reset sets PDELAY_INTERVAL to those of 1 s and
  // SYNC_EXPIRY to those of 10 ms
  function automatic logic [31:0] whole_ticks(real time_ns, real period_ns);
    return 32'(longint'($floor(time_ns / (1024.0 * period_ns))));
  endfunction

  localparam int CONTROL_PDELAY_LSB = 4;
  localparam int CONTROL_SYNC_ENABLE = 8;
  localparam int CONTROL_LOAD_ARM = 12;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  function automatic logic [15:0] port_register(int port, logic [15:0] offset);
    return PORT_BASE + PORT_STRIDE * 16'(port) + offset;
  endfunction

  // interrupt bits
  localparam int IRQ_LINK_DELAY = 0;
  localparam int IRQ_STATS_OVERFLOW = 1;
  localparam int IRQ_TX_ABORT = 2;
  localparam int IRQ_RX_LOSS = 3;
  localparam int IRQ_SYNC_EXPIRED = 4;
  localparam logic [31:0] IRQ_USED = 32'h0000_001F;

  // IRQ_STATUS, IRQ_ENABLE and axi_irq after it has settled
  class irq_model;
    logic [31:0] status;
    logic [31:0] enable;

    function new();
      reset();
    endfunction

    function void reset();
      status = '0;
      enable = '0;
    endfunction

    // one core cycle; an event keeps its bit set against a clear in the same cycle
    function void cycle(logic [31:0] events, logic [31:0] clear);
      status = ((status & ~clear) | events) & IRQ_USED;
    endfunction

    function void raise(int bit_index);
      cycle(32'(1) << bit_index, '0);
    endfunction

    // W1C acts only with byte strobe 0
    function void write_status(logic [31:0] data, logic [3:0] strobe);
      cycle('0, strobe[0] ? data : '0);
    endfunction

    function void write_enable(logic [31:0] data, logic [3:0] strobe);
      for (int b = 0; b < 4; b++) begin
        if (strobe[b]) begin
          enable[8*b +: 8] = data[8*b +: 8];
        end
      end
      enable &= IRQ_USED;
    endfunction

    function bit irq();
      return |(status & enable);
    endfunction
  endclass

  // PCS characters and framing
  localparam byte unsigned PCS_IDLE = 8'h07;
  localparam byte unsigned PCS_START = 8'hFB;
  localparam byte unsigned PCS_TERMINATE = 8'hFD;
  localparam byte unsigned PCS_ERROR = 8'hFE;
  localparam byte unsigned PREAMBLE = 8'h55;
  localparam byte unsigned SFD = 8'hD5;
  localparam real LANE4_OFFSET_NS = 1.28;
  localparam int MIN_GAP_BYTES = 9;

  // PTP message types and lengths
  localparam int MSG_SYNC = 0;
  localparam int MSG_DELAY_REQ = 1;
  localparam int MSG_PDELAY_REQ = 2;
  localparam int MSG_PDELAY_RESP = 3;
  localparam int MSG_FOLLOW_UP = 8;
  localparam int MSG_DELAY_RESP = 9;
  localparam int MSG_PDELAY_RESP_FOLLOW_UP = 10;

  localparam int FLAG_EVENT = 0;
  localparam int FLAG_PDELAY = 1;
  localparam int FLAG_SELECTED = 2;
  localparam int FLAG_DUPLICATE = 3;

  localparam int PORT_A = 0;
  localparam int PORT_B = 1;
  localparam int PORT_I = 2;

  // source MAC tags that let a monitor find a frame's origin
  localparam byte unsigned TAG_RECEIVE = 8'h5A;
  localparam byte unsigned TAG_TRANSMIT = 8'h7B;

  function automatic int message_length(int msg_type);
    case (msg_type)
      MSG_PDELAY_REQ, MSG_PDELAY_RESP, MSG_DELAY_RESP, MSG_PDELAY_RESP_FOLLOW_UP: return 54;
      default: return 44;
    endcase
  endfunction

  function automatic bit is_event_type(int msg_type);
    return msg_type >= 0 && msg_type <= 3;
  endfunction

  function automatic bit is_pdelay_type(int msg_type);
    return msg_type == MSG_PDELAY_REQ || msg_type == MSG_PDELAY_RESP || msg_type == MSG_PDELAY_RESP_FOLLOW_UP;
  endfunction

  // Ethernet FCS, reflected CRC-32 sent low byte first
  function automatic logic [31:0] crc32(byte_queue_t bytes, int first, int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = first; i < first + count; i++) begin
      crc = crc ^ 32'(bytes[i]);
      for (int b = 0; b < 8; b++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  function automatic byte_queue_t append_fcs(byte_queue_t bytes, bit bad);
    logic [31:0] fcs;
    fcs = crc32(bytes, 0, bytes.size());
    if (bad) begin
      fcs = fcs ^ 32'h0000_0100;
    end
    for (int k = 0; k < 4; k++) begin
      bytes.push_back(fcs[8*k +: 8]);
    end
    return bytes;
  endfunction

  function automatic logic [31:0] frame_fcs(byte_queue_t bytes);
    int n;
    n = bytes.size();
    return {bytes[n-1], bytes[n-2], bytes[n-3], bytes[n-4]};
  endfunction

  function automatic bit fcs_good(byte_queue_t bytes);
    if (bytes.size() < 5) begin
      return 0;
    end
    return crc32(bytes, 0, bytes.size() - 4) == frame_fcs(bytes);
  endfunction

  function automatic byte_queue_t put_field(byte_queue_t bytes, int offset, logic [127:0] value, int count);
    for (int k = 0; k < count; k++) begin
      bytes[offset + k] = value[8*(count-1-k) +: 8];
    end
    return bytes;
  endfunction

  function automatic logic [127:0] get_field(byte_queue_t bytes, int offset, int count);
    logic [127:0] value;
    value = '0;
    for (int k = 0; k < count; k++) begin
      value = (value << 8) | 128'(bytes[offset + k]);
    end
    return value;
  endfunction

  function automatic byte_queue_t push_field(byte_queue_t bytes, logic [127:0] value, int count);
    for (int k = count - 1; k >= 0; k--) begin
      bytes.push_back(value[8*k +: 8]);
    end
    return bytes;
  endfunction

  // one frame with what the bench knows about it
  class frame;
    byte unsigned bytes[$];
    int serial;
    int port;
    string kind;

    // what the parser must find
    bit is_ptp;
    bit is_event;
    bit is_udp;
    bit udp_event_port;
    bit is_truncated;
    int msg_type;
    int cf_offset;
    int checksum_offset;
    int ptp_offset;
    logic [79:0] source_port;
    logic [15:0] sequence_id;
    logic [63:0] correction;
    logic [79:0] body_timestamp;
    int domain;
    bit bad_fcs;

    // fabric sideband for frames that the fabric offers
    logic [79:0] ts;
    logic [31:0] link_delay;
    bit fabric_error;

    // receive injection and shaping
    int error_at;
    int lane;
    int gap_before;
    int stall_after_word;
    int stall_cycles;

    // outcomes the test allows or demands
    bit may_drop;
    bit expect_error;
    bit may_error;
    bit expect_abort;
    bit may_abort;
    bit silent;

    // observations
    real ref_time;
    real sample_time;
    longint start_position;
    longint end_position;
    real accept_time;
    real last_accept_time;
    bit timed;
    logic [79:0] delivered_ts;
    bit delivered;
    bit error_seen;
    real peer_request_time;
    bit peer_response;

    function new();
      serial = 0;
      port = 0;
      kind = "plain";
      is_ptp = 0;
      is_event = 0;
      is_udp = 0;
      udp_event_port = 0;
      is_truncated = 0;
      msg_type = -1;
      cf_offset = -1;
      checksum_offset = -1;
      ptp_offset = -1;
      source_port = '0;
      sequence_id = '0;
      correction = '0;
      body_timestamp = '0;
      domain = 0;
      bad_fcs = 0;
      ts = '0;
      link_delay = '0;
      fabric_error = 0;
      error_at = -1;
      lane = -1;
      gap_before = 0;
      stall_after_word = -1;
      stall_cycles = 0;
      may_drop = 0;
      expect_error = 0;
      may_error = 0;
      expect_abort = 0;
      may_abort = 0;
      silent = 0;
      ref_time = 0.0;
      sample_time = 0.0;
      start_position = 0;
      end_position = 0;
      accept_time = 0.0;
      last_accept_time = 0.0;
      timed = 0;
      delivered_ts = '0;
      delivered = 0;
      error_seen = 0;
      peer_request_time = 0.0;
      peer_response = 0;
    endfunction

    function int length();
      return bytes.size();
    endfunction

    function int words();
      return (bytes.size() + 7) / 8;
    endfunction
  endclass

  // per port lists live in objects, so that every access goes through a method
  class frame_list;
    frame items [$];

    function void push(frame f);
      items.push_back(f);
    endfunction

    function frame pop();
      return items.pop_front();
    endfunction

    function int size();
      return items.size();
    endfunction

    function frame at(int k);
      return items[k];
    endfunction

    function void remove(int k);
      items.delete(k);
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  class real_list;
    real items [$];

    function void push(real value);
      items.push_back(value);
    endfunction

    function int size();
      return items.size();
    endfunction

    function real at(int k);
      return items[k];
    endfunction

    function void put(int k, real value);
      items[k] = value;
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  // PTP message fields for the frame builder
  class ptp_message;
    int msg_type;
    int domain;
    bit two_step;
    logic [63:0] correction;
    logic [79:0] source_port;
    logic [15:0] sequence_id;
    logic [79:0] body_timestamp;
    logic [79:0] requesting_port;
    byte unsigned log_interval;

    function new(int msg_type = MSG_SYNC);
      this.msg_type = msg_type;
      domain = 0;
      two_step = 0;
      correction = '0;
      source_port = '0;
      sequence_id = '0;
      body_timestamp = '0;
      requesting_port = '0;
      log_interval = 8'h00;
    endfunction
  endclass

  // encapsulation of a frame
  class encapsulation;
    int vlans;
    bit hsr;
    bit udp;
    int ip_option_words;
    bit fragment;
    int udp_port;

    function new(int vlans = 0, bit hsr = 0, bit udp = 0, int ip_option_words = 0);
      this.vlans = vlans;
      this.hsr = hsr;
      this.udp = udp;
      this.ip_option_words = ip_option_words;
      fragment = 0;
      udp_port = -1;
    endfunction

    function string name();
      string text;
      text = udp ? $sformatf("udp%0d", ip_option_words) : "l2";
      if (vlans > 0) begin
        text = {text, $sformatf("+vlan%0d", vlans)};
      end
      if (hsr) begin
        text = {text, "+hsr"};
      end
      return text;
    endfunction
  endclass

  function automatic logic [15:0] ip_checksum(byte_queue_t bytes, int first, int count);
    logic [31:0] sum;
    sum = 0;
    for (int k = first; k < first + count; k += 2) begin
      sum += {bytes[k], bytes[k+1]};
    end
    while (sum[31:16] != 0) begin
      sum = sum[15:0] + sum[31:16];
    end
    return ~sum[15:0];
  endfunction

  // MAC header, tags and EtherType; returns with the EtherType pushed
  function automatic byte_queue_t push_mac_header(byte_queue_t bytes, logic [47:0] destination, logic [47:0] source,
                                                  encapsulation shape, logic [15:0] ethertype);
    bytes = push_field(bytes, destination, 6);
    bytes = push_field(bytes, source, 6);
    for (int v = 0; v < shape.vlans; v++) begin
      bytes = push_field(bytes, (v == 0 && shape.vlans == 2) ? 16'h88A8 : 16'h8100, 2);
      bytes = push_field(bytes, 16'h6000 + 16'(v + 5), 2);
    end
    if (shape.hsr) begin
      bytes = push_field(bytes, 16'h892F, 2);
      bytes = push_field(bytes, 16'h1000, 2);
      bytes = push_field(bytes, 16'h0123, 2);
    end
    bytes = push_field(bytes, ethertype, 2);
    return bytes;
  endfunction

  // a PTP frame in the given encapsulation, with FCS
  function automatic frame build_ptp(ptp_message message, encapsulation shape, logic [47:0] source_mac, bit bad_fcs = 0);
    frame f;
    int length;
    int ip_start;
    int ip_length;
    int udp_start;
    logic [15:0] checksum;
    logic [47:0] destination;
    f = new();
    length = message_length(message.msg_type);
    if (shape.udp) begin
      destination = 48'h01_00_5E_00_01_81;
    end else if (is_pdelay_type(message.msg_type)) begin
      destination = 48'h01_80_C2_00_00_0E;
    end else begin
      destination = 48'h01_1B_19_00_00_00;
    end
    f.bytes = push_mac_header(f.bytes, destination, source_mac, shape, shape.udp ? 16'h0800 : 16'h88F7);

    if (shape.udp) begin
      ip_start = f.bytes.size();
      ip_length = 20 + 4 * shape.ip_option_words;
      f.bytes.push_back(8'h40 | 8'(5 + shape.ip_option_words));
      f.bytes.push_back(8'h00);
      f.bytes = push_field(f.bytes, 16'(ip_length + 8 + length), 2);
      f.bytes = push_field(f.bytes, 16'h1234, 2);
      f.bytes = push_field(f.bytes, shape.fragment ? 16'h2000 : 16'h4000, 2);
      f.bytes.push_back(8'h01);
      f.bytes.push_back(8'd17);
      f.bytes = push_field(f.bytes, 16'h0000, 2);
      f.bytes = push_field(f.bytes, 32'hC0A8_0102, 4);
      f.bytes = push_field(f.bytes, 32'hE000_0181, 4);
      for (int k = 0; k < 4 * shape.ip_option_words; k++) begin
        f.bytes.push_back(8'h01);
      end
      checksum = ip_checksum(f.bytes, ip_start, ip_length);
      f.bytes = put_field(f.bytes, ip_start + 10, checksum, 2);
      udp_start = f.bytes.size();
      f.bytes = push_field(f.bytes, 16'(is_event_type(message.msg_type) ? 319 : 320), 2);
      if (shape.udp_port >= 0) begin
        f.bytes = push_field(f.bytes, 16'(shape.udp_port), 2);
      end else begin
        f.bytes = push_field(f.bytes, 16'(is_event_type(message.msg_type) ? 319 : 320), 2);
      end
      f.bytes = push_field(f.bytes, 16'(8 + length), 2);
      f.bytes = push_field(f.bytes, 16'hA5C3 ^ 16'(message.sequence_id), 2);
      f.checksum_offset = udp_start + 6;
      f.is_udp = 1;
      f.udp_event_port = !shape.fragment && (shape.udp_port < 0 ? is_event_type(message.msg_type) : shape.udp_port == 319);
    end

    // PTP header and body
    f.ptp_offset = f.bytes.size();
    f.bytes.push_back(8'(message.msg_type));
    f.bytes.push_back(8'h02);
    f.bytes = push_field(f.bytes, 16'(length), 2);
    f.bytes.push_back(8'(message.domain));
    f.bytes.push_back(8'h00);
    f.bytes.push_back(message.two_step ? 8'h02 : 8'h00);
    f.bytes.push_back(8'h00);
    f.cf_offset = f.bytes.size();
    f.bytes = push_field(f.bytes, message.correction, 8);
    f.bytes = push_field(f.bytes, 32'h0, 4);
    f.bytes = push_field(f.bytes, message.source_port, 10);
    f.bytes = push_field(f.bytes, message.sequence_id, 2);
    case (message.msg_type)
      MSG_SYNC: f.bytes.push_back(8'h00);
      MSG_DELAY_REQ: f.bytes.push_back(8'h01);
      MSG_FOLLOW_UP: f.bytes.push_back(8'h02);
      MSG_DELAY_RESP: f.bytes.push_back(8'h03);
      default: f.bytes.push_back(8'h05);
    endcase
    f.bytes.push_back(message.log_interval);
    f.bytes = push_field(f.bytes, message.body_timestamp, 10);
    if (length == 54) begin
      f.bytes = push_field(f.bytes, message.requesting_port, 10);
    end

    while (f.bytes.size() < 60) begin
      f.bytes.push_back(8'h00);
    end
    f.bytes = append_fcs(f.bytes, bad_fcs);

    f.is_ptp = !(shape.udp && (shape.fragment || (shape.udp_port >= 0 && shape.udp_port != 319 && shape.udp_port != 320)));
    f.msg_type = message.msg_type;
    f.is_event = f.is_ptp && is_event_type(message.msg_type) && (!shape.udp || shape.udp_port < 0 || shape.udp_port == 319);
    if (!f.is_ptp) begin
      f.cf_offset = -1;
      f.checksum_offset = -1;
    end
    f.source_port = message.source_port;
    f.sequence_id = message.sequence_id;
    f.correction = message.correction;
    f.body_timestamp = message.body_timestamp;
    f.domain = message.domain;
    f.bad_fcs = bad_fcs;
    f.kind = $sformatf("type%0d/%s", message.msg_type, shape.name());
    return f;
  endfunction

  // a frame that is no PTP message
  function automatic frame build_plain(int length, logic [47:0] source_mac, int seed, bit bad_fcs = 0);
    frame f;
    encapsulation shape;
    f = new();
    shape = new();
    f.bytes = push_mac_header(f.bytes, 48'h02_00_00_00_00_01, source_mac, shape, 16'h88B5);
    while (f.bytes.size() < length - 4) begin
      f.bytes.push_back(8'((f.bytes.size() * 37 + seed) & 255));
    end
    f.bytes = append_fcs(f.bytes, bad_fcs);
    f.bad_fcs = bad_fcs;
    f.kind = $sformatf("plain%0d", length);
    return f;
  endfunction

  function automatic logic [47:0] tagged_mac(byte unsigned tag, int port, int serial);
    return {8'h02, tag, 8'(port), 24'(serial)};
  endfunction

  function automatic int mac_serial(byte_queue_t bytes, byte unsigned tag, output int port);
    port = -1;
    if (bytes.size() < 12) begin
      return -1;
    end
    if (bytes[6] != 8'h02 || bytes[7] != tag) begin
      return -1;
    end
    port = bytes[8];
    return int'({bytes[9], bytes[10], bytes[11]});
  endfunction

  // burst slot spacing with the deficit idle count
  function automatic int burst_slots(int length, inout int deficit);
    int total;
    int remainder;
    total = length + 20;
    remainder = total % 4;
    if (remainder <= 3 - deficit) begin
      deficit += remainder;
      return total / 4;
    end
    deficit -= 4 - remainder;
    return (total + 3) / 4;
  endfunction

  // local time of the block: loaded value plus edges times increment, linear between edges
  class local_time_model;
    real anchor_time;
    real period;
    real increment;
    longint base_sec;
    longint base_ns;
    real offset;
    bit valid;

    function new(real core_period);
      anchor_time = 0.0;
      period = core_period;
      increment = increment_ns(nominal_increment(core_period));
      base_sec = 0;
      base_ns = 0;
      offset = 0.0;
      valid = 0;
    endfunction

    function void load(real anchor, real core_period, logic [35:0] increment_value, longint sec, longint ns);
      anchor_time = anchor;
      period = core_period;
      increment = increment_ns(increment_value);
      base_sec = sec;
      base_ns = ns;
      offset = 0.0;
      valid = 1;
    endfunction

    // ns since the loaded value at simulation time t
    function real at(real t);
      return (t - anchor_time) / period * increment + offset;
    endfunction

    // a block timestamp as ns since the loaded value
    function real relative(longint sec, real ns);
      return real'(sec - base_sec) * 1.0e9 + (ns - real'(base_ns));
    endfunction

    function real relative_ts(logic [79:0] ts);
      return relative(longint'(ts[79:32]), real'(ts[31:0]));
    endfunction

    // an 80-bit timestamp of the local time at t, rounded to the nanosecond
    function logic [79:0] timestamp_at(real t);
      real total;
      longint whole;
      longint sec;
      longint ns;
      total = at(t);
      whole = longint'($floor(total + 0.5));
      ns = base_ns + whole;
      sec = base_sec;
      while (ns >= 1000000000) begin
        ns -= 1000000000;
        sec += 1;
      end
      while (ns < 0) begin
        ns += 1000000000;
        sec -= 1;
      end
      return {48'(sec), 32'(ns)};
    endfunction
  endclass

  // failed checks, counted per check so that a flood stays readable
  class check_log;
    int failures;
    int count[string];

    function void fail(string check, string message, real now);
      failures++;
      if (!count.exists(check)) begin
        count[check] = 0;
      end
      if (count[check] < 6) begin
        $display("FAIL %s at %0.3f ns: %s", check, now, message);
      end
      count[check]++;
    endfunction

    function void summary();
      foreach (count[check]) begin
        $display("check %s failed %0d times", check, count[check]);
      end
    endfunction
  endclass

  // running statistics of timestamp errors
  class error_stats;
    string name;
    int count;
    real sum;
    real worst;
    real low;
    real high;

    function new(string name);
      this.name = name;
      count = 0;
      sum = 0.0;
      worst = 0.0;
      low = 1.0e9;
      high = -1.0e9;
    endfunction

    function void add(real error);
      count++;
      sum += error;
      if ((error < 0 ? -error : error) > worst) begin
        worst = error < 0 ? -error : error;
      end
      if (error < low) begin
        low = error;
      end
      if (error > high) begin
        high = error;
      end
    endfunction

    function real mean();
      return count > 0 ? sum / count : 0.0;
    endfunction
  endclass

  // rewriter result for a frame that the fabric offered, given the correction seen on the wire;
  // a UDP checksum to port 319 is cleared even when the frame ends before the PTP header does,
  // because a cut-through rewriter has passed the checksum before it can know
  function automatic byte_queue_t expected_egress(frame offered, logic [63:0] correction_out);
    byte_queue_t expected;
    logic [31:0] fcs_in;
    logic [31:0] crc_original;
    logic [31:0] crc_modified;
    logic [31:0] fcs_out;
    bit changed;
    int n;
    expected = offered.bytes;
    n = expected.size();
    changed = 0;
    if (offered.is_event && !offered.is_truncated) begin
      expected = put_field(expected, offered.cf_offset, correction_out, 8);
      changed = 1;
    end
    if (offered.is_udp && offered.udp_event_port && offered.checksum_offset + 2 <= n - 4) begin
      expected = put_field(expected, offered.checksum_offset, 16'h0000, 2);
      changed = 1;
    end
    if (!changed) begin
      return expected;
    end
    fcs_in = frame_fcs(offered.bytes);
    crc_original = crc32(offered.bytes, 0, n - 4);
    crc_modified = crc32(expected, 0, n - 4);
    fcs_out = crc_modified ^ crc_original ^ fcs_in;
    for (int k = 0; k < 4; k++) begin
      expected[n - 4 + k] = fcs_out[8*k +: 8];
    end
    return expected;
  endfunction

  // correction change in ns: (out - in) / 2^16
  function automatic real correction_ns(logic [63:0] value);
    return real'($signed(value)) / 65536.0;
  endfunction

  // Sync pairing as the specification states it: first copy selected, second duplicate, expiry frees a key
  class pairing_model;
    real first_seen[string];
    int side[string];

    function string key(logic [79:0] source_port, logic [15:0] sequence_id);
      return $sformatf("%020h/%04h", source_port, sequence_id);
    endfunction

    // returns the flag bit for a copy arriving on port at time t
    function int arrive(logic [79:0] source_port, logic [15:0] sequence_id, int port, real t, real expiry_ns);
      string k;
      k = key(source_port, sequence_id);
      if (first_seen.exists(k)) begin
        if (t - first_seen[k] <= expiry_ns && side[k] != port) begin
          first_seen.delete(k);
          side.delete(k);
          return FLAG_DUPLICATE;
        end
      end
      first_seen[k] = t;
      side[k] = port;
      return FLAG_SELECTED;
    endfunction
  endclass

endpackage
