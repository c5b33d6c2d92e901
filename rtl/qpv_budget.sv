// Budget partition

module qpv_budget (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         bud_req_valid,
  input  logic [127:0] bud_req_addr,
  input  logic [15:0]  bud_req_length,
  input  logic         bud_req_insert,
  input  logic         bud_req_need_valid,
  input  logic         bud_req_set_valid,

  input  logic [15:0]  bud_cfg_rate,
  input  logic [23:0]  bud_cfg_cap,
  input  logic [11:0]  bud_cfg_now,
  input  logic [1:0]   bud_cfg_age_unval,
  input  logic [1:0]   bud_cfg_age_val,
  input  logic [3:0]   bud_cfg_age_shift,
  input  logic [31:0]  bud_cfg_seed,

  output logic         bud_rsp_valid,
  output logic         bud_rsp_pass,
  output logic [1:0]   bud_rsp_reason,
  output logic         bud_stat_ready,
  output logic [11:0]  bud_stat_entries,
  output logic [3:0]   bud_stat_stash
);

  // Scan chains are stitched after synthesis
  assign scan_out = 4'd0;

  // Port registers
  logic         req_valid;
  logic [15:0]  req_length;
  logic         req_insert;
  logic         req_need_valid;
  logic         req_set_valid;
  logic [15:0]  cfg_rate;
  logic [23:0]  cfg_cap;
  logic [11:0]  cfg_now;
  logic [1:0]   cfg_age_unval;
  logic [1:0]   cfg_age_val;
  logic [3:0]   cfg_age_shift;
  logic [31:0]  cfg_seed;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= bud_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    req_length <= bud_req_length;
    req_insert <= bud_req_insert;
    req_need_valid <= bud_req_need_valid;
    req_set_valid <= bud_req_set_valid;
    cfg_rate <= bud_cfg_rate;
    cfg_cap <= bud_cfg_cap;
    cfg_now <= bud_cfg_now;
    cfg_age_unval <= bud_cfg_age_unval;
    cfg_age_val <= bud_cfg_age_val;
    cfg_age_shift <= bud_cfg_age_shift;
    cfg_seed <= bud_cfg_seed;
  end

  // Table clear, one row of every macro a cycle
  logic       clearing;
  logic [6:0] clear_row;
  logic       clear_last;
  logic [31:0] seed;

  assign clear_last = clearing & (clear_row == 7'd127);

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      bud_stat_ready <= 1'b0;
    end else begin
      if (clear_last) begin
        clearing <= 1'b0;
      end
      bud_stat_ready <= ~clearing | clear_last;
    end
  end

  // Step the clear row behind its own clock gate
  logic clear_clk;

  qpv_clock_gate u_clear_gate (
    .clk       (clk),
    .enable    (rst | clearing),
    .test_mode (test_mode),
    .gated_clk (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (rst) begin
      clear_row <= 7'd0;
    end else begin
      clear_row <= clear_row + 7'd1;
    end
  end

  // The seed is taken only while the table is empty, so stored entries stay reachable
  logic seed_clk;

  qpv_clock_gate u_seed_gate (
    .clk       (clk),
    .enable    (clearing),
    .test_mode (test_mode),
    .gated_clk (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    seed <= cfg_seed;
  end

  // Hash of the request, whose first round comes before its input register
  logic [7:0]  bucket_a;
  logic [7:0]  bucket_b;
  logic [23:0] fingerprint;

  qpv_budget_hash u_hash (
    .clk         (clk),
    .address     (bud_req_addr),
    .seed        (seed),
    .bucket_a    (bucket_a),
    .fingerprint (fingerprint),
    .bucket_b    (bucket_b)
  );

  // Lookup pipeline
  logic              request_read;
  logic [15:0][63:0] sram_read_data;
  logic [7:0][77:0]  stash;
  logic              table_write_valid;
  logic [2:0]        table_write_index;
  logic [7:0]        table_write_bucket;
  logic [63:0]       table_write_word;
  logic              stash_insert_valid;
  logic [2:0]        stash_insert_entry;
  logic [77:0]       stash_insert_value;
  logic              stash_update_valid;
  logic [2:0]        stash_update_entry;
  logic [63:0]       stash_update_word;
  logic [5:0]        stage_valid;
  logic [5:0][7:0]   stage_bucket_a;
  logic [5:0][7:0]   stage_bucket_b;
  logic [5:0][23:0]  stage_fingerprint;
  logic              w2_write_valid;
  logic [2:0]        w2_write_index;
  logic [7:0]        w2_write_bucket;
  logic [63:0]       w2_write_word;
  logic              lookup_entry_added;

  qpv_budget_lookup u_lookup (
    .clk                (clk),
    .rst                (rst),
    .req_valid          (req_valid),
    .req_bucket_a       (bucket_a),
    .req_bucket_b       (bucket_b),
    .req_fingerprint    (fingerprint),
    .req_length         (req_length),
    .req_insert         (req_insert),
    .req_need_valid     (req_need_valid),
    .req_set_valid      (req_set_valid),
    .req_read           (request_read),
    .cfg_rate           (cfg_rate),
    .cfg_cap            (cfg_cap),
    .cfg_now            (cfg_now),
    .sram_read_data     (sram_read_data),
    .stash              (stash),
    .table_write_valid  (table_write_valid),
    .table_write_index  (table_write_index),
    .table_write_bucket (table_write_bucket),
    .table_write_word   (table_write_word),
    .stash_insert_valid (stash_insert_valid),
    .stash_insert_entry (stash_insert_entry),
    .stash_insert_value (stash_insert_value),
    .stash_update_valid (stash_update_valid),
    .stash_update_entry (stash_update_entry),
    .stash_update_word  (stash_update_word),
    .stage_valid        (stage_valid),
    .stage_bucket_a     (stage_bucket_a),
    .stage_bucket_b     (stage_bucket_b),
    .stage_fingerprint  (stage_fingerprint),
    .w2_write_valid     (w2_write_valid),
    .w2_write_index     (w2_write_index),
    .w2_write_bucket    (w2_write_bucket),
    .w2_write_word      (w2_write_word),
    .entry_added        (lookup_entry_added),
    .rsp_valid          (bud_rsp_valid),
    .rsp_pass           (bud_rsp_pass),
    .rsp_reason         (bud_rsp_reason)
  );

  // Banks read by the request, indexed by {way, bank}
  logic [3:0] bank_busy;

  assign bank_busy[0] = request_read & ~bucket_a[7];
  assign bank_busy[1] = request_read & bucket_a[7];
  assign bank_busy[2] = request_read & ~bucket_b[7];
  assign bank_busy[3] = request_read & bucket_b[7];

  // Background engine
  logic              engine_read_valid;
  logic              engine_read_way;
  logic              engine_read_bank;
  logic [6:0]        engine_read_row;
  logic              engine_write_valid;
  logic              engine_write_way;
  logic              engine_write_bank;
  logic [6:0]        engine_write_row;
  logic [3:0]        engine_write_mask;
  logic [3:0][63:0]  engine_write_word;
  logic              engine_stash_valid;
  logic [2:0]        engine_stash_entry;
  logic [77:0]       engine_stash_value;
  logic              engine_entry_added;
  logic [2:0]        engine_entries_freed;

  qpv_budget_engine u_engine (
    .clk               (clk),
    .rst               (rst),
    .enable            (~clearing),
    .test_mode         (test_mode),
    .cfg_rate          (cfg_rate),
    .cfg_cap           (cfg_cap),
    .cfg_now           (cfg_now),
    .cfg_age_unval     (cfg_age_unval),
    .cfg_age_val       (cfg_age_val),
    .cfg_age_shift     (cfg_age_shift),
    .stash             (stash),
    .stage_valid       (stage_valid),
    .stage_bucket_a    (stage_bucket_a),
    .stage_bucket_b    (stage_bucket_b),
    .stage_fingerprint (stage_fingerprint),
    .w2_write_valid    (w2_write_valid),
    .w2_write_index    (w2_write_index),
    .w2_write_bucket   (w2_write_bucket),
    .w2_write_word     (w2_write_word),
    .bank_busy         (bank_busy),
    .request_row_a     (bucket_a[6:0]),
    .request_row_b     (bucket_b[6:0]),
    .table_write_valid (table_write_valid),
    .table_write_index (table_write_index),
    .table_write_bucket (table_write_bucket),
    .sram_read_data    (sram_read_data),
    .read_valid        (engine_read_valid),
    .read_way          (engine_read_way),
    .read_bank         (engine_read_bank),
    .read_row          (engine_read_row),
    .write_valid       (engine_write_valid),
    .write_way         (engine_write_way),
    .write_bank        (engine_write_bank),
    .write_row         (engine_write_row),
    .write_mask        (engine_write_mask),
    .write_word        (engine_write_word),
    .stash_write_valid (engine_stash_valid),
    .stash_write_entry (engine_stash_entry),
    .stash_write_value (engine_stash_value),
    .entry_added       (engine_entry_added),
    .entries_freed     (engine_entries_freed)
  );

  // Write data of each macro. The engine holds zeros while the table is cleared, and it never writes a
  // macro that the lookup writes in the same cycle.
  logic [15:0][63:0] macro_write_data;

  // Table macros: way A is 0 to 7, way B is 8 to 15, four slots per bank
  for (genvar m = 0; m < 16; m++) begin : g_macro
    localparam logic WAY = (m / 8) == 1;
    localparam logic BANK = ((m / 4) % 2) == 1;
    localparam logic [1:0] SLOT = 2'(m % 4);

    logic        request_here;
    logic        engine_read_here;
    logic        lookup_write_here;
    logic        engine_write_here;
    logic        read_enable;
    logic [6:0]  read_address;
    logic        write_enable;
    logic [6:0]  write_address;

    assign request_here = bank_busy[{WAY, BANK}];
    assign engine_read_here = engine_read_valid & (engine_read_way == WAY) & (engine_read_bank == BANK);
    assign read_enable = request_here | engine_read_here;
    assign read_address = request_here ? (WAY ? bucket_b[6:0] : bucket_a[6:0]) : engine_read_row;

    assign lookup_write_here = table_write_valid & (table_write_index == {WAY, SLOT})
                               & (table_write_bucket[7] == BANK);
    assign engine_write_here = engine_write_valid & (engine_write_way == WAY) & (engine_write_bank == BANK)
                               & engine_write_mask[SLOT];
    assign write_enable = clearing | lookup_write_here | engine_write_here;
    assign macro_write_data[m] = lookup_write_here ? table_write_word : engine_write_word[SLOT];

    always_comb begin
      if (clearing) begin
        write_address = clear_row;
      end else if (lookup_write_here) begin
        write_address = table_write_bucket[6:0];
      end else begin
        write_address = engine_write_row;
      end
    end

    qpv_sram_128x64 u_sram (
      .clk           (clk),
      .test_mode     (test_mode),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (sram_read_data[m]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (macro_write_data[m]),
      .write_mask    ({64{1'b1}})
    );
  end

  // Stash entries, each changed by at most one writer in a cycle
  // Each entry has its own clock gates, so an entry that no writer takes needs no hold path. The home bucket and
  // move count have a gate of their own, because the update leaves them. Reset clears only the occupied flag,
  // because no reader looks at the other fields of a free entry.
  for (genvar e = 0; e < 8; e++) begin : g_stash
    logic        insert_here;
    logic        update_here;
    logic        engine_here;
    logic        word_clk;
    logic        home_clk;
    logic [63:0] word;
    logic [13:0] home;

    assign insert_here = stash_insert_valid & (stash_insert_entry == 3'(e));
    assign update_here = stash_update_valid & (stash_update_entry == 3'(e));
    assign engine_here = engine_stash_valid & (engine_stash_entry == 3'(e));

    qpv_clock_gate u_word_gate (
      .clk       (clk),
      .enable    (rst | insert_here | update_here | engine_here),
      .test_mode (test_mode),
      .gated_clk (word_clk)
    );

    qpv_clock_gate u_home_gate (
      .clk       (clk),
      .enable    (insert_here | (engine_here & ~update_here)),
      .test_mode (test_mode),
      .gated_clk (home_clk)
    );

    always_ff @(posedge word_clk) begin
      if (insert_here) begin
        word <= stash_insert_value[77:14];
      end else if (update_here) begin
        word <= stash_update_word;
      end else begin
        word <= engine_stash_value[77:14];
      end
      if (rst) begin
        word[63] <= 1'b0;
      end
    end

    always_ff @(posedge home_clk) begin
      if (insert_here) begin
        home <= stash_insert_value[13:0];
      end else begin
        home <= engine_stash_value[13:0];
      end
    end

    assign stash[e] = {word, home};
  end

  // Occupancy counts
  logic [3:0] stash_count;

  always_comb begin
    stash_count = 4'd0;
    for (int e = 0; e < 8; e++) begin
      stash_count = stash_count + {3'd0, stash[e][77]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bud_stat_entries <= 12'd0;
      bud_stat_stash <= 4'd0;
    end else begin
      bud_stat_entries <= bud_stat_entries + {11'd0, lookup_entry_added} + {11'd0, engine_entry_added}
                          - {9'd0, engine_entries_freed};
      bud_stat_stash <= stash_count;
    end
  end

  // Judge assertions only after the first reset, since a random start is not meaningful before it
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  // Requests only arrive once the table is cleared
  assert property (@(posedge clk) disable iff (rst || !checking) bud_req_valid |-> bud_stat_ready)
    else $error("budget: request while the table is being cleared");

  // Stash writers never meet on one entry
  assert property (@(posedge clk) disable iff (rst || !checking)
                   !(stash_insert_valid && stash_update_valid && stash_insert_entry == stash_update_entry)
                   && !(stash_insert_valid && engine_stash_valid && stash_insert_entry == engine_stash_entry)
                   && !(stash_update_valid && engine_stash_valid && stash_update_entry == engine_stash_entry))
    else $error("budget: two writers on one stash entry");

endmodule
