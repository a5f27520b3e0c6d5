`timescale 1ns/1ps

// Restart bench of besra_tc: vectors sent ahead of START.
//
// The specification lets a sender use its credits before the job starts: the
// vectors wait in the ingress FIFO, and the job that starts next takes them in
// stream order. A core reset empties the FIFO and ends a running job, wherever
// its vector sequence stands, and leaves the banks and the fabric registers.
// This bench checks both at the ports, with the data of the case "resets":
//
// * after power-up, the vectors of a job are sent before its START;
// * a job (V = 4, S = 2) is given only its first c vectors (c = 1, 2, 3), so
//   that the core reset which follows cuts its first slice after vector c;
//   the vectors of the next job are then sent before its START;
// * after a job that ended normally, the next job's vectors are sent ahead.
//
// While vectors wait ahead of a START, no credit may come back beyond the
// initial ones (a credit means that an entry left the FIFO) and no result beat
// may be offered. After each START every beat is compared with the case, and
// the credits returned must equal the initial ones plus the vectors sent.
//
// Plusargs: +seed=N reseeds the reset phases and lengths, +cases=DIR replaces
// tests/cases, +period_ns=P sets the clk_core period (clk_fabric is twice it).
// The run ends in BENCH PASS or BENCH FAIL.
module besra_restart_tb;

  // SIZES
  localparam int STREAM_DEPTH = 22;
  localparam int MIN_RESET_CYCLES = 32;
  localparam int MAX_FILL = 512;
  localparam int MAX_JOBS = 16;
  localparam int MAX_VECTORS = 256;
  localparam int MAX_RESULTS = 128;
  localparam int ERROR_LIMIT = 20;
  localparam int AXI_TIMEOUT = 2000;
  localparam int AHEAD_WAIT = 120;         // clk_core cycles that the vectors wait ahead of START
  localparam int CUT_JOB = 1;              // job of the case whose first slice a core reset cuts
  localparam int AHEAD_JOB = 3;            // job whose vectors are sent ahead after the cut
  localparam int FIRST_JOB = 0;            // job whose vectors are sent ahead after power-up

  // REGISTER MAP
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_START = 12'h008;
  localparam logic [11:0] ADDR_ROW_CONTROL = 12'h00C;
  localparam logic [11:0] ADDR_JOB_SHAPE = 12'h010;
  localparam logic [11:0] ADDR_SLICE0 = 12'h040;
  localparam int OKAY = 0;
  localparam int STATUS_CORE_RESET = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_FILL_BUSY = 2;
  localparam int STATUS_DONE = 3;
  localparam int STATUS_OVERFLOW = 4;

  // CLOCKS
  real period_ns = 1.0;
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  int core_edge = 0;                       // clk_core rising edges so far, clk_fabric rises on the even ones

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
  logic         rst_core_n = 1'b0;
  logic         rst_fabric_n = 1'b0;
  logic [255:0] stream_in_data = '0;
  logic         stream_in_valid = 1'b0;
  wire          stream_in_credit;
  wire  [255:0] stream_out_data;
  wire          stream_out_valid;
  logic         stream_out_credit = 1'b0;
  logic [255:0] fill_data = '0;
  logic [8:0]   fill_addr = '0;
  logic         fill_valid = 1'b0;
  wire          fill_ready;
  wire  [255:0] result_data;
  wire          result_valid;
  wire          result_last;
  logic         result_ready = 1'b1;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_awvalid = 1'b0;
  wire          axi_awready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_wvalid = 1'b0;
  wire          axi_wready;
  wire  [1:0]   axi_bresp;
  wire          axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [11:0]  axi_araddr = '0;
  logic         axi_arvalid = 1'b0;
  wire          axi_arready;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          axi_rvalid;
  logic         axi_rready = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [39:0]  scan_in = '0;
  wire  [39:0]  scan_out;

  besra_tc dut (
    .clk_core          (clk_core),
    .clk_fabric        (clk_fabric),
    .rst_core_n        (rst_core_n),
    .rst_fabric_n      (rst_fabric_n),
    .stream_in_data    (stream_in_data),
    .stream_in_valid   (stream_in_valid),
    .stream_in_credit  (stream_in_credit),
    .stream_out_data   (stream_out_data),
    .stream_out_valid  (stream_out_valid),
    .stream_out_credit (stream_out_credit),
    .fill_data         (fill_data),
    .fill_addr         (fill_addr),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .result_data       (result_data),
    .result_valid      (result_valid),
    .result_last       (result_last),
    .result_ready      (result_ready),
    .axi_awaddr        (axi_awaddr),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_bresp         (axi_bresp),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_araddr        (axi_araddr),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ERRORS
  int errors = 0;
  int beats_checked = 0;
  int jobs_checked = 0;
  int restarts = 0;

  function automatic void error(input string text);
    errors = errors + 1;
    if (errors <= ERROR_LIMIT)
      $display("ERROR cycle %0d: %s", core_edge, text);
  endfunction

  task automatic finish_run();
    $display("restart: %0d result beats checked in %0d jobs, %0d jobs whose vectors waited ahead of START after a cut slice",
             beats_checked, jobs_checked, restarts);
    if (errors == 0) begin
      $display("restart: %0d clk_core cycles", core_edge);
      $display("BENCH PASS");
    end
    else begin
      $display("restart: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fatal(input string text);
    error(text);
    finish_run();
  endtask

  always @(posedge clk_core)
    if (errors >= ERROR_LIMIT)
      finish_run();

  initial begin : watchdog
    repeat (200000)
      @(posedge clk_core);
    fatal("watchdog: no verdict after 200000 clk_core cycles");
  end

  // CASE DATA
  string        case_root = "tests/cases";
  logic [31:0]  case_sizes [0:3];
  logic [271:0] case_fill [0:MAX_FILL-1];  // {address, data}, address at [264:256]
  logic [543:0] case_jobs [0:MAX_JOBS-1];  // {JOB_SHAPE, SLICE0 .. SLICE15}
  logic [255:0] case_vectors [0:MAX_VECTORS-1];
  logic [259:0] case_results [0:MAX_RESULTS-1];  // {last, data} at [256:0]
  int           fill_count = 0;
  int           job_count = 0;
  int           job_vector_base [0:MAX_JOBS-1];
  int           job_result_base [0:MAX_JOBS-1];

  function automatic logic [31:0] job_shape(input int k);
    return case_jobs[k][543:512];
  endfunction

  function automatic logic [31:0] job_slice(input int k, input int i);
    return case_jobs[k][511 - 32 * i -: 32];
  endfunction

  function automatic int shape_v(input int k);
    return int'(job_shape(k) & 32'h1F);
  endfunction

  function automatic int shape_s(input int k);
    return int'((job_shape(k) >> 8) & 32'h1F);
  endfunction

  function automatic int shape_r(input int k);
    return int'((job_shape(k) >> 16) & 32'h1F);
  endfunction

  task automatic load_case(input string name);
    string folder;
    int vectors;
    int results;
    int fd;
    folder = {case_root, "/", name};
    foreach (case_sizes[i])
      case_sizes[i] = '0;
    fd = $fopen({folder, "/results.hex"}, "r");
    if (fd == 0)
      fatal($sformatf("case %s is missing", folder));
    $fclose(fd);
    $readmemh({folder, "/sizes.hex"}, case_sizes);
    fill_count = int'(case_sizes[0]);
    job_count = int'(case_sizes[1]);
    if (fill_count < 1 || fill_count > MAX_FILL || job_count <= AHEAD_JOB || job_count > MAX_JOBS ||
        int'(case_sizes[2]) > MAX_VECTORS || int'(case_sizes[3]) > MAX_RESULTS)
      fatal($sformatf("case %s: sizes %0d %0d %0d %0d out of the bench's range", name, case_sizes[0], case_sizes[1],
                      case_sizes[2], case_sizes[3]));
    $readmemh({folder, "/fill.hex"}, case_fill, 0, fill_count - 1);
    $readmemh({folder, "/jobs.hex"}, case_jobs, 0, job_count - 1);
    $readmemh({folder, "/vectors.hex"}, case_vectors, 0, int'(case_sizes[2]) - 1);
    $readmemh({folder, "/results.hex"}, case_results, 0, int'(case_sizes[3]) - 1);
    vectors = 0;
    results = 0;
    for (int k = 0; k < job_count; k++) begin
      job_vector_base[k] = vectors;
      job_result_base[k] = results;
      vectors += shape_r(k) * shape_s(k) * shape_v(k);
      results += shape_r(k) * shape_v(k);
    end
    if (vectors != int'(case_sizes[2]) || results != int'(case_sizes[3]))
      fatal($sformatf("case %s: jobs need %0d vectors and %0d results, files hold %0d and %0d", name, vectors, results,
                      case_sizes[2], case_sizes[3]));
    for (int i = 0; i < results; i++)
      if ($isunknown(case_results[i]))
        fatal($sformatf("case %s: result line %0d unreadable", name, i + 1));
    // the cut must fall inside the first slice, so that the cut job offers no beat
    if (shape_s(CUT_JOB) < 2 || shape_v(CUT_JOB) < 4)
      fatal($sformatf("case %s: job %0d needs S of 2 or more and V of 4 or more", name, CUT_JOB));
    if (shape_r(AHEAD_JOB) * shape_s(AHEAD_JOB) * shape_v(AHEAD_JOB) > STREAM_DEPTH ||
        shape_r(FIRST_JOB) * shape_s(FIRST_JOB) * shape_v(FIRST_JOB) > STREAM_DEPTH)
      fatal($sformatf("case %s: the jobs sent ahead must fit the ingress FIFO", name));
  endtask

  // CORE RESET STATE
  // open: the core domain is out of reset and the bench has seen STATUS.core_reset read 0.
  bit core_in_use = 1'b0;

  // STREAM SOURCE
  // Counts the credits returned since the core reset pin last rose and sends one queued vector for each credit held.
  int credits_seen = 0;
  int credits_held = 0;
  int vectors_sent = 0;
  int source_next = 0;
  int source_end = 0;

  always @(posedge clk_core) begin : stream_source
    if (!rst_core_n) begin
      credits_seen = 0;
      credits_held = 0;
      vectors_sent = 0;
      source_next = source_end;
      stream_in_valid <= 1'b0;
    end
    else begin
      if (stream_in_credit === 1'b1) begin
        credits_seen++;
        credits_held++;
      end
      else if (stream_in_credit !== 1'b0 && core_in_use)
        error("stream_in_credit is unknown");
      if (credits_held > 0 && source_next < source_end) begin
        stream_in_valid <= 1'b1;
        stream_in_data <= case_vectors[source_next];
        source_next++;
        credits_held--;
        vectors_sent++;
      end
      else
        stream_in_valid <= 1'b0;
    end
  end

  task automatic send_vectors(input int first, input int count);
    source_next = first;
    source_end = first + count;
  endtask

  task automatic wait_sent(input int limit);
    int start;
    start = core_edge;
    while (source_next < source_end) begin
      @(posedge clk_core);
      if (core_edge - start > limit)
        fatal($sformatf("%0d vectors still unsent after %0d cycles, %0d credits held", source_end - source_next, limit,
                        credits_held));
    end
  endtask

  task automatic wait_credits(input int count, input int limit);
    int start;
    start = core_edge;
    while (credits_seen < count) begin
      @(posedge clk_core);
      if (core_edge - start > limit)
        fatal($sformatf("%0d of %0d credits returned after %0d cycles", credits_seen, count, limit));
    end
  endtask

  // RESULT SINK
  // result_ready is high throughout; every beat offered must be the next one expected.
  logic [256:0] expect_queue [$];          // {last, data}

  always @(posedge clk_core) begin : result_sink
    logic [256:0] expected;
    if (core_in_use) begin
      if (result_valid !== 1'b0 && result_valid !== 1'b1)
        error("result_valid is unknown");
      else if (result_valid === 1'b1) begin
        if (expect_queue.size() == 0)
          error($sformatf("result beat %h offered with no job running", result_data[31:0]));
        else begin
          expected = expect_queue.pop_front();
          if ({result_last, result_data} !== expected)
            error($sformatf("result beat %0d: got last %b word0 %h, expected last %b word0 %h", beats_checked,
                            result_last, result_data[31:0], expected[256], expected[31:0]));
          beats_checked++;
        end
      end
    end
  end

  // AXI4-LITE MASTER
  // One transfer at a time; inputs change a tenth of a period after a clk_fabric edge.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output int response);
    bit address_done;
    bit data_done;
    int waited;
    @(posedge clk_fabric);
    #(period_ns * 0.1);
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done)) begin
      @(posedge clk_fabric);
      if (axi_awvalid && axi_awready === 1'b1)
        address_done = 1'b1;
      if (axi_wvalid && axi_wready === 1'b1)
        data_done = 1'b1;
      waited++;
      if (waited > AXI_TIMEOUT)
        fatal($sformatf("AXI write to %h not taken", address));
      #(period_ns * 0.1);
      if (address_done)
        axi_awvalid = 1'b0;
      if (data_done)
        axi_wvalid = 1'b0;
    end
    axi_bready = 1'b1;
    waited = 0;
    forever begin
      @(posedge clk_fabric);
      if (axi_bvalid === 1'b1) begin
        response = int'(axi_bresp);
        break;
      end
      waited++;
      if (waited > AXI_TIMEOUT)
        fatal($sformatf("AXI write response to %h missing", address));
    end
    #(period_ns * 0.1);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    @(posedge clk_fabric);
    #(period_ns * 0.1);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    waited = 0;
    forever begin
      @(posedge clk_fabric);
      if (axi_arready === 1'b1)
        break;
      waited++;
      if (waited > AXI_TIMEOUT)
        fatal($sformatf("AXI read of %h not taken", address));
    end
    #(period_ns * 0.1);
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    waited = 0;
    forever begin
      @(posedge clk_fabric);
      if (axi_rvalid === 1'b1) begin
        data = axi_rdata;
        break;
      end
      waited++;
      if (waited > AXI_TIMEOUT)
        fatal($sformatf("AXI read data of %h missing", address));
    end
    #(period_ns * 0.1);
    axi_rready = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    int response;
    axi_write(address, data, response);
    if (response != OKAY)
      error($sformatf("write of %h to %h answered %0d, not OKAY", data, address, response));
  endtask

  // STEPS
  task automatic fill_case();
    logic [31:0] status;
    int waited;
    for (int i = 0; i < fill_count; i++) begin
      @(posedge clk_fabric);
      #(period_ns * 0.1);
      fill_addr = case_fill[i][264:256];
      fill_data = case_fill[i][255:0];
      fill_valid = 1'b1;
      waited = 0;
      forever begin
        @(posedge clk_fabric);
        if (fill_ready === 1'b1)
          break;
        waited++;
        if (waited > AXI_TIMEOUT)
          fatal($sformatf("fill beat %0d not taken", i));
      end
      #(period_ns * 0.1);
      fill_valid = 1'b0;
    end
    repeat (4)
      @(posedge clk_fabric);
    waited = 0;
    forever begin
      axi_read(ADDR_STATUS, status);
      if (status[STATUS_FILL_BUSY] === 1'b0)
        break;
      waited++;
      if (waited > 100)
        fatal("STATUS.fill_busy did not fall after the fill");
    end
  endtask

  // The core reset pin low for the minimum length or more, from and to a quarter or three quarters into a clk_core
  // cycle.
  task automatic core_reset_pulse(input int cycles, input bit late);
    @(posedge clk_core);
    #(period_ns * (late ? 0.75 : 0.25));
    core_in_use = 1'b0;
    rst_core_n = 1'b0;
    repeat (cycles)
      @(posedge clk_core);
    #(period_ns * (late ? 0.75 : 0.25));
    rst_core_n = 1'b1;
  endtask

  // After a reset: STATUS.core_reset reads 0, ROW_CONTROL.last_core is written, and the initial credits come back.
  task automatic open_core();
    logic [31:0] status;
    int response;
    int waited;
    waited = 0;
    forever begin
      axi_read(ADDR_STATUS, status);
      if (status[STATUS_CORE_RESET] === 1'b0)
        break;
      waited++;
      if (waited > 100)
        fatal("STATUS.core_reset did not fall after the core reset");
    end
    core_in_use = 1'b1;
    waited = 0;
    forever begin
      axi_write(ADDR_ROW_CONTROL, 32'h1, response);
      if (response == OKAY)
        break;
      waited++;
      if (waited > 10)
        fatal("ROW_CONTROL write refused after the core reset");
    end
    wait_credits(STREAM_DEPTH, 400);
    repeat (8)
      @(posedge clk_core);
    if (credits_seen != STREAM_DEPTH)
      error($sformatf("%0d credits after the reset, not the %0d initial ones", credits_seen, STREAM_DEPTH));
  endtask

  task automatic write_job(input int k);
    write_register(ADDR_JOB_SHAPE, job_shape(k));
    for (int i = 0; i < 16; i++)
      write_register(ADDR_SLICE0 + 12'(4 * i), job_slice(k, i));
  endtask

  task automatic start_job();
    write_register(ADDR_START, 32'h1);
  endtask

  task automatic expect_job(input int k);
    int beats;
    beats = shape_r(k) * shape_v(k);
    for (int i = 0; i < beats; i++)
      expect_queue.push_back(case_results[job_result_base[k] + i][256:0]);
  endtask

  task automatic wait_job_done(input int k, input int limit);
    logic [31:0] status;
    int start;
    start = core_edge;
    while (expect_queue.size() > 0) begin
      @(posedge clk_core);
      if (core_edge - start > limit)
        fatal($sformatf("case job %0d did not finish: %0d beats still expected after %0d cycles", k,
                        expect_queue.size(), limit));
    end
    repeat (8)
      @(posedge clk_core);
    axi_read(ADDR_STATUS, status);
    if (status[STATUS_BUSY] !== 1'b0 || status[STATUS_DONE] !== 1'b1 || status[STATUS_OVERFLOW] !== 1'b0 ||
        status[STATUS_CORE_RESET] !== 1'b0)
      error($sformatf("STATUS after case job %0d is %h, expected done 1, busy 0, stream_overflow 0", k, status));
    jobs_checked++;
  endtask

  // The vectors of job k are sent before its START and wait there; no entry may leave the FIFO and no beat may come
  // until the START. The job then gives every beat of the case, and every vector returns its credit.
  task automatic job_ahead(input int k, input string where);
    int vectors;
    int credits;
    vectors = shape_r(k) * shape_s(k) * shape_v(k);
    credits = credits_seen;
    write_job(k);
    send_vectors(job_vector_base[k], vectors);
    wait_sent(400);
    repeat (AHEAD_WAIT)
      @(posedge clk_core);
    if (credits_seen != credits)
      error($sformatf("%s: %0d credits returned while %0d vectors waited ahead of START, so entries left the ingress FIFO with no job running",
                      where, credits_seen - credits, vectors));
    expect_job(k);
    start_job();
    wait_job_done(k, 4000);
    repeat (8)
      @(posedge clk_core);
    if (credits_seen != credits + vectors)
      error($sformatf("%s: %0d credits returned for the %0d vectors of the job", where, credits_seen - credits, vectors));
  endtask

  // TEST
  initial begin : main
    int seed;
    bit late;
    int cycles;
    int credits;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    load_case("resets");

    // power-up: both resets low for the minimum length, then the first job's vectors ahead of its START
    repeat (MIN_RESET_CYCLES)
      @(posedge clk_core);
    #(period_ns * 0.25);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    open_core();
    fill_case();
    job_ahead(FIRST_JOB, "after power-up");

    // a core reset that cuts the first slice of a job after vector c, then the next job's vectors ahead of START
    for (int c = 1; c < 4; c++) begin
      credits = credits_seen;
      write_job(CUT_JOB);
      start_job();
      send_vectors(job_vector_base[CUT_JOB], c);
      wait_credits(credits + c, 2000);
      repeat (20)
        @(posedge clk_core);
      if (credits_seen != credits + c)
        error($sformatf("cut after vector %0d: %0d credits for %0d vectors", c, credits_seen - credits, c));
      late = $urandom_range(1, 0);
      cycles = MIN_RESET_CYCLES + $urandom_range(8, 0);
      core_reset_pulse(cycles, late);
      open_core();
      job_ahead(AHEAD_JOB, $sformatf("after a core reset cut the first slice after vector %0d", c));
      restarts++;
    end

    // after a job that ended normally
    job_ahead(FIRST_JOB, "after a job that ended");
    finish_run();
  end

endmodule
