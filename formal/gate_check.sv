// Next value of a register group against what RTL 3's gate lets through
module gate_check #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic             started,
  input logic             enable,
  input logic             compare,
  input logic [WIDTH-1:0] value,
  input logic [WIDTH-1:0] load
);

  // While the gate is closed the group must hold, and where compare is set it
  // must take what RTL 3 loads.
  always_ff @(posedge clk) begin
    if (started && $past(rst_n) && rst_n) begin
      holds: assert ($past(enable) || value == $past(value));
      loads: assert (!$past(compare) || value == $past(load));
    end
  end

endmodule
