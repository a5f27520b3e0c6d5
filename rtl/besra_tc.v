// Besra-TC tensor core top: stream, buffer, scheduler, crossbar, issue, drain and eight tiles.
module besra_tc (
  input  wire         clk_core,
  input  wire         clk_fabric,
  input  wire         rst_core_n,
  input  wire         rst_fabric_n,
  input  wire [255:0] stream_in_data,
  input  wire         stream_in_valid,
  output wire         stream_in_credit,
  output wire [255:0] stream_out_data,
  output wire         stream_out_valid,
  input  wire         stream_out_credit,
  input  wire [255:0] fill_data,
  input  wire [8:0]   fill_addr,
  input  wire         fill_valid,
  output wire         fill_ready,
  output wire [255:0] result_data,
  output wire         result_valid,
  output wire         result_last,
  input  wire         result_ready,
  input  wire [11:0]  axi_awaddr,
  input  wire         axi_awvalid,
  output wire         axi_awready,
  input  wire [31:0]  axi_wdata,
  input  wire [3:0]   axi_wstrb,
  input  wire         axi_wvalid,
  output wire         axi_wready,
  output wire [1:0]   axi_bresp,
  output wire         axi_bvalid,
  input  wire         axi_bready,
  input  wire [11:0]  axi_araddr,
  input  wire         axi_arvalid,
  output wire         axi_arready,
  output wire [31:0]  axi_rdata,
  output wire [1:0]   axi_rresp,
  output wire         axi_rvalid,
  input  wire         axi_rready,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [39:0]  scan_in,
  output wire [39:0]  scan_out
);

  localparam STREAM_DEPTH = 22;
  localparam NUM_ACC = 24;

  // RESET
  wire         core_reset;
  wire         core_closed;
  wire         core_closed_fabric;
  wire         fabric_reset;
  wire [7:0]   tile_reset_n;

  // REGISTERS
  wire         start_toggle;
  wire         row_toggle;
  wire         row_value;
  wire         start_seen;
  wire         row_seen;
  wire         flags_toggle;
  wire [1:0]   flags_clear;
  wire         flags_seen;
  wire         result_inf;
  wire         result_nan;
  wire         start;
  wire         last_core;
  wire         busy;
  wire         done;
  wire         stream_overflow;
  wire [4:0]   shape_vectors;
  wire [4:0]   shape_slices;
  wire [4:0]   shape_reductions;
  wire         shape_column;
  wire         shape_stream_format;
  wire         shape_stationary_format;
  wire [95:0]  slice_table;

  // STREAM
  wire [255:0] local_data;
  wire         local_valid;
  wire [255:0] fifo_data;
  wire         fifo_not_empty;
  wire         fifo_read;
  wire         fifo_overflow;

  // FILL AND SCHEDULER
  wire         head_valid;
  wire [8:0]   head_address;
  wire [2:0]   head_row;
  wire [7:0]   head_banks;
  wire [255:0] head_data;
  wire         second_valid;
  wire         second_pairs;
  wire [8:0]   second_address;
  wire [255:0] second_data;
  wire         take_one;
  wire         take_two;
  wire         fill_busy;
  wire         load_request;
  wire [7:0]   load_address;
  wire [1:0]   load_beat;
  wire [1:0]   load_offset;
  wire         load_column;
  wire         load_grant;
  wire [7:0]   bank_enable;
  wire [7:0]   bank_write;
  wire [63:0]  bank_address;
  wire [511:0] bank_write_data;
  wire [511:0] bank_read_data;
  wire         bank_write_pending;
  wire         read_valid;
  wire [1:0]   read_beat;
  wire [1:0]   read_offset;
  wire         read_column;

  // TILE INPUTS
  wire [511:0] load_data;
  wire         load_valid;
  wire [1:0]   load_word;
  wire [255:0] vec_data;
  wire         vec_valid;
  wire [4:0]   vec_acc;
  wire         vec_first;
  wire         vec_last;
  wire         vec_swap;
  wire [1:0]   vec_format;
  wire         hold;
  wire         hold_registered;
  wire [7:0]   tile_clk;

  // DRAIN
  wire [7:0]   sum_valid;
  wire [255:0] sum_data;
  wire [4:0]   vectors_last;
  wire [4:0]   reductions_last;
  wire         job_end;
  wire         swap_captured;

  // RESET CONTROL
  besra_tc_reset u_reset (
    .clk_core           (clk_core),
    .clk_fabric         (clk_fabric),
    .rst_core_n         (rst_core_n),
    .rst_fabric_n       (rst_fabric_n),
    .core_reset         (core_reset),
    .core_closed        (core_closed),
    .core_closed_fabric (core_closed_fabric),
    .fabric_reset       (fabric_reset),
    .tile_reset_n       (tile_reset_n)
  );

  // FABRIC REGISTERS
  besra_tc_regs #(
    .NUM_ACC (NUM_ACC)
  ) u_regs (
    .clk                     (clk_fabric),
    .fabric_reset            (fabric_reset),
    .core_closed             (core_closed),
    .axi_awaddr              (axi_awaddr),
    .axi_awvalid             (axi_awvalid),
    .axi_awready             (axi_awready),
    .axi_wdata               (axi_wdata),
    .axi_wstrb               (axi_wstrb),
    .axi_wvalid              (axi_wvalid),
    .axi_wready              (axi_wready),
    .axi_bresp               (axi_bresp),
    .axi_bvalid              (axi_bvalid),
    .axi_bready              (axi_bready),
    .axi_araddr              (axi_araddr),
    .axi_arvalid             (axi_arvalid),
    .axi_arready             (axi_arready),
    .axi_rdata               (axi_rdata),
    .axi_rresp               (axi_rresp),
    .axi_rvalid              (axi_rvalid),
    .axi_rready              (axi_rready),
    .core_closed_fabric      (core_closed_fabric),
    .core_busy               (busy),
    .core_done               (done),
    .core_overflow           (stream_overflow),
    .core_last_core          (last_core),
    .fill_busy               (fill_busy),
    .start_seen              (start_seen),
    .row_seen                (row_seen),
    .flags_seen              (flags_seen),
    .result_flags            ({result_nan, result_inf}),
    .start_toggle            (start_toggle),
    .row_toggle              (row_toggle),
    .row_value               (row_value),
    .flags_toggle            (flags_toggle),
    .flags_clear             (flags_clear),
    .shape_vectors           (shape_vectors),
    .shape_slices            (shape_slices),
    .shape_reductions        (shape_reductions),
    .shape_column            (shape_column),
    .shape_stream_format     (shape_stream_format),
    .shape_stationary_format (shape_stationary_format),
    .slice_table             (slice_table)
  );

  // CORE REGISTERS
  besra_tc_control u_control (
    .clk             (clk_core),
    .core_reset      (core_reset),
    .rst_core_n      (rst_core_n),
    .start_toggle    (start_toggle),
    .row_toggle      (row_toggle),
    .row_value       (row_value),
    .job_end         (job_end),
    .overflow_event  (fifo_overflow),
    .flags_toggle    (flags_toggle),
    .flags_clear     (flags_clear),
    .result_taken    (result_valid & result_ready),
    .result_words    (result_data),
    .start_seen      (start_seen),
    .row_seen        (row_seen),
    .start           (start),
    .last_core       (last_core),
    .busy            (busy),
    .done            (done),
    .stream_overflow (stream_overflow),
    .flags_seen      (flags_seen),
    .result_inf      (result_inf),
    .result_nan      (result_nan)
  );

  // STREAM INGRESS
  besra_tc_ingress #(
    .DEPTH (STREAM_DEPTH)
  ) u_ingress (
    .clk               (clk_core),
    .core_reset        (core_reset),
    .rst_core_n        (rst_core_n),
    .core_closed       (core_closed),
    .stream_in_data    (stream_in_data),
    .stream_in_valid   (stream_in_valid),
    .stream_in_credit  (stream_in_credit),
    .stream_out_data   (stream_out_data),
    .stream_out_valid  (stream_out_valid),
    .stream_out_credit (stream_out_credit),
    .last_core         (last_core),
    .entry_freed       (fifo_read),
    .local_data        (local_data),
    .local_valid       (local_valid)
  );

  besra_tc_fifo #(
    .DEPTH (STREAM_DEPTH)
  ) u_fifo (
    .clk         (clk_core),
    .core_reset  (core_reset),
    .rst_core_n  (rst_core_n),
    .write_valid (local_valid),
    .write_data  (local_data),
    .read        (fifo_read),
    .read_data   (fifo_data),
    .not_empty   (fifo_not_empty),
    .overflow    (fifo_overflow)
  );

  // FILL PORT
  besra_tc_fill u_fill (
    .clk_core           (clk_core),
    .clk_fabric         (clk_fabric),
    .core_reset         (core_reset),
    .rst_core_n         (rst_core_n),
    .core_closed        (core_closed),
    .fabric_reset       (fabric_reset),
    .fill_data          (fill_data),
    .fill_addr          (fill_addr),
    .fill_valid         (fill_valid),
    .fill_ready         (fill_ready),
    .head_valid         (head_valid),
    .head_address       (head_address),
    .head_row           (head_row),
    .head_banks         (head_banks),
    .head_data          (head_data),
    .second_valid       (second_valid),
    .second_pairs       (second_pairs),
    .second_address     (second_address),
    .second_data        (second_data),
    .take_one           (take_one),
    .take_two           (take_two),
    .bank_write_pending (bank_write_pending),
    .fill_busy          (fill_busy)
  );

  // SCHEDULER
  besra_tc_sched u_sched (
    .clk                (clk_core),
    .core_reset         (core_reset),
    .rst_core_n         (rst_core_n),
    .load_request       (load_request),
    .load_address       (load_address),
    .load_beat          (load_beat),
    .load_offset        (load_offset),
    .load_column        (load_column),
    .load_grant         (load_grant),
    .head_valid         (head_valid),
    .head_address       (head_address),
    .head_row           (head_row),
    .head_banks         (head_banks),
    .head_data          (head_data),
    .second_valid       (second_valid),
    .second_pairs       (second_pairs),
    .second_address     (second_address),
    .second_data        (second_data),
    .take_one           (take_one),
    .take_two           (take_two),
    .bank_enable        (bank_enable),
    .bank_write         (bank_write),
    .bank_address       (bank_address),
    .bank_write_data    (bank_write_data),
    .bank_write_pending (bank_write_pending),
    .read_valid         (read_valid),
    .read_beat          (read_beat),
    .read_offset        (read_offset),
    .read_column        (read_column)
  );

  // BANKS
  besra_bank u_bank_0 (
    .clk        (clk_core),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[7:0]),
    .write_data (bank_write_data[63:0]),
    .read_data  (bank_read_data[63:0])
  );

  besra_bank u_bank_1 (
    .clk        (clk_core),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[15:8]),
    .write_data (bank_write_data[127:64]),
    .read_data  (bank_read_data[127:64])
  );

  besra_bank u_bank_2 (
    .clk        (clk_core),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[23:16]),
    .write_data (bank_write_data[191:128]),
    .read_data  (bank_read_data[191:128])
  );

  besra_bank u_bank_3 (
    .clk        (clk_core),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[31:24]),
    .write_data (bank_write_data[255:192]),
    .read_data  (bank_read_data[255:192])
  );

  besra_bank u_bank_4 (
    .clk        (clk_core),
    .enable     (bank_enable[4]),
    .write      (bank_write[4]),
    .address    (bank_address[39:32]),
    .write_data (bank_write_data[319:256]),
    .read_data  (bank_read_data[319:256])
  );

  besra_bank u_bank_5 (
    .clk        (clk_core),
    .enable     (bank_enable[5]),
    .write      (bank_write[5]),
    .address    (bank_address[47:40]),
    .write_data (bank_write_data[383:320]),
    .read_data  (bank_read_data[383:320])
  );

  besra_bank u_bank_6 (
    .clk        (clk_core),
    .enable     (bank_enable[6]),
    .write      (bank_write[6]),
    .address    (bank_address[55:48]),
    .write_data (bank_write_data[447:384]),
    .read_data  (bank_read_data[447:384])
  );

  besra_bank u_bank_7 (
    .clk        (clk_core),
    .enable     (bank_enable[7]),
    .write      (bank_write[7]),
    .address    (bank_address[63:56]),
    .write_data (bank_write_data[511:448]),
    .read_data  (bank_read_data[511:448])
  );

  // CROSSBAR
  besra_tc_xbar u_xbar (
    .clk            (clk_core),
    .core_reset     (core_reset),
    .bank_read_data (bank_read_data),
    .read_valid     (read_valid),
    .read_beat      (read_beat),
    .read_offset    (read_offset),
    .read_column    (read_column),
    .load_data      (load_data),
    .load_valid     (load_valid),
    .load_word      (load_word)
  );

  // ISSUE
  besra_tc_issue u_issue (
    .clk                     (clk_core),
    .core_reset              (core_reset),
    .rst_core_n              (rst_core_n),
    .start                   (start),
    .shape_vectors           (shape_vectors),
    .shape_slices            (shape_slices),
    .shape_reductions        (shape_reductions),
    .shape_column            (shape_column),
    .shape_stream_format     (shape_stream_format),
    .shape_stationary_format (shape_stationary_format),
    .slice_table             (slice_table),
    .fifo_not_empty          (fifo_not_empty),
    .fifo_data               (fifo_data),
    .fifo_read               (fifo_read),
    .hold_registered         (hold_registered),
    .load_request            (load_request),
    .load_address            (load_address),
    .load_beat               (load_beat),
    .load_offset             (load_offset),
    .load_column             (load_column),
    .load_grant              (load_grant),
    .vec_data                (vec_data),
    .vec_valid               (vec_valid),
    .vec_acc                 (vec_acc),
    .vec_first               (vec_first),
    .vec_last                (vec_last),
    .vec_swap                (vec_swap),
    .vec_format              (vec_format),
    .vectors_last            (vectors_last),
    .reductions_last         (reductions_last)
  );

  // DRAIN
  besra_tc_drain u_drain (
    .clk             (clk_core),
    .core_reset      (core_reset),
    .rst_core_n      (rst_core_n),
    .core_closed     (core_closed),
    .start           (start),
    .sum_valid       (sum_valid),
    .sum_data        (sum_data),
    .vectors_last    (vectors_last),
    .reductions_last (reductions_last),
    .result_data     (result_data),
    .result_valid    (result_valid),
    .result_last     (result_last),
    .result_ready    (result_ready),
    .hold            (hold),
    .hold_registered (hold_registered),
    .job_end         (job_end)
  );

  // ROOT CLOCK GATES
  besra_tc_gating u_gating (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .tile_reset_n    (tile_reset_n),
    .hold            (hold),
    .hold_registered (hold_registered),
    .vec_valid       (vec_valid),
    .load_valid      (load_valid),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .tile_clk        (tile_clk)
  );

  // TILES
  besra_tile u_tile_0 (
    .clk_core   (tile_clk[0]),
    .rst_n      (tile_reset_n[0]),
    .vec_data   (vec_data),
    .vec_valid  (vec_valid),
    .vec_acc    (vec_acc),
    .vec_first  (vec_first),
    .vec_last   (vec_last),
    .vec_swap   (vec_swap),
    .vec_format (vec_format),
    .load_data  (load_data[63:0]),
    .load_valid (load_valid),
    .load_word  (load_word),
    .hold       (hold),
    .sum_data   (sum_data[31:0]),
    .sum_valid  (sum_valid[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  besra_tile u_tile_1 (
    .clk_core   (tile_clk[1]),
    .rst_n      (tile_reset_n[1]),
    .vec_data   (vec_data),
    .vec_valid  (vec_valid),
    .vec_acc    (vec_acc),
    .vec_first  (vec_first),
    .vec_last   (vec_last),
    .vec_swap   (vec_swap),
    .vec_format (vec_format),
    .load_data  (load_data[127:64]),
    .load_valid (load_valid),
    .load_word  (load_word),
    .hold       (hold),
    .sum_data   (sum_data[63:32]),
    .sum_valid  (sum_valid[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  besra_tile u_tile_2 (
    .clk_core   (tile_clk[2]),
    .rst_n      (tile_reset_n[2]),
    .vec_data   (vec_data),
    .vec_valid  (vec_valid),
    .vec_acc    (vec_acc),
    .vec_first  (vec_first),
    .vec_last   (vec_last),
    .vec_swap   (vec_swap),
    .vec_format (vec_format),
    .load_data  (load_data[191:128]),
    .load_valid (load_valid),
    .load_word  (load_word),
    .hold       (hold),
    .sum_data   (sum_data[95:64]),
    .sum_valid  (sum_valid[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  besra_tile u_tile_3 (
    .clk_core   (tile_clk[3]),
    .rst_n      (tile_reset_n[3]),
    .vec_data   (vec_data),
    .vec_valid  (vec_valid),
    .vec_acc    (vec_acc),
    .vec_first  (vec_first),
    .vec_last   (vec_last),
    .vec_swap   (vec_swap),
    .vec_format (vec_format),
    .load_data  (load_data[255:192]),
    .load_valid (load_valid),
    .load_word  (load_word),
    .hold       (hold),
    .sum_data   (sum_data[127:96]),
    .sum_valid  (sum_valid[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  besra_tile u_tile_4 (
    .clk_core   (tile_clk[4]),
    .rst_n      (tile_reset_n[4]),
    .vec_data   (vec_data),
    .vec_valid  (vec_valid),
    .vec_acc    (vec_acc),
    .vec_first  (vec_first),
    .vec_last   (vec_last),
    .vec_swap   (vec_swap),
    .vec_format (vec_format),
    .load_data  (load_data[319:256]),
    .load_valid (load_valid),
    .load_word  (load_word),
    .hold       (hold),
    .sum_data   (sum_data[159:128]),
    .sum_valid  (sum_valid[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16])
  );

  besra_tile u_tile_5 (
    .clk_core   (tile_clk[5]),
    .rst_n      (tile_reset_n[5]),
    .vec_data   (vec_data),
    .vec_valid  (vec_valid),
    .vec_acc    (vec_acc),
    .vec_first  (vec_first),
    .vec_last   (vec_last),
    .vec_swap   (vec_swap),
    .vec_format (vec_format),
    .load_data  (load_data[383:320]),
    .load_valid (load_valid),
    .load_word  (load_word),
    .hold       (hold),
    .sum_data   (sum_data[191:160]),
    .sum_valid  (sum_valid[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20])
  );

  besra_tile u_tile_6 (
    .clk_core   (tile_clk[6]),
    .rst_n      (tile_reset_n[6]),
    .vec_data   (vec_data),
    .vec_valid  (vec_valid),
    .vec_acc    (vec_acc),
    .vec_first  (vec_first),
    .vec_last   (vec_last),
    .vec_swap   (vec_swap),
    .vec_format (vec_format),
    .load_data  (load_data[447:384]),
    .load_valid (load_valid),
    .load_word  (load_word),
    .hold       (hold),
    .sum_data   (sum_data[223:192]),
    .sum_valid  (sum_valid[6]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24])
  );

  besra_tile u_tile_7 (
    .clk_core   (tile_clk[7]),
    .rst_n      (tile_reset_n[7]),
    .vec_data   (vec_data),
    .vec_valid  (vec_valid),
    .vec_acc    (vec_acc),
    .vec_first  (vec_first),
    .vec_last   (vec_last),
    .vec_swap   (vec_swap),
    .vec_format (vec_format),
    .load_data  (load_data[511:448]),
    .load_valid (load_valid),
    .load_word  (load_word),
    .hold       (hold),
    .sum_data   (sum_data[255:224]),
    .sum_valid  (sum_valid[7]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28])
  );

  // The top's own chains are stitched in the layout flow.
  assign scan_out[39:32] = 8'd0;

  // ASSERTIONS
  assign swap_captured = vec_valid & vec_swap & ~hold_registered;

  // A granted load beat is on the tile ports three cycles later, T0 takes it
  // on the next edge and the shadow register on the one after, five edges
  // from the grant.
  grant_to_tile : assert property (@(posedge clk_core) disable iff (!rst_core_n || core_reset)
    load_valid == $past(load_grant, 3));

  // A swap vector reaches T0 no earlier than two edges after the last beat of
  // its slice, and no beat of the next slice reaches T0 before it.
  swap_after_shadow : assert property (@(posedge clk_core) disable iff (!rst_core_n || core_reset)
    !swap_captured || (!load_valid && !$past(load_valid)));

endmodule
