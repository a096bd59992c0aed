011: switching under the sustained workload
===========================================

The new bench test ``switch_workload`` switches r1 to r2 and back, twice, while all eight cameras send
lines at the workload's line rate. The make targets ``switch-test-rtl``, ``switch-test-netlist`` and
``switch-test-refuses`` now run it in place of ``switch``.

What it ran on
--------------

- The test was written and first run at b6be935 and committed at 8f87aba. The runs below are those
  of ``make switch-test switch-test-refuses`` in the clean checkout of fc82ec9 (run 009), on that
  run's final netlists: ``build/lsched_top/6_final.v`` with ``build/lsched_port/6_final.v`` under
  all eight ports. Cells from the scan check's models and the generated extra cells, SRAMs from
  ``macros/``. Zero delay.
- Simulator poppy 2026-12-14 (3b6340a265dc), 3 threads, seed 1.

Workload: as ``test_workload`` sets it up. The cameras are frame-aligned, deadline offsets are
``0x2000 + 256 (7 - k)`` with the 6-cycle pairs 5/6 and 0/1, and order, lateness and line-interval
checks are on in the sink. Each camera sends one frame of five lines at 1953 rx_clk cycles (13.02 us).
Switch i falls in line i of every camera (i = 1 to 4), while line valid is high on all eight. The
test checks that line valid is still high and that the line has not ended 200 ns after the change,
when the handover is over.

Switch times
------------

RTL and netlist gave the same values, line for line, at fc82ec9 as at b6be935. The stop is the longest low phase at the mux
output within 100 ns of the ``clk_sel`` change.

.. list-table::
   :header-rows: 1

   * - switch
     - ``clk_sel`` change
     - direction
     - into the line
     - clk_core stopped low
   * - 1
     - 16,545.3 ns
     - r1 to r2
     - 413.4 ns, line 1
     - 4.004 ns
   * - 2
     - 30,155.2 ns
     - r2 to r1
     - 1,002.6 ns, line 2
     - 2.741 ns
   * - 3
     - 43,674.1 ns
     - r1 to r2
     - 1,500.8 ns, line 3
     - 3.280 ns
   * - 4
     - 57,386.2 ns
     - r2 to r1
     - 2,192.2 ns, line 4
     - 2.502 ns

No row was streaming at any switch. With frame-aligned cameras the eight rows of a line period
finish before the next lines arrive, in r2 as in r1.

Narrowest pulses
----------------

Counted from the release of the power-on reset, at the mux cell and at ``m_axis_aclk`` (the same
in both runs): 64,777 high and 64,777 low phases, narrowest high 0.471 ns (at 100.9 ns), narrowest
low 0.472 ns (at 100.4 ns), against the limit of half a clk_a period (0.4715 ns, taken one 1 ps step
lower). The sink's own record after its restart also gives high 0.471 ns and low 0.472 ns.

Lines and rows
--------------

Every camera sent 5 lines, all 5 passed (the scoreboard consumed each once, in order, with none
left pending), and gave 4 rows, as the model expects. The pass of the last line gives the last row
and no flush falls in the run. 32 rows in all, 32 matched. ``check_counters`` (ROWS, LOST,
DROPS, IRQ_STATUS), the deadline order of cameras 5/6 and 0/1, and the lateness check passed. Line
interval: 960 cycles at most, gap 0, 24 intervals measured.

Runs
----

.. list-table::
   :header-rows: 1

   * - command
     - result
     - wall time
   * - ``make switch-test-rtl``
     - pass
     - 8 s (simulation 8 s, 67.9 us simulated)
   * - ``make switch-test-netlist``
     - pass
     - simulation 1,019 s (1,142 s on the netlists of b6be935)
   * - ``make switch-test-refuses``
     - pass: the test failed on the bad mux
     - 12 s

The old ``switch`` test took 7 min 7 s on the netlists for 30 us. ``SWITCH_NETLIST_SECONDS`` stays
at 2400 s, about twice the measured run.

Refusal: on the mux from ``tests/cases/switch_bad_mux.py`` both r2 to r1 switches gave narrow low
pulses, 0.219 ns at 30,157.9 ns and 0.174 ns at 57,389.6 ns, at the mux and at ``m_axis_aclk``.
The bench reported 5 errors and the checker ``SWITCH FAIL: pulses at the mux; pulses at
m_axis_aclk; 5 bench errors``. The lines themselves still all came through.

The test's own checks were seen to fail once, on a copy of the bench in scratch. Switch 4 moved
3 us later, past the end of line 4, and camera 3's line 2 was made one cycle short. The run gave
"switch 4 is not inside line 4 of every camera", "the handover of switch 4 did not end inside line
4", "camera 3 sent 5 lines and 4 passed", "camera 3 sent 2 rows, expected 4" and the line-interval
errors, and ended with BENCH FAIL and SWITCH FAIL.

Sign-off's bench
----------------

``signoff run signoff/lsched_top.toml --only design,bench -j 3`` on the changed bench gave design
14 of 14 and bench 24 of 24 passed (178 s wall). Figures: ``bench_line_cycles=960`` and
``bench_line_gap=0``. The same command on a copy of the tree with the bench at b6be935 gave the same
verdicts and figures. Its ten test logs match the changed bench's line for line, apart from the
line number of ``$finish``, the wall time and the memory. The new test is not in sign-off's list.
Coverage and mutant runs were not run.
