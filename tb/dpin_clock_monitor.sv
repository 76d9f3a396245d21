`timescale 1ns/1ps

module dpin_clock_monitor #(
  parameter string NAME = "clock"
) (
  input logic clk
);
  import dpin_tb_pkg::*;

  real     expected_period;            // 0 while a switch is allowed to settle
  real     shortest_phase;
  realtime last_rise;
  realtime last_edge;
  longint  rises;
  int      reports;

  initial begin
    expected_period = 0.0;
    shortest_phase  = 0.72;
    last_rise       = -1.0;
    last_edge       = -1.0;
    rises           = 0;
    reports         = 0;
  end

  function automatic void report(string message);
    if (reports < 5) fail(message);
    reports++;
  endfunction

  // Judged from the fourth rising edge on, after the unknown start of the mux output.
  always @(clk) begin
    realtime now;
    now = $realtime;
    if (rises >= 4 && now - last_edge < shortest_phase - 0.001) begin
      report($sformatf("%s phase of %0.3f ns ending at %0t", NAME, now - last_edge, now));
    end
    last_edge = now;
    if (clk === 1'b1) begin
      if (rises >= 4 && expected_period > 0 &&
          (now - last_rise > expected_period + 0.01 || now - last_rise < expected_period - 0.01)) begin
        report($sformatf("%s period of %0.3f ns at %0t, expected %0.3f ns", NAME, now - last_rise,
                         now, expected_period));
      end
      last_rise = now;
      rises++;
    end
  end

  // Starts checking the period after a few cycles at the new rate.
  task automatic settle(real period);
    expected_period = 0.0;
    repeat (8) @(posedge clk);
    expected_period = period;
  endtask

endmodule
