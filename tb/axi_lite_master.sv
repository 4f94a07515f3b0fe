// AXI4-Lite master on the forwarded control clock

`timescale 1ns/1ps

module axi_lite_master (
  input  logic        aclk,
  input  logic        rst_n,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  import tb_pkg::*;

  // Write channel orders
  localparam int TOGETHER = 0;
  localparam int ADDRESS_FIRST = 1;
  localparam int DATA_FIRST = 2;

  int unsigned ready_percent = 100;
  longint cycle = 0;
  longint write_taken_cycle = 0;
  longint address_taken_cycle = 0;
  longint data_taken_cycle = 0;
  longint read_taken_cycle = 0;

  initial begin
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  always @(posedge aclk)
    cycle <= cycle + 1;

  function automatic logic pick_ready();
    return $urandom_range(99) < ready_percent;
  endfunction

  // Handshakes are sampled at the falling edge, when the slave's outputs have settled.
  task automatic next_cycle();
    @(posedge aclk);
    #(HOLD_NS);
  endtask

  task automatic write_address(input logic [11:0] address);
    bit taken;
    awaddr = address;
    awvalid = 1'b1;
    do begin
      @(negedge aclk);
      taken = awready;
      address_taken_cycle = cycle;
      next_cycle();
    end while (!taken);
    awvalid = 1'b0;
  endtask

  task automatic write_data(input logic [31:0] data, input logic [3:0] strobe);
    bit taken;
    wdata = data;
    wstrb = strobe;
    wvalid = 1'b1;
    do begin
      @(negedge aclk);
      taken = wready;
      data_taken_cycle = cycle;
      next_cycle();
    end while (!taken);
    wvalid = 1'b0;
  endtask

  task automatic write_response(output logic [1:0] response);
    bit taken;
    do begin
      bready = pick_ready();
      @(negedge aclk);
      taken = bvalid && bready;
      response = bresp;
      next_cycle();
    end while (!taken);
    bready = 1'b0;
  endtask

  // Address and data together; either may be taken first
  task automatic write_together(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    bit address_taken;
    bit data_taken;
    bit address_now;
    bit data_now;
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    wvalid = 1'b1;
    address_taken = 1'b0;
    data_taken = 1'b0;
    while (!(address_taken && data_taken)) begin
      @(negedge aclk);
      address_now = awvalid && awready;
      data_now = wvalid && wready;
      if ((address_now || address_taken) && (data_now || data_taken))
        write_taken_cycle = cycle;
      next_cycle();
      if (address_now) begin
        address_taken = 1'b1;
        awvalid = 1'b0;
      end
      if (data_now) begin
        data_taken = 1'b1;
        wvalid = 1'b0;
      end
    end
  endtask

  task automatic write_full(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int order, input int gap, output logic [1:0] response);
    next_cycle();
    case (order)
      ADDRESS_FIRST: begin
        write_address(address);
        repeat (gap) next_cycle();
        write_data(data, strobe);
        write_taken_cycle = data_taken_cycle;
      end
      DATA_FIRST: begin
        write_data(data, strobe);
        repeat (gap) next_cycle();
        write_address(address);
        write_taken_cycle = address_taken_cycle;
      end
      default: write_together(address, data, strobe);
    endcase
    write_response(response);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    write_full(address, data, 4'hF, TOGETHER, 0, response);
    if (response !== OKAY)
      error($sformatf("write of 0x%08x to 0x%03x answered %b, expected OKAY", data, address, response));
  endtask

  task automatic read_full(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit taken;
    next_cycle();
    araddr = address;
    arvalid = 1'b1;
    do begin
      @(negedge aclk);
      taken = arready;
      if (taken)
        read_taken_cycle = cycle;
      next_cycle();
    end while (!taken);
    arvalid = 1'b0;
    do begin
      rready = pick_ready();
      @(negedge aclk);
      taken = rvalid && rready;
      data = rdata;
      response = rresp;
      next_cycle();
    end while (!taken);
    rready = 1'b0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    read_full(address, data, response);
    if (response !== OKAY)
      error($sformatf("read of 0x%03x answered %b, expected OKAY", address, response));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (expected & mask))
      error($sformatf("read of 0x%03x gave 0x%08x, expected 0x%08x (mask 0x%08x)", address, data, expected, mask));
  endtask

  // A response must stay until it is taken, except under rst_n
  logic       held_bvalid = 1'b0;
  logic [1:0] held_bresp = '0;
  logic       held_rvalid = 1'b0;
  logic [31:0] held_rdata = '0;
  logic [1:0] held_rresp = '0;
  bit         monitor_armed = 1'b0;

  always @(negedge aclk) begin
    if (monitor_armed && rst_n) begin
      if (held_bvalid && !(bvalid && bresp === held_bresp))
        error("cfg_bvalid fell or cfg_bresp changed before the response was taken");
      if (held_rvalid && !(rvalid && rdata === held_rdata && rresp === held_rresp))
        error("cfg_rvalid fell or cfg_rdata changed before the read data was taken");
    end
    held_bvalid = rst_n && bvalid && !bready;
    held_bresp = bresp;
    held_rvalid = rst_n && rvalid && !rready;
    held_rdata = rdata;
    held_rresp = rresp;
  end

  always @(negedge rst_n) begin
    held_bvalid = 1'b0;
    held_rvalid = 1'b0;
  end

endmodule
