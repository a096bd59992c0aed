{
  "top": "lsched_top",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux2.sv",
    "rtl/common/clock_or2.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_context.sv",
    "rtl/common/sram_history.sv",
    "rtl/common/sram_line.sv",
    "rtl/common/sync_bit.sv",
    "rtl/port/port_black.sv",
    "rtl/port/port_defect.sv",
    "rtl/port/port_fifo.sv",
    "rtl/port/port_filter.sv",
    "rtl/port/port_hist.sv",
    "rtl/port/port_input.sv",
    "rtl/port/port_regs.sv",
    "rtl/port/port_request.sv",
    "rtl/port/port_sender.sv",
    "rtl/port/port_writer.sv",
    "rtl/port/lsched_port.sv",
    "rtl/top/top_ahb.sv",
    "rtl/top/top_balance.sv",
    "rtl/top/top_cfg_bus.sv",
    "rtl/top/top_clock_mux.sv",
    "rtl/top/top_context.sv",
    "rtl/top/top_demosaic.sv",
    "rtl/top/top_link_rx.sv",
    "rtl/top/top_pass_queue.sv",
    "rtl/top/top_pipe.sv",
    "rtl/top/top_regs.sv",
    "rtl/top/top_scheduler.sv",
    "rtl/top/top_stream.sv",
    "rtl/top/top_window.sv",
    "rtl/top/lsched_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_b",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "rx_clk0",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "rx_clk1",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "rx_clk2",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "rx_clk3",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "rx_clk4",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "rx_clk5",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "rx_clk6",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "rx_clk7",
      "period_ns": 6.667,
      "target_ns": 6.667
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
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lsched_tb",
    "files": [
      "model/lsched_model_pkg.sv",
      "tb/lsched_tb_pkg.sv",
      "tb/lsched_tb_ahb.sv",
      "tb/lsched_tb_camera.sv",
      "tb/lsched_tb_sink.sv",
      "tb/lsched_tb_exceptions.sv",
      "tb/lsched_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=switch",
      "+test=stall",
      "+test=lines",
      "+test=border",
      "+test=reset_core",
      "+test=reset_r2",
      "+test=reset_rx",
      "+test=reset_ahb",
      "+test=reset_all +verilator+rand+reset+2",
      "+test=stops"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lsched_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeram7_64x256",
    "lsched_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lsched_top.r1.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
