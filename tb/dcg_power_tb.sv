// Power bench

`timescale 1ns/1ps

module dcg_power_tb;

  dcg_tb bench ();

  // Count activity from time 0 and stop at +stop_ns
  initial begin
    string saif;
    int stop_ns;
    if ($value$plusargs("saif=%s", saif)) begin
      $dumpfile(saif);
      $dumpvars(0, bench.dut);
    end
    if ($value$plusargs("stop_ns=%d", stop_ns)) begin
      #(stop_ns * 1.0);
      $display("POWER STOP %0d ns", stop_ns);
      $finish;
    end
  end

endmodule
