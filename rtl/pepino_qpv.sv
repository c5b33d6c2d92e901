// pepino-qpv top level

module pepino_qpv
  import qpv_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         pkt_in_valid,
  input  logic         pkt_in_sop,
  input  logic         pkt_in_eop,
  input  logic [5:0]   pkt_in_empty,
  input  logic [7:0]   pkt_in_meta,
  input  logic [511:0] pkt_in_data,

  output logic         pkt_out_valid,
  output logic         pkt_out_sop,
  output logic         pkt_out_eop,
  output logic [5:0]   pkt_out_empty,
  output logic [7:0]   pkt_out_meta,
  output logic [511:0] pkt_out_data,

  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  output logic         sensor_alarm,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  // Resets
  logic core_rst_n;
  logic rst;
  logic ring_sync_rst_n;
  logic ring_rst;
  logic read_rst_n;
  logic read_rst;
  logic [3:0] lane_rst;
  logic budget_rst;

  // Packet path
  beat_t dispatch_beat;
  logic [3:0] dispatch_take;
  logic dispatch_checked;
  logic dispatch_discard;
  logic [1:0] trunk_valid;
  logic [1:0] trunk_sop;
  logic [1:0] trunk_eop;
  logic [1:0][5:0] trunk_empty;
  logic [1:0][511:0] trunk_data;
  logic [1:0][1:0] trunk_take;
  beat_t read_beat;
  logic read_checked;
  logic read_discard;
  logic armed;
  logic verdict_drop;

  // Lane results
  logic [3:0] lane_res_valid;
  logic [3:0][2:0] lane_res_class;
  logic [3:0][1:0] lane_res_check;
  logic [3:0][127:0] lane_res_addr;
  logic [3:0][15:0] lane_res_length;

  // Budget partition
  logic bud_req_valid;
  logic [127:0] bud_req_addr;
  logic [15:0] bud_req_length;
  logic bud_req_insert;
  logic bud_req_need_valid;
  logic bud_req_set_valid;
  logic bud_rsp_valid;
  logic bud_rsp_pass;
  logic [1:0] bud_rsp_reason;
  logic bud_stat_ready;
  logic [11:0] bud_stat_entries;
  logic [3:0] bud_stat_stash;
  logic side_valid;
  logic side_requested;
  logic [2:0] side_reason;
  logic side_malformed;

  // Core state
  logic [COUNTERS-1:0] count_strobe;
  logic [COUNTERS-1:0][31:0] count;
  logic [31:0] now_next;
  config_t core_config;
  logic ready;

  // Crossings
  config_t shadow;
  logic commit_req;
  logic commit_ack;
  logic read_req;
  logic [3:0] read_select;
  logic read_ack;
  logic [31:0] read_value;
  logic reload_req;
  logic reload_ack;
  logic ring_alive;

  // Ring side
  logic commit_start;
  logic commit_busy;
  logic uncommitted;
  logic shadow_write;
  logic [7:0] shadow_address;
  logic [15:0] shadow_write_data;
  logic [15:0] shadow_read_data;
  logic shadow_writable;
  logic [9:0] sensor_code_raw;
  logic sensor_alarm_raw;
  logic [9:0] sensor_code;
  logic alarm_sync;

  // Synchronize the resets
  qpv_reset_sync u_core_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .rst_n     (core_rst_n)
  );

  assign rst = !core_rst_n;

  qpv_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .arst_n    (ring_rst_n),
    .rst_n     (ring_sync_rst_n)
  );

  assign ring_rst = !ring_sync_rst_n;

  // Bring the ring reset into the core domain for the core side of the read handshake
  qpv_reset_sync u_read_reset_sync (
    .clk       (clk),
    .arst_n    (ring_rst_n),
    .rst_n     (read_rst_n)
  );

  assign read_rst = !read_rst_n;

  // Ingress, dispatch and trunk
  qpv_ingress u_ingress (
    .clk              (clk),
    .rst              (rst),
    .ready            (ready),
    .pkt_in_valid     (pkt_in_valid),
    .pkt_in_sop       (pkt_in_sop),
    .pkt_in_eop       (pkt_in_eop),
    .pkt_in_empty     (pkt_in_empty),
    .pkt_in_meta      (pkt_in_meta),
    .pkt_in_data      (pkt_in_data),
    .dispatch_beat    (dispatch_beat),
    .dispatch_take    (dispatch_take),
    .dispatch_checked (dispatch_checked),
    .dispatch_discard (dispatch_discard)
  );

  // Trunk registers, one for each column of lanes
  // Lanes 0 and 2 share the west column and lanes 1 and 3 the middle one. Each copy sits at its
  // column's input pins, so that no stream bit is carried across the die from one register.
  qpv_trunk u_trunk_west (
    .clk           (clk),
    .rst           (rst),
    .dispatch_beat (dispatch_beat),
    .dispatch_take ({dispatch_take[2], dispatch_take[0]}),
    .trunk_valid   (trunk_valid[0]),
    .trunk_sop     (trunk_sop[0]),
    .trunk_eop     (trunk_eop[0]),
    .trunk_empty   (trunk_empty[0]),
    .trunk_data    (trunk_data[0]),
    .trunk_take    (trunk_take[0])
  );

  qpv_trunk u_trunk_middle (
    .clk           (clk),
    .rst           (rst),
    .dispatch_beat (dispatch_beat),
    .dispatch_take ({dispatch_take[3], dispatch_take[1]}),
    .trunk_valid   (trunk_valid[1]),
    .trunk_sop     (trunk_sop[1]),
    .trunk_eop     (trunk_eop[1]),
    .trunk_empty   (trunk_empty[1]),
    .trunk_data    (trunk_data[1]),
    .trunk_take    (trunk_take[1])
  );

  // Lanes
  qpv_lane u_lane0 (
    .clk                    (clk),
    .rst                    (lane_rst[0]),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[5:0]),
    .scan_out               (scan_out[5:0]),
    .lane_in_valid          (trunk_valid[0]),
    .lane_in_sop            (trunk_sop[0]),
    .lane_in_eop            (trunk_eop[0]),
    .lane_in_empty          (trunk_empty[0]),
    .lane_in_data           (trunk_data[0]),
    .lane_in_take           (trunk_take[0][0]),
    .lane_cfg_key0          (core_config.key0),
    .lane_cfg_key1          (core_config.key1),
    .lane_cfg_server_ports  (core_config.server_ports),
    .lane_cfg_reflect_ports (core_config.reflect_ports),
    .lane_cfg_nonce_len     (core_config.nonce_len),
    .lane_cfg_now           (now_next),
    .lane_cfg_lifetime      (core_config.lifetime),
    .lane_res_valid         (lane_res_valid[0]),
    .lane_res_class         (lane_res_class[0]),
    .lane_res_check         (lane_res_check[0]),
    .lane_res_addr          (lane_res_addr[0]),
    .lane_res_length        (lane_res_length[0])
  );

  qpv_lane u_lane1 (
    .clk                    (clk),
    .rst                    (lane_rst[1]),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[11:6]),
    .scan_out               (scan_out[11:6]),
    .lane_in_valid          (trunk_valid[1]),
    .lane_in_sop            (trunk_sop[1]),
    .lane_in_eop            (trunk_eop[1]),
    .lane_in_empty          (trunk_empty[1]),
    .lane_in_data           (trunk_data[1]),
    .lane_in_take           (trunk_take[1][0]),
    .lane_cfg_key0          (core_config.key0),
    .lane_cfg_key1          (core_config.key1),
    .lane_cfg_server_ports  (core_config.server_ports),
    .lane_cfg_reflect_ports (core_config.reflect_ports),
    .lane_cfg_nonce_len     (core_config.nonce_len),
    .lane_cfg_now           (now_next),
    .lane_cfg_lifetime      (core_config.lifetime),
    .lane_res_valid         (lane_res_valid[1]),
    .lane_res_class         (lane_res_class[1]),
    .lane_res_check         (lane_res_check[1]),
    .lane_res_addr          (lane_res_addr[1]),
    .lane_res_length        (lane_res_length[1])
  );

  qpv_lane u_lane2 (
    .clk                    (clk),
    .rst                    (lane_rst[2]),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[17:12]),
    .scan_out               (scan_out[17:12]),
    .lane_in_valid          (trunk_valid[0]),
    .lane_in_sop            (trunk_sop[0]),
    .lane_in_eop            (trunk_eop[0]),
    .lane_in_empty          (trunk_empty[0]),
    .lane_in_data           (trunk_data[0]),
    .lane_in_take           (trunk_take[0][1]),
    .lane_cfg_key0          (core_config.key0),
    .lane_cfg_key1          (core_config.key1),
    .lane_cfg_server_ports  (core_config.server_ports),
    .lane_cfg_reflect_ports (core_config.reflect_ports),
    .lane_cfg_nonce_len     (core_config.nonce_len),
    .lane_cfg_now           (now_next),
    .lane_cfg_lifetime      (core_config.lifetime),
    .lane_res_valid         (lane_res_valid[2]),
    .lane_res_class         (lane_res_class[2]),
    .lane_res_check         (lane_res_check[2]),
    .lane_res_addr          (lane_res_addr[2]),
    .lane_res_length        (lane_res_length[2])
  );

  qpv_lane u_lane3 (
    .clk                    (clk),
    .rst                    (lane_rst[3]),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[23:18]),
    .scan_out               (scan_out[23:18]),
    .lane_in_valid          (trunk_valid[1]),
    .lane_in_sop            (trunk_sop[1]),
    .lane_in_eop            (trunk_eop[1]),
    .lane_in_empty          (trunk_empty[1]),
    .lane_in_data           (trunk_data[1]),
    .lane_in_take           (trunk_take[1][1]),
    .lane_cfg_key0          (core_config.key0),
    .lane_cfg_key1          (core_config.key1),
    .lane_cfg_server_ports  (core_config.server_ports),
    .lane_cfg_reflect_ports (core_config.reflect_ports),
    .lane_cfg_nonce_len     (core_config.nonce_len),
    .lane_cfg_now           (now_next),
    .lane_cfg_lifetime      (core_config.lifetime),
    .lane_res_valid         (lane_res_valid[3]),
    .lane_res_class         (lane_res_class[3]),
    .lane_res_check         (lane_res_check[3]),
    .lane_res_addr          (lane_res_addr[3]),
    .lane_res_length        (lane_res_length[3])
  );

  // Result merge and budget request
  qpv_result_merge u_result_merge (
    .clk                (clk),
    .rst                (rst),
    .test_mode          (test_mode),
    .dispatch_take      (dispatch_take),
    .lane_res_valid     (lane_res_valid),
    .lane_res_class     (lane_res_class),
    .lane_res_check     (lane_res_check),
    .lane_res_addr      (lane_res_addr),
    .lane_res_length    (lane_res_length),
    .bud_req_valid      (bud_req_valid),
    .bud_req_addr       (bud_req_addr),
    .bud_req_length     (bud_req_length),
    .bud_req_insert     (bud_req_insert),
    .bud_req_need_valid (bud_req_need_valid),
    .bud_req_set_valid  (bud_req_set_valid),
    .side_valid         (side_valid),
    .side_requested     (side_requested),
    .side_reason        (side_reason),
    .side_malformed     (side_malformed)
  );

  // Budget partition
  qpv_budget u_budget (
    .clk                (clk),
    .rst                (budget_rst),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[27:24]),
    .scan_out           (scan_out[27:24]),
    .bud_req_valid      (bud_req_valid),
    .bud_req_addr       (bud_req_addr),
    .bud_req_length     (bud_req_length),
    .bud_req_insert     (bud_req_insert),
    .bud_req_need_valid (bud_req_need_valid),
    .bud_req_set_valid  (bud_req_set_valid),
    .bud_cfg_rate       (core_config.rate),
    .bud_cfg_cap        (core_config.cap),
    .bud_cfg_now        (budget_now),
    .bud_cfg_age_unval  (core_config.age[1:0]),
    .bud_cfg_age_val    (core_config.age[3:2]),
    .bud_cfg_age_shift  (core_config.age[7:4]),
    .bud_cfg_seed       (core_config.seed),
    .bud_rsp_valid      (bud_rsp_valid),
    .bud_rsp_pass       (bud_rsp_pass),
    .bud_rsp_reason     (bud_rsp_reason),
    .bud_stat_ready     (bud_stat_ready),
    .bud_stat_entries   (bud_stat_entries),
    .bud_stat_stash     (bud_stat_stash)
  );

  // Verdict and counters
  qpv_verdict u_verdict (
    .clk            (clk),
    .rst            (rst),
    .side_valid     (side_valid),
    .side_requested (side_requested),
    .side_reason    (side_reason),
    .side_malformed (side_malformed),
    .drop_malformed (core_config.drop_malformed),
    .bud_rsp_valid  (bud_rsp_valid),
    .bud_rsp_pass   (bud_rsp_pass),
    .bud_rsp_reason (bud_rsp_reason),
    .count_strobe   (count_strobe),
    .verdict_drop   (verdict_drop)
  );

  qpv_counters u_counters (
    .clk          (clk),
    .rst          (rst),
    .count_strobe (count_strobe),
    .count        (count)
  );

  // Delay line and egress
  qpv_delay_line u_delay_line (
    .clk              (clk),
    .rst              (rst),
    .dispatch_beat    (dispatch_beat),
    .dispatch_checked (dispatch_checked),
    .dispatch_discard (dispatch_discard),
    .read_beat        (read_beat),
    .read_checked     (read_checked),
    .read_discard     (read_discard),
    .armed            (armed)
  );

  qpv_egress u_egress (
    .clk           (clk),
    .rst           (rst),
    .read_beat     (read_beat),
    .read_checked  (read_checked),
    .read_discard  (read_discard),
    .armed         (armed),
    .verdict_drop  (verdict_drop),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_sop   (pkt_out_sop),
    .pkt_out_eop   (pkt_out_eop),
    .pkt_out_empty (pkt_out_empty),
    .pkt_out_meta  (pkt_out_meta),
    .pkt_out_data  (pkt_out_data)
  );

  // Budget time one cycle behind the lanes' copy
  // The budget partition reads its registered copy of the port in cycle 30 of a packet, which must hold
  // the time of cycle 29, while a lane reads its own in cycle 20 + g for the time of that cycle, g being
  // the cycles its window waited.
  logic [11:0] budget_now;

  always_ff @(posedge clk) begin
    budget_now <= now_next[11:0];
  end

  // Time base, configuration and ready
  qpv_time_base u_time_base (
    .clk         (clk),
    .rst         (rst),
    .tick_cycles (core_config.tick_cycles),
    .now_next    (now_next)
  );

  qpv_core_config u_core_config (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .commit_req  (commit_req),
    .shadow      (shadow),
    .commit_ack  (commit_ack),
    .core_config (core_config)
  );

  qpv_core_read u_core_read (
    .clk              (clk),
    .rst              (rst),
    .ring_rst         (read_rst),
    .read_req         (read_req),
    .read_select      (read_select),
    .count            (count),
    .bud_stat_entries (bud_stat_entries),
    .bud_stat_stash   (bud_stat_stash),
    .read_ack         (read_ack),
    .read_value       (read_value)
  );

  qpv_ready_control u_ready_control (
    .clk            (clk),
    .rst            (rst),
    .bud_stat_ready (bud_stat_ready),
    .ring_alive     (ring_alive),
    .reload_ack     (reload_ack),
    .lane_rst       (lane_rst),
    .budget_rst     (budget_rst),
    .reload_req     (reload_req),
    .ready          (ready)
  );

  // Ring node and shadow registers
  qpv_ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .rst               (ring_rst),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .ready             (ready),
    .alarm             (alarm_sync),
    .sensor_code       (sensor_code),
    .uncommitted       (uncommitted),
    .commit_busy       (commit_busy),
    .commit_start      (commit_start),
    .shadow_write      (shadow_write),
    .shadow_address    (shadow_address),
    .shadow_write_data (shadow_write_data),
    .shadow_read_data  (shadow_read_data),
    .shadow_writable   (shadow_writable),
    .read_req          (read_req),
    .read_select       (read_select),
    .read_ack          (read_ack),
    .read_value        (read_value)
  );

  qpv_shadow_regs u_shadow_regs (
    .ring_clk     (ring_clk),
    .rst          (ring_rst),
    .test_mode    (test_mode),
    .write_enable (shadow_write),
    .address      (shadow_address),
    .write_data   (shadow_write_data),
    .read_data    (shadow_read_data),
    .writable     (shadow_writable),
    .shadow       (shadow)
  );

  qpv_commit_ring u_commit_ring (
    .ring_clk       (ring_clk),
    .rst            (ring_rst),
    .commit_start   (commit_start),
    .shadow_written (shadow_write),
    .commit_ack     (commit_ack),
    .reload_req     (reload_req),
    .commit_req     (commit_req),
    .commit_busy    (commit_busy),
    .uncommitted    (uncommitted),
    .reload_ack     (reload_ack),
    .alive          (ring_alive)
  );

  // Sensor
  droop_temp_sensor u_sensor (
    .CLK   (ring_clk),
    .CODE  (sensor_code_raw),
    .ALARM (sensor_alarm_raw)
  );

  qpv_sensor_if u_sensor_if (
    .ring_clk    (ring_clk),
    .rst         (ring_rst),
    .code        (sensor_code_raw),
    .alarm       (sensor_alarm_raw),
    .sensor_code (sensor_code),
    .alarm_sync  (alarm_sync)
  );

  // Pass the alarm straight to its port
  assign sensor_alarm = sensor_alarm_raw;

  // Tie off the top's own chains until they are stitched
  assign scan_out[TOP_CHAINS-1:28] = '0;

endmodule
