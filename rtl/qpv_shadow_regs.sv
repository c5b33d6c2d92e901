// Shadow configuration registers

module qpv_shadow_regs
  import qpv_pkg::*;
(
  input  logic        ring_clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [15:0] write_data,
  output logic [15:0] read_data,
  output logic        writable,
  output config_t     shadow
);

  logic load;
  logic gated_clk;

  // Decode the writable range
  assign writable = (address >= ADDR_KEY0 && address <= ADDR_SERVER_PORT + 8'd3)
                 || (address >= ADDR_REFLECT_PORT && address <= ADDR_SEED + 8'd1)
                 || address == ADDR_CONTROL;

  // Write one word through a gated clock
  assign load = rst || write_enable;

  qpv_clock_gate u_gate (
    .clk       (ring_clk),
    .enable    (load),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      shadow <= CONFIG_RESET;
    end else if (write_enable) begin
      for (int word = 0; word < 8; word++) begin
        if (address == ADDR_KEY0 + 8'(word)) begin
          shadow.key0[16*word +: 16] <= write_data;
        end
        if (address == ADDR_KEY1 + 8'(word)) begin
          shadow.key1[16*word +: 16] <= write_data;
        end
        if (address == ADDR_REFLECT_PORT + 8'(word)) begin
          shadow.reflect_ports[16*word +: 16] <= write_data;
        end
      end
      for (int word = 0; word < 4; word++) begin
        if (address == ADDR_SERVER_PORT + 8'(word)) begin
          shadow.server_ports[16*word +: 16] <= write_data;
        end
      end
      case (address)
        ADDR_NONCE_LEN: shadow.nonce_len <= write_data[3:0];
        ADDR_TICK_CYCLES: shadow.tick_cycles <= write_data;
        ADDR_LIFETIME: shadow.lifetime[15:0] <= write_data;
        ADDR_LIFETIME + 8'd1: shadow.lifetime[31:16] <= write_data;
        ADDR_RATE: shadow.rate <= write_data;
        ADDR_CAP: shadow.cap[15:0] <= write_data;
        ADDR_CAP + 8'd1: shadow.cap[23:16] <= write_data[7:0];
        ADDR_AGE: shadow.age <= write_data[7:0];
        ADDR_SEED: shadow.seed[15:0] <= write_data;
        ADDR_SEED + 8'd1: shadow.seed[31:16] <= write_data;
        ADDR_CONTROL: shadow.drop_malformed <= write_data[0];
        default: begin
        end
      endcase
    end
  end

  // Read one word
  always_comb begin
    read_data = 16'd0;
    for (int word = 0; word < 8; word++) begin
      if (address == ADDR_KEY0 + 8'(word)) begin
        read_data = shadow.key0[16*word +: 16];
      end
      if (address == ADDR_KEY1 + 8'(word)) begin
        read_data = shadow.key1[16*word +: 16];
      end
      if (address == ADDR_REFLECT_PORT + 8'(word)) begin
        read_data = shadow.reflect_ports[16*word +: 16];
      end
    end
    for (int word = 0; word < 4; word++) begin
      if (address == ADDR_SERVER_PORT + 8'(word)) begin
        read_data = shadow.server_ports[16*word +: 16];
      end
    end
    case (address)
      ADDR_NONCE_LEN: read_data = {12'd0, shadow.nonce_len};
      ADDR_TICK_CYCLES: read_data = shadow.tick_cycles;
      ADDR_LIFETIME: read_data = shadow.lifetime[15:0];
      ADDR_LIFETIME + 8'd1: read_data = shadow.lifetime[31:16];
      ADDR_RATE: read_data = shadow.rate;
      ADDR_CAP: read_data = shadow.cap[15:0];
      ADDR_CAP + 8'd1: read_data = {8'd0, shadow.cap[23:16]};
      ADDR_AGE: read_data = {8'd0, shadow.age};
      ADDR_SEED: read_data = shadow.seed[15:0];
      ADDR_SEED + 8'd1: read_data = shadow.seed[31:16];
      ADDR_CONTROL: read_data = {15'd0, shadow.drop_malformed};
      default: begin
      end
    endcase
  end

endmodule
