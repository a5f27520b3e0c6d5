diff -ru a/rtl/besra_tc.v b/rtl/besra_tc.v
--- a/rtl/besra_tc.v
+++ b/rtl/besra_tc.v
@@ -57,6 +57,11 @@
   wire         row_value;
   wire         start_seen;
   wire         row_seen;
+  wire         flags_toggle;
+  wire [1:0]   flags_clear;
+  wire         flags_seen;
+  wire         result_inf;
+  wire         result_nan;
   wire         start;
   wire         last_core;
   wire         busy;
@@ -176,9 +181,13 @@
     .fill_busy               (fill_busy),
     .start_seen              (start_seen),
     .row_seen                (row_seen),
+    .flags_seen              (flags_seen),
+    .result_flags            ({result_nan, result_inf}),
     .start_toggle            (start_toggle),
     .row_toggle              (row_toggle),
     .row_value               (row_value),
+    .flags_toggle            (flags_toggle),
+    .flags_clear             (flags_clear),
     .shape_vectors           (shape_vectors),
     .shape_slices            (shape_slices),
     .shape_reductions        (shape_reductions),
@@ -198,13 +207,20 @@
     .row_value       (row_value),
     .job_end         (job_end),
     .overflow_event  (fifo_overflow),
+    .flags_toggle    (flags_toggle),
+    .flags_clear     (flags_clear),
+    .result_taken    (result_valid & result_ready),
+    .result_words    (result_data),
     .start_seen      (start_seen),
     .row_seen        (row_seen),
     .start           (start),
     .last_core       (last_core),
     .busy            (busy),
     .done            (done),
-    .stream_overflow (stream_overflow)
+    .stream_overflow (stream_overflow),
+    .flags_seen      (flags_seen),
+    .result_inf      (result_inf),
+    .result_nan      (result_nan)
   );
 
   // STREAM INGRESS
diff -ru a/rtl/besra_tc_control.v b/rtl/besra_tc_control.v
--- a/rtl/besra_tc_control.v
+++ b/rtl/besra_tc_control.v
@@ -1,4 +1,4 @@
-// Core-domain registers: START, ROW_CONTROL and the sources of STATUS.
+// Core-domain registers: START, ROW_CONTROL, RESULT_FLAGS and the sources of STATUS.
 module besra_tc_control (
   input  wire clk,
   input  wire core_reset,
@@ -8,30 +8,44 @@
   input  wire row_value,
   input  wire job_end,
   input  wire overflow_event,
+  input  wire flags_toggle,
+  input  wire [1:0] flags_clear,
+  input  wire result_taken,
+  input  wire [255:0] result_words,
   output reg  start_seen,
   output reg  row_seen,
   output wire start,
   output reg  last_core,
   output reg  busy,
   output reg  done,
-  output reg  stream_overflow
+  output reg  stream_overflow,
+  output reg  flags_seen,
+  output reg  result_inf,
+  output reg  result_nan
 );
 
-  wire row_write;
+  wire       row_write;
+  wire       flags_write;
+  reg  [7:0] word_inf;
+  reg  [7:0] word_nan;
+  integer    w;
 
   // REQUESTS FROM THE FABRIC DOMAIN
   // Each request is a toggle in the fabric domain, seen once on the next
   // core edge.
   assign start = ~core_reset & (start_toggle != start_seen);
   assign row_write = ~core_reset & (row_toggle != row_seen);
+  assign flags_write = ~core_reset & (flags_toggle != flags_seen);
 
   always @(posedge clk) begin
     if (core_reset) begin
       start_seen <= 1'b0;
       row_seen <= 1'b0;
+      flags_seen <= 1'b0;
     end else begin
       start_seen <= start_toggle;
       row_seen <= row_toggle;
+      flags_seen <= flags_toggle;
     end
   end
 
@@ -66,6 +80,25 @@
     end
   end
 
+  // RESULT_FLAGS
+  // A beat taken in the cycle of a clear sets its flag again: the set wins.
+  always @* begin
+    for (w = 0; w < 8; w = w + 1) begin
+      word_inf[w] = (result_words[32*w+23 +: 8] == 8'hFF) & (result_words[32*w +: 23] == 23'd0);
+      word_nan[w] = (result_words[32*w+23 +: 8] == 8'hFF) & (result_words[32*w +: 23] != 23'd0);
+    end
+  end
+
+  always @(posedge clk) begin
+    if (core_reset) begin
+      result_inf <= 1'b0;
+      result_nan <= 1'b0;
+    end else begin
+      result_inf <= result_inf & ~(flags_write & flags_clear[0]) | result_taken & (|word_inf);
+      result_nan <= result_nan & ~(flags_write & flags_clear[1]) | result_taken & (|word_nan);
+    end
+  end
+
   // ASSERTIONS
   start_when_idle : assert property (@(posedge clk) disable iff (!rst_core_n || core_reset)
     !start || !busy);
diff -ru a/rtl/besra_tc_regs.v b/rtl/besra_tc_regs.v
--- a/rtl/besra_tc_regs.v
+++ b/rtl/besra_tc_regs.v
@@ -30,9 +30,13 @@
   input  wire        fill_busy,
   input  wire        start_seen,
   input  wire        row_seen,
+  input  wire        flags_seen,
+  input  wire [1:0]  result_flags,
   output reg         start_toggle,
   output reg         row_toggle,
   output reg         row_value,
+  output reg         flags_toggle,
+  output reg  [1:0]  flags_clear,
   output reg  [4:0]  shape_vectors,
   output reg  [4:0]  shape_slices,
   output reg  [4:0]  shape_reductions,
@@ -43,17 +47,21 @@
 );
 
   localparam [31:0] IDENTITY = 32'h42544331;
+  localparam [31:0] REVISION = 32'd1;
   localparam [2:0]  WORD_ID = 3'd0;
   localparam [2:0]  WORD_STATUS = 3'd1;
   localparam [2:0]  WORD_START = 3'd2;
   localparam [2:0]  WORD_ROW_CONTROL = 3'd3;
   localparam [2:0]  WORD_JOB_SHAPE = 3'd4;
+  localparam [2:0]  WORD_RESULT_FLAGS = 3'd5;
+  localparam [2:0]  WORD_REVISION = 3'd6;
 
   reg         write_ready;
   reg         read_ready;
   wire        write_fire;
   wire        write_low;
   wire        write_slice;
+  wire        write_flags;
   wire        write_core;
   wire        start_request;
   wire        start_pending;
@@ -61,6 +69,7 @@
   wire        start_refused;
   wire        start_accepted;
   wire        row_accepted;
+  wire        flags_accepted;
   wire        slave_error;
 
   reg  [3:0]  status_copy;
@@ -87,7 +96,8 @@
   // WRITE DECODE
   assign write_low = (axi_awaddr[11:5] == 7'd0) & (axi_awaddr[4:2] <= WORD_JOB_SHAPE);
   assign write_slice = (axi_awaddr[11:6] == 6'd1);
-  assign write_core = write_low & ((axi_awaddr[4:2] == WORD_STATUS) | (axi_awaddr[4:2] == WORD_START) | (axi_awaddr[4:2] == WORD_ROW_CONTROL));
+  assign write_flags = (axi_awaddr[11:5] == 7'd0) & (axi_awaddr[4:2] == WORD_RESULT_FLAGS);
+  assign write_core = write_flags | write_low & ((axi_awaddr[4:2] == WORD_STATUS) | (axi_awaddr[4:2] == WORD_START) | (axi_awaddr[4:2] == WORD_ROW_CONTROL));
   assign start_request = write_low & (axi_awaddr[4:2] == WORD_START) & axi_wstrb[0] & axi_wdata[0];
   assign start_pending = (start_toggle != start_seen);
   assign shape_invalid = (shape_vectors == 5'd0) | (shape_vectors > NUM_ACC) | (shape_slices == 5'd0) | (shape_reductions == 5'd0);
@@ -95,6 +105,7 @@
   assign slave_error = write_core & core_closed | start_request & start_refused;
   assign start_accepted = write_fire & start_request & ~core_closed & ~start_refused;
   assign row_accepted = write_fire & write_low & (axi_awaddr[4:2] == WORD_ROW_CONTROL) & axi_wstrb[0] & ~core_closed;
+  assign flags_accepted = write_fire & write_flags & axi_wstrb[0] & ~core_closed;
 
   // WRITE RESPONSE
   always @(posedge clk) begin
@@ -129,6 +140,16 @@
     end
   end
 
+  // RESULT_FLAGS CLEAR
+  always @(posedge clk) begin
+    if (flags_accepted) begin
+      flags_toggle <= ~flags_toggle;
+      flags_clear <= axi_wdata[1:0];
+    end else if (fabric_reset | core_closed) begin
+      flags_toggle <= flags_seen;
+    end
+  end
+
   // JOB_SHAPE
   always @(posedge clk) begin
     if (fabric_reset) begin
@@ -192,6 +213,8 @@
         WORD_STATUS: read_word = {27'd0, status_copy, core_closed_fabric};
         WORD_ROW_CONTROL: read_word = {31'd0, row_copy};
         WORD_JOB_SHAPE: read_word = {5'd0, shape_stationary_format, shape_stream_format, shape_column, 3'd0, shape_reductions, 3'd0, shape_slices, 3'd0, shape_vectors};
+        WORD_RESULT_FLAGS: read_word = {30'd0, result_flags};
+        WORD_REVISION: read_word = REVISION;
         default: read_word = 32'd0;
       endcase
     end
