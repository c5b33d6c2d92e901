// Token and CID message builder

module qpv_lane_message
  import qpv_pkg::*;
#(
  parameter int UNITS = 3
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_mode,
  input  logic [1535:0]     window,
  input  logic [7:0]        length,
  input  logic              fields_next,
  input  logic              fields_valid,
  input  logic [2:0]        fields_class,
  input  logic              initial_pending,
  input  logic              cid_bad,
  input  logic [9:0]        token_field,
  input  logic [3:0][23:6] token_high,
  input  logic [3:0][7:0]  token_low,
  input  logic [15:0]       source_port,
  input  logic              quic_long,
  input  logic              short_phase,
  input  logic [119:0]      short_nonce,
  input  logic [63:0]       short_tag,
  input  logic              vlan,
  input  logic              ipv4,
  input  logic              ipv6,
  input  logic [127:0]      key0,
  input  logic [127:0]      key1,

  output logic [UNITS-1:0]  load,
  output logic              load_run,
  output logic              load_may_run,
  output logic [255:0]      load_state,
  output logic [63:0]       load_message0,
  output logic [63:0]       load_message1,
  output logic [63:0]       load_message2,
  output logic [2:0]        load_class,
  output logic [1:0]        load_kind,
  output logic              load_forced_fail,
  output logic [63:0]       load_tag,
  output logic [31:0]       load_issue,
  output logic [127:0]      load_addr,
  output logic [15:0]       load_length
);

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_TOKEN = 2'd1;
  localparam logic [1:0] KIND_SHORT = 2'd2;

  localparam logic [63:0] INIT0 = 64'h736f6d6570736575;
  localparam logic [63:0] INIT1 = 64'h646f72616e646f6d;
  localparam logic [63:0] INIT2 = 64'h6c7967656e657261;
  localparam logic [63:0] INIT3 = 64'h7465646279746573;

  localparam int FIELD = 22;
  localparam int COARSE = FIELD + 7;

  // Bytes of the start beat that the builder reads, as bytes 14 to 41 and 48 to 63
  localparam int NET_FIRST = 14;
  localparam int NET_BYTES = 28;
  localparam int TAIL_FIRST = 48;
  localparam int TAIL_BYTES = 16;

  logic [1535:0] fields_window;
  logic [7:0]    fields_length;
  logic          fields_vlan;
  logic          fields_ipv4;
  logic          fields_ipv6;

  // Hold the start beat's fields for a start every three cycles
  // With four units the next start beat may reload slot 0, the start fields and the length in the cycle
  // before fields_valid, so the bytes read here are copied in that cycle. With three units the next start
  // beat comes no earlier than fields_valid and the builder reads the window directly.
  if (UNITS > 3) begin : g_hold
    logic                    hold_clk;
    logic [8*NET_BYTES-1:0]  held_net;
    logic [8*TAIL_BYTES-1:0] held_tail;

    qpv_clock_gate u_hold_gate (
      .clk       (clk),
      .enable    (fields_next),
      .test_mode (test_mode),
      .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      held_net <= window[1535 - 8 * NET_FIRST -: 8 * NET_BYTES];
      held_tail <= window[1535 - 8 * TAIL_FIRST -: 8 * TAIL_BYTES];
      fields_length <= length;
      fields_vlan <= vlan;
      fields_ipv4 <= ipv4;
      fields_ipv6 <= ipv6;
    end

    always_comb begin
      fields_window = window;
      fields_window[1535 - 8 * NET_FIRST -: 8 * NET_BYTES] = held_net;
      fields_window[1535 - 8 * TAIL_FIRST -: 8 * TAIL_BYTES] = held_tail;
    end
  end else begin : g_direct
    assign fields_window = window;
    assign fields_length = length;
    assign fields_vlan = vlan;
    assign fields_ipv4 = ipv4;
    assign fields_ipv6 = ipv6;
  end

  // Varint and token bytes, picked in steps of 8 bytes and 1 byte
  logic [7:0] coarse [COARSE];
  logic [7:0] field [FIELD];

  always_comb begin
    for (int m = 0; m < COARSE; m++) begin
      coarse[m] = 8'd0;
      for (int h = 6; h < 24; h++) begin
        if (8 * h + m < 192) begin
          coarse[m] = coarse[m] | ({8{token_high[m / 8][h]}} & fields_window[1535 - 8 * (8 * h + m) -: 8]);
        end
      end
    end
    for (int k = 0; k < FIELD; k++) begin
      field[k] = 8'd0;
      for (int l = 0; l < 8; l++) begin
        field[k] = field[k] | ({8{token_low[k / 6][l]}} & coarse[l + k]);
      end
    end
  end

  logic [1:0] varint_code;
  logic [3:0] empty_by_code;
  logic [3:0] full_by_code;
  logic       token_empty;
  logic       token_full;
  logic [7:0] token [14];

  // Decode the token length, which is either zero, fourteen or refused
  // Each varint size is judged apart and the size field picks one, so the picked bytes meet one choice.
  always_comb begin
    logic [3:0] upper_zero;
    logic [7:0] last_byte [4];
    varint_code = field[0][7:6];
    upper_zero[0] = 1'b1;
    last_byte[0] = {2'd0, field[0][5:0]};
    upper_zero[1] = field[0][5:0] == 6'd0;
    last_byte[1] = field[1];
    upper_zero[2] = upper_zero[1] && field[1] == 8'd0 && field[2] == 8'd0;
    last_byte[2] = field[3];
    upper_zero[3] = upper_zero[1];
    for (int k = 1; k < 7; k++) begin
      upper_zero[3] = upper_zero[3] && field[k] == 8'd0;
    end
    last_byte[3] = field[7];
    for (int c = 0; c < 4; c++) begin
      empty_by_code[c] = upper_zero[c] && last_byte[c] == 8'd0;
      full_by_code[c] = upper_zero[c] && last_byte[c] == 8'd14;
    end
    token_empty = empty_by_code[varint_code];
    token_full = full_by_code[varint_code];
    for (int k = 0; k < 14; k++) begin
      case (varint_code)
        2'd0: token[k] = field[1 + k];
        2'd1: token[k] = field[2 + k];
        2'd2: token[k] = field[4 + k];
        default: token[k] = field[8 + k];
      endcase
    end
  end

  // Compare every end the token may have with the captured length
  // The token ends after the length field alone, or 14 bytes later for a full token. Both are summed
  // from the registered field start while the field bytes are picked.
  logic [3:0] field_over;
  logic [3:0] token_over;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      field_over[c] = token_field + 10'(1 << c) > {2'd0, fields_length};
      token_over[c] = token_field + 10'((1 << c) + 14) > {2'd0, fields_length};
    end
  end

  // Finish the Initial class
  logic       token_ends_over;
  logic       token_kept;
  logic       short_kept;
  logic [2:0] packet_class;
  logic [1:0] kind;

  always_comb begin
    token_ends_over = token_full ? token_over[varint_code] : field_over[varint_code];
    token_kept = initial_pending && !cid_bad && !token_ends_over && !token_empty;
    short_kept = !initial_pending && fields_class == CLASS_SHORT;
    packet_class = fields_class;
    if (initial_pending) begin
      if (cid_bad || token_ends_over) begin
        packet_class = CLASS_MALFORMED;
      end else if (token_empty) begin
        packet_class = CLASS_INITIAL_NO_TOKEN;
      end else begin
        packet_class = CLASS_INITIAL_TOKEN;
      end
    end
    if (token_kept) begin
      kind = KIND_TOKEN;
    end else if (short_kept) begin
      kind = KIND_SHORT;
    end else begin
      kind = KIND_NONE;
    end
  end

  // Source address and charged length from the start beat
  // The IPv6 length is summed for both Ethernet header lengths, and the tag bit picks one sum.
  logic [7:0]   net [24];
  logic [127:0] addr;
  logic [15:0]  charged;
  logic [1:0][16:0] charged_sum;

  always_comb begin
    for (int k = 0; k < 24; k++) begin
      net[k] = fields_vlan ? fields_window[1535 - 8 * (18 + k) -: 8] : fields_window[1535 - 8 * (14 + k) -: 8];
    end
    for (int a = 0; a < 2; a++) begin
      charged_sum[a] = {1'b0, fields_window[1535 - 8 * (18 + 4 * a) -: 8], fields_window[1535 - 8 * (19 + 4 * a) -: 8]} + 17'd40;
    end
    addr = '0;
    charged = '0;
    if (fields_ipv4) begin
      addr = {80'd0, 16'hffff, net[12], net[13], net[14], net[15]};
      charged = {net[2], net[3]};
    end else if (fields_ipv6) begin
      for (int k = 0; k < 16; k++) begin
        addr[127 - 8 * k -: 8] = net[8 + k];
      end
      charged = charged_sum[fields_vlan][16] ? 16'hffff : charged_sum[fields_vlan][15:0];
    end
  end

  // Messages, eight bytes to a word in little-endian order
  logic [7:0]  message [24];
  logic [63:0] word [3];
  logic [63:0] token_tag;

  always_comb begin
    for (int k = 0; k < 24; k++) begin
      message[k] = 8'd0;
    end
    if (quic_long) begin
      for (int k = 0; k < 16; k++) begin
        message[k] = addr[127 - 8 * k -: 8];
      end
      message[16] = source_port[15:8];
      message[17] = source_port[7:0];
      for (int k = 0; k < 4; k++) begin
        message[18 + k] = token[2 + k];
      end
      message[22] = token[0];
      message[23] = token[1];
    end else begin
      for (int k = 0; k < 15; k++) begin
        message[k] = short_nonce[119 - 8 * k -: 8];
      end
    end
    for (int w = 0; w < 3; w++) begin
      for (int k = 0; k < 8; k++) begin
        word[w][8 * k +: 8] = message[8 * w + k];
      end
    end
    for (int k = 0; k < 8; k++) begin
      token_tag[8 * k +: 8] = token[6 + k];
    end
  end

  assign load_message0 = word[0];
  assign load_message1 = word[1];
  assign load_message2 = word[2];

  // Key phase bit for every place the token length field could start
  // The bit is picked with the same one-hot selects as the field, but alone, so the key choice is not
  // held up by the varint decode. The last pick is made four times, once for each state word, so no
  // copy drives more than 64 key multiplexers.
  logic [191:0] phase_at;
  logic [7:0]   phase_coarse;
  logic [3:0]   token_phase;

  always_comb begin
    phase_at = '0;
    for (int a = 48; a < 192; a++) begin
      logic [1:0] code;
      logic [3:0] candidates;
      code = fields_window[1535 - 8 * a -: 2];
      for (int c = 0; c < 4; c++) begin
        candidates[c] = (a + (1 << c) < 192) ? fields_window[1535 - 8 * (a + (1 << c))] : 1'b0;
      end
      phase_at[a] = candidates[code];
    end
    for (int m = 0; m < 8; m++) begin
      phase_coarse[m] = 1'b0;
      for (int h = 6; h < 24; h++) begin
        phase_coarse[m] = phase_coarse[m] | (token_high[0][h] & phase_at[8 * h + m]);
      end
    end
    for (int w = 0; w < 4; w++) begin
      token_phase[w] = 1'b0;
      for (int l = 0; l < 8; l++) begin
        token_phase[w] = token_phase[w] | (token_low[w][l] & phase_coarse[l]);
      end
    end
  end

  // Key slot from the key phase bit
  // Both initial states are formed ahead, so the late phase bit only picks one.
  logic [3:0]   phase;
  logic [255:0] state0;
  logic [255:0] state1;

  assign state0 = {key0[63:0] ^ INIT0, key0[127:64] ^ INIT1, key0[63:0] ^ INIT2, key0[127:64] ^ INIT3 ^ word[0]};
  assign state1 = {key1[63:0] ^ INIT0, key1[127:64] ^ INIT1, key1[63:0] ^ INIT2, key1[127:64] ^ INIT3 ^ word[0]};

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      phase[w] = quic_long ? token_phase[w] : short_phase;
      load_state[64 * w +: 64] = phase[w] ? state1[64 * w +: 64] : state0[64 * w +: 64];
    end
  end

  // Packet for the round unit
  assign load_run = (kind == KIND_TOKEN && token_full) || kind == KIND_SHORT;
  assign load_may_run = initial_pending || fields_class == CLASS_SHORT;
  assign load_class = packet_class;
  assign load_kind = kind;
  assign load_forced_fail = kind == KIND_TOKEN && !token_full;
  assign load_tag = quic_long ? token_tag : short_tag;
  assign load_issue = {token[2], token[3], token[4], token[5]};
  assign load_addr = addr;
  assign load_length = charged;

  // Deal packets to the round units in turn
  localparam int UNIT_BITS = $clog2(UNITS);
  localparam logic [UNIT_BITS-1:0] LAST_UNIT = UNIT_BITS'(UNITS - 1);

  logic [UNIT_BITS-1:0] unit;

  always_ff @(posedge clk) begin
    if (rst) begin
      unit <= '0;
    end else if (fields_valid) begin
      unit <= (unit == LAST_UNIT) ? '0 : unit + 1'b1;
    end
  end

  always_comb begin
    for (int k = 0; k < UNITS; k++) begin
      load[k] = fields_valid && unit == UNIT_BITS'(k);
    end
  end

endmodule
