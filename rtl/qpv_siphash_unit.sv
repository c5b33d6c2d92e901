// SipHash round unit

module qpv_siphash_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  // Packet from the message builder
  input  logic         load,
  input  logic         load_run,
  input  logic         load_may_run,
  input  logic [255:0] load_state,
  input  logic [63:0]  load_message0,
  input  logic [63:0]  load_message1,
  input  logic [63:0]  load_message2,
  input  logic [2:0]   load_class,
  input  logic [1:0]   load_kind,
  input  logic         load_forced_fail,
  input  logic [63:0]  load_tag,
  input  logic [31:0]  load_issue,
  input  logic [127:0] load_addr,
  input  logic [15:0]  load_length,

  // Packet in its last round
  output logic         last_round,
  output logic [5:0]   last_pick,
  output logic [63:0]  fold_mix,
  output logic [63:0]  fold_sum,
  output logic [2:0]   packet_class,
  output logic [1:0]   packet_kind,
  output logic         packet_forced_fail,
  output logic [63:0]  packet_tag,
  output logic [31:0]  packet_issue,
  output logic [127:0] packet_addr,
  output logic [15:0]  packet_length
);

  localparam logic [63:0] LENGTH_WORD = 64'h1800_0000_0000_0000;

  logic [11:0] round;
  logic        busy;
  logic        run;
  logic [63:0] v0;
  logic [63:0] v1;
  logic [63:0] v2;
  logic [63:0] v3;
  logic [63:0] word0;
  logic [63:0] word1;
  logic [63:0] word2;

  // Round sequence, bit r set while round r + 1 is computed
  always_ff @(posedge clk) begin
    if (rst) begin
      round <= '0;
    end else begin
      round <= {round[10:0], load};
    end
  end

  assign busy = |round;
  assign last_round = round[11];

  // Copies of the last round bit for the result multiplexers
  // Each copy picks one group of the packet's fields, so no copy drives more than 64 multiplexers.
  always_ff @(posedge clk) begin
    if (rst) begin
      last_pick <= '0;
    end else begin
      last_pick <= {6{round[10]}};
    end
  end

  // Packet fields and message words
  logic packet_clk;

  qpv_clock_gate u_packet_gate (
    .clk       (clk),
    .enable    (load),
    .test_mode (test_mode),
    .gated_clk (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    run <= load_run;
    word0 <= load_message0;
    word1 <= load_message1;
    word2 <= load_message2;
    packet_class <= load_class;
    packet_kind <= load_kind;
    packet_forced_fail <= load_forced_fail;
    packet_tag <= load_tag;
    packet_issue <= load_issue;
    packet_addr <= load_addr;
    packet_length <= load_length;
  end

  // Word masks after rounds 2, 4, 6 and 8
  logic [63:0] mask0;
  logic [63:0] mask3;
  logic [7:0]  mask2;

  always_comb begin
    mask0 = ({64{round[1]}} & word0)
          | ({64{round[3]}} & word1)
          | ({64{round[5]}} & word2)
          | ({64{round[7]}} & LENGTH_WORD);
    mask3 = ({64{round[1]}} & word1)
          | ({64{round[3]}} & word2)
          | ({64{round[5]}} & LENGTH_WORD);
    mask2 = {8{round[7]}};
  end

  // Round datapath
  logic [63:0] next_v0;
  logic [63:0] next_v1;
  logic [63:0] next_v2;
  logic [63:0] next_v3;

  qpv_siphash_round u_round (
    .v0_in    (v0),
    .v1_in    (v1),
    .v2_in    (v2),
    .v3_in    (v3),
    .mask0    (mask0),
    .mask2    (mask2),
    .mask3    (mask3),
    .v0_out   (next_v0),
    .v1_out   (next_v1),
    .v2_out   (next_v2),
    .v3_out   (next_v3),
    .fold_mix (fold_mix),
    .fold_sum (fold_sum)
  );

  // State, clocked only while a tag is computed
  // A new packet can load in the cycle of the last round of the one before, whose fold leaves through
  // the fold outputs in that cycle, so the load wins. The load opens the gate for every packet that may
  // need a tag, an Initial or a short header, because the exact run bit settles too late for the gate's
  // enable. A state loaded without a run is never read, since such a packet's check ignores the tag.
  logic state_clk;

  qpv_clock_gate u_state_gate (
    .clk       (clk),
    .enable    ((load & load_may_run) | (busy & run)),
    .test_mode (test_mode),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (load) begin
      {v0, v1, v2, v3} <= load_state;
    end else begin
      v0 <= next_v0;
      v1 <= next_v1;
      v2 <= next_v2;
      v3 <= next_v3;
    end
  end

  // Judge assertions only after the first reset, since a random start is not meaningful before it
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  // Loads come at least twelve cycles apart, so a unit is idle or in its last round when it loads
  always_ff @(posedge clk) begin
    if (!rst && checking) begin
      assert (!(load && (|round[10:0])))
        else $error("round unit loaded while busy");
    end
  end

endmodule
