// Bench wrapper that dumps the chip's activity from a given time to the end of the run
`timescale 1ns/1ps

module dump_top;

  andover_tb u_tb ();

  // The scope argument is ignored by the simulator, which dumps the whole model, so the bench's
  // files are kept out by the tracing configuration instead
  initial begin
    string path;
    real from_ns;
    if (!$value$plusargs("activity=%s", path) || !$value$plusargs("from_ns=%f", from_ns)) begin
      $fatal(1, "dump_top needs +activity=FILE and +from_ns=TIME");
    end
    #(from_ns);
    $dumpfile(path);
    $dumpvars(0, u_tb.dut);
  end

endmodule
