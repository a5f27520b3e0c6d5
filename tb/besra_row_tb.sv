`timescale 1ns/1ps

module besra_row_tb;

  // SIZES
  localparam int CORES = 8;
  localparam int STREAM_DEPTH = 22;
  localparam int MIN_RESET_CYCLES = 32;
  localparam int MAX_FILL = 512;
  localparam int MAX_VECTORS = 4096;
  localparam int MAX_RESULTS = 1024;
  localparam int ERROR_LIMIT = 20;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_START = 12'h008;
  localparam logic [11:0] ADDR_ROW_CONTROL = 12'h00C;
  localparam logic [11:0] ADDR_JOB_SHAPE = 12'h010;
  localparam logic [11:0] ADDR_SLICE0 = 12'h040;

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

  // ERRORS
  int errors = 0;
  string test_name = "row";

  function automatic void error(input string text);
    errors = errors + 1;
    if (errors <= ERROR_LIMIT)
      $display("ERROR cycle %0d: %s", core_edge, text);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("test %s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fatal(input string text);
    error(text);
    finish_run();
  endtask

  initial begin : watchdog
    repeat (200000)
      @(posedge clk_core);
    fatal("watchdog: no verdict after 200000 clk_core cycles");
  end

  // ROW
  // Core c passes the stream to core c+1, which returns its credits. Core 7 is the last core of the row.
  logic [CORES-1:0] rst_core_n = '0;
  logic [CORES-1:0] rst_fabric_n = '0;
  logic [255:0]     stream_data [0:CORES];    // entry c is core c's stream_in, entry 8 core 7's stream_out
  logic [CORES:0]   stream_valid;
  logic [CORES:0]   stream_credit;            // bit c is core c's stream_in_credit
  logic [255:0]     source_data = '0;
  logic             source_valid = 1'b0;
  logic [255:0]     fill_data [0:CORES-1];
  logic [8:0]       fill_addr [0:CORES-1];
  logic [CORES-1:0] fill_valid = '0;
  logic [CORES-1:0] fill_ready;
  logic [255:0]     result_data [0:CORES-1];
  logic [CORES-1:0] result_valid;
  logic [CORES-1:0] result_last;
  logic [CORES-1:0] result_ready = '1;
  logic [11:0]      axi_awaddr [0:CORES-1];
  logic [CORES-1:0] axi_awvalid = '0;
  logic [CORES-1:0] axi_awready;
  logic [31:0]      axi_wdata [0:CORES-1];
  logic [CORES-1:0] axi_wvalid = '0;
  logic [CORES-1:0] axi_wready;
  logic [1:0]       axi_bresp [0:CORES-1];
  logic [CORES-1:0] axi_bvalid;
  logic [CORES-1:0] axi_bready = '0;
  logic [11:0]      axi_araddr [0:CORES-1];
  logic [CORES-1:0] axi_arvalid = '0;
  logic [CORES-1:0] axi_arready;
  logic [31:0]      axi_rdata [0:CORES-1];
  logic [1:0]       axi_rresp [0:CORES-1];
  logic [CORES-1:0] axi_rvalid;
  logic [CORES-1:0] axi_rready = '0;

  assign stream_data[0] = source_data;
  assign stream_valid[0] = source_valid;
  assign stream_credit[CORES] = 1'b0;

  for (genvar c = 0; c < CORES; c++) begin : core
    wire [39:0] scan_out;

    besra_tc dut (
      .clk_core          (clk_core),
      .clk_fabric        (clk_fabric),
      .rst_core_n        (rst_core_n[c]),
      .rst_fabric_n      (rst_fabric_n[c]),
      .stream_in_data    (stream_data[c]),
      .stream_in_valid   (stream_valid[c]),
      .stream_in_credit  (stream_credit[c]),
      .stream_out_data   (stream_data[c+1]),
      .stream_out_valid  (stream_valid[c+1]),
      .stream_out_credit (stream_credit[c+1]),
      .fill_data         (fill_data[c]),
      .fill_addr         (fill_addr[c]),
      .fill_valid        (fill_valid[c]),
      .fill_ready        (fill_ready[c]),
      .result_data       (result_data[c]),
      .result_valid      (result_valid[c]),
      .result_last       (result_last[c]),
      .result_ready      (result_ready[c]),
      .axi_awaddr        (axi_awaddr[c]),
      .axi_awvalid       (axi_awvalid[c]),
      .axi_awready       (axi_awready[c]),
      .axi_wdata         (axi_wdata[c]),
      .axi_wstrb         (4'hF),
      .axi_wvalid        (axi_wvalid[c]),
      .axi_wready        (axi_wready[c]),
      .axi_bresp         (axi_bresp[c]),
      .axi_bvalid        (axi_bvalid[c]),
      .axi_bready        (axi_bready[c]),
      .axi_araddr        (axi_araddr[c]),
      .axi_arvalid       (axi_arvalid[c]),
      .axi_arready       (axi_arready[c]),
      .axi_rdata         (axi_rdata[c]),
      .axi_rresp         (axi_rresp[c]),
      .axi_rvalid        (axi_rvalid[c]),
      .axi_rready        (axi_rready[c]),
      .scan_en           (1'b0),
      .test_mode         (1'b0),
      .scan_in           (40'b0),
      .scan_out          (scan_out)
    );
  end

  // CASE DATA
  logic [31:0]  case_sizes [0:3];
  logic [271:0] case_fill [0:MAX_FILL-1];
  logic [543:0] case_jobs [0:0];
  logic [255:0] case_vectors [0:MAX_VECTORS-1];
  logic [259:0] case_results [0:MAX_RESULTS-1];
  int           fill_count = 0;
  int           vector_count = 0;
  int           result_count = 0;

  task automatic load_case(input string folder);
    int fd;
    foreach (case_sizes[i])
      case_sizes[i] = '0;
    fd = $fopen({folder, "/results.hex"}, "r");
    if (fd == 0)
      fatal($sformatf("case %s is missing", folder));
    $fclose(fd);
    $readmemh({folder, "/sizes.hex"}, case_sizes);
    fill_count = int'(case_sizes[0]);
    vector_count = int'(case_sizes[2]);
    result_count = int'(case_sizes[3]);
    if (case_sizes[1] != 32'd1 || fill_count < 1 || fill_count > MAX_FILL || vector_count < 1 ||
        vector_count > MAX_VECTORS || result_count < 1 || result_count > MAX_RESULTS)
      fatal($sformatf("case %s: sizes out of the bench's range", folder));
    $readmemh({folder, "/fill.hex"}, case_fill, 0, fill_count - 1);
    $readmemh({folder, "/jobs.hex"}, case_jobs, 0, 0);
    $readmemh({folder, "/vectors.hex"}, case_vectors, 0, vector_count - 1);
    $readmemh({folder, "/results.hex"}, case_results, 0, result_count - 1);
  endtask

  // FILL
  // Every core gets the same beats, each at its own pace.
  int fill_next [0:CORES-1];
  bit fill_on = 1'b0;

  for (genvar c = 0; c < CORES; c++) begin : filler
    always @(posedge clk_fabric) begin
      if (!fill_on)
        fill_next[c] = 0;
      if (fill_valid[c] && fill_ready[c] === 1'b1)
        fill_next[c]++;
      if (fill_on && fill_next[c] < fill_count) begin
        fill_valid[c] <= 1'b1;
        fill_addr[c] <= case_fill[fill_next[c]][264:256];
        fill_data[c] <= case_fill[fill_next[c]][255:0];
      end
      else
        fill_valid[c] <= 1'b0;
    end
  end

  // AXI4-LITE
  // Sampled on the clk_fabric edge, driven a tenth of a cycle after it.
  task automatic write_register(input int c, input logic [11:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    int waited;
    @(posedge clk_fabric);
    #(period_ns * 0.1);
    axi_awaddr[c] = address;
    axi_wdata[c] = data;
    axi_awvalid[c] = 1'b1;
    axi_wvalid[c] = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done)) begin
      @(posedge clk_fabric);
      address_done |= axi_awvalid[c] && axi_awready[c] === 1'b1;
      data_done |= axi_wvalid[c] && axi_wready[c] === 1'b1;
      #(period_ns * 0.1);
      if (address_done)
        axi_awvalid[c] = 1'b0;
      if (data_done)
        axi_wvalid[c] = 1'b0;
      if (++waited > 1000)
        fatal($sformatf("core %0d: write to %h not taken", c, address));
    end
    axi_bready[c] = 1'b1;
    do begin
      @(posedge clk_fabric);
      if (++waited > 2000)
        fatal($sformatf("core %0d: no response to the write of %h", c, address));
    end while (axi_bvalid[c] !== 1'b1);
    if (axi_bresp[c] !== 2'b00)
      error($sformatf("core %0d: write of %h to %h answered %b", c, data, address, axi_bresp[c]));
    #(period_ns * 0.1);
    axi_bready[c] = 1'b0;
  endtask

  task automatic read_register(input int c, input logic [11:0] address, output logic [31:0] data);
    int waited;
    @(posedge clk_fabric);
    #(period_ns * 0.1);
    axi_araddr[c] = address;
    axi_arvalid[c] = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_fabric);
      if (++waited > 1000)
        fatal($sformatf("core %0d: read of %h not taken", c, address));
    end while (axi_arready[c] !== 1'b1);
    #(period_ns * 0.1);
    axi_arvalid[c] = 1'b0;
    axi_rready[c] = 1'b1;
    do begin
      @(posedge clk_fabric);
      if (++waited > 2000)
        fatal($sformatf("core %0d: no data for the read of %h", c, address));
    end while (axi_rvalid[c] !== 1'b1);
    data = axi_rdata[c];
    #(period_ns * 0.1);
    axi_rready[c] = 1'b0;
  endtask

  // one process a core: fill, registers and START
  int prepared = 0;
  int checked = 0;

  task automatic prepare_core(input int c);
    logic [31:0] status;
    while (fill_next[c] < fill_count)
      @(posedge clk_fabric);
    repeat (4)
      @(posedge clk_fabric);
    do
      read_register(c, ADDR_STATUS, status);
    while (status[2] !== 1'b0);
    if (c == CORES - 1)
      write_register(c, ADDR_ROW_CONTROL, 32'h1);
    write_register(c, ADDR_JOB_SHAPE, case_jobs[0][543:512]);
    for (int i = 0; i < 16; i++)
      write_register(c, ADDR_SLICE0 + 12'(4 * i), case_jobs[0][511 - 32 * i -: 32]);
    write_register(c, ADDR_START, 32'h1);
    prepared++;
  endtask

  task automatic check_core(input int c);
    logic [31:0] status;
    read_register(c, ADDR_STATUS, status);
    if (status[4:0] !== 5'b01000)
      error($sformatf("core %0d: STATUS %h after the job, expected done alone", c, status));
    checked++;
  endtask

  // STREAM SOURCE
  // The source registers each credit before it uses it. A stall is a cycle in which it has a vector to send and no
  // credit, once it holds every initial credit.
  logic source_reset_n = 1'b0;
  bit   source_on = 1'b0;
  int   source_next = 0;
  int   source_credits = 0;
  int   credits_seen = 0;
  int   stalls = 0;
  logic credit_registered = 1'b0;

  always @(posedge clk_core) begin : stream_source
    bit send;
    if (!source_reset_n) begin
      source_credits = 0;
      credits_seen = 0;
      credit_registered <= 1'b0;
      source_valid <= 1'b0;
    end
    else begin
      send = source_on && source_next < vector_count && source_credits > 0;
      if (source_on && source_next < vector_count && source_credits == 0)
        stalls++;
      if (send) begin
        source_valid <= 1'b1;
        source_data <= case_vectors[source_next];
        source_next++;
        source_credits--;
      end
      else
        source_valid <= 1'b0;
      source_credits += credit_registered;
      if (stream_credit[0] === 1'b1)
        credits_seen++;
      credit_registered <= stream_credit[0] === 1'b1;
    end
  end

  // CHECKS
  logic [255:0] previous_data [0:CORES-1];
  logic [CORES-1:0] previous_valid = '0;
  int beats [0:CORES-1];

  initial
    foreach (beats[c])
      beats[c] = 0;

  always @(posedge clk_core) begin : checks
    logic [259:0] expected;
    if (core_edge > 40) begin
      for (int c = 0; c < CORES; c++) begin
        if (rst_core_n[c] && (stream_valid[c+1] !== previous_valid[c] ||
                              (previous_valid[c] && stream_data[c+1] !== previous_data[c])))
          error($sformatf("core %0d: stream_out differs from stream_in of the cycle before", c));
        if (result_valid[c] === 1'b1 && result_ready[c]) begin
          expected = case_results[beats[c]];
          if (beats[c] >= result_count)
            error($sformatf("core %0d: more result beats than the job has", c));
          else if ({result_last[c], result_data[c]} !== expected[256:0])
            error($sformatf("core %0d: result beat %0d differs", c, beats[c]));
          beats[c]++;
        end
      end
    end
    for (int c = 0; c < CORES; c++) begin
      previous_valid[c] = stream_valid[c] === 1'b1;
      previous_data[c] = stream_data[c];
    end
  end

  // RESET
  // The cores leave reset at the offsets in release, at most 8 clk_core cycles apart, and the source with them.
  int release_at [0:CORES];

  task automatic reset_row(input int spread);
    rst_core_n = '0;
    rst_fabric_n = '0;
    source_reset_n = 1'b0;
    for (int c = 0; c <= CORES; c++)
      release_at[c] = spread == 0 ? 0 : $urandom_range(spread, 0);
    release_at[$urandom_range(CORES, 0)] = 0;
    release_at[$urandom_range(CORES, 0)] = spread;
    repeat (MIN_RESET_CYCLES)
      @(posedge clk_core);
    #(period_ns * 0.25);
    rst_fabric_n = '1;
    for (int step = 0; step <= spread; step++) begin
      for (int c = 0; c < CORES; c++)
        if (release_at[c] == step)
          rst_core_n[c] = 1'b1;
      if (release_at[CORES] == step)
        source_reset_n = 1'b1;
      #(period_ns);
    end
    $display("row: cores leave reset at offsets %0d %0d %0d %0d %0d %0d %0d %0d, the source at %0d", release_at[0],
             release_at[1], release_at[2], release_at[3], release_at[4], release_at[5], release_at[6], release_at[7],
             release_at[8]);
  endtask

  // FABRIC RESET OF THE LAST CORE
  // The last core's fabric reset is held for the minimum length in mid-stream, from the cycle in which the source
  // has sent a third of the vectors. +clear_last_core is a bench fault: it writes ROW_CONTROL to 0 once the reset
  // ends, which is what a design that kept last_core in the fabric domain would show.
  int fabric_reset_fall = 0;
  int fabric_reset_rise = 0;
  int sent_before_reset = 0;
  bit fabric_reset_over = 1'b0;

  task automatic fabric_reset_last_core();
    while (source_next < vector_count / 3)
      @(posedge clk_core);
    sent_before_reset = source_next;
    #(period_ns * 0.25);
    rst_fabric_n[CORES - 1] = 1'b0;
    fabric_reset_fall = core_edge;
    repeat (MIN_RESET_CYCLES / 2)
      @(posedge clk_core);
    if (fill_ready[CORES - 1] !== 1'b0 || axi_awready[CORES - 1] !== 1'b0 || axi_arready[CORES - 1] !== 1'b0)
      error($sformatf("core %0d: fill_ready, axi_awready and axi_arready are %b%b%b in its fabric reset", CORES - 1,
                      fill_ready[CORES - 1], axi_awready[CORES - 1], axi_arready[CORES - 1]));
    repeat (MIN_RESET_CYCLES - MIN_RESET_CYCLES / 2)
      @(posedge clk_core);
    #(period_ns * 0.25);
    rst_fabric_n[CORES - 1] = 1'b1;
    fabric_reset_rise = core_edge;
    if (source_next >= vector_count)
      error("bench: the stream ended before the fabric reset of the last core did");
    if ($test$plusargs("clear_last_core"))
      write_register(CORES - 1, ADDR_ROW_CONTROL, 32'h0);
    fabric_reset_over = 1'b1;
  endtask

  // MAIN
  initial begin : main
    int spread;
    int first;
    int cycles;
    logic [31:0] control;
    void'($value$plusargs("test=%s", test_name));
    if (test_name != "row" && test_name != "row_skew" && test_name != "row_fabric_reset")
      fatal($sformatf("unknown test %s", test_name));
    spread = test_name == "row_skew" ? 8 : 0;
    load_case("tests/cases/row");
    reset_row(spread);
    fill_on = 1'b1;
    for (int c = 0; c < CORES; c++)
      fork
        automatic int core_number = c;
        prepare_core(core_number);
      join_none
    while (prepared < CORES)
      @(posedge clk_core);
    if (credits_seen != STREAM_DEPTH)
      error($sformatf("the source received %0d initial credits, not %0d", credits_seen, STREAM_DEPTH));
    repeat (40)
      @(posedge clk_core);
    first = core_edge;
    source_on = 1'b1;
    if (test_name == "row_fabric_reset")
      fork
        fabric_reset_last_core();
      join_none
    else
      fabric_reset_over = 1'b1;
    while (source_next < vector_count) begin
      if (core_edge - first > 20 * vector_count)
        fatal($sformatf("the stream stopped after %0d of %0d vectors, with %0d stalls", source_next, vector_count,
                        stalls));
      @(posedge clk_core);
    end
    cycles = core_edge - first;
    while (beats[0] < result_count || beats[CORES - 1] < result_count || !fabric_reset_over) begin
      if (core_edge - first > 40 * vector_count)
        fatal($sformatf("the job did not end: %0d and %0d of %0d result beats on cores 0 and 7", beats[0],
                        beats[CORES - 1], result_count));
      @(posedge clk_core);
    end
    repeat (60)
      @(posedge clk_core);
    for (int c = 0; c < CORES; c++) begin
      if (beats[c] != result_count)
        error($sformatf("core %0d: %0d result beats, expected %0d", c, beats[c], result_count));
      fork
        automatic int core_number = c;
        check_core(core_number);
      join_none
    end
    while (checked < CORES)
      @(posedge clk_core);
    $display("row: %0d vectors sent in %0d cycles with %0d stalls; the source holds %0d credits at the end", vector_count,
             cycles, stalls, source_credits);
    if (test_name == "row_fabric_reset") begin
      read_register(CORES - 1, ADDR_ROW_CONTROL, control);
      $display("row: fabric reset of core %0d from cycle %0d to %0d, after %0d of %0d vectors; ROW_CONTROL %h after the job",
               CORES - 1, fabric_reset_fall, fabric_reset_rise, sent_before_reset, vector_count, control);
      if (control[0] !== 1'b1)
        error($sformatf("core %0d: last_core is %b after its fabric reset", CORES - 1, control[0]));
    end
    if (stalls != 0)
      error($sformatf("the source waited %0d cycles for credits after the initial ones", stalls));
    if (source_credits != STREAM_DEPTH)
      error($sformatf("the source holds %0d credits when the row is idle, not %0d", source_credits, STREAM_DEPTH));
    finish_run();
  end

endmodule
