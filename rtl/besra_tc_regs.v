// AXI4-Lite slave and the fabric-domain registers.
module besra_tc_regs #(
  parameter NUM_ACC = 24
) (
  input  wire        clk,
  input  wire        fabric_reset,
  input  wire        core_closed,
  input  wire [11:0] axi_awaddr,
  input  wire        axi_awvalid,
  output wire        axi_awready,
  input  wire [31:0] axi_wdata,
  input  wire [3:0]  axi_wstrb,
  input  wire        axi_wvalid,
  output wire        axi_wready,
  output reg  [1:0]  axi_bresp,
  output reg         axi_bvalid,
  input  wire        axi_bready,
  input  wire [11:0] axi_araddr,
  input  wire        axi_arvalid,
  output wire        axi_arready,
  output reg  [31:0] axi_rdata,
  output wire [1:0]  axi_rresp,
  output reg         axi_rvalid,
  input  wire        axi_rready,
  input  wire        core_closed_fabric,
  input  wire        core_busy,
  input  wire        core_done,
  input  wire        core_overflow,
  input  wire        core_last_core,
  input  wire        fill_busy,
  input  wire        start_seen,
  input  wire        row_seen,
  input  wire        flags_seen,
  input  wire [1:0]  result_flags,
  output reg         start_toggle,
  output reg         row_toggle,
  output reg         row_value,
  output reg         flags_toggle,
  output reg  [1:0]  flags_clear,
  output reg  [4:0]  shape_vectors,
  output reg  [4:0]  shape_slices,
  output reg  [4:0]  shape_reductions,
  output reg         shape_column,
  output reg         shape_stream_format,
  output reg         shape_stationary_format,
  output reg  [95:0] slice_table           // entry i at [6i+5:6i] = {offset, block}
);

  localparam [31:0] IDENTITY = 32'h42544331;
  localparam [31:0] REVISION = 32'd1;
  localparam [2:0]  WORD_ID = 3'd0;
  localparam [2:0]  WORD_STATUS = 3'd1;
  localparam [2:0]  WORD_START = 3'd2;
  localparam [2:0]  WORD_ROW_CONTROL = 3'd3;
  localparam [2:0]  WORD_JOB_SHAPE = 3'd4;
  localparam [2:0]  WORD_RESULT_FLAGS = 3'd5;
  localparam [2:0]  WORD_REVISION = 3'd6;

  reg         write_ready;
  reg         read_ready;
  wire        write_fire;
  wire        write_low;
  wire        write_slice;
  wire        write_flags;
  wire        write_core;
  wire        start_request;
  wire        start_pending;
  wire        shape_invalid;
  wire        start_refused;
  wire        start_accepted;
  wire        row_accepted;
  wire        flags_accepted;
  wire        slave_error;

  reg  [3:0]  status_copy;
  reg         row_copy;
  wire        read_fire;
  wire        read_low;
  wire        read_slice;
  reg  [31:0] read_word;
  integer     i;

  // WRITE HANDSHAKE
  // Address and data are taken together: both ready signals rise for one
  // cycle once both valid signals are seen and no response is pending. The
  // synchronized reset masks every ready at once, so no transfer is taken on
  // an edge where the slave is in reset.
  assign axi_awready = write_ready & ~fabric_reset;
  assign axi_wready = write_ready & ~fabric_reset;
  assign write_fire = axi_awready & axi_awvalid & axi_wvalid;

  always @(posedge clk) begin
    write_ready <= ~fabric_reset & ~write_ready & axi_awvalid & axi_wvalid & ~axi_bvalid;
  end

  // WRITE DECODE
  assign write_low = (axi_awaddr[11:5] == 7'd0) & (axi_awaddr[4:2] <= WORD_JOB_SHAPE);
  assign write_slice = (axi_awaddr[11:6] == 6'd1);
  assign write_flags = (axi_awaddr[11:5] == 7'd0) & (axi_awaddr[4:2] == WORD_RESULT_FLAGS);
  assign write_core = write_flags | write_low & ((axi_awaddr[4:2] == WORD_STATUS) | (axi_awaddr[4:2] == WORD_START) | (axi_awaddr[4:2] == WORD_ROW_CONTROL));
  assign start_request = write_low & (axi_awaddr[4:2] == WORD_START) & axi_wstrb[0] & axi_wdata[0];
  // A START is pending while the toggle differs from the core's copy. The core
  // reset clears the copy before the toggle can follow it, so the two are
  // compared only while the core is open.
  assign start_pending = ~core_closed & (start_toggle != start_seen);
  assign shape_invalid = (shape_vectors == 5'd0) | (shape_vectors > NUM_ACC) | (shape_slices == 5'd0) | (shape_reductions == 5'd0);
  assign start_refused = core_busy | start_pending | shape_invalid;
  assign slave_error = write_core & core_closed | start_request & start_refused;
  assign start_accepted = write_fire & start_request & ~core_closed & ~start_refused;
  assign row_accepted = write_fire & write_low & (axi_awaddr[4:2] == WORD_ROW_CONTROL) & axi_wstrb[0] & ~core_closed;
  assign flags_accepted = write_fire & write_flags & axi_wstrb[0] & ~core_closed;

  // WRITE RESPONSE
  always @(posedge clk) begin
    if (fabric_reset) begin
      axi_bvalid <= 1'b0;
      axi_bresp <= 2'b00;
    end else if (write_fire) begin
      axi_bvalid <= 1'b1;
      axi_bresp <= slave_error ? 2'b10 : 2'b00;
    end else if (axi_bready) begin
      axi_bvalid <= 1'b0;
    end
  end

  // CORE REQUESTS
  // While either domain is in reset a toggle follows the core's copy, so that
  // no request appears when the core leaves reset.
  always @(posedge clk) begin
    if (start_accepted) begin
      start_toggle <= ~start_toggle;
    end else if (fabric_reset | core_closed) begin
      start_toggle <= start_seen;
    end
  end

  always @(posedge clk) begin
    if (row_accepted) begin
      row_toggle <= ~row_toggle;
      row_value <= axi_wdata[0];
    end else if (fabric_reset | core_closed) begin
      row_toggle <= row_seen;
    end
  end

  // RESULT_FLAGS CLEAR
  always @(posedge clk) begin
    if (flags_accepted) begin
      flags_toggle <= ~flags_toggle;
      flags_clear <= axi_wdata[1:0];
    end else if (fabric_reset | core_closed) begin
      flags_toggle <= flags_seen;
    end
  end

  // JOB_SHAPE
  always @(posedge clk) begin
    if (fabric_reset) begin
      shape_vectors <= 5'd0;
      shape_slices <= 5'd0;
      shape_reductions <= 5'd0;
      shape_column <= 1'b0;
      shape_stream_format <= 1'b0;
      shape_stationary_format <= 1'b0;
    end else if (write_fire & write_low & (axi_awaddr[4:2] == WORD_JOB_SHAPE)) begin
      if (axi_wstrb[0]) begin
        shape_vectors <= axi_wdata[4:0];
      end
      if (axi_wstrb[1]) begin
        shape_slices <= axi_wdata[12:8];
      end
      if (axi_wstrb[2]) begin
        shape_reductions <= axi_wdata[20:16];
      end
      if (axi_wstrb[3]) begin
        shape_column <= axi_wdata[24];
        shape_stream_format <= axi_wdata[25];
        shape_stationary_format <= axi_wdata[26];
      end
    end
  end

  // SLICE TABLE
  always @(posedge clk) begin
    if (fabric_reset) begin
      slice_table <= 96'd0;
    end else if (write_fire & write_slice & axi_wstrb[0]) begin
      for (i = 0; i < 16; i = i + 1) begin
        if (axi_awaddr[5:2] == i[3:0]) begin
          slice_table[6*i +: 6] <= axi_wdata[5:0];
        end
      end
    end
  end

  // CORE STATE COPY
  always @(posedge clk) begin
    status_copy <= {core_overflow, core_done, fill_busy, core_busy | start_pending};
    row_copy <= core_last_core;
  end

  // READ
  assign axi_arready = read_ready & ~fabric_reset;
  assign read_fire = axi_arready & axi_arvalid;
  assign read_low = (axi_araddr[11:5] == 7'd0);
  assign read_slice = (axi_araddr[11:6] == 6'd1);
  assign axi_rresp = 2'b00;

  always @* begin
    read_word = 32'd0;
    if (read_slice) begin
      read_word = {26'd0, slice_table[6*axi_araddr[5:2] +: 6]};
    end else if (read_low) begin
      case (axi_araddr[4:2])
        WORD_ID: read_word = IDENTITY;
        WORD_STATUS: read_word = {27'd0, status_copy, core_closed_fabric};
        WORD_ROW_CONTROL: read_word = {31'd0, row_copy};
        WORD_JOB_SHAPE: read_word = {5'd0, shape_stationary_format, shape_stream_format, shape_column, 3'd0, shape_reductions, 3'd0, shape_slices, 3'd0, shape_vectors};
        WORD_RESULT_FLAGS: read_word = {30'd0, result_flags};
        WORD_REVISION: read_word = REVISION;
        default: read_word = 32'd0;
      endcase
    end
  end

  always @(posedge clk) begin
    if (read_fire) begin
      axi_rdata <= read_word;
    end
  end

  always @(posedge clk) begin
    if (fabric_reset) begin
      axi_rvalid <= 1'b0;
    end else if (read_fire) begin
      axi_rvalid <= 1'b1;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    read_ready <= ~fabric_reset & ~read_fire & (~axi_rvalid | axi_rready);
  end

endmodule
