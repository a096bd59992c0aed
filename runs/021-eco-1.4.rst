021: release 1.4
================

Directed tests at the pins of both levels found three faults of the line request and context logic
of release 1.2, which 1.3 keeps: a frame of 2,048 line-valid pulses numbered its last line 2047 and
the top took it for a flush, a flush that fell due behind a flush and a line in a port's queue was
lost with its row, and ``LOST`` counted the first pass after a flush. Release 1.4 mends the three
causes (``eco/1.4/README.rst``) as ECOs of the routed 1.2 layouts.

The machine was new, and the build cache was empty. ``make lsched_port_1_2 lsched_top_1_2`` rebuilt
1.0, 1.1 and 1.2 from the committed files, and each DEF equals run 018's (``lsched_port``
361f66ad..., ``lsched_top`` f473997a..., ``lsched_top_eco`` d45d05a7..., ``lsched_port_1_2``
73cd465d..., ``lsched_top_1_2`` f350f75b...). A parallel make from an empty cache had stopped on a
missing rule for the 1.1 top's netlist (396e95d).

The tests
---------

Four directed tests (``eco/1.4/tb.patch``) run under ``make check-known-faults-1-4`` in the
simulator and in Verilator, on the 1.2 RTL with the 1.4 bench and on the 1.4 RTL. Each failed on
1.2 with its own line and passed on 1.4::

   1.4-on-1.2 known_line_2047, Verilator: FAIL as expected, 33 s: KNOWN known_line_2047 FAIL: line 2047 of camera 1's frame of 2048 lines set no IRQ_STATUS.DROP: it was kept, though its req_line is the flush number
   1.4-on-1.2 known_flush_queue, Verilator: FAIL as expected, 13 s: KNOWN known_flush_queue FAIL: camera 3: frame 1 of one line gave no row (matched: 0.0 0.1); its flush fell due while the port's queue held frame 0's flush and frame 1's line, and was lost
   1.4-on-1.2 known_lost_after_flush, Verilator: FAIL as expected, 23 s: KNOWN known_lost_after_flush FAIL: camera 5 LOST went from 0 to 1 in step X (a flush with the lost flag after a flush): it counted a pass after a flush, whose history holds no line
   1.4-on-1.2 known_flush_queue_port, Verilator: FAIL as expected, 9 s: KNOWN known_flush_queue_port FAIL: port 3 requested line 0 of frame 0, flush of frame 0, line 0 of frame 1, and no flush of frame 1, which fell due while its queue held frame 0's flush and frame 1's line
   1.4 known_line_2047, Verilator: PASS as expected, 33 s: KNOWN known_line_2047 PASS
   1.4 known_flush_queue, Verilator: PASS as expected, 11 s: KNOWN known_flush_queue PASS
   1.4 known_lost_after_flush, Verilator: PASS as expected, 25 s: KNOWN known_lost_after_flush PASS
   1.4 known_flush_queue_port, Verilator: PASS as expected, 7 s: KNOWN known_flush_queue_port PASS

The simulator gave the same eight outcomes. The first three run in sign-off's bench of both levels,
joined to existing runs. The fourth watches one partition's request pins and forces its
``lnk_ready``, which sign-off's bench may not do, so it runs only in that target, under the wrapper
``lsched_known_tb``. The model's ``LOST`` bounds followed the fix, and a dropped line numbered 2047
is no longer taken for a flush there (``eco/1.4/model.patch``).

The partition's stage
---------------------

The query found the expected 42 new and 44 changed registers. Four trials:

.. list-table::
   :header-rows: 1

   * - trial
     - query, stage settings
     - result
   * - 1
     - whole cones (461 gates), free margin 0.3 um
     - 4 routing violations on M2 at (6.6, 157.0) um, shorts and spacing between
       ``clknet_leaf_24_clk_core`` and a new ``slot[2]`` flop's pins; 90 new cells legalized up
       to 11.5 um from their logic
   * - 2
     - as 1, free margin 1.0 um
     - the same 4
   * - 3
     - cones joined to routed nets (213 gates)
     - 2 at the same place; 47 cells moved up to 10.6 um
   * - 4
     - as 3, clock wires near new cells freed (``ECO_FREE_CLOCK``)
     - clean: 260 added, 55 removed, 0 moved

The stage holds every untouched start net as fixed wire for the router, clock nets always. The new
flops had been pushed into rows under a clock leaf's wire, and the router could not reach their
pins past it. Freeing the clock wires near new cells mended it. The option is off unless set, and
only the 1.4 partition's stage sets it; the 1.1 and 1.2 stages were built again with the changed
script and gave their DEFs bit for bit.

The goals had been set from trial 1's query before any stage ran (at most 1,050 cells added, 110
removed, 4,400 nets), so they are looser than twice the final estimate.

Sign-off's slack on the partition: setup in r1 +122.0 ps (1.2: +155.7 ps), hold +9.2 ps (1.2:
+12.1 ps). The worst setup path is new: ``u_regs.stop_cycles[3]`` through the flush timer's compare,
the push decision and the copied enable of ``slot[1]`` (fanout 42, then an inverter to 82 loads) to
``u_request.slot[1][25]``. The worst hold path, ``u_regs.wdata_pin[3]`` to the scan input of
``u_request.slot[0][7]`` at FF, is a chain hop of 1.2 whose clock leaf gained new flops.

The top's stage
---------------

The query found the three expected changed registers and copied 25 gates; 20 gates of 1.2 were left
without a load. The first stage routed clean, but sign-off's electrical check failed on slew::

   fail slew/r1/SS: 5 pins over; worst eco14_cell_17/B3 0.4346 ns (at most 0.32), eco14_cell_17/B2 0.4346 ns (at most 0.32)

A copied gate of the drop check was placed far from ``u_context.cam_rdata[2]``, whose flop drives
it, and the net's slew reached 0.42 to 0.43 ns at every pin on it. The top's stage now repairs the
new nets' slew as the partition's does (``ECO_REPAIR_DESIGN``), which added one buffer: 26 cells
added, 20 removed, 0 moved. Electrical then passed 19 of 19, and slack gave setup +26.7 ps in r1
(1.2: +26.7 ps) and hold +17.8 ps (1.2: +17.4 ps).

Own checks and the switching test
---------------------------------

``make switch-test-1-4``: the RTL run took 9 s and the netlist run 1,007 s; twelve switches, every
camera's rows sent as expected, and the narrowest clk_core and ``m_axis_aclk`` phases 471.5 ps high
and low.

Own checks on the final layouts (``make checks-1-4``, working build, the same DEFs as the release
clone) all passed. Flat timing, the 1.4 partition's netlist and parasitics under each copy::

   mode   corner  setup WNS    setup TNS   hold WNS     hold TNS  (ps)
   r1     SS           26.9          0.0       36.6          0.0
   r1     FF          258.8          0.0        9.8          0.0
   r2     SS          191.4          0.0       36.6          0.0
   r2     FF          382.0          0.0        9.8          0.0
   shift  SS          729.6          0.0       19.2          0.0
   shift  FF          826.5          0.0        9.8          0.0

clk_core reaches 21,049 sinks with 383.0 ps of insertion and 70.0 ps of skew at SS (1.2: 20,721,
383.0 ps, 69.9 ps); each rx_clk reaches 4,473 sinks with 185.3 ps and 13.6 ps. The scan flush
traced chains of 4,473 and 1,801 flops in each partition, both now inverting, and the top's four
own chains of 3,303, 3,321, 95 and 10 as in 1.2. The SLVT share is 1.10% in the partition and
5.82% at the top.

Sign-off
--------

The partition's whole sign-off with ``--record`` in the working build::

   SIGNOFF PASS lsched_port_1_4: 30 passed; not applicable: antenna, rebuilt, levels, record

The top's record was written by ``--record`` with the checks that measure its figures (bench, size,
placement, power, slack, constrained, exceptions and levels, then routing for the wire length);
every one of them passed. The partition's and the top's rows are commits dba7e6c, d05c2f7 and
efe2e90, which change only ``runs/signoff.csv``.

The release run: a clone of 79144c5, with ``build/`` an empty cache folder, built 1.0, 1.1, 1.2 and
1.4 with ``make``. Brought to dba7e6c, whose changes touch no stage input (make rebuilt nothing),
it ran ``make NUM_CORES=8 CHECK_THREADS=4 signoff SIGNOFF_ARGS="--release -j 8"``. A first
start in a folder from which the lock could not be found was stopped at once and the clone moved
beside the working checkout. While the partition's sign-off ran, the clone was
brought to efe2e90 for the top's record rows, so the top's sign-off and the own checks ran at
efe2e90::

   SIGNOFF PASS lsched_port_1_4: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS lsched_top_1_4: 32 passed; not applicable: antenna, rebuilt

The partition's release sign-off took 59 minutes and the top's 102 (faults 1,170 s, DRC 4,910 s
into the run). ``make checks-1-4`` then ran in the clone on the same layouts, and make ended
without an error at 22:08, 2 h 56 min after the start::

   release 1.4 check-clocks: pass
   release 1.4 check-flat-timing: pass
   release 1.4 check-vt: pass
   release 1.4 check-floorplan: pass
   release 1.4 check-scan: pass
   release 1.4 check-reset-x: pass
   release 1.4 check-exceptions: pass

Release 1.4 is declared at efe2e90.

The layouts
-----------

The GDS hashes leave out the write times (``scripts/gds_digest.py``). The release clone and the
working build gave the same files, and the 1.0 to 1.2 files are those of run 018.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``lsched_port_1_4/6_final.def``
     - ced6b7371921ce58fd5f519b765db1952cb20fb6b239819331349c7d66978528
   * - ``lsched_top_1_4/6_final.def``
     - 8dfc30c786012d1b10425e34c9c3b76de21749a36973ddb030d2bf0a153767b4
   * - ``lsched_port_1_4/6_final.gds``, without write times
     - 9efc46fc1d74afea5bbb6332743d25dfe50e87575a7488fdac82ad1df75a6c9f
   * - ``lsched_top_1_4/6_final.gds``, without write times
     - c8b59c1c9ef24ac77365a241e99b947eaca7f7a8781240053007489a9b32d008

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lsched_port 1.2
     - lsched_port 1.4
     - lsched_top 1.2
     - lsched_top 1.4
   * - setup slack r1 / r2 / shift, SS
     - +155.7 / +395.1 / +843.4 ps
     - +122.0 / +391.8 / +843.4 ps
     - +26.7 / +186.3 / +729.8 ps
     - +26.7 / +186.3 / +730.8 ps
   * - worst hold slack
     - +12.1 ps
     - +9.2 ps
     - +17.4 ps
     - +17.8 ps
   * - cells added / removed / moved / resized; nets rerouted
     - 370 / 139 / 0 / 0; 863
     - 260 / 55 / 0 / 0; 634
     - 15 / 24 / 0 / 0; 127
     - 26 / 20 / 0 / 0; 177
   * - cell area
     - 4,516.75 um2
     - 4,549.5 um2
     - 5,913.3 um2
     - 5,914.2 um2
   * - power (r1, TT, workload)
     - 8.660 mW
     - 8.734 mW
     - 154.89 mW
     - 155.48 mW
   * - mutants all / control
     - 28 / 18
     - 28 / 19
     - 29 / 16
     - 29 / 16
   * - line and branch coverage
     - 99.2%, 98.5%
     - 99.5%, 97.9%
     - 99.5%, 99.1%
     - 99.6%, 98.8%

The partition draws 74 uW more, and the top 0.59 mW more, eight times that. The new cells (42 flops
on clk_core among them) are the only change; the power was not split by group here.

Not run or open
---------------

- CI (``.ci/run``) was not run or timed here on the 1.4 configurations.
- ``make handoff`` was run for the 1.4 views only (``build/handoff/lsched_port_1_4``,
  ``build/handoff/lsched_top_1_4``, 14 views each), not for the earlier releases.
- The 1.3 recovery is not carried onto 1.4, and 1.3 stays open (run 020).
