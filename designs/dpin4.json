{
  "top": "dpin4",
  "files": [
    "rtl/dpin_sync.sv",
    "rtl/dpin_reset_sync.sv",
    "rtl/dpin_clock_gate.sv",
    "rtl/dpin_clock_scan_mux.sv",
    "rtl/dpin_clock_buffer.sv",
    "rtl/dpin_clock_mux.sv",
    "rtl/dpin_sram_128x64.sv",
    "rtl/dpin_sram_64x64.sv",
    "rtl/dpin_event_sync.sv",
    "rtl/dpin_fifo_reset_link.sv",
    "rtl/dpin_transfer_sender.sv",
    "rtl/dpin_transfer_receiver.sv",
    "rtl/dpin_config_receiver.sv",
    "rtl/dpin_counter_snapshot.sv",
    "rtl/dpin_credit_sync.sv",
    "rtl/dpin_deskew_fifo.sv",
    "rtl/dpin_ingress.sv",
    "rtl/dpin_sdp_assembler.sv",
    "rtl/dpin_stream_packer.sv",
    "rtl/dpin_sdp_writer.sv",
    "rtl/dpin_queue.sv",
    "rtl/dpin_scheduler.sv",
    "rtl/dpin_packetizer.sv",
    "rtl/dpin_lane_fifo.sv",
    "rtl/dpin_lane_buffer.sv",
    "rtl/dpin_lane_dist.sv",
    "rtl/dpin_regs.sv",
    "rtl/dpin.sv"
  ],
  "inc": [],
  "defines": {
    "DPIN4": 1
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "ls_clk_uhbr20",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "ls_clk_uhbr10",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "tp_clk_gen4",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "tp_clk_gen3",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "ls_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpin_tb",
    "files": [
      "model/dpin_model_pkg.sv",
      "tb/dpin_tb_pkg.sv",
      "tb/macros/fakeregfile_128x64.v",
      "tb/macros/fakeregfile_64x64.v",
      "tb/dpin_ahb_master.sv",
      "tb/dpin_clock_monitor.sv",
      "tb/dpin_dp_driver.sv",
      "tb/dpin_router.sv",
      "tb/dpin_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=low_rate",
      "+test=rate_switch",
      "+test=reset_core",
      "+test=reset_ls",
      "+test=reset_tp",
      "+test=reset_hclk",
      "+test=credits",
      "+test=slot_table",
      "+test=registers",
      "+test=lanes",
      "+test=errors"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dpin_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/dpin_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_packet_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
