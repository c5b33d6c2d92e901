// Lane partition

module qpv_lane
  import qpv_pkg::*;
#(
  parameter int SIPHASH_UNITS = 3
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out,

  input  logic                   lane_in_valid,
  input  logic                   lane_in_sop,
  input  logic                   lane_in_eop,
  input  logic [5:0]             lane_in_empty,
  input  logic [511:0]           lane_in_data,
  input  logic                   lane_in_take,

  input  logic [127:0]           lane_cfg_key0,
  input  logic [127:0]           lane_cfg_key1,
  input  logic [63:0]            lane_cfg_server_ports,
  input  logic [127:0]           lane_cfg_reflect_ports,
  input  logic [3:0]             lane_cfg_nonce_len,
  input  logic [31:0]            lane_cfg_now,
  input  logic [31:0]            lane_cfg_lifetime,

  output logic                   lane_res_valid,
  output logic [2:0]             lane_res_class,
  output logic [1:0]             lane_res_check,
  output logic [127:0]           lane_res_addr,
  output logic [15:0]            lane_res_length
);

  // Chains are stitched in layout
  assign scan_out = '0;

  // Input registers
  logic         in_valid;
  logic         in_sop;
  logic         in_eop;
  logic [5:0]   in_empty;
  logic [511:0] in_data;
  logic         in_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_take <= 1'b0;
    end else begin
      in_valid <= lane_in_valid;
      in_take <= lane_in_take;
    end
  end

  always_ff @(posedge clk) begin
    in_sop <= lane_in_sop;
    in_eop <= lane_in_eop;
    in_empty <= lane_in_empty;
    in_data <= lane_in_data;
  end

  // Configuration registers
  logic [127:0] key0;
  logic [127:0] key1;
  logic [63:0]  server_ports;
  logic [127:0] reflect_ports;
  logic [3:0]   nonce_len;
  logic [31:0]  now;
  logic [31:0]  lifetime;

  always_ff @(posedge clk) begin
    key0 <= lane_cfg_key0;
    key1 <= lane_cfg_key1;
    server_ports <= lane_cfg_server_ports;
    reflect_ports <= lane_cfg_reflect_ports;
    nonce_len <= lane_cfg_nonce_len;
    now <= lane_cfg_now;
    lifetime <= lane_cfg_lifetime;
  end

  // Header window
  logic          start;
  logic          beat1_cycle;
  logic          beat2_cycle;
  logic [1535:0] window;
  logic [7:0]    length;

  qpv_lane_window u_window (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .in_valid    (in_valid),
    .in_sop      (in_sop),
    .in_eop      (in_eop),
    .in_empty    (in_empty),
    .in_data     (in_data),
    .in_take     (in_take),
    .start       (start),
    .beat1_cycle (beat1_cycle),
    .beat2_cycle (beat2_cycle),
    .window      (window),
    .length      (length)
  );

  // Field extractor
  logic         fields_next;
  logic         fields_valid;
  logic [2:0]   fields_class;
  logic         initial_pending;
  logic         cid_bad;
  logic [9:0]   token_field;
  logic [3:0][23:6] token_high;
  logic [3:0][7:0]  token_low;
  logic         quic_long;
  logic [15:0]  source_port;
  logic         short_phase;
  logic [119:0] short_nonce;
  logic [63:0]  short_tag;
  logic         vlan;
  logic         ipv4;
  logic         ipv6;

  qpv_lane_extract u_extract (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .start           (start),
    .beat1_cycle     (beat1_cycle),
    .beat2_cycle     (beat2_cycle),
    .in_data         (in_data),
    .window          (window),
    .length          (length),
    .server_ports    (server_ports),
    .reflect_ports   (reflect_ports),
    .nonce_len       (nonce_len),
    .fields_next     (fields_next),
    .fields_valid    (fields_valid),
    .fields_class    (fields_class),
    .initial_pending (initial_pending),
    .cid_bad         (cid_bad),
    .token_field     (token_field),
    .token_high      (token_high),
    .token_low       (token_low),
    .source_port     (source_port),
    .quic_long       (quic_long),
    .short_phase     (short_phase),
    .short_nonce     (short_nonce),
    .short_tag       (short_tag),
    .vlan            (vlan),
    .ipv4            (ipv4),
    .ipv6            (ipv6)
  );

  // Message builder
  logic [SIPHASH_UNITS-1:0] load;
  logic                     load_run;
  logic                     load_may_run;
  logic [255:0]             load_state;
  logic [63:0]              load_message0;
  logic [63:0]              load_message1;
  logic [63:0]              load_message2;
  logic [2:0]               load_class;
  logic [1:0]               load_kind;
  logic                     load_forced_fail;
  logic [63:0]              load_tag;
  logic [31:0]              load_issue;
  logic [127:0]             load_addr;
  logic [15:0]              load_length;

  qpv_lane_message #(
    .UNITS (SIPHASH_UNITS)
  ) u_message (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .window           (window),
    .length           (length),
    .fields_next      (fields_next),
    .fields_valid     (fields_valid),
    .fields_class     (fields_class),
    .initial_pending  (initial_pending),
    .cid_bad          (cid_bad),
    .token_field      (token_field),
    .token_high       (token_high),
    .token_low        (token_low),
    .source_port      (source_port),
    .quic_long        (quic_long),
    .short_phase      (short_phase),
    .short_nonce      (short_nonce),
    .short_tag        (short_tag),
    .vlan             (vlan),
    .ipv4             (ipv4),
    .ipv6             (ipv6),
    .key0             (key0),
    .key1             (key1),
    .load             (load),
    .load_run         (load_run),
    .load_may_run     (load_may_run),
    .load_state       (load_state),
    .load_message0    (load_message0),
    .load_message1    (load_message1),
    .load_message2    (load_message2),
    .load_class       (load_class),
    .load_kind        (load_kind),
    .load_forced_fail (load_forced_fail),
    .load_tag         (load_tag),
    .load_issue       (load_issue),
    .load_addr        (load_addr),
    .load_length      (load_length)
  );

  // Round units
  logic [SIPHASH_UNITS-1:0]        last_round;
  logic [SIPHASH_UNITS-1:0][5:0]   last_pick;
  logic [SIPHASH_UNITS-1:0][63:0]  fold_mix;
  logic [SIPHASH_UNITS-1:0][63:0]  fold_sum;
  logic [SIPHASH_UNITS-1:0][2:0]   packet_class;
  logic [SIPHASH_UNITS-1:0][1:0]   packet_kind;
  logic [SIPHASH_UNITS-1:0]        packet_forced_fail;
  logic [SIPHASH_UNITS-1:0][63:0]  packet_tag;
  logic [SIPHASH_UNITS-1:0][31:0]  packet_issue;
  logic [SIPHASH_UNITS-1:0][127:0] packet_addr;
  logic [SIPHASH_UNITS-1:0][15:0]  packet_length;

  for (genvar k = 0; k < SIPHASH_UNITS; k++) begin : g_unit
    qpv_siphash_unit u_unit (
      .clk                (clk),
      .rst                (rst),
      .test_mode          (test_mode),
      .load               (load[k]),
      .load_run           (load_run),
      .load_may_run       (load_may_run),
      .load_state         (load_state),
      .load_message0      (load_message0),
      .load_message1      (load_message1),
      .load_message2      (load_message2),
      .load_class         (load_class),
      .load_kind          (load_kind),
      .load_forced_fail   (load_forced_fail),
      .load_tag           (load_tag),
      .load_issue         (load_issue),
      .load_addr          (load_addr),
      .load_length        (load_length),
      .last_round         (last_round[k]),
      .last_pick          (last_pick[k]),
      .fold_mix           (fold_mix[k]),
      .fold_sum           (fold_sum[k]),
      .packet_class       (packet_class[k]),
      .packet_kind        (packet_kind[k]),
      .packet_forced_fail (packet_forced_fail[k]),
      .packet_tag         (packet_tag[k]),
      .packet_issue       (packet_issue[k]),
      .packet_addr        (packet_addr[k]),
      .packet_length      (packet_length[k])
    );
  end

  // Tag compare, token age and result register
  qpv_lane_result #(
    .UNITS (SIPHASH_UNITS)
  ) u_result (
    .clk                (clk),
    .rst                (rst),
    .test_mode          (test_mode),
    .now                (now),
    .lifetime           (lifetime),
    .last_round         (last_round),
    .last_pick          (last_pick),
    .fold_mix           (fold_mix),
    .fold_sum           (fold_sum),
    .packet_class       (packet_class),
    .packet_kind        (packet_kind),
    .packet_forced_fail (packet_forced_fail),
    .packet_tag         (packet_tag),
    .packet_issue       (packet_issue),
    .packet_addr        (packet_addr),
    .packet_length      (packet_length),
    .res_valid          (lane_res_valid),
    .res_class          (lane_res_class),
    .res_check          (lane_res_check),
    .res_addr           (lane_res_addr),
    .res_length         (lane_res_length)
  );

  // Judge assertions only after the first reset, since a random start is not meaningful before it
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  // Check that with three units a taken start beat waits for the fields of the packet before it
  // The message builder reads slot 0 in the fields_valid cycle, so a start beat in the cycle before would
  // hand it the next packet's bytes.
  if (SIPHASH_UNITS == 3) begin : g_start_check
    assert property (@(posedge clk) disable iff (rst || !checking) start |-> !fields_next);
  end

endmodule
