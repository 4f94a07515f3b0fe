// Top of the activity runs: the locked testbench, with the nets and cell pins of its netlist dumped over one window

`timescale 1ns/1ps

module activity_window;

  sas_former_tb sas_former_tb ();

  string vcd_file;
  longint from_ns;
  longint to_ns;

  initial begin
    if (!$value$plusargs("activity_vcd=%s", vcd_file) || !$value$plusargs("activity_from_ns=%d", from_ns)
        || !$value$plusargs("activity_to_ns=%d", to_ns))
      $fatal(1, "activity_window needs +activity_vcd=FILE +activity_from_ns=N +activity_to_ns=N");
    if (to_ns <= from_ns)
      $fatal(1, "activity window %0d to %0d ns is empty", from_ns, to_ns);

    // Depth 2 takes the nets of the netlist and the ports of every cell, and leaves out the primitives
    // inside the cell models.
    #(from_ns);
    $dumpfile(vcd_file);
    $dumpvars(2, sas_former_tb.dut);

    // The dump closes on a checkpoint at the window's end rather than $dumpoff, whose unknown values
    // would read as transitions. The run ends there, because the window is all it is for.
    #(to_ns - from_ns);
    $dumpall;
    $dumpflush;
    $display("ACTIVITY window %0d to %0d ns in %s", from_ns, to_ns, vcd_file);
    $finish;
  end

endmodule
