// Fill port handshake in the fabric domain and fill buffer in the core domain.
module besra_tc_fill (
  input  wire         clk_core,
  input  wire         clk_fabric,
  input  wire         core_reset,
  input  wire         rst_core_n,        // read by the assertions alone
  input  wire         core_closed,
  input  wire         fabric_reset,
  input  wire [255:0] fill_data,
  input  wire [8:0]   fill_addr,
  input  wire         fill_valid,
  output wire         fill_ready,
  output wire         head_valid,
  output wire [8:0]   head_address,
  output reg  [2:0]   head_row,
  output wire [7:0]   head_banks,
  output reg  [255:0] head_data,
  output wire         second_valid,
  output wire         second_pairs,
  output wire [8:0]   second_address,
  output reg  [255:0] second_data,
  input  wire         take_one,
  input  wire         take_two,
  input  wire         bank_write_pending,
  output wire         fill_busy
);

  reg  [255:0] capture_data;
  reg  [8:0]   capture_address;
  reg          fill_open;
  reg          fill_toggle;
  reg          fill_seen;
  wire         accept;
  wire         handed;
  wire         arrival;
  wire [2:0]   taken;

  reg  [255:0] entry_data [0:3];
  reg  [8:0]   entry_address [0:3];
  reg  [3:0]   pairs_next;             // entry i and the one after it use disjoint banks
  wire [1:0]   previous_pointer;
  wire [2:0]   row_gap;
  reg  [1:0]   write_pointer;
  reg  [1:0]   read_pointer;           // selects the addresses the grant needs
  reg  [3:0]   read_select;            // one-hot, selects the data
  reg  [2:0]   count;
  reg  [15:0]  head_span;              // banks of the head row, twice around
  wire [2:0]   head_row_next;
  wire [1:0]   read_pointer_next;
  wire [1:0]   second_pointer;
  wire [3:0]   second_select;
  integer      i;

  // FABRIC HANDSHAKE
  // The synchronized fabric reset masks ready at once. A closing core reset
  // takes it down on the next fabric edge.
  assign fill_ready = fill_open & ~fabric_reset;
  assign accept = fill_valid & fill_ready;

  always @(posedge clk_fabric) begin
    if (accept) begin
      capture_data <= fill_data;
      capture_address <= fill_addr;
    end
  end

  // While either side is in reset the toggle follows the core's copy, so no
  // beat appears. A beat taken on the edge a core reset closes the port is
  // still handed over.
  always @(posedge clk_fabric) begin
    if (accept) begin
      fill_toggle <= ~fill_toggle;
    end else if (fabric_reset | core_closed) begin
      fill_toggle <= fill_seen;
    end
  end

  // The core count seen here is one core cycle old, and a beat taken now lands
  // one core cycle later, so ready promises room for both.
  always @(posedge clk_fabric) begin
    fill_open <= ~fabric_reset & ~core_closed & ({1'b0, count} + {3'd0, accept} <= 4'd3);
  end

  // CORE HAND-OVER
  // The entries are written on every hand-over, reset or not, which keeps the
  // reset off their wide enables. The count and pointers decide what is valid.
  assign handed = (fill_toggle != fill_seen);
  assign arrival = handed & ~core_reset;

  always @(posedge clk_core) begin
    if (core_reset) begin
      fill_seen <= 1'b0;
    end else begin
      fill_seen <= fill_toggle;
    end
  end

  // BUFFER
  always @(posedge clk_core) begin
    if (handed) begin
      entry_data[write_pointer] <= capture_data;
      entry_address[write_pointer] <= capture_address;
    end
  end

  // Whether a beat can share a cycle with the one after it is known when the
  // later one arrives, which keeps the row arithmetic off the grant loop.
  assign previous_pointer = write_pointer - 2'd1;
  assign row_gap = capture_address[2:0] - entry_address[previous_pointer][2:0];

  always @(posedge clk_core) begin
    if (handed) begin
      pairs_next[previous_pointer] <= (row_gap == 3'd4);
    end
  end

  // READ SIDE
  // The read position is kept twice, in binary for the addresses on the
  // scheduler's grant loop and one-hot for the wide data multiplexers, so the
  // data fan-out stays off that loop.
  assign taken = {2'd0, take_one} + {2'd0, take_two};
  assign read_pointer_next = read_pointer + taken[1:0];
  assign second_pointer = read_pointer + 2'd1;
  assign second_select = {read_select[2:0], read_select[3]};

  always @(posedge clk_core) begin
    if (core_reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      read_select <= 4'b0001;
      count <= 3'd0;
    end else begin
      if (arrival) begin
        write_pointer <= write_pointer + 2'd1;
      end
      read_pointer <= read_pointer_next;
      if (take_two) begin
        read_select <= {read_select[1:0], read_select[3:2]};
      end else if (take_one) begin
        read_select <= {read_select[2:0], read_select[3]};
      end
      count <= count + {2'd0, arrival} - taken;
    end
  end

  // The head's row and its four banks are kept in registers of their own.
  // The row steers the word of every bank, a wide fan-out, and the banks
  // steer the bank enables, which must stay fast.
  assign head_row_next = (arrival & (write_pointer == read_pointer_next)) ? capture_address[2:0] : entry_address[read_pointer_next][2:0];

  always @(posedge clk_core) begin
    head_row <= head_row_next;
    head_span <= {8'h0F, 8'h0F} << head_row_next;
  end

  assign head_banks = head_span[15:8];

  assign head_valid = (count != 3'd0);
  assign head_address = entry_address[read_pointer];
  assign second_valid = (count >= 3'd2);
  assign second_pairs = pairs_next[read_pointer];
  assign second_address = entry_address[second_pointer];

  always @* begin
    head_data = 256'd0;
    second_data = 256'd0;
    for (i = 0; i < 4; i = i + 1) begin
      head_data = head_data | ({256{read_select[i]}} & entry_data[i]);
      second_data = second_data | ({256{second_select[i]}} & entry_data[i]);
    end
  end

  // STATUS
  // A beat counts from its fabric edge until the banks have it. The toggle and
  // the core's copy differ for a cycle after the core reset clears the copy,
  // so a hand-over counts only outside the core reset, as the buffer does.
  assign fill_busy = accept | arrival | (count != 3'd0) | bank_write_pending;

  // ASSERTIONS
  buffer_room : assert property (@(posedge clk_core) disable iff (!rst_core_n || core_reset)
    !arrival || (count < 3'd4));

  head_row_kept : assert property (@(posedge clk_core) disable iff (!rst_core_n || core_reset)
    !head_valid || ((head_row == head_address[2:0]) && (head_span == ({8'h0F, 8'h0F} << head_address[2:0]))));

  take_filled : assert property (@(posedge clk_core) disable iff (!rst_core_n || core_reset)
    (!take_one || head_valid) && (!take_two || (second_valid && take_one)));

endmodule
