// Probe bound into the testbench that measures the pipeline latency of every focal point.
module pcf_latency_probe;

  // Edge R is a partition SRAM read of a point's last word (word 3 of its slot),
  // and the point ends at its line-buffer write. All four partitions and lanes
  // read in the same cycle, so lane 0 of u_group0 stands for them.
  wire       clk        = pcf_top_tb.dut.clk;
  wire       reset      = !pcf_top_tb.dut.rst_sync_n;
  wire       sram_ce    = pcf_top_tb.dut.u_group0.gen_lane[0].u_sram.ce;
  wire       sram_we    = pcf_top_tb.dut.u_group0.gen_lane[0].u_sram.we;
  wire [7:0] sram_addr  = pcf_top_tb.dut.u_group0.gen_lane[0].u_sram.addr;
  wire [1:0] line_ce    = pcf_top_tb.dut.u_linebuf.bank_ce;
  wire [1:0] line_we    = pcf_top_tb.dut.u_linebuf.bank_we;

  int edge_count = 0;
  int read_edges [$];
  int points = 0;
  int shortest = 0;
  int longest = 0;
  int unmatched = 0;
  int latency;

  always @(posedge clk) begin
    edge_count++;

    // A reset drops every point in flight.
    if (reset) begin
      read_edges.delete();
    end else begin
      if (sram_ce && !sram_we && sram_addr[1:0] == 2'd3)
        read_edges.push_back(edge_count);
      if (|(line_ce & line_we)) begin
        if (read_edges.size() == 0) begin
          unmatched++;
        end else begin
          latency = edge_count - read_edges.pop_front();
          if (points == 0 || latency < shortest)
            shortest = latency;
          if (points == 0 || latency > longest)
            longest = latency;
          points++;
        end
      end
    end
  end

  final
    $display("LATENCY last read to line-buffer write: %0d points, %0d to %0d cycles, %0d writes without a read",
             points, shortest, longest, unmatched);

endmodule

bind pcf_top_tb pcf_latency_probe u_latency_probe ();
