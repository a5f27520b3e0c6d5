// West stream ingress with the east pass register and credit return.
module besra_tc_ingress #(
  parameter DEPTH = 22
) (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         rst_core_n,        // read by the assertions alone
  input  wire         core_closed,
  input  wire [255:0] stream_in_data,
  input  wire         stream_in_valid,
  output reg          stream_in_credit,
  output reg  [255:0] stream_out_data,
  output reg          stream_out_valid,
  input  wire         stream_out_credit,
  input  wire         last_core,
  input  wire         entry_freed,
  output reg  [255:0] local_data,
  output reg          local_valid
);

  reg  [4:0] local_free;     // freed entries not yet returned west
  reg  [4:0] east_credits;   // credits from the east not yet used
  reg  [3:0] initial_wait;
  reg        initial_done;
  wire       initial_load;
  wire       east_available;
  wire       send;
  wire       east_used;
  wire [4:0] local_kept;
  wire [4:0] local_sent;

  // PASS REGISTER
  always @(posedge clk) begin
    if (stream_in_valid) begin
      stream_out_data <= stream_in_data;
    end
  end

  always @(posedge clk) begin
    stream_out_valid <= stream_in_valid & ~core_closed;
  end

  // LOCAL REGISTER
  always @(posedge clk) begin
    if (stream_in_valid & ~core_closed) begin
      local_data <= stream_in_data;
    end
  end

  always @(posedge clk) begin
    local_valid <= stream_in_valid & ~core_closed;
  end

  // INITIAL CREDITS
  always @(posedge clk) begin
    if (core_reset) begin
      initial_wait <= 4'd0;
      initial_done <= 1'b0;
    end else if (~initial_done) begin
      initial_wait <= initial_wait + 4'd1;
      initial_done <= initial_load;
    end
  end

  assign initial_load = ~initial_done & (initial_wait == 4'd15);

  // CREDIT RETURN
  // An east credit arriving in this cycle can be passed west at once, which
  // keeps the credit hop at one cycle.
  assign east_available = (east_credits != 5'd0) | stream_out_credit;
  assign send = ~core_closed & (local_free != 5'd0) & (east_available | last_core);
  assign east_used = send & east_available;

  // Both counts are formed ahead of the late send and east credit, which
  // only choose among them.
  assign local_kept = initial_load ? DEPTH[4:0] : local_free + {4'd0, entry_freed};
  assign local_sent = initial_load ? DEPTH[4:0] - 5'd1 : local_free + {4'd0, entry_freed} - 5'd1;

  always @(posedge clk) begin
    if (core_reset) begin
      local_free <= 5'd0;
    end else if (send) begin
      local_free <= local_sent;
    end else begin
      local_free <= local_kept;
    end
  end

  // The last core of a row has no east neighbour and counts no east credits.
  always @(posedge clk) begin
    if (core_reset | last_core) begin
      east_credits <= 5'd0;
    end else if (stream_out_credit & ~east_used) begin
      east_credits <= east_credits + 5'd1;
    end else if (~stream_out_credit & east_used) begin
      east_credits <= east_credits - 5'd1;
    end
  end

  always @(posedge clk) begin
    stream_in_credit <= send;
  end

  // ASSERTIONS
  pass_latency : assert property (@(posedge clk) disable iff (!rst_core_n || core_reset)
    $past(core_closed) || (stream_out_valid == $past(stream_in_valid)));

  pass_data : assert property (@(posedge clk) disable iff (!rst_core_n || core_reset)
    !stream_out_valid || (stream_out_data == $past(stream_in_data)));

  closed_drops : assert property (@(posedge clk) disable iff (!rst_core_n)
    !$past(core_closed) || (!stream_out_valid && !local_valid && !stream_in_credit));

  local_bound : assert property (@(posedge clk) disable iff (!rst_core_n || core_reset)
    local_free <= DEPTH);

  east_bound : assert property (@(posedge clk) disable iff (!rst_core_n || core_reset)
    !(east_credits == 5'd31 && stream_out_credit && !east_used));

endmodule
