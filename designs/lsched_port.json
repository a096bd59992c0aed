{
  "top": "lsched_port",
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
    "rtl/port/lsched_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "rx_clk",
      "period_ns": 6.667,
      "target_ns": 6.667
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lsched_tb",
    "files": [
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
      "rtl/top/lsched_top.sv",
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
    "instance": "dut.u_port0",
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
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lsched_port.r1.sdc"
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
