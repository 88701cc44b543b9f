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

  // OPEN IN RESET
  // Every gate must pass each edge at which the reset of its own level is
  // asserted, because the gated registers take their reset values there. The
  // lane mask copies have no reset term and are cleared only this way. The
  // edge's flag is read at the rising edge and judged at the falling one.
  bit reset_edge = 1'b0;
  bit pulsed = 1'b0;
  int reset_edges = 0;

  always @(posedge clk)
    if (group >= 0)
      reset_edge = pcf_top_tb.edge_count > pcf_top_tb.GROUP_RESET_DELAY && pcf_top_tb.group_reset;
    else
      reset_edge = pcf_top_tb.edge_count > pcf_top_tb.TOP_RESET_DELAY && pcf_top_tb.top_reset;

  always @(posedge gated_clk)
    pulsed = 1'b1;

  always @(negedge clk) begin
    if (reset_edge) begin
      reset_edges++;
      if (!pulsed)
        pcf_top_tb.fail($sformatf("%m: gated clock stopped at an edge with reset asserted"));
    end
    pulsed = 1'b0;
  end

  final
    if (reset_edges == 0 && pcf_top_tb.errors == 0)
      $error("%m: no reset edge was watched");

endmodule

bind ICGx1_ASAP7_75t_L pcf_gate_monitor u_gate_monitor (
  .clk         (CLK),
  .test_enable (SE),
  .gated_clk   (GCLK)
);
