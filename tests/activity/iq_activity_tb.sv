// Activity dump around the testbench

`timescale 1ns/1ps

module iq_activity_tb;

  iq_tb bench ();

  // Dump the design alone, into the file that +vcd names
  initial begin
    string file_name;
    if (!$value$plusargs("vcd=%s", file_name)) file_name = "activity.vcd";
    $dumpfile(file_name);
    $dumpvars(0, bench.dut);
  end

endmodule
