`timescale 1ns/1ps

module besra_reset_x_tb;

  localparam int MIN_RESET_CYCLES = 32;
  localparam int WATCH_CYCLES = 200;

  // CLOCKS
  real period_ns = 1.0;
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  int core_edge = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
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
  // Every register of the DUT starts unknown. Data inputs stay unknown, and every valid input is low.
  logic         rst_core_n = 1'b0;
  logic         rst_fabric_n = 1'b0;
  logic [11:0]  axi_araddr = 'x;
  logic         axi_arvalid = 1'b0;
  logic         axi_rready = 1'b0;
  wire          stream_in_credit;
  wire  [255:0] stream_out_data;
  wire          stream_out_valid;
  wire          fill_ready;
  wire  [255:0] result_data;
  wire          result_valid;
  wire          result_last;
  wire          axi_awready;
  wire          axi_wready;
  wire  [1:0]   axi_bresp;
  wire          axi_bvalid;
  wire          axi_arready;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          axi_rvalid;
  wire  [39:0]  scan_out;

  besra_tc dut (
    .clk_core          (clk_core),
    .clk_fabric        (clk_fabric),
    .rst_core_n        (rst_core_n),
    .rst_fabric_n      (rst_fabric_n),
    .stream_in_data    (256'bx),
    .stream_in_valid   (1'b0),
    .stream_in_credit  (stream_in_credit),
    .stream_out_data   (stream_out_data),
    .stream_out_valid  (stream_out_valid),
    .stream_out_credit (1'b0),
    .fill_data         (256'bx),
    .fill_addr         (9'bx),
    .fill_valid        (1'b0),
    .fill_ready        (fill_ready),
    .result_data       (result_data),
    .result_valid      (result_valid),
    .result_last       (result_last),
    .result_ready      (1'b1),
    .axi_awaddr        (12'bx),
    .axi_awvalid       (1'b0),
    .axi_awready       (axi_awready),
    .axi_wdata         (32'bx),
    .axi_wstrb         (4'bx),
    .axi_wvalid        (1'b0),
    .axi_wready        (axi_wready),
    .axi_bresp         (axi_bresp),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (1'b1),
    .axi_araddr        (axi_araddr),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (40'bx),
    .scan_out          (scan_out)
  );

  // CHECKS
  int errors = 0;
  bit judging = 1'b0;

  function automatic string control_name(input int i);
    case (i)
      0: return "stream_in_credit";
      1: return "stream_out_valid";
      2: return "fill_ready";
      3: return "result_valid";
      4: return "result_last";
      5: return "axi_awready";
      6: return "axi_wready";
      7: return "axi_bvalid";
      8: return "axi_arready";
      9: return "axi_rvalid";
      default: return "none";
    endcase
  endfunction

  // the core outputs are judged from the edge after the core logic has been reset, the fabric ones once the
  // fabric synchronizer has passed the reset on
  always @(posedge clk_core) begin : control_outputs
    logic [9:0] controls;
    controls = {axi_rvalid, axi_arready, axi_bvalid, axi_wready, axi_awready, result_last, result_valid, fill_ready,
                stream_out_valid, stream_in_credit};
    if (judging)
      for (int i = 0; i < 10; i++)
        if (controls[i] !== 1'b0 && controls[i] !== 1'b1) begin
          errors++;
          if (errors <= 20)
            $display("ERROR cycle %0d: %s is %b after the reset", core_edge, control_name(i), controls[i]);
        end
  end

  initial begin : main
    logic [31:0] status;
    int waited;
    repeat (12)
      @(posedge clk_core);
    judging = 1'b1;
    repeat (MIN_RESET_CYCLES - 12)
      @(posedge clk_core);
    #(period_ns * 0.25);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    repeat (40)
      @(posedge clk_core);

    // STATUS reads 0 once both domains are out of reset
    @(posedge clk_fabric);
    #(period_ns * 0.1);
    axi_araddr = 12'h004;
    axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_fabric);
      waited++;
    end while (axi_arready !== 1'b1 && waited < 100);
    #(period_ns * 0.1);
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    do begin
      @(posedge clk_fabric);
      waited++;
    end while (axi_rvalid !== 1'b1 && waited < 200);
    status = axi_rdata;
    #(period_ns * 0.1);
    axi_rready = 1'b0;
    if (waited >= 200 || status !== 32'h0) begin
      errors++;
      $display("ERROR: STATUS after the reset reads %h", status);
    end

    repeat (WATCH_CYCLES)
      @(posedge clk_core);
    $display("reset from all X: control outputs judged for %0d cycles", core_edge - 12);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
