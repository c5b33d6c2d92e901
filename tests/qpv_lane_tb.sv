// Lane testbench

`timescale 1ns / 1ps

module qpv_lane_tb #(
  parameter int SIPHASH_UNITS = 3
);

  localparam int RECORDS = 8192;
  localparam int PAYLOAD = 576;
  localparam int EXPECTS = 4096;
  localparam int REPORT_LIMIT = 40;

  localparam logic [7:0] KIND_CONFIG = 8'h01;
  localparam logic [7:0] KIND_BEAT = 8'h02;
  localparam logic [7:0] KIND_IDLE = 8'h03;
  localparam logic [7:0] KIND_EXPECT = 8'h04;
  localparam logic [7:0] KIND_SECTION = 8'h05;
  localparam logic [7:0] KIND_END = 8'hff;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = !clk;

  // Lane under test
  logic         lane_in_valid = 1'b0;
  logic         lane_in_sop = 1'b0;
  logic         lane_in_eop = 1'b0;
  logic [5:0]   lane_in_empty = '0;
  logic [511:0] lane_in_data = '0;
  logic         lane_in_take = 1'b0;
  logic [127:0] lane_cfg_key0 = '0;
  logic [127:0] lane_cfg_key1 = '0;
  logic [63:0]  lane_cfg_server_ports = '0;
  logic [127:0] lane_cfg_reflect_ports = '0;
  logic [3:0]   lane_cfg_nonce_len = '0;
  logic [31:0]  lane_cfg_now = '0;
  logic [31:0]  lane_cfg_lifetime = '0;
  logic         lane_res_valid;
  logic [2:0]   lane_res_class;
  logic [1:0]   lane_res_check;
  logic [127:0] lane_res_addr;
  logic [15:0]  lane_res_length;
  logic [5:0]   scan_out;

  qpv_lane #(
    .SIPHASH_UNITS (SIPHASH_UNITS)
  ) u_lane (
    .clk                    (clk),
    .rst                    (rst),
    .scan_en                (1'b0),
    .test_mode              (1'b0),
    .scan_in                (6'd0),
    .scan_out               (scan_out),
    .lane_in_valid          (lane_in_valid),
    .lane_in_sop            (lane_in_sop),
    .lane_in_eop            (lane_in_eop),
    .lane_in_empty          (lane_in_empty),
    .lane_in_data           (lane_in_data),
    .lane_in_take           (lane_in_take),
    .lane_cfg_key0          (lane_cfg_key0),
    .lane_cfg_key1          (lane_cfg_key1),
    .lane_cfg_server_ports  (lane_cfg_server_ports),
    .lane_cfg_reflect_ports (lane_cfg_reflect_ports),
    .lane_cfg_nonce_len     (lane_cfg_nonce_len),
    .lane_cfg_now           (lane_cfg_now),
    .lane_cfg_lifetime      (lane_cfg_lifetime),
    .lane_res_valid         (lane_res_valid),
    .lane_res_class         (lane_res_class),
    .lane_res_check         (lane_res_check),
    .lane_res_addr          (lane_res_addr),
    .lane_res_length        (lane_res_length)
  );

  // Case records
  logic [PAYLOAD+7:0] records [RECORDS];
  string              case_path;
  int                 tick_cycles;
  int                 now_phase;

  // Owed results, in order of their cycle
  int           due_cycle [EXPECTS];
  int           due_packet [EXPECTS];
  logic [2:0]   due_class [EXPECTS];
  logic [1:0]   due_check [EXPECTS];
  logic         due_known [EXPECTS];
  logic [15:0]  due_length [EXPECTS];
  logic [127:0] due_addr [EXPECTS];
  int           due_waited [EXPECTS];
  int           owed;
  int           next_due;

  int cycle;
  int checked;
  int mismatches;

  function automatic logic [PAYLOAD-1:0] payload(int index);
    return records[index][PAYLOAD-1:0];
  endfunction

  task automatic mismatch(string text);
    mismatches++;
    if (mismatches <= REPORT_LIMIT) $display("lane_bench: MISMATCH cycle %0d: %s", cycle, text);
  endtask

  // Check the result register in the current cycle
  task automatic check_result();
    if (next_due < owed && due_cycle[next_due] == cycle) begin
      int k;
      k = next_due;
      next_due++;
      checked++;
      if (lane_res_valid !== 1'b1) begin
        mismatch($sformatf("packet %0d: no result, due %0d cycles after its start beat in the input register",
                           due_packet[k], 18 + due_waited[k]));
      end else begin
        if (lane_res_class !== due_class[k])
          mismatch($sformatf("packet %0d: class %0d, expected %0d", due_packet[k], lane_res_class, due_class[k]));
        if (lane_res_check !== due_check[k])
          mismatch($sformatf("packet %0d: check %0d, expected %0d", due_packet[k], lane_res_check, due_check[k]));
        if (due_known[k] && lane_res_addr !== due_addr[k])
          mismatch($sformatf("packet %0d: address %h, expected %h", due_packet[k], lane_res_addr, due_addr[k]));
        if (due_known[k] && lane_res_length !== due_length[k])
          mismatch($sformatf("packet %0d: length %0d, expected %0d", due_packet[k], lane_res_length,
                             due_length[k]));
      end
    end else if (lane_res_valid !== 1'b0) begin
      mismatch($sformatf("result where none is due (class %0d, check %0d, address %h, length %0d)",
                         lane_res_class, lane_res_check, lane_res_addr, lane_res_length));
    end
  endtask

  // Drive now as the top's time base does, one cycle ahead
  function automatic logic [31:0] now_ahead();
    return 32'((cycle + 1 + now_phase) / tick_cycles);
  endfunction

  // Run one bus cycle: check the result, then drive the next beat
  task automatic bus_cycle(logic valid, logic sop, logic eop, logic take, logic [5:0] empty, logic [511:0] data);
    @(negedge clk);
    if (!rst) check_result();
    lane_in_valid <= valid;
    lane_in_sop <= sop;
    lane_in_eop <= eop;
    lane_in_take <= take;
    lane_in_empty <= empty;
    lane_in_data <= data;
    lane_cfg_now <= now_ahead();
    if (!rst) cycle++;
  endtask

  initial begin
    int handle;
    int index;
    int section;
    logic [PAYLOAD-1:0] word;
    logic [7:0] kind;

    // Open the case
    if (!$value$plusargs("case=%s", case_path)) begin
      $display("lane_bench: no +case=FILE given");
      $display("LANE BENCH FAIL");
      $fatal(1, "lane_bench: no case");
    end
    handle = $fopen(case_path, "r");
    if (handle == 0) begin
      $display("lane_bench: cannot open %s", case_path);
      $display("LANE BENCH FAIL");
      $fatal(1, "lane_bench: no case file");
    end
    $fclose(handle);
    for (int k = 0; k < RECORDS; k++) records[k] = '0;
    $readmemh(case_path, records);
    $display("lane_bench: %s with %0d SipHash units", case_path, SIPHASH_UNITS);

    // Read the configuration and the owed results
    if (records[0][PAYLOAD+7:PAYLOAD] !== KIND_CONFIG) begin
      $display("lane_bench: %s does not start with a configuration record", case_path);
      $display("LANE BENCH FAIL");
      $fatal(1, "lane_bench: bad case file");
    end
    word = payload(0);
    lane_cfg_key0 = word[575:448];
    lane_cfg_key1 = word[447:320];
    lane_cfg_server_ports = word[319:256];
    lane_cfg_reflect_ports = word[255:128];
    lane_cfg_nonce_len = word[123:120];
    lane_cfg_lifetime = word[119:88];
    tick_cycles = int'(word[87:56]);
    now_phase = int'(word[55:24]);

    owed = 0;
    index = 1;
    while (records[index][PAYLOAD+7:PAYLOAD] === KIND_EXPECT) begin
      word = payload(index);
      due_cycle[owed] = int'(word[575:544]);
      due_packet[owed] = int'(word[543:512]);
      due_class[owed] = word[506:504];
      due_check[owed] = word[497:496];
      due_known[owed] = word[488];
      due_length[owed] = word[487:472];
      due_addr[owed] = word[471:344];
      due_waited[owed] = int'(word[343:336]);
      owed++;
      index++;
    end
    $display("lane_bench: %0d results owed", owed);

    // Reset
    cycle = 0;
    next_due = 0;
    checked = 0;
    mismatches = 0;
    rst = 1'b1;
    repeat (4) bus_cycle(1'b0, 1'b0, 1'b0, 1'b0, '0, '0);
    @(negedge clk);
    rst = 1'b0;
    lane_cfg_now <= now_ahead();
    @(posedge clk);

    // Replay the bus
    section = 0;
    forever begin
      if (index >= RECORDS) begin
        $display("lane_bench: no end record in %s", case_path);
        mismatches++;
        break;
      end
      kind = records[index][PAYLOAD+7:PAYLOAD];
      word = payload(index);
      index++;
      if (kind === KIND_END) break;
      case (kind)
        KIND_BEAT: bus_cycle(word[572], word[568], word[564], word[560], word[557:552], word[551:40]);
        KIND_IDLE: repeat (int'(word[575:544])) bus_cycle(1'b0, 1'b0, 1'b0, 1'b0, '0, '0);
        KIND_SECTION: begin
          section = int'(word[575:544]);
          $display("lane_bench: section %0d from cycle %0d, %0d results checked, %0d mismatches", section, cycle,
                   checked, mismatches);
        end
        default: begin
          $display("lane_bench: record %0d has kind %h", index - 1, kind);
          mismatches++;
        end
      endcase
    end

    // Drain and settle the account
    repeat (40) bus_cycle(1'b0, 1'b0, 1'b0, 1'b0, '0, '0);
    if (next_due != owed) begin
      $display("lane_bench: %0d owed results were never due in the run", owed - next_due);
      mismatches++;
    end
    $display("lane_bench: %0d cycles, %0d results checked, %0d mismatches", cycle, checked, mismatches);
    // Give the verdict in one branch, since Verilator runs on past $finish to the end of the time step
    if (mismatches == 0 && checked > 0) begin
      $display("LANE BENCH PASS");
      $finish;
    end else begin
      $display("LANE BENCH FAIL");
      $fatal(1, "lane_bench: %0d mismatches", mismatches);
    end
  end

endmodule
