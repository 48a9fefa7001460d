// ===========================================================================
// fakeram_256x128.v : simulation model of the kit's 256x128 macro
// ===========================================================================

// This is the project's model of the kit macro. A write stores the new word
// as it is (the kit's own model ORs it into the old word). The read data
// holds the old word on a write and is unknown after an edge without ce_in.
//
// A testbench can make one cell of every 256x128 macro stuck, to see BIST
// report it: +fakeram_256x128_stuck=N marks bit N % 128 of word N / 128, and
// +fakeram_stuck_value=V (default 0) is the value it holds. With
// +fakeram_stuck_instance=TEXT the cell is stuck only in the instances whose
// hierarchical name contains TEXT, so that one macro of the type fails alone.

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS       = 128;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0]       rd_out;
  input      [ADDR_WIDTH-1:0] addr_in;
  input                       we_in;
  input      [BITS-1:0]       wd_in;
  input                       clk;
  input                       ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  integer                word;
  integer                stuck_cell;
  integer                stuck_word;
  integer                stuck_value;
  reg                    stuck;
  reg   [ADDR_WIDTH-1:0] stuck_address;
  integer                stuck_bit;
  reg                    stuck_level;
  reg   [8*64-1:0]       instance_text;
  reg   [8*256-1:0]      instance_name;

  initial begin
    stuck = 1'b0;
    stuck_cell = 0;
    stuck_value = 0;
    if ($value$plusargs("fakeram_256x128_stuck=%d", stuck_cell))
      stuck = 1'b1;
    if (!$value$plusargs("fakeram_stuck_value=%d", stuck_value))
      stuck_value = 0;
    instance_text = 0;
    $sformat(instance_name, "%m");
    if (stuck && $value$plusargs("fakeram_stuck_instance=%s", instance_text))
      stuck = contains(instance_name, instance_text);
    stuck_word = stuck_cell / BITS;
    stuck_address = stuck_word[ADDR_WIDTH-1:0];
    stuck_bit = stuck_cell % BITS;
    stuck_level = (stuck_value != 0);
  end

  // Strings sit right-aligned in the vectors, so the text is compared with
  // the name shifted down by whole characters
  function contains;
    input [8*256-1:0] name;
    input [8*64-1:0]  text;
    integer           length;
    integer           shift;
    reg   [8*256-1:0] mask;
    begin
      length = 0;
      while (length < 64 && text[8*length +: 8] != 8'd0)
        length = length + 1;
      mask = {(8*256){1'b1}} >> (8 * (256 - length));
      contains = 1'b0;
      for (shift = 0; shift + length <= 256; shift = shift + 1)
        if (((name >> (8 * shift)) & mask) == ({{(8*192){1'b0}}, text} & mask))
          contains = 1'b1;
    end
  endfunction

  function [BITS-1:0] cell_value;
    input [ADDR_WIDTH-1:0] address;
    input [BITS-1:0]       value;
    begin
      cell_value = value;
      if (stuck && (address == stuck_address))
        cell_value[stuck_bit] = stuck_level;
    end
  endfunction

  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (word = 0; word < WORD_DEPTH; word = word + 1)
          mem[word] <= {BITS{1'bx}};
      end else if (we_in) begin
        mem[addr_in] <= cell_value(addr_in, wd_in);
      end
      rd_out <= cell_value(addr_in, mem[addr_in]);
    end else begin
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule
