// Job sequencing: slice loads, vector issue with tags, and the vector register.
module besra_tc_issue (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         rst_core_n,        // read by the assertions alone
  input  wire         start,
  input  wire [4:0]   shape_vectors,
  input  wire [4:0]   shape_slices,
  input  wire [4:0]   shape_reductions,
  input  wire         shape_column,
  input  wire         shape_stream_format,
  input  wire         shape_stationary_format,
  input  wire [95:0]  slice_table,         // entry i at [6i+5:6i] = {offset, block}
  input  wire         fifo_not_empty,
  input  wire [255:0] fifo_data,
  output wire         fifo_read,
  input  wire         hold_registered,
  output wire         load_request,
  output wire [7:0]   load_address,
  output wire [1:0]   load_beat,
  output wire [1:0]   load_offset,
  output wire         load_column,
  input  wire         load_grant,
  output reg  [255:0] vec_data,
  output reg          vec_valid,
  output reg  [4:0]   vec_acc,
  output reg          vec_first,
  output reg          vec_last,
  output reg          vec_swap,
  output reg  [1:0]   vec_format,
  output reg  [4:0]   vectors_last,        // V - 1
  output reg  [4:0]   reductions_last      // R - 1
);

  reg  [4:0]  slices_last;
  reg         job_column;
  reg         job_single;                  // V = 1
  reg  [1:0]  job_format;
  reg  [95:0] job_table;

  reg         load_active;
  reg         shadow_free;
  reg  [1:0]  beat;
  reg  [3:0]  load_entry;
  reg  [4:0]  load_slice;
  reg  [4:0]  load_reduction;
  reg  [3:0]  load_block;
  reg  [1:0]  load_block_offset;
  wire        slice_loaded;
  wire        final_slice;
  wire [3:0]  next_entry;
  wire [5:0]  next_slot;

  reg  [2:0]  ready_delay;
  reg         stationary_ready;

  reg         vector_active;
  reg  [4:0]  vector_index;
  reg  [4:0]  vector_slice;
  reg  [4:0]  vector_reduction;
  wire        advance;
  wire        slice_start;
  wire        bubble;
  wire        issue;
  wire        last_vector;
  wire        last_slice;
  wire        final_vector;
  wire        swap_captured;

  // JOB COPY
  always @(posedge clk) begin
    if (start) begin
      vectors_last <= shape_vectors - 5'd1;
      slices_last <= shape_slices - 5'd1;
      reductions_last <= shape_reductions - 5'd1;
      job_column <= shape_column;
      job_single <= (shape_vectors == 5'd1);
      job_format <= {shape_stationary_format, shape_stream_format};
      job_table <= slice_table;
    end
  end

  // LOAD SEQUENCE
  // The shadow register is refilled only after the swap vector of the slice
  // before has been captured, counted with the hold the tiles see.
  assign swap_captured = vec_valid & vec_swap & ~hold_registered;
  assign slice_loaded = load_grant & (beat == 2'd3);
  assign final_slice = (load_slice == slices_last) & (load_reduction == reductions_last);
  assign next_entry = load_entry + 4'd1;
  assign next_slot = job_table[6*next_entry +: 6];

  always @(posedge clk) begin
    if (core_reset) begin
      load_active <= 1'b0;
      shadow_free <= 1'b0;
      beat <= 2'd0;
    end else if (start) begin
      load_active <= 1'b1;
      shadow_free <= 1'b1;
      beat <= 2'd0;
    end else begin
      if (load_grant) begin
        beat <= beat + 2'd1;
      end
      if (slice_loaded & final_slice) begin
        load_active <= 1'b0;
      end
      if (slice_loaded) begin
        shadow_free <= 1'b0;
      end else if (swap_captured) begin
        shadow_free <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (start) begin
      load_entry <= 4'd0;
      load_slice <= 5'd0;
      load_reduction <= 5'd0;
      load_block <= slice_table[3:0];
      load_block_offset <= slice_table[5:4];
    end else if (slice_loaded) begin
      load_entry <= next_entry;
      load_block <= next_slot[3:0];
      load_block_offset <= next_slot[5:4];
      if (load_slice == slices_last) begin
        load_slice <= 5'd0;
        load_reduction <= load_reduction + 5'd1;
      end else begin
        load_slice <= load_slice + 5'd1;
      end
    end
  end

  assign load_request = load_active & shadow_free;
  assign load_beat = beat;
  assign load_offset = load_block_offset;
  assign load_column = job_column;
  assign load_address = job_column ? {load_block, load_block_offset, beat} : {load_block, beat, load_block_offset};

  // STATIONARY READY
  // The last beat of a slice reaches the tile's T0 three edges after its
  // grant and the shadow one edge later, so the swap vector may enter the
  // vector register four edges after the grant at the earliest.
  always @(posedge clk) begin
    if (core_reset | start) begin
      ready_delay <= 3'd0;
      stationary_ready <= 1'b0;
    end else begin
      ready_delay <= {ready_delay[1:0], slice_loaded};
      if (ready_delay[2]) begin
        stationary_ready <= 1'b1;
      end else if (issue & slice_start) begin
        stationary_ready <= 1'b0;
      end
    end
  end

  // VECTOR SEQUENCE
  assign advance = ~hold_registered;
  assign slice_start = (vector_index == 5'd0);
  assign bubble = job_single & vec_valid;
  assign issue = advance & vector_active & fifo_not_empty & (~slice_start | stationary_ready) & ~bubble;
  assign last_vector = (vector_index == vectors_last);
  assign last_slice = (vector_slice == slices_last);
  assign final_vector = last_vector & last_slice & (vector_reduction == reductions_last);
  assign fifo_read = issue;

  always @(posedge clk) begin
    if (core_reset) begin
      vector_active <= 1'b0;
    end else if (start) begin
      vector_active <= 1'b1;
    end else if (issue & final_vector) begin
      vector_active <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      vector_index <= 5'd0;
      vector_slice <= 5'd0;
      vector_reduction <= 5'd0;
    end else if (issue) begin
      if (last_vector) begin
        vector_index <= 5'd0;
        if (last_slice) begin
          vector_slice <= 5'd0;
          vector_reduction <= vector_reduction + 5'd1;
        end else begin
          vector_slice <= vector_slice + 5'd1;
        end
      end else begin
        vector_index <= vector_index + 5'd1;
      end
    end
  end

  // VECTOR REGISTER
  always @(posedge clk) begin
    if (core_reset) begin
      vec_valid <= 1'b0;
    end else if (advance) begin
      vec_valid <= issue;
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      vec_data <= fifo_data;
      vec_acc <= vector_index;
      vec_first <= (vector_slice == 5'd0);
      vec_last <= last_slice;
      vec_swap <= slice_start;
      vec_format <= job_format;
    end
  end

  // ASSERTIONS
  // The tiles' T0 takes the vector register on every edge with the registered
  // hold low, so these two copy what T0 last took. They feed the assertions
  // alone, and synthesis drops them.
  reg       captured_valid;
  reg [4:0] captured_acc;
  always @(posedge clk) begin
    if (advance) begin
      captured_valid <= vec_valid;
      captured_acc <= vec_acc;
    end
  end

  accumulator_spacing : assert property (@(posedge clk) disable iff (!rst_core_n || core_reset)
    !(advance && vec_valid && captured_valid) || vec_acc != captured_acc);

  no_issue_in_hold : assert property (@(posedge clk) disable iff (!rst_core_n || core_reset)
    !hold_registered || !fifo_read);

  vector_kept_in_hold : assert property (@(posedge clk) disable iff (!rst_core_n || core_reset)
    !$past(hold_registered) || (vec_valid == $past(vec_valid)));

  grant_requested : assert property (@(posedge clk) disable iff (!rst_core_n || core_reset)
    !load_grant || load_request);

  one_slice_ahead : assert property (@(posedge clk) disable iff (!rst_core_n || core_reset)
    !slice_loaded || !stationary_ready);

endmodule
