module tseq_power_window;

  string run;
  string stop;
  string saif;
  bit started = 1'b0;
  bit ready_seen = 1'b0;
  real start_ns;

  initial begin
    if (!$value$plusargs("power_run=%s", run) || !$value$plusargs("power_stop=%s", stop) || !$value$plusargs("power_saif=%s", saif)) begin
      $display("POWER WINDOW: +power_run, +power_stop and +power_saif are needed");
      $finish;
    end
    $dumpfile(saif);
    $dumpvars(0, tseq_tb.dut);
  end

  task automatic edge_reached(string name);
    $display("POWER WINDOW %s %0.3f ns", name, $realtime);
    if (stop == name) $finish;
  endtask

  // window edges at the ports
  // the workload runs from the first word accepted to the pattern-done interrupt, and BIST while vs_ready_o
  // is low after reset. the activity file covers a whole run, so a run stops at the edge that +power_stop
  // names, and the window is the difference of two runs.
  always @(posedge tseq_tb.dut.clk) begin
    if (run == "workload") begin
      if (!started && tseq_tb.dut.vs_valid_i === 1'b1 && tseq_tb.dut.vs_ready_o === 1'b1) begin
        started = 1'b1;
        edge_reached("start");
      end else if (started && tseq_tb.dut.axi_irq_o === 1'b1) begin
        edge_reached("end");
      end
    end else if (run == "bist") begin
      if (!ready_seen && tseq_tb.dut.rst_n === 1'b1 && tseq_tb.dut.vs_ready_o === 1'b1) begin
        ready_seen = 1'b1;
      end else if (ready_seen && !started && tseq_tb.dut.vs_ready_o === 1'b0) begin
        started = 1'b1;
        edge_reached("start");
      end else if (started && tseq_tb.dut.vs_ready_o === 1'b1) begin
        edge_reached("end");
      end
    end
  end

  final begin
    $display("POWER WINDOW closed at %0.3f ns", $realtime);
  end

endmodule

bind tseq_tb tseq_power_window u_power_window();
