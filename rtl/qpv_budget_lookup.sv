// Budget lookup pipeline

module qpv_budget_lookup
  import qpv_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              req_valid,
  input  logic [7:0]        req_bucket_a,
  input  logic [7:0]        req_bucket_b,
  input  logic [23:0]       req_fingerprint,
  input  logic [15:0]       req_length,
  input  logic              req_insert,
  input  logic              req_need_valid,
  input  logic              req_set_valid,
  output logic              req_read,

  input  logic [15:0]       cfg_rate,
  input  logic [23:0]       cfg_cap,
  input  logic [11:0]       cfg_now,

  input  logic [15:0][63:0] sram_read_data,
  input  logic [7:0][77:0]  stash,

  output logic              table_write_valid,
  output logic [2:0]        table_write_index,
  output logic [7:0]        table_write_bucket,
  output logic [63:0]       table_write_word,

  output logic              stash_insert_valid,
  output logic [2:0]        stash_insert_entry,
  output logic [77:0]       stash_insert_value,

  output logic              stash_update_valid,
  output logic [2:0]        stash_update_entry,
  output logic [63:0]       stash_update_word,

  output logic [5:0]        stage_valid,
  output logic [5:0][7:0]   stage_bucket_a,
  output logic [5:0][7:0]   stage_bucket_b,
  output logic [5:0][23:0]  stage_fingerprint,

  output logic              w2_write_valid,
  output logic [2:0]        w2_write_index,
  output logic [7:0]        w2_write_bucket,
  output logic [63:0]       w2_write_word,

  output logic              entry_added,

  output logic              rsp_valid,
  output logic              rsp_pass,
  output logic [1:0]        rsp_reason
);

  // Word: [63] occupied, [62] validated, [61:60] idle, [59:48] timestamp, [47:24] budget,
  // [23:0] fingerprint. Stash entry: word, home way, home bucket, move count.
  // Location: [11] stash, [10:8] stash entry or {way, slot}, [7:0] bucket (zero for the stash).

  localparam logic [1:0] KIND_FREE = 2'd0;
  localparam logic [1:0] KIND_AT_CAP = 2'd1;
  localparam logic [1:0] KIND_VICTIM = 2'd2;
  localparam logic [1:0] KIND_NO_ROOM = 2'd3;

  function automatic logic [2:0] first_set(input logic [7:0] bits);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] one_hot);
    return {|(one_hot & 8'hf0), |(one_hot & 8'hcc), |(one_hot & 8'haa)};
  endfunction

  function automatic logic [59:0] compress(input logic [29:0] x, input logic [29:0] y, input logic [29:0] z);
    logic [29:0] bits;
    logic [29:0] carries;
    bits = x ^ y ^ z;
    carries = (x & y) | (x & z) | (y & z);
    return {bits, carries[28:0], 1'b0};
  endfunction

  // Stage registers
  logic              s25_valid;
  logic [7:0]        s25_bucket_a;
  logic [7:0]        s25_bucket_b;
  logic [23:0]       s25_fingerprint;
  logic [15:0]       s25_length;
  logic              s25_insert;
  logic              s25_need_valid;
  logic              s25_set_valid;
  logic [11:0]       s25_now;
  logic [29:0]       s25_check_base;
  logic [7:0][4:0]   s25_source;

  logic              s26_valid;
  logic [7:0]        s26_bucket_a;
  logic [7:0]        s26_bucket_b;
  logic [23:0]       s26_fingerprint;
  logic [15:0]       s26_length;
  logic              s26_insert;
  logic              s26_need_valid;
  logic              s26_set_valid;
  logic [11:0]       s26_now;
  logic [7:0][63:0]  s26_word;
  logic [7:0]        s26_match;
  logic [7:0][29:0]  s26_check_sum;
  logic [7:0][28:1]  s26_check_carry;
  logic [7:0][29:2]  s26_check_third;

  logic              s27_valid;
  logic [7:0]        s27_bucket_a;
  logic [7:0]        s27_bucket_b;
  logic [23:0]       s27_fingerprint;
  logic [15:0]       s27_length;
  logic              s27_insert;
  logic              s27_need_valid;
  logic              s27_set_valid;
  logic [11:0]       s27_now;
  logic [15:0]       s27_hit;
  logic              s27_hit_validated;
  logic [1:0]        s27_hit_idle;
  logic [11:0]       s27_hit_timestamp;
  logic [23:0]       s27_hit_budget;
  logic              s27_free_any;
  logic [2:0]        s27_free_index;
  logic [1:0]        s27_cap_any;
  logic [1:0][2:0]   s27_cap_index;
  logic [1:0]        s27_victim_slot;
  logic              s27_stash_free_any;
  logic [2:0]        s27_stash_free_entry;
  logic [63:0]       s27_victim_word;

  logic              s28_valid;
  logic              s28_write;
  logic [11:0]       s28_location;
  logic [7:0]        s28_bucket_a;
  logic [7:0]        s28_bucket_b;
  logic [23:0]       s28_fingerprint;
  logic              s28_validated;
  logic [1:0]        s28_idle;
  logic              s28_charge;
  logic              s28_forward;
  logic [23:0]       s28_base;
  logic [27:0]       s28_refill;
  logic [15:0]       s28_length;
  logic [23:0]       s28_cap;
  logic [24:0]       s28_cap_less_length;
  logic              s28_fixed;
  logic              s28_fixed_pass;
  logic [1:0]        s28_fixed_reason;
  logic              s28_added;

  logic              w1_valid;
  logic [11:0]       w1_location;
  logic [7:0]        w1_bucket_a;
  logic [7:0]        w1_bucket_b;
  logic [63:0]       w1_word;

  logic              w2_request;
  logic              w2_valid;
  logic [11:0]       w2_location;
  logic [7:0]        w2_bucket_a;
  logic [7:0]        w2_bucket_b;
  logic [63:0]       w2_word;

  logic [1:0]        victim_counter;

  // Cycle 27: skip the read when the lookup ahead is for the same source

  logic        skip;
  logic [29:0] check_base;
  logic [29:0] rate_wide;
  logic [29:0] now_wide;
  logic [17:0] rate_triple;

  // Bucket b follows from bucket a and the fingerprint. The background engine relies on a skipping lookup
  // being the same source as the one ahead, because it writes the bank in that cycle.
  assign skip = req_valid & s25_valid & (req_bucket_a == s25_bucket_a) & (req_fingerprint == s25_fingerprint);
  assign req_read = req_valid & ~skip;

  // Choose the source of each slot of the next row image: the word that the first or second write stage will
  // hold, the row image of the lookup ahead, or the macro of either bank. The choice is one-hot, so that the
  // macro data passes a single level of gates in the read cycle.
  logic [7:0][4:0] source;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [11:0] location;
      logic        from_w1;
      logic        from_w2;
      logic        from_macro;
      logic        bank;
      location = {1'b0, 3'(j), (j >= 4) ? req_bucket_b : req_bucket_a};
      bank = (j >= 4) ? req_bucket_b[7] : req_bucket_a[7];
      from_w1 = s28_valid & s28_write & (s28_location == location);
      from_w2 = w1_valid & (w1_location == location);
      from_macro = ~from_w1 & ~from_w2 & ~skip;
      source[j] = {from_macro & bank, from_macro & ~bank, ~from_w1 & ~from_w2 & skip, ~from_w1 & from_w2, from_w1};
    end
  end

  assign rate_wide = {14'd0, cfg_rate};
  assign now_wide = {18'd0, cfg_now};
  assign check_base = rate_wide * now_wide - {6'd0, cfg_cap} + 30'd6;

  always_ff @(posedge clk) begin
    if (rst) begin
      s25_valid <= 1'b0;
    end else begin
      s25_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    s25_bucket_a <= req_bucket_a;
    s25_bucket_b <= req_bucket_b;
    s25_fingerprint <= req_fingerprint;
    s25_length <= req_length;
    s25_insert <= req_insert;
    s25_need_valid <= req_need_valid;
    s25_set_valid <= req_set_valid;
    s25_now <= cfg_now;
    s25_check_base <= check_base;
    s25_source <= source;
  end

  // Cycle 28: row image from the macros, patched with both write stages

  logic [7:0][63:0] image25;
  logic [7:0]       match25;
  logic [7:0][29:0] check_sum25;
  logic [7:0][29:0] check_carry25;
  logic [7:0][29:0] check_third25;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic way;
      way = (j >= 4);
      image25[j] = ({64{s25_source[j][0]}} & w1_word) | ({64{s25_source[j][1]}} & w2_word)
                   | ({64{s25_source[j][2]}} & s26_word[j])
                   | ({64{s25_source[j][3]}} & sram_read_data[{way, 1'b0, 2'(j)}])
                   | ({64{s25_source[j][4]}} & sram_read_data[{way, 1'b1, 2'(j)}]);
      match25[j] = image25[j][63] & (image25[j][23:0] == s25_fingerprint);
    end
  end

  // Form three times the rate once for the eight slots
  assign rate_triple = {2'd0, cfg_rate} + {1'b0, cfg_rate, 1'b0};

  for (genvar j = 0; j < 8; j++) begin : g_check
    qpv_budget_capcheck u_capcheck (
      .budget      (image25[j][47:24]),
      .timestamp   (image25[j][59:48]),
      .rate        (cfg_rate),
      .rate_triple (rate_triple),
      .now         (s25_now),
      .base        (s25_check_base),
      .sum         (check_sum25[j]),
      .carry       (check_carry25[j]),
      .third       (check_third25[j])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s26_valid <= 1'b0;
    end else begin
      s26_valid <= s25_valid;
    end
  end

  always_ff @(posedge clk) begin
    s26_bucket_a <= s25_bucket_a;
    s26_bucket_b <= s25_bucket_b;
    s26_fingerprint <= s25_fingerprint;
    s26_length <= s25_length;
    s26_insert <= s25_insert;
    s26_need_valid <= s25_need_valid;
    s26_set_valid <= s25_set_valid;
    s26_now <= s25_now;
    s26_word <= image25;
    s26_match <= match25;
    s26_check_sum <= check_sum25;
    // Store no bit that the tree holds constant: the carries' bit 0 and the third row's bits 1:0 are zero, and
    // the carries' bit 29 is one, set by the ones above the inverted partial products.
    for (int j = 0; j < 8; j++) begin
      s26_check_carry[j] <= check_carry25[j][28:1];
      s26_check_third[j] <= check_third25[j][29:2];
    end
  end

  // Cycle 30 decisions, needed by cycle 29 below

  logic        tick27;
  logic        hit27;
  logic [11:0] hit_location27;
  logic        allocate27;
  logic [1:0]  kind27;
  logic [2:0]  index27;
  logic        write27;
  logic [11:0] location27;
  logic        charge27;
  logic        validated27;
  logic [1:0]  idle27;
  logic        victim27;
  logic [77:0] victim_value27;
  logic        forward_w1_27;
  logic        forward_s28_27;
  logic [23:0] base27;
  logic [27:0] refill27;
  logic [11:0] age27;
  logic        fixed27;
  logic        fixed_pass27;
  logic [1:0]  fixed_reason27;

  // The at-cap flags were built against the time held three cycles earlier, and the
  // time can advance by at most one tick since then, so this selects between two variants.
  assign tick27 = cfg_now != s27_now;
  assign hit27 = |s27_hit;

  always_comb begin
    logic [2:0] slot;
    slot = encode(s27_hit[7:0]);
    if (|s27_hit[15:8]) begin
      hit_location27 = {1'b1, encode(s27_hit[15:8]), 8'd0};
    end else begin
      hit_location27 = {1'b0, slot, slot[2] ? s27_bucket_b : s27_bucket_a};
    end
  end

  // Choose the slot for a new entry
  always_comb begin
    allocate27 = ~hit27 & s27_insert & ~s27_need_valid;
    if (s27_free_any) begin
      kind27 = KIND_FREE;
      index27 = s27_free_index;
    end else if (s27_cap_any[tick27]) begin
      kind27 = KIND_AT_CAP;
      index27 = s27_cap_index[tick27];
    end else if (s27_stash_free_any) begin
      kind27 = KIND_VICTIM;
      index27 = {1'b0, s27_victim_slot};
    end else begin
      kind27 = KIND_NO_ROOM;
      index27 = 3'd0;
    end
  end

  always_comb begin
    write27 = s27_valid & (hit27 | (allocate27 & (kind27 != KIND_NO_ROOM)));
    if (hit27) begin
      location27 = hit_location27;
    end else begin
      location27 = {1'b0, index27, index27[2] ? s27_bucket_b : s27_bucket_a};
    end
    victim27 = s27_valid & allocate27 & (kind27 == KIND_VICTIM);
    victim_value27 = {s27_victim_word, 1'b0, s27_bucket_a, 5'd0};
  end

  // New flags of the entry
  always_comb begin
    if (hit27) begin
      charge27 = ~(s27_need_valid & ~s27_hit_validated);
      validated27 = s27_hit_validated | (charge27 & s27_set_valid);
      idle27 = charge27 ? 2'd0 : s27_hit_idle;
    end else begin
      charge27 = 1'b1;
      validated27 = s27_set_valid;
      idle27 = 2'd0;
    end
  end

  // Replies that do not depend on the budget
  always_comb begin
    fixed27 = 1'b1;
    fixed_pass27 = 1'b0;
    fixed_reason27 = REASON_NOT_VALIDATED;
    if (hit27) begin
      fixed27 = s27_need_valid & ~s27_hit_validated;
    end else if (s27_need_valid) begin
      fixed_reason27 = REASON_NOT_VALIDATED;
    end else if (s27_insert) begin
      fixed27 = (kind27 == KIND_NO_ROOM);
      fixed_reason27 = REASON_NO_ROOM;
    end else begin
      fixed_pass27 = 1'b1;
      fixed_reason27 = REASON_NONE;
    end
  end

  // Budget forwarding and the refill since the stored timestamp
  assign forward_w1_27 = w1_valid & (w1_location == hit_location27);
  assign forward_s28_27 = s28_valid & s28_write & (s28_location == hit_location27);
  assign age27 = cfg_now - s27_hit_timestamp;

  always_comb begin
    if (hit27) begin
      base27 = forward_w1_27 ? w1_word[47:24] : s27_hit_budget;
      refill27 = {12'd0, cfg_rate} * {16'd0, age27};
    end else begin
      base27 = cfg_cap;
      refill27 = 28'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s28_valid <= 1'b0;
      s28_write <= 1'b0;
      victim_counter <= 2'd0;
    end else begin
      s28_valid <= s27_valid;
      s28_write <= write27;
      if (victim27) begin
        victim_counter <= victim_counter + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    s28_location <= location27;
    s28_bucket_a <= s27_bucket_a;
    s28_bucket_b <= s27_bucket_b;
    s28_fingerprint <= s27_fingerprint;
    s28_validated <= validated27;
    s28_idle <= idle27;
    s28_charge <= charge27;
    s28_forward <= hit27 & forward_s28_27;
    s28_base <= base27;
    s28_refill <= refill27;
    s28_length <= s27_length;
    s28_cap <= cfg_cap;
    s28_cap_less_length <= {1'b0, cfg_cap} - {9'd0, s27_length};
    s28_fixed <= fixed27;
    s28_fixed_pass <= fixed_pass27;
    s28_fixed_reason <= fixed_reason27;
    s28_added <= allocate27 & (kind27 == KIND_FREE);
  end

  assign stash_insert_valid = victim27;
  assign stash_insert_entry = s27_stash_free_entry;
  assign stash_insert_value = victim_value27;

  // Cycle 29: patch the image with the writes in flight, compare and allocate

  logic [7:0]       occupied26;
  logic [7:0]       validated26;
  logic [7:0]       match26;
  logic [7:0]       slot_by27;
  logic [7:0]       slot_by28;
  logic [7:0]       slot_by_w1;
  logic [7:0]       claimed26;
  logic [7:0]       cap_low26;
  logic [7:0]       cap_high26;
  logic [7:0][63:0] word26;
  logic             w1_full_now;
  logic             w1_full_next;

  logic [7:0]       stash_occupied26;
  logic [7:0]       stash_match26;
  logic [7:0]       stash_by27;
  logic [7:0]       stash_by28;
  logic [7:0]       victim_here26;
  logic             victim_match26;

  logic [15:0]      hit26;
  logic             hit_validated26;
  logic [1:0]       hit_idle26;
  logic [11:0]      hit_timestamp26;
  logic [23:0]      hit_budget26;

  logic [7:0]       free26;
  logic [7:0]       cap_low_candidates26;
  logic [7:0]       cap_high_candidates26;
  logic [1:0]       victim_start26;
  logic [1:0]       victim_slot26;
  logic [7:0]       stash_free26;

  // The word in the first write stage was stamped with the time that this request's
  // at-cap flags were built against, so its age is the tick variant itself.
  assign w1_full_now = {1'b0, w1_word[47:24]} >= {1'b0, cfg_cap};
  assign w1_full_next = {1'b0, w1_word[47:24]} + {9'd0, cfg_rate} >= {1'b0, cfg_cap};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [7:0]  bucket;
      logic [11:0] location;
      logic [59:0] rows;
      logic [59:0] rows_high;
      logic [29:0] total_low;
      logic [29:0] total_high;
      bucket = (j >= 4) ? s26_bucket_b : s26_bucket_a;
      location = {1'b0, 3'(j), bucket};
      slot_by27[j] = write27 & (location27 == location);
      slot_by28[j] = s28_valid & s28_write & (s28_location == location);
      slot_by_w1[j] = w1_valid & (w1_location == location);
      word26[j] = slot_by_w1[j] ? w1_word : s26_word[j];
      rows = compress(s26_check_sum[j], {1'b1, s26_check_carry[j], 1'b0}, {s26_check_third[j], 2'b00});
      total_low = rows[59:30] + rows[29:0];
      rows_high = compress(rows[59:30], rows[29:0], {14'd0, cfg_rate});
      total_high = rows_high[59:30] + rows_high[29:0];
      occupied26[j] = slot_by27[j] | slot_by28[j] | word26[j][63];
      claimed26[j] = slot_by27[j] | slot_by28[j];
      if (slot_by27[j]) begin
        validated26[j] = validated27;
        match26[j] = s27_fingerprint == s26_fingerprint;
      end else if (slot_by28[j]) begin
        validated26[j] = s28_validated;
        match26[j] = s28_fingerprint == s26_fingerprint;
      end else begin
        validated26[j] = word26[j][62];
        match26[j] = slot_by_w1[j] ? (w1_word[23:0] == s26_fingerprint) : s26_match[j];
      end
      cap_low26[j] = slot_by_w1[j] ? w1_full_now : ~total_low[29];
      cap_high26[j] = slot_by_w1[j] ? w1_full_next : ~total_high[29];
    end
  end

  // Stash, patched with the victim moved in this cycle and the updates in flight
  // At most one entry takes the victim, so its compare is made once.
  assign victim_match26 = s27_victim_word[63] & (s27_victim_word[23:0] == s26_fingerprint)
                          & (s27_bucket_a == s26_bucket_a);

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      stash_by27[e] = write27 & (location27 == {1'b1, 3'(e), 8'd0});
      stash_by28[e] = s28_valid & s28_write & (s28_location == {1'b1, 3'(e), 8'd0});
      victim_here26[e] = victim27 & (s27_stash_free_entry == 3'(e));
      stash_occupied26[e] = victim_here26[e] ? s27_victim_word[63] : stash[e][77];
      stash_match26[e] = victim_here26[e] ? victim_match26
                         : stash[e][77] & (stash[e][37:14] == s26_fingerprint)
                           & (stash[e][13] ? (stash[e][12:5] == s26_bucket_b) : (stash[e][12:5] == s26_bucket_a));
    end
  end

  // Select the fields of the hit entry
  // Flags and time written at cycle 30 or 31, the word in the first write stage and the victim's fields are the
  // same for every entry, so each is selected once behind the hits that take it.
  assign hit26 = {stash_match26, match26};

  always_comb begin
    logic hit_by27;
    logic hit_by28;
    logic hit_w1;
    logic hit_w1_budget;
    logic hit_victim;
    logic hit_victim_budget;
    hit_by27 = |(match26 & slot_by27) | |(stash_match26 & stash_by27);
    hit_by28 = |(match26 & ~slot_by27 & slot_by28) | |(stash_match26 & ~stash_by27 & stash_by28);
    hit_w1 = |(match26 & ~slot_by27 & ~slot_by28 & slot_by_w1);
    hit_w1_budget = |(match26 & slot_by_w1);
    hit_victim = |(stash_match26 & ~stash_by27 & ~stash_by28 & victim_here26);
    hit_victim_budget = |(stash_match26 & victim_here26);
    hit_validated26 = (hit_by27 & validated27) | (hit_by28 & s28_validated) | (hit_w1 & w1_word[62])
                      | (hit_victim & s27_victim_word[62]);
    hit_idle26 = ({2{hit_by27}} & idle27) | ({2{hit_by28}} & s28_idle) | ({2{hit_w1}} & w1_word[61:60])
                 | ({2{hit_victim}} & s27_victim_word[61:60]);
    hit_timestamp26 = ({12{hit_by27}} & cfg_now) | ({12{hit_by28}} & s25_now) | ({12{hit_w1}} & w1_word[59:48])
                      | ({12{hit_victim}} & s27_victim_word[59:48]);
    hit_budget26 = ({24{hit_w1_budget}} & w1_word[47:24]) | ({24{hit_victim_budget}} & s27_victim_word[47:24]);
    for (int j = 0; j < 8; j++) begin
      if (match26[j] && !slot_by_w1[j]) begin
        hit_budget26 = hit_budget26 | s26_word[j][47:24];
      end
      if (match26[j] && !slot_by27[j] && !slot_by28[j] && !slot_by_w1[j]) begin
        hit_validated26 = hit_validated26 | s26_word[j][62];
        hit_idle26 = hit_idle26 | s26_word[j][61:60];
        hit_timestamp26 = hit_timestamp26 | s26_word[j][59:48];
      end
    end
    for (int e = 0; e < 8; e++) begin
      if (stash_match26[e] && !victim_here26[e]) begin
        hit_budget26 = hit_budget26 | stash[e][61:38];
      end
      if (stash_match26[e] && !stash_by27[e] && !stash_by28[e] && !victim_here26[e]) begin
        hit_validated26 = hit_validated26 | stash[e][76];
        hit_idle26 = hit_idle26 | stash[e][75:74];
        hit_timestamp26 = hit_timestamp26 | stash[e][73:62];
      end
    end
  end

  // Candidates for a new entry, skipping the slots claimed by the two requests ahead
  assign free26 = ~occupied26;
  assign cap_low_candidates26 = occupied26 & ~validated26 & cap_low26 & ~claimed26;
  assign cap_high_candidates26 = occupied26 & ~validated26 & cap_high26 & ~claimed26;
  assign stash_free26 = ~stash_occupied26;
  assign victim_start26 = victim_counter + {1'b0, victim27};

  always_comb begin
    victim_slot26 = victim_start26;
    for (int k = 3; k >= 0; k--) begin
      if (!claimed26[{1'b0, victim_start26 + 2'(k)}]) begin
        victim_slot26 = victim_start26 + 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s27_valid <= 1'b0;
    end else begin
      s27_valid <= s26_valid;
    end
  end

  always_ff @(posedge clk) begin
    s27_bucket_a <= s26_bucket_a;
    s27_bucket_b <= s26_bucket_b;
    s27_fingerprint <= s26_fingerprint;
    s27_length <= s26_length;
    s27_insert <= s26_insert;
    s27_need_valid <= s26_need_valid;
    s27_set_valid <= s26_set_valid;
    s27_now <= s26_now;
    s27_hit <= hit26;
    s27_hit_validated <= hit_validated26;
    s27_hit_idle <= hit_idle26;
    s27_hit_timestamp <= hit_timestamp26;
    s27_hit_budget <= hit_budget26;
    s27_free_any <= |free26;
    s27_free_index <= first_set(free26);
    s27_cap_any <= {|cap_high_candidates26, |cap_low_candidates26};
    s27_cap_index <= {first_set(cap_high_candidates26), first_set(cap_low_candidates26)};
    s27_victim_slot <= victim_slot26;
    s27_stash_free_any <= |stash_free26;
    s27_stash_free_entry <= first_set(stash_free26);
    s27_victim_word <= slot_by_w1[{1'b0, victim_slot26}] ? w1_word : s26_word[{1'b0, victim_slot26}];
  end

  // Judge assertions only after the first reset, since a random start is not meaningful before it
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  // An address is stored at most once
  assert property (@(posedge clk) disable iff (rst || !checking) s26_valid |-> $onehot0(hit26))
    else $error("budget: address stored more than once, hits %b", hit26);

  // Cycle 31: charge, forwarding only from the request one cycle ahead

  logic [23:0] base28;
  logic [28:0] total28;
  logic [29:0] over_cap28;
  logic [29:0] after_length28;
  logic        capped28;
  logic        enough28;
  logic [23:0] budget28;
  logic        pass28;
  logic [1:0]  reason28;

  assign base28 = s28_forward ? w1_word[47:24] : s28_base;
  assign total28 = {5'd0, base28} + {1'b0, s28_refill};
  assign over_cap28 = {6'd0, s28_cap} - {1'b0, total28};
  assign after_length28 = {1'b0, total28} - {14'd0, s28_length};
  assign capped28 = over_cap28[29];

  always_comb begin
    if (capped28) begin
      enough28 = ~s28_cap_less_length[24];
      budget28 = enough28 & s28_charge ? s28_cap_less_length[23:0] : s28_cap;
    end else begin
      enough28 = ~after_length28[29];
      budget28 = enough28 & s28_charge ? after_length28[23:0] : total28[23:0];
    end
    if (s28_fixed) begin
      pass28 = s28_fixed_pass;
      reason28 = s28_fixed_reason;
    end else begin
      pass28 = enough28;
      reason28 = enough28 ? REASON_NONE : REASON_OVER_BUDGET;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      w1_valid <= 1'b0;
      w2_request <= 1'b0;
      w2_valid <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_pass <= 1'b0;
      rsp_reason <= REASON_NONE;
    end else begin
      w1_valid <= s28_valid & s28_write;
      w2_request <= rsp_valid;
      w2_valid <= w1_valid;
      rsp_valid <= s28_valid;
      rsp_pass <= s28_valid & pass28;
      rsp_reason <= s28_valid ? reason28 : REASON_NONE;
    end
  end

  // A charged word takes the time of cycle 30, which s25_now holds in every cycle
  always_ff @(posedge clk) begin
    w1_location <= s28_location;
    w1_bucket_a <= s28_bucket_a;
    w1_bucket_b <= s28_bucket_b;
    w1_word <= {1'b1, s28_validated, s28_idle, s25_now, budget28, s28_fingerprint};
    w2_location <= w1_location;
    w2_bucket_a <= w1_bucket_a;
    w2_bucket_b <= w1_bucket_b;
    w2_word <= w1_word;
  end

  // Stash entries take the charged word at the end of cycle 31
  assign stash_update_valid = s28_valid & s28_write & s28_location[11];
  assign stash_update_entry = s28_location[10:8];
  assign stash_update_word = {1'b1, s28_validated, s28_idle, s25_now, budget28, s28_fingerprint};
  assign entry_added = s28_valid & s28_write & s28_added;

  // Table writes leave from the first write stage. A write is dropped when the request one behind writes the
  // same macro row in the next cycle, so that one source sending every cycle leaves the macro's write port free.
  // Every later read of the row is patched from the newer write until it lands.
  logic w1_superseded;

  assign w1_superseded = s28_valid & s28_write & (s28_location == w1_location);
  assign table_write_valid = w1_valid & ~w1_location[11] & ~w1_superseded;
  assign table_write_index = w1_location[10:8];
  assign table_write_bucket = w1_location[7:0];
  assign table_write_word = w1_word;

  // Buckets in flight, for the background engine
  // The reply valid marks the request in the first write stage, so it serves as that stage's valid.
  assign stage_valid = {w2_request, rsp_valid, s28_valid, s27_valid, s26_valid, s25_valid};
  assign stage_bucket_a = {w2_bucket_a, w1_bucket_a, s28_bucket_a, s27_bucket_a, s26_bucket_a, s25_bucket_a};
  assign stage_bucket_b = {w2_bucket_b, w1_bucket_b, s28_bucket_b, s27_bucket_b, s26_bucket_b, s25_bucket_b};
  assign stage_fingerprint = {w2_word[23:0], w1_word[23:0], s28_fingerprint, s27_fingerprint, s26_fingerprint,
                              s25_fingerprint};

  // Table write issued one cycle earlier, dropped or not, which the engine's bank read in that cycle misses
  assign w2_write_valid = w2_valid & ~w2_location[11];
  assign w2_write_index = w2_location[10:8];
  assign w2_write_bucket = w2_location[7:0];
  assign w2_write_word = w2_word;

endmodule
