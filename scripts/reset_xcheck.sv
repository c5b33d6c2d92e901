// Four-state reset check

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int RESET_CYCLES = 400;
  localparam int SETTLE_CYCLES = 64;
  localparam int CHECK_CYCLES = 2000;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic pkt_out_valid;
  logic pkt_out_sop;
  logic pkt_out_eop;
  logic [5:0] pkt_out_empty;
  logic [7:0] pkt_out_meta;
  logic [511:0] pkt_out_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic sensor_alarm;
  logic [35:0] scan_out;
  string omitted;

  pepino_qpv dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .pkt_in_valid(1'b0),
    .pkt_in_sop(1'b0),
    .pkt_in_eop(1'b0),
    .pkt_in_empty(6'd0),
    .pkt_in_meta(8'd0),
    .pkt_in_data(512'd0),
    .pkt_out_valid(pkt_out_valid),
    .pkt_out_sop(pkt_out_sop),
    .pkt_out_eop(pkt_out_eop),
    .pkt_out_empty(pkt_out_empty),
    .pkt_out_meta(pkt_out_meta),
    .pkt_out_data(pkt_out_data),
    .ring_in_valid(1'b0),
    .ring_in_data(16'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .sensor_alarm(sensor_alarm),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(36'd0),
    .scan_out(scan_out)
  );

  always #0.5 clk = ~clk;

  initial begin
    #3.7;
    forever #5 ring_clk = ~ring_clk;
  end

  // Control outputs of the top and of the partitions, and the core's reset state
  function automatic string unknown_outputs();
    string names;
    names = "";
    if ($isunknown(pkt_out_valid)) names = {names, " pkt_out_valid"};
    if ($isunknown(pkt_out_sop)) names = {names, " pkt_out_sop"};
    if ($isunknown(pkt_out_eop)) names = {names, " pkt_out_eop"};
    if ($isunknown(ring_out_valid)) names = {names, " ring_out_valid"};
    if ($isunknown(dut.u_lane0.lane_res_valid)) names = {names, " u_lane0.lane_res_valid"};
    if ($isunknown(dut.u_lane1.lane_res_valid)) names = {names, " u_lane1.lane_res_valid"};
    if ($isunknown(dut.u_lane2.lane_res_valid)) names = {names, " u_lane2.lane_res_valid"};
    if ($isunknown(dut.u_lane3.lane_res_valid)) names = {names, " u_lane3.lane_res_valid"};
    if ($isunknown(dut.u_budget.bud_rsp_valid)) names = {names, " u_budget.bud_rsp_valid"};
    if ($isunknown(dut.u_budget.bud_stat_ready)) names = {names, " u_budget.bud_stat_ready"};
    if ($isunknown(dut.ready)) names = {names, " ready"};
    if ($isunknown(dut.budget_rst)) names = {names, " budget_rst"};

    // Handshake levels that cross between the clocks
    if ($isunknown(dut.commit_req)) names = {names, " commit_req"};
    if ($isunknown(dut.commit_ack)) names = {names, " commit_ack"};
    if ($isunknown(dut.reload_req)) names = {names, " reload_req"};
    if ($isunknown(dut.reload_ack)) names = {names, " reload_ack"};
    if ($isunknown(dut.read_req)) names = {names, " read_req"};
    if ($isunknown(dut.read_ack)) names = {names, " read_ack"};
    return names;
  endfunction

  initial begin
    int failures;
    string names;

    // Hold both resets from the first edge, or leave one out to see the check fail. The design's own assertions
    // are off until the resets have acted, since their disable conditions start unknown.
    $assertoff(0, dut);
    if (!$value$plusargs("omit_reset=%s", omitted))
      omitted = "";
    $display("reset_xcheck: resets held for %0d cycles%s", RESET_CYCLES,
             omitted == "" ? "" : {", ", omitted, " reset left out"});
    if (omitted == "core")
      rst_n = 1'bx;
    if (omitted == "ring")
      ring_rst_n = 1'bx;
    repeat (RESET_CYCLES) @(posedge clk);
    if (omitted != "core")
      rst_n = 1'b1;
    if (omitted != "ring")
      ring_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    $asserton(0, dut);

    // Check every core cycle once the resets have acted
    $display("reset_xcheck: checking %0d cycles after the release", CHECK_CYCLES);
    failures = 0;
    for (int n = 0; n < CHECK_CYCLES; n++) begin
      @(negedge clk);
      names = unknown_outputs();
      if (names != "") begin
        failures++;
        if (failures <= 5)
          $display("reset_xcheck: cycle %0d unknown:%s", n, names);
      end
      if (n % 500 == 0)
        $display("reset_xcheck: cycle %0d, %0d cycles with unknown outputs", n, failures);
    end

    if (failures != 0) begin
      $error("RESET XCHECK FAIL %0d cycles with an unknown control output", failures);
      $finish;
    end
    $display("RESET XCHECK PASS");
    $finish;
  end

endmodule
