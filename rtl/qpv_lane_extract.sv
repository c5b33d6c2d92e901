// Header field extractor

module qpv_lane_extract
  import qpv_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          test_mode,
  input  logic          start,
  input  logic          beat2_cycle,
  input  logic [511:0]  in_data,
  input  logic [1535:0] window,
  input  logic [7:0]    length,
  input  logic [63:0]   server_ports,
  input  logic [127:0]  reflect_ports,
  input  logic [3:0]    nonce_len,

  output logic          fields_valid,
  output logic [2:0]    fields_class,
  output logic          initial_pending,
  output logic          cid_bad,
  output logic [9:0]    token_field,
  output logic [15:0]   source_port,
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

  // IPv6 header slots are 8 bytes apart from the end of the fixed header
  localparam int SLOTS = 17;
  localparam logic [4:0] SLOT_PAST = 5'd31;

  function automatic logic [1:0] next_kind(input logic [7:0] next_header);
    case (next_header)
      8'd0, 8'd43, 8'd60: next_kind = NEXT_EXT;
      8'd44: next_kind = NEXT_FRAG;
      8'd17: next_kind = NEXT_UDP;
      default: next_kind = NEXT_OTHER;
    endcase
  endfunction

  function automatic logic [4:0] slot_after(input logic [4:0] slot, input logic [7:0] ext_length);
    logic [9:0] sum;
    sum = {5'd0, slot} + {2'd0, ext_length} + 10'd1;
    slot_after = (sum > 10'd31) ? SLOT_PAST : sum[4:0];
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

  assign fields_valid = at7;

  // Ethernet and IP headers from the start beat

  logic [7:0] beat [64];
  logic [7:0] net [44];
  logic        vlan_tag;
  logic [15:0] ether_type;

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      beat[k] = in_data[511 - 8 * k -: 8];
    end
    vlan_tag = {beat[12], beat[13]} == 16'h8100;
    ether_type = vlan_tag ? {beat[16], beat[17]} : {beat[12], beat[13]};
    for (int k = 0; k < 44; k++) begin
      net[k] = vlan_tag ? beat[18 + k] : beat[14 + k];
    end
  end

  logic       v4_ok;
  logic [3:0] v4_words;
  logic       v4_later;
  logic       v4_udp;
  logic       v6_ok;
  logic [1:0] v6_kind;
  logic [1:0] slot0_kind;
  logic [4:0] slot0_after;
  logic       slot0_later;

  always_ff @(posedge clk) begin
    if (start) begin
      vlan <= vlan_tag;
      ipv4 <= ether_type == 16'h0800;
      ipv6 <= ether_type == 16'h86dd;
      v4_ok <= (net[0][7:4] == 4'd4) && (net[0][3:0] >= 4'd5);
      v4_words <= net[0][3:0];
      v4_later <= {net[6][4:0], net[7]} != 13'd0;
      v4_udp <= net[9] == 8'd17;
      v6_ok <= net[0][7:4] == 4'd6;
      v6_kind <= next_kind(net[6]);
      slot0_kind <= next_kind(net[40]);
      slot0_after <= slot_after(5'd0, net[41]);
      slot0_later <= {net[42], net[43][7:3]} != 13'd0;
    end
  end

  // Read the extension chain while beat 2 is still in the input register

  logic [7:0] current [192];
  logic [1:0] slot_kind [32];
  logic [4:0] slot_next [32];
  logic       slot_later [32];

  always_comb begin
    for (int k = 0; k < 128; k++) begin
      current[k] = window[1535 - 8 * k -: 8];
    end
    for (int k = 0; k < 64; k++) begin
      current[128 + k] = in_data[511 - 8 * k -: 8];
    end

    // Read every slot's next header, length and fragment offset
    for (int j = 0; j < 32; j++) begin
      slot_kind[j] = NEXT_OTHER;
      slot_next[j] = SLOT_PAST;
      slot_later[j] = 1'b0;
    end
    slot_kind[0] = slot0_kind;
    slot_next[0] = slot0_after;
    slot_later[0] = slot0_later;
    for (int j = 1; j < SLOTS; j++) begin
      logic [7:0] header [4];
      for (int b = 0; b < 4; b++) begin
        header[b] = vlan ? current[58 + 8 * j + b] : current[54 + 8 * j + b];
      end
      slot_kind[j] = next_kind(header[0]);
      slot_next[j] = slot_after(5'(j), header[1]);
      slot_later[j] = {header[2], header[3][7:3]} != 13'd0;
    end
  end

  logic [4:0] chain_slot;
  logic [1:0] chain_kind;
  logic       chain_later;
  logic       chain_long;

  // Walk at most four extension headers
  always_comb begin
    chain_slot = 5'd0;
    chain_kind = v6_kind;
    chain_later = 1'b0;
    for (int step = 0; step < 4; step++) begin
      if (!chain_later && (chain_kind == NEXT_EXT || chain_kind == NEXT_FRAG)) begin
        if (chain_kind == NEXT_FRAG) begin
          chain_later = slot_later[chain_slot];
          chain_kind = slot_kind[chain_slot];
          chain_slot = (chain_slot == SLOT_PAST) ? SLOT_PAST : chain_slot + 5'd1;
        end else begin
          chain_kind = slot_kind[chain_slot];
          chain_slot = slot_next[chain_slot];
        end
      end
    end
    chain_long = !chain_later && (chain_kind == NEXT_EXT || chain_kind == NEXT_FRAG);
  end

  logic [8:0] net_start;
  logic [8:0] chain_end;
  logic [1:0] net_outcome;
  logic [8:0] net_end;
  logic [5:0] udp_unit;

  // Position of the UDP header in 4-byte units from byte 34
  always_comb begin
    net_start = vlan ? 9'd18 : 9'd14;
    chain_end = net_start + 9'd40 + {1'b0, chain_slot, 3'd0};
    net_outcome = NET_OTHER;
    net_end = net_start;
    udp_unit = '0;
    if (ipv4) begin
      if (!v4_ok) begin
        net_end = net_start + 9'd20;
      end else begin
        net_end = net_start + {3'd0, v4_words, 2'd0};
        udp_unit = {2'd0, v4_words} - 6'd5 + {5'd0, vlan};
        if (v4_later) begin
          net_outcome = NET_LATER;
        end else if (v4_udp) begin
          net_outcome = NET_UDP;
        end
      end
    end else if (ipv6) begin
      if (!v6_ok) begin
        net_end = net_start + 9'd40;
      end else begin
        net_end = chain_end;
        udp_unit = 6'd5 + {5'd0, vlan} + {chain_slot, 1'b0};
        if (chain_long) begin
          net_outcome = NET_MALFORMED;
        end else if (chain_later) begin
          net_outcome = NET_LATER;
        end else if (chain_kind == NEXT_UDP) begin
          net_outcome = NET_UDP;
        end
      end
    end
  end

  logic [1:0] outcome;
  logic [8:0] outcome_end;
  logic [5:0] udp_offset;

  always_ff @(posedge clk) begin
    if (beat2_cycle) begin
      outcome <= net_outcome;
      outcome_end <= net_end;
      udp_offset <= udp_unit;
    end
  end

  // Align the UDP header

  localparam int TAIL = 158;
  localparam int REGION = 35;

  logic [8*TAIL-1:0] tail_shifted;
  logic [7:0]        region [REGION];

  assign tail_shifted = window[8*TAIL-1:0] << {udp_offset, 5'd0};

  always_comb begin
    for (int k = 0; k < REGION; k++) begin
      region[k] = tail_shifted[8*TAIL - 1 - 8 * k -: 8];
    end
  end

  logic [7:0]  udp_start;
  logic [15:0] destination_port;
  logic        server_hit;
  logic        reflect_hit;

  assign udp_start = 8'd34 + {udp_offset, 2'd0};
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

  // Long header connection ID lengths
  logic [7:0]   dcid_length;
  logic [7:0]   scid_length;
  logic [9:0]   varint_start;

  always_comb begin
    dcid_length = region[13];
    scid_length = 8'd0;
    for (int k = 0; k <= 20; k++) begin
      if (dcid_length == 8'(k)) begin
        scid_length = region[14 + k];
      end
    end
    varint_start = {2'd0, udp_start} + 10'd15 + {2'd0, dcid_length} + {2'd0, scid_length};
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

  // Classify up to the token length
  logic       quic_long;
  logic       quic_initial;
  logic [9:0] needed_end;
  logic [2:0] class_now;
  logic       pending_now;

  always_comb begin
    quic_long = region[8][7];
    quic_initial = quic_long && region[8][5:4] == 2'd0;
    if (outcome != NET_UDP) begin
      needed_end = {1'b0, outcome_end};
    end else if (server_hit && !quic_long) begin
      needed_end = {2'd0, udp_start} + 10'd18 + {6'd0, nonce_len};
    end else if (server_hit) begin
      needed_end = {2'd0, udp_start} + 10'd9;
    end else begin
      needed_end = {2'd0, udp_start} + 10'd8;
    end

    pending_now = 1'b0;
    if (outcome == NET_MALFORMED || needed_end > {2'd0, length}) begin
      class_now = CLASS_MALFORMED;
    end else if (outcome == NET_LATER) begin
      class_now = CLASS_LATER_FRAG;
    end else if (outcome == NET_OTHER) begin
      class_now = CLASS_OTHER;
    end else if (server_hit && !quic_long) begin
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

  always_ff @(posedge fields_clk) begin
    fields_class <= class_now;
    initial_pending <= pending_now;
    cid_bad <= dcid_length > 8'd20 || scid_length > 8'd20;
    token_field <= varint_start;
    source_port <= {region[0], region[1]};
    short_phase <= region[9][7];
    short_nonce <= nonce;
    short_tag <= cid_tag;
  end

endmodule
