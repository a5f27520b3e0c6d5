`timescale 1ns/1ps

module power_workload_tb;

  // The testbench's own workload run drives the design; this module only
  // records the activity of a window of it.
  besra_tc_tb bench ();

  // WINDOW
  // Full load: from a settle time after the first vector of the job enters
  // on stream_in, for a fixed number of clk_core cycles. The run then ends.
  initial begin
    int settle;
    int window;
    int vectors;
    string file;
    settle = 64;
    window = 384;
    vectors = 0;
    file = "workload.saif";
    void'($value$plusargs("power_settle=%d", settle));
    void'($value$plusargs("power_window=%d", window));
    void'($value$plusargs("power_file=%s", file));
    @(posedge bench.clk_core iff bench.stream_in_valid === 1'b1);
    repeat (settle)
      @(posedge bench.clk_core);
    $display("POWER window from %0t ps", $time);
    $dumpfile(file);
    $dumpvars(0, bench.dut);
    repeat (window) begin
      @(posedge bench.clk_core);
      if (bench.stream_in_valid === 1'b1)
        vectors++;
    end
    $display("POWER window to %0t ps, %0d cycles, %0d vectors on stream_in", $time, window, vectors);
    $finish;
  end

endmodule
