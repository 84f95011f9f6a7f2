`timescale 1ns/1ps

module tseq_loop_demo;

  import tseq_model_pkg::*;

  real phase;
  real frequency;
  real ramp_step;
  int  windows_run;
  int  failures;

  // eight clock samples of one window from a DUT clock in continuous time (one sample = 1.0)
  function automatic logic [7:0] clock_window();
    logic [7:0] samples;
    for (int s = 0; s < 8; s++) begin
      samples[s] = (phase - $floor(phase)) < 0.5;
      phase += frequency;
      frequency += ramp_step;
    end
    return samples;
  endfunction

  task automatic settle(tseq_loop_model loop, int windows);
    repeat (windows) begin
      loop.step(clock_window());
      windows_run++;
    end
  endtask

  task automatic show(tseq_loop_model loop, int windows, string label, int every);
    int worst;
    int losses;
    worst = 0;
    losses = 0;
    for (int n = 0; n < windows; n++) begin
      loop.step(clock_window());
      windows_run++;
      if (loop.edge_count > 0 && (loop.error > worst || -loop.error > worst)) begin
        worst = loop.error > 0 ? loop.error : -loop.error;
      end
      if (loop.lost) begin
        losses++;
      end
      if (n % every == 0) begin
        $display("%-12s %5d  %5d  %6.2f  %6.2f  %6.2f  %6.3f  %0d", label, windows_run, loop.edge_count > 0 ? loop.first : -1,
                 real'(loop.accumulator) / 256.0, real'(loop.edge_count > 0 ? loop.error : 0) / 256.0,
                 real'(loop.correction[0]) / 256.0, real'(loop.rate) / 256.0, loop.locked);
      end
    end
    $display("%-12s largest error %0.2f samples, lock lost %0d times", label, real'(worst) / 256.0, losses);
    if (losses != 0) begin
      failures++;
    end
  endtask

  initial begin
    tseq_loop_model loop;
    failures = 0;

    $display("run          window  edge  accum   error   corr    period  locked");
    $display("             (all values in samples)");

    // a clean 900 MHz clock: lock, then a phase step of two samples each way
    phase = 0.3;
    frequency = 1.0 / 8.0;
    ramp_step = 0.0;
    windows_run = 0;
    loop = new();
    settle(loop, 40);
    if (!loop.locked) begin
      $display("no lock after 40 windows");
      failures++;
    end
    phase -= 0.25;
    show(loop, 12, "step late", 1);
    settle(loop, 30);
    phase += 0.25;
    show(loop, 12, "step early", 1);

    // a frequency ramp from 900 to 925 MHz over 400 windows, then back
    ramp_step = (1.0 / 7.8 - 1.0 / 8.0) / (8.0 * 400.0);
    show(loop, 400, "ramp up", 25);
    ramp_step = 0.0;
    show(loop, 100, "hold", 25);
    ramp_step = -(1.0 / 7.8 - 1.0 / 8.0) / (8.0 * 400.0);
    show(loop, 400, "ramp down", 25);

    if (failures == 0) begin
      $display("loop demo: lock held through both steps and both ramps");
    end else begin
      $display("loop demo: %0d failures", failures);
    end
    $finish;
  end

endmodule
