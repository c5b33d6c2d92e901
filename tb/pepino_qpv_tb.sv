// Top-level testbench

`timescale 1ns/1ps

module pepino_qpv_tb;

  localparam int MAX_RECORDS = 32768;
  localparam longint HISTORY = 128;
  localparam longint SEARCH_CYCLES = 64;
  localparam longint MAX_LATENCY = 38;
  localparam longint INITIAL_RESET_CYCLES = 64;
  localparam longint DRAIN_CYCLES = 600;
  localparam longint PROGRESS_CYCLES = 5000;
  localparam int NODE_DELAY = 8;
  localparam longint RING_TIMEOUT = 32;
  localparam real RING_HALF_NS = 5.0;

  // The ring clock starts off the core clock's edges so that the two stay apart
  localparam real RING_PHASE_NS = 3.7;

  localparam logic [7:0] KIND_PACKET = 8'h01;
  localparam logic [7:0] KIND_RING = 8'h02;
  localparam logic [7:0] KIND_RESET = 8'h03;
  localparam logic [7:0] KIND_MARK = 8'h04;
  localparam logic [7:0] KIND_SENSOR = 8'h05;
  localparam logic [7:0] KIND_END = 8'hff;

  localparam int OUTCOME_FORWARD = 0;
  localparam int OUTCOME_DROP = 1;
  localparam int OUTCOME_EITHER = 2;

  // Ports
  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic pkt_in_valid;
  logic pkt_in_sop;
  logic pkt_in_eop;
  logic [5:0] pkt_in_empty;
  logic [7:0] pkt_in_meta;
  logic [511:0] pkt_in_data;
  logic pkt_out_valid;
  logic pkt_out_sop;
  logic pkt_out_eop;
  logic [5:0] pkt_out_empty;
  logic [7:0] pkt_out_meta;
  logic [511:0] pkt_out_data;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic sensor_alarm;
  logic scan_en;
  logic test_mode;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  pepino_qpv dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .pkt_in_valid(pkt_in_valid),
    .pkt_in_sop(pkt_in_sop),
    .pkt_in_eop(pkt_in_eop),
    .pkt_in_empty(pkt_in_empty),
    .pkt_in_meta(pkt_in_meta),
    .pkt_in_data(pkt_in_data),
    .pkt_out_valid(pkt_out_valid),
    .pkt_out_sop(pkt_out_sop),
    .pkt_out_eop(pkt_out_eop),
    .pkt_out_empty(pkt_out_empty),
    .pkt_out_meta(pkt_out_meta),
    .pkt_out_data(pkt_out_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .sensor_alarm(sensor_alarm),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  string case_dir;
  real period_ns;
  int max_mismatches;
  bit workload;

  // Case records
  logic [2047:0] record [MAX_RECORDS];
  int record_count;
  int record_segment [MAX_RECORDS];
  int packet_list [$];
  int event_list [$];

  // Ingress history, one entry per core cycle
  typedef struct {
    longint cycle;
    int epoch;
    bit live;
    int packet;
    logic valid;
    logic sop;
    logic eop;
    logic [5:0] empty;
    logic [7:0] meta;
    logic [511:0] data;
  } beat_t;

  beat_t history [HISTORY];

  // Per-packet state, indexed by record. A record with copies sends them back to back, and each copy's start
  // cycle waits in its own queue entry.
  int packet_seen_valid [MAX_RECORDS];
  bit packet_failed [MAX_RECORDS];
  bit packet_cut [MAX_RECORDS];
  int pending_starts [$];
  longint pending_cycles [$];

  // Cycle counts
  longint sim_cycle;
  longint run_cycle;
  int segment;
  int epoch;
  bit in_core_reset;
  longint core_release_cycle;
  bit ring_in_reset;
  longint ring_release_cycle;
  bit finished;
  bit figures_printed;
  bit draining;
  longint drain_cycles;
  bit core_checks_on;
  bit ring_checks_on;

  // Packet driver
  int active_packet;
  int beat_index;
  int beat_total;
  int gap_every;
  bit gap_next;
  int copies_left;

  // Scores
  int mismatches;
  int packets_sent;
  int packets_checked;
  int packets_cut;
  int packets_measured;
  longint latency_min;
  longint latency_max;
  longint latency;
  bit latency_locked;
  longint first_beat_cycle;
  longint last_beat_cycle;
  longint beats_presented;
  longint beats_verified;

  // Ring state
  int ring_waiting [$];
  int ring_expected [$];
  longint ring_sent_cycle [$];
  longint ring_cycle;
  int ring_sending;
  bit ring_out_is_data;
  logic [15:0] ring_out_header;
  longint ring_out_header_cycle;
  int ring_frames_sent;
  int ring_frames_checked;
  int ring_delay_seen;
  int ring_edges_out_of_reset;

  // Record fields
  function automatic logic [7:0] kind_of(int index);
    return record[index][2047:2040];
  endfunction

  function automatic longint cycle_of(int index);
    return longint'(record[index][2039:2008]);
  endfunction

  function automatic int packet_id(int index);
    return int'(record[index][1959:1944]);
  endfunction

  function automatic int packet_outcome(int index);
    return int'(record[index][1975:1968]);
  endfunction

  function automatic int packet_copies(int index);
    return int'(record[index][1927:1912]);
  endfunction

  function automatic int packet_beats(int index);
    int length;
    length = int'(record[index][2007:1992]);
    return (length + 63) / 64;
  endfunction

  // Build one beat of a packet from its header bytes and the payload formula
  function automatic logic [511:0] packet_data(int index, int beat);
    logic [511:0] data;
    int length;
    int header_bytes;
    int id;
    int k;
    length = int'(record[index][2007:1992]);
    header_bytes = int'(record[index][1983:1976]);
    id = packet_id(index);
    data = '0;
    for (int j = 0; j < 64; j++) begin
      k = beat * 64 + j;
      if (k < length) begin
        if (k < header_bytes)
          data[511 - 8 * j -: 8] = record[index][1535 - 8 * k -: 8];
        else
          data[511 - 8 * j -: 8] = 8'((id * 7 + k) % 256);
      end
    end
    return data;
  endfunction

  function automatic string outcome_name(int outcome);
    case (outcome)
      OUTCOME_FORWARD: return "forward";
      OUTCOME_DROP: return "drop";
      default: return "either";
    endcase
  endfunction

  // Report progress until the verdict is out
  task automatic note(string text);
    if (!finished)
      $display("bench: %s", text);
  endtask

  // End the run
  task automatic finish_fail(string reason);
    if (!finished) begin
      print_figures();
      finished = 1;
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endtask

  task automatic report_mismatch(int packet, longint cycle, string what);
    int id;
    if (finished)
      return;
    id = (packet >= 0) ? packet_id(packet) : -1;
    mismatches++;
    if (packet >= 0)
      packet_failed[packet] = 1;
    $display("MISMATCH packet %0d cycle %0d (segment %0d): %s", id, cycle - (sim_cycle - run_cycle), segment, what);
    if (mismatches >= max_mismatches)
      finish_fail($sformatf("%0d mismatches, stopped at packet %0d", mismatches, id));
  endtask

  // Port rules, checked once the initial reset has had a few edges to act on a random start
  core_reset_quiet : assert property (@(posedge clk) disable iff (!core_checks_on) !rst_n |=> !pkt_out_valid)
    else finish_fail("pkt_out_valid high during core reset");

  ring_reset_quiet : assert property (@(posedge ring_clk) disable iff (!ring_checks_on) !ring_rst_n |=> !ring_out_valid)
    else finish_fail("ring_out_valid high during ring reset");

  // Load the case file
  task automatic load_cases();
    string path;
    int handle;
    int current;
    int ends;
    path = {case_dir, "/", test_name, ".hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      finish_fail({"no case file ", path});
      return;
    end
    $fclose(handle);

    for (int i = 0; i < MAX_RECORDS; i++)
      record[i] = '0;
    $readmemh(path, record);

    record_count = 0;
    current = 0;
    ends = 0;
    while (record_count < MAX_RECORDS && kind_of(record_count) != 8'h00) begin
      record_segment[record_count] = current;
      if (kind_of(record_count) == KIND_PACKET)
        packet_list.push_back(record_count);
      else
        event_list.push_back(record_count);
      if (kind_of(record_count) == KIND_RESET && record[record_count][2007:2000] == 8'd0)
        current++;
      if (kind_of(record_count) == KIND_END)
        ends++;
      record_count++;
    end

    if (ends != 1) begin
      finish_fail($sformatf("case file %s holds %0d END records, not one", path, ends));
      return;
    end
    note($sformatf("run %s, %0d records (%0d packets, %0d other), %0d core resets", test_name, record_count,
             packet_list.size(), event_list.size(), current));
  endtask

  // Start the watchdog from the cycles that the records span
  task automatic start_watchdog();
    longint limit;
    limit = INITIAL_RESET_CYCLES + DRAIN_CYCLES + 1000;
    foreach (event_list[i]) begin
      if (kind_of(event_list[i]) == KIND_RESET && record[event_list[i]][2007:2000] == 8'd0)
        limit += cycle_of(event_list[i]) + longint'(record[event_list[i]][1999:1968]) + 8;
      if (kind_of(event_list[i]) == KIND_END)
        limit += cycle_of(event_list[i]);
    end
    fork
      begin
        #(real'(limit) * period_ns);
        finish_fail($sformatf("watchdog after %0d cycles", limit));
      end
    join_none
  endtask

  // Check one egress cycle
  task automatic check_egress(longint cycle);
    beat_t entry;
    longint ingress;
    bit expected_valid;
    bit either;
    int packet;
    string what;

    // Match start beats in order, whatever their valid
    while (pending_starts.size() > 0 && pending_cycles[0] + SEARCH_CYCLES < cycle) begin
      report_mismatch(pending_starts[0], cycle, "start beat never left");
      void'(pending_starts.pop_front());
      void'(pending_cycles.pop_front());
    end
    if (pkt_out_sop === 1'b1) begin
      for (int n = 0; n < pending_starts.size(); n++) begin
        packet = pending_starts[n];
        if (pending_cycles[n] < cycle
            && pkt_out_eop === (packet_beats(packet) == 1)
            && pkt_out_meta === record[packet][1991:1984]
            && pkt_out_data === packet_data(packet, 0)) begin
          for (int m = 0; m < n; m++)
            report_mismatch(pending_starts[m], cycle, "start beat overtaken by a later packet");
          measure_latency(packet, cycle - pending_cycles[n]);
          for (int m = 0; m <= n; m++) begin
            void'(pending_starts.pop_front());
            void'(pending_cycles.pop_front());
          end
          break;
        end
      end
    end

    if (!latency_locked) begin
      if (pkt_out_valid !== 1'b0)
        report_mismatch(-1, cycle, "valid high before the first packet left");
      return;
    end

    // Compare with the beat that entered one latency earlier
    ingress = cycle - latency;
    entry = history[int'(ingress % HISTORY)];
    if (entry.cycle != ingress || !entry.live || entry.epoch != epoch) begin
      if (pkt_out_valid !== 1'b0)
        report_mismatch(entry.packet, cycle, "valid high for a beat that entered before reset");
      return;
    end

    packet = entry.packet;
    what = "";
    if (pkt_out_sop !== entry.sop)
      what = {what, $sformatf(" sop %b/%b", entry.sop, pkt_out_sop)};
    if (pkt_out_eop !== entry.eop)
      what = {what, $sformatf(" eop %b/%b", entry.eop, pkt_out_eop)};
    if (pkt_out_empty !== entry.empty)
      what = {what, $sformatf(" empty %0d/%0d", entry.empty, pkt_out_empty)};
    if (pkt_out_meta !== entry.meta)
      what = {what, $sformatf(" meta %h/%h", entry.meta, pkt_out_meta)};
    if (pkt_out_data !== entry.data) begin
      for (int j = 0; j < 64; j++) begin
        if (pkt_out_data[511 - 8 * j -: 8] !== entry.data[511 - 8 * j -: 8]) begin
          what = {what, $sformatf(" data byte %0d %h/%h", j, entry.data[511 - 8 * j -: 8],
                                  pkt_out_data[511 - 8 * j -: 8])};
          break;
        end
      end
    end

    // Work out the expected valid. The tail of a packet cut by a core reset is discarded.
    expected_valid = entry.valid;
    either = 0;
    if (entry.valid && packet >= 0 && packet_cut[packet]) begin
      expected_valid = 1'b0;
    end else if (entry.valid && packet >= 0) begin
      case (packet_outcome(packet))
        OUTCOME_FORWARD: expected_valid = 1'b1;
        OUTCOME_DROP: expected_valid = 1'b0;
        default: begin
          either = 1;
          if (packet_seen_valid[packet] < 0 && !$isunknown(pkt_out_valid))
            packet_seen_valid[packet] = int'(pkt_out_valid);
          expected_valid = (packet_seen_valid[packet] == 1);
        end
      endcase
    end
    if (pkt_out_valid !== expected_valid) begin
      if (either)
        what = {what, " valid differs between beats of a don't-care packet"};
      else if (packet >= 0 && entry.valid)
        what = {what, $sformatf(" valid %b/%b (outcome %s, class %0d, reason %0d)", expected_valid, pkt_out_valid,
                                outcome_name(packet_outcome(packet)), record[packet][1943:1936],
                                record[packet][1935:1928])};
      else
        what = {what, $sformatf(" valid %b/%b", expected_valid, pkt_out_valid)};
    end

    if (what != "") begin
      report_mismatch(packet, cycle, {"expected/got", what});
      return;
    end

    // Count the beat as carried
    if (entry.valid && packet >= 0)
      beats_verified++;
    if (entry.eop && packet >= 0 && !packet_failed[packet])
      packets_checked++;
  endtask

  task automatic measure_latency(int packet, longint cycles);
    if (!latency_locked) begin
      latency = cycles;
      latency_locked = 1;
      note($sformatf("packet %0d left after %0d cycles, egress checked at that latency from here on",
               packet_id(packet), cycles));
    end
    if (packets_measured == 0 || cycles < latency_min)
      latency_min = cycles;
    if (packets_measured == 0 || cycles > latency_max)
      latency_max = cycles;
    packets_measured++;
  endtask

  // Act on the records due in this cycle. A reset closes its segment in the file, so records of the same segment
  // that fall during the reset come before it and must not hold it back.
  task automatic run_events();
    int index;
    longint length;
    for (int n = 0; n < event_list.size(); ) begin
      index = event_list[n];
      if (record_segment[index] > segment)
        break;
      if (record_segment[index] == segment && cycle_of(index) > run_cycle) begin
        n++;
        continue;
      end
      event_list.delete(n);
      case (kind_of(index))
        KIND_RING: begin
          ring_waiting.push_back(index);
        end
        KIND_RESET: begin
          length = longint'(record[index][1999:1968]);
          if (record[index][2007:2000] == 8'd0) begin
            note($sformatf("cycle %0d core reset for %0d cycles", run_cycle, length));
            rst_n = 1'b0;
            in_core_reset = 1;
            core_release_cycle = sim_cycle + length;
            epoch++;
            packets_cut += pending_starts.size();
            pending_starts.delete();
            pending_cycles.delete();
            copies_left = 0;
            if (active_packet >= 0 && beat_index == beat_total)
              active_packet = -1;
            if (active_packet >= 0)
              packet_cut[active_packet] = 1;
          end else begin
            note($sformatf("cycle %0d ring reset for %0d cycles", run_cycle, length));
            ring_rst_n = 1'b0;
            ring_in_reset = 1;
            ring_release_cycle = sim_cycle + length;
          end
        end
        KIND_MARK: begin
          note($sformatf("cycle %0d mark %h", run_cycle, record[index][2039:2008]));
        end
        KIND_SENSOR: begin
          qpv_sensor_pkg::code_value = record[index][2007:1998];
          qpv_sensor_pkg::alarm_value = record[index][1997];
          note($sformatf("cycle %0d sensor code %h, alarm %b", run_cycle, record[index][2007:1998],
                         record[index][1997]));
        end
        KIND_END: begin
          note($sformatf("cycle %0d end of records, draining", run_cycle));
          draining = 1;
        end
        default: begin
          finish_fail($sformatf("record %0d has unknown kind %h", index, kind_of(index)));
        end
      endcase
    end
  endtask

  // Choose the beat that the ingress register takes at the next edge
  task automatic drive_ingress();
    beat_t beat;
    int index;
    longint next_cycle;
    next_cycle = sim_cycle + 1;

    beat.cycle = next_cycle;
    beat.epoch = epoch;
    beat.live = !in_core_reset && run_cycle + 1 >= 0;
    beat.packet = -1;
    beat.valid = 1'b0;
    beat.sop = 1'b0;
    beat.eop = 1'b0;
    beat.empty = '0;
    beat.meta = '0;
    beat.data = '0;

    // Skip packets that a reset overtook
    while (packet_list.size() > 0 && record_segment[packet_list[0]] < segment) begin
      note($sformatf("packet %0d not sent, its segment ended in a core reset", packet_id(packet_list[0])));
      void'(packet_list.pop_front());
    end

    // Start the next packet on its cycle, or the next copy of the last one
    index = -1;
    if (active_packet >= 0 && copies_left > 0 && beat_index == beat_total) begin
      index = active_packet;
      copies_left--;
    end else if (packet_list.size() > 0 && record_segment[packet_list[0]] == segment
                 && cycle_of(packet_list[0]) <= run_cycle + 1) begin
      index = packet_list.pop_front();
      if (cycle_of(index) < run_cycle + 1)
        finish_fail($sformatf("packet %0d due at cycle %0d, already past", packet_id(index), cycle_of(index)));
      if (active_packet >= 0 && packet_cut[active_packet]) begin
        note($sformatf("tail of packet %0d given up for packet %0d", packet_id(active_packet), packet_id(index)));
        active_packet = -1;
      end
      if (active_packet >= 0 && beat_index < beat_total)
        finish_fail($sformatf("packet %0d starts at cycle %0d while packet %0d is still being sent",
                              packet_id(index), cycle_of(index), packet_id(active_packet)));
      if (active_packet >= 0 && copies_left > 0)
        finish_fail($sformatf("packet %0d starts at cycle %0d while packet %0d has %0d copies left",
                              packet_id(index), cycle_of(index), packet_id(active_packet), copies_left));
      copies_left = packet_copies(index);
      packet_seen_valid[index] = -1;
      packet_failed[index] = 0;
      packet_cut[index] = 0;
    end
    if (index >= 0) begin
      active_packet = index;
      beat_index = 0;
      beat_total = packet_beats(index);
      gap_every = int'(record[index][1967:1960]);
      gap_next = 0;
      packets_sent++;
      if (beat.live) begin
        pending_starts.push_back(index);
        pending_cycles.push_back(next_cycle);
      end else begin
        packets_cut++;
      end
    end

    // Send a beat or a gap of the active packet
    if (active_packet >= 0) begin
      beat.packet = active_packet;
      if (gap_next) begin
        gap_next = 0;
      end else begin
        beat.valid = 1'b1;
        beat.sop = (beat_index == 0);
        beat.eop = (beat_index == beat_total - 1);
        beat.meta = record[active_packet][1991:1984];
        beat.data = packet_data(active_packet, beat_index);
        if (beat.eop)
          beat.empty = 6'(beat_total * 64 - int'(record[active_packet][2007:1992]));
        if (beat.live) begin
          if (beats_presented == 0)
            first_beat_cycle = next_cycle;
          last_beat_cycle = next_cycle;
          beats_presented++;
        end
        beat_index++;
        if (beat_index == beat_total && copies_left == 0)
          active_packet = -1;
        else if (beat_index < beat_total && gap_every > 0 && beat_index % gap_every == 0)
          gap_next = 1;
      end
    end

    history[int'(next_cycle % HISTORY)] = beat;
    pkt_in_valid = beat.valid;
    pkt_in_sop = beat.sop;
    pkt_in_eop = beat.eop;
    pkt_in_empty = beat.empty;
    pkt_in_meta = beat.meta;
    pkt_in_data = beat.data;
  endtask

  // Print figures and the verdict
  // Print the figures, also when a run stops early
  task automatic print_figures();
    longint window;
    real rate;
    if (figures_printed)
      return;
    figures_printed = 1;
    $display("FIGURE cycles %0d", sim_cycle);
    if (packets_measured == 0)
      return;
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    if (ring_frames_checked > 0)
      $display("FIGURE ring_delay_cycles %0d", ring_delay_seen);
    if (workload) begin
      window = last_beat_cycle - first_beat_cycle + 1;
      rate = (beats_presented == 0) ? 0.0 : 100.0 * real'(beats_verified) / real'(window);
      note($sformatf("%0d beats carried in a window of %0d cycles", beats_verified, window));
      $display("FIGURE line_rate_pct %0.2f", $floor(rate * 100.0) / 100.0);
    end
  endtask

  task automatic finish_run();
    if (finished)
      return;
    note($sformatf("run %s done after %0d cycles: packets sent %0d, checked %0d, cut by reset %0d, ring frames %0d/%0d",
                   test_name, sim_cycle, packets_sent, packets_checked, packets_cut, ring_frames_checked,
                   ring_frames_sent));
    print_figures();

    // Give the verdict
    if (packets_measured == 0)
      finish_fail("no packet reached egress, latency not measured");
    else if (mismatches > 0)
      finish_fail($sformatf("%0d mismatches", mismatches));
    else if (latency_max > MAX_LATENCY)
      finish_fail($sformatf("latency %0d cycles over %0d", latency_max, MAX_LATENCY));
    else if (latency_max != latency_min)
      finish_fail($sformatf("latency spread %0d cycles", latency_max - latency_min));
    else begin
      finished = 1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // Drain the pipe and the ring once the END record is reached
  task automatic drain_step();
    drain_cycles++;
    if (drain_cycles < SEARCH_CYCLES)
      return;
    if (drain_cycles < DRAIN_CYCLES && (pending_starts.size() > 0 || active_packet >= 0
        || ring_waiting.size() > 0 || ring_expected.size() > 0 || ring_sending >= 0))
      return;
    if (pending_starts.size() > 0)
      report_mismatch(pending_starts[0], sim_cycle, "start beat never left");
    if (ring_waiting.size() > 0 || ring_expected.size() > 0 || ring_sending >= 0)
      finish_fail($sformatf("%0d ring frames not returned by the end", ring_waiting.size() + ring_expected.size()));
    else
      finish_run();
  endtask

  // One core cycle, at the falling edge
  task automatic core_cycle_step();
    sim_cycle++;
    run_cycle++;
    if (!in_core_reset)
      check_egress(sim_cycle);

    // The alarm reaches its port through a buffer only
    if (core_checks_on && sensor_alarm !== qpv_sensor_pkg::alarm_value)
      report_mismatch(-1, sim_cycle, $sformatf("sensor_alarm %b, the sensor drives %b", sensor_alarm,
                                               qpv_sensor_pkg::alarm_value));

    // Release resets on their cycle
    if (in_core_reset && sim_cycle == core_release_cycle) begin
      rst_n = 1'b1;
      in_core_reset = 0;
      run_cycle = -3;
      segment++;
      note("core reset released, new time origin in 3 cycles");
    end
    if (ring_in_reset && sim_cycle == ring_release_cycle) begin
      ring_rst_n = 1'b1;
      ring_in_reset = 0;
    end

    if (!finished && run_cycle % PROGRESS_CYCLES == 0 && run_cycle > 0)
      note($sformatf("cycle %0d, packets sent %0d, checked %0d, mismatches %0d", run_cycle, packets_sent,
               packets_checked, mismatches));
  endtask

  // Core cycles
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    if (!$value$plusargs("max_mismatches=%d", max_mismatches))
      max_mismatches = 5;
    workload = (test_name == "workload");

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    pkt_in_valid = 1'b0;
    pkt_in_sop = 1'b0;
    pkt_in_eop = 1'b0;
    pkt_in_empty = '0;
    pkt_in_meta = '0;
    pkt_in_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // Clear every bench variable, since gate-level runs may start them at random values
    sim_cycle = 0;
    run_cycle = -1000000;
    segment = 0;
    epoch = 0;
    in_core_reset = 1;
    core_release_cycle = INITIAL_RESET_CYCLES;
    ring_in_reset = 1;
    ring_release_cycle = INITIAL_RESET_CYCLES;
    finished = 0;
    figures_printed = 0;
    draining = 0;
    drain_cycles = 0;
    core_checks_on = 0;
    ring_checks_on = 0;
    active_packet = -1;
    beat_index = 0;
    beat_total = 0;
    gap_every = 0;
    gap_next = 0;
    copies_left = 0;
    mismatches = 0;
    packets_sent = 0;
    packets_checked = 0;
    packets_cut = 0;
    packets_measured = 0;
    latency_min = 0;
    latency_max = 0;
    latency = 0;
    latency_locked = 0;
    first_beat_cycle = 0;
    last_beat_cycle = 0;
    beats_presented = 0;
    beats_verified = 0;
    ring_cycle = 0;
    ring_sending = -1;
    ring_out_is_data = 0;
    ring_out_header = '0;
    ring_out_header_cycle = 0;
    ring_frames_sent = 0;
    ring_frames_checked = 0;
    ring_delay_seen = 0;
    ring_edges_out_of_reset = 0;
    for (int i = 0; i < int'(HISTORY); i++) begin
      history[i].cycle = -1;
      history[i].live = 0;
      history[i].packet = -1;
    end

    // Start the clocks
    clk = 1'b0;
    ring_clk = 1'b0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(RING_PHASE_NS);
        forever #(RING_HALF_NS) ring_clk = ~ring_clk;
      end
    join_none

    if (test_name == "") begin
      finish_fail("no +test=NAME given");
      wait (0);
    end
    note($sformatf("run %s, clk period %0.3f ns, ring_clk period %0.1f ns", test_name, period_ns, 2.0 * RING_HALF_NS));
    load_cases();
    if (finished)
      wait (0);
    start_watchdog();

    // Hold both resets, then run the records
    segment = -1;
    forever begin
      @(negedge clk);
      core_cycle_step();
      if (sim_cycle == 8)
        core_checks_on = 1;
      if (segment >= 0)
        run_events();
      drive_ingress();
      if (draining)
        drain_step();
    end
  end

  // Count ring edges since the ring reset was last seen high
  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_edges_out_of_reset <= 0;
    else if (ring_edges_out_of_reset < 2)
      ring_edges_out_of_reset <= ring_edges_out_of_reset + 1;
  end

  // Ring frames, driven and read at the falling edge
  always @(negedge ring_clk) begin
    int index;
    longint sent_cycle;
    ring_cycle++;
    if (ring_cycle == 3)
      ring_checks_on = 1;

    // Read a returned word
    if (ring_rst_n && ring_out_valid === 1'b1) begin
      if (!ring_out_is_data) begin
        ring_out_header = ring_out_data;
        ring_out_header_cycle = ring_cycle;
        ring_out_is_data = 1;
      end else begin
        ring_out_is_data = 0;
        if (ring_expected.size() == 0) begin
          report_mismatch(-1, sim_cycle, $sformatf("ring frame %h %h returned unasked", ring_out_header, ring_out_data));
        end else begin
          index = ring_expected.pop_front();
          sent_cycle = ring_sent_cycle.pop_front();
          check_ring_frame(index, ring_out_header, ring_out_data, int'(ring_out_header_cycle - sent_cycle));
        end
      end
    end else begin
      ring_out_is_data = 0;
    end

    // Lose frames in flight over a ring reset
    if (!ring_rst_n && ring_expected.size() > 0) begin
      note($sformatf("%0d ring frames in flight lost to the ring reset", ring_expected.size()));
      ring_expected.delete();
      ring_sent_cycle.delete();
    end
    if (ring_expected.size() > 0 && ring_sent_cycle[0] + RING_TIMEOUT < ring_cycle) begin
      index = ring_expected.pop_front();
      void'(ring_sent_cycle.pop_front());
      report_mismatch(-1, sim_cycle, $sformatf("ring frame %h %h not returned", record[index][2007:1992],
                                               record[index][1991:1976]));
    end

    // Send the header, then the data word. A new frame waits until its header would be sampled at ring edge E + 2,
    // the first edge at which the node takes words again after a ring reset.
    if (ring_sending >= 0) begin
      ring_in_valid = 1'b1;
      ring_in_data = record[ring_sending][1991:1976];
      ring_sending = -1;
    end else if (ring_waiting.size() > 0 && ring_rst_n && ring_edges_out_of_reset >= 2) begin
      ring_sending = ring_waiting.pop_front();
      ring_in_valid = 1'b1;
      ring_in_data = record[ring_sending][2007:1992];
      ring_frames_sent++;
      ring_expected.push_back(ring_sending);
      ring_sent_cycle.push_back(ring_cycle);
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = '0;
    end
  end

  task automatic check_ring_frame(int index, logic [15:0] header, logic [15:0] data, int delay);
    logic [15:0] expected_header;
    logic [15:0] expected_data;
    logic [15:0] mask;
    expected_header = record[index][1975:1960];
    expected_data = record[index][1959:1944];
    mask = record[index][1943:1928];
    if (header !== expected_header || (data & mask) !== (expected_data & mask)) begin
      report_mismatch(-1, sim_cycle, $sformatf("ring frame %h %h returned %h %h, expected %h %h under mask %h",
                                               record[index][2007:1992], record[index][1991:1976], header, data,
                                               expected_header, expected_data, mask));
    end else if (delay != NODE_DELAY) begin
      report_mismatch(-1, sim_cycle, $sformatf("ring frame %h returned after %0d ring cycles, not %0d",
                                               record[index][2007:1992], delay, NODE_DELAY));
    end else begin
      ring_frames_checked++;
      ring_delay_seen = delay;
    end
  endtask

endmodule
