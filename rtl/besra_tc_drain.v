// Result drain: sum capture, four-entry FIFO, result port and hold.
module besra_tc_drain (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         rst_core_n,        // read by the assertions alone
  input  wire         core_closed,
  input  wire         start,
  input  wire [7:0]   sum_valid,
  input  wire [255:0] sum_data,          // tile t at [32t+31:32t]
  input  wire [4:0]   vectors_last,
  input  wire [4:0]   reductions_last,
  output reg  [255:0] result_data,
  output reg          result_valid,
  output reg          result_last,
  input  wire         result_ready,
  output reg          hold,
  output reg          hold_registered,
  output wire         job_end
);

  reg  [255:0] capture_data;
  reg          capture_valid;
  reg          capture_last;
  reg  [4:0]   result_index;
  reg  [4:0]   result_reduction;
  wire         arrival;
  wire         arrival_last;

  reg  [255:0] entry_data [0:3];
  reg  [3:0]   entry_last;
  reg  [1:0]   write_pointer;
  reg  [1:0]   read_pointer;
  reg  [2:0]   count;
  wire [2:0]   count_next;
  reg          fifo_empty;
  wire         fifo_full;
  wire         departure;
  wire         output_free;
  wire         fifo_to_output;
  wire         capture_to_output;
  wire         capture_to_fifo;
  wire         capture_stays;
  wire [2:0]   occupancy;
  wire [255:0] output_data;
  wire         output_last;
  wire         output_load;

  // CAPTURE
  // Every tile sees the same vectors and the same hold, so the eight sums
  // arrive together.
  assign arrival = |sum_valid;
  assign arrival_last = (result_index == vectors_last) & (result_reduction == reductions_last);

  always @(posedge clk) begin
    if (start) begin
      result_index <= 5'd0;
      result_reduction <= 5'd0;
    end else if (arrival) begin
      if (result_index == vectors_last) begin
        result_index <= 5'd0;
        result_reduction <= result_reduction + 5'd1;
      end else begin
        result_index <= result_index + 5'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (arrival) begin
      capture_data <= sum_data;
      capture_last <= arrival_last;
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= arrival | capture_stays;
    end
  end

  // QUEUE
  // Beats move from the capture register through the FIFO to the result
  // register, and skip the FIFO when it is empty.
  assign departure = result_valid & result_ready;
  assign output_free = ~result_valid | departure;
  assign fifo_full = (count == 3'd4);
  assign fifo_to_output = ~core_closed & output_free & ~fifo_empty;
  assign capture_to_output = ~core_closed & output_free & fifo_empty & capture_valid;
  assign capture_to_fifo = capture_valid & ~capture_to_output & (~fifo_full | fifo_to_output);
  assign capture_stays = capture_valid & ~capture_to_output & ~capture_to_fifo;

  always @(posedge clk) begin
    if (capture_to_fifo) begin
      entry_data[write_pointer] <= capture_data;
      entry_last[write_pointer] <= capture_last;
    end
  end

  assign count_next = count + {2'd0, capture_to_fifo} - {2'd0, fifo_to_output};

  always @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      fifo_empty <= 1'b1;
    end else begin
      if (capture_to_fifo) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (fifo_to_output) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count_next;
      fifo_empty <= (count_next == 3'd0);
    end
  end

  // RESULT REGISTER
  // The source is chosen from registers alone, so result_ready only reaches
  // the load enable.
  assign output_data = fifo_empty ? capture_data : entry_data[read_pointer];
  assign output_last = fifo_empty ? capture_last : entry_last[read_pointer];
  assign output_load = fifo_to_output | capture_to_output;

  always @(posedge clk) begin
    if (output_load) begin
      result_data <= output_data;
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      result_last <= 1'b0;
    end else if (output_load) begin
      result_last <= output_last;
    end
  end

  // Beats not yet taken are dropped once the core reset is synchronized.
  always @(posedge clk) begin
    if (core_closed) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= output_load | (result_valid & ~result_ready);
    end
  end

  assign job_end = departure & result_last;

  // HOLD
  // The six places are the capture register, the FIFO and the result
  // register. Two sums can still arrive once hold rises, one on that edge and
  // one before the tiles' copy of hold stops them, so hold rises when only two
  // places are free.
  assign occupancy = {2'd0, capture_valid} + count + {2'd0, result_valid};

  always @(posedge clk) begin
    if (core_closed) begin
      hold <= 1'b0;
    end else begin
      hold <= (occupancy >= 3'd4);
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      hold_registered <= 1'b0;
    end else begin
      hold_registered <= hold;
    end
  end

  // ASSERTIONS
  sums_together : assert property (@(posedge clk) disable iff (!rst_core_n || core_reset)
    (sum_valid == 8'h00) || (sum_valid == 8'hFF));

  no_sum_lost : assert property (@(posedge clk) disable iff (!rst_core_n || core_closed)
    !capture_stays || !arrival);

  no_sum_in_hold : assert property (@(posedge clk) disable iff (!rst_core_n || core_closed)
    !hold_registered || !arrival);

endmodule
