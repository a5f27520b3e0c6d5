`timescale 1ns/1ps

module besra_tc_tb;

  // SIZES
  localparam int NUM_ACC = 24;
  localparam int STREAM_DEPTH = 22;
  localparam int PASS_LATENCY = 1;
  localparam int CREDIT_WAIT = 16;
  localparam int MIN_RESET_CYCLES = 32;
  localparam int MAX_FILL = 2048;
  localparam int MAX_JOBS = 64;
  localparam int MAX_VECTORS = 16384;
  localparam int MAX_RESULTS = 4096;
  localparam int NEVER = 1 << 28;
  localparam int ERROR_LIMIT = 20;
  localparam int AXI_TIMEOUT = 2000;
  localparam int EITHER = -1;
  localparam int CORE_ANSWER = -2;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_START = 12'h008;
  localparam logic [11:0] ADDR_ROW_CONTROL = 12'h00C;
  localparam logic [11:0] ADDR_JOB_SHAPE = 12'h010;
  localparam logic [11:0] ADDR_RESULT_FLAGS = 12'h014;
  localparam logic [11:0] ADDR_REVISION = 12'h018;
  localparam logic [11:0] ADDR_SLICE0 = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h42544331;
  localparam logic [31:0] REVISION_VALUE = 32'd1;
  localparam logic [31:0] JOB_SHAPE_MASK = 32'h071F_1F1F;
  localparam logic [31:0] SLICE_MASK = 32'h0000_003F;
  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int STATUS_CORE_RESET = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_FILL_BUSY = 2;
  localparam int STATUS_DONE = 3;
  localparam int STATUS_OVERFLOW = 4;
  localparam int FLAG_INF = 0;
  localparam int FLAG_NAN = 1;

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
  logic         result_ready = 1'b0;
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

  // ERRORS AND COUNTS
  int errors = 0;
  string test_name = "workload";
  int beats_checked = 0;
  int slverr_answers = 0;
  int closed_fill_cycles = 0;              // clk_fabric edges with a fill beat offered and the port closed
  int dropped_vectors = 0;                 // vectors offered while the core was in reset
  int stalled_beats = 0;                   // clk_core edges with a result beat offered and result_ready low
  int jobs_completed = 0;
  int jobs_killed_total = 0;
  int core_reset_count = 0;
  int fabric_reset_count = 0;

  function automatic void error(input string text);
    errors = errors + 1;
    if (errors <= ERROR_LIMIT)
      $display("ERROR cycle %0d: %s", core_edge, text);
  endfunction

  task automatic finish_run();
    $display("test %s: %0d result beats checked in %0d jobs, %0d jobs ended by a core reset, %0d core and %0d fabric resets",
             test_name, beats_checked, jobs_completed, jobs_killed_total, core_reset_count, fabric_reset_count);
    $display("test %s: %0d SLVERR answers, %0d fill offers refused during a reset, %0d vectors offered during a core reset, %0d stalled result beats",
             test_name, slverr_answers, closed_fill_cycles, dropped_vectors, stalled_beats);
`ifdef BENCH_INTERNAL_CHECKS
    report_root_gate_check();
`endif
    if (errors == 0) begin
      $display("test %s: %0d clk_core cycles", test_name, core_edge);
      $display("BENCH PASS");
    end
    else begin
      $display("test %s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
`ifdef BENCH_INTERNAL_CHECKS
    if (root_gate_unchecked())
      $error("root_gate_assertion: no edge with hold high was checked in test %s", test_name);
`endif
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
    int limit;
    limit = 400000;
    void'($value$plusargs("watchdog_cycles=%d", limit));
    repeat (limit)
      @(posedge clk_core);
    fatal($sformatf("watchdog: no verdict after %0d clk_core cycles", limit));
  end

`ifdef BENCH_INTERNAL_CHECKS
  // ROOT GATE CHECK
  // Each tile's root gate must be enabled on every clk_core edge on which the tile's hold input or its registered
  // hold is high. The check reads signals inside the design, so it is built only where the bench runs on the RTL
  // (BENCH_INTERNAL_CHECKS), never in the gate-level runs. It starts when the first core reset ends, because the
  // state before that reset is random in some runs. A failure ends the run at once, as an RTL assertion does, and
  // before the assertions that the lost edge sets off in the drain.
  wire [7:0] tile_hold = {dut.u_tile_7.hold, dut.u_tile_6.hold, dut.u_tile_5.hold, dut.u_tile_4.hold,
                          dut.u_tile_3.hold, dut.u_tile_2.hold, dut.u_tile_1.hold, dut.u_tile_0.hold};
  wire [7:0] tile_hold_registered = {dut.u_tile_7.hold_registered, dut.u_tile_6.hold_registered,
                                     dut.u_tile_5.hold_registered, dut.u_tile_4.hold_registered,
                                     dut.u_tile_3.hold_registered, dut.u_tile_2.hold_registered,
                                     dut.u_tile_1.hold_registered, dut.u_tile_0.hold_registered};
  wire [7:0] root_gate_enable = {dut.u_gating.g_tile[7].u_gate.enable, dut.u_gating.g_tile[6].u_gate.enable,
                                 dut.u_gating.g_tile[5].u_gate.enable, dut.u_gating.g_tile[4].u_gate.enable,
                                 dut.u_gating.g_tile[3].u_gate.enable, dut.u_gating.g_tile[2].u_gate.enable,
                                 dut.u_gating.g_tile[1].u_gate.enable, dut.u_gating.g_tile[0].u_gate.enable};
  wire       other_activity = dut.u_gating.core_reset | dut.u_gating.vec_valid | dut.u_gating.load_valid |
                              (dut.u_gating.vector_timer != 4'd0) | (dut.u_gating.load_timer != 2'd0);
  bit root_gate_armed = 1'b0;
  int root_gate_hold_edges = 0;            // edges with some tile's hold or registered hold high
  int root_gate_hold_alone = 0;            // of those, edges on which nothing else in flight opens the gates
  int root_gate_failures = 0;
  int gate_closed_in_hold = -1;            // bench fault: this tile's gate is forced closed while it holds

  always @(posedge clk_core) begin : root_gate_check
    int closed;
    if (rst_core_n === 1'b1)
      root_gate_armed = 1'b1;
    if (root_gate_armed && (tile_hold | tile_hold_registered) != 8'h00) begin
      root_gate_hold_edges++;
      if (other_activity === 1'b0)
        root_gate_hold_alone++;
      closed = -1;
      for (int t = 7; t >= 0; t--)
        if ((tile_hold[t] === 1'b1 || tile_hold_registered[t] === 1'b1) && root_gate_enable[t] !== 1'b1)
          closed = t;
      if (closed >= 0) begin
        root_gate_failures++;
        fatal($sformatf("root_gate_assertion: tile %0d root gate enable %b with hold %b and registered hold %b",
                        closed, root_gate_enable[closed], tile_hold[closed], tile_hold_registered[closed]));
      end
    end
  end

  function automatic bit root_gate_unchecked();
    return root_gate_hold_edges == 0 && (test_name == "holdsweep" || test_name == "backpressure");
  endfunction

  task automatic report_root_gate_check();
    $display("root_gate_assertion: %0d edges with hold high checked, %0d failures; hold alone opened the gates on %0d",
             root_gate_hold_edges, root_gate_failures, root_gate_hold_alone);
    if (root_gate_unchecked())
      error("root_gate_assertion: no edge with hold high was checked");
  endtask

  // BENCH FAULT
  // +gate_closed_in_hold=T forces tile T's gate enable low during the low phase of every cycle in which the tile
  // holds, so the gate's latch closes.
  initial
    void'($value$plusargs("gate_closed_in_hold=%d", gate_closed_in_hold));

  for (genvar t = 0; t < 8; t++) begin : gate_fault
    always @(negedge clk_core)
      if (gate_closed_in_hold == t) begin
        if (tile_hold[t] === 1'b1 || tile_hold_registered[t] === 1'b1)
          force dut.u_gating.g_tile[t].u_gate.enable = 1'b0;
        else
          release dut.u_gating.g_tile[t].u_gate.enable;
      end
  end
`endif

  // RESET WINDOWS
  // Edges are clk_core edge numbers. The core pin falls after edge core_fall (c0) and rises after core_rise (r0).
  // The two-flop synchronizer raises core_reset_early after c0+2, so the core-domain ports are in reset from edge
  // c0+3 and show it from c0+4. The fabric side closes on the first clk_fabric edge after c0+2. core_reset falls
  // after r0+2 at the earliest, and one register later at the latest, and a cycle of either outcome is allowed
  // around each end. The fabric pin falls after clk_fabric edge fabric_fall and rises after fabric_rise, and its
  // synchronizer takes two fabric edges.
  int core_fall = 0;
  int core_rise = NEVER;
  int core_prev_rise = NEVER;
  int fabric_fall = 0;
  int fabric_rise = NEVER;
  int fabric_prev_rise = NEVER;
  logic east_reset_n = 1'b0;

  function automatic int last_fabric_edge();
    return core_edge[0] ? core_edge - 1 : core_edge;
  endfunction

  // core outputs (stream_out_valid, stream_in_credit, result_valid) in their reset state
  function automatic bit core_quiet(input int e);
    return e >= core_fall + 4 && e <= core_rise + 3;
  endfunction

  // the stream pass works: outside the reset and its boundary cycles
  function automatic bit core_passing(input int e);
    return (e <= core_fall + 3 && e >= core_prev_rise + 6) || (core_rise != NEVER && e >= core_rise + 6);
  endfunction

  function automatic int core_close_edge();
    return core_fall[0] ? core_fall + 3 : core_fall + 4;
  endfunction

  // fabric edge e refuses fill beats and answers core-register writes with SLVERR
  function automatic bit core_closed(input int e);
    return e >= core_close_edge() + 2 && e <= core_rise + 2;
  endfunction

  // fabric edge e takes core-register writes normally
  function automatic bit core_open(input int e);
    return (e <= core_fall + 2 && e >= core_prev_rise + 8) || (core_rise != NEVER && e >= core_rise + 8);
  endfunction

  // fabric ready outputs low
  function automatic bit fabric_quiet(input int e);
    return e >= fabric_fall + 8 && e <= fabric_rise + 4;
  endfunction

  function automatic bit fabric_open(input int e);
    return (e <= fabric_fall + 2 && e >= fabric_prev_rise + 8) || (fabric_rise != NEVER && e >= fabric_rise + 8);
  endfunction

  task automatic drive_core_reset(input logic level);
    if (!level && rst_core_n) begin
      core_prev_rise = core_rise;
      core_fall = core_edge;
      core_rise = NEVER;
      core_reset_count = core_reset_count + 1;
      reset_stream_counts();
    end
    if (level && !rst_core_n)
      core_rise = core_edge;
    rst_core_n = level;
  endtask

  task automatic drive_fabric_reset(input logic level);
    if (!level && rst_fabric_n) begin
      fabric_prev_rise = fabric_rise;
      fabric_fall = last_fabric_edge();
      fabric_rise = NEVER;
      fabric_reset_count = fabric_reset_count + 1;
      forget_fabric_registers();
    end
    if (level && !rst_fabric_n)
      fabric_rise = last_fabric_edge();
    rst_fabric_n = level;
  endtask

  // CASE DATA
  string        case_root = "tests/cases";
  string        case_name = "";
  logic [31:0]  case_sizes [0:3];
  logic [271:0] case_fill [0:MAX_FILL-1];
  logic [543:0] case_jobs [0:MAX_JOBS-1];
  logic [255:0] case_vectors [0:MAX_VECTORS-1];
  logic [259:0] case_results [0:MAX_RESULTS-1];
  int           fill_count = 0;
  int           job_count = 0;
  int           vector_count = 0;
  int           result_count = 0;
  int           job_vector_base [0:MAX_JOBS-1];
  int           job_result_base [0:MAX_JOBS-1];

  function automatic logic [31:0] job_shape(input int k);
    return case_jobs[k][543:512];
  endfunction

  function automatic logic [31:0] job_slice(input int k, input int i);
    return case_jobs[k][511 - 32 * i -: 32];
  endfunction

  function automatic int shape_v(input logic [31:0] shape);
    return int'(shape[4:0]);
  endfunction

  function automatic int shape_s(input logic [31:0] shape);
    return int'(shape[12:8]);
  endfunction

  function automatic int shape_r(input logic [31:0] shape);
    return int'(shape[20:16]);
  endfunction

  function automatic logic [31:0] shape_with_r(input logic [31:0] shape, input int reductions);
    logic [31:0] result;
    result = shape;
    result[20:16] = reductions[4:0];
    return result;
  endfunction

  function automatic bit shape_valid(input logic [31:0] shape);
    return shape_v(shape) >= 1 && shape_v(shape) <= NUM_ACC && shape_s(shape) >= 1 && shape_r(shape) >= 1;
  endfunction

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    int vectors;
    int results;
    folder = {case_root, "/", name};
    foreach (case_sizes[i])
      case_sizes[i] = '0;
    if (!file_exists({folder, "/sizes.hex"}) || !file_exists({folder, "/fill.hex"}) || !file_exists({folder, "/jobs.hex"}) ||
        !file_exists({folder, "/vectors.hex"}) || !file_exists({folder, "/results.hex"}))
      fatal($sformatf("case %s is incomplete or missing", folder));
    $readmemh({folder, "/sizes.hex"}, case_sizes);
    fill_count = int'(case_sizes[0]);
    job_count = int'(case_sizes[1]);
    vector_count = int'(case_sizes[2]);
    result_count = int'(case_sizes[3]);
    if (fill_count > MAX_FILL || job_count < 1 || job_count > MAX_JOBS || vector_count < 1 || vector_count > MAX_VECTORS ||
        result_count < 1 || result_count > MAX_RESULTS)
      fatal($sformatf("case %s: sizes %0d %0d %0d %0d out of the bench's range", name, fill_count, job_count,
                      vector_count, result_count));
    if (fill_count > 0)
      $readmemh({folder, "/fill.hex"}, case_fill, 0, fill_count - 1);
    $readmemh({folder, "/jobs.hex"}, case_jobs, 0, job_count - 1);
    $readmemh({folder, "/vectors.hex"}, case_vectors, 0, vector_count - 1);
    $readmemh({folder, "/results.hex"}, case_results, 0, result_count - 1);
    vectors = 0;
    results = 0;
    for (int k = 0; k < job_count; k++) begin
      job_vector_base[k] = vectors;
      job_result_base[k] = results;
      if (!shape_valid(job_shape(k)))
        fatal($sformatf("case %s: job %0d has shape %h", name, k, job_shape(k)));
      vectors += shape_r(job_shape(k)) * shape_s(job_shape(k)) * shape_v(job_shape(k));
      results += shape_r(job_shape(k)) * shape_v(job_shape(k));
    end
    if (vectors != vector_count || results != result_count)
      fatal($sformatf("case %s: jobs need %0d vectors and %0d results, files hold %0d and %0d", name, vectors, results,
                      vector_count, result_count));
    for (int i = 0; i < result_count; i++)
      if ($isunknown(case_results[i]))
        fatal($sformatf("case %s: result line %0d unreadable", name, i + 1));
    case_name = name;
    $display("case %s: %0d fill beats, %0d jobs, %0d vectors, %0d result beats", name, fill_count, job_count, vector_count,
             result_count);
  endtask

  // blocks that job k reads in its first reductions
  function automatic logic [15:0] job_blocks(input int k, input int reductions);
    logic [15:0] mask;
    int slices;
    mask = '0;
    slices = reductions * shape_s(job_shape(k));
    for (int i = 0; i < slices && i < 16; i++)
      mask[job_slice(k, i) % 16] = 1'b1;
    return mask;
  endfunction

  // JOB SCOREBOARD
  logic [256:0] expect_queue [$];          // {last, data}
  bit           job_active = 1'b0;
  int           job_number = 0;            // jobs begun, for messages
  int           job_case_index = 0;
  int           job_beat = 0;
  int           job_beats = 0;
  int           job_start_edge = 0;
  int           job_end_edge = -NEVER;
  int           job_first_beat_edge = NEVER;
  int           jobs_killed = 0;
  bit           mismatch_expected = 1'b0;  // a deliberately corrupted run counts mismatches instead of failing
  int           mismatches_seen = 0;
  bit           vectors_ahead = 1'b0;      // the job's vectors are already queued at the source

  task automatic begin_job(input int k, input int reductions);
    logic [31:0] shape;
    int beats;
    int vectors;
    logic [259:0] line;
    if (job_active)
      fatal("bench: a job begins while another is active");
    shape = job_shape(k);
    beats = reductions * shape_v(shape);
    vectors = reductions * shape_s(shape) * shape_v(shape);
    for (int i = 0; i < beats; i++) begin
      line = case_results[job_result_base[k] + i];
      if (reductions == shape_r(shape) && line[256] !== (i == beats - 1))
        fatal($sformatf("case %s job %0d: last flag of result %0d is %b", case_name, k, i, line[256]));
      expect_queue.push_back({i == beats - 1, line[255:0]});
    end
    job_active = 1'b1;
    job_number++;
    job_case_index = k;
    job_beat = 0;
    job_beats = beats;
    job_start_edge = core_edge;
    job_first_beat_edge = NEVER;
    if (vectors_ahead)
      vectors_ahead = 1'b0;
    else
      send_vectors(job_vector_base[k], vectors);
  endtask

  task automatic cancel_job();
    expect_queue.delete();
    job_active = 1'b0;
    stop_vectors();
  endtask

  task automatic wait_job_done(input int limit);
    int start;
    start = core_edge;
    while (job_active) begin
      @(posedge clk_core);
      if (core_edge - start > limit)
        fatal($sformatf("job %0d (case job %0d) did not finish: %0d of %0d beats taken after %0d cycles", job_number,
                        job_case_index, job_beat, job_beats, limit));
    end
  endtask

  // RESULT FLAGS REFERENCE
  // RESULT_FLAGS as the interface states it, edge by edge. A beat taken sets the flags of its expected words, a clear
  // taken on a clk_fabric edge acts on the clk_core edge after it and before that edge's set, and the core reset
  // clears both. The core logic enters reset four cycles after the synchronizer, so the flags are unknown from the
  // pin's fall to one edge after that, and a clear whose answer is free leaves the bits it would clear unknown. A read
  // taken on a clk_fabric edge must show the flags before that edge or after it, which differ only by a beat taken on
  // the same edge.
  logic [1:0]  flags_state = 2'b00;
  logic [1:0]  flags_unknown = 2'b11;
  int          clear_edge = NEVER;         // clk_core edge on which the last clear taken acts
  logic [1:0]  clear_bits = '0;
  int          clear_answer = OKAY;
  bit          monitor_address_seen = 1'b0;
  bit          monitor_data_seen = 1'b0;
  logic [11:0] monitor_address = '0;
  logic [31:0] monitor_data = '0;
  logic [3:0]  monitor_strobe = '0;
  bit          flags_read_open = 1'b0;
  int          flags_read_edge = 0;
  logic [3:0]  flags_read_before = '0;     // {unknown, state} before and after the read's edge
  logic [3:0]  flags_read_after = '0;
  int          flags_set_edge = -NEVER;    // clk_core edge of the last beat that set a clear flag
  int          flags_reads = 0;
  int          flags_reads_set = 0;        // of those, reads that must show a flag set
  int          reads_after_set [1:2];      // reads taken 1 or 2 clk_core edges after a beat set a clear flag
  int          sets_on_clear [0:1];        // beats whose flag set wins over a clear on the same edge, by bit
  int          sets_before_clear [0:1];    // beats taken on the write's own edge or the one before, cleared
  int          beat_set_edge = -NEVER;     // the last beat taken and the flags it set
  logic [1:0]  beat_set = '0;
  int          taken_edge = -NEVER;        // clk_core edge of the last beat taken

  initial
    for (int b = 0; b < 2; b++) begin
      sets_on_clear[b] = 0;
      sets_before_clear[b] = 0;
      reads_after_set[b + 1] = 0;
    end

  function automatic logic [1:0] beat_flags(input logic [255:0] words);
    logic [1:0] flags;
    flags = 2'b00;
    for (int t = 0; t < 8; t++)
      if (words[32 * t + 23 +: 8] == 8'hFF) begin
        if (words[32 * t +: 23] == 23'd0)
          flags[FLAG_INF] = 1'b1;
        else
          flags[FLAG_NAN] = 1'b1;
      end
    return flags;
  endfunction

  function automatic bit flags_match(input logic [1:0] value, input logic [3:0] reference);
    return ((value ^ reference[1:0]) & ~reference[3:2]) == 2'b00;
  endfunction

  task automatic flags_step(input int e, input bit taken, input logic [1:0] set, input bit unsure);
    logic [3:0] previous;
    logic [1:0] known;
    previous = {flags_unknown, flags_state};
    known = flags_state & ~flags_unknown;

    // core reset
    if (e > core_fall && e <= core_fall + 8)
      flags_unknown = 2'b11;
    else if (core_quiet(e)) begin
      flags_state = 2'b00;
      flags_unknown = 2'b00;
    end

    // clear, then set
    if (e == clear_edge) begin
      if (clear_answer == OKAY) begin
        flags_state = flags_state & ~clear_bits;
        flags_unknown = flags_unknown & ~clear_bits;
      end
      else if (clear_answer == EITHER)
        flags_unknown = flags_unknown | (clear_bits & (flags_state | flags_unknown));
    end
    if (taken) begin
      if ((set & ~known) != 2'b00)
        flags_set_edge = e;
      flags_state = flags_state | set;
      flags_unknown = flags_unknown & ~set;
      if (unsure)
        flags_unknown = 2'b11;
      for (int b = 0; b < 2; b++)
        if (set[b] && clear_bits[b] && e == clear_edge && clear_answer == OKAY)
          sets_on_clear[b]++;
    end

    // writes and reads on a clk_fabric edge
    if (!e[0] && e >= 8) begin
      if (flags_read_open && axi_rvalid === 1'b1 && axi_rready) begin
        flags_read_open = 1'b0;
        flags_reads++;
        if (!flags_match(axi_rdata[1:0], flags_read_before) && !flags_match(axi_rdata[1:0], flags_read_after))
          error($sformatf("RESULT_FLAGS read taken on cycle %0d gave %b, expected %b or %b (bits %b and %b unknown)",
                          flags_read_edge, axi_rdata[1:0], flags_read_before[1:0], flags_read_after[1:0],
                          flags_read_before[3:2], flags_read_after[3:2]));
        if ((flags_read_before[1:0] & ~flags_read_before[3:2]) != 2'b00)
          flags_reads_set++;
      end
      if (axi_arvalid && axi_arready === 1'b1 && axi_araddr == ADDR_RESULT_FLAGS) begin
        flags_read_open = 1'b1;
        flags_read_edge = e;
        flags_read_before = previous;
        flags_read_after = {flags_unknown, flags_state};
        if (e - flags_set_edge >= 1 && e - flags_set_edge <= 2)
          reads_after_set[e - flags_set_edge]++;
      end
      if (axi_awvalid && axi_awready === 1'b1) begin
        monitor_address_seen = 1'b1;
        monitor_address = axi_awaddr;
      end
      if (axi_wvalid && axi_wready === 1'b1) begin
        monitor_data_seen = 1'b1;
        monitor_data = axi_wdata;
        monitor_strobe = axi_wstrb;
      end
      if (monitor_address_seen && monitor_data_seen) begin
        monitor_address_seen = 1'b0;
        monitor_data_seen = 1'b0;
        if (monitor_address == ADDR_RESULT_FLAGS) begin
          clear_edge = e + 1;
          clear_bits = monitor_strobe[0] ? monitor_data[1:0] : 2'b00;
          clear_answer = core_write_answer(e);
          for (int b = 0; b < 2; b++)
            if (clear_bits[b] && clear_answer == OKAY && ((taken && set[b]) || (beat_set_edge == e - 1 && beat_set[b])))
              sets_before_clear[b]++;
        end
      end
      if (fabric_quiet(e)) begin
        flags_read_open = 1'b0;
        monitor_address_seen = 1'b0;
        monitor_data_seen = 1'b0;
      end
    end
    if (taken) begin
      beat_set_edge = e;
      beat_set = set;
    end
  endtask

  // RESULT GATE
  // The RESULT_FLAGS runs take a beat on a chosen edge. GATE_SEEK lets beats go until the next one expected carries
  // the flags sought and holds that one at the port, and GATE_AT takes the held beat on gate_edge alone.
  localparam int GATE_OFF = 0;
  localparam int GATE_SEEK = 1;
  localparam int GATE_HOLD = 2;
  localparam int GATE_AT = 3;
  int         gate_mode = GATE_OFF;
  logic [1:0] gate_target = '0;
  int         gate_edge = NEVER;

  task automatic gate_step(input int e, output bit ready);
    if (gate_mode == GATE_SEEK && expect_queue.size() > 0 && beat_flags(expect_queue[0][255:0]) == gate_target)
      gate_mode = GATE_HOLD;
    case (gate_mode)
      GATE_SEEK: ready = expect_queue.size() > 0;
      GATE_AT: ready = e + 1 == gate_edge;
      default: ready = 1'b0;
    endcase
  endtask

  // RESULT SINK
  int  ready_percent = 100;                // chance that result_ready is high in a cycle
  int  drop_start = NEVER;                 // result_ready is low at edges drop_start .. drop_start+drop_length-1
  int  drop_length = 0;
  bit  random_drops = 1'b0;                // drops of 1 to 6 cycles at random offsets
  int  random_drop_gap = 12;
  int  random_drop_left = 0;
  int  random_drop_wait = 0;
  int  hold_last_cycles = 0;               // keep result_ready low this long when one beat is left
  int  hold_last_left = 0;
  bit  result_stalled = 1'b0;
  logic [256:0] result_stalled_beat = '0;

  always @(posedge clk_core) begin : result_sink
    logic [256:0] expected;
    logic [256:0] seen;
    bit ready_next;
    bit taken;
    logic [1:0] taken_flags;
    bit taken_unsure;
    int e;
    e = core_edge;
    taken = 1'b0;
    taken_flags = 2'b00;
    taken_unsure = 1'b0;

    if (core_quiet(e) && (expect_queue.size() > 0 || job_active)) begin
      expect_queue.delete();
      if (job_active) begin
        jobs_killed++;
        jobs_killed_total++;
      end
      job_active = 1'b0;
    end

    if (e >= 8 && result_stalled && core_passing(e))
      if (result_valid !== 1'b1 || {result_last, result_data} !== result_stalled_beat)
        error("result beat withdrawn or changed before it was taken");

    if (result_valid === 1'b1 && result_ready && e >= 8) begin
      seen = {result_last, result_data};
      taken = 1'b1;
      taken_edge = e;
      if (expect_queue.size() == 0) begin
        error($sformatf("result beat with no job to expect it: last %b data %h", result_last, result_data));
        taken_unsure = 1'b1;
      end
      else begin
        expected = expect_queue.pop_front();
        taken_flags = beat_flags(expected[255:0]);
        taken_unsure = seen !== expected;
        beats_checked++;
        if (job_first_beat_edge == NEVER)
          job_first_beat_edge = e;
        if (seen !== expected) begin
          if (mismatch_expected)
            mismatches_seen++;
          else begin
            error($sformatf("job %0d (case %s job %0d) beat %0d (reduction %0d, vector %0d): last %b, expected %b",
                            job_number, case_name, job_case_index, job_beat,
                            job_beat / shape_v(job_shape(job_case_index)), job_beat % shape_v(job_shape(job_case_index)),
                            result_last, expected[256]));
            for (int t = 0; t < 8; t++)
              if (seen[32 * t +: 32] !== expected[32 * t +: 32])
                $display("  tile %0d: expected %h, seen %h", t, expected[32 * t +: 32], seen[32 * t +: 32]);
          end
        end
        job_beat++;
        if (expect_queue.size() == 0) begin
          job_active = 1'b0;
          job_end_edge = e;
          jobs_completed++;
        end
      end
    end
    flags_step(e, taken, taken_flags, taken_unsure);

    result_stalled = result_valid === 1'b1 && !result_ready && rst_core_n;
    if (result_stalled)
      stalled_beats++;
    result_stalled_beat = {result_last, result_data};

    ready_next = $urandom_range(99, 0) < ready_percent;
    if (e + 1 >= drop_start && e + 1 < drop_start + drop_length)
      ready_next = 1'b0;
    if (random_drops) begin
      if (random_drop_left > 0) begin
        ready_next = 1'b0;
        random_drop_left--;
      end
      else if (random_drop_wait > 0)
        random_drop_wait--;
      else begin
        random_drop_left = $urandom_range(6, 1) - 1;
        random_drop_wait = $urandom_range(random_drop_gap, 0);
        ready_next = 1'b0;
      end
    end
    if (hold_last_cycles > 0 && job_active && expect_queue.size() == 1) begin
      if (hold_last_left == 0)
        hold_last_left = hold_last_cycles;
      if (hold_last_left > 1) begin
        ready_next = 1'b0;
        hold_last_left--;
      end
    end
    else
      hold_last_left = 0;
    if (gate_mode != GATE_OFF)
      gate_step(e, ready_next);
    result_ready <= ready_next;
  end

  // STREAM SOURCE
  int  source_next = 0;                    // next index into case_vectors
  int  source_end = 0;
  int  source_credits = 0;
  bit  source_registered = 1'b0;           // register each credit before using it
  int  source_idle_percent = 0;
  bit  source_garbage = 1'b0;              // offer random vectors while the core reset pin is low
  bit  source_force = 1'b0;                // send one vector without a credit
  bit  source_hold = 1'b0;                 // send nothing for now
  int  vectors_sent = 0;                   // since the last core reset
  int  credits_returned = 0;               // stream_in_credit pulses since the last core reset
  int  east_credits_seen = 0;              // stream_out_credit pulses since the last core reset
  bit  credit_checks = 1'b1;
  bit  east_limits = 1'b1;                 // the DUT must wait for east credits (last_core clear since reset)
  int  source_stalls = 0;                  // cycles with a vector to send and no credit

  task automatic send_vectors(input int first, input int count);
    if (source_next < source_end)
      fatal("bench: vectors of the previous job are still unsent");
    source_next = first;
    source_end = first + count;
  endtask

  task automatic stop_vectors();
    source_end = source_next;
  endtask

  task automatic reset_stream_counts();
    vectors_sent = 0;
    credits_returned = 0;
    east_credits_seen = 0;
    east_limits = 1'b1;
  endtask

  always @(posedge clk_core) begin : stream_source
    int available;
    bit send;
    if (!rst_core_n) begin
      source_credits = 0;
      source_next = source_end;
      stream_in_valid <= source_garbage;
      stream_in_data <= {8{$urandom()}};
    end
    else begin
      available = source_credits + ((!source_registered && stream_in_credit === 1'b1) ? 1 : 0);
      send = available > 0 && source_next < source_end && !source_hold && $urandom_range(99, 0) >= source_idle_percent;
      if (source_next < source_end && available == 0)
        source_stalls++;
      if (send) begin
        stream_in_valid <= 1'b1;
        stream_in_data <= case_vectors[source_next];
        source_next++;
        available--;
        vectors_sent++;
      end
      else if (source_force) begin
        stream_in_valid <= 1'b1;
        stream_in_data <= {8{$urandom()}};
        source_force = 1'b0;
      end
      else
        stream_in_valid <= 1'b0;
      source_credits = available + ((source_registered && stream_in_credit === 1'b1) ? 1 : 0);
    end
  end

  // EAST NEIGHBOUR
  // A core east of the DUT that shares its core reset: it leaves reset east_skew cycles after the DUT's pin rises,
  // waits, returns its initial credits, and then one credit for each vector it consumes.
  int  east_skew = 0;
  int  east_consume_percent = 100;
  int  east_held = 0;
  int  east_owed = 0;
  int  east_wait = 0;
  int  east_initial = 0;
  int  east_given = 0;
  int  east_received = 0;

  always @(posedge clk_core) begin : east_neighbour
    if (!east_reset_n) begin
      east_held = 0;
      east_owed = 0;
      east_wait = 2 + CREDIT_WAIT;
      east_initial = STREAM_DEPTH;
      east_given = 0;
      east_received = 0;
      stream_out_credit <= 1'b0;
    end
    else begin
      if (stream_out_valid === 1'b1) begin
        east_received++;
        east_held++;
        if (east_limits && credit_checks && east_received > east_given)
          error($sformatf("east neighbour received %0d vectors on %0d credits", east_received, east_given));
      end
      if (east_held > 0 && $urandom_range(99, 0) < east_consume_percent) begin
        east_held--;
        east_owed++;
      end
      if (east_wait > 0) begin
        east_wait--;
        stream_out_credit <= 1'b0;
      end
      else if (east_initial > 0) begin
        east_initial--;
        east_given++;
        stream_out_credit <= 1'b1;
      end
      else if (east_owed > 0) begin
        east_owed--;
        east_given++;
        stream_out_credit <= 1'b1;
      end
      else
        stream_out_credit <= 1'b0;
    end
  end

  // STREAM AND CREDIT CHECKS
  logic         previous_in_valid = 1'b0;
  logic [255:0] previous_in_data = '0;
  int           measure_target = 0;        // credits to time after measure_from
  int           measure_from = NEVER;
  int           measure_count = 0;
  int           measure_first = 0;
  int           measure_last = 0;
  int           accept_first = NEVER;
  int           accept_last = 0;

  always @(posedge clk_core) begin : stream_checks
    int e;
    e = core_edge;
    if (e >= 8) begin
      if (stream_in_credit !== 1'b0 && stream_in_credit !== 1'b1)
        error("stream_in_credit is unknown");
      if (stream_out_valid !== 1'b0 && stream_out_valid !== 1'b1)
        error("stream_out_valid is unknown");
      if (result_valid !== 1'b0 && result_valid !== 1'b1)
        error("result_valid is unknown");
      if (core_quiet(e)) begin
        if (previous_in_valid)
          dropped_vectors++;
        if (stream_out_valid !== 1'b0)
          error("stream_out_valid high during core reset");
        if (stream_in_credit !== 1'b0)
          error("stream_in_credit high during core reset");
        if (result_valid !== 1'b0)
          error("result_valid high during core reset");
      end
      else if (core_passing(e)) begin
        if (stream_out_valid !== previous_in_valid)
          error($sformatf("stream_out_valid is %b, stream_in_valid was %b %0d cycle before", stream_out_valid,
                          previous_in_valid, PASS_LATENCY));
        else if (previous_in_valid && stream_out_data !== previous_in_data)
          error("stream_out_data differs from stream_in_data of the cycle before");
      end
      else if (stream_out_valid === 1'b1 && (!previous_in_valid || stream_out_data !== previous_in_data))
        error("stream_out around a core reset is neither dropped nor the vector of the cycle before");
    end

    if (rst_core_n && e > core_rise && e >= 8) begin
      if (stream_in_credit === 1'b1) begin
        if (e <= core_rise + 2 + CREDIT_WAIT)
          error($sformatf("credit returned %0d cycles after the core reset pin rose, before the %0d-cycle wait",
                          e - core_rise, CREDIT_WAIT));
        credits_returned++;
        if (e > measure_from && measure_count < measure_target) begin
          if (measure_count == 0)
            measure_first = e;
          measure_count++;
          measure_last = e;
        end
      end
      if (stream_out_credit === 1'b1)
        east_credits_seen++;
      if (stream_in_valid === 1'b1 && e > measure_from) begin
        if (accept_first == NEVER)
          accept_first = e;
        accept_last = e;
      end
      if (credit_checks) begin
        if (credits_returned > STREAM_DEPTH + vectors_sent)
          error($sformatf("%0d credits returned for %0d vectors sent and %0d entries", credits_returned, vectors_sent,
                          STREAM_DEPTH));
        if (vectors_sent > credits_returned)
          error("bench: the source sent a vector without a credit");
        if (east_limits && credits_returned > east_credits_seen)
          error($sformatf("%0d credits returned west on %0d credits from the east with last_core clear",
                          credits_returned, east_credits_seen));
      end
    end
    previous_in_valid = stream_in_valid;
    previous_in_data = stream_in_data;
  end

  // the source holds every credit again once the stream and the east neighbour are idle
  task automatic check_credits_home(input string where);
    int waited;
    waited = 0;
    while ((source_credits != STREAM_DEPTH || east_held != 0 || east_owed != 0) && waited < 4000) begin
      @(posedge clk_core);
      waited++;
    end
    if (source_credits != STREAM_DEPTH)
      error($sformatf("%s: the source holds %0d credits when idle, not %0d", where, source_credits, STREAM_DEPTH));
  endtask

  // FILL MASTER
  logic [271:0] fill_queue [$];
  int  fill_gap_max = 0;                   // idle clk_fabric cycles between beats, drawn from 0 to this
  int  fill_gap = 0;
  int  fill_taken = 0;
  int  fill_taken_edge = -NEVER;

  always @(posedge clk_fabric) begin : fill_master
    int e;
    bit taken;
    e = core_edge;
    taken = fill_valid && fill_ready === 1'b1;
    if (e >= 8 && fill_ready !== 1'b0 && fill_ready !== 1'b1)
      error("fill_ready is unknown");
    if (e >= 8 && fill_ready === 1'b1 && (core_closed(e) || fabric_quiet(e)))
      error($sformatf("fill_ready high while the port must be closed (core pin %b, fabric pin %b)", rst_core_n,
                      rst_fabric_n));
    if (fill_valid && !taken && (core_closed(e) || fabric_quiet(e)))
      closed_fill_cycles++;
    if (taken) begin
      fill_taken++;
      fill_taken_edge = e;
      fill_queue.delete(0);
      fill_gap = $urandom_range(fill_gap_max, 0);
    end
    if (fill_valid && !taken) begin
    end
    else if (fill_gap > 0) begin
      fill_gap--;
      fill_valid <= 1'b0;
    end
    else if (fill_queue.size() > 0) begin
      fill_valid <= 1'b1;
      fill_addr <= fill_queue[0][264:256];
      fill_data <= fill_queue[0][255:0];
    end
    else
      fill_valid <= 1'b0;
  end

  task automatic queue_fill(input logic [15:0] blocks);
    for (int i = 0; i < fill_count; i++)
      if (blocks[case_fill[i][264:261]])
        fill_queue.push_back(case_fill[i]);
  endtask

  task automatic wait_fill_taken(input int limit);
    int start;
    start = core_edge;
    while (fill_queue.size() > 0) begin
      @(posedge clk_fabric);
      if (core_edge - start > limit)
        fatal($sformatf("fill beats not taken: %0d left after %0d cycles", fill_queue.size(), limit));
    end
  endtask

  // AXI4-LITE MASTER
  int  axi_skew = 0;                       // fabric cycles by which W follows AW (negative: AW follows W)
  int  axi_response_delay = 0;             // largest delay of bready and rready, in fabric cycles
  bit  pending_write = 1'b0;
  bit  pending_read = 1'b0;

  // fabric-domain register images, cleared by a fabric reset
  logic [31:0] shape_image = '0;
  logic [31:0] slice_image [0:15];
  int          loaded_job = -1;            // case job whose registers are loaded, -1 if none
  int          loaded_reductions = 0;
  logic [31:0] shape_before_reset = '0;    // the images as the last fabric reset found them
  int          job_before_reset = -1;
  int          reductions_before_reset = 0;
  logic        last_core_image = 1'b0;

  initial
    foreach (slice_image[i])
      slice_image[i] = '0;

  task automatic forget_fabric_registers();
    shape_before_reset = shape_image;
    job_before_reset = loaded_job;
    reductions_before_reset = loaded_reductions;
    shape_image = '0;
    foreach (slice_image[i])
      slice_image[i] = '0;
    loaded_job = -1;
  endtask

  function automatic logic [31:0] merge_strobes(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] result;
    result = old;
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        result[8 * b +: 8] = data[8 * b +: 8];
    return result;
  endfunction

  // One process each drives the write and the read channel, and tasks hand it their requests. It samples on the
  // clk_fabric edge and drives a tenth of a cycle after it, because Verilator runs a non-blocking assignment in an
  // initial process as a blocking one.
  int          write_posted = 0;
  int          write_taken = 0;
  int          write_answered = 0;
  logic [11:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0]  write_strobe = '0;
  int          write_taken_edge = 0;
  int          write_response = 0;
  bit          write_lost = 1'b0;
  bit          write_claimed = 1'b0;
  bit          read_claimed = 1'b0;
  int          read_posted = 0;
  int          read_answered = 0;
  logic [11:0] read_address = '0;
  logic [31:0] read_data = '0;
  int          read_taken_edge = 0;
  bit          read_lost = 1'b0;

  initial begin : write_channel
    bit address_done;
    bit data_done;
    int address_delay;
    int data_delay;
    int waited;
    forever begin
      wait (write_posted != write_answered);
      @(posedge clk_fabric);
      #(period_ns * 0.1);
      forever begin
        address_delay = axi_skew < 0 ? -axi_skew : 0;
        data_delay = axi_skew > 0 ? axi_skew : 0;
        address_done = 1'b0;
        data_done = 1'b0;
        waited = 0;
        while (!(address_done && data_done)) begin
          if (!address_done) begin
            if (address_delay > 0)
              address_delay--;
            else begin
              axi_awaddr = write_address;
              axi_awvalid = 1'b1;
            end
          end
          if (!data_done) begin
            if (data_delay > 0)
              data_delay--;
            else begin
              axi_wdata = write_data;
              axi_wstrb = write_strobe;
              axi_wvalid = 1'b1;
            end
          end
          @(posedge clk_fabric);
          if (axi_awvalid && axi_awready === 1'b1)
            address_done = 1'b1;
          if (axi_wvalid && axi_wready === 1'b1)
            data_done = 1'b1;
          // a fabric reset forgets a half-taken write, so both halves are offered again
          if (address_done != data_done && fabric_quiet(core_edge)) begin
            address_done = 1'b0;
            data_done = 1'b0;
          end
          waited++;
          if (waited > AXI_TIMEOUT)
            fatal($sformatf("AXI write to %h not taken", write_address));
          #(period_ns * 0.1);
          if (address_done)
            axi_awvalid = 1'b0;
          if (data_done)
            axi_wvalid = 1'b0;
        end
        write_taken_edge = core_edge;
        pending_write = 1'b1;
        write_taken = write_posted;
        write_lost = 1'b0;
        write_response = EITHER;
        repeat ($urandom_range(axi_response_delay, 0)) begin
          @(posedge clk_fabric);
          #(period_ns * 0.1);
        end
        axi_bready = 1'b1;
        waited = 0;
        forever begin
          @(posedge clk_fabric);
          if (axi_bvalid === 1'b1 && axi_bready) begin
            write_response = int'(axi_bresp);
            break;
          end
          if (fabric_quiet(core_edge) && fabric_fall + 2 >= write_taken_edge) begin
            write_lost = 1'b1;
            break;
          end
          waited++;
          if (waited > AXI_TIMEOUT)
            fatal("AXI write response missing");
        end
        #(period_ns * 0.1);
        axi_bready = 1'b0;
        pending_write = 1'b0;
        write_answered = write_posted;
        // a request posted at once goes out in this cycle
        #0;
        if (write_posted == write_answered)
          break;
      end
    end
  end

  initial begin : read_channel
    int waited;
    forever begin
      wait (read_posted != read_answered);
      @(posedge clk_fabric);
      #(period_ns * 0.1);
      forever begin
        axi_araddr = read_address;
        axi_arvalid = 1'b1;
        waited = 0;
        forever begin
          @(posedge clk_fabric);
          if (axi_arvalid && axi_arready === 1'b1)
            break;
          waited++;
          if (waited > AXI_TIMEOUT)
            fatal($sformatf("AXI read of %h not taken", read_address));
        end
        read_taken_edge = core_edge;
        pending_read = 1'b1;
        read_lost = 1'b0;
        read_data = 'x;
        #(period_ns * 0.1);
        axi_arvalid = 1'b0;
        repeat ($urandom_range(axi_response_delay, 0)) begin
          @(posedge clk_fabric);
          #(period_ns * 0.1);
        end
        axi_rready = 1'b1;
        waited = 0;
        forever begin
          @(posedge clk_fabric);
          if (axi_rvalid === 1'b1 && axi_rready) begin
            read_data = axi_rdata;
            if (axi_rresp !== 2'b00)
              error($sformatf("read of %h answered %b, not OKAY", read_address, axi_rresp));
            break;
          end
          if (fabric_quiet(core_edge) && fabric_fall + 2 >= read_taken_edge) begin
            read_lost = 1'b1;
            break;
          end
          waited++;
          if (waited > AXI_TIMEOUT)
            fatal($sformatf("AXI read data of %h missing", read_address));
        end
        #(period_ns * 0.1);
        axi_rready = 1'b0;
        pending_read = 1'b0;
        read_answered = read_posted;
        #0;
        if (read_posted == read_answered)
          break;
      end
    end
  end

  task automatic axi_write_take(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                output int taken);
    while (write_claimed)
      @(posedge clk_fabric);
    write_claimed = 1'b1;
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_posted++;
    wait (write_taken == write_posted);
    taken = write_taken_edge;
  endtask

  task automatic axi_write_response(output int response, output bit lost);
    wait (write_answered == write_posted);
    response = write_response;
    lost = write_lost;
    write_claimed = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output int taken, output bit lost);
    while (read_claimed)
      @(posedge clk_fabric);
    read_claimed = 1'b1;
    read_address = address;
    read_posted++;
    wait (read_answered == read_posted);
    data = read_data;
    taken = read_taken_edge;
    lost = read_lost;
    read_claimed = 1'b0;
  endtask

  function automatic string response_name(input int response);
    case (response)
      OKAY: return "OKAY";
      SLVERR: return "SLVERR";
      EITHER: return "none";
      default: return $sformatf("%0d", response);
    endcase
  endfunction

  // the answer that a core-domain register write taken on fabric edge e must get
  function automatic int core_write_answer(input int e);
    if (core_closed(e))
      return SLVERR;
    if (core_open(e) && fabric_open(e))
      return OKAY;
    return EITHER;
  endfunction

  // a START taken while the fabric reset reaches the registers may see them before or after it
  function automatic bit fabric_resetting(input int e);
    return e > fabric_fall && e <= fabric_fall + 8;
  endfunction

  function automatic int start_answer(input int e);
    int answer;
    answer = core_write_answer(e);
    if (answer == SLVERR)
      return SLVERR;
    if (fabric_resetting(e))
      answer = shape_valid(shape_before_reset) ? EITHER : SLVERR;
    else if (!shape_valid(shape_image))
      return SLVERR;
    if (answer == SLVERR)
      return SLVERR;
    if (job_active)
      return expect_queue.size() > 4 ? SLVERR : EITHER;
    if (e < job_end_edge + 6)
      return EITHER;
    return answer;
  endfunction

  task automatic check_answer(input string what, input int seen, input int expected, input int taken);
    if (seen == SLVERR)
      slverr_answers++;
    if (expected != EITHER && seen != expected)
      error($sformatf("%s taken on cycle %0d answered %s, expected %s (core pin %b, fabric pin %b)", what, taken,
                      response_name(seen), response_name(expected), rst_core_n, rst_fabric_n));
  endtask

  // A write whose answer is checked, and reads. The fabric images follow OKAY writes. One process serves them
  // all, so that their code is not copied into every caller.
  int          access_posted = 0;
  int          access_done = 0;
  bit          access_claimed = 1'b0;
  bit          access_read = 1'b0;
  logic [11:0] access_address = '0;
  logic [31:0] access_data = '0;
  logic [3:0]  access_strobe = '0;
  logic [31:0] access_mask = '0;
  int          access_expected = 0;
  bit          access_check = 1'b0;
  int          access_response = 0;

  initial begin : register_server
    int taken;
    bit lost;
    logic [31:0] data;
    forever begin
      wait (access_posted != access_done);
      if (access_read) begin
        axi_read(access_address, data, taken, lost);
        if (lost)
          error($sformatf("read of %h lost", access_address));
        if (access_check && (data & access_mask) !== (access_data & access_mask))
          error($sformatf("read of %h gave %h, expected %h under mask %h", access_address, data, access_data,
                          access_mask));
        access_data = data;
      end
      else begin
        axi_write_take(access_address, access_data, access_strobe, taken);
        if (access_expected == CORE_ANSWER)
          access_expected = core_write_answer(taken);
        axi_write_response(access_response, lost);
        if (!lost) begin
          check_answer($sformatf("write of %h to %h", access_data, access_address), access_response, access_expected,
                       taken);
          if (access_response == OKAY) begin
            if (access_address == ADDR_JOB_SHAPE) begin
              shape_image = merge_strobes(shape_image, access_data, access_strobe) & JOB_SHAPE_MASK;
              loaded_job = -1;
            end
            if (access_address >= ADDR_SLICE0 && access_address < ADDR_SLICE0 + 64 && access_address[1:0] == 2'b00) begin
              slice_image[(access_address - ADDR_SLICE0) / 4] =
                merge_strobes(slice_image[(access_address - ADDR_SLICE0) / 4], access_data, access_strobe) & SLICE_MASK;
              loaded_job = -1;
            end
            if (access_address == ADDR_ROW_CONTROL && access_strobe[0]) begin
              last_core_image = access_data[0];
              if (access_data[0])
                east_limits = 1'b0;
            end
          end
        end
      end
      access_done = access_posted;
    end
  end

  task automatic access(input bit read, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                        input int expected, input bit check, input logic [31:0] mask);
    while (access_claimed)
      @(posedge clk_fabric);
    access_claimed = 1'b1;
    access_read = read;
    access_address = address;
    access_data = data;
    access_strobe = strobe;
    access_expected = expected;
    access_check = check;
    access_mask = mask;
    access_posted++;
    wait (access_done == access_posted);
    access_claimed = 1'b0;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input int expected, output int response);
    access(1'b0, address, data, strobe, expected, 1'b0, '0);
    response = access_response;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    access(1'b0, address, data, 4'hF, (address == ADDR_ROW_CONTROL) ? CORE_ANSWER : OKAY, 1'b0, '0);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    access(1'b1, address, '0, '0, 0, 1'b0, '0);
    data = access_data;
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    access(1'b1, address, expected, '0, 0, 1'b1, mask);
  endtask

  task automatic write_job(input int k, input int reductions);
    write_register(ADDR_JOB_SHAPE, shape_with_r(job_shape(k), reductions));
    for (int i = 0; i < 16; i++)
      write_register(ADDR_SLICE0 + 12'(4 * i), job_slice(k, i));
    loaded_job = k;
    loaded_reductions = reductions;
  endtask

  // START with the loaded job; the job begins in the bench on the edge the write is taken
  task automatic start_write(output int response, output bit began, output bit lost);
    int taken;
    int expected;
    axi_write_take(ADDR_START, 32'h1, 4'hF, taken);
    expected = start_answer(taken);
    began = 1'b0;
    if (expected != SLVERR && rst_core_n) begin
      if (fabric_resetting(taken) && job_before_reset >= 0)
        begin_job(job_before_reset, reductions_before_reset);
      else if (loaded_job >= 0)
        begin_job(loaded_job, loaded_reductions);
      else
        fatal("bench: START of a job whose registers the bench does not know");
      began = 1'b1;
    end
    axi_write_response(response, lost);
    if (lost)
      return;
    check_answer("START", response, expected, taken);
    if (began && response != OKAY)
      cancel_job();
    began = began && response == OKAY;
  endtask

  task automatic start_job();
    int response;
    bit began;
    bit lost;
    start_write(response, began, lost);
    if (!began)
      fatal($sformatf("START of case %s job %0d answered %s", case_name, loaded_job, response_name(response)));
  endtask

  task automatic check_status_idle(input string where, input bit done);
    logic [31:0] status;
    repeat (8)
      @(posedge clk_core);
    read_register(ADDR_STATUS, status);
    if (status[STATUS_CORE_RESET] !== 1'b0 || status[STATUS_BUSY] !== 1'b0 || status[STATUS_DONE] !== done ||
        status[STATUS_OVERFLOW] !== 1'b0)
      error($sformatf("%s: STATUS is %h, expected busy 0, done %b, core_reset 0, stream_overflow 0", where, status, done));
  endtask

  task automatic run_job(input int k, input int reductions, input int limit);
    if (loaded_job != k || loaded_reductions != reductions)
      write_job(k, reductions);
    start_job();
    wait_job_done(limit);
    check_status_idle($sformatf("after case %s job %0d", case_name, k), 1'b1);
  endtask

  task automatic wait_fill_idle(input int limit);
    logic [31:0] status;
    int start;
    wait_fill_taken(limit);
    start = core_edge;
    repeat (4)
      @(posedge clk_fabric);
    forever begin
      read_register(ADDR_STATUS, status);
      if (status[STATUS_FILL_BUSY] === 1'b0)
        break;
      if (core_edge - start > limit)
        fatal("STATUS.fill_busy did not fall");
    end
  endtask

  task automatic fill_blocks(input logic [15:0] blocks);
    queue_fill(blocks);
    wait_fill_idle(20 * fill_count + 1000);
  endtask

  // AXI PROTOCOL CHECKS
  logic        previous_bvalid = 1'b0;
  logic        previous_bready = 1'b0;
  logic [1:0]  previous_bresp = '0;
  logic        previous_rvalid = 1'b0;
  logic        previous_rready = 1'b0;
  logic [31:0] previous_rdata = '0;

  always @(posedge clk_fabric) begin : axi_checks
    int e;
    e = core_edge;
    if (e >= 8) begin
      if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}))
        error("an AXI4-Lite handshake output is unknown");
      if (fabric_quiet(e) && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0))
        error("an AXI4-Lite ready is high during the fabric reset");
      if (fabric_quiet(e) && (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0))
        error("an AXI4-Lite response is offered during the fabric reset");
      if (fabric_open(e) && e > fabric_fall + 8) begin
        if (axi_bvalid === 1'b1 && !pending_write)
          error("write response with no write outstanding");
        if (axi_rvalid === 1'b1 && !pending_read)
          error("read data with no read outstanding");
        if (previous_bvalid && !previous_bready && (axi_bvalid !== 1'b1 || axi_bresp !== previous_bresp))
          error("write response withdrawn or changed before it was taken");
        if (previous_rvalid && !previous_rready && (axi_rvalid !== 1'b1 || axi_rdata !== previous_rdata))
          error("read data withdrawn or changed before it was taken");
        if (axi_bvalid === 1'b1 && axi_bresp !== 2'b00 && axi_bresp !== 2'b10)
          error($sformatf("write response %b is neither OKAY nor SLVERR", axi_bresp));
      end
    end
    previous_bvalid = axi_bvalid === 1'b1;
    previous_bready = axi_bready;
    previous_bresp = axi_bresp;
    previous_rvalid = axi_rvalid === 1'b1;
    previous_rready = axi_rready;
    previous_rdata = axi_rdata;
  end

  // RESET SEQUENCES
  // Pin edges are placed a quarter or three quarters into a clk_core cycle, never on a clock edge.
  task automatic wait_core_edges(input int count);
    repeat (count)
      @(posedge clk_core);
  endtask

  task automatic pin_delay(input bit late);
    #(period_ns * (late ? 0.75 : 0.25));
  endtask

  // The east neighbour leaves reset east_skew cycles after the DUT, or before it for a negative skew.
  task automatic release_core(input bit late);
    if (east_skew < 0) begin
      pin_delay(late);
      east_reset_n = 1'b1;
      wait_core_edges(-east_skew);
      pin_delay(late);
      drive_core_reset(1'b1);
    end
    else begin
      pin_delay(late);
      drive_core_reset(1'b1);
      if (east_skew == 0)
        east_reset_n = 1'b1;
      else
        fork
          begin
            wait_core_edges(east_skew);
            pin_delay(late);
            east_reset_n = 1'b1;
          end
        join_none
    end
  endtask

  task automatic core_reset_pulse(input int cycles, input bit late);
    @(posedge clk_core);
    pin_delay(late);
    drive_core_reset(1'b0);
    east_reset_n = 1'b0;
    last_core_image = 1'b0;
    wait_core_edges(cycles);
    release_core(late);
  endtask

  task automatic fabric_reset_pulse(input int cycles, input bit late);
    @(posedge clk_core);
    pin_delay(late);
    drive_fabric_reset(1'b0);
    wait_core_edges(cycles);
    pin_delay(late);
    drive_fabric_reset(1'b1);
  endtask

  task automatic wait_open();
    while (!(core_open(core_edge) && fabric_open(core_edge)))
      @(posedge clk_core);
  endtask

  // The east neighbour leaves reset 8 cycles ahead, so its initial credits come first and early credits of the
  // DUT show.
  task automatic power_up();
    drive_core_reset(1'b0);
    drive_fabric_reset(1'b0);
    east_reset_n = 1'b0;
    east_skew = -8;
    last_core_image = 1'b0;
    wait_core_edges(MIN_RESET_CYCLES);
    fork
      release_core(1'b0);
      begin
        pin_delay(1'b0);
        drive_fabric_reset(1'b1);
      end
    join
    east_skew = 0;
    wait_open();
    check_status_idle("after power-up", 1'b0);
  endtask

  task automatic set_last_core(input bit value);
    write_register(ADDR_ROW_CONTROL, {31'b0, value});
  endtask

  // TESTS
  task automatic test_workload();
    int reductions;
    int vectors;
    real rate;
    real stream_rate;
    real minimum;
    minimum = 0.95;
    void'($value$plusargs("min_vectors_per_cycle=%f", minimum));
    power_up();
    load_case("workload");
    set_last_core(1'b1);
    fill_blocks(16'hFFFF);
    reductions = shape_r(job_shape(0));
    vectors = reductions * shape_s(job_shape(0)) * shape_v(job_shape(0));
    write_job(0, reductions);
    repeat (40)
      @(posedge clk_core);
    if (source_credits != STREAM_DEPTH)
      error($sformatf("the source holds %0d initial credits, not %0d", source_credits, STREAM_DEPTH));
    // With last_core set, every credit after the initial ones frees one FIFO entry, on the cycle after the issue
    // logic took that entry's vector into the tiles. vectors_per_cycle is the job's R*S*V vectors divided by the
    // clk_core cycles from the credit of the job's first issued vector to the credit of its last, both counted.
    measure_from = core_edge;
    measure_target = vectors;
    source_stalls = 0;
    measure_count = 0;
    accept_first = NEVER;
    start_job();
    wait_job_done(20 * vectors + 1000);
    if (measure_count != vectors)
      error($sformatf("%0d credits returned during the job of %0d vectors", measure_count, vectors));
    rate = real'(vectors) / real'(measure_last - measure_first + 1);
    stream_rate = real'(vectors) / real'(accept_last - accept_first + 1);
    $display("workload: %0d vectors issued in %0d cycles, %0d accepted on stream_in in %0d cycles (%0.4f a cycle)",
             vectors, measure_last - measure_first + 1, vectors, accept_last - accept_first + 1, stream_rate);
    $display("workload: the source waited %0d cycles for a credit with vectors to send", source_stalls);
    $display("FIGURE vectors_per_cycle %0.4f", rate);
    if (rate < minimum)
      error($sformatf("vectors_per_cycle %0.4f is below %0.2f", rate, minimum));
    measure_from = NEVER;
    check_status_idle("after the workload", 1'b1);
    check_credits_home("after the workload");
  endtask

  task automatic run_case_jobs(input int limit_per_job);
    for (int k = 0; k < job_count; k++)
      run_job(k, shape_r(job_shape(k)), limit_per_job);
  endtask

  task automatic run_whole_case(input string name, input int limit_per_job);
    load_case(name);
    fill_blocks(16'hFFFF);
    run_case_jobs(limit_per_job);
  endtask

  task automatic test_formats();
    power_up();
    load_case("formats");
    source_registered = 1'b1;
    east_consume_percent = 70;
    fill_gap_max = 3;
    axi_response_delay = 2;
    ready_percent = 85;
    fill_blocks(16'hFFFF);
    // a slow east neighbour holds vectors, so that credits must wait for it
    for (int k = 0; k < job_count; k++) begin
      if (k == job_count / 2)
        east_consume_percent = 10;
      run_job(k, shape_r(job_shape(k)), 8000);
    end
    check_credits_home("after the formats case");

    // special codes alone in every lane of every tile, and the edges of the FP32 add
    east_consume_percent = 100;
    run_whole_case("lanes", 8000);
    run_whole_case("edges", 8000);
    check_credits_home("after the lane cases");
  endtask

  task automatic test_vsweep();
    power_up();
    load_case("vsweep");
    fill_gap_max = 1;
    source_idle_percent = 20;
    axi_skew = 1;
    fill_blocks(16'hFFFF);
    for (int k = 0; k < job_count; k++) begin
      if (k == job_count / 2) begin
        set_last_core(1'b1);
        source_registered = 1'b1;
        source_idle_percent = 0;
        axi_skew = -1;
        ready_percent = 90;
      end
      run_job(k, shape_r(job_shape(k)), 4000);
    end
    check_credits_home("after the V sweep");
  endtask

  task automatic test_backpressure();
    power_up();
    set_last_core(1'b1);
    load_case("backpressure");
    fill_blocks(16'hFFFF);
    random_drops = 1'b1;
    for (int pass = 0; pass < 3; pass++) begin
      random_drop_gap = 4 + 8 * pass;
      run_case_jobs(4000);
    end
    load_case("vsweep");
    fill_blocks(16'hFFFF);
    random_drop_gap = 6;
    run_case_jobs(4000);
    random_drops = 1'b0;
    check_credits_home("after the back-pressure runs");
  endtask

  // Result back-pressure swept over every cycle of a window at a fixed distance from START. The window begins
  // before the first result beat and spans two slices and more, so it covers each cycle from g-2 to g+8 around the
  // load grants of later slices and around their swaps, whose timing repeats every V cycles.
  task automatic sweep_job(input int k, input int reductions, input int longest);
    int reference;
    int lead;
    int span;
    lead = 12;
    span = 2 * shape_v(job_shape(k)) + 10;
    write_job(k, reductions);
    drop_length = 0;
    start_job();
    wait_job_done(4000);
    reference = job_first_beat_edge - job_start_edge;
    $display("case %s job %0d with R = %0d: first result %0d cycles after START", case_name, k, reductions, reference);
    for (int length = 1; length <= longest; length++)
      for (int offset = reference - lead; offset < reference + span; offset++) begin
        repeat (4)
          @(posedge clk_fabric);
        drop_start = NEVER;
        start_job();
        drop_start = job_start_edge + offset;
        drop_length = length;
        wait_job_done(4000);
      end
    drop_start = NEVER;
    drop_length = 0;
    check_status_idle($sformatf("after the sweep of case job %0d", k), 1'b1);
  endtask

  task automatic test_holdsweep();
    int longest;
    int one_slice;
    longest = 6;
    void'($value$plusargs("sweep_longest=%d", longest));
    power_up();
    set_last_core(1'b1);
    load_case("backpressure");
    fill_blocks(16'hFFFF);
    sweep_job(0, 3, longest);
    sweep_job(1, 2, (longest + 1) / 2);

    // with one slice a reduction, results flow while every slice loads and swaps
    load_case("vsweep");
    fill_blocks(16'hFFFF);
    one_slice = -1;
    for (int k = 0; k < job_count; k++)
      if (shape_s(job_shape(k)) == 1 && (one_slice < 0 || shape_v(job_shape(k)) > shape_v(job_shape(one_slice))))
        one_slice = k;
    if (one_slice < 0)
      fatal("case vsweep has no job with one slice a reduction");
    sweep_job(one_slice, shape_r(job_shape(one_slice)), (longest + 1) / 2);
    check_credits_home("after the hold sweep");
  endtask

  // AXI TRAFFIC
  bit traffic_on = 1'b0;
  bit traffic_writes = 1'b1;
  bit traffic_running = 1'b0;
  bit status_reads_on = 1'b0;
  bit status_reads_running = 1'b0;

  task automatic check_status_reset_bit(input logic [31:0] status, input int taken);
    if (taken >= core_fall + 12 && taken <= core_rise + 1 && status[STATUS_CORE_RESET] !== 1'b1)
      error($sformatf("STATUS read on cycle %0d shows core_reset 0 during the core reset", taken));
    if (((taken <= core_fall + 2 && taken >= core_prev_rise + 10) || (core_rise != NEVER && taken >= core_rise + 10)) &&
        status[STATUS_CORE_RESET] !== 1'b0)
      error($sformatf("STATUS read on cycle %0d shows core_reset 1 outside the core reset", taken));
  endtask

  task automatic axi_traffic();
    logic [31:0] data;
    int taken;
    bit lost;
    int response;
    traffic_running = 1'b1;
    while (traffic_on) begin
      case ($urandom_range(traffic_writes ? 2 : 1, 0))
        0: begin
          axi_read(ADDR_ID, data, taken, lost);
          if (!lost && data !== ID_VALUE)
            error($sformatf("ID read %h", data));
        end
        1: begin
          axi_read(ADDR_STATUS, data, taken, lost);
          if (!lost)
            check_status_reset_bit(data, taken);
        end
        default: begin
          axi_write_take(12'h020, $urandom(), 4'hF, taken);
          axi_write_response(response, lost);
          if (!lost)
            check_answer("write to an unmapped address", response, fabric_open(taken) ? OKAY : EITHER, taken);
        end
      endcase
    end
    traffic_running = 1'b0;
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    while (traffic_running)
      @(posedge clk_fabric);
  endtask

  task automatic status_reads();
    logic [31:0] data;
    int taken;
    bit lost;
    status_reads_running = 1'b1;
    while (status_reads_on) begin
      axi_read(ADDR_STATUS, data, taken, lost);
      if (!lost)
        check_status_reset_bit(data, taken);
    end
    status_reads_running = 1'b0;
  endtask

  // START and ROW_CONTROL written back to back, with STATUS read beside them, from the core reset until a START
  // is taken after it
  task automatic start_through_reset(input int limit);
    int response;
    bit began;
    bit lost;
    int taken;
    int start;
    start = core_edge;
    began = 1'b0;
    status_reads_on = 1'b1;
    fork
      status_reads();
    join_none
    while (!began) begin
      start_write(response, began, lost);
      if (began && core_rise == NEVER)
        fatal("bench: a START began a job while the core reset pin is low");
      if (!began) begin
        axi_write_take(ADDR_ROW_CONTROL, 32'h1, 4'hF, taken);
        axi_write_response(response, lost);
        if (!lost) begin
          check_answer("ROW_CONTROL write", response, core_write_answer(taken), taken);
          if (response == OKAY) begin
            last_core_image = 1'b1;
            east_limits = 1'b0;
          end
        end
      end
      if (core_edge - start > limit)
        fatal("no START taken after the core reset");
    end
    status_reads_on = 1'b0;
    while (status_reads_running)
      @(posedge clk_fabric);
  endtask

  // START and ROW_CONTROL written back to back through both resets until ROW_CONTROL is taken after them
  task automatic writes_through_resets(input int limit);
    int response;
    bit began;
    bit lost;
    int taken;
    int start;
    bit done;
    start = core_edge;
    done = 1'b0;
    while (!done) begin
      start_write(response, began, lost);
      if (began)
        fatal("bench: a START began a job after both resets");
      axi_write_take(ADDR_ROW_CONTROL, 32'h0, 4'hF, taken);
      axi_write_response(response, lost);
      if (!lost)
        check_answer("ROW_CONTROL write", response, core_write_answer(taken), taken);
      done = !lost && response == OKAY && core_rise != NEVER && taken > core_rise && fabric_rise != NEVER &&
             taken > fabric_rise;
      if (core_edge - start > limit)
        fatal("no ROW_CONTROL write taken after both resets");
    end
  endtask

  task automatic check_row_control();
    read_expect(ADDR_ROW_CONTROL, {31'b0, last_core_image}, 32'h1);
  endtask

  task automatic wait_core_release(input int count);
    while (!(core_reset_count > count && core_rise != NEVER))
      @(posedge clk_core);
  endtask

  task automatic wait_fabric_release(input int count);
    while (!(fabric_reset_count > count && fabric_rise != NEVER))
      @(posedge clk_core);
  endtask

  // A core reset in mid-traffic: a job with results, the stream, refill beats and AXI4-Lite traffic are all active.
  task automatic core_reset_in_traffic(input int k, input int reductions, input int delay, input int cycles, input bit late);
    int killed;
    if (loaded_job != k || loaded_reductions != reductions)
      write_job(k, reductions);
    ready_percent = 70;
    killed = jobs_killed;
    start_job();
    queue_fill(job_blocks(k, reductions));
    traffic_on = 1'b1;
    fork
      axi_traffic();
    join_none
    wait_core_edges(delay);
    stop_traffic();
    if (!job_active)
      error("bench: the job ended before the core reset");
    source_garbage = 1'b1;
    east_skew = $urandom_range(16, 0) - 8;
    fork
      core_reset_pulse(cycles, late);
    join_none
    start_through_reset(20 * cycles + 400);
    source_garbage = 1'b0;
    if (jobs_killed == killed)
      error("bench: the core reset ended no job");
    wait_job_done(4000);
    wait_fill_idle(4000);
    check_row_control();
    check_status_idle("after a core reset in traffic", 1'b1);
    if (!last_core_image)
      set_last_core(1'b1);
    check_credits_home("after a core reset in traffic");
    east_skew = 0;
    ready_percent = 100;
  endtask

  // the row that job k reads first, and a beat that fills it with inverted data
  function automatic int used_row(input int k);
    logic [31:0] shape;
    logic [31:0] slice;
    shape = job_shape(k);
    slice = job_slice(k, 0);
    if (shape[24])
      return 5;
    return 8 * int'(slice[5:4]) + 3;
  endfunction

  function automatic logic [271:0] row_beat(input int k, input bit inverted);
    logic [31:0] slice;
    logic [8:0] address;
    logic [271:0] beat;
    slice = job_slice(k, 0);
    address = {slice[3:0], 5'(used_row(k))};
    beat = '1;
    for (int i = 0; i < fill_count; i++)
      if (case_fill[i][264:256] == address)
        beat = case_fill[i];
    if (inverted)
      beat[255:0] = ~beat[255:0];
    return beat;
  endfunction

  task automatic queue_row(input int k, input bit inverted);
    logic [271:0] beat;
    beat = row_beat(k, inverted);
    if (beat[271:265] != 7'b0)
      fatal($sformatf("case %s has no fill beat for the first row of job %0d", case_name, k));
    fill_queue.push_back(beat);
  endtask

  task automatic corrupt_row(input int k);
    queue_row(k, 1'b1);
    wait_fill_idle(2000);
  endtask

  // the corrupted row must change the job's results, or the sweeps below could not see a lost beat
  task automatic check_corruption_visible(input int k);
    corrupt_row(k);
    mismatch_expected = 1'b1;
    mismatches_seen = 0;
    run_job(k, 1, 4000);
    mismatch_expected = 1'b0;
    if (mismatches_seen == 0)
      fatal($sformatf("case %s job %0d: a corrupted row leaves the results unchanged", case_name, k));
    queue_row(k, 1'b0);
    wait_fill_idle(2000);
  endtask

  // Core reset edge in each cycle of a fill transfer: a beat taken before the reset may be lost and is offered
  // again, and a beat taken after it must be written.
  task automatic core_reset_across_fill(input int k, input int offset);
    logic [31:0] status;
    corrupt_row(k);
    queue_row(k, 1'b0);
    @(posedge clk_fabric);
    wait_core_edges(offset);
    core_reset_pulse(MIN_RESET_CYCLES, offset[0]);
    wait_open();
    read_register(ADDR_STATUS, status);
    if (status !== 32'h0 && status !== (32'h1 << STATUS_FILL_BUSY))
      error($sformatf("STATUS after a core reset is %h", status));
    wait_fill_taken(2000);
    if (fill_taken_edge <= core_rise + 2)
      queue_row(k, 1'b0);
    wait_fill_idle(2000);
    set_last_core(1'b1);
    run_job(k, 1, 4000);
  endtask

  // Core reset edge in each cycle of a START transfer
  task automatic core_reset_across_start(input int k, input int offset);
    int response;
    bit began;
    bit lost;
    int count;
    write_job(k, 1);
    count = core_reset_count;
    fork
      begin
        @(posedge clk_fabric);
        wait_core_edges(offset);
        core_reset_pulse(MIN_RESET_CYCLES, offset[0]);
      end
    join_none
    @(posedge clk_fabric);
    start_write(response, began, lost);
    wait_core_release(count);
    wait_open();
    if (job_active)
      error("a job survived a core reset");
    check_status_idle("after a core reset across START", 1'b0);
    set_last_core(1'b1);
    run_job(k, 1, 4000);
  endtask

  // STATUS read back to back from the first cycles of a core reset that follows one START and one fill beat, the
  // job ended and the beat written. Nothing is running or pending, so busy and fill_busy read 0.
  task automatic status_at_core_reset(input int k, input int offset, input bit late);
    logic [31:0] status;
    int count;
    int taken;
    bit lost;
    count = core_reset_count;
    core_reset_pulse(MIN_RESET_CYCLES, late);
    wait_core_release(count);
    wait_open();
    set_last_core(1'b1);
    queue_row(k, 1'b0);
    wait_fill_idle(2000);
    run_job(k, 1, 4000);
    count = core_reset_count;
    @(posedge clk_fabric);
    wait_core_edges(offset);
    fork
      core_reset_pulse(MIN_RESET_CYCLES, late);
    join_none
    repeat (16) begin
      axi_read(ADDR_STATUS, status, taken, lost);
      if (!lost && (status[STATUS_BUSY] !== 1'b0 || status[STATUS_FILL_BUSY] !== 1'b0))
        error($sformatf("STATUS read on cycle %0d in a core reset is %h with no job running and no fill beat pending",
                        taken, status));
    end
    wait_core_release(count);
    wait_open();
    check_status_idle("after a core reset that follows one START and one fill beat", 1'b0);
    set_last_core(1'b1);
  endtask

  task automatic test_reset_core();
    logic [31:0] status;
    int count;
    power_up();
    set_last_core(1'b1);
    load_case("backpressure");
    fill_gap_max = 1;
    fill_blocks(16'hFFFF);
    run_job(0, 2, 4000);

    // in traffic, at the minimum length and longer, with both pin phases
    core_reset_in_traffic(0, 4, 60, MIN_RESET_CYCLES, 1'b0);
    core_reset_in_traffic(1, 2, 90, MIN_RESET_CYCLES + 1, 1'b1);
    core_reset_in_traffic(0, 4, 130, 57, 1'b0);
    core_reset_in_traffic(1, 2, 35, 40, 1'b1);

    // STATUS in the middle of a long core reset
    count = core_reset_count;
    fork
      core_reset_pulse(80, 1'b0);
    join_none
    wait_core_edges(40);
    read_register(ADDR_STATUS, status);
    if (status[STATUS_CORE_RESET] !== 1'b1)
      error($sformatf("STATUS read during a core reset is %h", status));
    wait_core_release(count);
    wait_open();
    check_status_idle("after the long core reset", 1'b0);
    set_last_core(1'b1);

    // reset edges across fill and START transfers
    fill_gap_max = 0;
    check_corruption_visible(0);
    for (int offset = 0; offset < 12; offset++)
      core_reset_across_fill(0, offset);
    for (int offset = 0; offset < 12; offset++)
      core_reset_across_start(1, offset);
    for (int offset = 0; offset < 8; offset++)
      status_at_core_reset(1, offset, offset[0]);
    check_credits_home("after the core reset runs");
  endtask

  // A fabric reset in mid-stream with last_core set: the job goes on and its results stay correct. Reads go on
  // through the reset. Refill beats, START, ROW_CONTROL and JOB_SHAPE writes are offered during it and taken on the
  // first edge with ready high, the write named by first ahead of the others. The JOB_SHAPE written has V = 0, so
  // no START can begin a job.
  task automatic fabric_reset_in_traffic(input int k, input int reductions, input int delay, input int cycles, input bit late,
                                         input int first);
    logic [31:0] status;
    int response;
    bit began;
    bit lost;
    write_job(k, reductions);
    ready_percent = 80;
    start_job();
    traffic_writes = 1'b1;
    traffic_on = 1'b1;
    fork
      axi_traffic();
    join_none
    wait_core_edges(delay);
    traffic_writes = 1'b0;
    while (write_claimed)
      @(posedge clk_fabric);
    fork
      fabric_reset_pulse(cycles, late);
    join_none
    wait_core_edges(cycles / 2);
    if (!job_active)
      error("bench: the job ended before the fabric reset");
    queue_fill(job_blocks(k, reductions));
    for (int i = 0; i < 3; i++)
      case ((first + i) % 3)
        0: start_write(response, began, lost);
        1: write_expect(ADDR_ROW_CONTROL, 32'h1, 4'hF, CORE_ANSWER, response);
        default: write_expect(ADDR_JOB_SHAPE, 32'h0001_1F00, 4'hF, OKAY, response);
      endcase
    stop_traffic();
    read_expect(ADDR_JOB_SHAPE, 32'h0001_1F00, JOB_SHAPE_MASK);
    read_expect(ADDR_SLICE0 + 4, 32'h0, SLICE_MASK);
    read_register(ADDR_STATUS, status);
    if (job_active && status[STATUS_BUSY] !== 1'b1)
      error($sformatf("STATUS after a fabric reset is %h while the job runs", status));
    read_expect(ADDR_ROW_CONTROL, 32'h1, 32'h1);
    wait_job_done(4000);
    wait_fill_idle(4000);
    check_status_idle("after a fabric reset in traffic", 1'b1);
    ready_percent = 100;
  endtask

  // Fabric reset edge in each cycle of a fill transfer: the beat is taken once, before or after, and written.
  task automatic fabric_reset_across_fill(input int k, input int offset);
    corrupt_row(k);
    queue_row(k, 1'b0);
    @(posedge clk_fabric);
    wait_core_edges(offset);
    fabric_reset_pulse(MIN_RESET_CYCLES, offset[0]);
    wait_open();
    wait_fill_idle(2000);
    run_job(k, 1, 4000);
  endtask

  // Fabric reset edge in each cycle of a START transfer: the START takes effect or not, and the bench reads which.
  // The source holds the vectors until then.
  task automatic fabric_reset_across_start(input int k, input int offset);
    int response;
    bit began;
    bit lost;
    int count;
    logic [31:0] status;
    write_job(k, 1);
    count = fabric_reset_count;
    source_hold = 1'b1;
    fork
      begin
        @(posedge clk_fabric);
        wait_core_edges(offset);
        fabric_reset_pulse(MIN_RESET_CYCLES, offset[0]);
      end
    join_none
    @(posedge clk_fabric);
    start_write(response, began, lost);
    wait_fabric_release(count);
    wait_open();
    read_register(ADDR_STATUS, status);
    if (began && !lost && status[STATUS_BUSY] !== 1'b1)
      error($sformatf("STATUS is %h after an accepted START", status));
    // done stays from the job before unless the START was taken, and a job has no vectors yet
    if (status[STATUS_DONE] !== !status[STATUS_BUSY])
      error($sformatf("STATUS is %h after a fabric reset across START", status));
    if (status[STATUS_BUSY] === 1'b1 && !began)
      begin_job(k, 1);
    if (status[STATUS_BUSY] !== 1'b1 && began)
      cancel_job();
    source_hold = 1'b0;
    wait_job_done(4000);
    check_status_idle("after a fabric reset across START", 1'b1);
  endtask

  task automatic test_reset_fabric();
    power_up();
    set_last_core(1'b1);
    load_case("backpressure");
    fill_gap_max = 1;
    fill_blocks(16'hFFFF);
    fabric_reset_in_traffic(0, 4, 50, MIN_RESET_CYCLES, 1'b0, 0);
    fabric_reset_in_traffic(1, 2, 70, MIN_RESET_CYCLES + 1, 1'b1, 1);
    fabric_reset_in_traffic(0, 4, 20, 48, 1'b1, 2);
    fill_gap_max = 0;
    check_corruption_visible(0);
    for (int offset = 0; offset < 12; offset++)
      fabric_reset_across_fill(0, offset);
    for (int offset = 0; offset < 12; offset++)
      fabric_reset_across_start(1, offset);
    check_credits_home("after the fabric reset runs");
  endtask

  // Both resets: together at the minimum length, overlapping either way, and each ending first. A slow stream and
  // result port keep the job running into the resets.
  task automatic both_resets(input int core_delay, input int core_cycles, input int fabric_delay, input int fabric_cycles,
                             input int k);
    if (loaded_job != k)
      write_job(k, shape_r(job_shape(k)));
    source_idle_percent = 85;
    ready_percent = 40;
    start_job();
    queue_fill(job_blocks(k, shape_r(job_shape(k))));
    wait_core_edges(30);
    if (!job_active)
      error("bench: the job ended before the resets");
    source_garbage = 1'b1;
    fork
      begin
        wait_core_edges(core_delay);
        core_reset_pulse(core_cycles, 1'b0);
      end
      begin
        wait_core_edges(fabric_delay);
        fabric_reset_pulse(fabric_cycles, 1'b1);
      end
      begin
        wait_core_edges(2);
        writes_through_resets(20 * (core_cycles + fabric_cycles) + 400);
      end
    join
    source_garbage = 1'b0;
    source_idle_percent = 0;
    ready_percent = 100;
    wait_open();
    if (job_active)
      error("a job survived both resets");
    check_status_idle("after both resets", 1'b0);
    read_expect(ADDR_JOB_SHAPE, 32'h0, JOB_SHAPE_MASK);
    check_row_control();
    set_last_core(1'b1);
    wait_fill_idle(4000);
    run_job(k, shape_r(job_shape(k)), 4000);
  endtask

  task automatic test_reset_both();
    power_up();
    set_last_core(1'b1);
    load_case("resets");
    fill_blocks(16'hFFFF);
    run_case_jobs(4000);
    both_resets(0, MIN_RESET_CYCLES, 0, MIN_RESET_CYCLES, 3);
    both_resets(0, MIN_RESET_CYCLES, 10, MIN_RESET_CYCLES, 1);
    both_resets(12, MIN_RESET_CYCLES, 0, MIN_RESET_CYCLES + 30, 2);
    both_resets(0, MIN_RESET_CYCLES + 25, 5, MIN_RESET_CYCLES, 3);
    both_resets(3, MIN_RESET_CYCLES + 1, 0, MIN_RESET_CYCLES, 0);
    run_case_jobs(4000);
    check_credits_home("after both resets");
  endtask

  function automatic logic [11:0] unmapped_address(input int i);
    case (i)
      0: return 12'h024;
      1: return 12'h030;
      2: return 12'h01C;
      3: return 12'h020;
      4: return 12'h03C;
      5: return 12'h080;
      6: return 12'h0FC;
      7: return 12'h100;
      8: return 12'h7FC;
      default: return 12'hFFC;
    endcase
  endfunction

  // a START that is taken anyway is ended by a core reset, so the checks after it still run
  task automatic start_out_of_range(input int i);
    logic [31:0] shape;
    int response;
    shape = shape_with_r(job_shape(0), 1);
    case (i)
      0: shape[4:0] = 5'd0;
      1: shape[4:0] = 5'(NUM_ACC + 1);
      2: shape[4:0] = 5'd31;
      3: shape[12:8] = 5'd0;
      default: shape[20:16] = 5'd0;
    endcase
    write_expect(ADDR_JOB_SHAPE, shape, 4'hF, OKAY, response);
    write_expect(ADDR_START, 32'h1, 4'hF, SLVERR, response);
    read_expect(ADDR_STATUS, 32'h0, 32'h1F);
    if (response == OKAY) begin
      core_reset_pulse(MIN_RESET_CYCLES, 1'b0);
      wait_open();
    end
  endtask

  task automatic test_axi();
    logic [31:0] data;
    int response;
    power_up();
    load_case("backpressure");

    // identification and idle state
    read_expect(ADDR_ID, ID_VALUE, '1);
    write_expect(ADDR_ID, 32'h0, 4'hF, OKAY, response);
    read_expect(ADDR_ID, ID_VALUE, '1);
    read_expect(ADDR_REVISION, REVISION_VALUE, '1);
    read_expect(ADDR_RESULT_FLAGS, 32'h0, 32'h3);
    read_expect(ADDR_STATUS, 32'h0, 32'h1F);
    write_expect(ADDR_STATUS, 32'h1F, 4'hF, OKAY, response);
    read_expect(ADDR_STATUS, 32'h0, 32'h1F);
    read_expect(ADDR_START, 32'h0, '1);
    read_expect(ADDR_ROW_CONTROL, 32'h0, 32'h1);

    // read-back and byte strobes
    write_expect(ADDR_JOB_SHAPE, 32'hFFFF_FFFF, 4'hF, OKAY, response);
    read_expect(ADDR_JOB_SHAPE, JOB_SHAPE_MASK, JOB_SHAPE_MASK);
    write_expect(ADDR_JOB_SHAPE, 32'h0, 4'hF, OKAY, response);
    for (int b = 0; b < 4; b++) begin
      write_expect(ADDR_JOB_SHAPE, 32'hFFFF_FFFF, 4'(1 << b), OKAY, response);
      read_expect(ADDR_JOB_SHAPE, shape_image, JOB_SHAPE_MASK);
    end
    write_expect(ADDR_JOB_SHAPE, 32'h0502_0A03, 4'b0101, OKAY, response);
    read_expect(ADDR_JOB_SHAPE, shape_image, JOB_SHAPE_MASK);
    for (int i = 0; i < 16; i++)
      write_expect(ADDR_SLICE0 + 12'(4 * i), 32'(i * 7 + 3), 4'hF, OKAY, response);
    for (int i = 0; i < 16; i++)
      read_expect(ADDR_SLICE0 + 12'(4 * i), slice_image[i], SLICE_MASK);
    write_expect(ADDR_SLICE0 + 12'h8, 32'hFFFF_FF00, 4'b1110, OKAY, response);
    read_expect(ADDR_SLICE0 + 12'h8, slice_image[2], SLICE_MASK);
    write_expect(ADDR_ROW_CONTROL, 32'h1, 4'b1110, OKAY, response);
    read_expect(ADDR_ROW_CONTROL, 32'h0, 32'h1);
    write_expect(ADDR_ROW_CONTROL, 32'h1, 4'b0001, OKAY, response);
    read_expect(ADDR_ROW_CONTROL, 32'h1, 32'h1);

    // unmapped addresses read 0 and ignore writes
    for (int i = 0; i < 10; i++) begin
      write_expect(unmapped_address(i), 32'hFFFF_FFFF, 4'hF, OKAY, response);
      read_expect(unmapped_address(i), 32'h0, '1);
    end
    read_expect(ADDR_JOB_SHAPE, shape_image, JOB_SHAPE_MASK);
    for (int i = 0; i < 16; i++)
      read_expect(ADDR_SLICE0 + 12'(4 * i), slice_image[i], SLICE_MASK);
    read_expect(ADDR_ROW_CONTROL, 32'h1, 32'h1);

    // START with V, S or R zero or V above NUM_ACC answers SLVERR and starts nothing
    for (int i = 0; i < 5; i++)
      start_out_of_range(i);

    // START without its strobe or without bit 0 starts nothing
    fill_blocks(16'hFFFF);
    write_job(0, 1);
    write_expect(ADDR_START, 32'h1, 4'b1110, OKAY, response);
    write_expect(ADDR_START, 32'h0, 4'hF, OKAY, response);
    wait_core_edges(20);
    read_expect(ADDR_STATUS, 32'h0, 32'h1F);

    // busy, done, START while busy, and registers rewritten while the job runs
    write_job(0, 4);
    source_idle_percent = 60;
    ready_percent = 50;
    start_job();
    read_register(ADDR_STATUS, data);
    if (data[STATUS_BUSY] !== 1'b1 || data[STATUS_DONE] !== 1'b0)
      error($sformatf("STATUS after START is %h", data));
    write_expect(ADDR_START, 32'h1, 4'hF, SLVERR, response);
    write_expect(ADDR_JOB_SHAPE, 32'h0001_0103, 4'hF, OKAY, response);
    for (int i = 0; i < 16; i++)
      write_expect(ADDR_SLICE0 + 12'(4 * i), 32'(15 - i), 4'hF, OKAY, response);
    read_expect(ADDR_JOB_SHAPE, 32'h0001_0103, JOB_SHAPE_MASK);
    if (!job_active)
      error("bench: the job ended before its registers were rewritten");
    wait_job_done(4000);
    source_idle_percent = 0;
    ready_percent = 100;
    check_status_idle("after the job", 1'b1);

    // the last beat held back: busy stays high until it is taken, and START shows the new job at once
    hold_last_cycles = 80;
    write_job(1, 1);
    start_job();
    read_register(ADDR_STATUS, data);
    if (data[STATUS_BUSY] !== 1'b1 || data[STATUS_DONE] !== 1'b0)
      error($sformatf("STATUS after START is %h, not the new job", data));
    while (!(job_active && expect_queue.size() == 1 && hold_last_left > 30))
      @(posedge clk_core);
    read_register(ADDR_STATUS, data);
    if (data[STATUS_BUSY] !== 1'b1 || data[STATUS_DONE] !== 1'b0)
      error($sformatf("STATUS is %h while the last beat waits", data));
    wait_job_done(4000);
    hold_last_cycles = 0;
    check_status_idle("after the held beat", 1'b1);

    // AW and W apart, in both orders
    axi_skew = 2;
    write_job(0, 1);
    axi_skew = -3;
    start_job();
    wait_job_done(4000);
    axi_skew = 0;
    check_status_idle("after writes with AW and W apart", 1'b1);

    // a vector without a credit into a full FIFO sets stream_overflow, is dropped and still passed east
    send_vectors(job_vector_base[0], shape_s(job_shape(0)) * shape_v(job_shape(0)));
    wait_core_edges(60);
    credit_checks = 1'b0;
    source_force = 1'b1;
    wait_core_edges(10);
    read_register(ADDR_STATUS, data);
    if (data[STATUS_OVERFLOW] !== 1'b1)
      error($sformatf("STATUS after an overflow is %h", data));
    vectors_ahead = 1'b1;
    start_job();
    wait_job_done(4000);
    read_register(ADDR_STATUS, data);
    if (data[STATUS_OVERFLOW] !== 1'b1)
      error("stream_overflow did not stay set");
    core_reset_pulse(MIN_RESET_CYCLES, 1'b0);
    credit_checks = 1'b1;
    wait_open();
    check_status_idle("after the overflow and a core reset", 1'b0);
    set_last_core(1'b1);
    run_job(0, 1, 4000);
    check_credits_home("after the AXI4-Lite runs");
  endtask

  // RESULT_FLAGS AND REVISION
  // Every read of RESULT_FLAGS is also checked against the reference above.
  logic [7:0] lone_words [0:1];             // words seen alone infinite (0) or NaN (1) in a beat
  int         read_distance = 0;            // clk_core edges from the clk_fabric edge that posts an access to the one
  int         write_distance = 0;           // that takes it, measured with the slave idle

  initial begin
    lone_words[0] = '0;
    lone_words[1] = '0;
  end

  task automatic write_flags(input logic [31:0] data, input logic [3:0] strobe);
    int response;
    write_expect(ADDR_RESULT_FLAGS, data, strobe, CORE_ANSWER, response);
  endtask

  task automatic expect_flags(input logic [1:0] value, input string where);
    logic [31:0] data;
    read_register(ADDR_RESULT_FLAGS, data);
    if (data[1:0] !== value)
      error($sformatf("%s: RESULT_FLAGS reads %b, expected %b", where, data[1:0], value));
  endtask

  task automatic wait_held_beat();
    int start;
    start = core_edge;
    while (!((gate_mode == GATE_HOLD || gate_mode == GATE_AT) && result_valid === 1'b1)) begin
      @(posedge clk_core);
      if (core_edge - start > 4000)
        fatal($sformatf("bench: no beat reached the result port while held (gate %0d, target %b)", gate_mode,
                        gate_target));
    end
  endtask

  // hold the next beat whose expected words carry these flags at the result port
  task automatic hold_beat(input logic [1:0] flags);
    gate_target = flags;
    gate_mode = GATE_SEEK;
    wait_held_beat();
  endtask

  task automatic release_beat(input int cycle);
    gate_edge = cycle;
    gate_mode = GATE_AT;
    while (core_edge <= cycle)
      @(posedge clk_core);
    gate_mode = GATE_HOLD;
    if (taken_edge != cycle)
      fatal($sformatf("bench: the held beat was not taken on cycle %0d (last taken on %0d)", cycle, taken_edge));
  endtask

  // A RESULT_FLAGS read or write posted on a clk_fabric edge, with the held beat taken offset clk_core edges from the
  // edge that takes the access. The distance from posting to taking is measured first with no beat held, and every
  // planned access is checked to have kept it.
  task automatic planned_access(input bit read, input logic [31:0] data, input int offset, input bit measure,
                                output logic [31:0] value);
    int posted;
    int taken;
    int distance;
    int response;
    @(posedge clk_fabric);
    posted = core_edge;
    distance = read ? read_distance : write_distance;
    if (!measure) begin
      if (distance + offset < 2)
        fatal($sformatf("bench: a beat %0d cycles from an access %0d cycles ahead cannot be placed", offset, distance));
      gate_edge = posted + distance + offset;
      gate_mode = GATE_AT;
    end
    if (read) begin
      read_register(ADDR_RESULT_FLAGS, value);
      taken = read_taken_edge;
    end
    else begin
      write_expect(ADDR_RESULT_FLAGS, data, 4'hF, CORE_ANSWER, response);
      taken = write_taken_edge;
      value = '0;
    end
    if (measure) begin
      if (read)
        read_distance = taken - posted;
      else
        write_distance = taken - posted;
      return;
    end
    while (core_edge <= gate_edge)
      @(posedge clk_core);
    gate_mode = GATE_HOLD;
    if (taken != posted + distance || taken_edge != gate_edge)
      fatal($sformatf("bench: %s posted on cycle %0d was planned for cycle %0d with a beat on %0d; taken on %0d, beat on %0d",
                      read ? "read" : "write", posted, posted + distance, gate_edge, taken, taken_edge));
  endtask

  // case job k one beat at a time: clear both flags, take the beat, read the flags it set
  task automatic flags_each_beat(input int k);
    logic [255:0] words;
    int special;
    int position;
    write_job(k, shape_r(job_shape(k)));
    gate_mode = GATE_HOLD;
    start_job();
    for (int i = 0; i < job_beats; i++) begin
      wait_held_beat();
      write_flags(32'h3, 4'hF);
      expect_flags(2'b00, $sformatf("case job %0d beat %0d held at the port after a clear", k, i));
      words = expect_queue[0][255:0];
      special = 0;
      for (int t = 0; t < 8; t++)
        if (words[32 * t + 23 +: 8] == 8'hFF) begin
          special++;
          position = t;
        end
      if (special == 1)
        lone_words[words[32 * position +: 23] != 23'd0][position] = 1'b1;
      release_beat(core_edge + 2);
      expect_flags(beat_flags(words), $sformatf("case job %0d beat %0d taken", k, i));
    end
    gate_mode = GATE_OFF;
    wait_job_done(4000);
    check_status_idle($sformatf("after case job %0d beat by beat", k), 1'b1);
  endtask

  // A clear of the held beat's flags, with the beat taken offset edges from the edge that takes the write. The clear
  // acts one clk_core edge after that edge: a beat taken there or later keeps its flags, and an earlier one loses them.
  task automatic clear_against_beat(input logic [1:0] flags, input int offset);
    logic [31:0] data;
    logic [1:0] start_flags;
    logic [1:0] end_flags;
    hold_beat(flags);
    read_register(ADDR_RESULT_FLAGS, data);
    start_flags = data[1:0];
    planned_access(1'b0, {30'b0, flags}, offset, 1'b0, data);
    end_flags = offset <= 0 ? start_flags & ~flags : start_flags | flags;
    expect_flags(end_flags, $sformatf("flags %b set %0d cycles from the write that clears them", flags, offset));
  endtask

  // A read with the held beat taken offset edges from the edge that takes the read: a read taken on a later clk_fabric
  // edge shows the beat, one taken on an earlier one does not, and one taken on the beat's own edge may show either.
  task automatic read_against_beat(input logic [1:0] flags, input int offset);
    logic [31:0] data;
    hold_beat(flags);
    write_flags(32'h3, 4'hF);
    planned_access(1'b1, '0, offset, 1'b0, data);
    if (offset < 0 && data[1:0] !== flags)
      error($sformatf("RESULT_FLAGS read %0d cycles after a beat with flags %b shows %b", -offset, flags, data[1:0]));
    if (offset > 0 && data[1:0] !== 2'b00)
      error($sformatf("RESULT_FLAGS read %0d cycles before a beat with flags %b shows %b", offset, flags, data[1:0]));
  endtask

  // A read and a clear of both flags taken on one clk_fabric edge. The clear acts on the clk_core edge after it, so
  // the read shows the flags as they were.
  task automatic read_beside_clear();
    logic [31:0] data;
    int posted;
    int read_taken;
    int write_taken;
    int response;
    bit lost;
    @(posedge clk_fabric);
    posted = core_edge;
    fork
      begin
        axi_write_take(ADDR_RESULT_FLAGS, 32'h3, 4'hF, write_taken);
        axi_write_response(response, lost);
        check_answer("RESULT_FLAGS write beside a read", response, OKAY, write_taken);
      end
      begin
        while (core_edge < posted + write_distance - read_distance)
          @(posedge clk_fabric);
        axi_read(ADDR_RESULT_FLAGS, data, read_taken, lost);
      end
    join
    if (read_taken != write_taken)
      fatal($sformatf("bench: read and write planned for one edge taken on cycles %0d and %0d", read_taken, write_taken));
    if (data[1:0] !== 2'b11)
      error($sformatf("RESULT_FLAGS read on the edge that takes a clear of both gave %b, expected 11", data[1:0]));
    expect_flags(2'b00, "after a clear taken beside a read");
  endtask

  task automatic report_flags();
    $display("test %s: %0d RESULT_FLAGS reads checked, %0d with a flag set; reads 1 and 2 cycles after a new flag: %0d, %0d",
             test_name, flags_reads, flags_reads_set, reads_after_set[1], reads_after_set[2]);
    $display("test %s: sets that won over a clear on their own edge: inf %0d, NaN %0d", test_name, sets_on_clear[0],
             sets_on_clear[1]);
    $display("test %s: sets taken on a clear's write edge or the one before, then cleared: inf %0d, NaN %0d", test_name,
             sets_before_clear[0], sets_before_clear[1]);
  endtask

  task automatic test_flags();
    int response;
    int k;
    logic [31:0] value;
    power_up();
    set_last_core(1'b1);
    load_case("flags");
    fill_blocks(16'hFFFF);

    // reset values and REVISION
    expect_flags(2'b00, "after power-up");
    read_expect(ADDR_REVISION, REVISION_VALUE, '1);
    write_expect(ADDR_REVISION, 32'hFFFF_FFFF, 4'hF, OKAY, response);
    read_expect(ADDR_REVISION, REVISION_VALUE, '1);
    write_expect(ADDR_REVISION, 32'h0, 4'hF, OKAY, response);
    read_expect(ADDR_REVISION, REVISION_VALUE, '1);

    // every beat of every job alone: an infinity or a NaN in each word, NaN from opposite infinities of two slices,
    // finite words, an infinity with a NaN, and infinities of both signs
    for (int job = 0; job < job_count; job++)
      flags_each_beat(job);
    if (lone_words[0] !== 8'hFF || lone_words[1] !== 8'hFF)
      error($sformatf("bench: lone infinities seen in words %b and lone NaNs in words %b, not in all eight",
                      lone_words[0], lone_words[1]));

    // sticky across STARTs and jobs
    write_flags(32'h3, 4'hF);
    run_job(0, shape_r(job_shape(0)), 4000);
    expect_flags(2'b01, "after a job with infinite words");
    write_job(3, shape_r(job_shape(3)));
    start_job();
    expect_flags(2'b01, "after the START of a finite job");
    wait_job_done(4000);
    expect_flags(2'b01, "after a finite job");
    run_job(1, shape_r(job_shape(1)), 4000);
    expect_flags(2'b11, "after a job with NaN words");
    write_job(3, shape_r(job_shape(3)));
    start_job();
    expect_flags(2'b11, "after the next START");
    wait_job_done(4000);
    run_job(3, 1, 4000);
    expect_flags(2'b11, "after two finite jobs");

    // write one to clear, zeros, and strobes
    write_flags(32'h0, 4'hF);
    expect_flags(2'b11, "after a write of 0");
    write_flags(32'h3, 4'b1110);
    expect_flags(2'b11, "after a write of 3 with wstrb[0] low");
    write_flags(32'hFFFF_FFFC, 4'hF);
    expect_flags(2'b11, "after a write of ones above bit 1");
    write_flags(32'h1, 4'b0001);
    expect_flags(2'b10, "after a write of 1 to clear result_inf");
    write_flags(32'h1, 4'hF);
    expect_flags(2'b10, "after a second write of 1");
    write_flags(32'h2, 4'hF);
    expect_flags(2'b00, "after a write of 2 to clear result_nan");
    run_job(4, shape_r(job_shape(4)), 4000);
    expect_flags(2'b11, "after a job with both");
    write_flags(32'h2, 4'b0001);
    expect_flags(2'b01, "after a write of 2 to clear result_nan");
    write_flags(32'h1, 4'b1111);
    expect_flags(2'b00, "after a write of 1");
    run_job(4, shape_r(job_shape(4)), 4000);
    write_flags(32'h3, 4'b0001);
    expect_flags(2'b00, "after a write of 3 with wstrb[0] alone");
    write_flags(32'h3, 4'hF);
    expect_flags(2'b00, "after a write of 3 to clear flags");

    // a clear against a beat around the edge where it acts, and reads around the edge of a beat
    planned_access(1'b1, '0, 0, 1'b1, value);
    planned_access(1'b0, '0, 0, 1'b1, value);
    $display("test %s: an access posted on a clk_fabric edge is taken %0d cycles later (read) and %0d (write)", test_name,
             read_distance, write_distance);
    for (int flags = 1; flags <= 3; flags++) begin
      k = flags == 1 ? 0 : flags == 2 ? 1 : 4;
      write_job(k, shape_r(job_shape(k)));
      gate_mode = GATE_HOLD;
      start_job();
      for (int offset = -1; offset <= 2; offset++)
        clear_against_beat(2'(flags), offset);
      for (int offset = -2; offset <= 1; offset++)
        read_against_beat(2'(flags), offset);
      gate_mode = GATE_OFF;
      wait_job_done(4000);
      check_status_idle($sformatf("after the timing runs of flags %b", 2'(flags)), 1'b1);
    end
    run_job(4, shape_r(job_shape(4)), 4000);
    read_beside_clear();

    report_flags();
    for (int b = 0; b < 2; b++)
      if (sets_on_clear[b] == 0 || sets_before_clear[b] == 0)
        error($sformatf("bench: flag %0d was not set on the edge of its clear and on an edge before it", b));
    if (reads_after_set[1] == 0 || reads_after_set[2] == 0)
      error("bench: no read was taken one or two cycles after a beat set a flag");
    check_credits_home("after the RESULT_FLAGS runs");
  endtask

  // A core reset in a job that has set both flags. While the reset acts, a RESULT_FLAGS write must answer SLVERR and a
  // REVISION write OKAY. A RESULT_FLAGS write and a read are then placed on the k-th clk_fabric edge after the pin
  // rises, measured as planned_access measures, so that k = 1 to 5 reach past the edge on which the core domain opens.
  // The pin rises after an odd clk_core edge for phase 0 and after an even one for phase 1.
  int reopen_answers [0:1][1:5];

  task automatic core_reset_with_access(input int phase, input int k);
    int count;
    int rise;
    int target;
    int taken;
    int response;
    bit lost;
    logic [31:0] data;
    write_job(4, shape_r(job_shape(4)));
    ready_percent = 30;
    start_job();
    while (job_beat < 2)
      @(posedge clk_core);
    expect_flags(2'b11, "in a job with both flags");
    if (!job_active)
      error("bench: the job ended before the core reset");
    count = core_reset_count;
    @(posedge clk_fabric);
    fork
      core_reset_pulse(MIN_RESET_CYCLES + phase, 1'b0);
    join_none
    while (core_reset_count == count)
      @(posedge clk_core);
    rise = core_fall + MIN_RESET_CYCLES + phase;
    target = rise + (rise[0] ? 1 : 2) + 2 * (k - 1);
    fork
      begin
        while (core_edge < core_fall + 2)
          @(posedge clk_fabric);
        axi_write_take(ADDR_RESULT_FLAGS, 32'h3, 4'hF, taken);
        axi_write_response(response, lost);
        check_answer("RESULT_FLAGS write during a core reset", response, core_write_answer(taken), taken);
        if (response != SLVERR)
          error($sformatf("bench: the RESULT_FLAGS write taken on cycle %0d missed the core reset", taken));
        axi_write_take(ADDR_REVISION, 32'hFFFF_FFFF, 4'hF, taken);
        axi_write_response(response, lost);
        check_answer("REVISION write during a core reset", response, OKAY, taken);
        while (core_edge < target - write_distance)
          @(posedge clk_fabric);
        axi_write_take(ADDR_RESULT_FLAGS, 32'h3, 4'hF, taken);
        axi_write_response(response, lost);
        check_answer("RESULT_FLAGS write after a core reset", response, core_write_answer(taken), taken);
        if (taken != target)
          fatal($sformatf("bench: RESULT_FLAGS write planned for cycle %0d taken on %0d", target, taken));
        reopen_answers[phase][k] = response;
      end
      begin
        while (core_edge < core_fall + 16)
          @(posedge clk_fabric);
        axi_read(ADDR_REVISION, data, taken, lost);
        if (data !== REVISION_VALUE)
          error($sformatf("REVISION read during a core reset gave %h", data));
        while (core_edge < target - read_distance)
          @(posedge clk_fabric);
        axi_read(ADDR_RESULT_FLAGS, data, taken, lost);
        if (taken != target)
          fatal($sformatf("bench: RESULT_FLAGS read planned for cycle %0d taken on %0d", target, taken));
        if (data[1:0] !== 2'b00)
          error($sformatf("RESULT_FLAGS read on cycle %0d after a core reset gave %b", taken, data[1:0]));
      end
    join
    ready_percent = 100;
    wait_open();
    if (job_active)
      error("a job survived a core reset");
    check_status_idle("after a core reset in a job", 1'b0);
    expect_flags(2'b00, "after a core reset in a job");
    set_last_core(1'b1);
  endtask

  task automatic test_flags_reset();
    logic [31:0] value;
    int opened;
    string parity;
    power_up();
    set_last_core(1'b1);
    load_case("flags");
    fill_blocks(16'hFFFF);

    // core resets in a job, with a write and a read on each clk_fabric edge from the first to the fifth after the pin
    // rises; writes must answer SLVERR up to some edge and OKAY from the next
    planned_access(1'b1, '0, 0, 1'b1, value);
    planned_access(1'b0, '0, 0, 1'b1, value);
    for (int phase = 0; phase < 2; phase++) begin
      for (int k = 1; k <= 5; k++)
        core_reset_with_access(phase, k);
      parity = phase == 0 ? "odd" : "even";
      $display("test %s: RESULT_FLAGS writes on clk_fabric edges 1 to 5 after the pin rose (%s edge): %s %s %s %s %s",
               test_name, parity, response_name(reopen_answers[phase][1]),
               response_name(reopen_answers[phase][2]), response_name(reopen_answers[phase][3]),
               response_name(reopen_answers[phase][4]), response_name(reopen_answers[phase][5]));
      opened = 0;
      for (int k = 2; k <= 5; k++)
        if (reopen_answers[phase][k - 1] == SLVERR && reopen_answers[phase][k] == OKAY)
          opened = k;
      if (opened == 0 || reopen_answers[phase][5] != OKAY)
        error("bench: the writes after the core reset did not reach the edge on which it opens");
    end
    run_job(0, shape_r(job_shape(0)), 4000);
    expect_flags(2'b01, "after the first job after the core resets");

    // a fabric reset alone, in a job and after a clear of both, leaves the flags
    write_flags(32'h3, 4'hF);
    run_job(4, shape_r(job_shape(4)), 4000);
    write_job(3, shape_r(job_shape(3)));
    ready_percent = 50;
    start_job();
    fabric_reset_pulse(MIN_RESET_CYCLES, 1'b1);
    wait_open();
    expect_flags(2'b11, "after a fabric reset");
    wait_job_done(4000);
    ready_percent = 100;
    expect_flags(2'b11, "after a job through a fabric reset");
    write_flags(32'h3, 4'hF);
    expect_flags(2'b00, "after a clear that follows a fabric reset");

    report_flags();
    check_credits_home("after the RESULT_FLAGS reset runs");
  endtask

  // MAIN
  // Each test runs in a process of its own, which keeps the simulator's copy of each process small.
  bit started = 1'b0;

  initial begin : main
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if (test_name != "workload" && test_name != "formats" && test_name != "vsweep" && test_name != "backpressure" &&
        test_name != "holdsweep" && test_name != "reset_core" && test_name != "reset_fabric" &&
        test_name != "reset_both" && test_name != "resets" && test_name != "axi" && test_name != "flags" &&
        test_name != "flags_reset" && test_name != "case")
      fatal($sformatf("unknown test %s", test_name));
    started = 1'b1;
  end

  initial begin : workload
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin : formats
    wait (started);
    if (test_name == "formats") begin
      test_formats();
      finish_run();
    end
  end

  initial begin : vsweep
    wait (started);
    if (test_name == "vsweep") begin
      test_vsweep();
      finish_run();
    end
  end

  initial begin : backpressure
    wait (started);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin : holdsweep
    wait (started);
    if (test_name == "holdsweep") begin
      test_holdsweep();
      finish_run();
    end
  end

  initial begin : reset_core
    wait (started);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_run();
    end
  end

  initial begin : reset_fabric
    wait (started);
    if (test_name == "reset_fabric") begin
      test_reset_fabric();
      finish_run();
    end
  end

  initial begin : reset_both
    wait (started);
    if (test_name == "reset_both") begin
      test_reset_both();
      finish_run();
    end
  end

  // the three reset runs one after the other
  initial begin : resets
    wait (started);
    if (test_name == "resets") begin
      test_reset_core();
      test_reset_fabric();
      test_reset_both();
      finish_run();
    end
  end

  initial begin : axi
    wait (started);
    if (test_name == "axi") begin
      test_axi();
      finish_run();
    end
  end

  initial begin : flags
    wait (started);
    if (test_name == "flags") begin
      test_flags();
      finish_run();
    end
  end

  initial begin : flags_reset
    wait (started);
    if (test_name == "flags_reset") begin
      test_flags_reset();
      finish_run();
    end
  end

  // one case's jobs, plainly: +test=case +case=NAME
  initial begin : any_case
    string name;
    wait (started);
    if (test_name == "case") begin
      if (!$value$plusargs("case=%s", name))
        fatal("+test=case needs +case=NAME");
      power_up();
      set_last_core(1'b1);
      run_whole_case(name, 8000);
      check_credits_home($sformatf("after case %s", name));
      finish_run();
    end
  end

endmodule
