// Bank-conflict scheduler and bank control registers.
module besra_tc_sched (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         rst_core_n,        // read by the assertions alone
  input  wire         load_request,
  input  wire [7:0]   load_address,
  input  wire [1:0]   load_beat,
  input  wire [1:0]   load_offset,
  input  wire         load_column,
  output wire         load_grant,
  input  wire         head_valid,
  input  wire [8:0]   head_address,
  input  wire [2:0]   head_row,
  input  wire [7:0]   head_banks,
  input  wire [255:0] head_data,
  input  wire         second_valid,
  input  wire         second_pairs,
  input  wire [8:0]   second_address,
  input  wire [255:0] second_data,
  output wire         take_one,
  output wire         take_two,
  output reg  [7:0]   bank_enable,
  output reg  [7:0]   bank_write,
  output reg  [63:0]  bank_address,      // bank k at [8k+7:8k]
  output reg  [511:0] bank_write_data,   // bank k at [64k+63:64k]
  output wire         bank_write_pending,
  output reg          read_valid,
  output reg  [1:0]   read_beat,
  output reg  [1:0]   read_offset,
  output reg          read_column
);

  wire       head_grant;
  wire       second_grant;
  wire [7:0] head_writes;
  wire [7:0] second_writes;
  wire [7:0] enable_next;
  wire [7:0] write_next;

  // GRANT
  // Loads win every cycle they ask. Two fill beats share a cycle only when
  // their rows differ by 4 mod 8, the one case where their banks are disjoint.
  assign load_grant = load_request;
  assign head_grant = ~load_request & head_valid;
  assign second_grant = head_grant & second_valid & second_pairs;
  assign take_one = head_grant;
  assign take_two = second_grant;

  // BANK CONTROL
  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_bank
      localparam [2:0] BANK = k;
      wire [2:0] word = BANK - head_row;   // word of the head row in this bank
      wire       head_hit = head_banks[k];
      wire       use_head = head_grant & head_hit;
      wire       use_second = second_grant & ~head_hit;
      wire [7:0] fill_address = head_hit ? {head_address[8:5], word[1:0], head_address[4:3]} : {second_address[8:5], word[1:0], second_address[4:3]};
      wire [63:0] fill_word = head_hit ? head_data[64*word[1:0] +: 64] : second_data[64*word[1:0] +: 64];

      assign head_writes[k] = use_head;
      assign second_writes[k] = use_second;
      assign enable_next[k] = load_grant | use_head | use_second;
      assign write_next[k] = use_head | use_second;

      always @(posedge clk) begin
        if (enable_next[k]) begin
          bank_address[8*k +: 8] <= load_grant ? load_address : fill_address;
        end
      end

      always @(posedge clk) begin
        if (write_next[k]) begin
          bank_write_data[64*k +: 64] <= fill_word;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (core_reset) begin
      bank_enable <= 8'd0;
      bank_write <= 8'd0;
    end else begin
      bank_enable <= enable_next;
      bank_write <= write_next;
    end
  end

  assign bank_write_pending = |bank_write;

  // READ TAGS
  always @(posedge clk) begin
    if (core_reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= load_grant;
    end
  end

  always @(posedge clk) begin
    if (load_grant) begin
      read_beat <= load_beat;
      read_offset <= load_offset;
      read_column <= load_column;
    end
  end

  // ASSERTIONS
  load_alone : assert property (@(posedge clk) disable iff (!rst_core_n || core_reset)
    !(load_grant && (head_grant || second_grant)));

  one_writer_per_bank : assert property (@(posedge clk) disable iff (!rst_core_n || core_reset)
    (head_writes & second_writes) == 8'd0);

  fill_four_banks : assert property (@(posedge clk) disable iff (!rst_core_n || core_reset)
    !head_grant || (($countones(head_writes) == 4) && (!second_grant || ($countones(second_writes) == 4))));

endmodule
