// SDF annotation of the chip inside the scan flush bench, from a top of its own
`timescale 1ns / 1ps

module scan_flush_sdf;

  string sdf_file;

  // Flush after each line, so that the script can time the annotation
  initial begin
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("FAIL  no +sdf given");
      $finish;
    end else begin
      $display("annotation of %s begins", sdf_file);
      $fflush;
      $sdf_annotate(sdf_file, scan_flush_tb.u_chip);
      $display("annotation of %s ends", sdf_file);
      $fflush;
    end
  end

endmodule
