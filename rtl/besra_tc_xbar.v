// Load crossbar: rotation by bank, optional byte transpose, one register.
module besra_tc_xbar (
  input  wire         clk,
  input  wire         core_reset,
  input  wire [511:0] bank_read_data,   // bank k at [64k+63:64k]
  input  wire         read_valid,
  input  wire [1:0]   read_beat,
  input  wire [1:0]   read_offset,
  input  wire         read_column,
  output reg  [511:0] load_data,        // tile t at [64t+63:64t]
  output reg          load_valid,
  output reg  [1:0]   load_word
);

  reg          sram_valid;
  reg  [1:0]   sram_beat;
  reg  [1:0]   sram_rotation;
  reg          sram_column;
  wire [511:0] rotated;
  wire [511:0] transposed;

  // SRAM STAGE TAGS
  always @(posedge clk) begin
    if (core_reset) begin
      sram_valid <= 1'b0;
    end else begin
      sram_valid <= read_valid;
    end
  end

  always @(posedge clk) begin
    if (read_valid) begin
      sram_beat <= read_beat;
      sram_rotation <= read_column ? read_offset : read_beat;
      sram_column <= read_column;
    end
  end

  // ROTATION
  // Word i of the rotated set comes from bank (i + rotation) mod 8, where the
  // rotation is the beat in row mode and the offset in column mode.

  genvar i;
  genvar j;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_rotate
      localparam [2:0] BANK0 = i;
      localparam [2:0] BANK1 = i + 1;
      localparam [2:0] BANK2 = i + 2;
      localparam [2:0] BANK3 = i + 3;
      wire [63:0] word0 = bank_read_data[64*BANK0 +: 64];
      wire [63:0] word1 = bank_read_data[64*BANK1 +: 64];
      wire [63:0] word2 = bank_read_data[64*BANK2 +: 64];
      wire [63:0] word3 = bank_read_data[64*BANK3 +: 64];

      assign rotated[64*i +: 64] = sram_rotation[1] ? (sram_rotation[0] ? word3 : word2) : (sram_rotation[0] ? word1 : word0);
    end
  endgenerate

  // TRANSPOSE
  // In column mode byte j of tile t's word is byte t of rotated word j.
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_tile
      for (j = 0; j < 8; j = j + 1) begin : g_byte
        assign transposed[64*i + 8*j +: 8] = rotated[64*j + 8*i +: 8];
      end
    end
  endgenerate

  // CROSSBAR REGISTER
  always @(posedge clk) begin
    if (sram_valid) begin
      load_data <= sram_column ? transposed : rotated;
      load_word <= sram_beat;
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= sram_valid;
    end
  end

endmodule
