`timescale 1ns/1ps
module tb_clock_mux;

  localparam int RANDOM_STEPS = 30;

  // CLOCKS AND RESETS

  logic       hclk = 1'b0;
  logic       hresetn = 1'b0;
  logic [1:0] link_rst_n = 2'b00;
  logic [1:0] por_n;
  logic [1:0] clk_low = 2'b00;
  logic [1:0] clk_high = 2'b00;
  logic [1:0] rate = 2'b00;
  logic [1:0] clk_out;
  logic [1:0] clk_fwd;
  realtime    half_low [2];
  realtime    half_high [2];
  int         errors;

  always #1.25 hclk = ~hclk;

  assign por_n = link_rst_n | {2{hresetn}};

  // ONE MUX WITH ITS SOURCES, RATE REGISTER AND MONITOR

  for (genvar m = 0; m < 2; m++) begin : g_mux
    logic [1:0] por_sync;
    int         count_up;
    int         count_down;
    int         count_link_reset [2];
    int         count_hclk_reset [2];
    int         count_power_on [2];
    int         count_mid_switch;
    int         count_reversal;

    // Sources start at a random phase, a few picoseconds off nominal so
    // that their relative phase sweeps during the run.
    initial begin
      half_low[m]  = 1.600 - 0.001 * $urandom_range(2, 0);
      half_high[m] = 0.800 + 0.001 * $urandom_range(2, 0);
      fork
        begin
          #(0.001 * $urandom_range(3199, 0));
          forever #(half_low[m]) clk_low[m] = ~clk_low[m];
        end
        begin
          #(0.001 * $urandom_range(1599, 0));
          forever #(half_high[m]) clk_high[m] = ~clk_high[m];
        end
      join_none
    end

    // Rate select register, cleared only at block power-on.
    always @(posedge hclk or negedge por_n[m]) begin
      if (!por_n[m]) begin
        por_sync <= 2'b00;
      end else begin
        por_sync <= {por_sync[0], 1'b1};
      end
    end

    always @(posedge hclk) begin
      if (!por_sync[1]) begin
        rate[m] <= 1'b0;
      end
    end

    dpin_clock_mux u_mux (
      .clk_low   (clk_low[m]),
      .clk_high  (clk_high[m]),
      .sel_high  (rate[m]),
      .por_n     (por_n[m]),
      .scan_mode (1'b0),
      .clk_out   (clk_out[m])
    );

    // Forwarded copy as the top level builds it, behind the scan mux.
    logic clk_tree;

    dpin_clock_scan_mux u_scan_mux (
      .clk_func  (clk_out[m]),
      .clk_scan  (1'b0),
      .scan_mode (1'b0),
      .clk_out   (clk_tree)
    );

    dpin_clock_buffer u_fwd_buf (
      .clk_in  (clk_tree),
      .clk_out (clk_fwd[m])
    );

    clock_pulse_monitor #(.NAME(m == 0 ? "ls_clk" : "tp_clk")) u_mon (.clk(clk_out[m]));

    clock_pulse_monitor #(.NAME(m == 0 ? "dp_ls_clk" : "tl_tp_clk")) u_fwd_mon (.clk(clk_fwd[m]));

    // SCENARIO STEPS

    function automatic realtime expected_period();
      return rate[m] ? 2.0 * half_high[m] : 2.0 * half_low[m];
    endfunction

    task automatic lock(bit enable);
      u_mon.lock_period = expected_period();
      u_mon.lock_en = enable;
    endtask

    task automatic set_rate(bit value);
      @(posedge hclk);
      if (por_sync[1]) begin
        rate[m] <= value;
      end
      @(posedge hclk);
    endtask

    // Waits out any switch, then holds the period for a number of cycles.
    task automatic settle_and_check();
      int start;
      #80;
      lock(1'b1);
      start = u_mon.rises;
      wait (u_mon.rises >= start + 10);
      lock(1'b0);
    endtask

    task automatic switch_rate();
      bit up;
      up = ~rate[m];
      set_rate(up);
      settle_and_check();
      if (rate[m] != up) begin
        errors++;
        $display("ERROR mux %0d rate register did not take the switch", m);
      end
      if (up) begin
        count_up++;
      end else begin
        count_down++;
      end
    endtask

    // A reset of the link domain or of hclk alone keeps the running period.
    task automatic domain_reset(bit hclk_side);
      lock(1'b1);
      #(0.001 * $urandom_range(20000, 1000));
      if (hclk_side) begin
        hresetn = 1'b0;
        count_hclk_reset[rate[m]]++;
      end else begin
        link_rst_n[m] = 1'b0;
        count_link_reset[rate[m]]++;
      end
      #(0.001 * $urandom_range(200000, 3000));
      hresetn = 1'b1;
      link_rst_n[m] = 1'b1;
      #50;
      lock(1'b0);
    endtask

    // Both resets low together, asserted and released in random order.
    task automatic power_on();
      count_power_on[rate[m]]++;
      if ($urandom_range(1, 0)) begin
        hresetn = 1'b0;
        #(0.001 * $urandom_range(20000, 0));
        link_rst_n[m] = 1'b0;
      end else begin
        link_rst_n[m] = 1'b0;
        #(0.001 * $urandom_range(20000, 0));
        hresetn = 1'b0;
      end
      #(0.001 * $urandom_range(200000, 1000));
      if ($urandom_range(1, 0)) begin
        hresetn = 1'b1;
        #(0.001 * $urandom_range(20000, 0));
        link_rst_n[m] = 1'b1;
      end else begin
        link_rst_n[m] = 1'b1;
        #(0.001 * $urandom_range(20000, 0));
        hresetn = 1'b1;
      end
      settle_and_check();
      if (rate[m]) begin
        errors++;
        $display("ERROR mux %0d rate register survived power-on", m);
      end
    endtask

    // A reset that lands while the handshake is still moving.
    task automatic reset_mid_switch();
      count_mid_switch++;
      set_rate(~rate[m]);
      #(0.001 * $urandom_range(12000, 0));
      case ($urandom_range(2, 0))
        0: begin
          link_rst_n[m] = 1'b0;
          #(0.001 * $urandom_range(50000, 1000));
          link_rst_n[m] = 1'b1;
        end
        1: begin
          hresetn = 1'b0;
          #(0.001 * $urandom_range(50000, 1000));
          hresetn = 1'b1;
        end
        default: begin
          hresetn = 1'b0;
          link_rst_n[m] = 1'b0;
          #(0.001 * $urandom_range(50000, 1000));
          hresetn = 1'b1;
          link_rst_n[m] = 1'b1;
        end
      endcase
      settle_and_check();
    endtask

    // The select turns back before the previous switch has finished.
    task automatic reversal();
      count_reversal++;
      set_rate(~rate[m]);
      #(0.001 * $urandom_range(15000, 0));
      set_rate(~rate[m]);
      settle_and_check();
    endtask

    task automatic run();
      $display("mux %0d: half periods low %.3f ns, high %.3f ns", m, half_low[m], half_high[m]);

      // Fixed order first, so every case is met at both rates.
      domain_reset(1'b0);
      domain_reset(1'b1);
      switch_rate();
      domain_reset(1'b0);
      domain_reset(1'b1);
      power_on();
      power_on();
      switch_rate();
      switch_rate();
      switch_rate();
      power_on();
      reset_mid_switch();
      reversal();

      repeat (RANDOM_STEPS) begin
        case ($urandom_range(5, 0))
          0: switch_rate();
          1: domain_reset(1'b0);
          2: domain_reset(1'b1);
          3: power_on();
          4: reset_mid_switch();
          default: reversal();
        endcase
      end
    endtask

    task automatic report();
      $display("mux %0d: switches up %0d down %0d, link reset low/high %0d/%0d, hclk reset low/high %0d/%0d, power-on low/high %0d/%0d, mid-switch %0d, reversal %0d",
               m, count_up, count_down, count_link_reset[0], count_link_reset[1],
               count_hclk_reset[0], count_hclk_reset[1], count_power_on[0], count_power_on[1],
               count_mid_switch, count_reversal);
      $display("mux %0d: shortest high pulse %.3f ns, shortest low pulse %.3f ns, errors %0d",
               m, u_mon.min_high, u_mon.min_low, u_mon.errors + u_fwd_mon.errors);
      if (count_up == 0 || count_down == 0 || count_link_reset[0] == 0 || count_link_reset[1] == 0
          || count_hclk_reset[0] == 0 || count_hclk_reset[1] == 0 || count_power_on[0] == 0
          || count_power_on[1] == 0) begin
        errors++;
        $display("ERROR mux %0d missed a case", m);
      end
    endtask
  end

  // SEQUENCE

  // Each mux runs its steps in turn, while the other one must hold its
  // period through the shared hresetn.
  task automatic hold_other(int m, bit enable);
    if (m == 0) begin
      g_mux[1].lock(enable);
    end else begin
      g_mux[0].lock(enable);
    end
  endtask

  initial begin
    #100;
    hresetn = 1'b1;
    link_rst_n = 2'b11;
    #100;
    g_mux[0].u_mon.check_en = 1'b1;
    g_mux[1].u_mon.check_en = 1'b1;
    g_mux[0].u_fwd_mon.check_en = 1'b1;
    g_mux[1].u_fwd_mon.check_en = 1'b1;

    hold_other(0, 1'b1);
    g_mux[0].run();
    hold_other(0, 1'b0);
    hold_other(1, 1'b1);
    g_mux[1].run();
    hold_other(1, 1'b0);
    #200;

    g_mux[0].report();
    g_mux[1].report();
    errors += g_mux[0].u_mon.errors + g_mux[1].u_mon.errors;
    errors += g_mux[0].u_fwd_mon.errors + g_mux[1].u_fwd_mon.errors;
    if (errors != 0) begin
      $fatal(1, "CLOCK MUX FAIL: %0d errors", errors);
    end
    $display("CLOCK MUX PASS");
    $finish;
  end

endmodule
