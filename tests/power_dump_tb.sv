// ---------------------------------------------------------------------------
// power_dump_tb.sv  Testbench wrapper dumping one power window
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module power_dump_tb;

  op_cache_tb bench ();

  string dump_file;
  real   start_ns;
  real   end_ns;

  // Cell pins sit one level below the netlist top, and OpenSTA annotates activity by pin.
  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_start_ns=%f", start_ns) || !$value$plusargs("dump_end_ns=%f", end_ns)
          || end_ns <= start_ns) begin
        $display("DUMP FAIL: +dump_start_ns and +dump_end_ns must give a window");
        $finish;
      end
      #(start_ns);
      $dumpfile(dump_file);
      $dumpvars(2, power_dump_tb.bench.dut);
      $display("DUMP START %0.1f", $realtime);
      #(end_ns - start_ns);
      $dumpflush;
      $display("DUMP END %0.1f", $realtime);
      $finish;
    end
  end

endmodule
