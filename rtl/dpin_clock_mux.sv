// Glitch-free mux of two asynchronous source clocks.
module dpin_clock_mux (
  input  logic clk_low,
  input  logic clk_high,
  input  logic sel_high,
  input  logic por_n,
  input  logic scan_mode,
  output logic clk_out
);

  logic rst_low;
  logic rst_high;
  logic sel_low_sync1;
  logic sel_low_sync2;
  logic sel_high_sync1;
  logic sel_high_sync2;
  logic low_busy;
  logic high_busy;
  logic gclk_low;
  logic gclk_high;

  // RESET PER SOURCE

  dpin_reset_sync u_rst_sync_low (
    .clk       (clk_low),
    .rst_n_in  (por_n),
    .scan_mode (scan_mode),
    .rst       (rst_low)
  );

  dpin_reset_sync u_rst_sync_high (
    .clk       (clk_high),
    .rst_n_in  (por_n),
    .scan_mode (scan_mode),
    .rst       (rst_high)
  );

  // SELECT SYNCHRONIZERS

  // Reset only turns the request towards the low input and leaves the switch
  // to the handshake, so a power-on reset at the high rate still stops the
  // high clock before the low clock starts.
  //
  // A branch starts only while both stages of the other branch are clear.
  // Feeding back the last stage alone lets a select that turns back during a
  // switch open both gates, because a request already in the other first
  // stage is not seen.
  assign high_busy = sel_high_sync1 | sel_high_sync2;
  assign low_busy = sel_low_sync1 | sel_low_sync2;

  always_ff @(posedge clk_low) begin
    sel_low_sync1 <= (~sel_high | rst_low) & ~high_busy;
    sel_low_sync2 <= sel_low_sync1;
  end

  always_ff @(posedge clk_high) begin
    sel_high_sync1 <= sel_high & ~rst_high & ~low_busy;
    sel_high_sync2 <= sel_high_sync1;
  end

  // SELECT GATES

  // The enables change just after a rising edge of their own source, while
  // the gate latch is closed, so each gated clock starts and stops whole.
  dpin_clock_gate u_gate_low (
    .clk     (clk_low),
    .enable  (sel_low_sync2),
    .scan_en (1'b0),
    .gclk    (gclk_low)
  );

  dpin_clock_gate u_gate_high (
    .clk     (clk_high),
    .enable  (sel_high_sync2),
    .scan_en (1'b0),
    .gclk    (gclk_high)
  );

  // OUTPUT

  OR2x2_ASAP7_75t_R u_out_or (
    .A (gclk_low),
    .B (gclk_high),
    .Y (clk_out)
  );

endmodule
