// Core-domain registers: START, ROW_CONTROL, RESULT_FLAGS and the sources of STATUS.
module besra_tc_control (
  input  wire clk,
  input  wire core_reset,
  input  wire rst_core_n,        // read by the assertions alone
  input  wire start_toggle,
  input  wire row_toggle,
  input  wire row_value,
  input  wire job_end,
  input  wire overflow_event,
  input  wire flags_toggle,
  input  wire [1:0] flags_clear,
  input  wire result_taken,
  input  wire [255:0] result_words,
  output reg  start_seen,
  output reg  row_seen,
  output wire start,
  output reg  last_core,
  output reg  busy,
  output reg  done,
  output reg  stream_overflow,
  output reg  flags_seen,
  output reg  result_inf,
  output reg  result_nan
);

  wire       row_write;
  wire       flags_write;
  reg  [7:0] word_inf;
  reg  [7:0] word_nan;
  integer    w;

  // REQUESTS FROM THE FABRIC DOMAIN
  // Each request is a toggle in the fabric domain, seen once on the next
  // core edge.
  assign start = ~core_reset & (start_toggle != start_seen);
  assign row_write = ~core_reset & (row_toggle != row_seen);
  assign flags_write = ~core_reset & (flags_toggle != flags_seen);

  always @(posedge clk) begin
    if (core_reset) begin
      start_seen <= 1'b0;
      row_seen <= 1'b0;
      flags_seen <= 1'b0;
    end else begin
      start_seen <= start_toggle;
      row_seen <= row_toggle;
      flags_seen <= flags_toggle;
    end
  end

  // ROW_CONTROL
  always @(posedge clk) begin
    if (core_reset) begin
      last_core <= 1'b0;
    end else if (row_write) begin
      last_core <= row_value;
    end
  end

  // JOB STATE
  always @(posedge clk) begin
    if (core_reset) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
    end else if (job_end) begin
      busy <= 1'b0;
      done <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      stream_overflow <= 1'b0;
    end else if (overflow_event) begin
      stream_overflow <= 1'b1;
    end
  end

  // RESULT_FLAGS
  // A beat taken in the cycle of a clear sets its flag again: the set wins.
  always @* begin
    for (w = 0; w < 8; w = w + 1) begin
      word_inf[w] = (result_words[32*w+23 +: 8] == 8'hFF) & (result_words[32*w +: 23] == 23'd0);
      word_nan[w] = (result_words[32*w+23 +: 8] == 8'hFF) & (result_words[32*w +: 23] != 23'd0);
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      result_inf <= 1'b0;
      result_nan <= 1'b0;
    end else begin
      result_inf <= result_inf & ~(flags_write & flags_clear[0]) | result_taken & (|word_inf);
      result_nan <= result_nan & ~(flags_write & flags_clear[1]) | result_taken & (|word_nan);
    end
  end

  // ASSERTIONS
  start_when_idle : assert property (@(posedge clk) disable iff (!rst_core_n || core_reset)
    !start || !busy);

endmodule
