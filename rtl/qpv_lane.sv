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
    .beat2_cycle (beat2_cycle),
    .window      (window),
    .length      (length)
  );

  // Field extractor
  logic         fields_valid;
  logic [2:0]   fields_class;
  logic         initial_pending;
  logic         cid_bad;
  logic [9:0]   token_field;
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
    .beat2_cycle     (beat2_cycle),
    .in_data         (in_data),
    .window          (window),
    .length          (length),
    .server_ports    (server_ports),
    .reflect_ports   (reflect_ports),
    .nonce_len       (nonce_len),
    .fields_valid    (fields_valid),
    .fields_class    (fields_class),
    .initial_pending (initial_pending),
    .cid_bad         (cid_bad),
    .token_field     (token_field),
    .source_port     (source_port),
    .short_phase     (short_phase),
    .short_nonce     (short_nonce),
    .short_tag       (short_tag),
    .vlan            (vlan),
    .ipv4            (ipv4),
    .ipv6            (ipv6)
  );

  // Message builder and launch register
  logic [SIPHASH_UNITS-1:0] message_load;
  logic [63:0]              message0;
  logic [63:0]              message1;
  logic [63:0]              message2;
  logic [SIPHASH_UNITS-1:0] launch;
  logic                     launch_run;
  logic [255:0]             launch_state;
  logic [2:0]               launch_class;
  logic [1:0]               launch_kind;
  logic                     launch_forced_fail;
  logic [63:0]              launch_tag;
  logic [31:0]              launch_issue;
  logic [127:0]             launch_addr;
  logic [15:0]              launch_length;

  qpv_lane_message #(
    .UNITS (SIPHASH_UNITS)
  ) u_message (
    .clk                (clk),
    .rst                (rst),
    .test_mode          (test_mode),
    .window             (window),
    .length             (length),
    .fields_valid       (fields_valid),
    .fields_class       (fields_class),
    .initial_pending    (initial_pending),
    .cid_bad            (cid_bad),
    .token_field        (token_field),
    .source_port        (source_port),
    .short_phase        (short_phase),
    .short_nonce        (short_nonce),
    .short_tag          (short_tag),
    .vlan               (vlan),
    .ipv4               (ipv4),
    .ipv6               (ipv6),
    .key0               (key0),
    .key1               (key1),
    .message_load       (message_load),
    .message0           (message0),
    .message1           (message1),
    .message2           (message2),
    .launch             (launch),
    .launch_run         (launch_run),
    .launch_state       (launch_state),
    .launch_class       (launch_class),
    .launch_kind        (launch_kind),
    .launch_forced_fail (launch_forced_fail),
    .launch_tag         (launch_tag),
    .launch_issue       (launch_issue),
    .launch_addr        (launch_addr),
    .launch_length      (launch_length)
  );

  // Round units
  logic [SIPHASH_UNITS-1:0]        finish;
  logic [SIPHASH_UNITS-1:0][63:0]  hash;
  logic [SIPHASH_UNITS-1:0][2:0]   finish_class;
  logic [SIPHASH_UNITS-1:0][1:0]   finish_kind;
  logic [SIPHASH_UNITS-1:0]        finish_forced_fail;
  logic [SIPHASH_UNITS-1:0][63:0]  finish_tag;
  logic [SIPHASH_UNITS-1:0][31:0]  finish_issue;
  logic [SIPHASH_UNITS-1:0][127:0] finish_addr;
  logic [SIPHASH_UNITS-1:0][15:0]  finish_length;

  for (genvar k = 0; k < SIPHASH_UNITS; k++) begin : g_unit
    qpv_siphash_unit u_unit (
      .clk                (clk),
      .rst                (rst),
      .test_mode          (test_mode),
      .message_load       (message_load[k]),
      .message0           (message0),
      .message1           (message1),
      .message2           (message2),
      .launch             (launch[k]),
      .launch_run         (launch_run),
      .launch_state       (launch_state),
      .launch_class       (launch_class),
      .launch_kind        (launch_kind),
      .launch_forced_fail (launch_forced_fail),
      .launch_tag         (launch_tag),
      .launch_issue       (launch_issue),
      .launch_addr        (launch_addr),
      .launch_length      (launch_length),
      .finish             (finish[k]),
      .hash               (hash[k]),
      .finish_class       (finish_class[k]),
      .finish_kind        (finish_kind[k]),
      .finish_forced_fail (finish_forced_fail[k]),
      .finish_tag         (finish_tag[k]),
      .finish_issue       (finish_issue[k]),
      .finish_addr        (finish_addr[k]),
      .finish_length      (finish_length[k])
    );
  end

  // Tag compare, token age and result register
  qpv_lane_result #(
    .UNITS (SIPHASH_UNITS)
  ) u_result (
    .clk                (clk),
    .rst                (rst),
    .now                (now),
    .lifetime           (lifetime),
    .finish             (finish),
    .hash               (hash),
    .finish_class       (finish_class),
    .finish_kind        (finish_kind),
    .finish_forced_fail (finish_forced_fail),
    .finish_tag         (finish_tag),
    .finish_issue       (finish_issue),
    .finish_addr        (finish_addr),
    .finish_length      (finish_length),
    .res_valid          (lane_res_valid),
    .res_class          (lane_res_class),
    .res_check          (lane_res_check),
    .res_addr           (lane_res_addr),
    .res_length         (lane_res_length)
  );

endmodule
