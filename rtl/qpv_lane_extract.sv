// Header field extractor

module qpv_lane_extract
  import qpv_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          test_mode,
  input  logic          start,
  input  logic          beat1_cycle,
  input  logic          beat2_cycle,
  input  logic [511:0]  in_data,
  input  logic [1535:0] window,
  input  logic [7:0]    length,
  input  logic [63:0]   server_ports,
  input  logic [127:0]  reflect_ports,
  input  logic [3:0]    nonce_len,

  output logic          fields_next,
  output logic          fields_valid,
  output logic [2:0]    fields_class,
  output logic          initial_pending,
  output logic          cid_bad,
  output logic [9:0]    token_field,
  output logic [3:0][23:6] token_high,
  output logic [3:0][7:0]  token_low,
  output logic [15:0]   source_port,
  output logic          quic_long,
  output logic          short_phase,
  output logic [119:0]  short_nonce,
  output logic [63:0]   short_tag,
  output logic          vlan,
  output logic          ipv4,
  output logic          ipv6
);

  // Next header kinds
  localparam logic [1:0] NEXT_EXT = 2'd0;
  localparam logic [1:0] NEXT_FRAG = 2'd1;
  localparam logic [1:0] NEXT_UDP = 2'd2;
  localparam logic [1:0] NEXT_OTHER = 2'd3;

  // Network layer outcomes
  localparam logic [1:0] NET_UDP = 2'd0;
  localparam logic [1:0] NET_OTHER = 2'd1;
  localparam logic [1:0] NET_LATER = 2'd2;
  localparam logic [1:0] NET_MALFORMED = 2'd3;

  // IPv6 extension headers start on 8-byte slots after the fixed header
  // Slots 1 to 8 lie in beats 0 and 1 for either Ethernet header, and slot 16 is the last that can hold a
  // header. Slot 17 still ends the chain inside the window without a tag, so positions stop at slot 18.
  localparam int FIRST_LATE_SLOT = 9;
  localparam int SLOTS = 17;
  localparam int SLOT_PAST = 18;

  function automatic logic [1:0] next_kind(input logic [7:0] next_header);
    case (next_header)
      8'd0, 8'd43, 8'd60: next_kind = NEXT_EXT;
      8'd44: next_kind = NEXT_FRAG;
      8'd17: next_kind = NEXT_UDP;
      default: next_kind = NEXT_OTHER;
    endcase
  endfunction

  // Slot after a header of (length + 1) * 8 bytes at slot j, one-hot, the last bit standing for every slot
  // past the window
  function automatic logic [SLOT_PAST:0] slot_after(input int j, input logic [7:0] ext_length);
    for (int k = 0; k <= SLOT_PAST; k++) begin
      if (k <= j) begin
        slot_after[k] = 1'b0;
      end else if (k < SLOT_PAST) begin
        slot_after[k] = ext_length == 8'(k - j - 1);
      end else begin
        slot_after[k] = ext_length >= 8'(SLOT_PAST - j - 1);
      end
    end
  endfunction

  function automatic logic is_ext(input logic [1:0] kind);
    is_ext = kind == NEXT_EXT || kind == NEXT_FRAG;
  endfunction

  logic at6;
  logic at7;

  always_ff @(posedge clk) begin
    if (rst) begin
      at6 <= 1'b0;
      at7 <= 1'b0;
    end else begin
      at6 <= beat2_cycle;
      at7 <= at6;
    end
  end

  assign fields_next = at6;
  assign fields_valid = at7;

  // Ethernet and IP headers from the start beat
  // Both header offsets are read, so the tag compare picks finished results instead of bytes. Index 0
  // holds the results for an IP header at byte 14, index 1 those for byte 18 behind a tag.
  logic [7:0]  beat [64];
  logic        vlan_tag;

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      beat[k] = in_data[511 - 8 * k -: 8];
    end
    vlan_tag = {beat[12], beat[13]} == 16'h8100;
  end

  logic       v4_ok;
  logic [3:0] v4_words;
  logic       v4_later;
  logic       v4_udp;
  logic       v6_ok;
  logic [SLOT_PAST:0] first_slot;
  logic [1:0] first_kind;
  logic       first_later;
  logic [3:0] first_steps;
  logic [3:0] vlan_copy;

  // Take the first extension header, which lies in the start beat
  // Headers taken are counted as a thermometer code, one more bit a header.
  logic [1:0]         is_ipv4;
  logic [1:0]         is_ipv6;
  logic [1:0]         ip_v4_ok;
  logic [1:0][3:0]    ip_words;
  logic [1:0]         ip_v4_later;
  logic [1:0]         ip_v4_udp;
  logic [1:0]         ip_v6_ok;
  logic [1:0][SLOT_PAST:0] step_slot;
  logic [1:0][1:0]    step_kind;
  logic [1:0]         step_later;
  logic [1:0][3:0]    step_count;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      logic [7:0] net [44];
      logic [1:0] fixed_kind;
      for (int k = 0; k < 44; k++) begin
        net[k] = beat[14 + 4 * a + k];
      end
      is_ipv4[a] = {beat[12 + 4 * a], beat[13 + 4 * a]} == 16'h0800;
      is_ipv6[a] = {beat[12 + 4 * a], beat[13 + 4 * a]} == 16'h86dd;
      ip_v4_ok[a] = (net[0][7:4] == 4'd4) && (net[0][3:0] >= 4'd5);
      ip_words[a] = net[0][3:0];
      ip_v4_later[a] = {net[6][4:0], net[7]} != 13'd0;
      ip_v4_udp[a] = net[9] == 8'd17;
      ip_v6_ok[a] = net[0][7:4] == 4'd6;

      fixed_kind = next_kind(net[6]);
      step_slot[a] = 19'd1;
      step_kind[a] = fixed_kind;
      step_later[a] = 1'b0;
      step_count[a] = 4'b0000;
      if (is_ext(fixed_kind)) begin
        step_kind[a] = next_kind(net[40]);
        step_count[a] = 4'b0001;
        if (fixed_kind == NEXT_FRAG) begin
          step_slot[a] = 19'd2;
          step_later[a] = {net[42], net[43][7:3]} != 13'd0;
        end else begin
          step_slot[a] = slot_after(0, net[41]);
        end
      end
    end
  end

  // Copies of the tag bit split its fan-out between the two chain cycles
  always_ff @(posedge clk) begin
    if (start) begin
      vlan <= vlan_tag;
      vlan_copy <= {4{vlan_tag}};
      ipv4 <= is_ipv4[vlan_tag];
      ipv6 <= is_ipv6[vlan_tag];
      v4_ok <= ip_v4_ok[vlan_tag];
      v4_words <= ip_words[vlan_tag];
      v4_later <= ip_v4_later[vlan_tag];
      v4_udp <= ip_v4_udp[vlan_tag];
      v6_ok <= ip_v6_ok[vlan_tag];
      first_slot <= step_slot[vlan_tag];
      first_kind <= step_kind[vlan_tag];
      first_later <= step_later[vlan_tag];
      first_steps <= step_count[vlan_tag];
    end
  end

  // Walk on while the chain stays in beats 0 and 1
  // Slots 1 to 8 lie in these beats for either Ethernet header. The walk runs once for each header
  // offset from the same first slot.
  logic [7:0]              early [128];
  logic [1:0][SLOT_PAST:0] walk_slot;
  logic [1:0][1:0]         walk_kind;
  logic [1:0]              walk_later;
  logic [1:0][3:0]         walk_steps;

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      early[k] = window[1535 - 8 * k -: 8];
      early[64 + k] = in_data[511 - 8 * k -: 8];
    end
    for (int a = 0; a < 2; a++) begin
      logic [1:0]         slot_kind [1:FIRST_LATE_SLOT-1];
      logic [SLOT_PAST:0] slot_next [1:FIRST_LATE_SLOT-1];
      logic               slot_later [1:FIRST_LATE_SLOT-1];

      // Read each slot's record
      for (int j = 1; j < FIRST_LATE_SLOT; j++) begin
        logic [7:0] header [4];
        for (int b = 0; b < 4; b++) begin
          header[b] = early[54 + 4 * a + 8 * j + b];
        end
        slot_kind[j] = next_kind(header[0]);
        slot_next[j] = slot_after(j, header[1]);
        slot_later[j] = {header[2], header[3][7:3]} != 13'd0;
      end

      // Follow up to three headers
      walk_slot[a] = first_slot;
      walk_kind[a] = first_kind;
      walk_later[a] = first_later;
      walk_steps[a] = first_steps;
      for (int step = 0; step < 3; step++) begin
        logic [1:0]         kind_here;
        logic [SLOT_PAST:0] next_here;
        logic               later_here;
        kind_here = '0;
        next_here = '0;
        later_here = 1'b0;
        for (int j = 1; j < FIRST_LATE_SLOT; j++) begin
          kind_here = kind_here | ({2{walk_slot[a][j]}} & slot_kind[j]);
          next_here = next_here | ({(SLOT_PAST + 1){walk_slot[a][j]}} & slot_next[j]);
          later_here = later_here | (walk_slot[a][j] & slot_later[j]);
        end
        if (!walk_later[a] && is_ext(walk_kind[a]) && |walk_slot[a][FIRST_LATE_SLOT-1:1]) begin
          if (walk_kind[a] == NEXT_FRAG) begin
            walk_later[a] = later_here;
            walk_slot[a] = walk_slot[a] << 1;
          end else begin
            walk_slot[a] = next_here;
          end
          walk_kind[a] = kind_here;
          walk_steps[a] = {walk_steps[a][2:0], 1'b1};
        end
      end
    end
  end

  logic [SLOT_PAST:0] early_slot;
  logic [1:0]         early_chain_kind;
  logic               early_chain_later;
  logic [3:0]         early_steps;

  always_ff @(posedge clk) begin
    if (beat1_cycle) begin
      early_slot <= walk_slot[vlan_copy[0]];
      early_chain_kind <= walk_kind[vlan_copy[0]];
      early_chain_later <= walk_later[vlan_copy[0]];
      early_steps <= walk_steps[vlan_copy[1]];
    end
  end

  // Finish the walk while beat 2 is still in the input register, at most four extension headers in all
  // Slots 9 to 16 lie in beats 1 and 2, and slots 17 and 18 hold no header that ends inside the window.
  // Each offset also places its UDP header, at byte 54 + 8j, or 58 + 8j behind a tag, which is 2j + 5
  // or 2j + 6 in 4-byte units from byte 34.
  logic [7:0]      late [128];
  logic [1:0][1:0] v6_outcome;
  logic [1:0][8:0] v6_end;
  logic [1:0][4:0] v6_high;
  logic [1:0][7:0] v6_low;

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      late[k] = window[1535 - 8 * (64 + k) -: 8];
      late[64 + k] = in_data[511 - 8 * k -: 8];
    end
    for (int a = 0; a < 2; a++) begin
      logic [1:0]         slot_kind [FIRST_LATE_SLOT:SLOT_PAST];
      logic [SLOT_PAST:0] slot_next [FIRST_LATE_SLOT:SLOT_PAST];
      logic               slot_later [FIRST_LATE_SLOT:SLOT_PAST];
      logic [SLOT_PAST:0] chain_slot;
      logic [1:0]         chain_kind;
      logic               chain_later;
      logic               chain_long;
      logic [3:0]         steps;

      // Read each slot's record
      for (int j = SLOTS; j <= SLOT_PAST; j++) begin
        slot_kind[j] = NEXT_OTHER;
        slot_next[j] = 19'(1) << SLOT_PAST;
        slot_later[j] = 1'b0;
      end
      for (int j = FIRST_LATE_SLOT; j < SLOTS; j++) begin
        logic [7:0] header [4];
        for (int b = 0; b < 4; b++) begin
          header[b] = late[54 + 4 * a + 8 * j + b - 64];
        end
        slot_kind[j] = next_kind(header[0]);
        slot_next[j] = slot_after(j, header[1]);
        slot_later[j] = {header[2], header[3][7:3]} != 13'd0;
      end

      // Follow up to three headers
      chain_slot = early_slot;
      chain_kind = early_chain_kind;
      chain_later = early_chain_later;
      steps = early_steps;
      for (int step = 0; step < 3; step++) begin
        logic [1:0]         kind_here;
        logic [SLOT_PAST:0] next_here;
        logic               later_here;
        kind_here = '0;
        next_here = '0;
        later_here = 1'b0;
        for (int j = FIRST_LATE_SLOT; j <= SLOT_PAST; j++) begin
          kind_here = kind_here | ({2{chain_slot[j]}} & slot_kind[j]);
          next_here = next_here | ({(SLOT_PAST + 1){chain_slot[j]}} & slot_next[j]);
          later_here = later_here | (chain_slot[j] & slot_later[j]);
        end
        if (!chain_later && is_ext(chain_kind) && !steps[3]) begin
          if (chain_kind == NEXT_FRAG) begin
            chain_later = later_here;
            chain_slot = chain_slot[SLOT_PAST] ? chain_slot : chain_slot << 1;
          end else begin
            chain_slot = next_here;
          end
          chain_kind = kind_here;
          steps = {steps[2:0], 1'b1};
        end
      end
      chain_long = !chain_later && is_ext(chain_kind);

      // Place the header that ends the chain
      v6_end[a] = '0;
      v6_high[a] = '0;
      v6_low[a] = '0;
      for (int j = 0; j <= SLOT_PAST; j++) begin
        v6_end[a] = v6_end[a] | ({9{chain_slot[j]}} & 9'(54 + 4 * a + 8 * j));
        if (2 * j + 6 < 40) begin
          v6_high[a][(2 * j + 5 + a) / 8] = v6_high[a][(2 * j + 5 + a) / 8] | chain_slot[j];
          v6_low[a][(2 * j + 5 + a) % 8] = v6_low[a][(2 * j + 5 + a) % 8] | chain_slot[j];
        end
      end
      if (chain_long) begin
        v6_outcome[a] = NET_MALFORMED;
      end else if (chain_later) begin
        v6_outcome[a] = NET_LATER;
      end else if (chain_kind == NEXT_UDP) begin
        v6_outcome[a] = NET_UDP;
      end else begin
        v6_outcome[a] = NET_OTHER;
      end
    end
  end

  // Outcome of the network layer and the UDP header position
  logic [1:0] net_outcome;
  logic [8:0] net_end;
  logic [4:0] high_now;
  logic [7:0] low_now;
  logic [5:0] v4_unit;

  always_comb begin
    v4_unit = {2'd0, v4_words} - (vlan ? 6'd4 : 6'd5);
    net_outcome = NET_OTHER;
    net_end = vlan ? 9'd18 : 9'd14;
    high_now = '0;
    low_now = '0;
    if (ipv4) begin
      if (!v4_ok) begin
        net_end = vlan ? 9'd38 : 9'd34;
      end else begin
        net_end = (vlan ? 9'd18 : 9'd14) + {3'd0, v4_words, 2'd0};
        for (int h = 0; h < 5; h++) begin
          high_now[h] = v4_unit[5:3] == 3'(h);
        end
        for (int l = 0; l < 8; l++) begin
          low_now[l] = v4_unit[2:0] == 3'(l);
        end
        if (v4_later) begin
          net_outcome = NET_LATER;
        end else if (v4_udp) begin
          net_outcome = NET_UDP;
        end
      end
    end else if (ipv6) begin
      if (!v6_ok) begin
        net_end = vlan ? 9'd58 : 9'd54;
      end else begin
        net_end = v6_end[vlan_copy[2]];
        high_now = v6_high[vlan_copy[2]];
        low_now = v6_low[vlan_copy[3]];
        net_outcome = v6_outcome[vlan_copy[3]];
      end
    end
  end

  // The UDP header sits at byte 34 + 32 * high + 4 * low
  // Register copies split the fan-out of the one-hot selects.
  logic [1:0]      outcome;
  logic [8:0]      outcome_end;
  logic [7:0]      udp_start;
  logic [7:0][4:0] udp_high;
  logic [3:0][7:0] udp_low;

  always_ff @(posedge clk) begin
    if (beat2_cycle) begin
      outcome <= net_outcome;
      outcome_end <= net_end;
      udp_start <= net_end[7:0];
      udp_high <= {8{high_now}};
      udp_low <= {4{low_now}};
    end
  end

  // Align the UDP header in two steps of 32 and 4 bytes
  localparam int COARSE = 63;
  localparam int REGION = 35;

  logic [7:0] coarse [COARSE];
  logic [7:0] region [REGION];

  always_comb begin
    for (int m = 0; m < COARSE; m++) begin
      coarse[m] = 8'd0;
      for (int h = 0; h < 5; h++) begin
        if (34 + 32 * h + m < 192) begin
          coarse[m] = coarse[m] | ({8{udp_high[m / 8][h]}} & window[1535 - 8 * (34 + 32 * h + m) -: 8]);
        end
      end
    end
    for (int k = 0; k < REGION; k++) begin
      region[k] = 8'd0;
      for (int l = 0; l < 8; l++) begin
        region[k] = region[k] | ({8{udp_low[k / 9][l]}} & coarse[4 * l + k]);
      end
    end
  end

  logic [15:0] destination_port;
  logic        server_hit;
  logic        reflect_hit;

  assign destination_port = {region[2], region[3]};

  // Match the port lists, skipping unused entries
  always_comb begin
    server_hit = 1'b0;
    for (int j = 0; j < 4; j++) begin
      if (server_ports[16*j +: 16] != 16'd0 && server_ports[16*j +: 16] == destination_port) begin
        server_hit = 1'b1;
      end
    end
    reflect_hit = 1'b0;
    for (int j = 0; j < 8; j++) begin
      if (reflect_ports[16*j +: 16] != 16'd0 && reflect_ports[16*j +: 16] == {region[0], region[1]}) begin
        reflect_hit = 1'b1;
      end
    end
  end

  // Connection ID lengths
  // Only lengths up to 20 lead to a token, since a longer ID makes the packet Malformed, so the token
  // position is formed from the low five bits of each and is left undefined otherwise.
  logic [7:0]  dcid_length;
  logic [20:0] dcid_is;
  logic [7:0]  scid_length;
  logic [5:0]  cid_sum;

  always_comb begin
    dcid_length = region[13];
    scid_length = 8'd0;
    for (int k = 0; k <= 20; k++) begin
      dcid_is[k] = dcid_length == 8'(k);
      scid_length = scid_length | ({8{dcid_is[k]}} & region[14 + k]);
    end
    cid_sum = {1'b0, dcid_length[4:0]} + {1'b0, scid_length[4:0]};
  end

  // Token length field at byte 49 + 32 * high + 4 * low + cid_sum
  // Its 8-byte row is the row of the UDP header's own 8-byte step, moved on by the carry out of the
  // low bits, so the one-hot row comes from a short add and a shift of up to five rows.
  logic        udp_odd;
  logic [19:0] udp_row;
  logic [5:0]  field_offset;
  logic [5:0]  row_step;
  logic [9:0]  varint_start;

  always_comb begin
    udp_odd = udp_low[0][1] | udp_low[0][3] | udp_low[0][5] | udp_low[0][7];
    for (int h = 0; h < 5; h++) begin
      for (int q = 0; q < 4; q++) begin
        udp_row[4 * h + q] = udp_high[0][h] & (udp_low[0][2 * q] | udp_low[0][2 * q + 1]);
      end
    end
    field_offset = cid_sum + {3'd0, udp_odd, 2'd1};
    for (int j = 0; j < 6; j++) begin
      row_step[j] = field_offset[5:3] == 3'(j);
    end
    varint_start = {2'd0, udp_start} + 10'd15 + {4'd0, cid_sum};
  end

  // Short header nonce and tag at the configured nonce length
  logic [183:0] cid_bytes;
  logic [183:0] cid_shifted;
  logic [119:0] nonce;
  logic [63:0]  cid_tag;

  always_comb begin
    for (int k = 0; k < 23; k++) begin
      cid_bytes[183 - 8 * k -: 8] = region[10 + k];
    end
    cid_shifted = cid_bytes << {nonce_len, 3'd0};
    for (int k = 0; k < 15; k++) begin
      nonce[119 - 8 * k -: 8] = (4'(k) < nonce_len) ? region[10 + k] : 8'd0;
    end
    for (int k = 0; k < 8; k++) begin
      cid_tag[8 * k +: 8] = cid_shifted[183 - 8 * k -: 8];
    end
  end

  // Compare every end the class may need with the captured length, ahead of the port match
  logic end_over;
  logic short_over;
  logic long_over;
  logic udp_over;

  always_comb begin
    end_over = outcome_end > {1'b0, length};
    short_over = {2'd0, udp_start} + 10'd18 + {6'd0, nonce_len} > {2'd0, length};
    long_over = {2'd0, udp_start} + 10'd9 > {2'd0, length};
    udp_over = {2'd0, udp_start} + 10'd8 > {2'd0, length};
  end

  // Classify up to the token length
  logic       long_header;
  logic       quic_initial;
  logic       needed_over;
  logic [2:0] class_now;
  logic       pending_now;

  always_comb begin
    long_header = region[8][7];
    quic_initial = long_header && region[8][5:4] == 2'd0;
    if (outcome != NET_UDP) begin
      needed_over = end_over;
    end else if (server_hit && !long_header) begin
      needed_over = short_over;
    end else if (server_hit) begin
      needed_over = long_over;
    end else begin
      needed_over = udp_over;
    end

    pending_now = 1'b0;
    if (outcome == NET_MALFORMED || end_over || needed_over) begin
      class_now = CLASS_MALFORMED;
    end else if (outcome == NET_LATER) begin
      class_now = CLASS_LATER_FRAG;
    end else if (outcome == NET_OTHER) begin
      class_now = CLASS_OTHER;
    end else if (server_hit && !long_header) begin
      class_now = CLASS_SHORT;
    end else if (server_hit && !quic_initial) begin
      class_now = CLASS_OTHER_LONG;
    end else if (server_hit) begin
      class_now = CLASS_INITIAL_TOKEN;
      pending_now = 1'b1;
    end else if (reflect_hit) begin
      class_now = CLASS_REFLECTION;
    end else begin
      class_now = CLASS_OTHER;
    end
  end

  logic fields_clk;

  qpv_clock_gate u_fields_gate (
    .clk       (clk),
    .enable    (at6),
    .test_mode (test_mode),
    .gated_clk (fields_clk)
  );

  // The class registers load on an enable, outside the gate
  // Their compares with the captured length start from registers of the cycle before, so synthesis
  // must time them against the plain clock rather than the later gated one.
  always_ff @(posedge clk) begin
    if (at6) begin
      fields_class <= class_now;
      initial_pending <= pending_now;
    end
  end

  always_ff @(posedge fields_clk) begin
    cid_bad <= dcid_length > 8'd20 || scid_length > 8'd20;
    token_field <= varint_start;
    for (int c = 0; c < 4; c++) begin
      for (int h = 6; h < 24; h++) begin
        logic row_hit;
        row_hit = 1'b0;
        for (int j = 0; j < 6; j++) begin
          if (h - 6 - j >= 0 && h - 6 - j < 20) begin
            row_hit = row_hit | (row_step[j] & udp_row[h - 6 - j]);
          end
        end
        token_high[c][h] <= row_hit;
      end
    end
    for (int c = 0; c < 4; c++) begin
      for (int l = 0; l < 8; l++) begin
        token_low[c][l] <= field_offset[2:0] == 3'(l);
      end
    end
    source_port <= {region[0], region[1]};
    quic_long <= long_header;
    short_phase <= region[9][7];
    short_nonce <= nonce;
    short_tag <= cid_tag;
  end

endmodule
