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
it ran ``make NUM_CORES=8 CHECK_THREADS=4 signoff SIGNOFF_ARGS="--release -j 8"``. A first start in a folder from which the lock could not be found was stopped at once and
the clone moved beside the working checkout. While the partition's sign-off ran, the clone was
brought to efe2e90 for the top's record rows, so the top's sign-off and the own checks ran at
efe2e90::

   SIGNOFF PASS lsched_port_1_4: 31 passed; not applicable: antenna, rebuilt, levels
