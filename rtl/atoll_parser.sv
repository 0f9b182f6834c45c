module atoll_parser
  import atoll_pkg::*;
#(
  parameter int LAG = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic word_valid,
  input  frame_word_t word,
  output ptp_info_t info
);

  localparam logic [15:0] TYPE_VLAN = 16'h8100;
  localparam logic [15:0] TYPE_SERVICE_VLAN = 16'h88A8;
  localparam logic [15:0] TYPE_HSR = 16'h892F;
  localparam logic [15:0] TYPE_PTP = 16'h88F7;
  localparam logic [15:0] TYPE_IPV4 = 16'h0800;
  localparam logic [7:0] PROTOCOL_UDP = 8'd17;
  localparam logic [15:0] PORT_EVENT = 16'd319;
  localparam logic [15:0] PORT_GENERAL = 16'd320;

  // Every header boundary in these frames falls on an even byte, so offsets
  // relative to a header are counted in byte pairs (4 pairs per word). They
  // stop counting once past the last field to avoid wrapping on long frames.
  localparam logic signed [6:0] PAIR_LIMIT = 7'sd32;

  function automatic logic signed [6:0] advance(input logic signed [6:0] offset);
    return (offset < PAIR_LIMIT) ? offset + 7'sd4 : offset;
  endfunction

  // pair m of the word holds pair q of the header
  function automatic logic pair_at(input logic signed [6:0] offset, input int m, input int q);
    return int'(offset) + m == q;
  endfunction

  // tag walk on the incoming word
  logic first_word;
  logic [4:0] word_index;
  logic walking;
  logic [3:0] type_lane;
  logic [1:0] vlan_count;
  logic hsr_seen;
  logic payload_known;
  logic signed [6:0] payload_offset;

  logic [3:0][15:0] ether_type;
  logic [3:0] pair_vlan;
  logic [3:0] pair_hsr;
  logic [3:0] pair_ptp;
  logic [3:0] pair_ipv4;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      ether_type[m] = {word.data[16*m +: 8], word.data[16*m+8 +: 8]};
      pair_vlan[m] = (ether_type[m] == TYPE_VLAN) || (ether_type[m] == TYPE_SERVICE_VLAN);
      pair_hsr[m] = ether_type[m] == TYPE_HSR;
      pair_ptp[m] = ether_type[m] == TYPE_PTP;
      pair_ipv4[m] = ether_type[m] == TYPE_IPV4;
    end
  end

  // Up to two type fields can fall in one word, so the walk runs across the
  // four pairs in order. Bits 7:4 of type_hot point into the next word.
  logic [7:0] type_hot;
  logic [1:0] vlans;
  logic hsr;
  logic found_ptp;
  logic found_ipv4;
  logic found_other;
  logic [1:0] found_pair;

  always_comb begin
    type_hot = {4'd0, type_lane};
    vlans = vlan_count;
    hsr = hsr_seen;
    found_ptp = 1'b0;
    found_ipv4 = 1'b0;
    found_other = 1'b0;
    found_pair = '0;
    for (int m = 0; m < 4; m++) begin
      if (walking && !first_word && type_hot[m] && word.keep[2*m+1]) begin
        if (pair_vlan[m] && vlans != 2'd2) begin
          vlans = vlans + 2'd1;
          type_hot[m+2] = 1'b1;
        end else if (pair_hsr[m] && !hsr) begin
          hsr = 1'b1;
          type_hot[m+3] = 1'b1;
        end else if (pair_ptp[m]) begin
          found_ptp = 1'b1;
          found_pair = 2'(m);
        end else if (pair_ipv4[m]) begin
          found_ipv4 = 1'b1;
          found_pair = 2'(m);
        end else begin
          found_other = 1'b1;
        end
      end
    end
  end

  logic found_payload;
  logic signed [6:0] payload_now;
  logic [6:0] payload_start_now;

  assign found_payload = found_ptp || found_ipv4;
  assign payload_now = found_payload ? -7'sd1 - 7'(found_pair) : payload_offset;
  assign payload_start_now = {word_index[3:0], 3'd0} + {4'd0, found_pair, 1'b0} + 7'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_word <= 1'b1;
      word_index <= '0;
      walking <= 1'b0;
      type_lane <= '0;
      vlan_count <= '0;
      hsr_seen <= 1'b0;
      payload_known <= 1'b0;
      payload_offset <= '0;
    end else if (word_valid) begin
      first_word <= word.last;
      if (first_word) begin
        word_index <= 5'd1;
        walking <= 1'b1;
        type_lane <= 4'b0100;
        vlan_count <= '0;
        hsr_seen <= 1'b0;
        payload_known <= 1'b0;
      end else begin
        if (word_index != '1) begin
          word_index <= word_index + 5'd1;
        end
        if (walking) begin
          type_lane <= type_hot[7:4];
          vlan_count <= vlans;
          hsr_seen <= hsr;
          walking <= !(found_payload || found_other);
        end
        payload_known <= payload_known || found_payload;
        payload_offset <= advance(payload_now);
      end
    end
  end

  // The field stage works one word behind the walk when LAG is 2, and on the
  // incoming word itself when LAG is 1, which leaves the walk and the field
  // capture in one cycle.
  logic staged_valid;
  logic staged_first;
  logic [63:0] staged_data;
  logic [7:0] staged_keep;
  logic staged_last;
  logic staged_ptp;
  logic staged_ipv4;
  logic staged_other;
  logic staged_payload_known;
  logic signed [6:0] staged_payload;
  logic [6:0] staged_payload_start;

  if (LAG == 2) begin : g_staged
    always_ff @(posedge clk) begin
      if (rst) begin
        staged_valid <= 1'b0;
      end else begin
        staged_valid <= word_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (word_valid) begin
        staged_first <= first_word;
        staged_data <= word.data;
        staged_keep <= word.keep;
        staged_last <= word.last;
        staged_ptp <= found_ptp;
        staged_ipv4 <= found_ipv4;
        staged_other <= found_other;
        staged_payload_known <= payload_known || found_payload;
        staged_payload <= payload_now;
        staged_payload_start <= payload_start_now;
      end
    end
  end else begin : g_direct
    assign staged_valid = word_valid;
    assign staged_first = first_word;
    assign staged_data = word.data;
    assign staged_keep = word.keep;
    assign staged_last = word.last;
    assign staged_ptp = found_ptp;
    assign staged_ipv4 = found_ipv4;
    assign staged_other = found_other;
    assign staged_payload_known = payload_known || found_payload;
    assign staged_payload = payload_now;
    assign staged_payload_start = payload_start_now;
  end

  // IPv4 and UDP checks
  logic ipv4_mode;
  logic ipv4_header_seen;
  logic ipv4_bad;
  logic ptp_layer2;
  logic not_ptp;
  logic [6:0] payload_start;
  logic signed [6:0] udp_offset;
  logic signed [6:0] ptp_udp_offset;

  logic [3:0][15:0] staged_pair;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      staged_pair[m] = {staged_data[16*m +: 8], staged_data[16*m+8 +: 8]};
    end
  end

  logic ipv4_now;
  logic [6:0] payload_start_sel;
  logic ihl_seen_now;
  logic [3:0] ihl_now;
  logic ipv4_bad_now;
  logic port_high_ok;
  logic port_low_seen;
  logic port_low_ok;
  logic port_match_now;
  logic port_miss_now;

  assign ipv4_now = ipv4_mode || staged_ipv4;
  assign payload_start_sel = staged_ipv4 ? staged_payload_start : payload_start;

  always_comb begin
    ihl_seen_now = 1'b0;
    ihl_now = '0;
    ipv4_bad_now = 1'b0;
    port_high_ok = 1'b0;
    port_low_seen = 1'b0;
    port_low_ok = 1'b0;
    for (int m = 0; m < 4; m++) begin
      // version and header length, flags and fragment offset, protocol
      if (ipv4_now && staged_payload_known && staged_keep[2*m]) begin
        if (pair_at(staged_payload, m, 0)) begin
          ihl_seen_now = 1'b1;
          ihl_now = staged_pair[m][11:8];
          if (staged_pair[m][15:12] != 4'd4 || staged_pair[m][11:8] < 4'd5) begin
            ipv4_bad_now = 1'b1;
          end
        end
        if (pair_at(staged_payload, m, 3) && staged_keep[2*m+1]) begin
          if (staged_pair[m][13:8] != 6'd0 || staged_pair[m][7:0] != 8'd0) begin
            ipv4_bad_now = 1'b1;
          end
        end
        if (pair_at(staged_payload, m, 4) && staged_keep[2*m+1]) begin
          if (staged_pair[m][7:0] != PROTOCOL_UDP) begin
            ipv4_bad_now = 1'b1;
          end
        end
      end

      // UDP destination port
      if (ipv4_header_seen && !ipv4_bad && pair_at(udp_offset, m, 1)) begin
        if (staged_keep[2*m]) begin
          port_high_ok = staged_pair[m][15:8] == PORT_EVENT[15:8];
        end
        if (staged_keep[2*m+1]) begin
          port_low_seen = 1'b1;
          port_low_ok = (staged_pair[m][7:0] == PORT_EVENT[7:0]) || (staged_pair[m][7:0] == PORT_GENERAL[7:0]);
        end
      end
    end
  end

  assign port_match_now = port_low_seen && port_high_ok && port_low_ok;
  assign port_miss_now = port_low_seen && !(port_high_ok && port_low_ok);

  logic [5:0] header_pairs_now;
  logic [6:0] udp_start_now;

  assign header_pairs_now = {1'b0, ihl_now, 1'b0};
  assign udp_start_now = payload_start_sel + {ihl_now, 2'd0};

  // PTP header position in the staged word
  logic ptp_armed;
  logic signed [6:0] ptp_offset;

  assign ptp_armed = staged_valid && !staged_first && (ptp_layer2 || staged_ptp || (ipv4_header_seen && !ipv4_bad));
  assign ptp_offset = (ptp_layer2 || staged_ptp) ? staged_payload : ptp_udp_offset;

  logic [3:0] sequence_pair;
  logic [3:0] body_pair;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      sequence_pair[m] = ptp_armed && pair_at(ptp_offset, m, 15) && staged_keep[2*m+1];
      body_pair[m] = ptp_armed && pair_at(ptp_offset, m, 26) && staged_keep[2*m+1];
    end
  end

  logic header_done_now;
  logic not_ptp_now;

  assign header_done_now = !staged_first && (info.header_done || (info.is_ptp && (|sequence_pair)));
  assign not_ptp_now = !staged_first && (not_ptp || staged_other || ipv4_bad_now || port_miss_now);

  always_ff @(posedge clk) begin
    if (rst) begin
      ipv4_mode <= 1'b0;
      ipv4_header_seen <= 1'b0;
      ipv4_bad <= 1'b0;
      ptp_layer2 <= 1'b0;
      not_ptp <= 1'b0;
      payload_start <= '0;
      udp_offset <= '0;
      ptp_udp_offset <= '0;
    end else if (staged_valid) begin
      if (staged_first) begin
        ipv4_mode <= 1'b0;
        ipv4_header_seen <= 1'b0;
        ipv4_bad <= 1'b0;
        ptp_layer2 <= 1'b0;
        not_ptp <= 1'b0;
      end else begin
        ipv4_mode <= ipv4_now;
        ptp_layer2 <= ptp_layer2 || staged_ptp;
        not_ptp <= not_ptp_now;
        ipv4_bad <= ipv4_bad || ipv4_bad_now;
        if (staged_ipv4) begin
          payload_start <= staged_payload_start;
        end
        if (ihl_seen_now) begin
          ipv4_header_seen <= 1'b1;
          udp_offset <= staged_payload + 7'sd4 - 7'(header_pairs_now);
          ptp_udp_offset <= staged_payload - 7'(header_pairs_now);
        end else begin
          udp_offset <= advance(udp_offset);
          ptp_udp_offset <= advance(ptp_udp_offset);
        end
      end
    end
  end

  // header fields, each pair taken as it passes
  always_ff @(posedge clk) begin
    if (rst) begin
      info <= '0;
    end else if (staged_valid) begin
      if (staged_first) begin
        info <= '0;
      end else begin
        if (staged_ptp) begin
          info.is_ptp <= 1'b1;
          info.cf_offset <= staged_payload_start + 7'd8;
        end
        if (ihl_seen_now) begin
          info.cf_offset <= udp_start_now + 7'd16;
          info.udp_checksum_offset <= udp_start_now + 7'd6;
        end
        if (port_match_now) begin
          info.is_ptp <= 1'b1;
          info.is_udp <= 1'b1;
        end

        for (int m = 0; m < 4; m++) begin
          if (ptp_armed && staged_keep[2*m]) begin
            if (pair_at(ptp_offset, m, 0)) begin
              info.msg_type <= staged_pair[m][11:8];
              info.is_event <= staged_pair[m][11:10] == 2'd0;
            end
            if (pair_at(ptp_offset, m, 2)) begin
              info.domain <= staged_pair[m][15:8];
            end
            if (pair_at(ptp_offset, m, 3)) begin
              info.two_step <= staged_pair[m][9];
            end
          end
          if (ptp_armed && staged_keep[2*m+1]) begin
            for (int q = 0; q < 4; q++) begin
              if (pair_at(ptp_offset, m, 4 + q)) begin
                info.correction[63-16*q -: 16] <= staged_pair[m];
              end
            end
            for (int q = 0; q < 5; q++) begin
              if (pair_at(ptp_offset, m, 10 + q)) begin
                info.source_port[79-16*q -: 16] <= staged_pair[m];
              end
            end
            if (pair_at(ptp_offset, m, 15)) begin
              info.sequence_id <= staged_pair[m];
            end
            for (int q = 0; q < 5; q++) begin
              if (pair_at(ptp_offset, m, 17 + q)) begin
                info.body_timestamp[79-16*q -: 16] <= staged_pair[m];
              end
            end
            for (int q = 0; q < 5; q++) begin
              if (pair_at(ptp_offset, m, 22 + q)) begin
                info.requesting_port[79-16*q -: 16] <= staged_pair[m];
              end
            end
          end
        end

        info.header_done <= header_done_now;
        if (info.is_ptp && (|body_pair)) begin
          info.body_done <= 1'b1;
        end
      end

      // frame end
      if (staged_last) begin
        info.body_done <= 1'b1;
        info.truncated <= !header_done_now && !not_ptp_now;
      end
    end
  end

endmodule
