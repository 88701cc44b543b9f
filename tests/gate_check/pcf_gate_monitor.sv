module pcf_gate_monitor (
  input wire clk,
  input wire test_enable,
  input wire gated_clk
);

  // GATE ROLE
  // A partition's input gates follow ready rather than in_valid, so they run
  // while a stream is idle and stop only while in_ready is low. The role is
  // read from the instance name, which every view of the design keeps.
  string path = $sformatf("%m");
  int group = -1;
  bit input_gate = 1'b0;

  function automatic int find(string text, string part);
    for (int index = 0; index + part.len() <= text.len(); index++)
      if (text.substr(index, index + part.len() - 1) == part)
        return index;
    return -1;
  endfunction

  initial begin
    int place = find(path, "u_group");
    if (place >= 0 && place + 7 < path.len() && path[place + 7] inside {["0":"3"]})
      group = path[place + 7] - "0";
    input_gate = group >= 0 && find(path, "u_write.gen_input[") >= 0 && find(path, "u_input_gate") >= 0;
    pcf_top_tb.gate_monitors++;
    if (input_gate)
      pcf_top_tb.input_gates++;
  end

  // CHECKS
  // The bench holds test_mode and scan_en low, so every gate's SE stays low.
  always @(posedge clk)
    if (test_enable !== 1'b0)
      pcf_top_tb.fail($sformatf("%m: SE is %b with test_mode low", test_enable));

  always @(posedge gated_clk)
    if (input_gate ? pcf_top_tb.input_stopped[group] : pcf_top_tb.gates_quiet)
      pcf_top_tb.fail($sformatf("%m: gated clock rose in a quiet window"));

endmodule

bind ICGx1_ASAP7_75t_L pcf_gate_monitor u_gate_monitor (
  .clk         (CLK),
  .test_enable (SE),
  .gated_clk   (GCLK)
);
