// Waveform dump of one instance of the testbench for the power reports.
module pcf_power_dump;

  string path;

  initial begin
    if ($value$plusargs("power_vcd=%s", path)) begin
      $dumpfile(path);
      $dumpvars(2, `POWER_SCOPE);
    end
  end

endmodule

bind pcf_top_tb pcf_power_dump u_power_dump ();
