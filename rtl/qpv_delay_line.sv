// Delay line

module qpv_delay_line
  import qpv_pkg::*;
(
  input  logic  clk,
  input  logic  rst,
  input  beat_t dispatch_beat,
  input  logic  dispatch_checked,
  input  logic  dispatch_discard,

  output beat_t read_beat,
  output logic  read_checked,
  output logic  read_discard,
  output logic  armed
);

  localparam int WORD_BITS = 64 * DELAY_MACROS;
  localparam int USED_BITS = BEAT_BITS + 2;

  // Rows are read back 29 edges after their write. The read data then lands in cycle 33,
  // one cycle before the egress port register.
  localparam int READ_LAG = CYCLE_EGRESS - 5;
  localparam logic [5:0] READ_START = 6'(DELAY_ROWS - READ_LAG);

  logic [USED_BITS-1:0] haul_row;
  logic [USED_BITS-1:0] write_row;
  logic [5:0] write_address;
  logic [5:0] read_address;
  logic [4:0] arm_count;
  logic [WORD_BITS-1:0] write_word;
  logic [WORD_BITS-1:0] read_word;

  // Haul register between the spine and the macros
  // The stream takes two cycles from the dispatch register to the macros, since one register
  // could not reach them across the die without a repeater on every bit. The row packs discard,
  // checked and the beat, so its three top bits are discard, checked and valid.
  always_ff @(posedge clk) begin
    haul_row <= {dispatch_discard, dispatch_checked, dispatch_beat};
    if (rst) begin
      haul_row[USED_BITS-1 -: 3] <= 3'b000;
    end
  end

  // Write register beside the macros
  always_ff @(posedge clk) begin
    write_row <= haul_row;
    if (rst) begin
      write_row[USED_BITS-1 -: 3] <= 3'b000;
    end
  end

  // Advance both pointers every cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      write_address <= 6'd0;
      read_address <= READ_START;
    end else begin
      write_address <= write_address + 6'd1;
      read_address <= read_address + 6'd1;
    end
  end

  // Arm the egress once the rows read were written after the reset
  always_ff @(posedge clk) begin
    if (rst) begin
      arm_count <= 5'd0;
    end else if (arm_count != 5'(READ_LAG + 1)) begin
      arm_count <= arm_count + 5'd1;
    end
  end

  assign armed = arm_count == 5'(READ_LAG + 1);

  // Fill the word
  assign write_word = {{(WORD_BITS - USED_BITS){1'b0}}, write_row};

  // Macros
  for (genvar m = 0; m < DELAY_MACROS; m++) begin : g_macro
    qpv_sram_64x64 u_sram (
      .clk           (clk),
      .write_enable  (1'b1),
      .write_address (write_address),
      .write_data    (write_word[64*m +: 64]),
      .write_mask    ({64{1'b1}}),
      .read_enable   (1'b1),
      .read_address  (read_address),
      .read_data     (read_word[64*m +: 64])
    );
  end

  // Unpack the word
  assign read_beat = read_word[BEAT_BITS-1:0];
  assign read_checked = read_word[BEAT_BITS];
  assign read_discard = read_word[BEAT_BITS+1];

endmodule
