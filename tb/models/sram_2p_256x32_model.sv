// Functional model of the 256x32 two-port SRAM macro, with an optional stuck cell

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  // A read of a word that the other port writes on the same edge returns the old word
  logic [31:0] memory [0:255];
  logic [31:0] a_dout;
  logic [31:0] b_dout;

  assign A_DOUT = a_dout;
  assign B_DOUT = b_dout;

  // Stuck cell
  bit          stuck = 1'b0;
  logic [7:0]  stuck_word;
  logic [31:0] stuck_mask = '0;
  logic [31:0] stuck_bits = '0;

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
    if (field[1].atoi() > 255 || bit_index > 31) begin
      $error("stuck_cell=%s lies outside the 256x32 array", spec);
      return;
    end
    stuck = 1'b1;
    stuck_word = 8'(field[1].atoi());
    stuck_mask[bit_index] = 1'b1;
    stuck_bits[bit_index] = field[3].atoi() != 0;
    $display("%s: word %0d bit %0d stuck at %0d", place, stuck_word, bit_index, stuck_bits[bit_index]);
  endfunction

  initial
    read_stuck_cell($sformatf("%m"));

  // What the array holds and gives back at one word
  function automatic logic [31:0] cells(logic [7:0] address, logic [31:0] word);
    if (stuck && address == stuck_word)
      return (word & ~stuck_mask) | stuck_bits;
    return word;
  endfunction

  // Port A
  wire        a_clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        a_enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        a_write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        a_read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [7:0]  a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [31:0] a_mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  always @(posedge a_clock) begin
    if (a_enable && a_write) begin
      memory[a_address] <= cells(a_address, (memory[a_address] & ~a_mask) | (a_data & a_mask));
      if (a_read)
        a_dout <= cells(a_address, (memory[a_address] & ~a_mask) | (a_data & a_mask));
    end else if (a_enable && a_read) begin
      a_dout <= cells(a_address, memory[a_address]);
    end
  end

  // Port B
  wire        b_clock   = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  wire        b_enable  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  wire        b_write   = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  wire        b_read    = B_BIST_EN ? B_BIST_REN  : B_REN;
  wire [7:0]  b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_data    = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  wire [31:0] b_mask    = B_BIST_EN ? B_BIST_BM   : B_BM;

  always @(posedge b_clock) begin
    if (b_enable && b_write) begin
      memory[b_address] <= cells(b_address, (memory[b_address] & ~b_mask) | (b_data & b_mask));
      if (b_read)
        b_dout <= cells(b_address, (memory[b_address] & ~b_mask) | (b_data & b_mask));
    end else if (b_enable && b_read) begin
      b_dout <= cells(b_address, memory[b_address]);
    end
  end

endmodule
