// Budget background engine

module qpv_budget_engine (
  input  logic              clk,
  input  logic              rst,
  input  logic              enable,
  input  logic              test_mode,

  input  logic [15:0]       cfg_rate,
  input  logic [23:0]       cfg_cap,
  input  logic [11:0]       cfg_now,
  input  logic [1:0]        cfg_age_unval,
  input  logic [1:0]        cfg_age_val,
  input  logic [3:0]        cfg_age_shift,

  input  logic [7:0][77:0]  stash,
  input  logic [5:0]        stage_valid,
  input  logic [5:0][7:0]   stage_bucket_a,
  input  logic [5:0][7:0]   stage_bucket_b,
  input  logic [5:0][23:0]  stage_fingerprint,
  input  logic              w2_write_valid,
  input  logic [2:0]        w2_write_index,
  input  logic [7:0]        w2_write_bucket,
  input  logic [63:0]       w2_write_word,
  input  logic [3:0]        bank_busy,
  input  logic [6:0]        request_row_a,
  input  logic [6:0]        request_row_b,
  input  logic              table_write_valid,
  input  logic [2:0]        table_write_index,
  input  logic [7:0]        table_write_bucket,
  input  logic [15:0][63:0] sram_read_data,

  output logic              read_valid,
  output logic              read_way,
  output logic              read_bank,
  output logic [6:0]        read_row,

  output logic              write_valid,
  output logic              write_way,
  output logic              write_bank,
  output logic [6:0]        write_row,
  output logic [3:0]        write_mask,
  output logic [3:0][63:0]  write_word,

  output logic              stash_write_valid,
  output logic [2:0]        stash_write_entry,
  output logic [77:0]       stash_write_value,

  output logic              entry_added,
  output logic [2:0]        entries_freed
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_READ = 3'd1;
  localparam logic [2:0] STATE_DATA = 3'd2;
  localparam logic [2:0] STATE_REFILL = 3'd3;
  localparam logic [2:0] STATE_WRITE = 3'd4;
  localparam logic [2:0] STATE_STASH_LOAD = 3'd5;
  localparam logic [2:0] STATE_STASH_WRITE = 3'd6;

  localparam logic [9:0] BACKLOG_LIMIT = 10'd513;
  localparam logic [4:0] MOVE_LIMIT = 5'd16;
  localparam logic [7:0] STALL_LIMIT = 8'd255;
  localparam logic [11:0] PASS_LATE = 12'd3584;

  function automatic logic [1:0] first_set(input logic [3:0] bits);
    first_set = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (bits[k]) begin
        first_set = 2'(k);
      end
    end
  endfunction

  logic [2:0]       state;
  logic             kick;
  logic             target_way;
  logic [7:0]       target_bucket;
  logic [2:0]       kick_entry;
  logic [77:0]      kick_value;
  logic             adds_entry;
  logic             uses_victim;
  logic [3:0][63:0] buffer;
  logic [3:0]       mask;
  logic [3:0]       ready;
  logic [1:0]       product_slot;
  logic [1:0]       slot;
  logic [1:0]       waited_slot;
  logic [3:0][11:0] age;
  logic [2:0]       step;
  logic [6:0]       next_row;
  logic             single;
  logic [27:0]      product;
  logic [11:0]      step_now;
  logic             spoiled;
  logic [3:0]       freed;
  logic [3:0]       wait_count;
  logic [2:0]       busy_count;
  logic [7:0]       stall_count;
  logic [3:0][6:0] row_position;
  logic [3:0]       bank_done;
  logic             stash_done;
  logic [1:0]       bank_pointer;
  logic [2:0]       stash_position;
  logic [15:0]      pass_count;
  logic [3:0]       round_ages;
  logic [3:0]       aging_owed;
  logic             pass_began;
  logic [11:0]      pass_ticks;
  logic             skipped_valid;
  logic [1:0]       skipped_bank;
  logic [1:0]       finished_bank;
  logic [1:0]       order_start;
  logic [3:0]       busy_before;
  logic [9:0]       backlog;
  logic             kick_turn;
  logic             kick_clear;
  logic [2:0]       kick_pointer;
  logic [1:0]       victim_counter;
  logic [11:0]      last_now;
  logic             retried;
  logic [3:0][23:0] held_fingerprint;
  logic [3:0]       held_occupied;
  logic [3:0]       claimed;

  // Requests between cycle 28 and the second write stage on the target bucket
  logic [5:0] on_target;
  logic       conflict;
  logic [3:0] slot_claim;

  // Match each request against the fingerprints of the row. A request that matches a slot can write only that
  // slot, because an address is stored at most once.
  always_comb begin
    slot_claim = 4'd0;
    for (int s = 0; s < 6; s++) begin
      logic [3:0] match;
      on_target[s] = stage_valid[s] & ((target_way ? stage_bucket_b[s] : stage_bucket_a[s]) == target_bucket);
      for (int k = 0; k < 4; k++) begin
        match[k] = held_occupied[k] & (stage_fingerprint[s] == held_fingerprint[k]);
      end
      if (on_target[s]) begin
        slot_claim = slot_claim | match;
      end
    end
    conflict = on_target != 6'd0;
  end

  // Kick-out moves keep the whole bucket. A stash entry meets only requests of its own source. Requests never
  // drop a bucket step.
  logic hazard;

  assign hazard = kick ? conflict : (single & slot_claim[0]);

  // Pick the next stash entry to kick out, round robin
  logic        kick_found;
  logic [2:0]  kick_choice;
  logic [77:0] stash_read;
  logic [7:0]  kick_partner;
  logic [7:0][7:0] entry_partner;
  logic [7:0]  kick_held;

  // Aging rounds
  // The stash ages on aging passes. Each bank ages in rounds of its 128 buckets from bucket 0, and a round
  // spans two passes where a pass passes the bank over. An aging pass leaves every bank one aging round owed,
  // which the bank's next round to start takes, so every bucket ages once for each aging pass that its bank
  // keeps up with.
  logic       stash_aging;
  logic [3:0] bank_aging;

  assign stash_aging = (pass_count & ((16'd1 << cfg_age_shift) - 16'd1)) == 16'd0;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_aging[b] = round_ages[b] | (aging_owed[b] & (row_position[b] == 7'd0) & ~bank_done[b]);
    end
  end

  // Hold back moves that would age an entry twice
  // Once the stash step of an aging pass has run early, a stash entry that moves into a bucket that the aging
  // round of its bank has not yet visited would be aged there again. Such a move waits until the sweep has
  // visited that bucket.
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      logic [1:0] index;
      logic       visited;
      index = {~stash[e][13], entry_partner[e][7]};
      visited = bank_done[index] | (entry_partner[e][6:0] < row_position[index]);
      kick_held[e] = stash_done & stash_aging & bank_aging[index] & ~visited;
    end
  end

  always_comb begin
    kick_found = 1'b0;
    kick_choice = kick_pointer;
    for (int k = 7; k >= 0; k--) begin
      logic [2:0] entry;
      entry = kick_pointer + 3'(k);
      if (stash[entry][77] && stash[entry][4:0] < MOVE_LIMIT && !kick_held[entry]) begin
        kick_found = 1'b1;
        kick_choice = entry;
      end
    end
  end

  // Pick the sweep's bank, the first one that this pass has not finished from the pointer on
  // A step that moves on takes the next unfinished bank that no request read in the cycle before. Where requests
  // read every unfinished bank, or the pointer's bank, the step takes the first unfinished bank from the pass's
  // own start: the bank passed over first in the last pass, else the bank after the one that the last pass
  // finished last. Busy banks are then visited in one order across passes, and a bank that a flood cut short is
  // finished before another busy bank starts again. The choice looks at the banks read one cycle earlier,
  // because this cycle's banks come from the address hash late in the cycle.
  function automatic logic [1:0] first_open(input logic [1:0] start, input logic [3:0] done);
    first_open = start;
    for (int k = 3; k >= 0; k--) begin
      if (!done[start + 2'(k)]) begin
        first_open = start + 2'(k);
      end
    end
  endfunction

  logic [1:0] target_index;
  logic [1:0] next_open;
  logic [1:0] turn_bank;
  logic [1:0] sweep_bank;
  logic [1:0] rotate_bank;

  assign target_index = {target_way, target_bucket[7]};
  assign next_open = first_open(bank_pointer, bank_done);
  assign turn_bank = first_open(order_start, bank_done);
  assign sweep_bank = busy_before[next_open] ? turn_bank : next_open;
  assign rotate_bank = ((~bank_done & ~busy_before) != 4'd0) ? first_open(target_index + 2'd1, bank_done | busy_before)
                                                                : turn_bank;

  // Share the engine between sweep and kick-out
  // A kick-out move passed over for a sweep step goes next. While steps are due, a move takes its turn only when
  // its bank was free in the cycle before, so that moves into a bank that requests read in most cycles do not
  // take the free cycles that the steps of that bank need.
  logic sweep_ready;
  logic kick_ready;
  logic kick_go;
  logic take_kick;
  logic other_free;

  assign sweep_ready = enable & (backlog != 10'd0);
  assign kick_ready = enable & kick_found;
  assign kick_go = kick_ready & kick_clear;
  assign take_kick = kick_ready & (~sweep_ready | (kick_turn & kick_clear));
  assign other_free = sweep_ready & ((~bank_done & ~bank_busy) != 4'd0);

  // Read the stash entry of a refresh or kick-out step from registers alone
  // The idle state reads only the home and fingerprint of the pick, so the pick's round-robin search does not
  // reach the word and time registers that the later states load from this port.
  assign stash_read = stash[(state == STATE_STASH_LOAD) ? stash_position : kick_entry];

  // Find the other bucket of every entry, and take the pick's
  for (genvar e = 0; e < 8; e++) begin : g_partner
    qpv_budget_partner u_partner (
      .bucket      (stash[e][12:5]),
      .fingerprint (stash[e][37:14]),
      .partner     (entry_partner[e])
    );
  end

  assign kick_partner = entry_partner[kick_choice];

  // Bank of the pick's move
  logic [1:0] kick_bank;

  assign kick_bank = {~stash[kick_choice][13], kick_partner[7]};

  // Bank data of the target bucket
  logic [3:0][63:0] bank_data;
  logic [3:0]       bank_free;
  logic [1:0]       free_slot;
  logic [1:0]       kick_slot;

  // Take the slot that a request wrote on the edge of the bank read from that request. The macro returns
  // undefined data for it, or old data where the write was dropped for a newer one of the same source.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (w2_write_valid && w2_write_index == {target_way, 2'(k)} && w2_write_bucket == target_bucket) begin
        bank_data[k] = w2_write_word;
      end else begin
        bank_data[k] = sram_read_data[{target_way, target_bucket[7], 2'(k)}];
      end
      bank_free[k] = ~bank_data[k][63];
    end
    free_slot = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (bank_free[k]) begin
        free_slot = 2'(k);
      end
    end
  end

  // A kick-out move takes the first free slot, else the victim slot
  assign kick_slot = (bank_free != 4'd0) ? free_slot : victim_counter;

  // Refresh one word: refill, restamp, age and free. The product of the next word is
  // formed while the previous one is written back.
  logic [63:0] current;
  logic [27:0] product_next;
  logic [28:0] total;
  logic [23:0] filled;
  logic [1:0]  idle_next;
  logic [1:0]  limit;
  logic        expire;
  logic [63:0] refreshed;
  logic        freed_now;
  logic        aging;

  assign current = buffer[slot];
  assign product_next = {12'd0, cfg_rate} * {16'd0, age[product_slot]};
  assign total = {5'd0, current[47:24]} + {1'b0, product};
  assign filled = (total > {5'd0, cfg_cap}) ? cfg_cap : total[23:0];
  assign aging = single ? stash_aging : round_ages[target_index];
  assign idle_next = (aging && current[61:60] != 2'd3) ? current[61:60] + 2'd1 : current[61:60];
  assign limit = current[62] ? cfg_age_val : cfg_age_unval;
  assign expire = (limit != 2'd0) && (idle_next >= limit);
  assign freed_now = current[63] & expire;

  // An expiring word keeps its refreshed value in the buffer, because a request in flight can hold back the
  // write of zeros, and the kept word is then written instead.
  always_comb begin
    if (!current[63]) begin
      refreshed = current;
    end else begin
      refreshed = {1'b1, current[62], idle_next, step_now, filled, current[23:0]};
    end
  end

  // Write each word of a bucket step as soon as it is refreshed
  // A word waits while the lookup writes its macro, or while a request reads the step's own row, whose read would
  // return undefined data. Requests that read other rows of the bank leave the writes alone, so a flooded bank
  // needs a free cycle only for the step's read. A slot that the lookup writes after the step's read, or that a
  // request in flight matches, is left to that request. A request that read the row before the step's write and
  // writes afterwards refills from the older word, which gives the same budget.
  logic [3:0] macro_taken;
  logic [3:0] lookup_claim;
  logic       row_read;
  logic [3:0] slot_blocked;
  logic [3:0] slot_hold;
  logic [3:0] sweep_commit;
  logic [3:0] kick_commit;
  logic [3:0] slot_commit;
  logic [3:0] mask_left;
  logic       write_blocked;
  logic       wait_over;
  logic       free_held;
  logic abort;
  logic commit;
  logic stash_commit;
  logic stash_last;
  logic stash_end;
  logic bank_step_done;
  logic step_done;
  logic pass_end;
  logic bank_taken;
  logic give_way;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      macro_taken[k] = table_write_valid & (table_write_index == {target_way, 2'(k)})
                       & (table_write_bucket[7] == target_bucket[7]);
      lookup_claim[k] = macro_taken[k] & (table_write_bucket[6:0] == target_bucket[6:0]);
    end
  end

  assign bank_taken = bank_busy[target_index];
  assign row_read = bank_taken & ((target_way ? request_row_b : request_row_a) == target_bucket[6:0]);
  assign slot_blocked = macro_taken | {4{row_read}};
  assign slot_hold = kick ? 4'd0 : (claimed | slot_claim | lookup_claim);
  assign sweep_commit = (((state == STATE_REFILL) | (state == STATE_WRITE)) & ~kick & ~single)
                        ? (mask & ready & ~slot_hold & ~slot_blocked) : 4'd0;

  // A kick-out move writes its slot only while no request reads the bank
  assign kick_commit = ((state == STATE_WRITE) & kick & ~abort) ? (mask & ~slot_blocked & ~{4{bank_taken}}) : 4'd0;

  assign slot_commit = sweep_commit | kick_commit;

  // Words that are ready but wait for the lookup's write of their macro
  logic [3:0] waiting_word;

  assign waiting_word = (((state == STATE_REFILL) | (state == STATE_WRITE)) & ~kick & ~single)
                        ? (mask & ready & ~slot_hold & macro_taken) : 4'd0;
  assign mask_left = mask & ~slot_hold & ~slot_commit;
  assign write_blocked = mask_left != 4'd0;

  // A word that expires is freed only while no request for the bucket is between its read and its write
  // (cycles 28 to 31), because such a request could still move or replace the entry it read. Otherwise the
  // refreshed word is written, and the next visit frees it.
  assign free_held = on_target[3:0] != 4'd0;

  // A kick-out move that the lookup's writes alone block for sixteen cycles (one source writing its macro every
  // cycle) is dropped. Cycles in which a request reads the bank do not count.
  assign wait_over = wait_count == 4'd15;

  assign abort = spoiled | hazard;
  assign commit = (state == STATE_WRITE) & ~abort & (~write_blocked | (kick & wait_over));
  assign stash_commit = (state == STATE_STASH_WRITE) & ~abort;
  assign stash_last = stash_position == 3'd7;

  // A stash entry whose refresh meets a request of its own source twice in a row is passed over for this pass
  logic stash_skip;

  assign stash_skip = (state == STATE_STASH_WRITE) & abort & retried;
  assign bank_step_done = commit & ~kick;
  assign stash_end = stash_last & (stash_commit | stash_skip | ((state == STATE_STASH_LOAD) & ~stash_read[77]));
  assign step_done = bank_step_done | stash_end;

  // Pass over a bank that requests hold for 256 cycles, or at a read once the pass has run for 3,584 ticks
  // A step that can neither read nor write its bank because of requests leaves that bank for the rest of the
  // pass. The pass can then end without it, so a flood never keeps the other banks and the stash from their next
  // visit for much more than 3,584 ticks. A step held at its read resumes at the same bucket in the bank's next
  // pass. A step held at its write, where requests keep reading its row or writing one word's macro, resumes at
  // the bucket after it, so such a flood costs that one bucket a pass and not the rest of the bank. A step
  // that has read its bucket is not cut at 3,584 ticks, since its words usually need only a few cycles.
  logic stalled;
  logic pass_late;
  logic stall_skip;

  assign stalled = ~kick & (((state == STATE_READ) & ~read_valid)
                            | ((state == STATE_WRITE) & (slot_commit == 4'd0) & write_blocked));
  assign pass_late = pass_ticks == PASS_LATE;
  assign stall_skip = stalled & ((stall_count == STALL_LIMIT) | (pass_late & (state == STATE_READ)));

  // A pass ends when every bank and the stash are done. The stash normally comes last.
  assign pass_end = (bank_step_done & stash_done & (target_bucket[6:0] == 7'd127)
                     & ((bank_done | (4'd1 << target_index)) == 4'hf))
                    | (stash_end & (bank_done == 4'hf))
                    | (stall_skip & stash_done & ((bank_done | (4'd1 << target_index)) == 4'hf));

  // Move on to the next bank after four cycles of waiting for a busy one, and take the stash early after eight
  logic sweep_rotate;
  logic early_stash;

  assign early_stash = (state == STATE_READ) & ~kick & ~read_valid & (busy_count == 3'd7) & ~stash_done;
  assign sweep_rotate = (state == STATE_READ) & ~kick & ~read_valid & (busy_count[1:0] == 2'd3) & ~early_stash;

  // Give up a kick-out move's write once requests have read its bank for eight cycles and sweep work can go.
  // Nothing is written, so the move is simply repeated later. A bucket step holds its words until they are
  // written, because giving way would only read the same row again.
  assign give_way = (state == STATE_WRITE) & kick & ~abort & ~commit & bank_taken & other_free
                    & (busy_count == 3'd7);

  // Chain the next row of the bank onto a finished write
  // The read of the next row shares the write's cycle, which is safe because the two rows differ. On a bank
  // that requests read in most cycles, one free cycle then serves two steps. A kick-out move whose bank was
  // free in the cycle before breaks the chain to take its turn.
  logic chain;

  assign chain = (state == STATE_WRITE) & ~kick & commit & ~bank_taken
                 & (target_bucket[6:0] != 7'd127) & (backlog > 10'd1) & ~kick_go;

  assign read_valid = ((state == STATE_READ) & ~bank_busy[target_index]) | chain;
  assign read_way = target_way;
  assign read_bank = target_bucket[7];
  assign read_row = (state == STATE_WRITE) ? next_row : target_bucket[6:0];

  assign write_valid = slot_commit != 4'd0;
  assign write_way = target_way;
  assign write_bank = target_bucket[7];
  assign write_row = target_bucket[6:0];
  assign write_mask = slot_commit;

  // The table clear writes zeros from here, since the buffer has no reset
  logic [3:0] freeing;

  assign freeing = (kick | free_held) ? 4'd0 : freed;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      write_word[k] = (enable & ~freeing[k]) ? buffer[k] : 64'd0;
    end
  end

  always_comb begin
    if (kick) begin
      stash_write_valid = commit & ~write_blocked;
      stash_write_entry = kick_entry;
      stash_write_value = kick_value;
    end else begin
      stash_write_valid = stash_commit;
      stash_write_entry = stash_position;
      stash_write_value = (buffer[0][63] & ~freed[0]) ? {buffer[0], target_way, target_bucket, 5'd0} : 78'd0;
    end
  end

  assign entry_added = commit & ~write_blocked & kick & adds_entry;
  always_comb begin
    entries_freed = 3'd0;
    for (int k = 0; k < 4; k++) begin
      entries_freed = entries_freed + {2'd0, slot_commit[k] & freeing[k]};
    end
  end

  // Sweep schedule: a step is due every tick
  // Due steps wait up to one whole pass. More would only let the sweep run passes back to back later.
  logic tick;

  assign tick = enable & (cfg_now != last_now);

  always_ff @(posedge clk) begin
    if (rst) begin
      last_now <= 12'd0;
      backlog <= 10'd0;
    end else begin
      last_now <= cfg_now;
      if (tick && !step_done) begin
        if (backlog != BACKLOG_LIMIT) begin
          backlog <= backlog + 10'd1;
        end
      end else if (step_done && !tick) begin
        backlog <= backlog - 10'd1;
      end
    end
  end

  // Time the pass, and keep the place in the turn of busy banks for the next pass
  logic bank_finished;

  assign bank_finished = bank_step_done & (target_bucket[6:0] == 7'd127);

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_ticks <= 12'd0;
      skipped_valid <= 1'b0;
      skipped_bank <= 2'd0;
      finished_bank <= 2'd0;
      order_start <= 2'd0;
      busy_before <= 4'd0;
    end else begin
      if (pass_end) begin
        pass_ticks <= 12'd0;
      end else if (tick && !pass_late) begin
        pass_ticks <= pass_ticks + 12'd1;
      end

      busy_before <= bank_busy;
      if (bank_finished) begin
        finished_bank <= target_index;
      end

      if (pass_end) begin
        skipped_valid <= 1'b0;
        if (skipped_valid || stall_skip) begin
          order_start <= skipped_valid ? skipped_bank : target_index;
        end else begin
          order_start <= (bank_finished ? target_index : finished_bank) + 2'd1;
        end
      end else if (stall_skip && !skipped_valid) begin
        skipped_valid <= 1'b1;
        skipped_bank <= target_index;
      end
    end
  end

  // Step sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      kick <= 1'b0;
      spoiled <= 1'b0;
      row_position <= '0;
      bank_done <= 4'd0;
      stash_done <= 1'b0;
      bank_pointer <= 2'd0;
      stash_position <= 3'd0;
      kick_turn <= 1'b0;
      kick_pointer <= 3'd0;
      victim_counter <= 2'd0;
      retried <= 1'b0;
      wait_count <= 4'd0;
      busy_count <= 3'd0;
      stall_count <= 8'd0;
      claimed <= 4'd0;
      held_occupied <= 4'd0;
      waited_slot <= 2'd0;
      kick_clear <= 1'b0;
    end else begin
      if (stall_skip || (~kick && read_valid) || (~kick && slot_commit != 4'd0) || (~kick && commit)) begin
        stall_count <= 8'd0;
      end else if (stalled) begin
        stall_count <= stall_count + 8'd1;
      end

      kick_clear <= kick_found & ~bank_busy[kick_bank];

      // Keep the slot that last waited for the lookup's write of its macro, so that the next step refreshes it
      // first and has it ready for the fifth cycle after its read, in which the lookup writes nothing into a
      // bank that no request read
      if (waiting_word != 4'd0) begin
        waited_slot <= first_set(waiting_word);
      end

      case (state)
        STATE_IDLE: begin
          wait_count <= 4'd0;
          busy_count <= 3'd0;
          if (take_kick) begin
            kick <= 1'b1;
            kick_turn <= 1'b0;
            state <= STATE_READ;
          end else if (sweep_ready) begin
            kick <= 1'b0;
            kick_turn <= kick_ready;
            state <= (bank_done == 4'hf) ? STATE_STASH_LOAD : STATE_READ;
          end
        end

        // A sweep step checks requests from its first refill cycle on. Each request that writes the bucket
        // after the read is still in flight then.
        // A step does not wait here for long on a bank that requests read. The sweep moves on to its next bank,
        // or lets a waiting kick-out move try its own bucket, and a kick-out move hands back to the sweep.
        STATE_READ: begin
          if (read_valid) begin
            spoiled <= kick & conflict;
            claimed <= 4'd0;
            busy_count <= 3'd0;
            state <= STATE_DATA;
          end else if (kick) begin
            if (sweep_ready) begin
              kick <= 1'b0;
              kick_pointer <= kick_entry + 3'd1;
              if (bank_done == 4'hf) begin
                state <= STATE_IDLE;
              end
            end
          end else if (stall_skip) begin
            state <= STATE_IDLE;
            if (pass_end) begin
              bank_pointer <= 2'd0;
              bank_done <= 4'd0;
              stash_done <= 1'b0;
            end else begin
              bank_done[target_index] <= 1'b1;
            end
          end else begin
            if (busy_count != 3'd7) begin
              busy_count <= busy_count + 3'd1;
            end
            if (early_stash) begin
              state <= STATE_STASH_LOAD;
            end else if (sweep_rotate) begin
              bank_pointer <= rotate_bank;
              kick <= kick_go;
            end
          end
        end

        STATE_DATA: begin
          spoiled <= spoiled | (kick & conflict);
          claimed <= kick ? 4'd0 : lookup_claim;
          for (int k = 0; k < 4; k++) begin
            held_occupied[k] <= bank_data[k][63];
          end
          if (kick) begin
            state <= STATE_WRITE;
          end else begin
            state <= STATE_REFILL;
          end
        end

        STATE_REFILL: begin
          spoiled <= spoiled | hazard;
          claimed <= slot_hold;
          if (single && step == 3'd1) begin
            state <= STATE_STASH_WRITE;
          end else if (step == 3'd4) begin
            state <= STATE_WRITE;
          end
        end

        STATE_WRITE: begin
          spoiled <= spoiled | hazard;
          claimed <= slot_hold;
          if (abort) begin
            state <= STATE_IDLE;
            kick_pointer <= kick_entry + 3'd1;
          end else if (give_way) begin
            state <= STATE_IDLE;
            kick_pointer <= kick_entry + 3'd1;
          end else if (stall_skip) begin
            state <= STATE_IDLE;
            row_position[target_index] <= target_bucket[6:0] + 7'd1;
            if (pass_end) begin
              bank_pointer <= 2'd0;
              bank_done <= 4'd0;
              stash_done <= 1'b0;
            end else begin
              bank_done[target_index] <= 1'b1;
            end
          end else begin
            if (kick && !bank_taken) begin
              wait_count <= wait_count + 4'd1;
            end else if (kick && busy_count != 3'd7) begin
              busy_count <= busy_count + 3'd1;
            end
            if (chain) begin
              state <= STATE_DATA;
              spoiled <= 1'b0;
              claimed <= 4'd0;
              wait_count <= 4'd0;
              busy_count <= 3'd0;
            end else if (commit) begin
              state <= STATE_IDLE;
              if (kick) begin
                kick_pointer <= kick_entry + 3'd1;
                victim_counter <= victim_counter + {1'b0, uses_victim & ~write_blocked};
              end
            end
          end

          // Advance the bank of a finished step
          if (bank_step_done) begin
            row_position[target_index] <= target_bucket[6:0] + 7'd1;
            if (pass_end) begin
              bank_pointer <= 2'd0;
              bank_done <= 4'd0;
              stash_done <= 1'b0;
            end else if (target_bucket[6:0] == 7'd127) begin
              bank_done[target_index] <= 1'b1;
            end
          end
        end

        // Stash entries are refreshed one at a time, and a free entry is passed over
        STATE_STASH_LOAD: begin
          if (!stash_read[77]) begin
            if (stash_last) begin
              stash_position <= 3'd0;
              stash_done <= ~pass_end;
              bank_done <= pass_end ? 4'd0 : bank_done;
              bank_pointer <= pass_end ? 2'd0 : bank_pointer;
              state <= STATE_IDLE;
            end else begin
              stash_position <= stash_position + 3'd1;
            end
          end else begin
            held_occupied <= 4'b0001;
            spoiled <= 1'b0;
            state <= STATE_REFILL;
          end
        end

        STATE_STASH_WRITE: begin
          if (abort && !retried) begin
            retried <= 1'b1;
            state <= STATE_STASH_LOAD;
          end else if (stash_last) begin
            retried <= 1'b0;
            stash_position <= 3'd0;
            stash_done <= ~pass_end;
            bank_done <= pass_end ? 4'd0 : bank_done;
            bank_pointer <= pass_end ? 2'd0 : bank_pointer;
            state <= STATE_IDLE;
          end else begin
            retried <= 1'b0;
            stash_position <= stash_position + 3'd1;
            state <= STATE_STASH_LOAD;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Registers of the step, which hold no reset
  // They load in the same states as the sequencer above, but away from its reset, because the reset input
  // arrives late and every value here is loaded again before it is used.
  always_ff @(posedge clk) begin
    case (state)
      STATE_IDLE: begin
        if (take_kick) begin
          kick_entry <= kick_choice;
          target_way <= ~stash[kick_choice][13];
          target_bucket <= kick_partner;
        end else if (sweep_ready) begin
          target_way <= sweep_bank[1];
          target_bucket <= {sweep_bank[0], row_position[sweep_bank]};
        end
      end

      // Load the bucket that the next cycle tries
      STATE_READ: begin
        if (sweep_rotate && kick_go) begin
          kick_entry <= kick_choice;
          target_way <= ~stash[kick_choice][13];
          target_bucket <= kick_partner;
        end else if (sweep_rotate) begin
          target_way <= rotate_bank[1];
          target_bucket <= {rotate_bank[0], row_position[rotate_bank]};
        end else if (kick && !read_valid && sweep_ready) begin
          target_way <= sweep_bank[1];
          target_bucket <= {sweep_bank[0], row_position[sweep_bank]};
        end
      end

      // A bucket step writes only the occupied words, and refreshes first the slot that last waited
      STATE_DATA: begin
        next_row <= target_bucket[6:0] + 7'd1;
        if (kick) begin
          mask <= 4'd1 << kick_slot;
          adds_entry <= bank_free != 4'd0;
          uses_victim <= bank_free == 4'd0;
        end else begin
          mask <= ~bank_free;
          ready <= 4'd0;
          product_slot <= waited_slot;
          step <= 3'd0;
          single <= 1'b0;
          freed <= 4'd0;
        end
      end

      STATE_REFILL: begin
        step <= step + 3'd1;
        product_slot <= product_slot + 2'd1;
        slot <= product_slot;
        if (step != 3'd0) begin
          freed[slot] <= freed_now;
          ready[slot] <= 1'b1;
        end
        if (!single) begin
          mask <= mask & ~slot_commit & ~slot_hold;
        end
      end

      STATE_WRITE: begin
        if (!abort) begin
          mask <= mask & ~slot_commit & ~slot_hold;
        end
        if (chain) begin
          target_bucket[6:0] <= next_row;
        end
      end

      STATE_STASH_LOAD: begin
        if (stash_read[77]) begin
          target_way <= stash_read[13];
          target_bucket <= stash_read[12:5];
          product_slot <= 2'd0;
          step <= 3'd0;
          single <= 1'b1;
        end
      end

      default: begin
      end
    endcase
  end

  // Count the passes
  // A pass ends once every 513 steps, so the count has a clock gate of its own.
  logic pass_clk;

  qpv_clock_gate u_pass_gate (
    .clk       (clk),
    .enable    (rst | pass_end),
    .test_mode (test_mode),
    .gated_clk (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    if (rst) begin
      pass_count <= 16'd0;
    end else begin
      pass_count <= pass_count + 16'd1;
    end
  end

  // Owe each bank an aging round once an aging pass begins, and start an owed round at bucket 0
  // A step of bucket 0 can be repeated within its round, so the round keeps the flag that its first step took.
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_began <= 1'b0;
      aging_owed <= 4'hf;
      round_ages <= 4'd0;
    end else begin
      pass_began <= pass_end;
      for (int b = 0; b < 4; b++) begin
        if (pass_began && stash_aging) begin
          aging_owed[b] <= 1'b1;
        end else if ((state == STATE_DATA) && !kick && target_index == 2'(b) && target_bucket[6:0] == 7'd0) begin
          aging_owed[b] <= 1'b0;
        end
        if ((state == STATE_DATA) && !kick && target_index == 2'(b) && target_bucket[6:0] == 7'd0) begin
          round_ages[b] <= round_ages[b] | aging_owed[b];
        end else if (bank_finished && target_index == 2'(b)) begin
          round_ages[b] <= 1'b0;
        end
      end
    end
  end

  // Word registers of a step
  // Each group has its own clock gate that opens only in the states that write it, so its bits need no hold path.
  logic       data_load;
  logic       stash_load;
  logic [3:0] buffer_clk;
  logic       first_clk;
  logic       rest_clk;
  logic       kick_clk;
  logic       product_clk;

  assign data_load = state == STATE_DATA;
  assign stash_load = (state == STATE_STASH_LOAD) & stash_read[77];

  // Load the bucket row, or refresh one word of it
  for (genvar k = 0; k < 4; k++) begin : g_buffer
    logic        refill_here;
    logic [63:0] word;

    assign refill_here = (state == STATE_REFILL) & (step != 3'd0) & (slot == 2'(k));

    qpv_clock_gate u_gate (
      .clk       (clk),
      .enable    (data_load | refill_here | ((k == 0) & stash_load)),
      .test_mode (test_mode),
      .gated_clk (buffer_clk[k])
    );

    always_ff @(posedge buffer_clk[k]) begin
      if (data_load) begin
        word <= (kick && kick_slot == 2'(k)) ? stash_read[77:14] : bank_data[k];
      end else if (refill_here) begin
        word <= refreshed;
      end else begin
        word <= stash_read[77:14];
      end
    end

    assign buffer[k] = word;
  end

  // Hold the fingerprints, ages and time of the step
  qpv_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (data_load | stash_load),
    .test_mode (test_mode),
    .gated_clk (first_clk)
  );

  qpv_clock_gate u_rest_gate (
    .clk       (clk),
    .enable    (data_load),
    .test_mode (test_mode),
    .gated_clk (rest_clk)
  );

  always_ff @(posedge first_clk) begin
    step_now <= cfg_now;
  end

  for (genvar k = 0; k < 4; k++) begin : g_held
    logic [23:0] fingerprint;
    logic [11:0] elapsed;

    if (k == 0) begin : g_first
      always_ff @(posedge first_clk) begin
        if (data_load) begin
          fingerprint <= bank_data[0][23:0];
          elapsed <= cfg_now - bank_data[0][59:48];
        end else begin
          fingerprint <= stash_read[37:14];
          elapsed <= cfg_now - stash_read[73:62];
        end
      end
    end else begin : g_rest
      always_ff @(posedge rest_clk) begin
        fingerprint <= bank_data[k][23:0];
        elapsed <= cfg_now - bank_data[k][59:48];
      end
    end

    assign held_fingerprint[k] = fingerprint;
    assign age[k] = elapsed;
  end

  // Take the stash value of a kick-out move
  qpv_clock_gate u_kick_gate (
    .clk       (clk),
    .enable    (data_load & kick),
    .test_mode (test_mode),
    .gated_clk (kick_clk)
  );

  always_ff @(posedge kick_clk) begin
    if (bank_free != 4'd0) begin
      kick_value <= 78'd0;
    end else begin
      kick_value <= {bank_data[victim_counter], target_way, target_bucket, stash_read[4:0] + 5'd1};
    end
  end

  // Form the product of the next word
  qpv_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (state == STATE_REFILL),
    .test_mode (test_mode),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= product_next;
  end

endmodule
