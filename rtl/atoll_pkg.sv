package atoll_pkg;

  // sizes
  localparam int PORTS = 3;
  localparam int PORT_A = 0;
  localparam int PORT_B = 1;
  localparam int PORT_I = 2;
  localparam int ELASTIC_DEPTH = 6;
  localparam int SCAN_CHAINS = 8;

  // PCS control characters
  localparam logic [7:0] PCS_IDLE = 8'h07;
  localparam logic [7:0] PCS_START = 8'hFB;
  localparam logic [7:0] PCS_TERMINATE = 8'hFD;
  localparam logic [7:0] PCS_ERROR = 8'hFE;

  // local time: seconds, nanoseconds below 10^9, 32 fraction bits of a nanosecond
  typedef struct packed {
    logic [47:0] sec;
    logic [29:0] ns;
    logic [31:0] frac;
  } local_time_t;

  // IEEE 1588 Timestamp as carried on the fabric sideband
  typedef struct packed {
    logic [47:0] sec;
    logic [31:0] ns;
  } timestamp_t;

  // increment per core cycle: 4 integer and 32 fraction bits of a nanosecond
  typedef logic [35:0] increment_t;

  // fab_rx_X_flags bits
  localparam int FLAG_EVENT = 0;
  localparam int FLAG_PDELAY = 1;
  localparam int FLAG_SELECTED = 2;
  localparam int FLAG_DUPLICATE = 3;

  // PTP message types
  localparam logic [3:0] MSG_SYNC = 4'h0;
  localparam logic [3:0] MSG_DELAY_REQ = 4'h1;
  localparam logic [3:0] MSG_PDELAY_REQ = 4'h2;
  localparam logic [3:0] MSG_PDELAY_RESP = 4'h3;
  localparam logic [3:0] MSG_FOLLOW_UP = 4'h8;
  localparam logic [3:0] MSG_DELAY_RESP = 4'h9;
  localparam logic [3:0] MSG_PDELAY_RESP_FOLLOW_UP = 4'hA;

  // frame word stream inside the core, same layout as the fabric ports
  typedef struct packed {
    logic [63:0] data;
    logic [7:0] keep;
    logic last;
    logic error;
  } frame_word_t;

  // what the parser has found in a frame; each field is valid from its done bit on
  typedef struct packed {
    logic header_done;
    logic is_ptp;
    logic is_event;
    logic is_udp;
    logic [3:0] msg_type;
    logic [7:0] domain;
    logic two_step;
    logic [6:0] cf_offset;
    logic [6:0] udp_checksum_offset;
    logic [63:0] correction;
    logic [79:0] source_port;
    logic [15:0] sequence_id;
    logic body_done;
    logic [79:0] body_timestamp;
    logic [79:0] requesting_port;
    logic truncated;
  } ptp_info_t;

  // one received PTP message, reported by a receive path at the frame's end
  typedef struct packed {
    logic valid;
    logic [3:0] msg_type;
    logic [7:0] domain;
    logic two_step;
    logic [63:0] correction;
    logic [79:0] source_port;
    logic [15:0] sequence_id;
    logic [79:0] body_timestamp;
    logic [79:0] requesting_port;
    local_time_t ingress_time;
    logic frame_error;
  } ptp_rx_msg_t;

  // frame source of the peer delay engine into a rewriter
  typedef struct packed {
    logic valid;
    frame_word_t word;
    timestamp_t ts;
    logic add_residence;
  } engine_word_t;

  // egress time of an engine frame, reported by the rewriter
  typedef struct packed {
    logic valid;
    local_time_t egress_time;
    logic [31:0] egress_comp;
  } egress_report_t;

  // transmit slot grid as measured against local time
  typedef struct packed {
    logic valid;
    logic [31:0] slot;
    local_time_t slot_time;
    increment_t slot_period;
  } slot_ref_t;

  // early pairing query for a Sync from a ring port, and its verdict
  typedef struct packed {
    logic valid;
    logic [79:0] source_port;
    logic [15:0] sequence_id;
    local_time_t ingress_time;
  } sync_query_t;

  typedef struct packed {
    logic valid;
    logic selected;
    logic duplicate;
  } sync_verdict_t;

  // receive and transmit elastic buffer entries
  localparam int RX_ENTRY_WIDTH = 89;
  localparam int RX_TAP_LSB = 71;
  localparam int RX_TAP_WIDTH = 18;
  localparam int TX_ENTRY_WIDTH = 78;

  // configuration registers held in the core domain
  typedef struct packed {
    logic [PORTS-1:0] port_enable;
    logic [PORTS-1:0] pdelay_enable;
    logic sync_enable;
    increment_t increment_stage;
    logic load_arm;
    logic [47:0] load_sec;
    logic [29:0] load_ns;
    logic adjust_strobe;
    logic [47:0] adjust_sec;
    logic [29:0] adjust_ns;
    logic [PORTS-1:0][31:0] ingress_comp;
    logic [PORTS-1:0][31:0] egress_comp;
    logic [31:0] pdelay_interval;
    logic [31:0] sync_expiry;
    logic [63:0] clock_identity;
    logic [7:0] domain_number;
  } cfg_t;

  // event pulses counted by the register block
  typedef struct packed {
    logic rx_frame;
    logic rx_dropped;
    logic rx_overflow;
    logic rx_event;
    logic tx_frame;
    logic tx_abort;
    logic tx_bad_fcs;
    logic pdelay_req_tx;
    logic pdelay_resp_tx;
    logic pdelay_resp_rx;
  } port_events_t;

  typedef struct packed {
    logic sync_paired;
    logic sync_expired;
    logic stats_overflow;
    logic link_delay_update;
  } core_events_t;

  // SRAM tables reached through their owners' sequencers
  localparam logic [2:0] TABLE_STATS_A = 3'd0;
  localparam logic [2:0] TABLE_STATS_B = 3'd1;
  localparam logic [2:0] TABLE_PENDING_A = 3'd2;
  localparam logic [2:0] TABLE_PENDING_B = 3'd3;
  localparam logic [2:0] TABLE_HISTORY_A = 3'd4;
  localparam logic [2:0] TABLE_HISTORY_B = 3'd5;
  localparam logic [2:0] TABLE_HISTORY_I = 3'd6;

  typedef struct packed {
    logic valid;
    logic write;
    logic [2:0] table_id;
    logic [6:0] index;
    logic [255:0] wdata;
  } mem_req_t;

  typedef struct packed {
    logic valid;
    logic [255:0] rdata;
  } mem_rsp_t;

endpackage
