// ----------------------------------------------------------------------------
// rxd_ways_probe.sv   Elaborated flow-cache ways against the configuration
// ----------------------------------------------------------------------------

// Bound into every brecon_rxd, so that it sees the WAYS that the build
// elaborated. The bench reads WAYS from the block's register and accepts 3 to
// 5, so a define lost on the way to one build would otherwise pass.
module rxd_ways_probe #(
  parameter int WAYS = 0
);

  int    expected;
  string record;
  int    file;

  initial begin
    if (!$value$plusargs("ways=%d", expected)) begin
      $display("CHECK FAILED: ways: %m has no +ways to compare WAYS %0d with", WAYS);
      $fatal(1, "ways probe: no +ways");
    end

    if (WAYS != expected) begin
      $display("CHECK FAILED: ways: %m elaborated WAYS %0d, the design description gives %0d", WAYS, expected);
      $fatal(1, "ways probe: WAYS %0d, expected %0d", WAYS, expected);
    end

    // The match line goes to a file of its own when one is named, to keep the
    // run log comparable with the reference logs.
    if ($value$plusargs("ways_record=%s", record)) begin
      file = $fopen(record, "a");
      if (file == 0) begin
        $display("CHECK FAILED: ways: cannot write %s", record);
        $fatal(1, "ways probe: no record");
      end
      $fdisplay(file, "ways: %m elaborated WAYS %0d, design description %0d", WAYS, expected);
      $fclose(file);
    end else begin
      $display("ways: %m elaborated WAYS %0d, design description %0d", WAYS, expected);
    end
  end

endmodule

bind brecon_rxd rxd_ways_probe #(.WAYS(WAYS)) u_ways_probe ();
