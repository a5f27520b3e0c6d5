diff -ru a/tb/besra_tc_tb.sv b/tb/besra_tc_tb.sv
--- a/tb/besra_tc_tb.sv
+++ b/tb/besra_tc_tb.sv
@@ -24,8 +24,11 @@
   localparam logic [11:0] ADDR_START = 12'h008;
   localparam logic [11:0] ADDR_ROW_CONTROL = 12'h00C;
   localparam logic [11:0] ADDR_JOB_SHAPE = 12'h010;
+  localparam logic [11:0] ADDR_RESULT_FLAGS = 12'h014;
+  localparam logic [11:0] ADDR_REVISION = 12'h018;
   localparam logic [11:0] ADDR_SLICE0 = 12'h040;
   localparam logic [31:0] ID_VALUE = 32'h42544331;
+  localparam logic [31:0] REVISION_VALUE = 32'd1;
   localparam logic [31:0] JOB_SHAPE_MASK = 32'h071F_1F1F;
   localparam logic [31:0] SLICE_MASK = 32'h0000_003F;
   localparam int OKAY = 0;
@@ -35,6 +38,8 @@
   localparam int STATUS_FILL_BUSY = 2;
   localparam int STATUS_DONE = 3;
   localparam int STATUS_OVERFLOW = 4;
+  localparam int FLAG_INF = 0;
+  localparam int FLAG_NAN = 1;
 
   // CLOCKS
   real period_ns = 1.0;
@@ -519,6 +524,170 @@
     end
   endtask
 
+  // RESULT FLAGS REFERENCE
+  // RESULT_FLAGS as the interface states it, edge by edge. A beat taken sets the flags of its expected words, a clear
+  // taken on a clk_fabric edge acts on the clk_core edge after it and before that edge's set, and the core reset
+  // clears both. The core logic enters reset four cycles after the synchronizer, so the flags are unknown from the
+  // pin's fall to one edge after that, and a clear whose answer is free leaves the bits it would clear unknown. A read
+  // taken on a clk_fabric edge must show the flags before that edge or after it, which differ only by a beat taken on
+  // the same edge.
+  logic [1:0]  flags_state = 2'b00;
+  logic [1:0]  flags_unknown = 2'b11;
+  int          clear_edge = NEVER;         // clk_core edge on which the last clear taken acts
+  logic [1:0]  clear_bits = '0;
+  int          clear_answer = OKAY;
+  bit          monitor_address_seen = 1'b0;
+  bit          monitor_data_seen = 1'b0;
+  logic [11:0] monitor_address = '0;
+  logic [31:0] monitor_data = '0;
+  logic [3:0]  monitor_strobe = '0;
+  bit          flags_read_open = 1'b0;
+  int          flags_read_edge = 0;
+  logic [3:0]  flags_read_before = '0;     // {unknown, state} before and after the read's edge
+  logic [3:0]  flags_read_after = '0;
+  int          flags_set_edge = -NEVER;    // clk_core edge of the last beat that set a clear flag
+  int          flags_reads = 0;
+  int          flags_reads_set = 0;        // of those, reads that must show a flag set
+  int          reads_after_set [1:2];      // reads taken 1 or 2 clk_core edges after a beat set a clear flag
+  int          sets_on_clear [0:1];        // beats whose flag set wins over a clear on the same edge, by bit
+  int          sets_before_clear [0:1];    // beats taken on the write's own edge or the one before, cleared
+  int          beat_set_edge = -NEVER;     // the last beat taken and the flags it set
+  logic [1:0]  beat_set = '0;
+  int          taken_edge = -NEVER;        // clk_core edge of the last beat taken
+
+  initial
+    for (int b = 0; b < 2; b++) begin
+      sets_on_clear[b] = 0;
+      sets_before_clear[b] = 0;
+      reads_after_set[b + 1] = 0;
+    end
+
+  function automatic logic [1:0] beat_flags(input logic [255:0] words);
+    logic [1:0] flags;
+    flags = 2'b00;
+    for (int t = 0; t < 8; t++)
+      if (words[32 * t + 23 +: 8] == 8'hFF) begin
+        if (words[32 * t +: 23] == 23'd0)
+          flags[FLAG_INF] = 1'b1;
+        else
+          flags[FLAG_NAN] = 1'b1;
+      end
+    return flags;
+  endfunction
+
+  function automatic bit flags_match(input logic [1:0] value, input logic [3:0] reference);
+    return ((value ^ reference[1:0]) & ~reference[3:2]) == 2'b00;
+  endfunction
+
+  task automatic flags_step(input int e, input bit taken, input logic [1:0] set, input bit unsure);
+    logic [3:0] previous;
+    logic [1:0] known;
+    previous = {flags_unknown, flags_state};
+    known = flags_state & ~flags_unknown;
+
+    // core reset
+    if (e > core_fall && e <= core_fall + 8)
+      flags_unknown = 2'b11;
+    else if (core_quiet(e)) begin
+      flags_state = 2'b00;
+      flags_unknown = 2'b00;
+    end
+
+    // clear, then set
+    if (e == clear_edge) begin
+      if (clear_answer == OKAY) begin
+        flags_state = flags_state & ~clear_bits;
+        flags_unknown = flags_unknown & ~clear_bits;
+      end
+      else if (clear_answer == EITHER)
+        flags_unknown = flags_unknown | (clear_bits & (flags_state | flags_unknown));
+    end
+    if (taken) begin
+      if ((set & ~known) != 2'b00)
+        flags_set_edge = e;
+      flags_state = flags_state | set;
+      flags_unknown = flags_unknown & ~set;
+      if (unsure)
+        flags_unknown = 2'b11;
+      for (int b = 0; b < 2; b++)
+        if (set[b] && clear_bits[b] && e == clear_edge && clear_answer == OKAY)
+          sets_on_clear[b]++;
+    end
+
+    // writes and reads on a clk_fabric edge
+    if (!e[0] && e >= 8) begin
+      if (flags_read_open && axi_rvalid === 1'b1 && axi_rready) begin
+        flags_read_open = 1'b0;
+        flags_reads++;
+        if (!flags_match(axi_rdata[1:0], flags_read_before) && !flags_match(axi_rdata[1:0], flags_read_after))
+          error($sformatf("RESULT_FLAGS read taken on cycle %0d gave %b, expected %b or %b (bits %b and %b unknown)",
+                          flags_read_edge, axi_rdata[1:0], flags_read_before[1:0], flags_read_after[1:0],
+                          flags_read_before[3:2], flags_read_after[3:2]));
+        if ((flags_read_before[1:0] & ~flags_read_before[3:2]) != 2'b00)
+          flags_reads_set++;
+      end
+      if (axi_arvalid && axi_arready === 1'b1 && axi_araddr == ADDR_RESULT_FLAGS) begin
+        flags_read_open = 1'b1;
+        flags_read_edge = e;
+        flags_read_before = previous;
+        flags_read_after = {flags_unknown, flags_state};
+        if (e - flags_set_edge >= 1 && e - flags_set_edge <= 2)
+          reads_after_set[e - flags_set_edge]++;
+      end
+      if (axi_awvalid && axi_awready === 1'b1) begin
+        monitor_address_seen = 1'b1;
+        monitor_address = axi_awaddr;
+      end
+      if (axi_wvalid && axi_wready === 1'b1) begin
+        monitor_data_seen = 1'b1;
+        monitor_data = axi_wdata;
+        monitor_strobe = axi_wstrb;
+      end
+      if (monitor_address_seen && monitor_data_seen) begin
+        monitor_address_seen = 1'b0;
+        monitor_data_seen = 1'b0;
+        if (monitor_address == ADDR_RESULT_FLAGS) begin
+          clear_edge = e + 1;
+          clear_bits = monitor_strobe[0] ? monitor_data[1:0] : 2'b00;
+          clear_answer = core_write_answer(e);
+          for (int b = 0; b < 2; b++)
+            if (clear_bits[b] && clear_answer == OKAY && ((taken && set[b]) || (beat_set_edge == e - 1 && beat_set[b])))
+              sets_before_clear[b]++;
+        end
+      end
+      if (fabric_quiet(e)) begin
+        flags_read_open = 1'b0;
+        monitor_address_seen = 1'b0;
+        monitor_data_seen = 1'b0;
+      end
+    end
+    if (taken) begin
+      beat_set_edge = e;
+      beat_set = set;
+    end
+  endtask
+
+  // RESULT GATE
+  // The RESULT_FLAGS runs take a beat on a chosen edge. GATE_SEEK lets beats go until the next one expected carries
+  // the flags sought and holds that one at the port, and GATE_AT takes the held beat on gate_edge alone.
+  localparam int GATE_OFF = 0;
+  localparam int GATE_SEEK = 1;
+  localparam int GATE_HOLD = 2;
+  localparam int GATE_AT = 3;
+  int         gate_mode = GATE_OFF;
+  logic [1:0] gate_target = '0;
+  int         gate_edge = NEVER;
+
+  task automatic gate_step(input int e, output bit ready);
+    if (gate_mode == GATE_SEEK && expect_queue.size() > 0 && beat_flags(expect_queue[0][255:0]) == gate_target)
+      gate_mode = GATE_HOLD;
+    case (gate_mode)
+      GATE_SEEK: ready = expect_queue.size() > 0;
+      GATE_AT: ready = e + 1 == gate_edge;
+      default: ready = 1'b0;
+    endcase
+  endtask
+
   // RESULT SINK
   int  ready_percent = 100;                // chance that result_ready is high in a cycle
   int  drop_start = NEVER;                 // result_ready is low at edges drop_start .. drop_start+drop_length-1
@@ -536,8 +705,14 @@
     logic [256:0] expected;
     logic [256:0] seen;
     bit ready_next;
+    bit taken;
+    logic [1:0] taken_flags;
+    bit taken_unsure;
     int e;
     e = core_edge;
+    taken = 1'b0;
+    taken_flags = 2'b00;
+    taken_unsure = 1'b0;
 
     if (core_quiet(e) && (expect_queue.size() > 0 || job_active)) begin
       expect_queue.delete();
@@ -554,10 +729,16 @@
 
     if (result_valid === 1'b1 && result_ready && e >= 8) begin
       seen = {result_last, result_data};
-      if (expect_queue.size() == 0)
+      taken = 1'b1;
+      taken_edge = e;
+      if (expect_queue.size() == 0) begin
         error($sformatf("result beat with no job to expect it: last %b data %h", result_last, result_data));
+        taken_unsure = 1'b1;
+      end
       else begin
         expected = expect_queue.pop_front();
+        taken_flags = beat_flags(expected[255:0]);
+        taken_unsure = seen !== expected;
         beats_checked++;
         if (job_first_beat_edge == NEVER)
           job_first_beat_edge = e;
@@ -582,6 +763,8 @@
         end
       end
     end
+    flags_step(e, taken, taken_flags, taken_unsure);
+
     result_stalled = result_valid === 1'b1 && !result_ready && rst_core_n;
     if (result_stalled)
       stalled_beats++;
@@ -613,6 +796,8 @@
     end
     else
       hold_last_left = 0;
+    if (gate_mode != GATE_OFF)
+      gate_step(e, ready_next);
     result_ready <= ready_next;
   end
 
@@ -2130,8 +2315,8 @@
 
   function automatic logic [11:0] unmapped_address(input int i);
     case (i)
-      0: return 12'h014;
-      1: return 12'h018;
+      0: return 12'h024;
+      1: return 12'h030;
       2: return 12'h01C;
       3: return 12'h020;
       4: return 12'h03C;
@@ -2174,6 +2359,8 @@
     read_expect(ADDR_ID, ID_VALUE, '1);
     write_expect(ADDR_ID, 32'h0, 4'hF, OKAY, response);
     read_expect(ADDR_ID, ID_VALUE, '1);
+    read_expect(ADDR_REVISION, REVISION_VALUE, '1);
+    read_expect(ADDR_RESULT_FLAGS, 32'h0, 32'h3);
     read_expect(ADDR_STATUS, 32'h0, 32'h1F);
     write_expect(ADDR_STATUS, 32'h1F, 4'hF, OKAY, response);
     read_expect(ADDR_STATUS, 32'h0, 32'h1F);
@@ -2292,6 +2479,418 @@
     check_credits_home("after the AXI4-Lite runs");
   endtask
 
+  // RESULT_FLAGS AND REVISION
+  // Every read of RESULT_FLAGS is also checked against the reference above.
+  logic [7:0] lone_words [0:1];             // words seen alone infinite (0) or NaN (1) in a beat
+  int         read_distance = 0;            // clk_core edges from the clk_fabric edge that posts an access to the one
+  int         write_distance = 0;           // that takes it, measured with the slave idle
+
+  initial begin
+    lone_words[0] = '0;
+    lone_words[1] = '0;
+  end
+
+  task automatic write_flags(input logic [31:0] data, input logic [3:0] strobe);
+    int response;
+    write_expect(ADDR_RESULT_FLAGS, data, strobe, CORE_ANSWER, response);
+  endtask
+
+  task automatic expect_flags(input logic [1:0] value, input string where);
+    logic [31:0] data;
+    read_register(ADDR_RESULT_FLAGS, data);
+    if (data[1:0] !== value)
+      error($sformatf("%s: RESULT_FLAGS reads %b, expected %b", where, data[1:0], value));
+  endtask
+
+  task automatic wait_held_beat();
+    int start;
+    start = core_edge;
+    while (!((gate_mode == GATE_HOLD || gate_mode == GATE_AT) && result_valid === 1'b1)) begin
+      @(posedge clk_core);
+      if (core_edge - start > 4000)
+        fatal($sformatf("bench: no beat reached the result port while held (gate %0d, target %b)", gate_mode,
+                        gate_target));
+    end
+  endtask
+
+  // hold the next beat whose expected words carry these flags at the result port
+  task automatic hold_beat(input logic [1:0] flags);
+    gate_target = flags;
+    gate_mode = GATE_SEEK;
+    wait_held_beat();
+  endtask
+
+  task automatic release_beat(input int cycle);
+    gate_edge = cycle;
+    gate_mode = GATE_AT;
+    while (core_edge <= cycle)
+      @(posedge clk_core);
+    gate_mode = GATE_HOLD;
+    if (taken_edge != cycle)
+      fatal($sformatf("bench: the held beat was not taken on cycle %0d (last taken on %0d)", cycle, taken_edge));
+  endtask
+
+  // A RESULT_FLAGS read or write posted on a clk_fabric edge, with the held beat taken offset clk_core edges from the
+  // edge that takes the access. The distance from posting to taking is measured first with no beat held, and every
+  // planned access is checked to have kept it.
+  task automatic planned_access(input bit read, input logic [31:0] data, input int offset, input bit measure,
+                                output logic [31:0] value);
+    int posted;
+    int taken;
+    int distance;
+    int response;
+    @(posedge clk_fabric);
+    posted = core_edge;
+    distance = read ? read_distance : write_distance;
+    if (!measure) begin
+      if (distance + offset < 2)
+        fatal($sformatf("bench: a beat %0d cycles from an access %0d cycles ahead cannot be placed", offset, distance));
+      gate_edge = posted + distance + offset;
+      gate_mode = GATE_AT;
+    end
+    if (read) begin
+      read_register(ADDR_RESULT_FLAGS, value);
+      taken = read_taken_edge;
+    end
+    else begin
+      write_expect(ADDR_RESULT_FLAGS, data, 4'hF, CORE_ANSWER, response);
+      taken = write_taken_edge;
+      value = '0;
+    end
+    if (measure) begin
+      if (read)
+        read_distance = taken - posted;
+      else
+        write_distance = taken - posted;
+      return;
+    end
+    while (core_edge <= gate_edge)
+      @(posedge clk_core);
+    gate_mode = GATE_HOLD;
+    if (taken != posted + distance || taken_edge != gate_edge)
+      fatal($sformatf("bench: %s posted on cycle %0d was planned for cycle %0d with a beat on %0d; taken on %0d, beat on %0d",
+                      read ? "read" : "write", posted, posted + distance, gate_edge, taken, taken_edge));
+  endtask
+
+  // case job k one beat at a time: clear both flags, take the beat, read the flags it set
+  task automatic flags_each_beat(input int k);
+    logic [255:0] words;
+    int special;
+    int position;
+    write_job(k, shape_r(job_shape(k)));
+    gate_mode = GATE_HOLD;
+    start_job();
+    for (int i = 0; i < job_beats; i++) begin
+      wait_held_beat();
+      write_flags(32'h3, 4'hF);
+      expect_flags(2'b00, $sformatf("case job %0d beat %0d held at the port after a clear", k, i));
+      words = expect_queue[0][255:0];
+      special = 0;
+      for (int t = 0; t < 8; t++)
+        if (words[32 * t + 23 +: 8] == 8'hFF) begin
+          special++;
+          position = t;
+        end
+      if (special == 1)
+        lone_words[words[32 * position +: 23] != 23'd0][position] = 1'b1;
+      release_beat(core_edge + 2);
+      expect_flags(beat_flags(words), $sformatf("case job %0d beat %0d taken", k, i));
+    end
+    gate_mode = GATE_OFF;
+    wait_job_done(4000);
+    check_status_idle($sformatf("after case job %0d beat by beat", k), 1'b1);
+  endtask
+
+  // A clear of the held beat's flags, with the beat taken offset edges from the edge that takes the write. The clear
+  // acts one clk_core edge after that edge: a beat taken there or later keeps its flags, and an earlier one loses them.
+  task automatic clear_against_beat(input logic [1:0] flags, input int offset);
+    logic [31:0] data;
+    logic [1:0] start_flags;
+    logic [1:0] end_flags;
+    hold_beat(flags);
+    read_register(ADDR_RESULT_FLAGS, data);
+    start_flags = data[1:0];
+    planned_access(1'b0, {30'b0, flags}, offset, 1'b0, data);
+    end_flags = offset <= 0 ? start_flags & ~flags : start_flags | flags;
+    expect_flags(end_flags, $sformatf("flags %b set %0d cycles from the write that clears them", flags, offset));
+  endtask
+
+  // A read with the held beat taken offset edges from the edge that takes the read: a read taken on a later clk_fabric
+  // edge shows the beat, one taken on an earlier one does not, and one taken on the beat's own edge may show either.
+  task automatic read_against_beat(input logic [1:0] flags, input int offset);
+    logic [31:0] data;
+    hold_beat(flags);
+    write_flags(32'h3, 4'hF);
+    planned_access(1'b1, '0, offset, 1'b0, data);
+    if (offset < 0 && data[1:0] !== flags)
+      error($sformatf("RESULT_FLAGS read %0d cycles after a beat with flags %b shows %b", -offset, flags, data[1:0]));
+    if (offset > 0 && data[1:0] !== 2'b00)
+      error($sformatf("RESULT_FLAGS read %0d cycles before a beat with flags %b shows %b", offset, flags, data[1:0]));
+  endtask
+
+  // A read and a clear of both flags taken on one clk_fabric edge. The clear acts on the clk_core edge after it, so
+  // the read shows the flags as they were.
+  task automatic read_beside_clear();
+    logic [31:0] data;
+    int posted;
+    int read_taken;
+    int write_taken;
+    int response;
+    bit lost;
+    @(posedge clk_fabric);
+    posted = core_edge;
+    fork
+      begin
+        axi_write_take(ADDR_RESULT_FLAGS, 32'h3, 4'hF, write_taken);
+        axi_write_response(response, lost);
+        check_answer("RESULT_FLAGS write beside a read", response, OKAY, write_taken);
+      end
+      begin
+        while (core_edge < posted + write_distance - read_distance)
+          @(posedge clk_fabric);
+        axi_read(ADDR_RESULT_FLAGS, data, read_taken, lost);
+      end
+    join
+    if (read_taken != write_taken)
+      fatal($sformatf("bench: read and write planned for one edge taken on cycles %0d and %0d", read_taken, write_taken));
+    if (data[1:0] !== 2'b11)
+      error($sformatf("RESULT_FLAGS read on the edge that takes a clear of both gave %b, expected 11", data[1:0]));
+    expect_flags(2'b00, "after a clear taken beside a read");
+  endtask
+
+  task automatic report_flags();
+    $display("test %s: %0d RESULT_FLAGS reads checked, %0d with a flag set; reads 1 and 2 cycles after a new flag: %0d, %0d",
+             test_name, flags_reads, flags_reads_set, reads_after_set[1], reads_after_set[2]);
+    $display("test %s: sets that won over a clear on their own edge: inf %0d, NaN %0d", test_name, sets_on_clear[0],
+             sets_on_clear[1]);
+    $display("test %s: sets taken on a clear's write edge or the one before, then cleared: inf %0d, NaN %0d", test_name,
+             sets_before_clear[0], sets_before_clear[1]);
+  endtask
+
+  task automatic test_flags();
+    int response;
+    int k;
+    logic [31:0] value;
+    power_up();
+    set_last_core(1'b1);
+    load_case("flags");
+    fill_blocks(16'hFFFF);
+
+    // reset values and REVISION
+    expect_flags(2'b00, "after power-up");
+    read_expect(ADDR_REVISION, REVISION_VALUE, '1);
+    write_expect(ADDR_REVISION, 32'hFFFF_FFFF, 4'hF, OKAY, response);
+    read_expect(ADDR_REVISION, REVISION_VALUE, '1);
+    write_expect(ADDR_REVISION, 32'h0, 4'hF, OKAY, response);
+    read_expect(ADDR_REVISION, REVISION_VALUE, '1);
+
+    // every beat of every job alone: an infinity or a NaN in each word, NaN from opposite infinities of two slices,
+    // finite words, an infinity with a NaN, and infinities of both signs
+    for (int job = 0; job < job_count; job++)
+      flags_each_beat(job);
+    if (lone_words[0] !== 8'hFF || lone_words[1] !== 8'hFF)
+      error($sformatf("bench: lone infinities seen in words %b and lone NaNs in words %b, not in all eight",
+                      lone_words[0], lone_words[1]));
+
+    // sticky across STARTs and jobs
+    write_flags(32'h3, 4'hF);
+    run_job(0, shape_r(job_shape(0)), 4000);
+    expect_flags(2'b01, "after a job with infinite words");
+    write_job(3, shape_r(job_shape(3)));
+    start_job();
+    expect_flags(2'b01, "after the START of a finite job");
+    wait_job_done(4000);
+    expect_flags(2'b01, "after a finite job");
+    run_job(1, shape_r(job_shape(1)), 4000);
+    expect_flags(2'b11, "after a job with NaN words");
+    write_job(3, shape_r(job_shape(3)));
+    start_job();
+    expect_flags(2'b11, "after the next START");
+    wait_job_done(4000);
+    run_job(3, 1, 4000);
+    expect_flags(2'b11, "after two finite jobs");
+
+    // write one to clear, zeros, and strobes
+    write_flags(32'h0, 4'hF);
+    expect_flags(2'b11, "after a write of 0");
+    write_flags(32'h3, 4'b1110);
+    expect_flags(2'b11, "after a write of 3 with wstrb[0] low");
+    write_flags(32'hFFFF_FFFC, 4'hF);
+    expect_flags(2'b11, "after a write of ones above bit 1");
+    write_flags(32'h1, 4'b0001);
+    expect_flags(2'b10, "after a write of 1 to clear result_inf");
+    write_flags(32'h1, 4'hF);
+    expect_flags(2'b10, "after a second write of 1");
+    write_flags(32'h2, 4'hF);
+    expect_flags(2'b00, "after a write of 2 to clear result_nan");
+    run_job(4, shape_r(job_shape(4)), 4000);
+    expect_flags(2'b11, "after a job with both");
+    write_flags(32'h2, 4'b0001);
+    expect_flags(2'b01, "after a write of 2 to clear result_nan");
+    write_flags(32'h1, 4'b1111);
+    expect_flags(2'b00, "after a write of 1");
+    run_job(4, shape_r(job_shape(4)), 4000);
+    write_flags(32'h3, 4'b0001);
+    expect_flags(2'b00, "after a write of 3 with wstrb[0] alone");
+    write_flags(32'h3, 4'hF);
+    expect_flags(2'b00, "after a write of 3 to clear flags");
+
+    // a clear against a beat around the edge where it acts, and reads around the edge of a beat
+    planned_access(1'b1, '0, 0, 1'b1, value);
+    planned_access(1'b0, '0, 0, 1'b1, value);
+    $display("test %s: an access posted on a clk_fabric edge is taken %0d cycles later (read) and %0d (write)", test_name,
+             read_distance, write_distance);
+    for (int flags = 1; flags <= 3; flags++) begin
+      k = flags == 1 ? 0 : flags == 2 ? 1 : 4;
+      write_job(k, shape_r(job_shape(k)));
+      gate_mode = GATE_HOLD;
+      start_job();
+      for (int offset = -1; offset <= 2; offset++)
+        clear_against_beat(2'(flags), offset);
+      for (int offset = -2; offset <= 1; offset++)
+        read_against_beat(2'(flags), offset);
+      gate_mode = GATE_OFF;
+      wait_job_done(4000);
+      check_status_idle($sformatf("after the timing runs of flags %b", 2'(flags)), 1'b1);
+    end
+    run_job(4, shape_r(job_shape(4)), 4000);
+    read_beside_clear();
+
+    report_flags();
+    for (int b = 0; b < 2; b++)
+      if (sets_on_clear[b] == 0 || sets_before_clear[b] == 0)
+        error($sformatf("bench: flag %0d was not set on the edge of its clear and on an edge before it", b));
+    if (reads_after_set[1] == 0 || reads_after_set[2] == 0)
+      error("bench: no read was taken one or two cycles after a beat set a flag");
+    check_credits_home("after the RESULT_FLAGS runs");
+  endtask
+
+  // A core reset in a job that has set both flags. While the reset acts, a RESULT_FLAGS write must answer SLVERR and a
+  // REVISION write OKAY. A RESULT_FLAGS write and a read are then placed on the k-th clk_fabric edge after the pin
+  // rises, measured as planned_access measures, so that k = 1 to 5 reach past the edge on which the core domain opens.
+  // The pin rises after an odd clk_core edge for phase 0 and after an even one for phase 1.
+  int reopen_answers [0:1][1:5];
+
+  task automatic core_reset_with_access(input int phase, input int k);
+    int count;
+    int rise;
+    int target;
+    int taken;
+    int response;
+    bit lost;
+    logic [31:0] data;
+    write_job(4, shape_r(job_shape(4)));
+    ready_percent = 30;
+    start_job();
+    while (job_beat < 2)
+      @(posedge clk_core);
+    expect_flags(2'b11, "in a job with both flags");
+    if (!job_active)
+      error("bench: the job ended before the core reset");
+    count = core_reset_count;
+    @(posedge clk_fabric);
+    fork
+      core_reset_pulse(MIN_RESET_CYCLES + phase, 1'b0);
+    join_none
+    while (core_reset_count == count)
+      @(posedge clk_core);
+    rise = core_fall + MIN_RESET_CYCLES + phase;
+    target = rise + (rise[0] ? 1 : 2) + 2 * (k - 1);
+    fork
+      begin
+        while (core_edge < core_fall + 2)
+          @(posedge clk_fabric);
+        axi_write_take(ADDR_RESULT_FLAGS, 32'h3, 4'hF, taken);
+        axi_write_response(response, lost);
+        check_answer("RESULT_FLAGS write during a core reset", response, core_write_answer(taken), taken);
+        if (response != SLVERR)
+          error($sformatf("bench: the RESULT_FLAGS write taken on cycle %0d missed the core reset", taken));
+        axi_write_take(ADDR_REVISION, 32'hFFFF_FFFF, 4'hF, taken);
+        axi_write_response(response, lost);
+        check_answer("REVISION write during a core reset", response, OKAY, taken);
+        while (core_edge < target - write_distance)
+          @(posedge clk_fabric);
+        axi_write_take(ADDR_RESULT_FLAGS, 32'h3, 4'hF, taken);
+        axi_write_response(response, lost);
+        check_answer("RESULT_FLAGS write after a core reset", response, core_write_answer(taken), taken);
+        if (taken != target)
+          fatal($sformatf("bench: RESULT_FLAGS write planned for cycle %0d taken on %0d", target, taken));
+        reopen_answers[phase][k] = response;
+      end
+      begin
+        while (core_edge < core_fall + 16)
+          @(posedge clk_fabric);
+        axi_read(ADDR_REVISION, data, taken, lost);
+        if (data !== REVISION_VALUE)
+          error($sformatf("REVISION read during a core reset gave %h", data));
+        while (core_edge < target - read_distance)
+          @(posedge clk_fabric);
+        axi_read(ADDR_RESULT_FLAGS, data, taken, lost);
+        if (taken != target)
+          fatal($sformatf("bench: RESULT_FLAGS read planned for cycle %0d taken on %0d", target, taken));
+        if (data[1:0] !== 2'b00)
+          error($sformatf("RESULT_FLAGS read on cycle %0d after a core reset gave %b", taken, data[1:0]));
+      end
+    join
+    ready_percent = 100;
+    wait_open();
+    if (job_active)
+      error("a job survived a core reset");
+    check_status_idle("after a core reset in a job", 1'b0);
+    expect_flags(2'b00, "after a core reset in a job");
+    set_last_core(1'b1);
+  endtask
+
+  task automatic test_flags_reset();
+    logic [31:0] value;
+    int opened;
+    string parity;
+    power_up();
+    set_last_core(1'b1);
+    load_case("flags");
+    fill_blocks(16'hFFFF);
+
+    // core resets in a job, with a write and a read on each clk_fabric edge from the first to the fifth after the pin
+    // rises; writes must answer SLVERR up to some edge and OKAY from the next
+    planned_access(1'b1, '0, 0, 1'b1, value);
+    planned_access(1'b0, '0, 0, 1'b1, value);
+    for (int phase = 0; phase < 2; phase++) begin
+      for (int k = 1; k <= 5; k++)
+        core_reset_with_access(phase, k);
+      parity = phase == 0 ? "odd" : "even";
+      $display("test %s: RESULT_FLAGS writes on clk_fabric edges 1 to 5 after the pin rose (%s edge): %s %s %s %s %s",
+               test_name, parity, response_name(reopen_answers[phase][1]),
+               response_name(reopen_answers[phase][2]), response_name(reopen_answers[phase][3]),
+               response_name(reopen_answers[phase][4]), response_name(reopen_answers[phase][5]));
+      opened = 0;
+      for (int k = 2; k <= 5; k++)
+        if (reopen_answers[phase][k - 1] == SLVERR && reopen_answers[phase][k] == OKAY)
+          opened = k;
+      if (opened == 0 || reopen_answers[phase][5] != OKAY)
+        error("bench: the writes after the core reset did not reach the edge on which it opens");
+    end
+    run_job(0, shape_r(job_shape(0)), 4000);
+    expect_flags(2'b01, "after the first job after the core resets");
+
+    // a fabric reset alone, in a job and after a clear of both, leaves the flags
+    write_flags(32'h3, 4'hF);
+    run_job(4, shape_r(job_shape(4)), 4000);
+    write_job(3, shape_r(job_shape(3)));
+    ready_percent = 50;
+    start_job();
+    fabric_reset_pulse(MIN_RESET_CYCLES, 1'b1);
+    wait_open();
+    expect_flags(2'b11, "after a fabric reset");
+    wait_job_done(4000);
+    ready_percent = 100;
+    expect_flags(2'b11, "after a job through a fabric reset");
+    write_flags(32'h3, 4'hF);
+    expect_flags(2'b00, "after a clear that follows a fabric reset");
+
+    report_flags();
+    check_credits_home("after the RESULT_FLAGS reset runs");
+  endtask
+
   // MAIN
   // Each test runs in a process of its own, which keeps the simulator's copy of each process small.
   bit started = 1'b0;
@@ -2306,7 +2905,8 @@
       case_root = "tests/cases";
     if (test_name != "workload" && test_name != "formats" && test_name != "vsweep" && test_name != "backpressure" &&
         test_name != "holdsweep" && test_name != "reset_core" && test_name != "reset_fabric" &&
-        test_name != "reset_both" && test_name != "resets" && test_name != "axi" && test_name != "case")
+        test_name != "reset_both" && test_name != "resets" && test_name != "axi" && test_name != "flags" &&
+        test_name != "flags_reset" && test_name != "case")
       fatal($sformatf("unknown test %s", test_name));
     started = 1'b1;
   end
@@ -2393,6 +2993,22 @@
       finish_run();
     end
   end
+
+  initial begin : flags
+    wait (started);
+    if (test_name == "flags") begin
+      test_flags();
+      finish_run();
+    end
+  end
+
+  initial begin : flags_reset
+    wait (started);
+    if (test_name == "flags_reset") begin
+      test_flags_reset();
+      finish_run();
+    end
+  end
 
   // one case's jobs, plainly: +test=case +case=NAME
   initial begin : any_case
