// Configuration ring node

module qpv_ring_node
  import qpv_pkg::*;
(
  input  logic        ring_clk,
  input  logic        rst,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  input  logic        ready,
  input  logic        alarm,
  input  logic [9:0]  sensor_code,
  input  logic        uncommitted,
  input  logic        commit_busy,
  output logic        commit_start,

  output logic        shadow_write,
  output logic [7:0]  shadow_address,
  output logic [15:0] shadow_write_data,
  input  logic [15:0] shadow_read_data,
  input  logic        shadow_writable,

  output logic        read_req,
  output logic [3:0]  read_select,
  input  logic        read_ack,
  input  logic [31:0] read_value
);

  typedef struct packed {
    logic valid;
    logic header;
    logic serve;
    logic error;
    logic core;
    logic [15:0] data;
  } word_t;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_WAIT,
    READ_RELEASE
  } read_state_t;

  word_t stage [NODE_DELAY];
  logic core_ready;
  logic after_header;
  logic first_is_header;

  logic frame;
  logic [1:0] op;
  logic done;
  logic [3:0] hop;
  logic [7:0] address;
  logic active;
  logic serve;
  logic is_read;
  logic is_write;
  logic is_core;
  logic [3:0] core_select;
  logic early_error;
  logic core_start;
  logic [15:0] local_value;
  logic [15:0] header_out;

  read_state_t read_state;
  logic acknowledged;
  logic read_done;
  logic [15:0] read_low;
  logic [15:0] counter_high;
  logic last_core;
  logic last_ok;

  // Synchronize the core's ready
  qpv_sync u_ready_sync (
    .clk (ring_clk),
    .rst (rst),
    .d   (ready),
    .q   (core_ready)
  );

  // Tell headers from data
  assign first_is_header = stage[0].valid && !after_header;

  always_ff @(posedge ring_clk) begin
    after_header <= first_is_header;
    if (rst) begin
      after_header <= 1'b0;
    end
  end

  // Decode a header whose data word follows
  assign frame = stage[1].header && stage[0].valid;
  assign op = stage[1].data[15:14];
  assign done = stage[1].data[13];
  assign hop = stage[1].data[11:8];
  assign address = stage[1].data[7:0];
  assign active = frame && !done && (op == RING_OP_READ || op == RING_OP_WRITE);
  assign serve = active && hop == 4'd0;
  assign is_read = serve && op == RING_OP_READ;
  assign is_write = serve && op == RING_OP_WRITE;

  // Find the registers that live in the core
  assign is_core = (address[7:4] == ADDR_COUNTER[7:4] && !address[0])
                || address == ADDR_TABLE_ENTRIES
                || address == ADDR_STASH_ENTRIES;

  always_comb begin
    if (address == ADDR_TABLE_ENTRIES) begin
      core_select = SELECT_TABLE_ENTRIES;
    end else if (address == ADDR_STASH_ENTRIES) begin
      core_select = SELECT_STASH_ENTRIES;
    end else begin
      core_select = {1'b0, address[3:1]};
    end
  end

  // Serve writes, commits and core read starts
  assign shadow_address = address;
  assign shadow_write_data = stage[0].data;
  assign shadow_write = is_write && !commit_busy && address != ADDR_COMMIT && shadow_writable;
  assign commit_start = is_write && !commit_busy && address == ADDR_COMMIT && core_ready;
  assign core_start = is_read && is_core && core_ready && read_state == READ_IDLE;

  always_comb begin
    early_error = 1'b0;
    if (is_write) begin
      early_error = commit_busy || (address == ADDR_COMMIT && !core_ready);
    end else if (is_read && is_core) begin
      early_error = !core_start;
    end
  end

  // Read the local registers
  always_comb begin
    local_value = 16'd0;
    if (shadow_writable) begin
      local_value = shadow_read_data;
    end
    case (address)
      ADDR_ID: local_value = RING_ID;
      ADDR_STATUS: local_value = {12'd0, commit_busy, uncommitted, alarm, core_ready};
      ADDR_SENSOR: local_value = {6'd0, sensor_code};
      default: begin
      end
    endcase
    if (address[7:4] == ADDR_COUNTER[7:4] && address[0]) begin
      local_value = counter_high;
    end
  end

  // Shift the words through the node
  // Hop, served flags and local read data are applied one stage in, and done, error and
  // core read data at the output, where the core's acknowledge is known.
  always_ff @(posedge ring_clk) begin
    stage[0] <= '{valid: ring_in_valid, header: 1'b0, serve: 1'b0, error: 1'b0, core: 1'b0,
                  data: ring_in_data};
    stage[1] <= stage[0];
    stage[1].header <= first_is_header;
    if (stage[1].header && is_read) begin
      stage[1].data <= local_value;
    end
    stage[2] <= stage[1];
    if (active && !serve) begin
      stage[2].data[11:8] <= hop - 4'd1;
    end
    stage[2].serve <= serve;
    stage[2].error <= early_error;
    stage[2].core <= core_start;
    for (int index = 3; index < NODE_DELAY; index++) begin
      stage[index] <= stage[index-1];
    end
    if (stage[NODE_DELAY-2].header && stage[NODE_DELAY-2].serve) begin
      stage[NODE_DELAY-1].data <= header_out;
    end else if (last_core) begin
      stage[NODE_DELAY-1].data <= last_ok ? read_low : 16'd0;
    end
    if (rst) begin
      for (int index = 0; index < NODE_DELAY; index++) begin
        stage[index].valid <= 1'b0;
        stage[index].header <= 1'b0;
      end
    end
  end

  // Finish a served header at the output
  always_comb begin
    header_out = stage[NODE_DELAY-2].data;
    header_out[13] = 1'b1;
    header_out[12] = header_out[12] || stage[NODE_DELAY-2].error
                  || (stage[NODE_DELAY-2].core && !read_done);
  end

  always_ff @(posedge ring_clk) begin
    last_core <= stage[NODE_DELAY-2].header && stage[NODE_DELAY-2].core;
    last_ok <= read_done;
    if (rst) begin
      last_core <= 1'b0;
    end
  end

  assign ring_out_valid = stage[NODE_DELAY-1].valid;
  assign ring_out_data = stage[NODE_DELAY-1].data;

  // Synchronize the core's acknowledge
  qpv_sync u_ack_sync (
    .clk (ring_clk),
    .rst (rst),
    .d   (read_ack),
    .q   (acknowledged)
  );

  // Run the core read handshake
  // The value from the core is stable while its acknowledge is high.
  always_ff @(posedge ring_clk) begin
    case (read_state)
      READ_IDLE: begin
        if (core_start) begin
          read_state <= READ_WAIT;
          read_req <= 1'b1;
          read_select <= core_select;
          read_done <= 1'b0;
        end
      end
      READ_WAIT: begin
        if (acknowledged) begin
          read_state <= READ_RELEASE;
          read_req <= 1'b0;
          read_done <= 1'b1;
          read_low <= read_value[15:0];
          if (!read_select[3]) begin
            counter_high <= read_value[31:16];
          end
        end
      end
      default: begin
        if (!acknowledged) begin
          read_state <= READ_IDLE;
        end
      end
    endcase
    if (rst) begin
      read_state <= READ_IDLE;
      read_req <= 1'b0;
      read_done <= 1'b0;
      counter_high <= 16'd0;
    end
  end

endmodule
