`timescale 1ns/1ps

module tb_idle_power;

  string path;
  real dump_from;
  real dump_to;

  ifs_tb bench ();

  // One window is dumped per run, from its start, so that the dump opens with the values
  // at the start. The run ends at the window's end; without +vcd the bench runs to its end.
  initial begin
    if ($value$plusargs("vcd=%s", path)) begin
      if (!$value$plusargs("dump_from_ns=%f", dump_from) || !$value$plusargs("dump_to_ns=%f", dump_to)) begin
        $display("idle_power: +vcd needs +dump_from_ns and +dump_to_ns");
        $finish;
      end
      #(dump_from);
      $dumpfile(path);
      $dumpvars(0, bench.dut);
      #(dump_to - dump_from);
      $dumpflush;
      $display("idle_power: dumped %0.0f to %0.0f ns", dump_from, dump_to);
      $finish;
    end
  end

endmodule
