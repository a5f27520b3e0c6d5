// Core-domain registers: START, ROW_CONTROL and the sources of STATUS.
module besra_tc_control (
  input  wire clk,
  input  wire core_reset,
  input  wire rst_core_n,        // read by the assertions alone
  input  wire start_toggle,
  input  wire row_toggle,
  input  wire row_value,
  input  wire job_end,
  input  wire overflow_event,
  output reg  start_seen,
  output reg  row_seen,
  output wire start,
  output reg  last_core,
  output reg  busy,
  output reg  done,
  output reg  stream_overflow
);

  wire row_write;

  // REQUESTS FROM THE FABRIC DOMAIN
  // Each request is a toggle in the fabric domain, seen once on the next
  // core edge.
  assign start = ~core_reset & (start_toggle != start_seen);
  assign row_write = ~core_reset & (row_toggle != row_seen);

  always @(posedge clk) begin
    if (core_reset) begin
      start_seen <= 1'b0;
      row_seen <= 1'b0;
    end else begin
      start_seen <= start_toggle;
      row_seen <= row_toggle;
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

  // ASSERTIONS
  start_when_idle : assert property (@(posedge clk) disable iff (!rst_core_n || core_reset)
    !start || !busy);

endmodule
