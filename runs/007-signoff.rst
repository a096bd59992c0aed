007: first whole sign-off of both levels
========================================

Both runs read the routed DEF and the merged GDS of runs 004 and 006
(``build/lsched_port/6_final``, ``build/lsched_top/6_final``), the top with
the channel on M4 to M7 and without the receiver clock chains.

Partition
---------

``signoff run signoff/lsched_port.toml`` took 48 minutes (-j 8)::

   FAIL  drc          3 of 4 items passed, 1445 s
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (2.02, 106.25)
   FAIL  mutants      1 of 2 items passed, 2900 s
           fail all: 70 % (at least 85), 21 of 30 caught
   ERROR record       runs/signoff.csv has no row for lsched_port
   SIGNOFF FAIL lsched_port (not signed off): 25 passed; failed: mutants, drc, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack r1 / r2 / shift at SS (ps)
     - +141.9 / +339.0 / +839.9
   * - hold slack r1 FF / shift FF (ps)
     - +12.3 / +4.0
   * - clock latency (rx_clk, SS) / skew / clock-pin slew
     - 184.5 ps / 51.5 ps / 48.8 ps
   * - mean clk_core arrival SS / FF
     - 144.7 ps / 83.4 ps
   * - IR drop
     - 0.19% (limit 1%)
   * - power (r1, TT)
     - 8.6 mW
   * - die, cells, utilisation
     - 9,922 um2, 27,292 placed, 62.9%
   * - router violations, DRC markers
     - 0, 1 (36 of 108 windows checked)

The DRC marker sits in the AOI21x1 ``_41942_``, where the router left two M1
patches of net ``_06097_`` beside the cell's V0. Rerouting that net alone in a
copy left its pin open, so the layout stays as it is. The mutant score is the
testbench's and has since been raised in the testbench. The first run of this
layout (with a GDS that make had kept from an earlier layout) failed lvs and,
by 1.9 ps, hold in shift; both are mended (run 004).

Top
---

``signoff run signoff/lsched_top.toml`` was started after the partition's run and
stopped after 57 minutes, with drc, ir, clocks, routing, sdc, constrained,
exceptions, levels and record not yet ended::

   FAIL  structure    6 of 7 items passed
           fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_u_clock_mux.u_enable_a_sync.stage[0]
   FAIL  crossings    11 of 12 items passed
           fail synchroniser/clk_sel: ... stage 1 of 2 (u_clock_mux.u_select_a_sync.stage[0]) must feed one
           flip-flop of its own clock and nothing else, and feeds scan_lockup_u_clock_mux.u_enable_a_sync.stage[0], ...
   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 2 ports meet logic with no buffer or pad between: m_axis_aclk, scan_out[1]
   PASS  slack        54 of 54 items passed
   PASS  lvs, grid, mutants, parasitics, corners, power, bench, coverage, equiv, gatesim, placement, rtl, design, size, lock

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS (ps)
     - setup FF (ps)
     - hold SS (ps)
     - hold FF (ps)
   * - r1
     - +16.1
     - +517.8
     - +60.5
     - +21.3
   * - r2
     - +323.1
     - +824.8
     - +60.5
     - +21.3
   * - shift
     - +638.7
     - +792.1
     - n/a
     - +8.9

The lock-up latch of chain 19 is now listed under ``[[allow]]`` with its
reason; the next run checks that entry. The crossing needs the scan stitching
to end the clk_a part of chain 19 on a flop other than the select
synchronizer's first stage, and the port buffers need placement to buffer the
output ports as well. The sign-off times the partitions by their Liberty
views, so the shift-mode misses inside them (run 006) do not show here.

Top, second whole run
---------------------

With the lock-up latch allowed, ``signoff run signoff/lsched_top.toml -j 8``
ran again on the same top layout (run 006, ``build/lsched_top/6_final``)::

   PASS  structure    7 of 7 items passed
   OPEN  crossings    11 of 12 items passed
   OPEN  electrical   18 of 19 items passed
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 2.0513 % (at most 2), 14.4 mV at u_context.u_context_ram.u_mem (17.705, 378.96)
   FAIL  clocks       15 of 21 items passed
           fail port_skew/r1/SS/hclk: 0.49247 ns (at most 0.2), u_ahb.access_wdata[11]$_DFFE_PP_/CLK at 0.5931, mean 0.1006
   PASS  slack, lvs, placement, grid, power, mutants, macros, parasitics, corners,
         exceptions, constrained, sdc, routing, bench, coverage, gatesim, equiv, rtl, design, size, lock

Power and IR count each ``lsched_port`` with the 8.617 mW of its own run, so
the partitions load the top's grid. The drop peaks at the context SRAM in the
upper left corner, the farthest point from the M9 supply pins. Six AHB port
registers sit on a late branch of the hclk tree behind the chain that delays
it in shift. The slack row for the receiver chains' layout was taken off the
pending list, since that layout is not the one judged here.
