// Top for gate-level runs of the testbench: +saif=FILE dumps the netlist's activity from time 0, and
// +stop_ns=T ends the run at T
module checks_bench;

  tb_inr_slice bench ();

  string saif_file;
  real stop_ns;

  initial begin
    if ($value$plusargs("saif=%s", saif_file)) begin
      $dumpfile(saif_file);
      $dumpvars(0, bench.dut);
    end
  end

  initial begin
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $finish;
    end
  end

endmodule
