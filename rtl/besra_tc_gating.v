// Per-tile root clock gates and the activity that opens them.
module besra_tc_gating (
  input  wire       clk_core,
  input  wire       core_reset,
  input  wire [7:0] tile_reset_n,
  input  wire       hold,
  input  wire       hold_registered,
  input  wire       vec_valid,
  input  wire       load_valid,
  input  wire       scan_en,
  input  wire       test_mode,
  output wire [7:0] tile_clk
);

  reg  [3:0] vector_timer;
  reg  [1:0] load_timer;
  wire       advance;
  wire       tile_active;
  wire       test_enable;

  // VECTOR ACTIVITY
  // A vector needs ten edges after T0 captures it to leave T9 and clear the
  // tile's valid bits. The timer counts only edges on which the vector path
  // moves, and gives two edges of margin.
  assign advance = ~hold_registered;

  always @(posedge clk_core) begin
    if (core_reset) begin
      vector_timer <= 4'd0;
    end else if (advance & vec_valid) begin
      vector_timer <= 4'd12;
    end else if (advance & (vector_timer != 4'd0)) begin
      vector_timer <= vector_timer - 4'd1;
    end
  end

  // LOAD ACTIVITY
  // A beat needs the T0 edge and the shadow edge, plus one of margin.
  always @(posedge clk_core) begin
    if (core_reset) begin
      load_timer <= 2'd0;
    end else if (load_valid) begin
      load_timer <= 2'd3;
    end else if (load_timer != 2'd0) begin
      load_timer <= load_timer - 2'd1;
    end
  end

  // ROOT GATES
  // Hold and the tiles' registered hold both open the gates, so a tile never
  // keeps a stale registered hold behind a closed gate.
  assign tile_active = core_reset | hold | hold_registered | vec_valid | (vector_timer != 4'd0) | load_valid | (load_timer != 2'd0);
  assign test_enable = scan_en | test_mode;

  genvar t;
  generate
    for (t = 0; t < 8; t = t + 1) begin : g_tile
      besra_clock_gate u_gate (
        .clk         (clk_core),
        .enable      (tile_active | ~tile_reset_n[t]),
        .test_enable (test_enable),
        .gated_clk   (tile_clk[t])
      );
    end
  endgenerate

endmodule
