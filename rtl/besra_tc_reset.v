// Reset synchronizers, core closing delay and per-tile reset registers.
module besra_tc_reset (
  input  wire       clk_core,
  input  wire       clk_fabric,
  input  wire       rst_core_n,
  input  wire       rst_fabric_n,
  output reg        core_reset,
  output wire       core_closed,
  output reg        core_closed_fabric,
  output wire       fabric_reset,
  output reg  [7:0] tile_reset_n
);

  wire       core_sync_n;
  wire       core_reset_early;
  wire       fabric_sync_n;
  reg  [2:0] closing_delay;

  // SYNCHRONIZERS
  besra_reset_sync u_core_sync (
    .clk         (clk_core),
    .reset_n_in  (rst_core_n),
    .reset_n_out (core_sync_n)
  );

  besra_reset_sync u_fabric_sync (
    .clk         (clk_fabric),
    .reset_n_in  (rst_fabric_n),
    .reset_n_out (fabric_sync_n)
  );

  assign core_reset_early = ~core_sync_n;
  assign fabric_reset = ~fabric_sync_n;

  // CLOSING DELAY
  // The core logic enters reset four cycles after the synchronizer, so the
  // fabric side has closed its ports first. It leaves reset at once.
  always @(posedge clk_core) begin
    closing_delay <= {closing_delay[1:0], core_reset_early};
    core_reset <= core_reset_early & closing_delay[2];
  end

  assign core_closed = core_reset_early | core_reset;

  // FABRIC COPY
  always @(posedge clk_fabric) begin
    core_closed_fabric <= core_closed;
  end

  // PER-TILE RESET
  always @(posedge clk_core) begin
    tile_reset_n <= {8{~core_reset}};
  end

endmodule
