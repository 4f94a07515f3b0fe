// Functional model of the 512x64 single-port SRAM macro, with an optional stuck cell

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] memory [0:511];
  logic [63:0] dout;

  assign A_DOUT = dout;

  // Stuck cell
  bit          stuck = 1'b0;
  logic [8:0]  stuck_word;
  logic [63:0] stuck_mask = '0;
  logic [63:0] stuck_bits = '0;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // +stuck_cell=NAME:WORD:BIT:VALUE, where NAME is any part of this instance's path
  function automatic void read_stuck_cell(string place);
    string spec;
    string field[4];
    int count = 0;
    int start = 0;
    int bit_index;
    if (!$value$plusargs("stuck_cell=%s", spec))
      return;
    for (int i = 0; i <= spec.len(); i++)
      if (i == spec.len() || spec.getc(i) == 8'h3A) begin
        if (count < 4)
          field[count] = spec.substr(start, i - 1);
        count++;
        start = i + 1;
      end
    if (count != 4) begin
      $error("stuck_cell=%s is not NAME:WORD:BIT:VALUE", spec);
      return;
    end
    if (!contains(place, field[0]))
      return;
    bit_index = field[2].atoi();
    if (field[1].atoi() > 511 || bit_index > 63) begin
      $error("stuck_cell=%s lies outside the 512x64 array", spec);
      return;
    end
    stuck = 1'b1;
    stuck_word = 9'(field[1].atoi());
    stuck_mask[bit_index] = 1'b1;
    stuck_bits[bit_index] = field[3].atoi() != 0;
    $display("%s: word %0d bit %0d stuck at %0d", place, stuck_word, bit_index, stuck_bits[bit_index]);
  endfunction

  initial
    read_stuck_cell($sformatf("%m"));

  // What the array holds and gives back at one word
  function automatic logic [63:0] cells(logic [8:0] address, logic [63:0] word);
    if (stuck && address == stuck_word)
      return (word & ~stuck_mask) | stuck_bits;
    return word;
  endfunction

  // Port selection
  wire        clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [8:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [63:0] mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  // A write-through returns the word as written
  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= cells(address, (memory[address] & ~mask) | (data & mask));
      if (read)
        dout <= cells(address, (memory[address] & ~mask) | (data & mask));
    end else if (enable && read) begin
      dout <= cells(address, memory[address]);
    end
  end

endmodule
