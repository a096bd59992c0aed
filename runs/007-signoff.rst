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
