# CLOCK CROSSINGS
# Every clock pair below is asynchronous. Each crossing is bounded to the
# shorter period of its pair, without clock latency, so a Gray pointer or a
# handshake bit settles before the next change can follow it, and the held
# words that a handshake qualifies settle before they are taken. The hold
# check is cut on each, because the receiving side samples through a
# synchronizer or only after one.

set resets [get_ports {core_rst_n ls_rst_n tp_rst_n}]

if {$mode ne "shift"} {
  set core_link_bound [expr {min($core_period, $link_period)}]
  set hclk_link_bound [expr {min($hclk_period, $link_period)}]
  set hclk_core_bound [expr {min($hclk_period, $core_period)}]
  set hclk_fast_bound [expr {min($hclk_period, $fast_link_period)}]
  set hclk_slow_bound [expr {min($hclk_period, $slow_link_period)}]

  # QUEUES
  # Queue write pointers, reset flags and acknowledges, ls to core.
  set_max_delay $core_link_bound -ignore_clock_latency -from [get_clocks ls_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks ls_clk] -to [get_clocks core_clk]   ;# synchronized in core_clk
  # Queue read pointers, reset flags and acknowledges, core to ls.
  set_max_delay $core_link_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ls_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ls_clk]   ;# synchronized in ls_clk

  # LANE FIFO AND CREDITS
  # Lane FIFO write pointer, held entries, reset flags and credit acknowledges, core to tp.
  set_max_delay $core_link_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tp_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tp_clk]   ;# synchronized in tp_clk
  # Lane FIFO read pointer, reset flags, credit requests and held credit counts, tp to core.
  set_max_delay $core_link_bound -ignore_clock_latency -from [get_clocks tp_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks tp_clk] -to [get_clocks core_clk]   ;# synchronized in core_clk

  # REGISTERS
  # Configuration and snapshot requests with the committed words, hclk to ls.
  set_max_delay $hclk_link_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks ls_clk]
  set_false_path -hold -from [get_clocks hclk] -to [get_clocks ls_clk]   ;# synchronized in ls_clk
  # Configuration and snapshot acknowledges with the held counters, ls to hclk.
  set_max_delay $hclk_link_bound -ignore_clock_latency -from [get_clocks ls_clk] -to [get_clocks hclk]
  set_false_path -hold -from [get_clocks ls_clk] -to [get_clocks hclk]   ;# synchronized in hclk
  # Configuration and snapshot requests with the committed words, hclk to core.
  set_max_delay $hclk_core_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]   ;# synchronized in core_clk
  # Configuration and snapshot acknowledges with the held counters, core to hclk.
  set_max_delay $hclk_core_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]   ;# synchronized in hclk

  # RATE SELECTS
  # The ls rate select into the mux's select synchronizers.
  set_max_delay $hclk_fast_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks ls_clk_uhbr20]
  set_false_path -hold -from [get_clocks hclk] -to [get_clocks ls_clk_uhbr20]   ;# synchronized in ls_clk_uhbr20
  # The ls rate select into the mux's select synchronizers.
  set_max_delay $hclk_slow_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks ls_clk_uhbr10]
  set_false_path -hold -from [get_clocks hclk] -to [get_clocks ls_clk_uhbr10]   ;# synchronized in ls_clk_uhbr10
  # The tp rate select into the mux's select synchronizers.
  set_max_delay $hclk_fast_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks tp_clk_gen4]
  set_false_path -hold -from [get_clocks hclk] -to [get_clocks tp_clk_gen4]   ;# synchronized in tp_clk_gen4
  # The tp rate select into the mux's select synchronizers.
  set_max_delay $hclk_slow_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks tp_clk_gen3]
  set_false_path -hold -from [get_clocks hclk] -to [get_clocks tp_clk_gen3]   ;# synchronized in tp_clk_gen3
}

if {$mode in {shift flow}} {
  # RATE SELECTS ON SCAN_CLK
  # The rate select registers shift on scan_clk, and the mux's select synchronizers still sample them.
  set_max_delay $fast_link_period -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks ls_clk_uhbr20]
  set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks ls_clk_uhbr20]   ;# synchronized in ls_clk_uhbr20
  # The rate select registers shift on scan_clk, and the mux's select synchronizers still sample them.
  set_max_delay $slow_link_period -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks ls_clk_uhbr10]
  set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks ls_clk_uhbr10]   ;# synchronized in ls_clk_uhbr10
  # The rate select registers shift on scan_clk, and the mux's select synchronizers still sample them.
  set_max_delay $fast_link_period -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks tp_clk_gen4]
  set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks tp_clk_gen4]   ;# synchronized in tp_clk_gen4
  # The rate select registers shift on scan_clk, and the mux's select synchronizers still sample them.
  set_max_delay $slow_link_period -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks tp_clk_gen3]
  set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks tp_clk_gen3]   ;# synchronized in tp_clk_gen3
}

# MUX ENABLES
# Each select gate's enable is sampled by the other source's synchronizer, so
# that only one gate is open at a time.
# The high-side enable into the low-side synchronizer of the ls mux.
set_max_delay $fast_link_period -ignore_clock_latency -from [get_clocks ls_clk_uhbr20] -to [get_clocks ls_clk_uhbr10]
set_false_path -hold -from [get_clocks ls_clk_uhbr20] -to [get_clocks ls_clk_uhbr10]   ;# synchronized in ls_clk_uhbr10
# The low-side enable into the high-side synchronizer of the ls mux.
set_max_delay $fast_link_period -ignore_clock_latency -from [get_clocks ls_clk_uhbr10] -to [get_clocks ls_clk_uhbr20]
set_false_path -hold -from [get_clocks ls_clk_uhbr10] -to [get_clocks ls_clk_uhbr20]   ;# synchronized in ls_clk_uhbr20
# The high-side enable into the low-side synchronizer of the tp mux.
set_max_delay $fast_link_period -ignore_clock_latency -from [get_clocks tp_clk_gen4] -to [get_clocks tp_clk_gen3]
set_false_path -hold -from [get_clocks tp_clk_gen4] -to [get_clocks tp_clk_gen3]   ;# synchronized in tp_clk_gen3
# The low-side enable into the high-side synchronizer of the tp mux.
set_max_delay $fast_link_period -ignore_clock_latency -from [get_clocks tp_clk_gen3] -to [get_clocks tp_clk_gen4]
set_false_path -hold -from [get_clocks tp_clk_gen3] -to [get_clocks tp_clk_gen4]   ;# synchronized in tp_clk_gen4

# RESETS
# core_rst_n, ls_rst_n and tp_rst_n are asynchronous and reach only reset
# synchronizers, so they are bounded like a crossing, within one core period,
# and have no hold check.
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets   ;# release is synchronized in each domain
if {$mode eq "shift"} {
  # In shift the AHB front end shifts too, so hresetn is bounded like the other resets.
  set_max_delay $core_period -ignore_clock_latency -from [get_ports hresetn]
  set_false_path -hold -from [get_ports hresetn]   ;# not sampled in shift
} else {
  # hresetn is timed at the AHB front end as an AHB input. Into the reset
  # synchronizers of every domain it is bounded like the other resets, one
  # core period, counted from the end of its input budget, because the
  # bound starts from the port's input delay.
  set_max_delay [expr {1250 + $core_period}] -ignore_clock_latency -from [get_ports hresetn] -to [all_registers -async_pins]
  set_false_path -hold -from [get_ports hresetn] -to [all_registers -async_pins]   ;# release is synchronized in each domain
}

# SCAN PORTS IN FUNCTIONAL MODES
if {$mode in {high low}} {
  # Outside shift the scan inputs are static and feed only scan inputs of flops, so they are bounded like a reset.
  set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in*]
  set_false_path -hold -from [get_ports scan_in*]   ;# static outside shift
  # Outside shift nothing samples the chain tails, so they are bounded like a reset.
  set_max_delay $core_period -ignore_clock_latency -to [get_ports scan_out*]
  set_false_path -hold -to [get_ports scan_out*]   ;# not sampled outside shift
}

# FUNCTIONAL PORTS IN SHIFT
if {$mode eq "shift"} {
  set functional_inputs [get_ports {dp_lane* tl_lane*_ready tl_credit_* ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
  set functional_outputs [get_ports {tl_lane*_data* tl_lane*_valid ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq}]
  # In shift every flop takes its scan input, so the functional inputs carry nothing that the chains keep and are bounded like a reset.
  set_max_delay [expr {0.40 * $scan_period}] -ignore_clock_latency -from $functional_inputs
  set_false_path -hold -from $functional_inputs   ;# not sampled in shift
  # In shift the functional outputs toggle with the chains and nothing samples them, so they are bounded like a reset.
  set_max_delay [expr {0.40 * $scan_period}] -ignore_clock_latency -to $functional_outputs
  set_false_path -hold -to $functional_outputs   ;# not sampled in shift
}

