`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS
  // CHAINS, LONGEST, CHAIN_LENGTH and CHAIN_INVERT come from the traced netlist.
  `include "chains.svh"

  localparam int PATTERN = LONGEST + 64;   // bits shifted in past the longest chain

  // CLOCKS
  // Both clocks shift at the 5 ns shift period, edges aligned.
  real period_ns = 5.0;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // DUT
  logic [39:0] scan_in = '0;
  wire  [39:0] scan_out;
  wire  [255:0] stream_out_data;
  wire  [255:0] result_data;
  wire  [31:0] axi_rdata;
  wire  [1:0] axi_bresp;
  wire  [1:0] axi_rresp;
  wire  stream_in_credit, stream_out_valid, fill_ready, result_valid, result_last;
  wire  axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid;

  besra_tc dut (
    .clk_core          (clk),
    .clk_fabric        (clk),
    .rst_core_n        (1'b0),
    .rst_fabric_n      (1'b0),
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
    .result_ready      (1'b0),
    .axi_awaddr        (12'b0),
    .axi_awvalid       (1'b0),
    .axi_awready       (axi_awready),
    .axi_wdata         (32'b0),
    .axi_wstrb         (4'b0),
    .axi_wvalid        (1'b0),
    .axi_wready        (axi_wready),
    .axi_bresp         (axi_bresp),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (1'b0),
    .axi_araddr        (12'b0),
    .axi_arvalid       (1'b0),
    .axi_arready       (axi_arready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (1'b0),
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // SHIFT
  // Bit n goes in before rising edge n. After edge m, scan_out shows the bit
  // that went in before edge m - length + 1, inverted once for every
  // inversion along the chain.
  logic [39:0] history [0:LONGEST + PATTERN + 1];
  int edges = 0;
  int checked [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end
    history[0] = '0;
    while (edges < LONGEST + PATTERN) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = edges - CHAIN_LENGTH[chain] + 1;
        if (source >= 1 && source <= PATTERN) begin
          checked[chain]++;
          if (scan_out[chain] !== (history[source][chain] ^ CHAIN_INVERT[chain])) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0)
              first_wrong[chain] = source;
          end
        end
      end
      history[edges + 1] = {$urandom(), $urandom()};
      scan_in = history[edges + 1][39:0];
      @(posedge clk);
      edges++;
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %s length %0d, %0d bits checked, %0d wrong, first wrong bit %0d",
               chain, (checked[chain] == PATTERN && wrong[chain] == 0) ? "PASS" : "FAIL",
               CHAIN_LENGTH[chain], checked[chain], wrong[chain], first_wrong[chain]);
    $display("shifted %0d edges at %0.1f ns", edges, period_ns);
    $finish;
  end

endmodule
