// Workload activity dump

`timescale 1ns/1ps

module workload_dump;

  tb_hessonite_deser bench ();

  real   from_ns;
  real   length_ns;
  string file;

  // Dump a window of the run, then end it
  initial begin
    if ($value$plusargs("dump_from_ns=%f", from_ns)) begin
      if (!$value$plusargs("dump_ns=%f", length_ns))
        length_ns = 2352.0;
      if (!$value$plusargs("dump_file=%s", file))
        file = "workload.vcd";
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(length_ns);
      $display("workload_dump: dumped %0.1f ns from %0.1f ns into %s", length_ns, from_ns, file);
      $finish;
    end
  end

endmodule
