`timescale 1ns/1ps
module clock_pulse_monitor #(
  parameter string NAME = "clk"
) (
  input logic clk
);

  localparam realtime MIN_PULSE  = 0.720;
  localparam realtime STOP_LIMIT = 50.0;
  localparam realtime PERIOD_TOL = 0.002;

  bit      check_en;
  bit      lock_en;
  realtime lock_period;
  realtime last_rise = -1000.0;
  realtime last_fall = -1000.0;
  realtime period;
  realtime min_high = 1000.0;
  realtime min_low  = 1000.0;
  int      rises;
  int      errors;

  // EDGES
  always @(posedge clk) begin
    if (check_en) begin
      if ($realtime - last_fall < MIN_PULSE) begin
        errors++;
        $display("ERROR %s low pulse %.3f ns ending at %.3f ns", NAME, $realtime - last_fall, $realtime);
      end
      if ($realtime - last_fall < min_low) begin
        min_low = $realtime - last_fall;
      end
    end
    period = $realtime - last_rise;
    if (check_en && lock_en && (period > lock_period + PERIOD_TOL || period < lock_period - PERIOD_TOL)) begin
      errors++;
      $display("ERROR %s period %.3f ns at %.3f ns while held at %.3f ns", NAME, period, $realtime, lock_period);
    end
    last_rise = $realtime;
    rises++;
  end

  always @(negedge clk) begin
    if (check_en) begin
      if ($realtime - last_rise < MIN_PULSE) begin
        errors++;
        $display("ERROR %s high pulse %.3f ns ending at %.3f ns", NAME, $realtime - last_rise, $realtime);
      end
      if ($realtime - last_rise < min_high) begin
        min_high = $realtime - last_rise;
      end
    end
    last_fall = $realtime;
  end

  // STOPPED OR UNKNOWN OUTPUT
  always begin
    #1.0;
    if (check_en && $realtime - last_rise > STOP_LIMIT && $realtime - last_fall > STOP_LIMIT) begin
      errors++;
      $display("ERROR %s stopped since %.3f ns", NAME, last_rise > last_fall ? last_rise : last_fall);
      last_rise = $realtime;
      last_fall = $realtime;
    end
    if (check_en && $isunknown(clk)) begin
      errors++;
      $display("ERROR %s unknown at %.3f ns", NAME, $realtime);
    end
  end

endmodule
