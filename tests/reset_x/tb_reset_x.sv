`timescale 1ns/1ps
module tb_reset_x;

  localparam logic [11:0] ADDR_ID   = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [31:0] ID_VALUE  = 32'h4450_0100;

  // CLOCKS
  // Every edge falls on a 25 ps grid and the sampler runs 12 ps off it, so
  // outputs are never read in the time step of a clock edge.
  logic core_clk      = 1'b0;
  logic hclk          = 1'b0;
  logic ls_clk_uhbr20 = 1'b0;
  logic ls_clk_uhbr10 = 1'b0;
  logic tp_clk_gen4   = 1'b0;
  logic tp_clk_gen3   = 1'b0;
  logic scan_clk      = 1'b0;

  task automatic run_clock(ref logic clock, input int half_ps, input int phase_ps);
    #(phase_ps * 1ps);
    forever #(half_ps * 1ps) clock = ~clock;
  endtask

  initial begin
    fork
      run_clock(core_clk, 500, 25 * $urandom_range(39, 0));
      run_clock(hclk, 1250, 25 * $urandom_range(99, 0));
      run_clock(ls_clk_uhbr20, 800, 25 * $urandom_range(63, 0));
      run_clock(ls_clk_uhbr10, 1600, 25 * $urandom_range(127, 0));
      run_clock(tp_clk_gen4, 800, 25 * $urandom_range(63, 0));
      run_clock(tp_clk_gen3, 1600, 25 * $urandom_range(127, 0));
      run_clock(scan_clk, 5000, 25 * $urandom_range(399, 0));
    join_none
  end

  // RESETS
  logic core_rst_n;
  logic hresetn;
  logic ls_rst_n;
  logic tp_rst_n;

  // HELD INPUTS
  // Display lanes idle, transport lanes not ready, no credit returns, scan off.
  logic [11:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hsel   = 1'b0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize  = 3'd2;
  logic [31:0] ahb_hwdata = '0;

  // OUTPUTS
  logic [63:0] tl_lane0_data;
  logic [63:0] tl_lane1_data;
  logic        tl_lane0_valid;
  logic        tl_lane1_valid;
  logic        tl_tp_clk;
  logic        dp_ls_clk;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic [7:0]  scan_out;

`ifdef DPIN4
  dpin4 dut (
`else
  dpin dut (
`endif
    .core_clk        (core_clk),
    .hclk            (hclk),
    .ls_clk_uhbr20   (ls_clk_uhbr20),
    .ls_clk_uhbr10   (ls_clk_uhbr10),
    .tp_clk_gen4     (tp_clk_gen4),
    .tp_clk_gen3     (tp_clk_gen3),
    .scan_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .hresetn         (hresetn),
    .ls_rst_n        (ls_rst_n),
    .tp_rst_n        (tp_rst_n),
    .dp_lane0_data   ('0),
    .dp_lane0_ctrl   (1'b0),
    .dp_lane0_valid  (1'b0),
    .dp_lane1_data   ('0),
    .dp_lane1_ctrl   (1'b0),
    .dp_lane1_valid  (1'b0),
    .dp_lane2_data   ('0),
    .dp_lane2_ctrl   (1'b0),
    .dp_lane2_valid  (1'b0),
    .dp_lane3_data   ('0),
    .dp_lane3_ctrl   (1'b0),
    .dp_lane3_valid  (1'b0),
    .dp_ls_clk       (dp_ls_clk),
    .tl_lane0_data   (tl_lane0_data),
    .tl_lane0_valid  (tl_lane0_valid),
    .tl_lane0_ready  (1'b0),
    .tl_lane1_data   (tl_lane1_data),
    .tl_lane1_valid  (tl_lane1_valid),
    .tl_lane1_ready  (1'b0),
    .tl_credit_valid (1'b0),
    .tl_credit_path  (3'd0),
    .tl_credit_count (5'd0),
    .tl_tp_clk       (tl_tp_clk),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_irq         (ahb_irq),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // SAMPLER
  localparam int OUTPUTS = 8;
  localparam string NAMES [OUTPUTS] = '{"tl_lane0_valid", "tl_lane1_valid", "ahb_hreadyout", "ahb_hresp",
                                         "ahb_irq", "dp_ls_clk", "tl_tp_clk", "scan_out"};
  logic [OUTPUTS-1:0] unknown;
  int                 unknown_samples [OUTPUTS];
  realtime            first_unknown [OUTPUTS];
  int                 data_errors;
  int                 samples;
  bit                 checking;
  string              phase = "power-on";

  assign unknown = {$isunknown(scan_out), $isunknown(tl_tp_clk), $isunknown(dp_ls_clk), $isunknown(ahb_irq),
                    $isunknown(ahb_hresp), $isunknown(ahb_hreadyout), $isunknown(tl_lane1_valid),
                    $isunknown(tl_lane0_valid)};

  // Register outputs must start unknown, or the run is not four-state from X.
  initial begin
    #512ps;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i]) $display("RESET X START %s unknown", NAMES[i]);
    end
  end

  initial begin
    #12ps;
    forever begin
      if (checking) begin
        samples++;
        for (int i = 0; i < OUTPUTS; i++) begin
          if (unknown[i]) begin
            if (unknown_samples[i] == 0) begin
              first_unknown[i] = $realtime;
              $display("RESET X UNKNOWN %s at %0.3f ns (%s)", NAMES[i], $realtime, phase);
            end
            unknown_samples[i]++;
          end
        end
        // Lane data may be unknown only while its valid is low.
        if ((tl_lane0_valid === 1'b1 && $isunknown(tl_lane0_data)) ||
            (tl_lane1_valid === 1'b1 && $isunknown(tl_lane1_data))) begin
          if (data_errors == 0) $display("RESET X UNKNOWN lane data under valid at %0.3f ns (%s)", $realtime, phase);
          data_errors++;
        end
      end
      #25ps;
    end
  end

  // AHB
  int read_errors;
  int transfers;

  task automatic wait_ready(input string what);
    int cycles = 0;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge hclk);
      if (++cycles > 20) begin
        $display("RESET X AHB %s: no HREADYOUT in 20 cycles (%s)", what, phase);
        read_errors++;
        return;
      end
    end
  endtask

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(negedge hclk);
    wait_ready("address phase");
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    wait_ready("data phase");
    if (!write && ahb_hrdata !== ID_VALUE) begin
      $display("RESET X AHB read of %03h gave %h, expected %h (%s)", address, ahb_hrdata, ID_VALUE, phase);
      read_errors++;
    end
    transfers++;
    @(negedge hclk);
  endtask

  // SEQUENCE
  task automatic enter(input string name);
    phase = name;
    $display("RESET X PHASE %s at %0.3f ns", name, $realtime);
  endtask

  task automatic pulse_reset(ref logic reset_n, input string name);
    enter(name);
    #(25ps * $urandom_range(40, 0));
    reset_n = 1'b0;
    #30ns;
    reset_n = 1'b1;
    #100ns;
    transfer(1'b0, ADDR_ID, '0);
  endtask

  initial begin
    // Power-on: all four resets low together while every source clock runs.
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    ls_rst_n   = 1'b0;
    tp_rst_n   = 1'b0;
    enter("power-on");
    #40ns;
    checking = 1'b1;
    #20ns;
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    ls_rst_n   = 1'b1;
    tp_rst_n   = 1'b1;
    #100ns;
    transfer(1'b0, ADDR_ID, '0);

    enter("rate switch to high");
    transfer(1'b1, ADDR_CTRL, 32'h3);
    #100ns;
    transfer(1'b0, ADDR_ID, '0);

    pulse_reset(core_rst_n, "core reset");
    pulse_reset(ls_rst_n, "ls reset");
    pulse_reset(tp_rst_n, "tp reset");
    pulse_reset(hresetn, "hclk reset");

    // A second power-on at the high rate turns both muxes back to low.
    enter("power-on at high rate");
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    ls_rst_n   = 1'b0;
    tp_rst_n   = 1'b0;
    #60ns;
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    ls_rst_n   = 1'b1;
    tp_rst_n   = 1'b1;
    #100ns;
    transfer(1'b0, ADDR_ID, '0);
    enter("end");

    // SUMMARY
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("RESET X OUTPUT %s unknown_samples %0d first_unknown_ns %0.3f", NAMES[i], unknown_samples[i],
               unknown_samples[i] > 0 ? first_unknown[i] : 0.0);
    end
    $display("RESET X SAMPLES %0d TRANSFERS %0d READ_ERRORS %0d DATA_ERRORS %0d", samples, transfers, read_errors, data_errors);
    if (unknown == '0 && read_errors == 0 && data_errors == 0 && unknown_samples.sum() == 0)
      $display("RESET X PASS");
    else
      $error("RESET X FAIL");
    $finish;
  end

  initial begin
    #5us;
    $error("RESET X FAIL: watchdog at %0.3f ns (%s)", $realtime, phase);
    $finish;
  end

endmodule
