`timescale 1ns/1ps

module power_idle_tb;

  // CLOCKS
  // As in the testbench: clk_fabric rises on every second clk_core edge.
  real period_ns = 1.0;
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  int core_edge = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_edge = core_edge + 1;
      clk_core = 1'b1;
      clk_fabric = ~core_edge[0];
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // DUT
  // Every input is idle: no stream, no fill, no AXI4-Lite access, no scan.
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;
  wire  [255:0] stream_out_data;
  wire  [255:0] result_data;
  wire  [31:0] axi_rdata;
  wire  [1:0] axi_bresp;
  wire  [1:0] axi_rresp;
  wire  [39:0] scan_out;
  wire  stream_in_credit, stream_out_valid, fill_ready, result_valid, result_last;
  wire  axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid;

  besra_tc dut (
    .clk_core          (clk_core),
    .clk_fabric        (clk_fabric),
    .rst_core_n        (rst_core_n),
    .rst_fabric_n      (rst_fabric_n),
    .stream_in_data    (256'b0),
    .stream_in_valid   (1'b0),
    .stream_in_credit  (stream_in_credit),
    .stream_out_data   (stream_out_data),
    .stream_out_valid  (stream_out_valid),
    .stream_out_credit (1'b0),
    .fill_data         (256'b0),
    .fill_addr         (9'b0),
    .fill_valid        (1'b0),
    .fill_ready        (fill_ready),
    .result_data       (result_data),
    .result_valid      (result_valid),
    .result_last       (result_last),
    .result_ready      (1'b1),
    .axi_awaddr        (12'b0),
    .axi_awvalid       (1'b0),
    .axi_awready       (axi_awready),
    .axi_wdata         (32'b0),
    .axi_wstrb         (4'b0),
    .axi_wvalid        (1'b0),
    .axi_wready        (axi_wready),
    .axi_bresp         (axi_bresp),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (1'b1),
    .axi_araddr        (12'b0),
    .axi_arvalid       (1'b0),
    .axi_arready       (axi_arready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (1'b1),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (40'b0),
    .scan_out          (scan_out)
  );

  // RESET AND WINDOW
  // Both resets are held for 40 clk_core cycles, beyond the 32 that the
  // specification asks, and released a quarter into a cycle. The window
  // opens once the initial credits and the reset pipeline have settled.
  initial begin
    int settle;
    int window;
    string file;
    settle = 200;
    window = 384;
    file = "idle.saif";
    void'($value$plusargs("power_settle=%d", settle));
    void'($value$plusargs("power_window=%d", window));
    void'($value$plusargs("power_file=%s", file));
    repeat (40)
      @(posedge clk_core);
    #(period_ns * 0.25);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    repeat (settle)
      @(posedge clk_core);
    $display("POWER window from %0t ps", $time);
    $dumpfile(file);
    $dumpvars(0, dut);
    repeat (window)
      @(posedge clk_core);
    $display("POWER window to %0t ps, %0d cycles, 0 vectors on stream_in", $time, window);
    $finish;
  end

endmodule
