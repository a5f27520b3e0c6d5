// Ingress vector FIFO with one write enable per entry.
module besra_tc_fifo #(
  parameter DEPTH = 22
) (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         rst_core_n,        // read by the assertions alone
  input  wire         write_valid,
  input  wire [255:0] write_data,
  input  wire         read,
  output reg  [255:0] read_data,
  output reg          not_empty,
  output wire         overflow
);

  reg  [DEPTH*256-1:0] storage;
  reg  [DEPTH-1:0]     write_select;   // one-hot
  reg  [DEPTH-1:0]     read_select;    // one-hot
  reg  [4:0]           count;
  wire                 full;
  wire                 write_accept;
  wire [4:0]           count_next;
  integer              i;

  assign full = (count == DEPTH);
  assign write_accept = write_valid & ~full;
  assign overflow = write_valid & full;
  assign count_next = count + {4'd0, write_accept} - {4'd0, read};

  // STORAGE
  always @(posedge clk) begin
    for (i = 0; i < DEPTH; i = i + 1) begin
      if (write_accept & write_select[i]) begin
        storage[i*256 +: 256] <= write_data;
      end
    end
  end

  // READ MUX
  always @* begin
    read_data = 256'd0;
    for (i = 0; i < DEPTH; i = i + 1) begin
      read_data = read_data | ({256{read_select[i]}} & storage[i*256 +: 256]);
    end
  end

  // POINTERS
  always @(posedge clk) begin
    if (core_reset) begin
      write_select <= {{(DEPTH-1){1'b0}}, 1'b1};
      read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
      count <= 5'd0;
      not_empty <= 1'b0;
    end else begin
      if (write_accept) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (read) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count_next;
      not_empty <= (count_next != 5'd0);
    end
  end

  // ASSERTIONS
  occupancy_bound : assert property (@(posedge clk) disable iff (!rst_core_n || core_reset)
    count <= DEPTH);

  read_when_filled : assert property (@(posedge clk) disable iff (!rst_core_n || core_reset)
    !read || not_empty);

  pointers_one_hot : assert property (@(posedge clk) disable iff (!rst_core_n || core_reset)
    ($countones(write_select) == 1) && ($countones(read_select) == 1));

endmodule
