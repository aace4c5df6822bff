`timescale 1ns / 1ps

// SDF back-annotation of the netlist under a testbench, built as a second
// top level so that the benches stay as they are. SDF_SCOPE names the
// netlist instance (for example mbist_tap_tb.dut).
module sdf_annotation;
  reg [8*1024:1] sdf_file;

  initial
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $display("SDF %0s on %m", sdf_file);
      $sdf_annotate(sdf_file, `SDF_SCOPE);
    end else begin
      $display("ERROR no +sdf given");
      $finish;
    end
endmodule
