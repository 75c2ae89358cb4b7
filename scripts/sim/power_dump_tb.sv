`timescale 1ns/1ps
module power_dump_tb;

  rop_tb bench ();

  // One activity window a run, since Verilator ignores $dumpoff
  string   dump_file;
  realtime dump_from_ns;
  realtime dump_to_ns;

  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", dump_from_ns)
          || !$value$plusargs("dump_to_ns=%f", dump_to_ns)) begin
        $display("POWER FAIL a dump needs +dump_from_ns and +dump_to_ns");
        $finish;
      end
      #(dump_from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(dump_to_ns - dump_from_ns);
      $display("POWER window %0.1f to %0.1f ns written to %s", dump_from_ns, dump_to_ns, dump_file);
      $finish;
    end
  end

endmodule
